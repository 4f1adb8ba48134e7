// Unit test of the BIST status crossing into the TAP, with done and fail arriving picoseconds apart.
`timescale 1ns / 1ps
module tap_status_tb;
  import mcx_pkg::*;

  localparam realtime TCK_PERIOD = 40ns;
  localparam int LATEST = 8;                               // tck cycles for a change to show
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [PARTITIONS-1:0] DONE_BACKGROUND = 8'hA5;
  localparam logic [PARTITIONS-1:0] FAIL_BACKGROUND = 8'h21;

  logic                  tck = 1'b0;
  logic                  trst_n = 1'b0;
  logic                  tms = 1'b1;
  logic                  tdi = 1'b0;
  logic                  tdo;
  logic                  request;
  logic [PARTITIONS-1:0] bist_done = DONE_BACKGROUND;
  logic [PARTITIONS-1:0] bist_fail = FAIL_BACKGROUND;

  always #(TCK_PERIOD / 2) tck = ~tck;

  mcx_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .request     (request),
    .acknowledge (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .aborted     (1'b0)
  );

  int captures = 0;
  int done_captures = 0;
  int failed = 0;

  function automatic void fail(input string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL at %0t: %s", $time, message);
    end
  endfunction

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

  task automatic select_status();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, BIST_STATUS[i], unused);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // ONE TRIAL
  // Partition p changes from one done and fail pair to another. The bit named first changes lead
  // before rising edge E0 and the other lag after it, and Capture-DR samples at edge E0 + k.
  task automatic trial(input int p, input logic from_done, input logic from_fail, input logic to_done,
                       input logic to_fail, input bit done_first, input realtime lead, input realtime lag,
                       input int k);
    logic [17:0] status;
    logic        result;
    logic        done_read;
    logic        fail_read;
    string       name;

    name = $sformatf("partition %0d %b%b to %b%b, %s first %0.3f ns before the edge, other %0.3f ns after, capture at +%0d",
                     p, from_done, from_fail, to_done, to_fail, done_first ? "done" : "fail", lead, lag, k);
    result = to_done ? to_fail : from_fail;

    // Settle in Run-Test/Idle
    @(negedge tck);
    bist_done = DONE_BACKGROUND;
    bist_fail = FAIL_BACKGROUND;
    bist_done[p] = from_done;
    bist_fail[p] = from_fail;
    repeat (LATEST + 4) begin
      tap_move(1'b0);
    end

    // Change and capture
    // The task has just returned at a rising edge, so E0 is three edges on.
    fork
      begin
        #(3 * TCK_PERIOD - lead);
        if (done_first) begin
          bist_done[p] = to_done;
        end else begin
          bist_fail[p] = to_fail;
        end
        #(lead + lag);
        if (done_first) begin
          bist_fail[p] = to_fail;
        end else begin
          bist_done[p] = to_done;
        end
      end
      begin
        repeat (k) begin
          tap_move(1'b0);
        end
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        for (int i = 0; i < 18; i++) begin
          tap_step(i == 17, 1'b0, status[i]);
        end
        tap_move(1'b1);
        tap_move(1'b0);
      end
    join

    // Checks
    captures++;
    done_read = status[p];
    fail_read = status[PARTITIONS + p];
    if ($isunknown(status)) begin
      fail($sformatf("%s: status %b has unknown bits", name, status));
    end
    if (done_read === 1'b1) begin
      done_captures++;
      if (fail_read !== result) begin
        fail($sformatf("%s: done 1 with fail %b, run result %b", name, fail_read, result));
      end
    end
    if (k >= LATEST && (done_read !== to_done || fail_read !== to_fail)) begin
      fail($sformatf("%s: done %b fail %b, expected %b %b", name, done_read, fail_read, to_done, to_fail));
    end
    for (int q = 0; q < PARTITIONS; q++) begin
      if (q != p && (status[q] !== DONE_BACKGROUND[q] || status[PARTITIONS + q] !== FAIL_BACKGROUND[q])) begin
        fail($sformatf("%s: partition %0d reads done %b fail %b", name, q, status[q], status[PARTITIONS + q]));
      end
    end
    if (status[17:16] !== 2'b00) begin
      fail($sformatf("%s: busy and aborted read %b", name, status[17:16]));
    end
  endtask

  // TRIALS
  // Rises end a run that failed or passed, and falls are the reset of a run that failed or passed.
  // The order matters only where both bits change, but every case runs both ways.
  // The last pair is the full 1 ns that the spine-to-TAP paths are bounded to.
  realtime leads [5] = '{0.001, 0.003, 0.008, 0.020, 0.400};
  realtime lags [5] = '{0.001, 0.008, 0.003, 0.020, 0.599};
  logic [3:0] transitions [4] = '{4'b0011, 4'b0010, 4'b1100, 4'b1000};  // from done, from fail, to done, to fail

  initial begin
    int count;

    $timeformat(-9, 3, " ns", 0);
    #(TCK_PERIOD + 3ns);
    trst_n = 1'b1;
    select_status();

    count = 0;
    foreach (transitions[t]) begin
      for (int order = 0; order < 2; order++) begin
        foreach (leads[o]) begin
          for (int k = 0; k <= LATEST; k++) begin
            trial(count % PARTITIONS, transitions[t][3], transitions[t][2], transitions[t][1], transitions[t][0],
                  order == 0, leads[o], lags[o], k);
            count++;
          end
        end
      end
    end

    $display("tap_status_tb: %0d captures, %0d with done 1, %0d failures", captures, done_captures, failed);
    if (failed != 0) begin
      $fatal(1, "tap_status_tb: FAIL");
    end
    $display("tap_status_tb: PASS");
    $finish;
  end

endmodule
