// Input FIFO that captures every broadcast header from the spine.
module mcx_input_fifo
  import mcx_pkg::*;
#(
  parameter int WIDTH = 151
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [FIFO_COUNT_W-1:0] count
);

  logic [FIFO_POINTER_W-1:0] write_pointer_q;
  logic [FIFO_POINTER_W-1:0] read_pointer_q;
  logic [FIFO_COUNT_W-1:0]   count_q;
  logic [FIFO_DEPTH-1:0] entry_write;
  logic [FIFO_DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entry_q [FIFO_DEPTH];

  // ENTRIES
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : gen_entry
    assign entry_write[i] = push && (write_pointer_q == FIFO_POINTER_W'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] data_q;

    always_ff @(posedge entry_clk[i]) begin
      data_q <= push_data;
    end

    assign entry_q[i] = data_q;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == FIFO_POINTER_W'(FIFO_DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == FIFO_POINTER_W'(FIFO_DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count_q + FIFO_COUNT_W'(push) - FIFO_COUNT_W'(pop);
    end
  end

  // HEAD SELECT
  // An and-or select over the entries, so that the unused pointer codes read zero and not an x.
  always_comb begin
    head_data = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      head_data = head_data | ({WIDTH{read_pointer_q == FIFO_POINTER_W'(i)}} & entry_q[i]);
    end
  end

  assign head_valid = (count_q != '0);
  assign count = count_q;

  // CHECKS
  overflow_check : assert property (@(posedge clk) disable iff (reset) !(push && !pop && count_q == FIFO_COUNT_W'(FIFO_DEPTH)));
  underflow_check : assert property (@(posedge clk) disable iff (reset) !(pop && count_q == '0));

endmodule
