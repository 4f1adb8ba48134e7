// Slot-busy check, drop decision and launch (T2), with the registered copy of the partitions' holds.
module mcx_launch
  import mcx_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  t1_valid,
  input  logic [HDR_W-1:0]      t1_hdr,
  input  logic [PTR_W-1:0]      t1_ptr,
  input  logic [GROUP_W-1:0]    t1_group,
  input  logic                  t1_in_window,
  input  logic [GROUPS-1:0]     group_enable,
  input  logic [SLOTS-1:0]      slot_busy,
  input  logic [PARTITIONS-1:0] hold_return,
  output logic                  t1_advance,
  output logic                  launch_set,
  output logic                  launch_free,
  output logic [SLOT_W-1:0]     launch_slot,
  output logic                  launch_valid,
  output logic                  launch_sequence_only,
  output logic [GROUP_W-1:0]    launch_group,
  output logic [HDR_W-1:0]      launch_hdr,
  output logic [PTR_W-1:0]      launch_ptr,
  output logic [PARTITIONS-1:0] hold,
  output logic                  slot_wait
);

  logic busy;
  logic stall;
  logic launch;
  logic drop;

  // HOLD COPY
  // Held high through reset, so nothing launches before every partition has let its hold go.
  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= '1;
    end else begin
      hold <= hold_return;
    end
  end

  // STALL
  assign launch_slot = t1_ptr[SLOT_W-1:0];
  assign busy = slot_busy[launch_slot];
  assign stall = busy | (|hold);
  assign launch = t1_valid & ~stall;
  assign t1_advance = ~t1_valid | ~stall;

  // DROP
  assign drop = ~t1_in_window | ~group_enable[t1_group];
  assign launch_set = launch & ~drop;
  assign launch_free = launch & drop;

  // T2 REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid <= 1'b0;
      slot_wait <= 1'b0;
    end else begin
      launch_valid <= launch;
      slot_wait <= t1_valid & busy;
    end
  end

  always_ff @(posedge clk) begin
    launch_sequence_only <= drop;
    launch_group <= t1_group;
    launch_hdr <= t1_hdr;
    launch_ptr <= t1_ptr;
  end

endmodule
