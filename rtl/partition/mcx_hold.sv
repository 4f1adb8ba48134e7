// Broadcast hold towards the top and the quiet condition that lets BIST start.
module mcx_hold
  import mcx_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [FIFO_COUNT_W-1:0] fifo_count,
  input  logic [LOCAL_PORTS-1:0] queue_low_space,
  input  logic [1:0]             bist_state,
  input  logic                   pipeline_busy,
  input  logic [LOCAL_PORTS-1:0] queue_empty,
  input  logic                   slots_empty,
  output logic                   bc_hold,
  output logic                   quiet
);

  logic hold_q;

  always_ff @(posedge clk) begin
    hold_q <= reset || (bist_state != BIST_IDLE) || (fifo_count >= FIFO_COUNT_W'(FIFO_HOLD)) || (|queue_low_space);
  end

  assign bc_hold = hold_q;
  assign quiet = (fifo_count == '0) && !pipeline_busy && (&queue_empty) && slots_empty;

endmodule
