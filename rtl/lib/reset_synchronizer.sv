// Reset synchronizer: asynchronous assertion, deassertion after two clk edges, bypassed in test_mode.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  assign reset_out_n = test_mode ? reset_in_n : stage_q[1];

endmodule
