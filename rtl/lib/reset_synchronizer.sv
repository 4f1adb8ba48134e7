// Reset synchronizer: asynchronous assertion, deassertion after two clk edges, bypassed in test_mode.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stage_q;
  logic       functional_mode;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // BYPASS
  // Kit cells keep the bypass a plain two-way select. Written as an expression, synthesis merged it
  // with a consensus term on reset_in_n, which test_mode at 0 no longer cuts.
  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (reset_in_n),
    .A2 (test_mode),
    .B1 (stage_q[1]),
    .B2 (functional_mode),
    .Y  (reset_out_n)
  );

endmodule
