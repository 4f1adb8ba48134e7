// Saturating event counter that is cleared when read.
module mcx_event_counter
  import mcx_pkg::*;
#(
  parameter int EVENTS = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [EVENTS-1:0]    events,
  input  logic                 clear,
  output logic [COUNTER_W-1:0] count
);

  localparam int SUM_W = $clog2(EVENTS + 1);

  logic [SUM_W-1:0]     increment;
  logic [COUNTER_W:0]   total;
  logic [COUNTER_W-1:0] count_q;

  always_comb begin
    increment = '0;
    for (int i = 0; i < EVENTS; i++) begin
      increment = increment + SUM_W'(events[i]);
    end
  end

  assign total = {1'b0, count_q} + (COUNTER_W + 1)'(increment);

  // Events of the cycle in which the counter is read are kept for the next read.
  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
    end else if (clear) begin
      count_q <= COUNTER_W'(increment);
    end else begin
      count_q <= total[COUNTER_W] ? '1 : total[COUNTER_W-1:0];
    end
  end

  assign count = count_q;

endmodule
