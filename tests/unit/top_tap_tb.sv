// Unit test of the TAP (IDCODE, BYPASS, BIST_STATUS) and the BIST request crossing.
module top_tap_tb;
  import mcx_pkg::*;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic reset = 1'b1;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  always #5 clk = ~clk;
  always #50 tck = ~tck;

  logic                  request;
  logic                  acknowledge;
  logic                  bist_start;
  logic                  aborted;
  logic                  aborted_event;
  logic [PARTITIONS-1:0] bist_done = 8'hA5;
  logic [PARTITIONS-1:0] bist_fail = 8'h3C;

  mcx_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .request     (request),
    .acknowledge (acknowledge),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .aborted     (aborted)
  );

  mcx_bist_request u_bist_request (
    .clk           (clk),
    .reset         (reset),
    .request       (request),
    .acknowledge   (acknowledge),
    .bist_start    (bist_start),
    .aborted       (aborted),
    .aborted_event (aborted_event)
  );

  int starts = 0;
  int aborts = 0;
  int passed = 0;
  int failed = 0;

  always @(posedge clk) begin
    starts += int'(bist_start);
    aborts += int'(aborted_event);
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // TAP DRIVER
  // Inputs change on the falling edge of tck, and tdo is sampled on the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_move(input logic tms_value);
    logic unused;
    tap_step(tms_value, 1'b0, unused);
  endtask

  task automatic tap_reset();
    for (int i = 0; i < 5; i++) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic shift_dr(input logic [31:0] data, input int length, output logic [31:0] out);
    out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], out[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic bist_request_run();
    logic [31:0] out;
    logic [3:0]  captured;
    shift_ir(4'b1000, captured);
    shift_dr(32'd1, 1, out);
  endtask

  task automatic read_status(output logic [17:0] status);
    logic [31:0] out;
    logic [3:0]  captured;
    shift_ir(4'b1001, captured);
    shift_dr(32'd0, 18, out);
    status = out[17:0];
  endtask

  initial begin
    logic [31:0] out;
    logic [3:0]  captured;
    logic [17:0] status;

    #120;
    trst_n = 1'b1;
    repeat (20) @(posedge clk);
    reset = 1'b0;

    // IDCODE after Test-Logic-Reset
    tap_reset();
    shift_dr(32'h0, 32, out);
    check(out == 32'h1DC01001, $sformatf("IDCODE read %h", out));

    // BYPASS and the captured instruction
    shift_ir(4'b1111, captured);
    check(captured == 4'b0001, $sformatf("captured instruction %b", captured));
    shift_dr(32'h0000_00B5, 9, out);
    check(out[8:0] == 9'h16A, $sformatf("bypass returned %h", out[8:0]));

    // Unknown codes select BYPASS
    shift_ir(4'b0110, captured);
    shift_dr(32'h0000_0001, 2, out);
    check(out[1:0] == 2'b10, $sformatf("unknown code returned %b", out[1:0]));

    // Armed request starts one run
    bist_request_run();
    repeat (10) @(posedge tck);
    check(starts == 1, $sformatf("%0d starts after the first request", starts));
    check(aborts == 0, "abort on an armed request");
    read_status(status);
    check(status == {1'b0, 1'b0, 8'h3C, 8'hA5}, $sformatf("status %h after a run", status));

    // A zero written to BIST_START requests nothing
    shift_ir(4'b1000, captured);
    shift_dr(32'd0, 1, out);
    repeat (10) @(posedge tck);
    check(starts == 1, "a zero started a run");

    // Request across a fabric reset is answered as aborted, and a second request meanwhile is ignored
    reset = 1'b1;
    bist_request_run();
    repeat (4) @(posedge tck);
    read_status(status);
    check(status[16] == 1'b1, "request not busy while the fabric is in reset");
    bist_request_run();
    repeat (4) @(posedge tck);
    reset = 1'b0;
    repeat (10) @(posedge tck);
    check(starts == 1, $sformatf("%0d starts after the unarmed request", starts));
    check(aborts == 1, $sformatf("%0d aborts after the unarmed request", aborts));
    read_status(status);
    check(status[17:16] == 2'b10, $sformatf("status %h after the unarmed request", status));

    // The next request works without trst_n
    bist_request_run();
    repeat (10) @(posedge tck);
    check(starts == 2, $sformatf("%0d starts after the rearmed request", starts));
    check(aborts == 1, "abort on the rearmed request");
    read_status(status);
    check(status[17:16] == 2'b00, $sformatf("status %h after the rearmed request", status));

    // trst_n during a request starts at most one run
    shift_ir(4'b1000, captured);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b1, 1'b1, captured[0]);
    tap_move(1'b1);
    @(negedge tck);
    trst_n = 1'b0;
    #70;
    trst_n = 1'b1;
    repeat (10) @(posedge tck);
    check(starts <= 3, $sformatf("%0d starts after trst_n", starts));
    tap_reset();
    shift_dr(32'h0, 32, out);
    check(out == 32'h1DC01001, $sformatf("IDCODE after trst_n read %h", out));

    $display("tap: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("TAP test failed");
    end
    $finish;
  end

endmodule
