// Shared sizes and field positions of donaghadee-mcx.
package mcx_pkg;

  // SIZING
  parameter int LANES = 4;            // expansion lanes per partition, 2 to 4

  // STRUCTURE
  parameter int PARTITIONS = 8;
  parameter int LOCAL_PORTS = 4;      // egress ports per partition
  parameter int INGRESS_PORTS = 32;
  parameter int GROUPS = 64;
  parameter int SLOTS = 128;

  // WIDTHS
  parameter int HDR_W = 128;
  parameter int PTR_W = 16;
  parameter int COPY_W = HDR_W + PTR_W;
  parameter int SLOT_W = 7;
  parameter int GROUP_W = 6;
  parameter int SEQ_W = 10;
  parameter int CFG_ADDR_W = 6;

  // HEADER FIELDS
  parameter int HDR_ADDR_LSB = 0;     // address[63:2]
  parameter int HDR_ADDR_MSB = 61;
  parameter int HDR_RID_LSB = 62;
  parameter int HDR_RID_MSB = 77;
  parameter int HDR_INGRESS_LSB = 113;
  parameter int HDR_INGRESS_MSB = 117;
  parameter int HDR_SEQ_LSB = 118;
  parameter int HDR_SEQ_MSB = 127;

  // OVERLAY FIELD, 64 BITS PER LOCAL PORT
  parameter int OVL_MEMBER = 0;
  parameter int OVL_SIZE_LSB = 1;
  parameter int OVL_SIZE_MSB = 6;
  parameter int OVL_RID_LSB = 7;
  parameter int OVL_RID_MSB = 22;
  parameter int OVL_BASE_LSB = 23;    // base[45:6]
  parameter int OVL_BASE_MSB = 62;
  parameter int OVL_PARITY = 63;

  // PASSES OF ONE HEADER THROUGH THE LANES
  parameter int PASSES = (LOCAL_PORTS + LANES - 1) / LANES;

  // FLOW CONTROL
  // With several passes a header, the hold falls while the FIFO still has passes for a round trip.
  parameter int ROUND_TRIP = 4;
  parameter int FIFO_HOLD = (PASSES == 1) ? 2 : 1 + (ROUND_TRIP + PASSES) / PASSES;
  parameter int FIFO_DEPTH = FIFO_HOLD + ROUND_TRIP;
  parameter int FIFO_COUNT_W = $clog2(FIFO_DEPTH + 1);
  parameter int FIFO_POINTER_W = $clog2(FIFO_DEPTH);
  parameter int QUEUE_DEPTH = 64;
  parameter int QUEUE_HOLD = FIFO_DEPTH + 3 + ROUND_TRIP;
  parameter int QUIET_CYCLES = 8;

  // PARTITION REGISTERS, WORD INDEX r
  parameter int REG_STAGE0 = 0;
  parameter int REG_OVERLAY_CMD = 8;
  parameter int REG_PART_STATUS = 9;
  parameter int REG_PART_CONTROL = 10;
  parameter int REG_BASE_HIGH0 = 12;
  parameter int REG_ORDER_DROPS = 16;
  parameter int REG_PARITY_ERRORS = 17;
  parameter int REG_STRAY_RELEASES = 18;
  parameter int BASE_HIGH_W = 18;     // overlay base [63:46]
  parameter int COUNTER_W = 16;

  // BIST STATES, AS READ IN PART_STATUS
  parameter logic [1:0] BIST_IDLE = 2'd0;
  parameter logic [1:0] BIST_WAITING = 2'd1;
  parameter logic [1:0] BIST_RUNNING = 2'd2;
  parameter logic [1:0] BIST_HELD = 2'd3;

endpackage
