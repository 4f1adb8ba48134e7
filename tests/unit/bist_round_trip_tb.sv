// A BIST request while one header is on its way to quiet partitions, seen at the ports of the whole
// block.
//
// A waiting partition runs only after 8 quiet cycles, so that every header that the top launched
// before the hold reached it has arrived and been counted (specification, BIST). Each try requests a
// run through the TAP with every partition quiet, and offers one header of group 2, which has one
// member in each partition, a given number of clk edges after the request's Update-DR. The tries
// step by one edge until one header's copies all leave before the run ends and the header of the
// try one edge later is held through the run. The first is the last header that the top launched
// before the hold reached it: it reaches each partition after the partition's hold has risen, with
// nothing else in it, and its 8 copies must leave before the run. The second waits at T0 to T2 and
// must make its 8 copies after the resume, from the overlay words written again. Every try also
// checks that the header's slot is freed once, after its last copy has returned.
`timescale 1ns / 1ps
module bist_round_trip_tb;
  import mcx_pkg::*;

  localparam int PORTS = PARTITIONS * LOCAL_PORTS;
  localparam int RETURN_DELAY = 2;                         // cycles from copy to its return
  localparam int GROUP = 2;
  localparam logic [LOCAL_PORTS-1:0] MEMBERS = 4'b0010;   // local port 1 of every partition
  localparam int FIRST_OFFSET = 4;
  localparam int TRIES = 12;
  localparam logic [63:0] WINDOW_BASE = 64'h0000_0000_1000_0000;
  localparam int INDEX_POSITION = 8;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam longint WATCHDOG_EDGES = 100000;

  // DESIGN PORTS
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  in_valid = 1'b0;
  logic                  in_ready;
  logic [HDR_W-1:0]      in_hdr = '0;
  logic [PTR_W-1:0]      in_ptr = '0;
  logic                  free_valid;
  logic [SLOT_W-1:0]     free_slot;
  logic                  ahb_hsel = 1'b0;
  logic                  ahb_hwrite = 1'b0;
  logic [31:0]           ahb_haddr = '0;
  logic [1:0]            ahb_htrans = 2'b00;
  logic [31:0]           ahb_hwdata = '0;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;
  logic                  irq;
  logic [PORTS-1:0]      eg_valid;
  logic [PORTS-1:0]      eg_ready = '1;
  logic [PORTS*COPY_W-1:0] eg_data;
  logic [PORTS-1:0]      rel_valid = '0;
  logic [PORTS*SLOT_W-1:0] rel_slot = '0;
  logic [35:0]           scan_out;
  logic                  tck = 1'b0;
  logic                  tms = 1'b1;
  logic                  tdi = 1'b0;
  logic                  trst_n = 1'b0;
  logic                  tdo;

  always #0.5 clk = ~clk;
  always #20 tck = ~tck;

  mcx_top u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_hdr        (in_hdr),
    .in_ptr        (in_ptr),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hreadyout),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .rel_valid     (rel_valid),
    .rel_slot      (rel_slot),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_clk0     (1'b0),
    .scan_clk1     (1'b0),
    .scan_clk2     (1'b0),
    .scan_clk3     (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo)
  );

  // BENCH STATE
  int unsigned random_state = 32'h2545_F491;               // xorshift32 seed
  longint      edge_count = 0;
  int          errors = 0;
  logic [9:0]  next_sequence = 10'd100;
  int          returns_due [PORTS][$];                     // edge at which each held copy returns
  int          returns_slot [PORTS][$];
  bit          offering = 1'b0;                            // a header waits to be offered
  bit          presenting = 1'b0;

  // observation
  longint      taken = 0;
  longint      taken_edge = 0;
  int          header_slot = 0;
  int          copies [PORTS];
  int          returns_left = 0;
  int          frees = 0;
  int          wrong = 0;                                  // copies or frees of another slot
  longint      update_edge = 0;
  event        update_dr;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("FAIL at edge %0d: %s", edge_count, message);
  endfunction

  function automatic int copy_count();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) total += copies[p];
    return total;
  endfunction

  // SAMPLING
  always @(posedge clk) begin
    edge_count++;
    if (edge_count > WATCHDOG_EDGES) begin
      $fatal(1, "bist_round_trip_tb: watchdog at edge %0d", edge_count);
    end
    if (rst_n) begin
      if (in_valid && in_ready) begin
        taken++;
        taken_edge = edge_count;
        presenting = 1'b0;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (eg_valid[p] && eg_ready[p]) begin
          copies[p]++;
          if (int'(eg_data[COPY_W*p + HDR_W +: SLOT_W]) != header_slot) wrong++;
          returns_due[p].push_back(int'(edge_count) + RETURN_DELAY);
          returns_slot[p].push_back(int'(eg_data[COPY_W*p + HDR_W +: SLOT_W]));
          returns_left++;
        end
      end
      if (free_valid) begin
        frees++;
        if (int'(free_slot) != header_slot || returns_left != 0) wrong++;
      end
    end
  end

  // DRIVING
  // Every clk-domain input changes on the falling edge, half a cycle before the edge that takes it.
  always @(negedge clk) begin
    rel_valid = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (returns_due[p].size() > 0 && returns_due[p][0] == edge_count + 1) begin
        void'(returns_due[p].pop_front());
        rel_valid[p] = 1'b1;
        rel_slot[SLOT_W*p +: SLOT_W] = 7'(returns_slot[p].pop_front());
        returns_left--;
      end
    end
    if (offering && !presenting) begin
      logic [63:0] address;
      address = WINDOW_BASE + (64'(GROUP) << INDEX_POSITION) + 64'(next_random() % 64) * 4;
      in_hdr = {next_random(), next_random(), next_random(), next_random()};
      in_hdr[HDR_ADDR_MSB:HDR_ADDR_LSB] = address[63:2];
      in_hdr[HDR_INGRESS_MSB:HDR_INGRESS_LSB] = 5'd0;
      in_hdr[HDR_SEQ_MSB:HDR_SEQ_LSB] = next_sequence;
      next_sequence++;
      header_slot = int'(next_random() % SLOTS);
      in_ptr = {9'(next_random()), 7'(header_slot)};
      offering = 1'b0;
      presenting = 1'b1;
    end
    in_valid = presenting;
  end

  // AHB-LITE
  task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge clk);
    end
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) begin
      fail($sformatf("AHB %s of %h answered ERROR", write ? "write" : "read", address));
    end
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  function automatic logic [31:0] partition_address(input int partition, input int index);
    return 32'h400 + 32'h100 * partition + 4 * index;
  endfunction

  function automatic logic [63:0] overlay_field(input bit member, input int port);
    logic [63:0] field;
    field = '0;
    field[OVL_MEMBER] = member;
    field[OVL_SIZE_MSB:OVL_SIZE_LSB] = 6'd12;
    field[OVL_RID_MSB:OVL_RID_LSB] = 16'h5A00 + 16'(port);
    field[OVL_BASE_MSB:OVL_BASE_LSB] = 40'h0_0400_0000 + 40'(port);
    field[OVL_PARITY] = ^field[62:0];
    return field;
  endfunction

  // BIST leaves the overlay words cleared, so the group is written again after every run.
  task automatic write_group();
    logic [255:0] word;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int k = 0; k < LOCAL_PORTS; k++) begin
        word[64*k +: 64] = overlay_field(MEMBERS[k], LOCAL_PORTS * p + k);
      end
      for (int w = 0; w < 8; w++) begin
        ahb_write(partition_address(p, REG_STAGE0 + w), word[32*w +: 32]);
      end
      ahb_write(partition_address(p, REG_OVERLAY_CMD), 32'h100 | 32'(GROUP));
    end
  endtask

  // TAP
  // Inputs change on the falling edge of tck, and tdo is sampled on the rising edge. The register
  // updates on the falling edge in Update-DR, where shift_dr notes the clk edge count.
  task automatic tap_step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  task automatic shift_ir(input logic [3:0] code);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic request_bist();
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b1);                                  // the one bit, into Exit1-DR
    tap_step(1'b1, 1'b0);                                  // Update-DR
    @(negedge tck);
    update_edge = edge_count;
    ->update_dr;
    tms = 1'b0;
    tdi = 1'b0;
    @(posedge tck);
  endtask

  // ONE TRY
  // Delivered: all 8 copies left before every partition read held. Held: none had.
  typedef enum int {TRY_DELIVERED, TRY_HELD, TRY_OTHER} outcome_t;

  task automatic try_offset(input int offset, output outcome_t outcome);
    logic [31:0] data;
    int          early;
    int          waited;
    bit          held;

    for (int p = 0; p < PORTS; p++) copies[p] = 0;
    frees = 0;
    wrong = 0;
    fork
      begin
        @(update_dr);
        while (edge_count < update_edge + offset) @(posedge clk);
        offering = 1'b1;
      end
    join_none
    request_bist();

    // every partition held
    for (int p = 0; p < PARTITIONS; p++) begin
      waited = 0;
      do begin
        ahb_read(partition_address(p, REG_PART_STATUS), data);
        waited++;
        if (waited > 2000) begin
          $fatal(1, "bist_round_trip_tb: partition %0d not held, PART_STATUS %h", p, data);
        end
      end while (data[1:0] != BIST_HELD);
    end
    early = copy_count();
    if (early == PARTITIONS) outcome = TRY_DELIVERED;
    else if (early == 0) outcome = TRY_HELD;
    else outcome = TRY_OTHER;
    $display("bist_round_trip_tb: header offered %0d edges after Update-DR and taken %0d after it, %0d copies before the end of the run",
             offset, taken_edge - update_edge, early);
    if (taken != 1) fail($sformatf("offset %0d: %0d headers taken, expected 1", offset, taken));
    if (outcome == TRY_OTHER) fail($sformatf("offset %0d: %0d copies before the end of the run, expected 0 or %0d", offset, early, PARTITIONS));

    // resume, and the header's copies and free
    write_group();
    for (int p = 0; p < PARTITIONS; p++) begin
      ahb_write(partition_address(p, REG_PART_CONTROL), 32'h1);
    end
    waited = 0;
    while ((frees == 0 || returns_left != 0) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      if (copies[p] != int'(MEMBERS[p % LOCAL_PORTS]))
        fail($sformatf("offset %0d: %0d copies at port %0d, expected %0d", offset, copies[p], p, MEMBERS[p % LOCAL_PORTS]));
    end
    if (frees != 1) fail($sformatf("offset %0d: %0d frees, expected 1", offset, frees));
    if (wrong != 0) fail($sformatf("offset %0d: %0d copies or frees of another slot, or a free before the last return", offset, wrong));
    taken = 0;
  endtask

  // SEQUENCE
  initial begin
    outcome_t outcome;
    int offset;
    int last_delivered;
    int first_held;

    // Reset of the fabric and the TAP
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (45) @(negedge clk);
    trst_n = 1'b1;
    repeat (10) @(negedge clk);
    if (in_ready !== 1'b1 || ahb_hreadyout !== 1'b1) begin
      $fatal(1, "bist_round_trip_tb: in_ready %b, hreadyout %b after reset", in_ready, ahb_hreadyout);
    end

    // Window, group enable and group
    ahb_write(32'h000, WINDOW_BASE[31:0]);
    ahb_write(32'h004, WINDOW_BASE[63:32]);
    ahb_write(32'h008, {1'b1, 16'b0, 7'd64, 2'b0, 6'(INDEX_POSITION)});
    ahb_write(32'h010, 32'h1 << GROUP);
    ahb_write(32'h014, 32'h0000_0000);
    write_group();
    tap_step(1'b0, 1'b0);                                  // Test-Logic-Reset to Run-Test/Idle
    shift_ir(IR_BIST_START);
    repeat (4) @(negedge clk);

    // Tries, one edge apart, from FIRST_OFFSET up while delivered and down while held
    last_delivered = -1;
    first_held = -1;
    offset = FIRST_OFFSET;
    for (int tries = 0; tries < TRIES; tries++) begin
      try_offset(offset, outcome);
      if (outcome == TRY_DELIVERED) begin
        last_delivered = offset;
        offset++;
      end else if (outcome == TRY_HELD) begin
        first_held = offset;
        offset--;
      end
      if (outcome == TRY_OTHER || offset < 0 || (first_held >= 0 && last_delivered == first_held - 1)) break;
    end
    if (first_held < 0 || last_delivered != first_held - 1) begin
      fail($sformatf("no two tries one edge apart with the header delivered before the run and held through it (last delivered %0d, first held %0d)",
                     last_delivered, first_held));
    end

    $display("bist_round_trip_tb: last header delivered before the run at %0d edges, first held at %0d, %0d errors",
             last_delivered, first_held, errors);
    if (errors != 0) begin
      $fatal(1, "bist_round_trip_tb: FAIL");
    end
    $display("bist_round_trip_tb: PASS");
    $finish;
  end

endmodule
