// Slot masks, free-pending vector and the rotating free arbiter.
module mcx_slots
  import mcx_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               launch_set,
  input  logic                               launch_free,
  input  logic [SLOT_W-1:0]                  launch_slot,
  input  logic [PARTITIONS-1:0]              done_valid,
  input  logic [PARTITIONS-1:0][SLOT_W-1:0]  done_slot,
  output logic [SLOTS-1:0]                   slot_busy,
  output logic                               free_valid,
  output logic [SLOT_W-1:0]                  free_slot,
  output logic [PARTITIONS-1:0]              stray
);

  logic [SLOTS-1:0][PARTITIONS-1:0] mask;
  logic [SLOTS-1:0]                 mask_nonzero;
  logic [SLOTS-1:0]                 mask_emptied;
  logic [SLOTS-1:0]                 set_hit;
  logic [SLOTS-1:0]                 free_hit;
  logic [SLOTS-1:0]                 pending;
  logic [SLOTS-1:0]                 grant;

  // SLOT MASKS
  // Each slot has its own clock gate, so a mask bit needs no hold path of its own.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [PARTITIONS-1:0] clear;
    logic [PARTITIONS-1:0] mask_q;
    logic [PARTITIONS-1:0] mask_next;
    logic                  mask_enable;
    logic                  mask_clk;

    assign set_hit[s] = launch_set & (launch_slot == SLOT_W'(s));
    assign free_hit[s] = launch_free & (launch_slot == SLOT_W'(s));

    for (genvar p = 0; p < PARTITIONS; p++) begin : g_done
      assign clear[p] = done_valid[p] & (done_slot[p] == SLOT_W'(s));
    end

    assign mask_enable = reset | set_hit[s] | (|clear);
    assign mask_next = reset ? '0 : ({PARTITIONS{set_hit[s]}} | (mask[s] & ~clear));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (mask_enable),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask_q <= mask_next;
    end

    assign mask[s] = mask_q;

    assign mask_nonzero[s] = |mask[s];
    assign mask_emptied[s] = mask_nonzero[s] & ~(|(mask[s] & ~clear));
    assign slot_busy[s] = mask_nonzero[s] | pending[s];
  end

  // STRAY DONE
  // A done in the cycle of a launch of its slot finds the mask bit still clear, so it counts as stray.
  logic [PARTITIONS-1:0] stray_next;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_stray
    logic [SLOTS-1:0] column;

    for (genvar s = 0; s < SLOTS; s++) begin : g_column
      assign column[s] = mask[s][p];
    end

    assign stray_next[p] = done_valid[p] & ~column[done_slot[p]];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stray <= '0;
    end else begin
      stray <= stray_next;
    end
  end

  // FREE PENDING
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~grant) | free_hit | mask_emptied;
    end
  end

  // FREE ARBITER
  // The lowest pending slot at or above the pointer wins, else the lowest of all. The slots below
  // each bit are found by a prefix OR, so the pick takes log2(SLOTS) levels.
  localparam int LEVELS = $clog2(SLOTS);

  logic [SLOT_W-1:0] pointer;
  logic [SLOTS-1:0]  upper;
  logic [SLOTS-1:0]  upper_below [LEVELS+1];
  logic [SLOTS-1:0]  pending_below [LEVELS+1];
  logic [SLOT_W-1:0] grant_index;

  assign upper = pending & ({SLOTS{1'b1}} << pointer);

  always_comb begin
    upper_below[0] = {upper[SLOTS-2:0], 1'b0};
    pending_below[0] = {pending[SLOTS-2:0], 1'b0};
    for (int level = 0; level < LEVELS; level++) begin
      upper_below[level+1] = upper_below[level] | (upper_below[level] << (1 << level));
      pending_below[level+1] = pending_below[level] | (pending_below[level] << (1 << level));
    end
  end

  assign grant = (|upper) ? (upper & ~upper_below[LEVELS]) : (pending & ~pending_below[LEVELS]);

  always_comb begin
    grant_index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      grant_index = grant_index | ({SLOT_W{grant[s]}} & SLOT_W'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      pointer <= '0;
    end else begin
      free_valid <= |pending;
      if (|pending) begin
        pointer <= grant_index + SLOT_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= grant_index;
  end

  // ASSERTIONS
  // A free clears its own pending bit and nothing else does, a pending bit rises only from a
  // drop or an emptied mask, and a mask leaves zero only at a launch. With the first check,
  // these rule out a second free of a slot without a launch between.
  logic [SLOTS-1:0] free_onehot;

  assign free_onehot = free_valid ? (SLOTS'(1) << free_slot) : '0;

  assert property (@(posedge clk) disable iff (reset) free_valid |-> ~mask_nonzero[free_slot])
    else $error("free of slot %0d with a non-zero mask", free_slot);

  assert property (@(posedge clk) disable iff (reset) ($past(pending) & ~pending) == free_onehot)
    else $error("pending bit cleared without its free");

  assert property (@(posedge clk) disable iff (reset)
                   (pending & ~$past(pending) & ~$past(free_hit) & ~($past(mask_nonzero) & ~mask_nonzero)) == '0)
    else $error("pending bit set without a drop or an emptied mask");

  assert property (@(posedge clk) disable iff (reset) (mask_nonzero & ~$past(mask_nonzero) & ~$past(set_hit)) == '0)
    else $error("slot mask set without a launch");

endmodule
