// Single-bit synchronizer: a chain of STAGES plain flip-flops without reset, stage_q[0] first.
module synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q[0] <= data_in;
    for (int i = 1; i < STAGES; i++) begin
      stage_q[i] <= stage_q[i-1];
    end
  end

  assign data_out = stage_q[STAGES-1];

endmodule
