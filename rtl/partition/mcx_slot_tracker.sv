// Outstanding bits per port and slot, active and done-pending slots, and the done pick.
module mcx_slot_tracker
  import mcx_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // P4
  input  logic [LOCAL_PORTS-1:0]         accept,
  input  logic                           activate,
  input  logic [SLOT_W-1:0]              slot,

  // release
  input  logic [LOCAL_PORTS-1:0]         rel_valid,
  input  logic [LOCAL_PORTS*SLOT_W-1:0]  rel_slot,
  output logic [LOCAL_PORTS-1:0]         stray,

  output logic                           done_valid,
  output logic [SLOT_W-1:0]              done_slot,
  output logic                           empty
);

  localparam int BANKS = SLOTS / 16;

  logic [LOCAL_PORTS-1:0] set_valid_q;
  logic                   activate_q;
  logic [SLOT_W-1:0]      set_slot_q;
  logic [LOCAL_PORTS-1:0] release_valid_q;
  logic [SLOT_W-1:0]      release_slot_q [LOCAL_PORTS];
  logic [SLOTS-1:0]       outstanding_q [LOCAL_PORTS];
  logic [SLOTS-1:0]       busy;
  logic [SLOTS-1:0]       active_q;
  logic [SLOTS-1:0]       pending_q;
  logic [SLOTS-1:0]       finished;
  logic [SLOTS-1:0]       sent;

  // SET AND RELEASE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      set_valid_q <= '0;
      activate_q <= 1'b0;
      release_valid_q <= '0;
    end else begin
      set_valid_q <= accept;
      activate_q <= activate;
      release_valid_q <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    set_slot_q <= slot;
    for (int k = 0; k < LOCAL_PORTS; k++) begin
      release_slot_q[k] <= rel_slot[SLOT_W*k +: SLOT_W];
    end
  end

  // OUTSTANDING BITS
  // A return is judged against the bit before this cycle's set, so a set wins over a clear of the same bit.
  for (genvar k = 0; k < LOCAL_PORTS; k++) begin : gen_port
    logic [SLOTS-1:0] set_mask;
    logic [SLOTS-1:0] clear_mask;

    assign set_mask = set_valid_q[k] ? (SLOTS'(1) << set_slot_q) : '0;
    assign clear_mask = release_valid_q[k] ? (SLOTS'(1) << release_slot_q[k]) : '0;
    assign stray[k] = release_valid_q[k] && !outstanding_q[k][release_slot_q[k]];

    for (genvar b = 0; b < BANKS; b++) begin : gen_bank
      logic bank_enable;
      logic bank_clk;

      assign bank_enable = reset || (set_valid_q[k] && set_slot_q[6:4] == 3'(b)) || (release_valid_q[k] && release_slot_q[k][6:4] == 3'(b));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_enable),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
      );

      logic [15:0] bank_q;

      always_ff @(posedge bank_clk) begin
        if (reset) begin
          bank_q <= '0;
        end else begin
          bank_q <= (bank_q & ~clear_mask[16*b +: 16]) | set_mask[16*b +: 16];
        end
      end

      assign outstanding_q[k][16*b +: 16] = bank_q;
    end
  end

  // ACTIVE AND DONE-PENDING SLOTS
  always_comb begin
    busy = '0;
    for (int k = 0; k < LOCAL_PORTS; k++) begin
      busy = busy | outstanding_q[k];
    end
  end

  assign finished = active_q & ~busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= '0;
      pending_q <= '0;
    end else begin
      active_q <= (active_q & ~finished) | (activate_q ? (SLOTS'(1) << set_slot_q) : '0);
      pending_q <= (pending_q | finished) & ~sent;
    end
  end

  // DONE PICK
  // Stage one picks a bank of 16 slots after the bank pointer, stage two a slot of it after that bank's own
  // pointer. Stage one masks the slot that stage two sends in the same cycle, so no slot is sent twice.
  logic [BANKS-1:0] bank_any;
  logic [2:0]       bank_pointer_q;
  logic [2:0]       bank_pick;
  logic             bank_found;
  logic [15:0]      bank_vector;
  logic             pick_valid_q;
  logic [2:0]       pick_bank_q;
  logic [15:0]      pick_vector_q;
  logic [3:0]       slot_pointer_q [BANKS];
  logic [3:0]       slot_pick;
  logic [15:0]      slot_one_hot;
  logic             done_valid_q;
  logic [SLOT_W-1:0] done_slot_q;

  for (genvar b = 0; b < BANKS; b++) begin : gen_any
    assign bank_any[b] = |pending_q[16*b +: 16];
  end

  always_comb begin
    bank_found = 1'b0;
    bank_pick = bank_pointer_q;
    for (int i = BANKS - 1; i >= 0; i--) begin
      if (bank_any[3'(bank_pointer_q + 3'(i))]) begin
        bank_found = 1'b1;
        bank_pick = bank_pointer_q + 3'(i);
      end
    end
  end

  always_comb begin
    slot_pick = slot_pointer_q[pick_bank_q];
    for (int i = 15; i >= 0; i--) begin
      if (pick_vector_q[4'(slot_pointer_q[pick_bank_q] + 4'(i))]) begin
        slot_pick = slot_pointer_q[pick_bank_q] + 4'(i);
      end
    end
  end

  assign slot_one_hot = pick_valid_q ? (16'b1 << slot_pick) : 16'b0;
  assign bank_vector = pending_q[16*bank_pick +: 16] & ~((bank_pick == pick_bank_q) ? slot_one_hot : 16'b0);
  assign sent = pick_valid_q ? (SLOTS'(slot_one_hot) << (16 * pick_bank_q)) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_pointer_q <= '0;
      pick_valid_q <= 1'b0;
      done_valid_q <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        slot_pointer_q[b] <= '0;
      end
    end else begin
      pick_valid_q <= bank_found && (bank_vector != '0);
      if (bank_found) begin
        bank_pointer_q <= bank_pick + 3'd1;
      end
      if (pick_valid_q) begin
        slot_pointer_q[pick_bank_q] <= slot_pick + 4'd1;
      end
      done_valid_q <= pick_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    pick_bank_q <= bank_pick;
    pick_vector_q <= bank_vector;
    done_slot_q <= {pick_bank_q, slot_pick};
  end

  assign done_valid = done_valid_q;
  assign done_slot = done_slot_q;

  assign empty = (busy == '0) && (active_q == '0) && (pending_q == '0) && !pick_valid_q && (set_valid_q == '0) && !activate_q;

endmodule
