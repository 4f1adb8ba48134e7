// Self-checking test of the RAM models and the overlay_ram and queue_ram wrappers.
module ram_models_tb;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int n_pass = 0;
  int n_fail = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      n_pass++;
    end else begin
      n_fail++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  function automatic logic [255:0] random_256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [63:0] random_64();
    return {$urandom, $urandom};
  endfunction

  // Overlay RAM wrapper (and through it the fakeram7_64x256 model).
  logic         ov_enable = 1'b0;
  logic         ov_write = 1'b0;
  logic [5:0]   ov_address = '0;
  logic [255:0] ov_write_data = '0;
  logic [255:0] ov_read_data;
  logic [255:0] ov_ref [64];

  overlay_ram u_overlay (
    .clk        (clk),
    .enable     (ov_enable),
    .write      (ov_write),
    .address    (ov_address),
    .write_data (ov_write_data),
    .read_data  (ov_read_data)
  );

  // Queue RAM wrapper (and through it the fakeregfile_64x64 model, mask all ones).
  logic        q_write_enable = 1'b0;
  logic [5:0]  q_write_address = '0;
  logic [63:0] q_write_data = '0;
  logic        q_read_enable = 1'b0;
  logic [5:0]  q_read_address = '0;
  logic [63:0] q_read_data;
  logic [63:0] q_ref [64];

  queue_ram u_queue (
    .clk           (clk),
    .write_enable  (q_write_enable),
    .write_address (q_write_address),
    .write_data    (q_write_data),
    .read_enable   (q_read_enable),
    .read_address  (q_read_address),
    .read_data     (q_read_data)
  );

  // Register file model on its own, to drive the write mask.
  logic        rf_wen = 1'b0;
  logic        rf_ren = 1'b0;
  logic [5:0]  rf_waddr = '0;
  logic [5:0]  rf_raddr = '0;
  logic [63:0] rf_wdata = '0;
  logic [63:0] rf_wmask = '0;
  logic [63:0] rf_rdata;
  logic [63:0] rf_ref [64];

  fakeregfile_64x64 u_regfile (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (rf_wen),
    .ren_in    (rf_ren),
    .waddr_in  (rf_waddr),
    .raddr_in  (rf_raddr),
    .wdata_in  (rf_wdata),
    .wmask_in  (rf_wmask),
    .rdata_out (rf_rdata)
  );

  // Inputs change at the falling edge; each task returns at the next falling edge.
  task automatic overlay_cycle(input logic en, input logic wr, input logic [5:0] addr, input logic [255:0] data);
    ov_enable = en;
    ov_write = wr;
    ov_address = addr;
    ov_write_data = data;
    @(negedge clk);
  endtask

  task automatic queue_cycle(input logic we, input logic [5:0] wa, input logic [63:0] wd, input logic re, input logic [5:0] ra);
    q_write_enable = we;
    q_write_address = wa;
    q_write_data = wd;
    q_read_enable = re;
    q_read_address = ra;
    @(negedge clk);
  endtask

  task automatic regfile_cycle(input logic we, input logic [5:0] wa, input logic [63:0] wd, input logic [63:0] wm, input logic re, input logic [5:0] ra);
    rf_wen = we;
    rf_waddr = wa;
    rf_wdata = wd;
    rf_wmask = wm;
    rf_ren = re;
    rf_raddr = ra;
    @(negedge clk);
  endtask

  task automatic test_overlay();
    logic [255:0] held;
    logic [255:0] data;
    for (int a = 0; a < 64; a++) begin
      ov_ref[a] = random_256();
      overlay_cycle(1'b1, 1'b1, 6'(a), ov_ref[a]);
    end
    for (int a = 0; a < 64; a++) begin
      overlay_cycle(1'b1, 1'b0, 6'(a), random_256());
      check(ov_read_data === ov_ref[a], $sformatf("overlay read of address %0d", a));
    end
    // One-cycle latency: the word is not there before the edge and is there after it.
    overlay_cycle(1'b1, 1'b0, 6'd5, '0);
    ov_address = 6'd6;
    #4;
    check(ov_read_data === ov_ref[5], "overlay output stable before the edge");
    @(posedge clk);
    #1;
    check(ov_read_data === ov_ref[6], "overlay word one edge after its read");
    @(negedge clk);
    // Output holds while idle and during a write.
    held = ov_read_data;
    overlay_cycle(1'b0, 1'b0, 6'd9, '0);
    check(ov_read_data === held, "overlay output holds while disabled");
    data = random_256();
    overlay_cycle(1'b1, 1'b1, 6'd8, data);
    check(ov_read_data === held, "overlay output holds during a write");
    ov_ref[8] = data;
    // A write while disabled stores nothing.
    overlay_cycle(1'b0, 1'b1, 6'd7, ~ov_ref[7]);
    overlay_cycle(1'b1, 1'b0, 6'd7, '0);
    check(ov_read_data === ov_ref[7], "overlay write without enable is ignored");
    overlay_cycle(1'b1, 1'b0, 6'd8, '0);
    check(ov_read_data === ov_ref[8], "overlay rewrite of address 8");
    overlay_cycle(1'b0, 1'b0, '0, '0);
  endtask

  task automatic test_queue();
    logic [63:0] data;
    logic [63:0] held;
    for (int a = 0; a < 64; a++) begin
      q_ref[a] = random_64();
      queue_cycle(1'b1, 6'(a), q_ref[a], 1'b0, '0);
    end
    for (int a = 0; a < 64; a++) begin
      queue_cycle(1'b0, '0, '0, 1'b1, 6'(a));
      check(q_read_data === q_ref[a], $sformatf("queue read of address %0d", a));
    end
    // Read and write of the same address on one edge: the old word is read.
    for (int a = 0; a < 64; a++) begin
      data = random_64();
      queue_cycle(1'b1, 6'(a), data, 1'b1, 6'(a));
      check(q_read_data === q_ref[a], $sformatf("queue collision at %0d reads the old word", a));
      q_ref[a] = data;
      queue_cycle(1'b0, '0, '0, 1'b1, 6'(a));
      check(q_read_data === q_ref[a], $sformatf("queue collision at %0d wrote the new word", a));
    end
    // Read and write of different addresses on one edge.
    for (int i = 0; i < 64; i++) begin
      int wa;
      int ra;
      wa = i;
      ra = (i + 17) % 64;
      data = random_64();
      queue_cycle(1'b1, 6'(wa), data, 1'b1, 6'(ra));
      check(q_read_data === q_ref[ra], $sformatf("queue read %0d beside write %0d", ra, wa));
      q_ref[wa] = data;
    end
    // Output holds without a read, also across a write.
    held = q_read_data;
    queue_cycle(1'b0, '0, '0, 1'b0, 6'd3);
    check(q_read_data === held, "queue output holds without read_enable");
    data = random_64();
    queue_cycle(1'b1, 6'd3, data, 1'b0, 6'd3);
    check(q_read_data === held, "queue output holds across a write");
    q_ref[3] = data;
    queue_cycle(1'b0, 6'd4, ~q_ref[4], 1'b1, 6'd3);
    check(q_read_data === q_ref[3], "queue word after write without read");
    queue_cycle(1'b0, '0, '0, 1'b1, 6'd4);
    check(q_read_data === q_ref[4], "queue write without write_enable is ignored");
    queue_cycle(1'b0, '0, '0, 1'b0, '0);
  endtask

  task automatic test_regfile();
    logic [63:0] data;
    logic [63:0] mask;
    for (int a = 0; a < 64; a++) begin
      rf_ref[a] = random_64();
      regfile_cycle(1'b1, 6'(a), rf_ref[a], '1, 1'b0, '0);
    end
    for (int a = 0; a < 64; a++) begin
      regfile_cycle(1'b0, '0, '0, '0, 1'b1, 6'(a));
      check(rf_rdata === rf_ref[a], $sformatf("regfile read of address %0d", a));
    end
    // Masked writes: only the bits under the mask change, in both directions.
    for (int a = 0; a < 64; a++) begin
      data = random_64();
      mask = random_64();
      regfile_cycle(1'b1, 6'(a), data, mask, 1'b0, '0);
      rf_ref[a] = (rf_ref[a] & ~mask) | (data & mask);
    end
    for (int a = 0; a < 64; a++) begin
      regfile_cycle(1'b0, '0, '0, '0, 1'b1, 6'(a));
      check(rf_rdata === rf_ref[a], $sformatf("regfile masked write of address %0d", a));
    end
    // A write is not ORed into the word: all ones, then zeros under a full mask.
    regfile_cycle(1'b1, 6'd10, '1, '1, 1'b0, '0);
    regfile_cycle(1'b1, 6'd10, '0, '1, 1'b0, '0);
    regfile_cycle(1'b0, '0, '0, '0, 1'b1, 6'd10);
    check(rf_rdata === 64'd0, "regfile write of zeros clears ones");
    regfile_cycle(1'b1, 6'd10, '0, 64'h0000_0000_ffff_ffff, 1'b0, '0);
    regfile_cycle(1'b1, 6'd10, '1, 64'h0000_0000_0000_ffff, 1'b0, '0);
    regfile_cycle(1'b0, '0, '0, '0, 1'b1, 6'd10);
    check(rf_rdata === 64'h0000_0000_0000_ffff, "regfile partial masks");
    rf_ref[10] = 64'h0000_0000_0000_ffff;
    // An empty mask changes nothing.
    regfile_cycle(1'b1, 6'd11, ~rf_ref[11], '0, 1'b0, '0);
    regfile_cycle(1'b0, '0, '0, '0, 1'b1, 6'd11);
    check(rf_rdata === rf_ref[11], "regfile write with empty mask");
    // Masked collision: the read returns the word from before the write.
    for (int a = 0; a < 64; a++) begin
      data = random_64();
      mask = random_64();
      regfile_cycle(1'b1, 6'(a), data, mask, 1'b1, 6'(a));
      check(rf_rdata === rf_ref[a], $sformatf("regfile masked collision at %0d reads the old word", a));
      rf_ref[a] = (rf_ref[a] & ~mask) | (data & mask);
      regfile_cycle(1'b0, '0, '0, '0, 1'b1, 6'(a));
      check(rf_rdata === rf_ref[a], $sformatf("regfile masked collision at %0d wrote the merged word", a));
    end
    regfile_cycle(1'b0, '0, '0, '0, 1'b0, '0);
  endtask

  initial begin
    @(negedge clk);
    test_overlay();
    test_queue();
    test_regfile();
    $display("%0d passed, %0d failed", n_pass, n_fail);
    if (n_fail != 0) begin
      $fatal(1, "ram_models_tb failed");
    end
    $finish;
  end

endmodule
