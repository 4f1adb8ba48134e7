// Ordering table of one egress port: one entry per ingress port, checked and written back in P4.
module mcx_order_table
  import mcx_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             touch,      // the port's entry is judged in this cycle
  input  logic             copy,       // the port has a member copy
  input  logic [SEQ_W-1:0] sequence_number,
  input  logic [4:0]       ingress,
  output logic             accept,
  output logic             drop
);

  logic [INGRESS_PORTS-1:0] entry_valid_q;
  logic [SEQ_W-1:0]         entry_sequence_q [INGRESS_PORTS];
  logic [INGRESS_PORTS-1:0] entry_clk;
  logic [INGRESS_PORTS-1:0] entry_write;
  logic                     read_valid;
  logic [SEQ_W-1:0]         read_sequence;
  logic [SEQ_W-1:0]         distance;
  logic                     in_order;
  logic                     behind;
  logic                     advance;
  logic [SEQ_W-1:0]         write_sequence;

  // CHECK
  assign read_valid = entry_valid_q[ingress];
  assign read_sequence = entry_sequence_q[ingress];
  assign distance = sequence_number - read_sequence;

  // in_order is d from 1 to 511, behind is d from 257 to 511
  assign in_order = !distance[9] && (distance != '0);
  assign behind = !distance[9] && distance[8] && (distance[7:0] != '0);

  assign accept = touch && copy && (!read_valid || in_order);
  assign drop = touch && copy && read_valid && !in_order;
  assign advance = touch && !copy && read_valid && behind;
  assign write_sequence = copy ? sequence_number : {sequence_number[9:8] - 2'd1, sequence_number[7:0]};

  // ENTRIES
  for (genvar i = 0; i < INGRESS_PORTS; i++) begin : gen_entry
    assign entry_write[i] = reset || ((accept || advance) && (ingress == 5'(i)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic             valid_q;
    logic [SEQ_W-1:0] sequence_q;

    always_ff @(posedge entry_clk[i]) begin
      valid_q <= !reset;
      sequence_q <= write_sequence;
    end

    assign entry_valid_q[i] = valid_q;
    assign entry_sequence_q[i] = sequence_q;
  end

  // CHECKS
  logic             last_write_q;
  logic [4:0]       last_ingress_q;
  logic [SEQ_W-1:0] last_sequence_q;

  always_ff @(posedge clk) begin
    last_write_q <= !reset && (accept || advance);
    last_ingress_q <= ingress;
    last_sequence_q <= write_sequence;
  end

  loop_update_check : assert property (@(posedge clk) disable iff (reset)
    (touch && last_write_q && ingress == last_ingress_q) |-> (read_valid && read_sequence == last_sequence_q));

endmodule
