// Four-state reset check of mcx_top: every control output is known from the end of the minimum reset on.
module top_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;   // minimum rst_n length, in clk cycles
  localparam realtime CLK_HALF = 0.5ns;
  localparam realtime TCK_HALF = 20ns;
  localparam int RUN_CYCLES = 200;

  // PORTS
  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          in_valid = 1'b0;
  wire           in_ready;
  logic [127:0]  in_hdr = '0;
  logic [15:0]   in_ptr = '0;
  wire           free_valid;
  wire  [6:0]    free_slot;
  logic          ahb_hsel = 1'b0;
  logic          ahb_hwrite = 1'b0;
  logic [31:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [2:0]    ahb_hburst = '0;
  logic [3:0]    ahb_hprot = '0;
  logic [31:0]   ahb_hwdata = '0;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire           irq;
  wire  [31:0]   eg_valid;
  logic [31:0]   eg_ready = '1;
  wire  [4607:0] eg_data;
  logic [31:0]   rel_valid = '0;
  logic [223:0]  rel_slot = '0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [35:0]   scan_in = '0;
  wire  [35:0]   scan_out;
  logic          tck = 1'b0;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          trst_n = 1'b1;
  wire           tdo;

  mcx_top dut (
    .clk, .rst_n,
    .in_valid, .in_ready, .in_hdr, .in_ptr, .free_valid, .free_slot,
    .ahb_hsel, .ahb_hwrite, .ahb_hready(ahb_hreadyout), .ahb_haddr, .ahb_htrans, .ahb_hsize, .ahb_hburst,
    .ahb_hprot, .ahb_hwdata, .ahb_hrdata, .ahb_hreadyout, .ahb_hresp, .irq,
    .eg_valid, .eg_ready, .eg_data, .rel_valid, .rel_slot,
    .test_mode, .scan_en, .scan_clk0(1'b0), .scan_clk1(1'b0), .scan_clk2(1'b0), .scan_clk3(1'b0),
    .scan_in, .scan_out,
    .tck, .tms, .tdi, .trst_n, .tdo
  );

  always #(CLK_HALF) clk = ~clk;
  always #(TCK_HALF) tck = ~tck;

  // CONTROL OUTPUTS
  localparam int CONTROLS = 38;

  wire [CONTROLS-1:0] controls = {in_ready, free_valid, eg_valid, ahb_hreadyout, ahb_hresp, irq, tdo};
  string names [CONTROLS];
  initial begin
    names[37] = "in_ready";
    names[36] = "free_valid";
    for (int port = 0; port < 32; port++) names[4 + port] = $sformatf("eg_valid[%0d]", port);
    names[3] = "ahb_hreadyout";
    names[2] = "ahb_hresp";
    names[1] = "irq";
    names[0] = "tdo";
  end

  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int frees = 0;
  int tdo_ones = 0;

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      frees += free_valid === 1'b1;
      tdo_ones += tdo === 1'b1;
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if ($isunknown(controls[bit_index])) begin
          unknown++;
          if (unknown <= 20)
            $error("%s is %b at %0t, %0d cycles into the check", names[bit_index], controls[bit_index], $time, samples);
        end
      end
    end
  end

  // AHB-LITE
  task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] data);
    @(posedge clk);
    while (ahb_hreadyout !== 1'b1) @(posedge clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= address;
    @(posedge clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    do @(posedge clk); while (ahb_hreadyout !== 1'b1);
  endtask

  // TAP
  task automatic tap_move(input logic value);
    @(negedge tck);
    tms = value;
  endtask

  task automatic tap_read_idcode();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    repeat (32) tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // RESET AND TRAFFIC
  // Reset is asserted after a few cycles from X, so that its falling edge reaches the synchronizers.
  // The check starts at the last edge of the minimum length, by which every reset has acted. The
  // design's own assertions are held off until then, since their disable term is X before reset.
  initial begin
    $assertoff;
    repeat (3) @(posedge clk);
    #(0.2ns);
    rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #(2 * TCK_HALF);
        trst_n = 1'b1;
      end
    join_none
    repeat (RESET_CYCLES) @(posedge clk);
    checking = 1'b1;
    $asserton;
    #(0.2ns);
    rst_n = 1'b1;
    fork
      tap_read_idcode();
    join_none

    repeat (20) @(posedge clk);
    for (int header = 0; header < 4; header++) begin
      in_hdr <= {10'(header), 5'(header), 113'h1_0000_0000 + header};
      in_ptr <= 16'(header);
      in_valid <= 1'b1;
      do @(posedge clk); while (in_ready !== 1'b1);
      in_valid <= 1'b0;
    end
    ahb_transfer(1'b0, 32'h028, '0);
    ahb_transfer(1'b1, 32'h018, 32'hf);
    ahb_transfer(1'b0, 32'h424, '0);
    ahb_transfer(1'b0, 32'hffc, '0);
    wait fork;
    repeat (RUN_CYCLES) @(posedge clk);

    if (unknown != 0 || samples == 0) $fatal(1, "RESET X CHECK FAIL: %0d unknown values in %0d cycles", unknown, samples);
    $display("RESET X CHECK PASS: %0d control outputs known in each of %0d cycles (%0d frees, tdo high in %0d)",
             CONTROLS, samples, frees, tdo_ones);
    $finish;
  end

  initial begin
    #(20us);
    $fatal(1, "RESET X CHECK FAIL: time-out");
  end

endmodule
