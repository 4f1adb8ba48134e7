// Unit test of one port's ordering table and queue against a reference model of both.
`timescale 1ns / 1ps
module order_queue_tb;
  import mcx_pkg::*;

  localparam int RANDOM_CYCLES = 20000;

  logic              clk = 1'b0;
  logic              reset = 1'b1;
  logic              touch = 1'b0;
  logic              copy = 1'b0;
  logic [SEQ_W-1:0]  sequence_number = '0;
  logic [4:0]        ingress = '0;
  logic [COPY_W-1:0] copy_data = '0;
  logic              eg_ready = 1'b0;
  logic              accept;
  logic              drop;
  logic              eg_valid;
  logic [COPY_W-1:0] eg_data;
  logic              low_space;
  logic              empty;
  logic              parity_error;
  logic [191:0]      ram_data;

  always #5 clk = !clk;

  mcx_order_table u_order (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .touch           (touch),
    .copy            (copy),
    .sequence_number (sequence_number),
    .ingress         (ingress),
    .accept          (accept),
    .drop            (drop)
  );

  mcx_port_queue u_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .load          (touch && copy),
    .accept        (accept),
    .copy_data     (copy_data),
    .bist_clear    (1'b0),
    .bist_block    (1'b0),
    .pattern_load  (1'b0),
    .pattern_bit   (1'b0),
    .bist_read     (1'b0),
    .bist_write    (1'b0),
    .bist_address  (6'd0),
    .bist_bit      (1'b0),
    .ram_data      (ram_data),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .low_space     (low_space),
    .empty         (empty),
    .parity_error  (parity_error)
  );

  // REFERENCE MODEL
  logic              model_valid [INGRESS_PORTS];
  logic [SEQ_W-1:0]  model_sequence [INGRESS_PORTS];
  logic [COPY_W-1:0] expected [$];
  int                accept_edge [$];
  int                cycle = 0;
  int                errors = 0;
  int                accepted = 0;
  int                dropped = 0;
  int                delivered = 0;
  int                advanced = 0;
  int                first_latency = -1;

  function automatic logic model_accept(input logic [4:0] port, input logic [SEQ_W-1:0] number);
    logic [SEQ_W-1:0] distance;
    distance = number - model_sequence[port];
    return !model_valid[port] || (distance >= 1 && distance <= 511);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      if (touch && copy) begin
        if (accept !== model_accept(ingress, sequence_number) || drop !== !model_accept(ingress, sequence_number)) begin
          $error("cycle %0d: ingress %0d sequence %0d entry %0d/%0d accept %b drop %b", cycle, ingress, sequence_number,
                 model_valid[ingress], model_sequence[ingress], accept, drop);
          errors++;
        end
        if (model_accept(ingress, sequence_number)) begin
          model_valid[ingress] = 1'b1;
          model_sequence[ingress] = sequence_number;
          expected.push_back(copy_data);
          accept_edge.push_back(cycle);
          accepted++;
        end else begin
          dropped++;
        end
      end else if (touch) begin
        if (accept !== 1'b0 || drop !== 1'b0) begin
          $error("cycle %0d: non-member produced accept %b drop %b", cycle, accept, drop);
          errors++;
        end
        if (model_valid[ingress] && (10'(sequence_number - model_sequence[ingress]) inside {[257:511]})) begin
          model_sequence[ingress] = sequence_number - 10'd256;
          advanced++;
        end
      end
      if (eg_valid && eg_ready) begin
        if (expected.size() == 0) begin
          $error("cycle %0d: copy delivered with none expected", cycle);
          errors++;
        end else begin
          if (eg_data !== expected[0]) begin
            $error("cycle %0d: copy %h, expected %h", cycle, eg_data, expected[0]);
            errors++;
          end
          if (first_latency < 0) begin
            first_latency = cycle - accept_edge[0];
          end
          void'(expected.pop_front());
          void'(accept_edge.pop_front());
          delivered++;
        end
      end
      if (parity_error) begin
        $error("cycle %0d: parity error on a clean copy", cycle);
        errors++;
      end
    end
  end

  // STIMULUS
  task automatic present(input logic member, input logic [4:0] port, input logic [SEQ_W-1:0] number);
    @(negedge clk);
    touch = 1'b1;
    copy = member;
    ingress = port;
    sequence_number = number;
    copy_data = COPY_W'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      touch = 1'b0;
      copy = 1'b0;
    end
  endtask

  task automatic drain;
    @(negedge clk);
    touch = 1'b0;
    copy = 1'b0;
    eg_ready = 1'b1;
    repeat (200) begin
      @(negedge clk);
      if (expected.size() == 0 && empty) begin
        break;
      end
    end
    if (expected.size() != 0 || !empty) begin
      $error("queue did not drain, %0d copies left", expected.size());
      errors++;
    end
  endtask

  logic [SEQ_W-1:0] next_sequence [INGRESS_PORTS];

  initial begin
    for (int i = 0; i < INGRESS_PORTS; i++) begin
      model_valid[i] = 1'b0;
      model_sequence[i] = '0;
      next_sequence[i] = '0;
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // FIRST COPY AFTER RESET, WITH LATENCY
    eg_ready = 1'b1;
    present(1'b1, 5'd7, 10'd0);
    idle(6);
    if (first_latency != 4) begin
      $error("copy accepted at P4 was presented %0d edges later, expected 4", first_latency);
      errors++;
    end

    // BACK-TO-BACK COPIES FROM ONE INGRESS PORT
    for (int n = 1; n <= 40; n++) begin
      present(1'b1, 5'd7, 10'(n));
    end
    present(1'b1, 5'd7, 10'd40);
    present(1'b1, 5'd7, 10'd39);
    present(1'b1, 5'd7, 10'd41);
    present(1'b1, 5'd7, 10'd41 + 10'd512);
    drain();

    // NON-MEMBER HEADERS KEEP THE ENTRY WITHIN 256
    for (int n = 1; n <= 600; n++) begin
      present(1'b0, 5'd3, 10'(n));
    end
    present(1'b1, 5'd3, 10'd601);
    present(1'b0, 5'd9, 10'd300);
    present(1'b1, 5'd9, 10'd301);
    drain();

    // RANDOM TRAFFIC WITH A STALLED PORT
    for (int i = 0; i < INGRESS_PORTS; i++) begin
      next_sequence[i] = model_sequence[i] + 10'd1;
    end
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      automatic logic [4:0] port = 5'($urandom_range(0, 3) == 0 ? $urandom_range(0, 31) : $urandom_range(0, 2));
      automatic int kind = $urandom_range(0, 99);
      automatic logic [SEQ_W-1:0] number;
      if (kind < 80) begin
        number = next_sequence[port];
      end else if (kind < 90) begin
        number = next_sequence[port] - 10'($urandom_range(1, 600));
      end else begin
        number = next_sequence[port] + 10'($urandom_range(1, 400));
      end
      next_sequence[port] = number + 10'd1;
      if (low_space || $urandom_range(0, 9) == 0) begin
        idle(1);
      end else begin
        present($urandom_range(0, 3) != 0, port, number);
      end
      eg_ready = ((n / 500) % 3 == 2) ? 1'b0 : ($urandom_range(0, 4) != 0);
    end
    drain();

    $display("order_queue_tb: %0d accepted, %0d dropped, %0d advanced, %0d delivered", accepted, dropped, advanced, delivered);
    if (errors != 0 || delivered != accepted || advanced == 0 || dropped == 0) begin
      $fatal(1, "order_queue_tb: FAIL, %0d errors", errors);
    end
    $display("order_queue_tb: PASS");
    $finish;
  end

endmodule
