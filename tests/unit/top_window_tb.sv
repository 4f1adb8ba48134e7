// Unit test of the window match against the definition q = (A - B) >> n < c.
module top_window_tb;
  import mcx_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  logic [61:0]        window_base = '0;
  logic [5:0]         index_position = '0;
  logic [6:0]         group_count = '0;
  logic               window_enable = 1'b0;
  logic               window_written = 1'b0;
  logic               head_valid = 1'b0;
  logic [HDR_W-1:0]   head_hdr = '0;
  logic [PTR_W-1:0]   head_ptr = '0;
  logic               t1_valid;
  logic [HDR_W-1:0]   t1_hdr;
  logic [PTR_W-1:0]   t1_ptr;
  logic [GROUP_W-1:0] t1_group;
  logic               t1_in_window;

  mcx_window dut (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .window_base    (window_base),
    .index_position (index_position),
    .group_count    (group_count),
    .window_enable  (window_enable),
    .window_written (window_written),
    .head_valid     (head_valid),
    .head_hdr       (head_hdr),
    .head_ptr       (head_ptr),
    .t1_advance     (1'b1),
    .t1_valid       (t1_valid),
    .t1_hdr         (t1_hdr),
    .t1_ptr         (t1_ptr),
    .t1_group       (t1_group),
    .t1_in_window   (t1_in_window)
  );

  int passed = 0;
  int failed = 0;
  int hits = 0;

  // REFERENCE
  function automatic void expect_match(input logic [61:0] address, output logic in_window, output logic [5:0] group);
    logic [127:0] a;
    logic [127:0] b;
    logic [127:0] q;
    a = {64'd0, address, 2'b00};
    b = {64'd0, window_base, 2'b00};
    q = (a - b) >> index_position;
    in_window = window_enable && (group_count != 0) && (a >= b) && (q < 128'(group_count));
    // Outside the window the group is that of the 64-bit difference, which wraps below the base.
    group = 6'((64'(a) - 64'(b)) >> index_position);
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  // One address per cycle, checked one cycle later at the T1 register.
  task automatic check_address(input logic [61:0] address);
    logic       want_in;
    logic [5:0] want_group;
    expect_match(address, want_in, want_group);
    head_valid = 1'b1;
    head_hdr = {66'd0, address};
    @(posedge clk);
    #1;
    if (t1_valid !== 1'b1 || t1_in_window !== want_in || t1_group !== want_group) begin
      failed++;
      if (failed < 10) begin
        $display("FAIL base=%h n=%0d c=%0d A=%h: in=%b group=%0d, want in=%b group=%0d",
                 {window_base, 2'b00}, index_position, group_count, {address, 2'b00},
                 t1_in_window, t1_group, want_in, want_group);
      end
    end else begin
      passed++;
      hits += int'(want_in);
    end
  endtask

  // The registers change at one edge and the bounds two edges later, as behind a bus write.
  task automatic program_window(input logic [61:0] base, input logic [5:0] n, input logic [6:0] c, input logic enable);
    head_valid = 1'b0;
    window_base = base;
    index_position = n;
    group_count = c;
    window_enable = enable;
    window_written = 1'b1;
    @(posedge clk);
    #1;
    window_written = 1'b0;
    repeat (2) @(posedge clk);
    #1;
  endtask

  initial begin
    logic [61:0] base;
    logic [5:0]  n;
    logic [6:0]  c;
    logic [63:0] span;
    logic [61:0] address;
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;

    // Reset state drops everything.
    check_address(62'd0);
    check_address(62'h1234);

    for (int trial = 0; trial < 400; trial++) begin
      n = 6'($urandom_range(0, 63));
      c = (trial % 10 == 0) ? 7'($urandom_range(65, 127)) : 7'($urandom_range(0, 64));
      case (trial % 4)
        0: base = random64()[61:0];
        1: base = random64()[61:0] >> $urandom_range(0, 61);
        2: base = ~(random64()[61:0] >> $urandom_range(0, 61));
        default: base = '0;
      endcase
      program_window(base, n, c, (trial % 17) != 5);
      span = 64'(c) << n;
      for (int k = 0; k < 24; k++) begin
        case (k % 8)
          0: address = random64()[61:0];
          1: address = base;
          2: address = base - 62'd1;
          3: address = base + 62'(((span >> 2) == 0) ? 0 : (span >> 2) - 1);
          4: address = base + 62'(span >> 2);
          5: address = base + 62'((span + 3) >> 2);
          6: address = base + 62'(({random64()} % (span + 64'd8)) >> 2);
          default: address = base + (random64()[61:0] >> $urandom_range(0, 61));
        endcase
        check_address(address);
      end
    end

    $display("window: %0d addresses inside the window", hits);
    $display("window: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || hits < passed / 8) begin
      $error("window match failed");
    end
    $finish;
  end

endmodule
