// Four-state reset check of the partition's netlist: every control output is known from the end of the minimum reset on.
module partition_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;   // minimum rst_n length, in clk cycles
  localparam realtime CLK_HALF = 0.5ns;
  localparam int RUN_CYCLES = 300;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         bc_valid = 1'b0;
  logic         bc_sequence_only = 1'b0;
  logic [5:0]   bc_group = '0;
  logic [127:0] bc_hdr = '0;
  logic [15:0]  bc_ptr = '0;
  wire          bc_hold;
  wire          done_valid;
  wire  [6:0]   done_slot;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [5:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  logic         bist_start = 1'b0;
  wire          bist_done;
  wire          bist_fail;
  wire          err;
  wire  [3:0]   eg_valid;
  logic [3:0]   eg_ready = '1;
  wire  [575:0] eg_data;
  logic [3:0]   rel_valid = '0;
  logic [27:0]  rel_slot = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  mcx_partition dut (
    .clk, .rst_n, .scan_clk(1'b0), .test_mode, .scan_en, .scan_in, .scan_out,
    .bc_valid, .bc_sequence_only, .bc_group, .bc_hdr, .bc_ptr, .bc_hold, .done_valid, .done_slot,
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_ack, .cfg_rdata,
    .bist_start, .bist_done, .bist_fail, .err,
    .eg_valid, .eg_ready, .eg_data, .rel_valid, .rel_slot
  );

  always #(CLK_HALF) clk = ~clk;

  // CONTROL OUTPUTS
  localparam int CONTROLS = 10;

  wire [CONTROLS-1:0] controls = {bc_hold, done_valid, cfg_ack, bist_done, bist_fail, err, eg_valid};
  string names [CONTROLS] = '{"eg_valid[0]", "eg_valid[1]", "eg_valid[2]", "eg_valid[3]", "err", "bist_fail",
                              "bist_done", "cfg_ack", "done_valid", "bc_hold"};

  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int acks = 0;

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      acks += cfg_ack === 1'b1;
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if ($isunknown(controls[bit_index])) begin
          unknown++;
          if (unknown <= 20)
            $error("%s is %b at %0t, %0d cycles into the check", names[bit_index], controls[bit_index], $time, samples);
        end
      end
    end
  end

  // CONFIGURATION
  task automatic configure(input logic write, input logic [5:0] address, input logic [31:0] data);
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    @(posedge clk);
    cfg_valid <= 1'b0;
    repeat (8) begin
      @(posedge clk);
      if (cfg_ack === 1'b1) return;
    end
    $error("no cfg_ack for address %0d", address);
  endtask

  // RESET AND TRAFFIC
  // Reset is asserted after a few cycles from X, so that its falling edge reaches the synchronizer.
  // The check starts at the last edge of the minimum length, by which reset has acted.
  initial begin
    repeat (3) @(posedge clk);
    #(0.2ns);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    checking = 1'b1;
    #(0.2ns);
    rst_n = 1'b1;

    // Sequence-only headers read no overlay word, whose content is undefined after reset.
    repeat (20) @(posedge clk);
    for (int header = 0; header < 4; header++) begin
      while (bc_hold !== 1'b0) @(posedge clk);
      bc_valid <= 1'b1;
      bc_sequence_only <= 1'b1;
      bc_group <= 6'(header);
      bc_hdr <= {10'(header), 5'(header), 113'h1_0000_0000 + header};
      bc_ptr <= 16'(header);
      @(posedge clk);
      bc_valid <= 1'b0;
      bc_sequence_only <= 1'b0;
    end
    configure(1'b0, 6'd9, '0);
    configure(1'b1, 6'd12, 32'h15a5a);
    configure(1'b0, 6'd12, '0);
    repeat (RUN_CYCLES) @(posedge clk);

    if (unknown != 0 || samples == 0 || acks != 3)
      $fatal(1, "RESET X CHECK FAIL: %0d unknown values in %0d cycles, %0d of 3 answers", unknown, samples, acks);
    $display("RESET X CHECK PASS: %0d control outputs known in each of %0d cycles (%0d answers)", CONTROLS, samples, acks);
    $finish;
  end

  initial begin
    #(10us);
    $fatal(1, "RESET X CHECK FAIL: time-out");
  end

endmodule
