// WORKLOAD
task automatic test_workload();
  longint headers_start;
  longint copies_start;
  longint edge_start;
  real header_rate;
  real copy_rate;

  standard_window();
  set_group_enable('1);
  configure_group(5, 32'hFFFF_FFFF);
  randomize_base_high();
  egress.set_ready(100);
  egress.release_delay_min = 1;
  egress.release_delay_max = 2;
  ingress.random_groups = '{5};
  ingress.rate_percent = 100;

  max_cycles = 6000;
  cycles(200);
  headers_start = ingress.headers_taken;
  copies_start = egress.copies_taken;
  edge_start = edge_count;
  $display("FIGURE workload_start_ns %0d", longint'($realtime / 1ns));
  cycles(600);
  $display("FIGURE workload_end_ns %0d", longint'($realtime / 1ns));
  header_rate = real'(ingress.headers_taken - headers_start) / real'(edge_count - edge_start);
  copy_rate = real'(egress.copies_taken - copies_start) / real'(edge_count - edge_start);
  $display("FIGURE header_rate %0.3f", header_rate);
  $display("FIGURE copy_rate %0.3f", copy_rate);
  $display("FIGURE cycles %0d", edge_count - edge_start);
  if (header_rate < 1.0) fail($sformatf("header rate %0.3f below 1.0", header_rate));
  if (copy_rate < 32.0) fail($sformatf("copy rate %0.3f below 32.0", copy_rate));
  drain("workload");
endtask

// MIXED TRAFFIC
task automatic random_setup(int group_count, output int groups [$]);
  logic [63:0] base;
  logic [63:0] enable;
  int shift;
  int count;
  int disabled [$];

  shift = bench_random::range(6, 24);
  count = bench_random::range(group_count + 4, 64);
  base = bench_random::next64();
  if (bench_random::chance(50)) base = base >> bench_random::range(8, 40);
  base = base & ~64'd3;
  if (base > 64'hF000_0000_0000_0000) base = base >> 4;
  set_window(base, shift, count, 1);

  groups.delete();
  while (groups.size() < group_count) begin
    int group;
    bit seen;
    group = bench_random::range(0, count - 1);
    seen = 0;
    foreach (groups[k]) if (groups[k] == group) seen = 1;
    if (!seen) groups.push_back(group);
  end

  enable = '0;
  ingress.random_groups.delete();
  ingress.disabled_groups.delete();
  foreach (groups[k]) begin
    logic [31:0] members;
    case (k % 4)
      0: members = 32'hFFFF_FFFF;
      1: members = bench_random::next32();
      2: members = bench_random::next32() & bench_random::next32() & bench_random::next32();
      default: members = 32'(1) << bench_random::range(0, 31);
    endcase
    if (k == group_count - 1) members = '0;
    configure_group(groups[k], members);
    if (k == 1) begin
      // one port field with a wrong parity bit
      int partition;
      word_t word;
      partition = bench_random::range(0, PARTITIONS - 1);
      word = group_word[partition][groups[k]];
      word[64 * bench_random::range(0, 3) + 63] ^= 1'b1;
      write_overlay(partition, groups[k], word);
    end
    if (k == 2) ingress.disabled_groups.push_back(groups[k]);
    else begin
      enable[groups[k]] = 1'b1;
      ingress.random_groups.push_back(groups[k]);
    end
  end
  for (int g = 0; g < count; g++) if (!enable[g] && bench_random::chance(20)) ingress.disabled_groups.push_back(g);
  set_group_enable(enable);
  randomize_base_high();
endtask

task automatic mixed_phase(int length, bit stress);
  ingress.rate_percent = bench_random::range(40, 100);
  ingress.outside_percent = 20;
  ingress.disabled_percent = 15;
  for (int p = 0; p < PORTS; p++) egress.ready_percent[p] = bench_random::range(stress ? 30 : 60, 100);
  egress.burst_percent = stress ? 1 : 0;
  egress.burst_max = 300;
  egress.release_delay_min = 1;
  egress.release_delay_max = stress ? 60 : 20;
  egress.stray_percent = 1;
  cycles(length);
endtask

task automatic test_mixed();
  int groups [$];
  bit stress;
  stress = $test$plusargs("stress");
  max_cycles = 16000;
  random_setup(5, groups);
  mixed_phase(stress ? 3000 : 2500, stress);
  drain("mixed");
endtask

// ORDERING
task automatic send_group(int group, int ingress_port, int sequence_number = -1);
  request_t request;
  request = ingress.group_request(group, ingress_port);
  request.sequence_number = sequence_number;
  ingress.push(request);
endtask

task automatic send_address(logic [63:0] address, int ingress_port, int sequence_number = -1);
  request_t request;
  request = ingress.group_request(0, ingress_port);
  request.kind = KIND_ADDRESS;
  request.address = address;
  request.sequence_number = sequence_number;
  ingress.push(request);
endtask

task automatic wait_sent(int limit = 20000);
  int waited;
  waited = 0;
  while (!ingress.idle()) begin
    @(tick);
    waited++;
    if (waited > limit) begin
      fail($sformatf("edge %0d: ingress stuck with %0d headers to send", edge_count, ingress.requests.size()));
      finish_run();
    end
  end
endtask

task automatic first_writes(string what);
  longint refused;
  refused = model.order_refused;
  for (int i = 0; i < INGRESS; i++) begin
    int first;
    case (i)
      0: first = 0;
      1: first = 1023;
      2: first = 512;
      3: first = 511;
      default: first = -1;
    endcase
    send_group(3, i, first);
  end
  wait_sent();
  wait_quiet();
  if (model.order_refused != refused) fail($sformatf("%s: first writes refused", what));
endtask

task automatic latency_case(int group, logic [31:0] members, string what);
  longint taken;
  wait_quiet();
  cycles(20);
  for (int p = 0; p < PORTS; p++) egress.rise_edge[p] = -1;
  send_group(group, 6);
  wait_sent();
  taken = ingress.last_taken_edge;
  cycles(30);
  for (int p = 0; p < PORTS; p++) begin
    if (members[p]) begin
      if (egress.rise_edge[p] - taken != 11)
        fail($sformatf("%s: port %0d copy presented after edge %0d, expected 11", what, p, egress.rise_edge[p] - taken));
    end else if (egress.rise_edge[p] >= 0) begin
      fail($sformatf("%s: port %0d presented a copy", what, p));
    end
  end
  $display("FIGURE latency_edges %0d", egress.rise_edge[members[0] ? 0 : 4] - taken);
  wait_quiet();
endtask

task automatic test_ordering();
  longint refused;
  int base;
  word_t word;
  logic [63:0] copy_address;
  int shown;

  max_cycles = 16000;
  standard_window();
  configure_group(1, 32'h0000_0200);         // port 9
  configure_group(2, 32'h0000_000F);         // partition 0
  configure_group(3, 32'hFFFF_FFFF);
  configure_group(4, 32'h0000_00F0);         // partition 1
  configure_group(6, 32'h0000_0000);
  configure_group(8, 32'hFFFF_FFFF);
  configure_group(5, 32'h8888_8888);         // local port 3 of every partition
  set_group_enable(64'h0000_0000_0000_017E);
  egress.set_ready(100);
  egress.release_delay_min = 1;
  egress.release_delay_max = 8;

  // first write of each ingress port after reset
  first_writes("after reset");

  // the same sequence again from every ingress port, refused by every entry of every port
  refused = model.order_refused;
  for (int i = 0; i < INGRESS; i++) send_group(3, i, (int'(ingress.next_sequence[i]) + 1023) % 1024);
  wait_sent();
  wait_quiet();
  if (model.order_refused != refused + INGRESS * PORTS)
    fail($sformatf("repeated first writes: %0d copies refused, expected %0d", model.order_refused - refused, INGRESS * PORTS));

  // 600 writes outside the window, then one to port 9
  refused = model.order_refused;
  for (int k = 0; k < 600; k++) ingress.push(ingress.outside_request(3));
  send_group(1, 3);
  // 600 writes to partition 0 only, then one to port 9
  for (int k = 0; k < 600; k++) send_group(2, 4);
  send_group(1, 4);
  wait_sent();
  wait_quiet();
  if (model.order_refused != refused) fail("600 skipped writes: the write to port 9 was refused");
  if (model.expected[9].size() != 0) fail("600 skipped writes: port 9 copies outstanding");

  // refusal and advance, relative to the next sequence b of ingress port 7
  base = int'(ingress.next_sequence[7]);
  send_group(1, 7, base);
  send_group(1, 7, base);                    // d = 0
  send_group(1, 7, (base + 1014) % 1024);    // d = 1014
  send_group(1, 7, (base + 1) % 1024);
  send_group(1, 7, (base + 513) % 1024);     // d = 512
  send_group(1, 7, (base + 512) % 1024);     // d = 511
  for (int s = 513; s < 813; s++) send_group(6, 7, (base + s) % 1024);
  send_group(1, 7, (base + 1067) % 1024);    // d = 511 only after the advance to b + 556
  send_group(1, 7, (base + 1068) % 1024);
  wait_sent();
  wait_quiet();
  if (model.order_refused != refused + 3) fail($sformatf("ordering: %0d copies refused, expected 3", model.order_refused - refused));

  // refusals at local port 3, relative to the next sequence b of ingress port 12
  refused = model.order_refused;
  base = int'(ingress.next_sequence[12]);
  send_group(5, 12, base);
  send_group(5, 12, base);                   // d = 0
  send_group(5, 12, (base + 700) % 1024);    // d = 700
  send_group(5, 12, (base + 1) % 1024);
  wait_sent();
  wait_quiet();
  if (model.order_refused != refused + 2 * PARTITIONS)
    fail($sformatf("ordering at local port 3: %0d copies refused, expected %0d", model.order_refused - refused, 2 * PARTITIONS));
  check_counters("ordering");

  // latency from the ingress handshake to eg_valid
  latency_case(3, 32'hFFFF_FFFF, "latency, all ports");
  latency_case(4, 32'h0000_00F0, "latency, partition 1");

  // overlay above bit 45: base 0x8000_0000_0000_1000, size 12, at port 20
  ahb_write(partition_address(5, R_BASE_HIGH), 32'h2_0000);
  word = group_word[5][8];
  word[63:0] = make_field(1'b1, 12, 16'hBEEF, 40'h40);
  write_overlay(5, 8, word);
  expect_read(partition_address(5, R_BASE_HIGH), 32'h2_0000, "BASE_HIGH0 of partition 5");
  send_address(64'h0000_0000_1000_08BC, 9);
  wait_sent();
  cycles(20);
  copy_address = {egress.last_copy[20][61:0], 2'b00};
  if (copy_address !== 64'h8000_0000_0000_18BC || egress.last_copy[20][77:62] !== 16'hBEEF)
    fail($sformatf("overlay above bit 45: copy address %h requester %h, expected 80000000000018bc and beef",
                   copy_address, egress.last_copy[20][77:62]));
  wait_quiet();

  // a field with a wrong parity bit in partition 3
  word = group_word[3][3];
  word[64 + 63] ^= 1'b1;                     // port 13
  write_overlay(3, 3, word);
  for (int k = 0; k < 10; k++) send_group(3, 11);
  wait_sent();
  wait_quiet();
  if (model.parity_errors[3] != 10) $fatal(1, "bench: parity case");
  check_counters("parity");

  // first writes again after a reset in the middle of traffic
  ingress.random_groups = '{3};
  ingress.rate_percent = 100;
  cycles(100);
  reset_fabric();
  ingress.stop();
  forget_overlays();
  standard_window();
  configure_group(3, 32'hFFFF_FFFF);
  set_group_enable(64'h8);
  first_writes("after rst_n");
  check_counters("ordering end");
endtask

// SLOTS
task automatic test_slots();
  localparam int BACKLOG_CYCLES = 600;
  longint collisions_start;

  max_cycles = 26000;
  standard_window();
  configure_group(1, 32'hFFFF_FFFF);
  configure_group(2, 32'h4000_0208 | 32'h0002_0000);  // ports 3, 9, 17, 30
  configure_group(3, 32'h0000_0000);
  configure_group(6, 32'h1111_1111);         // local port 0 of every partition
  configure_group(7, 32'h2222_2222);         // local port 1
  configure_group(4, 32'h0F0F_0F0F);
  set_group_enable(64'h0000_0000_0000_00CE);
  egress.set_ready(100);
  egress.release_delay_min = 1;
  egress.release_delay_max = 30;
  ingress.random_groups = '{1, 2, 3};
  ingress.disabled_groups = '{4, 5};
  ingress.outside_percent = 25;
  ingress.disabled_percent = 20;
  ingress.rate_percent = 100;

  // frees colliding, one header per cycle
  collisions_start = model.collisions;
  cycles(1500);
  $display("FIGURE collisions %0d", model.collisions - collisions_start);
  if (model.collisions - collisions_start <= 128) fail($sformatf("only %0d free collisions", model.collisions - collisions_start));

  // stray and repeated returns
  egress.stray_percent = 5;
  cycles(800);

  // busy slots reissued, mostly on out-of-window headers
  egress.stray_percent = 1;
  ingress.reissue_percent = 5;
  ingress.reissue_outside_percent = 70;
  for (int p = 0; p < PORTS; p++) egress.ready_percent[p] = bench_random::range(50, 100);
  cycles(1200);
  $display("FIGURE strays %0d", model.stray_injected);
  $display("FIGURE reissued %0d", ingress.reissued);
  if (ingress.reissued < 10) fail("too few busy slots reissued");
  ingress.reissue_percent = 0;

  // Held returns given back together. Two ports per partition finish a slot each per cycle,
  // while headers without members finish one more, so done-pending slots gather in every bank
  // at once. Ingress then keeps one header without members coming every cycle, which matches the
  // rate at which a partition sends done, so the backlog stays in every bank. Every free must still
  // come within its bound, which a slot skipped at each turn of its bank would miss.
  ingress.stop();
  wait_quiet();
  egress.stray_percent = 0;
  egress.set_ready(100);
  egress.hold_returns('1);
  for (int h = 0; h < 48; h++) begin
    request_t request;
    request = ingress.group_request(6 + h % 2, h % INGRESS);
    request.slot = 16 * (h % 8) + h / 8;
    ingress.push(request);
  end
  wait_sent();
  cycles(30);
  if (egress.held_copies() != 48 * PARTITIONS) fail($sformatf("slots: %0d copies held, expected %0d", egress.held_copies(), 48 * PARTITIONS));
  ingress.random_groups = '{3};
  ingress.disabled_groups.delete();
  ingress.outside_percent = 0;
  ingress.rate_percent = 100;
  egress.hold_returns('0);
  cycles(BACKLOG_CYCLES);
  ingress.stop();
  wait_quiet(1000);
  drain("slots");

  // STRAY_RELEASES saturates. With no copy out, every port returns a stray each cycle, four per
  // partition, so 16,384 cycles pass the counter's 65,535.
  egress.stray_percent = 100;
  cycles(16500);
  drain("stray counter saturated");
endtask

// CONFIGURATION
task automatic test_config();
  word_t word;
  logic [31:0] addresses [$];
  int unused_indexes [4];
  logic [31:0] unmapped [6];

  max_cycles = 16000;
  unused_indexes = '{11, 19, 40, 63};
  unmapped = '{32'h0000_0C00, 32'h0000_1000, 32'h0000_000C, 32'h0000_0200, 32'h0000_03FC, 32'hFFFF_FFFC};

  // reset values
  addresses = '{WINDOW_BASE_LO, WINDOW_BASE_HI, WINDOW_CFG, GROUP_ENABLE_LO, GROUP_ENABLE_HI,
                IRQ_ENABLE, IRQ_STATUS, DROP_COUNT, STRAY_DONE_COUNT, STATUS};
  foreach (addresses[k]) expect_read(addresses[k], 32'h0, "reset value");
  for (int p = 0; p < PARTITIONS; p++) begin
    for (int r = R_BASE_HIGH; r < R_BASE_HIGH + 4; r++) expect_read(partition_address(p, r), 32'h0, "BASE_HIGH reset value");
    expect_read(partition_address(p, R_PART_STATUS), 32'h0, "PART_STATUS reset value");
    for (int r = R_ORDER_DROPS; r <= R_STRAY_RELEASES; r++) expect_read(partition_address(p, r), 32'h0, "counter reset value");
  end

  // read back
  for (int k = 0; k < 6; k++) begin
    logic [31:0] value;
    value = bench_random::next32();
    if (addresses[k] == WINDOW_CFG) value[14:8] = 7'(bench_random::range(0, 64));
    ahb_write(addresses[k], value);
    expect_model_read(addresses[k], "read back");
  end
  for (int p = 0; p < PARTITIONS; p++) begin
    ahb_write(partition_address(p, R_BASE_HIGH + p % 4), bench_random::next32());
    expect_model_read(partition_address(p, R_BASE_HIGH + p % 4), "BASE_HIGH read back");
  end
  for (int k = 0; k < 8; k++) ahb_write(partition_address(6, k), bench_random::next32());
  for (int k = 0; k < 8; k++) expect_model_read(partition_address(6, k), "STAGE read back");
  ahb_write(partition_address(6, R_OVERLAY_CMD), 32'hFFFF_FFFF);
  expect_read(partition_address(6, R_OVERLAY_CMD), 32'h0000_013F, "OVERLAY_CMD read back");
  foreach (addresses[k]) if (k < 6) ahb_write(addresses[k], 32'h0);
  foreach (unused_indexes[k]) begin
    ahb_write(partition_address(2, unused_indexes[k]), 32'hFFFF_FFFF);
    expect_read(partition_address(2, unused_indexes[k]), 32'h0, "unused partition word");
  end

  // ERROR responses, with no effect
  ahb_write(WINDOW_CFG, 32'h0000_0A08);
  expect_error(1, WINDOW_CFG, 3'd0, "byte write");
  expect_error(1, WINDOW_CFG, 3'd1, "halfword write");
  expect_error(1, WINDOW_CFG, 3'd3, "doubleword write");
  expect_error(0, WINDOW_CFG, 3'd0, "byte read");
  expect_error(1, partition_address(1, R_BASE_HIGH), 3'd1, "halfword partition write");
  foreach (unmapped[k]) begin
    expect_error(1, unmapped[k], 3'd2, "write outside the map");
    expect_error(0, unmapped[k], 3'd2, "read outside the map");
  end
  expect_read(WINDOW_CFG, 32'h0000_0A08, "WINDOW_CFG after ERROR writes");
  expect_read(partition_address(1, R_BASE_HIGH), 32'h0, "BASE_HIGH after ERROR write");

  // overlay writes against headers of the same group
  standard_window();
  configure_group(9, 32'h5A5A_A5A5);
  configure_group(10, 32'hFFFF_0000);
  set_group_enable(64'h0000_0000_0000_0600);
  randomize_base_high();
  egress.set_ready(90);
  egress.release_delay_min = 1;
  egress.release_delay_max = 10;
  ingress.random_groups = '{9};
  ingress.rate_percent = 100;
  cycles(50);
  for (int n = 0; n < 16; n++) begin
    int partition;
    partition = bench_random::range(0, PARTITIONS - 1);
    for (int k = 0; k < 4; k++) begin
      logic [63:0] field;
      field = random_field(1'b1);
      field[0] = group_word[partition][9][64*k];
      field[63] = ^field[62:0];
      word[64*k +: 64] = field;
    end
    write_overlay(partition, 9, word);
  end
  ingress.stop();
  wait_quiet();

  // group and window enables against headers in flight
  model.rejudge_on_change = 1;
  ingress.random_groups = '{9, 10};
  ingress.outside_percent = 10;
  ingress.rate_percent = 100;
  for (int n = 0; n < 16; n++) begin
    cycles(bench_random::range(5, 30));
    ahb_write(GROUP_ENABLE_LO, {21'b0, 1'(bench_random::range(0, 1)), 1'(bench_random::range(0, 1)), 9'b0});
  end
  ahb_write(GROUP_ENABLE_LO, 32'h0000_0600);
  for (int n = 0; n < 6; n++) begin
    cycles(bench_random::range(5, 30));
    ahb_write(WINDOW_CFG, {1'(n % 2), 16'b0, 7'd64, 2'b0, 6'd8});
  end
  ahb_write(WINDOW_CFG, {1'b1, 16'b0, 7'd64, 2'b0, 6'd8});
  cycles(100);
  $display("FIGURE optional_headers %0d", model.optional_seen);
  drain("enable changes");
  model.rejudge_on_change = 0;

  // register reads in traffic
  ingress.random_groups = '{9};
  ingress.rate_percent = 100;
  for (int n = 0; n < 8; n++) begin
    expect_model_read(WINDOW_CFG, "WINDOW_CFG in traffic");
    expect_model_read(partition_address(n % 8, R_BASE_HIGH + n % 4), "BASE_HIGH in traffic");
    expect_read(STATUS, 32'h0, "STATUS in traffic", 32'hFFFF_0000);
  end
  drain("config end");
endtask

// BIST
task automatic tap_checks(string what);
  logic [3:0] captured;
  logic [63:0] data_out;
  int length;

  // IDCODE after Test-Logic-Reset, read through the pause states
  tap.reset_by_tms();
  tap.shift_dr(64'h0, 32, data_out, 1'b1);
  if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("%s: IDCODE %h", what, data_out[31:0]));
  tap.shift_ir(TAP_BYPASS, captured, 1'b1);
  if (captured[1:0] !== 2'b01) fail($sformatf("%s: instruction capture %b", what, captured));
  tap.dr_length(1, length);
  if (length != 1) fail($sformatf("%s: BYPASS length %0d", what, length));
  tap.shift_ir(4'b0101, captured);
  tap.dr_length(1, length);
  if (length != 1) fail($sformatf("%s: unused code 0101 length %0d", what, length));
  tap.shift_ir(TAP_BIST_START, captured);
  tap.dr_length(1, length);
  if (length != 1) fail($sformatf("%s: BIST_START length %0d", what, length));
endtask

task automatic check_tap_status(logic [17:0] expected, string what);
  logic [17:0] status;
  tap_read_status(status);
  if (status !== expected) fail($sformatf("%s: BIST_STATUS %h, expected %h", what, status, expected));
endtask

// March C- makes 10 operations on each of the 64 words, and the single-port overlay RAM takes one
// per cycle, so a partition stays in the running state for at least 640 cycles. The edge before the
// last read that still shows waiting is earlier than the start, and the edge after the first read
// that shows held is later than the end.
task automatic check_bist_length(int partition);
  localparam int MARCH_CYCLES = 10 * 64;
  logic [31:0] data;
  longint issued;
  longint last_waiting;
  bit running_seen;

  last_waiting = edge_count;
  running_seen = 0;
  do begin
    issued = edge_count;
    ahb_read(partition_address(partition, R_PART_STATUS), data);
    if (data[1:0] == 2'd1) last_waiting = issued;
    if (data[1:0] == 2'd2) running_seen = 1;
    if (edge_count - last_waiting > 20000) begin
      fail($sformatf("edge %0d: BIST of partition %0d not held, PART_STATUS %h", edge_count, partition, data));
      finish_run();
    end
  end while (data[1:0] != 2'd3);
  $display("NOTE BIST of partition %0d: running for at most %0d edges", partition, edge_count - last_waiting);
  if (!running_seen) fail($sformatf("BIST of partition %0d: running state never read", partition));
  if (edge_count - last_waiting < MARCH_CYCLES)
    fail($sformatf("BIST of partition %0d: waiting to held in %0d edges, a March C- run takes at least %0d",
                   partition, edge_count - last_waiting, MARCH_CYCLES));
endtask

task automatic test_bist();
  logic [31:0] data;
  int waited;
  longint taken;

  max_cycles = 30000;
  scan_clocks_on = 1;
  tap_checks("TAP");

  // Port 5 is stalled with copies in its queue. Local port 1 of every other partition has taken
  // its copies, and its link layer keeps them unreturned.
  standard_window();
  configure_group(1, 32'hFFFF_FFFF);
  configure_group(2, 32'h2222_2222);
  set_group_enable(64'h6);
  egress.set_ready(100);
  egress.stalled[5] = 1;
  egress.hold_returns(32'h2222_2202);
  egress.release_delay_min = 1;
  egress.release_delay_max = 6;
  for (int k = 0; k < 20; k++) send_group(2, k);
  wait_sent();
  cycles(40);
  if (model.expected[5].size() != 20) fail($sformatf("BIST: %0d copies queued at port 5", model.expected[5].size()));
  if (egress.held_copies() != 140) fail($sformatf("BIST: %0d copies held by the link layers, expected 140", egress.held_copies()));
  tap_request_bist();
  cycles(100);
  for (int p = 0; p < PARTITIONS; p++) begin
    ahb_read(partition_address(p, R_PART_STATUS), data);
    if (data[1:0] != 2'd1)
      fail($sformatf("BIST: partition %0d state %0d with copies %s, expected waiting", p, data[1:0], p == 1 ? "queued" : "unreturned"));
  end
  ahb_read(STATUS, data);
  if (data[7:0] != 8'hFF) fail($sformatf("BIST: STATUS %h while the partitions wait, expected every hold", data));
  egress.stalled[5] = 0;
  egress.hold_returns('0);
  check_bist_length(1);
  wait_bist_done();
  if (model.expected[5].size() != 0) fail("BIST: port 5 copies not delivered");
  for (int p = 0; p < PARTITIONS; p++) expect_read(partition_address(p, R_PART_STATUS), 32'hB, "PART_STATUS after BIST", 32'hF);
  expect_read(STATUS, 32'h00FF_00FF, "STATUS after BIST");
  check_overlay_cleared(1);
  taken = ingress.headers_taken;
  for (int k = 0; k < 8; k++) send_group(1, k);
  cycles(100);
  if (eg_valid !== '0 || ingress.headers_taken - taken > 4 || in_ready !== 1'b0)
    fail($sformatf("BIST: %0d headers taken while held", ingress.headers_taken - taken));
  rewrite_overlays();
  resume_partitions();
  cycles(20);
  expect_read(STATUS, 32'h00FF_0000, "STATUS after resume");
  for (int k = 0; k < 20; k++) send_group(k % 2 ? 1 : 2, k % 32);
  wait_sent();
  wait_quiet();

  // A request while headers are on their way. Only group 2 carries traffic, so only its words are
  // written again before the resume.
  ingress.random_groups = '{2};
  ingress.outside_percent = 10;
  ingress.rate_percent = 100;
  egress.release_delay_max = 20;
  cycles(50);
  tap_request_bist();
  waited = 0;
  while (in_ready !== 1'b0) begin
    cycles(1);
    waited++;
    if (waited > 200) begin
      fail("BIST in traffic: ingress never stalled");
      break;
    end
  end
  wait_bist_done();
  cycles(100);
  if (in_ready !== 1'b0 || eg_valid !== '0) fail("BIST in traffic: traffic moves before PART_CONTROL");
  for (int p = 0; p < PARTITIONS; p++) expect_read(partition_address(p, R_PART_STATUS), 32'hB, "PART_STATUS held", 32'hF);
  ingress.stop();
  for (int p = 0; p < PARTITIONS; p++) group_set[p][1] = 0;
  rewrite_overlays();
  resume_partitions();
  drain("BIST in traffic");
endtask

// RESETS
// After a reset only group 1 is set up again, since the overlay writes dominate the run time.
task automatic traffic_setup(bit first = 0);
  standard_window();
  configure_group(1, 32'hFFFF_FFFF);
  if (first) begin
    configure_group(2, bench_random::next32());
    set_group_enable(64'h6);
    randomize_base_high();
    ingress.random_groups = '{1, 2};
  end else begin
    set_group_enable(64'h2);
    ingress.random_groups = '{1};
  end
  ingress.outside_percent = 15;
  for (int p = 0; p < PORTS; p++) egress.ready_percent[p] = bench_random::range(50, 100);
  egress.release_delay_min = 1;
  egress.release_delay_max = 40;
  ingress.rate_percent = 100;
endtask

task automatic after_fabric_reset(string what);
  logic [31:0] data;
  longint strays_before;
  forget_overlays();
  expect_read(WINDOW_CFG, 32'h0, {what, ": WINDOW_CFG after rst_n"});
  expect_read(partition_address(3, R_BASE_HIGH + 1), 32'h0, {what, ": BASE_HIGH after rst_n"});
  expect_read(partition_address(3, R_STRAY_RELEASES), 32'h0, {what, ": returns counted in reset"});
  // returns of copies sent before the reset, for slots not yet reused
  strays_before = model.stray_injected;
  egress.stale_after_reset = 1;
  cycles(40);
  egress.stale_after_reset = 0;
  $display("NOTE %s: %0d stale returns after rst_n", what, model.stray_injected - strays_before);
  check_counters({what, ": stale returns"});
  traffic_setup();
endtask

// With test_mode high every partition runs on its own shift phase and the reset synchronizers pass
// rst_n straight through. The bench stops driving cycles here, so this ends the run.
task automatic scan_reset();
  egress.set_ready(0);
  send_group(1, 0);
  wait_sent();
  cycles(20);
  if (eg_valid !== '1) fail($sformatf("test_mode: eg_valid %h before the reset, expected a copy at every port", eg_valid));
  started = 0;
  in_valid = 1'b0;
  rel_valid = '0;
  eg_ready = '0;
  test_mode = 1'b1;

  // Capture on the shift phases. eg_ready rises 1 ns after an edge of phase 0, and each port's copy
  // must then leave at a rising edge of its own partition's phase.
  repeat (2) @(posedge scan_clk0);
  #1ns;
  capture_changes = 0;
  capture_check = 1;
  eg_ready = '1;
  #(4 * SHIFT_PERIOD);
  capture_check = 0;
  if (eg_valid !== '0 || capture_changes != PORTS)
    fail($sformatf("test_mode: eg_valid %h after four shift periods with eg_ready high, %0d ports changed",
                   eg_valid, capture_changes));
  eg_ready = '0;

  #20ns;
  rst_n = 1'b0;
  #20ns;
  if (eg_valid !== '0 || in_ready !== 1'b0 || free_valid !== 1'b0 || ahb_hreadyout !== 1'b0)
    fail($sformatf("test_mode: a port is ready or valid in reset (in_ready %b free_valid %b hreadyout %b eg_valid %h)",
                   in_ready, free_valid, ahb_hreadyout, eg_valid));
  @(posedge scan_clk0);
  #2ns;
  rst_n = 1'b1;
  @(posedge scan_clk0);
  #1ns;
  if (in_ready !== 1'b1 || ahb_hreadyout !== 1'b1)
    fail($sformatf("test_mode: in_ready %b and hreadyout %b one shift edge after rst_n rose, expected both high",
                   in_ready, ahb_hreadyout));
  test_mode = 1'b0;
endtask

task automatic test_resets();
  logic [63:0] data_out;
  logic [3:0] captured;
  longint taken_before;

  max_cycles = 30000;
  scan_clocks_on = 1;
  tap.move(1'b0);
  traffic_setup(1'b1);
  cycles(150);

  // rst_n alone: TAP keeps its instruction, link layers return in reset
  tap.shift_ir(TAP_BIST_STATUS, captured);
  egress.stale_during_reset = 1;
  ingress.present_during_reset = 1;
  reset_fabric();
  egress.stale_during_reset = 0;
  ingress.present_during_reset = 0;
  ingress.stop();
  // BIST_STATUS reads zero with no run, where IDCODE would show 1001 and BYPASS the ones shifted in
  tap.shift_dr(64'hFFFF, 16, data_out);
  if (data_out[15:0] !== 16'h0) fail($sformatf("rst_n alone: TAP data register reads %h, expected BIST_STATUS", data_out[15:0]));
  after_fabric_reset("rst_n alone");
  cycles(150);

  // rst_n alone with accesses from the first cycle after it ends. Every partition holds bc_hold
  // through its reset, and the top's copy of it is two registers behind, so the first read of
  // STATUS still shows every hold.
  begin
    int status_id;
    int window_id;
    ingress.stop();
    reset_request = 16;
    @(tick);
    while (rst_n !== 1'b1) @(tick);
    ingress.stop();
    taken_before = ingress.headers_taken;
    send_group(1, 0);
    status_id = ahb.request(0, STATUS, 32'h0);
    window_id = ahb.request(0, WINDOW_CFG, 32'h0);
    cycles(16);
    if (ingress.headers_taken == taken_before) fail("first header after rst_n not taken within 16 cycles");
    if (!ahb.results[status_id].done || ahb.results[status_id].error || ahb.results[status_id].data !== 32'h0000_00FF)
      fail($sformatf("first AHB read after rst_n: STATUS %h, expected 000000ff", ahb.results[status_id].data));
    if (!ahb.results[window_id].done || ahb.results[window_id].error || ahb.results[window_id].data !== 32'h0)
      fail("second AHB read after rst_n failed");
    ahb.results.delete(status_id);
    ahb.results.delete(window_id);
    wait_quiet();
    if (model.drop_count != 1) fail("first header after rst_n not dropped with the window off");
    after_fabric_reset("rst_n with accesses");
    cycles(bench_random::range(100, 200));
  end

  // trst_n alone in traffic, then an access in the first tck cycle after it. The low half of
  // IDCODE tells it from the BIST_STATUS selected before.
  tap.shift_ir(TAP_BIST_STATUS, captured);
  cycles(100);
  tap.pulse_trst(40ns);
  tap.move(1'b0);
  tap.shift_dr(64'h0, 16, data_out);
  if (data_out[15:0] !== IDCODE_VALUE[15:0]) fail($sformatf("trst_n alone: IDCODE low half %h", data_out[15:0]));
  cycles(100);

  // both together
  fork
    tap.pulse_trst(40ns);
    reset_fabric();
  join
  ingress.stop();
  tap.move(1'b0);
  tap.shift_dr(64'h0, 16, data_out);
  if (data_out[15:0] !== IDCODE_VALUE[15:0]) fail($sformatf("both resets: IDCODE low half %h", data_out[15:0]));
  after_fabric_reset("both resets");
  cycles(150);
  drain("resets end");
  scan_reset();
endtask

// TAP REQUEST AGAINST RESETS
task automatic crossing_rst(longint delay_cycles, inout int aborted, inout int stopped);
  logic [31:0] status;
  fork
    tap_request_bist(1'b0);
    begin
      @(tap.update_dr);
      repeat (delay_cycles) @(posedge clk);
      reset_request = 16;
    end
  join
  // The handshake ends about five tck cycles after rst_n, and the next request reaches Update-DR
  // five tck cycles after its scan starts, so four more are enough.
  while (rst_n !== 1'b1 || reset_request != 0) @(tick);
  cycles(4 * 40);
  ahb_read(IRQ_STATUS, status);
  if (status[3]) aborted++;
  else stopped++;
  // The acknowledge needs two tck edges to reach the TAP, so a request up to one tck period old
  // is still waiting for it when rst_n falls.
  if (delay_cycles <= 40 && !status[3]) fail($sformatf("request with rst_n %0d cycles after it: not reported aborted", delay_cycles));
  ahb_write(IRQ_STATUS, 32'hF);
  ahb_read(STATUS, status);
  if (status[23:16] != 0 || status[7:0] != 0) begin
    logic [31:0] state;
    ahb_read(partition_address(0, R_PART_STATUS), state);
    fail($sformatf("request with rst_n %0d cycles after it: STATUS %h and PART_STATUS %h of partition 0, expected no run",
                   delay_cycles, status, state));
    wait_bist_done();
    resume_partitions();
  end
endtask

task automatic crossing_trst(realtime delay, inout int runs);
  logic [31:0] status;
  bit ran;
  fork
    tap_request_bist();
    begin
      @(tap.update_dr);
      #(delay);
      tap.pulse_trst(40ns);
    end
  join
  tap.move(1'b0);
  ran = 0;
  for (int n = 0; n < 4 && !ran; n++) begin
    cycles(50);
    ahb_read(STATUS, status);
    if (status[7:0] != 0) ran = 1;
  end
  if (ran) begin
    runs++;
    wait_bist_done();
    resume_partitions();
  end
  for (int n = 0; n < 4; n++) begin
    cycles(50);
    ahb_read(STATUS, status);
    if (status[7:0] != 0) begin
      fail($sformatf("trst_n %0t after the request: a second run", delay));
      resume_partitions();
      break;
    end
  end
endtask

task automatic test_crossing();
  int aborted;
  int stopped;
  int runs;
  longint delays [$];
  realtime trst_delays [$];
  logic [3:0] captured;

  trst_delays = '{0ns, 60ns};

  max_cycles = 40000;
  scan_clocks_on = 1;
  tap.move(1'b0);
  aborted = 0;
  stopped = 0;
  delays = '{0, 1, 2, 3, 5, 40, 240};
  tap.shift_ir(TAP_BIST_START, captured);
  foreach (delays[k]) crossing_rst(delays[k], aborted, stopped);
  $display("FIGURE crossing_aborted %0d", aborted);
  $display("FIGURE crossing_stopped %0d", stopped);
  if (aborted == 0) fail("no request across rst_n was reported aborted");

  // The next request works without trst_n. Were the last one still busy, this one would be
  // ignored and no run would follow.
  tap_request_bist();
  wait_bist_done();
  check_tap_status(18'h000FF, "BIST_STATUS of the request after the rst_n cases");
  resume_partitions();

  // trst_n in each tck cycle of a request
  runs = 0;
  foreach (trst_delays[k]) crossing_trst(trst_delays[k], runs);
  $display("FIGURE crossing_trst_runs %0d", runs);

  // traffic after all of it
  model.resume_bound();
  forget_overlays();
  standard_window();
  configure_group(1, 32'hFFFF_FFFF);
  set_group_enable(64'h2);
  for (int k = 0; k < 32; k++) send_group(1, k);
  wait_sent();
  drain("crossing end");
endtask

// WINDOW
// Every header lands in group 0 or 1, or is dropped. Group 1 is group 0 without local port 0, so a
// header judged in the wrong group loses copies or gains a drop.
task automatic window_groups();
  word_t word;
  for (int p = 0; p < PARTITIONS; p++) begin
    word = random_word(4'hF);
    write_overlay(p, 0, word);
    word[0] = 1'b0;
    word[63] = ~word[63];
    write_overlay(p, 1, word);
  end
  set_group_enable(64'h3);
endtask

task automatic window_cfg(int shift, int count);
  ahb_write(WINDOW_CFG, {1'b1, 16'b0, 7'(count), 2'b0, 6'(shift)});
endtask

// The first and last word of each group and of the window, and the words either side.
task automatic window_bounds(logic [63:0] base);
  int shifts [8];
  int counts [8];
  shifts = '{0, 1, 2, 7, 20, 45, 57, 62};
  counts = '{1, 1, 2, 2, 2, 2, 2, 2};
  set_window(base, 0, 1, 1);
  foreach (shifts[k]) begin
    logic [63:0] group_span;
    logic [63:0] span;
    group_span = 64'd1 << shifts[k];
    span = 64'(counts[k]) << shifts[k];
    if (k > 0) window_cfg(shifts[k], counts[k]);
    send_address(base - 64'd4, k);
    send_address(base, k);
    send_address((base + group_span - 64'd1) & ~64'd3, k);
    send_address((base + group_span + 64'd3) & ~64'd3, k);
    send_address((base + span - 64'd1) & ~64'd3, k);
    send_address((base + span + 64'd3) & ~64'd3, k);
    send_address((base + span + 64'd4) & ~64'd3, k);
    wait_sent();
  end
endtask

// Borrow chains of A - B over every bit of the 62-bit word offset. Above the base, A - B is
// 2^i + 2^m: a borrow from bit i+1 into bit i, and a clear base bit m no more than 2d below the
// set bit i, for d from 1 to 32. Group bit 0 sits at offset bit i+1, so a wrong carry into it moves
// the header to group 1. Below the base, the same chains run out of the top of the offset and
// alone decide A >= B. A base of alternate bits gives every position a set bit with a clear one
// above and below it.
task automatic window_borrows(logic [61:0] base);
  int sent;
  sent = 0;
  set_window({base, 2'b00}, 3, 2, 1);
  for (int i = 1; i < 61; i++) begin
    if (!base[i] || base[i+1]) continue;
    window_cfg(i + 3, 2);
    for (int d = 1; d <= i && d <= 32; d = 2 * d) begin
      logic [61:0] word;
      word = base;
      word[i+1] = 1'b1;
      word[i] = 1'b0;
      for (int m = i - d; m > i - 2 * d && m >= 0; m--) begin
        if (!base[m]) begin
          word[m] = 1'b1;
          break;
        end
      end
      send_address({word, 2'b00}, sent % INGRESS);
      sent++;
    end
    wait_sent();
  end

  window_cfg(63, 2);
  for (int k = 1; k < 62; k++) begin
    if (!base[k]) continue;
    for (int d = 1; d <= k && d <= 32; d = 2 * d) begin
      logic [61:0] word;
      word = base;
      word[k] = 1'b0;
      for (int m = k - d; m > k - 2 * d && m >= 0; m--) begin
        if (!base[m]) begin
          word[m] = 1'b1;
          break;
        end
      end
      send_address({word, 2'b00}, sent % INGRESS);
      sent++;
    end
  end
  wait_sent();
endtask

// Carry chains of B + span in the window limit. With n = 2 and c = 1 the window is the one word
// at B, and the limit is B + 1 in words. A base of all ones except bit z carries from bit 0 up to
// bit z and no further, so a carry that stops early moves the limit below B, and one that runs on
// past z opens the window to the top of the address space. The word at B must land in group 0 and
// the word after it must be dropped.
task automatic window_carries();
  logic [63:0] previous;
  set_window(64'h0, 2, 1, 1);
  previous = 64'h0;
  for (int z = 1; z < 62; z++) begin
    logic [61:0] word;
    logic [63:0] base;
    word = ~(62'd1 << z);
    base = {word, 2'b00};
    if (base[31:0] != previous[31:0]) ahb_write(WINDOW_BASE_LO, base[31:0]);
    if (base[63:32] != previous[63:32]) ahb_write(WINDOW_BASE_HI, base[63:32]);
    previous = base;
    send_address(base, z % INGRESS);
    send_address(base + 64'd4, (z + 1) % INGRESS);
    wait_sent();
  end
endtask

task automatic test_window();
  logic [63:0] base;

  max_cycles = 12000;
  egress.set_ready(100);
  egress.release_delay_min = 1;
  egress.release_delay_max = 4;
  window_groups();

  window_bounds(64'hAAAA_AAAA_AAAA_AAA8);
  window_bounds(64'h5555_5555_5555_5554);
  window_bounds(64'hFFFF_FFFF_FFFF_FF00);
  window_bounds(64'h0);

  // WINDOW_CFG written against a stream of headers at B + 0x200 and above. With n = 4 and c = 64
  // they fall in groups 32 and up, which are disabled, and with n = 9 and c = 1 outside the
  // window, so every one is dropped. Only a header judged by the new n against the old limit
  // would land in group 1.
  base = 64'h0000_1234_5678_0000;
  set_window(base, 4, 64, 1);
  for (int n = 0; n < 3; n++) begin
    if (n > 0) window_cfg(4, 64);
    for (int k = 0; k < 24; k++) send_address(base + 64'h200 + 64'(4 * k), k % INGRESS);
    cycles(6);
    window_cfg(9, 1);
    wait_sent();
  end
  wait_quiet();
  check_counters("window write");

  window_borrows(62'h2AAA_AAAA_AAAA_AAAA);
  window_borrows(62'h1555_5555_5555_5555);
  window_carries();
  drain("window");
endtask

// SHIFT
// Every chain shifts random data on its own phase with the fabric ports idle, which gives the
// activity for the shift-mode power. Chains exist only in the netlist, and a gate-level run starts
// from random states, so no output is judged. The reset synchronizers pass rst_n straight through
// in test mode, and rst_n stays released. clk keeps running, as the shift constraints time the
// egress ports on it, but reaches no register while test_mode is high.
task automatic test_shift();
  realtime start;

  started = 0;
  in_valid = 1'b0;
  eg_ready = '1;
  rel_valid = '0;
  ahb_hsel = 1'b0;
  ahb_htrans = 2'b00;
  scan_clocks_on = 1;
  @(negedge scan_clk0);
  test_mode = 1'b1;
  scan_en = 1'b1;
  shift_data_on = 1;
  repeat (4) @(posedge scan_clk0);

  start = $realtime;
  $display("FIGURE shift_start_ns %0d", longint'(start / 1ns));
  repeat (300) @(posedge scan_clk0);
  $display("FIGURE shift_end_ns %0d", longint'($realtime / 1ns));
  shift_data_on = 0;
endtask

// RAM FAULTS
// The plusargs ram_fault0 to ram_fault3 (SCOPE:BIT:KIND[:UNTIL_NS]) give read faults to the RAM
// models, which find their RAM by the names in SCOPE. The bench reads the same plusargs to predict
// the outcome, so SCOPE must name the partition (u_partitionP) and either the overlay RAM
// (u_overlay_ram) or a queue RAM (gen_port[K] and u_ramB).
typedef struct {
  string   text;
  int      partition;
  bit      overlay;
  int      port;                       // local port of a queue RAM
  int      bank;
  int      position;                   // bit of the RAM word
  int      kind;                       // 0 or 1 stuck, 2 inverted
  realtime end_time;
} ram_fault_t;

localparam realtime NO_END = 1.0e18;

function automatic string text_field(string text, byte separator, int index);
  int start;
  int count;
  start = 0;
  count = 0;
  for (int i = 0; i <= text.len(); i++) begin
    if (i == text.len() || text[i] == separator) begin
      if (count == index) return text.substr(start, i - 1);
      count++;
      start = i + 1;
    end
  end
  return "";
endfunction

// The number after prefix in name (gen_port[1] after gen_port[), else -1.
function automatic int name_number(string name, string prefix);
  string digits;
  if (name.len() <= prefix.len() || name.substr(0, prefix.len() - 1) != prefix) return -1;
  digits = name.substr(prefix.len(), name.len() - 1);
  if (digits[0] < "0" || digits[0] > "9") return -1;
  return digits.atoi();
endfunction

function automatic void read_faults(output ram_fault_t faults [$]);
  faults.delete();
  for (int n = 0; n < 4; n++) begin
    ram_fault_t fault;
    string text;
    string scope;
    string kind;
    string ending;
    string position;
    if (!$value$plusargs($sformatf("ram_fault%0d=%%s", n), text)) continue;
    fault.text = text;
    fault.partition = -1;
    fault.overlay = 0;
    fault.port = -1;
    fault.bank = -1;
    scope = text_field(text, ":", 0);
    for (int k = 0; text_field(scope, ".", k) != ""; k++) begin
      string name;
      name = text_field(scope, ".", k);
      if (name_number(name, "u_partition") >= 0) fault.partition = name_number(name, "u_partition");
      else if (name == "u_overlay_ram" || name == "u_overlay") fault.overlay = 1;
      else if (name_number(name, "gen_port[") >= 0) fault.port = name_number(name, "gen_port[");
      else if (name_number(name, "u_ram") >= 0) fault.bank = name_number(name, "u_ram");
    end
    position = text_field(text, ":", 1);
    kind = text_field(text, ":", 2);
    ending = text_field(text, ":", 3);
    fault.position = position == "" ? -1 : position.atoi();
    fault.kind = kind == "0" ? 0 : kind == "1" ? 1 : kind == "flip" ? 2 : -1;
    fault.end_time = ending == "" ? NO_END : ending.atoreal() * 1ns;
    if (fault.partition < 0 || fault.partition >= PARTITIONS || fault.kind < 0 || fault.position < 0
        || (fault.overlay && fault.position > 255)
        || (!fault.overlay && (fault.port < 0 || fault.port > 3 || fault.bank < 0 || fault.bank > 2 || fault.position > 63)))
      $fatal(1, "bench: ram_fault%0d=%s names no RAM bit of a partition", n, text);
    faults.push_back(fault);
  end
endfunction

function automatic bit fault_active(ram_fault_t fault);
  return $realtime < fault.end_time;
endfunction

// The reference model applies the faults that are active now to every read it predicts.
function automatic void set_fault_masks(ram_fault_t faults [$]);
  model.clear_faults();
  foreach (faults[n]) begin
    int p;
    int b;
    if (!fault_active(faults[n])) continue;
    p = faults[n].partition;
    b = faults[n].position;
    if (faults[n].overlay) begin
      case (faults[n].kind)
        0: model.overlay_zero[p][b] = 1'b1;
        1: model.overlay_one[p][b] = 1'b1;
        default: model.overlay_flip[p][b] = 1'b1;
      endcase
    end else begin
      p = 4 * p + faults[n].port;
      b = 64 * faults[n].bank + b;
      case (faults[n].kind)
        0: model.queue_zero[p][b] = 1'b1;
        1: model.queue_one[p][b] = 1'b1;
        default: model.queue_flip[p][b] = 1'b1;
      endcase
    end
  end
endfunction

// Predictions hold only while the set of active faults stays the same.
function automatic void check_windows(ram_fault_t faults [$], realtime start, string what);
  foreach (faults[n])
    if (faults[n].end_time > start && faults[n].end_time <= $realtime)
      fail($sformatf("%s: the window of ram_fault %s ends within it", what, faults[n].text));
endfunction

// Each overlay fault's bit is written at the other value than the stuck one where the fault
// should show, and at the stuck value where it should not. An inverting fault always shows.
function automatic word_t fault_word(int partition, bit shown, ram_fault_t faults [$]);
  word_t word;
  word = random_word(4'hF);
  foreach (faults[n]) begin
    int field;
    int parity_bit;
    if (!faults[n].overlay || faults[n].partition != partition || faults[n].kind == 2) continue;
    field = 64 * (faults[n].position / 64);
    parity_bit = field + (faults[n].position % 64 == 63 ? 62 : 63);
    word[faults[n].position] = shown ? !faults[n].kind[0] : faults[n].kind[0];
    if (^word[field +: 64]) word[parity_bit] = !word[parity_bit];
  end
  return word;
endfunction

// Overlay fields that fail parity are skipped and counted. Queued copies that fail are counted and
// still delivered, with the faulty bit.
task automatic fault_traffic(ram_fault_t faults [$], string what);
  realtime start;
  int counted [PARTITIONS];
  start = $realtime;
  for (int k = 0; k < 32; k++) send_group(1 + k % 2, k);
  wait_sent();
  wait_quiet();
  for (int p = 0; p < PARTITIONS; p++) counted[p] = model.parity_errors[p];
  drain(what);
  foreach (faults[n]) begin
    if (fault_active(faults[n]) && counted[faults[n].partition] == 0)
      fail($sformatf("%s: ram_fault %s is active and no parity error is due", what, faults[n].text));
  end
  for (int p = 0; p < PARTITIONS; p++)
    if (counted[p] > 0) $display("NOTE %s: partition %0d counted %0d parity errors by edge %0d", what, p, counted[p], edge_count);
  check_windows(faults, start, what);
endtask

// March C- reads every bit as 0 and as 1, so any active fault fails its partition's run. A
// failed run raises no interrupt and counts no parity error. The overlay words are written again
// only before traffic, which saves some 1,000 cycles a run.
task automatic fault_bist(ram_fault_t faults [$], string what, bit rewrite);
  logic [7:0] failing;
  realtime start;
  start = $realtime;
  failing = '0;
  foreach (faults[n]) if (fault_active(faults[n])) failing[faults[n].partition] = 1'b1;
  $display("NOTE %s: edge %0d, partitions expected to fail %b", what, edge_count, failing);
  tap_request_bist();
  wait_bist_done(20000, failing);
  check_tap_status({2'b00, failing, 8'hFF}, {what, ": TAP"});
  for (int p = 0; p < PARTITIONS; p++)
    expect_read(partition_address(p, R_PART_STATUS), {28'h0, 1'b1, failing[p], 2'd3},
                $sformatf("%s: PART_STATUS of partition %0d", what, p));
  expect_read(STATUS, {failing, 8'hFF, 16'h00FF}, {what, ": STATUS"});
  check_counters(what);
  check_overlay_cleared(1);
  if (rewrite) rewrite_overlays();
  resume_partitions();
  cycles(20);
  expect_read(STATUS, {failing, 8'hFF, 16'h0000}, {what, ": STATUS after resume"});
  $display("NOTE %s: resumed at edge %0d", what, edge_count);
  check_windows(faults, start, what);
endtask

task automatic test_faults();
  ram_fault_t faults [$];
  realtime ends [$];

  max_cycles = 30000;
  read_faults(faults);
  if (faults.size() == 0) fail("faults: no ram_fault plusarg");
  set_fault_masks(faults);
  tap.move(1'b0);

  // traffic through every fault
  standard_window();
  for (int p = 0; p < PARTITIONS; p++) begin
    write_overlay(p, 1, fault_word(p, 1, faults));
    write_overlay(p, 2, fault_word(p, 0, faults));
  end
  set_group_enable(64'h6);
  randomize_base_high();
  egress.set_ready(100);
  egress.release_delay_min = 1;
  egress.release_delay_max = 4;
  foreach (faults[n]) begin
    if (!faults[n].overlay) continue;
    ahb_write(partition_address(faults[n].partition, R_OVERLAY_CMD), 32'h1);
    for (int k = 0; k < 8; k++)
      expect_model_read(partition_address(faults[n].partition, R_STAGE + k), {"overlay word read through ", faults[n].text});
  end
  fault_traffic(faults, "faults in traffic");

  // One BIST run at the end of each fault window, or one run if no window ends.
  foreach (faults[n]) if (faults[n].end_time < NO_END) ends.push_back(faults[n].end_time);
  if (ends.size() == 0) ends.push_back($realtime);
  ends = ends.unique();
  ends.sort();
  foreach (ends[k]) begin
    while ($realtime < ends[k]) @(tick);
    set_fault_masks(faults);
    fault_bist(faults, $sformatf("BIST from %0.0f ns", ends[k] / 1ns), k == ends.size() - 1);
  end
  fault_traffic(faults, "faults after BIST");
endtask
