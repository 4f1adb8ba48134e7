// Short directed test of one partition: overlay setup, copies, latency, returns, counters and BIST.
`timescale 1ns / 1ps
module partition_smoke_tb;
  import mcx_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bc_valid = 1'b0;
  logic         bc_sequence_only = 1'b0;
  logic [5:0]   bc_group = '0;
  logic [127:0] bc_hdr = '0;
  logic [15:0]  bc_ptr = '0;
  logic         bc_hold;
  logic         done_valid;
  logic [6:0]   done_slot;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [5:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;
  logic         err;
  logic [3:0]   eg_valid;
  logic [3:0]   eg_ready = 4'hF;
  logic [575:0] eg_data;
  logic [3:0]   rel_valid = '0;
  logic [27:0]  rel_slot = '0;
  logic [7:0]   scan_out;

  always #5 clk = !clk;

  mcx_partition u_dut (
    .clk (clk), .rst_n (rst_n), .scan_clk (1'b0), .test_mode (1'b0), .scan_en (1'b0),
    .scan_in (8'h00), .scan_out (scan_out),
    .bc_valid (bc_valid), .bc_sequence_only (bc_sequence_only), .bc_group (bc_group),
    .bc_hdr (bc_hdr), .bc_ptr (bc_ptr), .bc_hold (bc_hold),
    .done_valid (done_valid), .done_slot (done_slot),
    .cfg_valid (cfg_valid), .cfg_write (cfg_write), .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata),
    .cfg_ack (cfg_ack), .cfg_rdata (cfg_rdata),
    .bist_start (bist_start), .bist_done (bist_done), .bist_fail (bist_fail), .err (err),
    .eg_valid (eg_valid), .eg_ready (eg_ready), .eg_data (eg_data),
    .rel_valid (rel_valid), .rel_slot (rel_slot)
  );

  int          cycle = 0;
  int          errors = 0;
  int          first_valid [4];
  int          copies [4];
  logic [143:0] last_copy [4];
  int          dones = 0;
  logic [6:0]  last_done;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int k = 0; k < 4; k++) begin
      if (eg_valid[k] && eg_ready[k]) begin
        if (first_valid[k] < 0) begin
          first_valid[k] = cycle;
        end
        copies[k]++;
        last_copy[k] = eg_data[144*k +: 144];
      end
    end
    if (done_valid) begin
      dones++;
      last_done = done_slot;
    end
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $error("cycle %0d: %s", cycle, message);
      errors++;
    end
  endtask

  task automatic cfg(input logic write, input int address, input logic [31:0] data, output logic [31:0] result);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = 6'(address);
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    while (!cfg_ack) begin
      @(negedge clk);
    end
    result = cfg_rdata;
  endtask

  logic [31:0] scratch;

  function automatic logic [63:0] field(input int k, input int size);
    logic [63:0] value;
    value = {1'b0, 40'h12_3456_789A + 40'(k), 16'h1000 + 16'(k), 6'(size), 1'b1};
    value[63] = ^value[62:0];
    return value;
  endfunction

  function automatic logic [143:0] rewrite(input logic [127:0] hdr, input logic [15:0] ptr, input logic [63:0] overlay,
                                           input logic [17:0] high);
    logic [63:0] address;
    logic [63:0] base;
    address = {hdr[61:0], 2'b00};
    base = {high, overlay[62:23], 6'b0};
    for (int b = 2; b < 64; b++) begin
      if (b >= int'(overlay[6:1])) begin
        address[b] = base[b];
      end
    end
    return {ptr, hdr[127:78], overlay[22:7], address[63:2]};
  endfunction

  task automatic broadcast(input logic sequence_only, input logic [5:0] group, input logic [127:0] hdr, input logic [15:0] ptr,
                           output int edge_number);
    @(negedge clk);
    bc_valid = 1'b1;
    bc_sequence_only = sequence_only;
    bc_group = group;
    bc_hdr = hdr;
    bc_ptr = ptr;
    edge_number = cycle;
    @(negedge clk);
    bc_valid = 1'b0;
  endtask

  logic [255:0] word;
  logic [127:0] hdr;
  int           edge_in;
  int           expected_first;

  initial begin
    for (int k = 0; k < 4; k++) begin
      first_valid[k] = -1;
      copies[k] = 0;
    end
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check(!bc_hold, "hold stays high after reset");

    // OVERLAY AND BASE_HIGH
    for (int k = 0; k < 4; k++) begin
      word[64*k +: 64] = field(k, 12 + 4 * k);
      cfg(1'b1, REG_BASE_HIGH0 + k, 32'h2A000 + k, scratch);
    end
    for (int w = 0; w < 8; w++) begin
      cfg(1'b1, REG_STAGE0 + w, word[32*w +: 32], scratch);
    end
    cfg(1'b1, REG_OVERLAY_CMD, 32'h105, scratch);
    cfg(1'b1, REG_STAGE0, 32'h0, scratch);
    cfg(1'b1, REG_OVERLAY_CMD, 32'h005, scratch);
    cfg(1'b0, REG_STAGE0, 32'h0, scratch);
    check(scratch == word[31:0], "overlay word read back");
    cfg(1'b0, REG_BASE_HIGH0 + 3, 32'h0, scratch);
    check(scratch == 32'h2A003, "BASE_HIGH read back");

    // ONE HEADER, FOUR MEMBERS
    hdr = {10'd1, 5'd4, 1'b0, 6'h3, 8'hFF, 10'd16, 10'h2A5, 16'hBEEF, 62'h1555_5555_5555_5555};
    broadcast(1'b0, 6'd5, hdr, 16'hAB09, edge_in);
    repeat (20) @(negedge clk);
    expected_first = edge_in + 8 + ((LANES < 4) ? 1 : 0);
    for (int k = 0; k < 4; k++) begin
      check(copies[k] == 1, $sformatf("port %0d has %0d copies", k, copies[k]));
      check(last_copy[k] == rewrite(hdr, 16'hAB09, word[64*k +: 64], 18'h2A000 + 18'(k)), $sformatf("port %0d copy", k));
    end
    check(first_valid[0] == edge_in + 8, $sformatf("port 0 first valid %0d edges after P0", first_valid[0] - edge_in));
    check(first_valid[3] == expected_first, $sformatf("port 3 first valid %0d edges after P0", first_valid[3] - edge_in));
    check(dones == 0, "done before any return");

    // RETURNS AND DONE
    @(negedge clk);
    rel_valid = 4'b0111;
    rel_slot = {4{7'd9}};
    @(negedge clk);
    rel_valid = 4'b0000;
    repeat (6) @(negedge clk);
    check(dones == 0, "done with one copy unreturned");
    rel_valid = 4'b1000;
    @(negedge clk);
    rel_valid = 4'b1001;
    @(negedge clk);
    rel_valid = 4'b0000;
    repeat (8) @(negedge clk);
    check(dones == 1 && last_done == 7'd9, "one done for slot 9");

    // DUPLICATE SEQUENCE AND STRAY RETURNS
    broadcast(1'b0, 6'd5, hdr, 16'h0011, edge_in);
    repeat (20) @(negedge clk);
    check(copies[0] == 1, "duplicate sequence was delivered");
    check(dones == 2 && last_done == 7'd17, "done for a header whose copies were all refused");
    cfg(1'b0, REG_ORDER_DROPS, 32'h0, scratch);
    check(scratch == 32'd4, $sformatf("ORDER_DROPS %0d", scratch));
    cfg(1'b0, REG_ORDER_DROPS, 32'h0, scratch);
    check(scratch == 32'd0, "ORDER_DROPS cleared by read");
    cfg(1'b0, REG_STRAY_RELEASES, 32'h0, scratch);
    check(scratch == 32'd2, $sformatf("STRAY_RELEASES %0d", scratch));

    // SEQUENCE-ONLY HEADER
    hdr[127:118] = 10'd2;
    broadcast(1'b1, 6'd0, hdr, 16'h0012, edge_in);
    repeat (20) @(negedge clk);
    check(copies[0] == 1 && dones == 2, "sequence-only header made a copy or a done");

    // BIST
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    repeat (2000) begin
      @(negedge clk);
      if (bist_done) begin
        break;
      end
    end
    check(bist_done && !bist_fail, "BIST did not pass");
    check(bc_hold, "hold low while held after BIST");
    cfg(1'b0, REG_PART_STATUS, 32'h0, scratch);
    check(scratch[3:0] == 4'b1011, $sformatf("PART_STATUS %h after BIST", scratch));
    cfg(1'b1, REG_PART_CONTROL, 32'h1, scratch);
    repeat (3) @(negedge clk);
    check(!bc_hold, "hold stays high after resume");
    cfg(1'b1, REG_OVERLAY_CMD, 32'h005, scratch);
    for (int w = 0; w < 8; w++) begin
      cfg(1'b0, REG_STAGE0 + w, 32'h0, scratch);
      check(scratch == 32'h0, "overlay word not cleared by BIST");
    end

    $display("partition_smoke_tb: LANES %0d, %0d errors", LANES, errors);
    if (errors != 0) begin
      $fatal(1, "partition_smoke_tb: FAIL");
    end
    $display("partition_smoke_tb: PASS");
    $finish;
  end

endmodule
