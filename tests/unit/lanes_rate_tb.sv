// Sustained header rate of the whole block with three or four members in every partition.
`timescale 1ns / 1ps
module lanes_rate_tb;
  import mcx_pkg::*;

  localparam int PORTS = PARTITIONS * LOCAL_PORTS;
  localparam int WARM_UP = 300;
  localparam int MEASURED = 2000;
  localparam int RETURN_DELAY = 2;                         // cycles from copy to its return
  localparam int OFFER_BLOCK = 20;
  localparam int OFFER_COUNT = 9;                          // 45% of cycles
  localparam int BACKLOG_LIMIT = 16;
  localparam logic [63:0] WINDOW_BASE = 64'h0000_0000_1000_0000;
  localparam int INDEX_POSITION = 8;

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
  logic                  tdo;

  always #0.5 clk = ~clk;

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
    .tck           (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .trst_n        (1'b0),
    .tdo           (tdo)
  );

  // BENCH STATE
  int unsigned random_state = 32'h2545_F491;               // xorshift32 seed
  longint      edge_count = 0;
  int          errors = 0;
  int          free_slots [$];
  logic [9:0]  next_sequence [INGRESS_PORTS];
  int          returns_due [PORTS][$];                     // edge at which each held copy returns
  int          returns_slot [PORTS][$];

  // source
  bit          source_on = 1'b0;
  bit          full_rate = 1'b1;
  int          block_cycle = 0;
  int          block_left = 0;
  int          group = 0;
  int          backlog = 0;                                // headers offered and not yet presented
  bit          presenting = 1'b0;
  int          backlog_peak = 0;
  int          slot_misses = 0;
  int          header_count = 0;

  // observation
  longint      taken = 0;
  longint      arrivals = 0;
  longint      copies = 0;
  longint      frees = 0;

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

  // SAMPLING
  always @(posedge clk) begin
    edge_count++;
    if (rst_n) begin
      if (in_valid && in_ready) begin
        taken++;
        presenting = 1'b0;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (eg_valid[p] && eg_ready[p]) begin
          copies++;
          returns_due[p].push_back(int'(edge_count) + RETURN_DELAY);
          returns_slot[p].push_back(int'(eg_data[COPY_W*p + HDR_W +: SLOT_W]));
        end
      end
      if (free_valid) begin
        frees++;
        free_slots.push_back(int'(free_slot));
      end
    end
  end

  // DRIVING
  // Every input changes on the falling edge, half a cycle before the edge that takes it.
  function automatic void build_header();
    logic [63:0] address;
    int          ingress;
    int          slot;

    slot = free_slots.pop_front();
    ingress = header_count % INGRESS_PORTS;
    header_count++;
    address = WINDOW_BASE + (64'(group) << INDEX_POSITION) + 64'(next_random() % 64) * 4;
    in_hdr = {next_random(), next_random(), next_random(), next_random()};
    in_hdr[HDR_ADDR_MSB:HDR_ADDR_LSB] = address[63:2];
    in_hdr[HDR_INGRESS_MSB:HDR_INGRESS_LSB] = 5'(ingress);
    in_hdr[HDR_SEQ_MSB:HDR_SEQ_LSB] = next_sequence[ingress];
    next_sequence[ingress]++;
    in_ptr = {9'(next_random()), 7'(slot)};
  endfunction

  always @(negedge clk) begin
    rel_valid = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (returns_due[p].size() > 0 && returns_due[p][0] == edge_count + 1) begin
        void'(returns_due[p].pop_front());
        rel_valid[p] = 1'b1;
        rel_slot[SLOT_W*p +: SLOT_W] = 7'(returns_slot[p].pop_front());
      end
    end

    if (source_on && full_rate) begin
      if (!presenting && backlog == 0) begin
        backlog++;
        arrivals++;
      end
    end else if (source_on) begin
      if (block_cycle == 0) begin
        block_left = OFFER_COUNT;
      end
      if (next_random() % (OFFER_BLOCK - block_cycle) < block_left) begin
        block_left--;
        backlog++;
        arrivals++;
      end
      block_cycle = (block_cycle + 1) % OFFER_BLOCK;
    end
    if (!presenting && backlog > 0) begin
      if (free_slots.size() == 0) begin
        slot_misses++;
      end else begin
        build_header();
        presenting = 1'b1;
        backlog--;
      end
    end
    in_valid = presenting;
    if (backlog + int'(presenting) > backlog_peak) begin
      backlog_peak = backlog + int'(presenting);
    end
  end

  // AHB-LITE WRITES
  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data);
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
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
    if (ahb_hresp !== 1'b0) begin
      fail($sformatf("AHB write of %h to %h answered ERROR", data, address));
    end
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

  // Partition p takes the member mask rotated by p, so that every local port is a member somewhere.
  task automatic write_group(input int group_index, input logic [3:0] members);
    logic [255:0] word;
    logic [3:0]   rotated;
    for (int p = 0; p < PARTITIONS; p++) begin
      rotated = 4'({members, members} >> (p % LOCAL_PORTS));
      for (int k = 0; k < LOCAL_PORTS; k++) begin
        word[64*k +: 64] = overlay_field(rotated[k], LOCAL_PORTS * p + k);
      end
      for (int w = 0; w < 8; w++) begin
        ahb_write(partition_address(p, REG_STAGE0 + w), word[32*w +: 32]);
      end
      ahb_write(partition_address(p, REG_OVERLAY_CMD), 32'h100 | 32'(group_index));
    end
  endtask

  // ONE MEASUREMENT
  // The source runs for the warm-up and the measured cycles and then stops, and the block drains.
  // The offered source gives OFFER_COUNT headers in every block of OFFER_BLOCK cycles, at random
  // cycles within the block. A block that ends in a burst and one that starts in a burst make at
  // most 2 * OFFER_COUNT headers in a row, so the backlog stays under BACKLOG_LIMIT when the
  // block takes one header per two cycles, and grows without bound below that rate.
  task automatic measure(input int group_index, input int members, input bit full);
    longint phase_taken;
    longint phase_copies;
    longint phase_frees;
    longint window_taken;
    longint window_arrivals;
    real    expected;
    real    rate;
    real    offer_rate;
    string  name;
    int     drained;

    expected = 1.0 / ((members + LANES - 1) / LANES);
    name = $sformatf("LANES %0d, %0d members, %s", LANES, members, full ? "full rate" : "45% offered");
    phase_taken = taken;
    phase_copies = copies;
    phase_frees = frees;

    @(negedge clk);
    group = group_index;
    full_rate = full;
    block_cycle = 0;
    backlog = 0;
    source_on = 1'b1;
    repeat (WARM_UP) @(posedge clk);
    window_taken = taken;
    window_arrivals = arrivals;
    backlog_peak = 0;
    repeat (MEASURED) @(posedge clk);
    rate = real'(taken - window_taken) / MEASURED;
    offer_rate = real'(arrivals - window_arrivals) / MEASURED;
    $display("lanes_rate_tb: %s: %0.3f headers taken per cycle, %0.3f offered, backlog %0d at the end and %0d at most",
             name, rate, offer_rate, backlog + int'(presenting), backlog_peak);

    // Rate checks
    if (full) begin
      if (rate < expected - 0.005) begin
        fail($sformatf("%s: rate %0.3f, expected %0.3f", name, rate, expected));
      end
    end else begin
      if (rate < offer_rate - real'(BACKLOG_LIMIT) / MEASURED) begin
        fail($sformatf("%s: rate %0.3f below the offered %0.3f", name, rate, offer_rate));
      end
      if (backlog_peak >= BACKLOG_LIMIT) begin
        fail($sformatf("%s: backlog reached %0d", name, backlog_peak));
      end
    end

    // Drain
    @(negedge clk);
    source_on = 1'b0;
    backlog = 0;
    drained = 0;
    while ((presenting || free_slots.size() != SLOTS) && drained < 5000) begin
      @(negedge clk);
      drained++;
    end
    if (free_slots.size() != SLOTS) begin
      fail($sformatf("%s: %0d slots not freed after the drain", name, SLOTS - free_slots.size()));
    end
    if (copies - phase_copies != (taken - phase_taken) * members * PARTITIONS) begin
      fail($sformatf("%s: %0d copies for %0d headers", name, copies - phase_copies, taken - phase_taken));
    end
    if (frees - phase_frees != taken - phase_taken) begin
      fail($sformatf("%s: %0d frees for %0d headers", name, frees - phase_frees, taken - phase_taken));
    end
  endtask

  // SEQUENCE
  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      free_slots.push_back(s);
    end
    for (int i = 0; i < INGRESS_PORTS; i++) begin
      next_sequence[i] = 10'(7 * i);
    end

    // Reset
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    if (in_ready !== 1'b1 || ahb_hreadyout !== 1'b1) begin
      $fatal(1, "lanes_rate_tb: in_ready %b, hreadyout %b after reset", in_ready, ahb_hreadyout);
    end

    // Window and groups
    ahb_write(32'h000, WINDOW_BASE[31:0]);
    ahb_write(32'h004, WINDOW_BASE[63:32]);
    ahb_write(32'h008, {1'b1, 16'b0, 7'd64, 2'b0, 6'(INDEX_POSITION)});
    ahb_write(32'h010, 32'h0000_001E);
    ahb_write(32'h014, 32'h0000_0000);
    write_group(1, 4'b0111);
    write_group(2, 4'b1111);
    write_group(3, 4'b0011);
    write_group(4, 4'b0001);
    repeat (4) @(negedge clk);

    // Measurements
    measure(1, 3, 1'b1);
    measure(2, 4, 1'b1);
    measure(1, 3, 1'b0);
    measure(2, 4, 1'b0);
    measure(3, 2, 1'b1);
    measure(4, 1, 1'b1);

    if (slot_misses != 0) begin
      fail($sformatf("the source found no free slot in %0d cycles", slot_misses));
    end
    $display("lanes_rate_tb: LANES %0d, %0d headers, %0d copies, %0d errors", LANES, taken, copies, errors);
    if (errors != 0) begin
      $fatal(1, "lanes_rate_tb: FAIL");
    end
    $display("lanes_rate_tb: PASS");
    $finish;
  end

endmodule
