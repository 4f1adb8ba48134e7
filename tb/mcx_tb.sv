module mcx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mcx_ref_pkg::*;
  import mcx_bench_random_pkg::*;
  import mcx_ingress_pkg::*;
  import mcx_egress_pkg::*;
  import mcx_ahb_pkg::*;

  // DESIGN PORTS
  logic          clk;
  logic          rst_n;
  logic          in_valid;
  logic          in_ready;
  logic [127:0]  in_hdr;
  logic [15:0]   in_ptr;
  logic          free_valid;
  logic [6:0]    free_slot;
  logic [31:0]   eg_valid;
  logic [31:0]   eg_ready;
  logic [4607:0] eg_data;
  logic [31:0]   rel_valid;
  logic [223:0]  rel_slot;
  logic          ahb_hsel;
  logic          ahb_hwrite;
  logic          ahb_hready;
  logic [31:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic          irq;
  logic          test_mode;
  logic          scan_en;
  logic          scan_clk0;
  logic          scan_clk1;
  logic          scan_clk2;
  logic          scan_clk3;
  logic [35:0]   scan_in;
  logic [35:0]   scan_out;
  logic          tck;
  logic          tms;
  logic          tdi;
  logic          tdo;
  logic          trst_n;

  assign ahb_hready = ahb_hreadyout;

  mcx_top dut (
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
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk0     (scan_clk0),
    .scan_clk1     (scan_clk1),
    .scan_clk2     (scan_clk2),
    .scan_clk3     (scan_clk3),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo)
  );

  mcx_tap_driver tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // BENCH STATE
  mcx_ref_model   model;
  ingress_arbiter ingress;
  egress_links    egress;
  ahb_master      ahb;

  real     period_ns;
  string   test_name;
  int      seed;
  longint  max_cycles;
  longint  edge_count;
  event    tick;
  bit      started;
  bit      scan_clocks_on;

  // reset control
  int      reset_request;
  int      reset_hold;
  longint  asserted_edge;
  longint  check_from_edge;            // first edge after which outputs must be low
  longint  release_edge;
  bit      in_ready_up;
  bit      ahb_up;
  bit      unknown_reported;
  int      resets_done;

  // overlay words the bench has written, for rewrites after BIST
  word_t   group_word [PARTITIONS][GROUPS];
  bit      group_set [PARTITIONS][GROUPS];

  // CLOCKS
  initial begin
    string text;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The shift phases follow each other a quarter period apart, phase 0 first.
  localparam realtime SHIFT_PERIOD = 10ns;

  initial begin
    scan_clk0 = 1'b0;
    scan_clk1 = 1'b0;
    scan_clk2 = 1'b0;
    scan_clk3 = 1'b0;
    wait (scan_clocks_on);
    fork
      forever #(SHIFT_PERIOD / 2) scan_clk0 = ~scan_clk0;
      begin
        #(SHIFT_PERIOD / 4);
        forever #(SHIFT_PERIOD / 2) scan_clk1 = ~scan_clk1;
      end
      begin
        #(SHIFT_PERIOD / 2);
        forever #(SHIFT_PERIOD / 2) scan_clk2 = ~scan_clk2;
      end
      begin
        #(3 * SHIFT_PERIOD / 4);
        forever #(SHIFT_PERIOD / 2) scan_clk3 = ~scan_clk3;
      end
    join_none
  end

  // SHIFT DATA
  // Chains 0 to 3 shift on phase 0 and chains 4+8j to 11+8j on phase j. Each chain's input takes
  // fresh data 1 ns after every rising edge of its phase.
  bit shift_data_on;

  function automatic logic [35:0] phase_chains(int phase);
    logic [35:0] chains;
    for (int chain = 0; chain < 36; chain++) chains[chain] = (chain < 4) ? (phase == 0) : ((chain - 4) / 8 == phase);
    return chains;
  endfunction

  task automatic shift_data(int phase);
    logic [63:0] fresh;
    logic [35:0] chains;
    #1ns;
    fresh = bench_random::next64();
    chains = phase_chains(phase);
    scan_in = (scan_in & ~chains) | (fresh[35:0] & chains);
  endtask

  always @(posedge scan_clk0) if (shift_data_on) shift_data(0);
  always @(posedge scan_clk1) if (shift_data_on) shift_data(1);
  always @(posedge scan_clk2) if (shift_data_on) shift_data(2);
  always @(posedge scan_clk3) if (shift_data_on) shift_data(3);

  // CAPTURE EDGES
  // While capture_check is set, the egress valid of a port may change only while its partition's
  // shift phase is high, that is at a rising edge of that phase.
  bit          capture_check;
  logic [31:0] capture_valid;
  int          capture_changes;

  function automatic logic phase_level(int phase);
    case (phase)
      0: return scan_clk0;
      1: return scan_clk1;
      2: return scan_clk2;
      default: return scan_clk3;
    endcase
  endfunction

  always @(eg_valid) begin
    if (capture_check) begin
      for (int p = 0; p < PORTS; p++) begin
        if (eg_valid[p] !== capture_valid[p]) begin
          capture_changes++;
          if (phase_level((p / 4) % 4) !== 1'b1)
            fail($sformatf("test_mode: eg_valid[%0d] changed to %b at %0t with scan_clk%0d low", p, eg_valid[p], $realtime, (p / 4) % 4));
        end
      end
    end
    capture_valid = eg_valid;
  end

  always @(posedge clk) edge_count++;

  // ERRORS
  function automatic void fail(string message);
    model.error(message);
  endfunction

  // CYCLE STEP
  // Every clk-domain input changes here, half a cycle before the edge that
  // takes it, and every transfer of that edge is judged here.
  always @(negedge clk) begin
    if (started) cycle_step();
    ->tick;
  end

  function automatic void cycle_step();
    longint next_edge;
    next_edge = edge_count + 1;

    // reset
    if (reset_request > 0 && rst_n === 1'b1) begin
      rst_n = 1'b0;
      reset_hold = reset_request;
      reset_request = 0;
      asserted_edge = next_edge;
      check_from_edge = next_edge;
      in_ready_up = 0;
      ahb_up = 0;
      model.reset(next_edge);
      ingress.reset();
      egress.reset();
      ahb.reset();
    end else if (rst_n === 1'b0) begin
      if (edge_count >= check_from_edge) begin
        if (in_ready !== 1'b0 || eg_valid !== '0 || free_valid !== 1'b0 || ahb_hreadyout !== 1'b0)
          fail($sformatf("edge %0d: a port is ready or valid in reset (in_ready %b free_valid %b hreadyout %b eg_valid %h)",
                         edge_count, in_ready, free_valid, ahb_hreadyout, eg_valid));
      end
      if (edge_count - asserted_edge + 1 >= reset_hold) begin
        rst_n = 1'b1;
        release_edge = next_edge;
        resets_done++;
      end
    end else begin
      if (in_ready === 1'b1) in_ready_up = 1;
      if (ahb_hreadyout === 1'b1) ahb_up = 1;
      if (edge_count - release_edge + 1 >= 8 && (!in_ready_up || !ahb_up) && resets_done > 0 && edge_count - release_edge + 1 < 9)
        fail($sformatf("edge %0d: in_ready %b or ahb_hreadyout %b not up 8 cycles after rst_n rose", edge_count, in_ready, ahb_hreadyout));
      if (in_ready_up && ahb_up && !unknown_reported && $isunknown({in_ready, free_valid, eg_valid, ahb_hreadyout, ahb_hresp, irq, free_slot})) begin
        fail($sformatf("edge %0d: control output unknown after reset", edge_count));
        unknown_reported = 1;
      end
    end

    // frees seen after the edge just passed
    if (rst_n === 1'b1 && free_valid === 1'b1) begin
      model.free_slot(int'(free_slot), edge_count);
      ingress.freed(int'(free_slot));
    end

    // A header taken at the edge that completes a register write is judged
    // first, so that the write can mark it as judged by either value.
    ingress.step(in_ready, next_edge, rst_n !== 1'b1, in_valid, in_hdr, in_ptr);
    ahb.step(ahb_hreadyout, ahb_hresp, ahb_hrdata, next_edge, rst_n !== 1'b1,
             ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot, ahb_hwdata);
    egress.step(eg_valid, eg_data, next_edge, rst_n !== 1'b1, next_edge - release_edge < 12,
                eg_ready, rel_valid, rel_slot);
    model.tick(edge_count, in_ready === 1'b1);

    if (edge_count > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", edge_count));
      finish_run();
    end
  endfunction

  // RESULT
  function automatic void finish_run();
    $display("SUMMARY test %s cycles %0d headers %0d copies %0d frees %0d strays %0d order_refused %0d errors %0d",
             test_name, edge_count, model.headers_taken, model.copies_checked, model.frees_seen,
             model.stray_injected, model.order_refused, model.errors);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endfunction

  // WAITING
  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    while (!(ingress.idle() && ingress.rate_percent == 0 && model.quiet() && egress.held_copies() == 0)) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("edge %0d: not quiet after %0d cycles (%0d slots in use, %0d copies due, %0d held)",
                       edge_count, limit, model.slots_in_use(), model.copies_due(), egress.held_copies()));
        model.report_leftovers("wait_quiet");
        finish_run();
      end
    end
  endtask

  task automatic reset_fabric(int length = 16);
    reset_request = length;
    @(tick);
    while (rst_n !== 1'b1) @(tick);
    while (!(in_ready_up && ahb_up) && edge_count - release_edge < 12) @(tick);
  endtask

  // AHB
  task automatic ahb_transfer(bit write, logic [31:0] address, logic [31:0] data, logic [2:0] size,
                              output logic [31:0] read_data, output bit error);
    int id;
    int waited;
    id = ahb.request(write, address, data, size);
    waited = 0;
    while (!ahb.results[id].done) begin
      @(tick);
      waited++;
      if (waited > 30000) begin
        fail($sformatf("edge %0d: AHB transfer to %h hangs", edge_count, address));
        finish_run();
      end
    end
    read_data = ahb.results[id].data;
    error = ahb.results[id].error;
    if (ahb.results[id].aborted) error = 1;
    ahb.results.delete(id);
  endtask

  task automatic ahb_write(logic [31:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    ahb_transfer(1, address, data, 3'd2, ignored, error);
    if (error) fail($sformatf("edge %0d: AHB write to %h answered ERROR", edge_count, address));
  endtask

  task automatic ahb_read(logic [31:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, 32'h0, 3'd2, data, error);
    if (error) fail($sformatf("edge %0d: AHB read of %h answered ERROR", edge_count, address));
  endtask

  task automatic expect_read(logic [31:0] address, logic [31:0] expected, string what, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("edge %0d: %s at %h reads %h, expected %h (mask %h)", edge_count, what, address, data, expected, mask));
  endtask

  task automatic expect_model_read(logic [31:0] address, string what);
    logic [31:0] expected;
    bit known;
    expected = model.read_value(address, known);
    if (!known) $fatal(1, "bench: no model value for %h", address);
    expect_read(address, expected, what);
  endtask

  task automatic expect_error(bit write, logic [31:0] address, logic [2:0] size, string what);
    logic [31:0] data;
    bit error;
    ahb_transfer(write, address, 32'(bench_random::next32()), size, data, error);
    if (!error) fail($sformatf("edge %0d: %s (%s of %h, size %0d) not answered ERROR", edge_count, what, write ? "write" : "read", address, size));
  endtask

  // CONFIGURATION
  task automatic set_window(logic [63:0] base, int shift, int count, bit enable);
    ahb_write(WINDOW_BASE_LO, base[31:0]);
    ahb_write(WINDOW_BASE_HI, base[63:32]);
    ahb_write(WINDOW_CFG, {enable, 16'b0, 7'(count), 2'b0, 6'(shift)});
  endtask

  task automatic set_group_enable(logic [63:0] mask);
    ahb_write(GROUP_ENABLE_LO, mask[31:0]);
    ahb_write(GROUP_ENABLE_HI, mask[63:32]);
  endtask

  // Staging words that already hold the value are not written again.
  task automatic write_overlay(int partition, int group, word_t word);
    for (int k = 0; k < 8; k++) begin
      if (!model.stage_defined[partition] || model.stage[partition][32*k +: 32] !== word[32*k +: 32])
        ahb_write(partition_address(partition, R_STAGE + k), word[32*k +: 32]);
    end
    ahb_write(partition_address(partition, R_OVERLAY_CMD), 32'h100 | 32'(group));
    group_word[partition][group] = word;
    group_set[partition][group] = 1;
  endtask

  function automatic logic [63:0] random_field(bit member);
    int size;
    if (!member) return '0;
    size = bench_random::chance(10) ? bench_random::range(0, 63) : bench_random::range(6, 40);
    return make_field(member, size, 16'(bench_random::next32()), 40'(bench_random::next64()));
  endfunction

  function automatic word_t random_word(logic [3:0] members);
    word_t word;
    for (int k = 0; k < 4; k++) word[64*k +: 64] = random_field(members[k]);
    return word;
  endfunction

  task automatic configure_group(int group, logic [31:0] members);
    for (int p = 0; p < PARTITIONS; p++) write_overlay(p, group, random_word(members[4*p +: 4]));
  endtask

  task automatic randomize_base_high();
    for (int port = 0; port < PORTS; port++)
      ahb_write(partition_address(port / 4, R_BASE_HIGH + port % 4), 32'(bench_random::range(0, 32'h3FFFF)));
  endtask

  task automatic rewrite_overlays();
    for (int p = 0; p < PARTITIONS; p++)
      for (int g = 0; g < GROUPS; g++)
        if (group_set[p][g]) write_overlay(p, g, group_word[p][g]);
  endtask

  function automatic void forget_overlays();
    for (int p = 0; p < PARTITIONS; p++)
      for (int g = 0; g < GROUPS; g++) group_set[p][g] = 0;
  endfunction

  // Counters and interrupt status, checked only when the block is quiet.
  task automatic check_counters(string where);
    logic [31:0] data;
    int low;
    int high;
    ahb_read(DROP_COUNT, data);
    low = model.drop_count;
    high = model.drop_count + model.drop_optional;
    if (low > 16'hFFFF) low = 16'hFFFF;
    if (high > 16'hFFFF) high = 16'hFFFF;
    if (int'(data[15:0]) < low || int'(data[15:0]) > high || data[31:16] != 0)
      fail($sformatf("%s: DROP_COUNT %0d, expected %0d to %0d", where, data, low, high));
    ahb_write(DROP_COUNT, 32'h0);
    expect_read(STRAY_DONE_COUNT, 32'h0, {where, ": STRAY_DONE_COUNT"});
    for (int p = 0; p < PARTITIONS; p++) begin
      int expected;
      expected = model.order_drops[p] > 16'hFFFF ? 16'hFFFF : model.order_drops[p];
      expect_read(partition_address(p, R_ORDER_DROPS), 32'(expected), $sformatf("%s: ORDER_DROPS of partition %0d", where, p));
      ahb_write(partition_address(p, R_ORDER_DROPS), 32'h0);
      expected = model.parity_errors[p] > 16'hFFFF ? 16'hFFFF : model.parity_errors[p];
      expect_read(partition_address(p, R_PARITY_ERRORS), 32'(expected), $sformatf("%s: PARITY_ERRORS of partition %0d", where, p));
      ahb_write(partition_address(p, R_PARITY_ERRORS), 32'h0);
      expected = model.stray_releases[p] > 16'hFFFF ? 16'hFFFF : model.stray_releases[p];
      expect_read(partition_address(p, R_STRAY_RELEASES), 32'(expected), $sformatf("%s: STRAY_RELEASES of partition %0d", where, p));
      ahb_write(partition_address(p, R_STRAY_RELEASES), 32'h0);
    end
    check_irq(where);
  endtask

  task automatic check_irq(string where, bit aborted = 0);
    logic [31:0] status;
    logic [31:0] expected;
    expected = {28'b0, aborted, model.irq_partition, 1'b0, model.irq_dropped};
    ahb_write(IRQ_ENABLE, 32'hF);
    ahb_read(IRQ_STATUS, status);
    if (status !== expected && !(model.drop_optional > 0 && (status ^ expected) == 32'h1))
      fail($sformatf("%s: IRQ_STATUS %h, expected %h", where, status, expected));
    cycles(2);
    if (irq !== (status != 0)) fail($sformatf("%s: irq %b with IRQ_STATUS %h enabled", where, irq, status));
    ahb_write(IRQ_STATUS, 32'hF);
    model.irq_dropped = 0;
    model.irq_partition = 0;
    expect_read(IRQ_STATUS, 32'h0, {where, ": IRQ_STATUS after clear"});
    cycles(2);
    if (irq !== 1'b0) fail($sformatf("%s: irq stays high after IRQ_STATUS clear", where));
    ahb_write(IRQ_ENABLE, 32'h0);
  endtask

  task automatic drain(string where);
    ingress.stop();
    for (int p = 0; p < PORTS; p++) egress.stalled[p] = 0;
    egress.hold_returns('0);
    egress.set_ready(100);
    egress.burst_percent = 0;
    egress.stray_percent = 0;
    wait_quiet();
    cycles(4);
    check_counters(where);
  endtask

  // Fabric reset at the start, together with a TAP reset of one tck period.
  task automatic start_up();
    // rst_n falls before the first clock edge, so the reset synchronizers act at once even from a
    // random start state.
    #0.1ns;
    rst_n = 1'b0;
    reset_hold = 16;
    asserted_edge = 1;
    check_from_edge = 2;
    started = 1;
    fork
      tap.pulse_trst(40ns);
    join_none
    while (rst_n !== 1'b1) @(tick);
    while (!(in_ready_up && ahb_up) && edge_count - release_edge < 12) @(tick);
    cycles(2);
  endtask

  task automatic standard_window();
    set_window(64'h0000_0000_1000_0000, 8, 64, 1);
  endtask

  // TAP HELPERS
  task automatic tap_read_status(output logic [17:0] status);
    logic [3:0] captured;
    logic [63:0] data_out;
    tap.shift_ir(TAP_BIST_STATUS, captured);
    tap.shift_dr(64'h0, 18, data_out);
    status = data_out[17:0];
  endtask

  task automatic tap_request_bist(bit select = 1);
    logic [3:0] captured;
    logic [63:0] data_out;
    model.pause_bound();
    if (select) tap.shift_ir(TAP_BIST_START, captured);
    tap.shift_dr(64'h1, 1, data_out);
  endtask

  // Done bits stay set from an earlier run, so the partition states are polled.
  task automatic wait_bist_done(int limit = 20000, logic [7:0] failed = 8'h00);
    logic [31:0] data;
    longint start;
    start = edge_count;
    for (int p = 0; p < PARTITIONS; p++) begin
      do begin
        if (edge_count - start > limit) begin
          fail($sformatf("edge %0d: BIST of partition %0d not done, PART_STATUS %h", edge_count, p, data));
          finish_run();
        end
        cycles(10);
        ahb_read(partition_address(p, R_PART_STATUS), data);
      end while (data[1:0] != 2'd3);
    end
    ahb_read(STATUS, data);
    if (data[23:16] != 8'hFF || data[31:24] != failed)
      fail($sformatf("edge %0d: STATUS %h after BIST, expected fail bits %h", edge_count, data, failed));
  endtask

  task automatic resume_partitions();
    for (int p = 0; p < PARTITIONS; p++) ahb_write(partition_address(p, R_PART_CONTROL), 32'h1);
    model.resume_bound();
  endtask

  // A RAM fault shows in the cleared word too.
  task automatic check_overlay_cleared(int group);
    for (int p = 0; p < PARTITIONS; p++) begin
      word_t cleared;
      cleared = model.overlay_read(p, '0);
      ahb_write(partition_address(p, R_OVERLAY_CMD), 32'(group));
      for (int k = 0; k < 8; k++)
        expect_read(partition_address(p, R_STAGE + k), cleared[32*k +: 32],
                    $sformatf("overlay word of group %0d in partition %0d after BIST", group, p));
      model.stage[p] = cleared;
      model.stage_defined[p] = 1;
    end
  endtask

  `include "mcx_tb_tests.svh"

  // MAIN
  initial begin
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_hdr = '0;
    in_ptr = '0;
    eg_ready = '0;
    rel_valid = '0;
    rel_slot = '0;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    shift_data_on = 0;
    capture_check = 0;
    capture_valid = '0;
    capture_changes = 0;
    started = 0;
    scan_clocks_on = 0;
    edge_count = 0;
    reset_request = 0;
    reset_hold = 0;
    asserted_edge = 0;
    check_from_edge = 0;
    release_edge = 0;
    in_ready_up = 0;
    ahb_up = 0;
    unknown_reported = 0;
    resets_done = 0;
    for (int p = 0; p < PARTITIONS; p++)
      for (int g = 0; g < GROUPS; g++) begin
        group_word[p][g] = '0;
        group_set[p][g] = 0;
      end

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    bench_random::seed(seed);
    max_cycles = 400000;
    model = new();
    void'($value$plusargs("trace_from=%d", model.trace_from));
    void'($value$plusargs("trace_to=%d", model.trace_to));
    ingress = new(model);
    egress = new(model);
    ahb = new(model);
    $display("RUN test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    start_up();
    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "ordering": test_ordering();
      "slots": test_slots();
      "config": test_config();
      "bist": test_bist();
      "resets": test_resets();
      "crossing": test_crossing();
      "window": test_window();
      "shift": test_shift();
      "faults": test_faults();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
