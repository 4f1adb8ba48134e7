// One partition of the multicast expansion unit, serving four egress ports.
module mcx_partition
  import mcx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_clk,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out,

  // broadcast
  input  logic                          bc_valid,
  input  logic                          bc_sequence_only,
  input  logic [GROUP_W-1:0]            bc_group,
  input  logic [HDR_W-1:0]              bc_hdr,
  input  logic [PTR_W-1:0]              bc_ptr,
  output logic                          bc_hold,

  // release to top
  output logic                          done_valid,
  output logic [SLOT_W-1:0]             done_slot,

  // configuration
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [CFG_ADDR_W-1:0]         cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_ack,
  output logic [31:0]                   cfg_rdata,
  input  logic                          bist_start,
  output logic                          bist_done,
  output logic                          bist_fail,
  output logic                          err,

  // egress
  output logic [LOCAL_PORTS-1:0]        eg_valid,
  input  logic [LOCAL_PORTS-1:0]        eg_ready,
  output logic [LOCAL_PORTS*COPY_W-1:0] eg_data,
  input  logic [LOCAL_PORTS-1:0]        rel_valid,
  input  logic [LOCAL_PORTS*SLOT_W-1:0] rel_slot
);

  localparam int ENTRY_W = 1 + GROUP_W + PTR_W + HDR_W;

  logic                   clk_root;
  logic                   reset_n;
  logic                   reset;

  logic [ENTRY_W-1:0]     head_data;
  logic                   head_valid;
  logic [FIFO_COUNT_W-1:0] fifo_count;
  logic                   pop;

  logic                   config_request;
  logic                   config_write;
  logic [GROUP_W-1:0]     config_group;
  logic                   config_grant;
  logic [255:0]           staging;
  logic [BASE_HIGH_W-1:0] base_high [LOCAL_PORTS];
  logic                   resume;
  logic [255:0]           overlay_data;

  logic                   p1_valid;
  logic                   p2_valid;
  logic                   p2_sequence_only;
  logic                   p2_last;
  logic [PASSES-1:0]      p2_pass;
  logic [LOCAL_PORTS-1:0] p2_members;
  logic [HDR_W-1:0]       p2_hdr;
  logic [PTR_W-1:0]       p2_ptr;
  logic [255:0]           p2_word;

  logic                   p3_valid;
  logic                   p3_active;
  logic [LOCAL_PORTS-1:0] p3_touch;
  logic [LOCAL_PORTS-1:0] p3_copy;
  logic [LOCAL_PORTS-1:0] p3_parity_error;
  logic [SEQ_W-1:0]       p3_sequence;
  logic [4:0]             p3_ingress;
  logic [SLOT_W-1:0]      p3_slot;
  logic [COPY_W-1:0]      port_copy [LOCAL_PORTS];

  logic [LOCAL_PORTS-1:0] accept;
  logic [LOCAL_PORTS-1:0] order_drop;
  logic [LOCAL_PORTS-1:0] queue_low_space;
  logic [LOCAL_PORTS-1:0] queue_empty;
  logic [LOCAL_PORTS-1:0] queue_parity_error;
  logic [767:0]           queue_data;
  logic [LOCAL_PORTS-1:0] stray;
  logic                   slots_empty;

  logic [1:0]             bist_state;
  logic                   bist_running;
  logic                   bist_clear;
  logic                   pattern_load;
  logic                   pattern_bit;
  logic                   bist_read;
  logic                   bist_write;
  logic [5:0]             bist_address;
  logic                   bist_bit;
  logic                   quiet;

  // CLOCK AND RESET
  clock_mux u_clock_mux (
    .clk_functional (clk),
    .clk_test       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (clk_root)
  );

  reset_synchronizer u_reset_sync (
    .clk         (clk_root),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  assign reset = !reset_n;

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // P0 INPUT FIFO
  mcx_input_fifo #(.WIDTH(ENTRY_W)) u_fifo (
    .clk        (clk_root),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (bc_valid && !reset),
    .push_data  ({bc_sequence_only, bc_group, bc_ptr, bc_hdr}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .count      (fifo_count)
  );

  // P1 AND P2 OVERLAY READ
  mcx_overlay_stage u_overlay (
    .clk                (clk_root),
    .reset              (reset),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_sequence_only (head_data[ENTRY_W-1]),
    .head_group         (head_data[ENTRY_W-2 -: GROUP_W]),
    .head_hdr           (head_data[HDR_W-1:0]),
    .head_ptr           (head_data[HDR_W +: PTR_W]),
    .pop                (pop),
    .config_request     (config_request),
    .config_write       (config_write),
    .config_group       (config_group),
    .staging            (staging),
    .config_grant       (config_grant),
    .bist_running       (bist_running),
    .bist_clear         (bist_clear),
    .bist_read          (bist_read),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_bit           (bist_bit),
    .ram_data           (overlay_data),
    .p1_valid           (p1_valid),
    .p2_valid           (p2_valid),
    .p2_sequence_only   (p2_sequence_only),
    .p2_last            (p2_last),
    .p2_pass            (p2_pass),
    .p2_members         (p2_members),
    .p2_hdr             (p2_hdr),
    .p2_ptr             (p2_ptr),
    .p2_word            (p2_word)
  );

  // P3 LANES
  mcx_lanes u_lanes (
    .clk              (clk_root),
    .reset            (reset),
    .scan_en          (scan_en),
    .p2_valid         (p2_valid),
    .p2_sequence_only (p2_sequence_only),
    .p2_last          (p2_last),
    .p2_pass          (p2_pass),
    .p2_members       (p2_members),
    .p2_hdr           (p2_hdr),
    .p2_ptr           (p2_ptr),
    .p2_word          (p2_word),
    .base_high        (base_high),
    .p3_valid         (p3_valid),
    .p3_active        (p3_active),
    .p3_touch         (p3_touch),
    .p3_copy          (p3_copy),
    .p3_parity_error  (p3_parity_error),
    .p3_sequence      (p3_sequence),
    .p3_ingress       (p3_ingress),
    .p3_slot          (p3_slot),
    .port_copy        (port_copy)
  );

  // P4 AND P5 PER PORT
  for (genvar k = 0; k < LOCAL_PORTS; k++) begin : gen_port
    mcx_order_table u_order (
      .clk             (clk_root),
      .reset           (reset),
      .scan_en         (scan_en),
      .touch           (p3_touch[k]),
      .copy            (p3_copy[k]),
      .sequence_number (p3_sequence),
      .ingress         (p3_ingress),
      .accept          (accept[k]),
      .drop            (order_drop[k])
    );

    mcx_port_queue u_queue (
      .clk           (clk_root),
      .reset         (reset),
      .scan_en       (scan_en),
      .load          (p3_copy[k]),
      .accept        (accept[k]),
      .copy_data     (port_copy[k]),
      .bist_clear    (bist_clear),
      .bist_block    (bist_state[1]),
      .pattern_load  (pattern_load),
      .pattern_bit   (pattern_bit),
      .bist_read     (bist_read),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_bit      (bist_bit),
      .ram_data      (queue_data[192*k +: 192]),
      .eg_valid      (eg_valid[k]),
      .eg_ready      (eg_ready[k]),
      .eg_data       (eg_data[COPY_W*k +: COPY_W]),
      .low_space     (queue_low_space[k]),
      .empty         (queue_empty[k]),
      .parity_error  (queue_parity_error[k])
    );
  end

  // SLOTS AND DONE
  mcx_slot_tracker u_slots (
    .clk        (clk_root),
    .reset      (reset),
    .scan_en    (scan_en),
    .accept     (accept),
    .activate   (p3_valid && p3_active),
    .slot       (p3_slot),
    .rel_valid  (rel_valid),
    .rel_slot   (rel_slot),
    .stray      (stray),
    .done_valid (done_valid),
    .done_slot  (done_slot),
    .empty      (slots_empty)
  );

  // CONFIGURATION
  mcx_config_regs u_config (
    .clk                (clk_root),
    .reset              (reset),
    .scan_en            (scan_en),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .ram_request        (config_request),
    .ram_write          (config_write),
    .ram_group          (config_group),
    .ram_grant          (config_grant),
    .ram_data           (overlay_data),
    .staging            (staging),
    .base_high          (base_high),
    .bist_state         (bist_state),
    .bist_fail          (bist_fail),
    .bc_hold            (bc_hold),
    .resume             (resume),
    .order_drop         (order_drop),
    .field_parity_error (p3_parity_error),
    .queue_parity_error (queue_parity_error),
    .stray_release      (stray),
    .err                (err)
  );

  // BIST
  mcx_bist u_bist (
    .clk             (clk_root),
    .reset           (reset),
    .bist_start      (bist_start),
    .quiet           (quiet),
    .resume          (resume),
    .overlay_data    (overlay_data),
    .queue_data      (queue_data),
    .state           (bist_state),
    .running         (bist_running),
    .clear           (bist_clear),
    .pattern_load    (pattern_load),
    .pattern_bit     (pattern_bit),
    .request_read    (bist_read),
    .request_write   (bist_write),
    .request_address (bist_address),
    .request_bit     (bist_bit),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // HOLD
  mcx_hold u_hold (
    .clk             (clk_root),
    .reset           (reset),
    .fifo_count      (fifo_count),
    .queue_low_space (queue_low_space),
    .bist_state      (bist_state),
    .pipeline_busy   (p1_valid || p2_valid || p3_valid),
    .queue_empty     (queue_empty),
    .slots_empty     (slots_empty),
    .bc_hold         (bc_hold),
    .quiet           (quiet)
  );

endmodule
