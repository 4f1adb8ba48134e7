// Unit test of the slot masks, stray done counting and the free-pending arbiter.
module top_slots_tb;
  import mcx_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  logic                              launch_set = 1'b0;
  logic                              launch_free = 1'b0;
  logic [SLOT_W-1:0]                 launch_slot = '0;
  logic [PARTITIONS-1:0]             done_valid = '0;
  logic [PARTITIONS-1:0][SLOT_W-1:0] done_slot = '0;
  logic [SLOTS-1:0]                  slot_busy;
  logic                              free_valid;
  logic [SLOT_W-1:0]                 free_slot;
  logic [PARTITIONS-1:0]             stray;

  mcx_slots dut (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .launch_set  (launch_set),
    .launch_free (launch_free),
    .launch_slot (launch_slot),
    .done_valid  (done_valid),
    .done_slot   (done_slot),
    .slot_busy   (slot_busy),
    .free_valid  (free_valid),
    .free_slot   (free_slot),
    .stray       (stray)
  );

  // MODEL
  logic [PARTITIONS-1:0] model_mask [SLOTS];
  logic                  model_pending [SLOTS];
  int                    pending_since [SLOTS];
  int                    done_queue [PARTITIONS][$];
  int cycle = 0;
  int launches = 0;
  int frees = 0;
  int strays = 0;
  int worst_wait = 0;
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 10) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  function automatic bit model_busy(input int s);
    return (model_mask[s] != 0) || model_pending[s];
  endfunction

  // One cycle: drive the inputs, take the edge, then check the outputs and update the model.
  task automatic step(input bit launching, input int done_percent, input int stray_percent);
    int                    s;
    int                    pick;
    bit                    drop;
    logic [PARTITIONS-1:0] stray_now;
    stray_now = '0;
    launch_set = 1'b0;
    launch_free = 1'b0;
    done_valid = '0;
    s = -1;
    drop = 1'b0;

    if (launching && $urandom_range(0, 99) < 70) begin
      for (int tries = 0; tries < 8 && s < 0; tries++) begin
        pick = $urandom_range(0, SLOTS - 1);
        if (!model_busy(pick)) begin
          s = pick;
        end
      end
      if (s >= 0) begin
        drop = $urandom_range(0, 99) < 30;
        launch_slot = SLOT_W'(s);
        launch_set = ~drop;
        launch_free = drop;
      end
    end

    for (int p = 0; p < PARTITIONS; p++) begin
      if (s >= 0 && !drop && $urandom_range(0, 99) < 2) begin
        done_valid[p] = 1'b1;
        done_slot[p] = SLOT_W'(s);
        stray_now[p] = 1'b1;
      end else if (done_queue[p].size() > 0 && $urandom_range(0, 99) < done_percent) begin
        pick = $urandom_range(0, done_queue[p].size() - 1);
        done_valid[p] = 1'b1;
        done_slot[p] = SLOT_W'(done_queue[p][pick]);
        done_queue[p].delete(pick);
      end else if ($urandom_range(0, 99) < stray_percent) begin
        pick = $urandom_range(0, SLOTS - 1);
        if (!model_mask[pick][p] && pick != s) begin
          done_valid[p] = 1'b1;
          done_slot[p] = SLOT_W'(pick);
          stray_now[p] = 1'b1;
        end
      end
    end

    @(posedge clk);
    #1;
    cycle++;

    check(stray === stray_now, $sformatf("stray %b, want %b", stray, stray_now));
    strays += $countones(stray_now);

    if (free_valid) begin
      check(model_pending[free_slot] === 1'b1, $sformatf("free of slot %0d not pending", free_slot));
      model_pending[free_slot] = 1'b0;
      frees++;
      if (cycle - pending_since[free_slot] > worst_wait) begin
        worst_wait = cycle - pending_since[free_slot];
      end
    end

    for (int p = 0; p < PARTITIONS; p++) begin
      if (done_valid[p] && !stray_now[p]) begin
        model_mask[done_slot[p]][p] = 1'b0;
        if (model_mask[done_slot[p]] == 0) begin
          model_pending[done_slot[p]] = 1'b1;
          pending_since[done_slot[p]] = cycle;
        end
      end
    end

    if (s >= 0) begin
      launches++;
      if (drop) begin
        model_pending[s] = 1'b1;
        pending_since[s] = cycle;
      end else begin
        model_mask[s] = '1;
        for (int p = 0; p < PARTITIONS; p++) begin
          done_queue[p].push_back(s);
        end
      end
    end

    for (int i = 0; i < SLOTS; i++) begin
      if (slot_busy[i] !== model_busy(i)) begin
        check(1'b0, $sformatf("slot %0d busy %b", i, slot_busy[i]));
      end
      if (model_pending[i] && cycle - pending_since[i] > SLOTS) begin
        check(1'b0, $sformatf("slot %0d pending for over %0d cycles", i, SLOTS));
        pending_since[i] = cycle;
      end
    end
  endtask

  initial begin
    int outstanding;
    for (int i = 0; i < SLOTS; i++) begin
      model_mask[i] = '0;
      model_pending[i] = 1'b0;
      pending_since[i] = 0;
    end
    repeat (3) @(posedge clk);
    #1;
    reset = 1'b0;

    for (int i = 0; i < 20000; i++) begin
      step(1'b1, 45, 2);
    end

    // Bursts: fill most slots with the dones held back, then let every partition return at once.
    for (int burst = 0; burst < 20; burst++) begin
      for (int i = 0; i < 400; i++) begin
        step(1'b1, 0, 0);
      end
      for (int i = 0; i < 300; i++) begin
        step(1'b0, 100, 0);
      end
    end

    // Drain every done and wait out the frees.
    for (int i = 0; i < 2000; i++) begin
      step(1'b0, 45, 0);
    end

    outstanding = 0;
    for (int i = 0; i < SLOTS; i++) begin
      outstanding += int'(model_busy(i));
    end
    check(outstanding == 0, $sformatf("%0d slots still busy at the end", outstanding));
    check(frees == launches, $sformatf("%0d frees for %0d launches", frees, launches));
    $display("slots: %0d launches, %0d frees, %0d strays, longest wait %0d cycles", launches, frees, strays, worst_wait);
    $display("slots: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("slot accounting failed");
    end
    $finish;
  end

endmodule
