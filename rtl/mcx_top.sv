// Top of donaghadee-mcx: ingress, window match, slot accounting, configuration, TAP and eight partitions.
module mcx_top
  import mcx_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // INGRESS AND SLOT FREE
  input  logic                             in_valid,
  output logic                             in_ready,
  input  logic [HDR_W-1:0]                 in_hdr,
  input  logic [PTR_W-1:0]                 in_ptr,
  output logic                             free_valid,
  output logic [SLOT_W-1:0]                free_slot,

  // AHB-LITE
  input  logic                             ahb_hsel,
  input  logic                             ahb_hwrite,
  input  logic                             ahb_hready,
  input  logic [31:0]                      ahb_haddr,
  input  logic [1:0]                       ahb_htrans,
  input  logic [2:0]                       ahb_hsize,
  input  logic [2:0]                       ahb_hburst,
  input  logic [3:0]                       ahb_hprot,
  input  logic [31:0]                      ahb_hwdata,
  output logic [31:0]                      ahb_hrdata,
  output logic                             ahb_hreadyout,
  output logic                             ahb_hresp,
  output logic                             irq,

  // EGRESS AND RELEASE
  output logic [PARTITIONS*LOCAL_PORTS-1:0]        eg_valid,
  input  logic [PARTITIONS*LOCAL_PORTS-1:0]        eg_ready,
  output logic [PARTITIONS*LOCAL_PORTS*COPY_W-1:0] eg_data,
  input  logic [PARTITIONS*LOCAL_PORTS-1:0]        rel_valid,
  input  logic [PARTITIONS*LOCAL_PORTS*SLOT_W-1:0] rel_slot,

  // TEST
  input  logic                             test_mode,
  input  logic                             scan_en,
  input  logic                             scan_clk0,
  input  logic                             scan_clk1,
  input  logic                             scan_clk2,
  input  logic                             scan_clk3,
  input  logic [35:0]                      scan_in,
  output logic [35:0]                      scan_out,
  input  logic                             tck,
  input  logic                             tms,
  input  logic                             tdi,
  input  logic                             trst_n,
  output logic                             tdo
);

  localparam int PORT_DATA_W = LOCAL_PORTS * COPY_W;
  localparam int PORT_SLOT_W = LOCAL_PORTS * SLOT_W;

  // CLOCK AND RESET
  logic fabric_clk;
  logic reset_n;
  logic reset;

  clock_mux u_clock_mux (
    .clk_functional (clk),
    .clk_test       (scan_clk0),
    .select_test    (test_mode),
    .clk_out        (fabric_clk)
  );

  reset_synchronizer u_reset_sync (
    .clk         (fabric_clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  assign reset = ~reset_n;

  // INGRESS (T0)
  logic             head_valid;
  logic [HDR_W-1:0] head_hdr;
  logic [PTR_W-1:0] head_ptr;
  logic             t1_advance;

  mcx_ingress u_ingress (
    .clk        (fabric_clk),
    .reset      (reset),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_hdr     (in_hdr),
    .in_ptr     (in_ptr),
    .head_valid (head_valid),
    .head_hdr   (head_hdr),
    .head_ptr   (head_ptr),
    .head_pop   (head_valid & t1_advance)
  );

  // WINDOW MATCH (T1)
  logic [61:0]        window_base;
  logic [5:0]         index_position;
  logic [6:0]         group_count;
  logic               window_enable;
  logic               window_written;
  logic               t1_valid;
  logic [HDR_W-1:0]   t1_hdr;
  logic [PTR_W-1:0]   t1_ptr;
  logic [GROUP_W-1:0] t1_group;
  logic               t1_in_window;

  mcx_window u_window (
    .clk            (fabric_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .window_base    (window_base),
    .index_position (index_position),
    .group_count    (group_count),
    .window_enable  (window_enable),
    .window_written (window_written),
    .head_valid     (head_valid),
    .head_hdr       (head_hdr),
    .head_ptr       (head_ptr),
    .t1_advance     (t1_advance),
    .t1_valid       (t1_valid),
    .t1_hdr         (t1_hdr),
    .t1_ptr         (t1_ptr),
    .t1_group       (t1_group),
    .t1_in_window   (t1_in_window)
  );

  // LAUNCH (T2)
  logic [GROUPS-1:0]     group_enable;
  logic [SLOTS-1:0]      slot_busy;
  logic [PARTITIONS-1:0] hold_return;
  logic                  launch_set;
  logic                  launch_free;
  logic [SLOT_W-1:0]     launch_slot;
  logic                  launch_valid;
  logic                  launch_sequence_only;
  logic [GROUP_W-1:0]    launch_group;
  logic [HDR_W-1:0]      launch_hdr;
  logic [PTR_W-1:0]      launch_ptr;
  logic [PARTITIONS-1:0] hold;
  logic                  slot_wait;

  mcx_launch u_launch (
    .clk                  (fabric_clk),
    .reset                (reset),
    .t1_valid             (t1_valid),
    .t1_hdr               (t1_hdr),
    .t1_ptr               (t1_ptr),
    .t1_group             (t1_group),
    .t1_in_window         (t1_in_window),
    .group_enable         (group_enable),
    .slot_busy            (slot_busy),
    .hold_return          (hold_return),
    .t1_advance           (t1_advance),
    .launch_set           (launch_set),
    .launch_free          (launch_free),
    .launch_slot          (launch_slot),
    .launch_valid         (launch_valid),
    .launch_sequence_only (launch_sequence_only),
    .launch_group         (launch_group),
    .launch_hdr           (launch_hdr),
    .launch_ptr           (launch_ptr),
    .hold                 (hold),
    .slot_wait            (slot_wait)
  );

  // SLOT ACCOUNTING
  logic [PARTITIONS-1:0]             done_valid;
  logic [PARTITIONS-1:0][SLOT_W-1:0] done_slot;
  logic [PARTITIONS-1:0]             stray;

  mcx_slots u_slots (
    .clk         (fabric_clk),
    .reset       (reset),
    .scan_en     (scan_en),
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

  // CONFIGURATION
  logic                  register_write;
  logic [3:0]            register_index;
  logic [31:0]           register_rdata;
  logic [PARTITIONS-1:0] request_valid;
  logic                  request_write;
  logic [CFG_ADDR_W-1:0] request_addr;
  logic [31:0]           request_wdata;
  logic                  answer_valid;
  logic [31:0]           answer_rdata;
  logic [PARTITIONS-1:0] part_error;
  logic [PARTITIONS-1:0] bist_done;
  logic [PARTITIONS-1:0] bist_fail;
  logic                  bist_aborted;
  logic                  bist_aborted_event;

  mcx_ahb_slave u_ahb_slave (
    .clk            (fabric_clk),
    .reset          (reset),
    .ahb_hsel       (ahb_hsel),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hready     (ahb_hready),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .register_write (register_write),
    .register_index (register_index),
    .register_rdata (register_rdata),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .answer_valid   (answer_valid),
    .answer_rdata   (answer_rdata)
  );

  mcx_registers u_registers (
    .clk            (fabric_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .write          (register_write),
    .index          (register_index),
    .wdata          (ahb_hwdata),
    .rdata          (register_rdata),
    .window_base    (window_base),
    .index_position (index_position),
    .group_count    (group_count),
    .window_enable  (window_enable),
    .window_written (window_written),
    .group_enable   (group_enable),
    .dropped        (launch_valid & launch_sequence_only),
    .stray          (stray),
    .part_error     (part_error),
    .bist_aborted   (bist_aborted_event),
    .hold           (hold),
    .slot_wait      (slot_wait),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .irq            (irq)
  );

  // TAP AND BIST REQUEST
  logic bist_request;
  logic bist_acknowledge;
  logic bist_start_pulse;

  mcx_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .request     (bist_request),
    .acknowledge (bist_acknowledge),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .aborted     (bist_aborted)
  );

  mcx_bist_request u_bist_request (
    .clk           (fabric_clk),
    .reset         (reset),
    .request       (bist_request),
    .acknowledge   (bist_acknowledge),
    .bist_start    (bist_start_pulse),
    .aborted       (bist_aborted),
    .aborted_event (bist_aborted_event)
  );

  // SPINE (T3)
  logic                                 bc_valid;
  logic                                 bc_sequence_only;
  logic [GROUP_W-1:0]                   bc_group;
  logic [HDR_W-1:0]                     bc_hdr;
  logic [PTR_W-1:0]                     bc_ptr;
  logic [PARTITIONS-1:0]                cfg_valid;
  logic                                 cfg_write;
  logic [CFG_ADDR_W-1:0]                cfg_addr;
  logic [31:0]                          cfg_wdata;
  logic                                 bist_start;
  logic [PARTITIONS-1:0]                part_hold;
  logic [PARTITIONS-1:0]                part_done_valid;
  logic [PARTITIONS-1:0][SLOT_W-1:0]    part_done_slot;
  logic [PARTITIONS-1:0]                part_cfg_ack;
  logic [PARTITIONS-1:0][31:0]          part_cfg_rdata;
  logic [PARTITIONS-1:0]                part_bist_done;
  logic [PARTITIONS-1:0]                part_bist_fail;
  logic [PARTITIONS-1:0]                part_err;

  mcx_spine u_spine (
    .clk                  (fabric_clk),
    .reset                (reset),
    .launch_valid         (launch_valid),
    .launch_sequence_only (launch_sequence_only),
    .launch_group         (launch_group),
    .launch_hdr           (launch_hdr),
    .launch_ptr           (launch_ptr),
    .request_valid        (request_valid),
    .request_write        (request_write),
    .request_addr         (request_addr),
    .request_wdata        (request_wdata),
    .bist_request         (bist_start_pulse),
    .hold_return          (hold_return),
    .done_valid           (done_valid),
    .done_slot            (done_slot),
    .answer_valid         (answer_valid),
    .answer_rdata         (answer_rdata),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .part_error           (part_error),
    .bc_valid             (bc_valid),
    .bc_sequence_only     (bc_sequence_only),
    .bc_group             (bc_group),
    .bc_hdr               (bc_hdr),
    .bc_ptr               (bc_ptr),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .bist_start           (bist_start),
    .part_hold            (part_hold),
    .part_done_valid      (part_done_valid),
    .part_done_slot       (part_done_slot),
    .part_cfg_ack         (part_cfg_ack),
    .part_cfg_rdata       (part_cfg_rdata),
    .part_bist_done       (part_bist_done),
    .part_bist_fail       (part_bist_fail),
    .part_err             (part_err)
  );

  // SCAN
  // Chains 0 to 3 are stitched in the layout. Chains 4+8j to 11+8j run through partition j and then j+4.
  logic [3:0][7:0] scan_link;

  assign scan_out[3:0] = '0;

  // PARTITIONS
  // Partitions p and p+4 share shift phase p. Egress and release pass through without a register.
  mcx_partition u_partition0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_clk         (scan_clk0),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:4]),
    .scan_out         (scan_link[0]),
    .bc_valid         (bc_valid),
    .bc_sequence_only (bc_sequence_only),
    .bc_group         (bc_group),
    .bc_hdr           (bc_hdr),
    .bc_ptr           (bc_ptr),
    .bc_hold          (part_hold[0]),
    .done_valid       (part_done_valid[0]),
    .done_slot        (part_done_slot[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (part_cfg_ack[0]),
    .cfg_rdata        (part_cfg_rdata[0]),
    .bist_start       (bist_start),
    .bist_done        (part_bist_done[0]),
    .bist_fail        (part_bist_fail[0]),
    .err              (part_err[0]),
    .eg_valid         (eg_valid[0*LOCAL_PORTS +: LOCAL_PORTS]),
    .eg_ready         (eg_ready[0*LOCAL_PORTS +: LOCAL_PORTS]),
    .eg_data          (eg_data[0*PORT_DATA_W +: PORT_DATA_W]),
    .rel_valid        (rel_valid[0*LOCAL_PORTS +: LOCAL_PORTS]),
    .rel_slot         (rel_slot[0*PORT_SLOT_W +: PORT_SLOT_W])
  );

  mcx_partition u_partition1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_clk         (scan_clk1),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:12]),
    .scan_out         (scan_link[1]),
    .bc_valid         (bc_valid),
    .bc_sequence_only (bc_sequence_only),
    .bc_group         (bc_group),
    .bc_hdr           (bc_hdr),
    .bc_ptr           (bc_ptr),
    .bc_hold          (part_hold[1]),
    .done_valid       (part_done_valid[1]),
    .done_slot        (part_done_slot[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (part_cfg_ack[1]),
    .cfg_rdata        (part_cfg_rdata[1]),
    .bist_start       (bist_start),
    .bist_done        (part_bist_done[1]),
    .bist_fail        (part_bist_fail[1]),
    .err              (part_err[1]),
    .eg_valid         (eg_valid[1*LOCAL_PORTS +: LOCAL_PORTS]),
    .eg_ready         (eg_ready[1*LOCAL_PORTS +: LOCAL_PORTS]),
    .eg_data          (eg_data[1*PORT_DATA_W +: PORT_DATA_W]),
    .rel_valid        (rel_valid[1*LOCAL_PORTS +: LOCAL_PORTS]),
    .rel_slot         (rel_slot[1*PORT_SLOT_W +: PORT_SLOT_W])
  );

  mcx_partition u_partition2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_clk         (scan_clk2),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:20]),
    .scan_out         (scan_link[2]),
    .bc_valid         (bc_valid),
    .bc_sequence_only (bc_sequence_only),
    .bc_group         (bc_group),
    .bc_hdr           (bc_hdr),
    .bc_ptr           (bc_ptr),
    .bc_hold          (part_hold[2]),
    .done_valid       (part_done_valid[2]),
    .done_slot        (part_done_slot[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (part_cfg_ack[2]),
    .cfg_rdata        (part_cfg_rdata[2]),
    .bist_start       (bist_start),
    .bist_done        (part_bist_done[2]),
    .bist_fail        (part_bist_fail[2]),
    .err              (part_err[2]),
    .eg_valid         (eg_valid[2*LOCAL_PORTS +: LOCAL_PORTS]),
    .eg_ready         (eg_ready[2*LOCAL_PORTS +: LOCAL_PORTS]),
    .eg_data          (eg_data[2*PORT_DATA_W +: PORT_DATA_W]),
    .rel_valid        (rel_valid[2*LOCAL_PORTS +: LOCAL_PORTS]),
    .rel_slot         (rel_slot[2*PORT_SLOT_W +: PORT_SLOT_W])
  );

  mcx_partition u_partition3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_clk         (scan_clk3),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[35:28]),
    .scan_out         (scan_link[3]),
    .bc_valid         (bc_valid),
    .bc_sequence_only (bc_sequence_only),
    .bc_group         (bc_group),
    .bc_hdr           (bc_hdr),
    .bc_ptr           (bc_ptr),
    .bc_hold          (part_hold[3]),
    .done_valid       (part_done_valid[3]),
    .done_slot        (part_done_slot[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (part_cfg_ack[3]),
    .cfg_rdata        (part_cfg_rdata[3]),
    .bist_start       (bist_start),
    .bist_done        (part_bist_done[3]),
    .bist_fail        (part_bist_fail[3]),
    .err              (part_err[3]),
    .eg_valid         (eg_valid[3*LOCAL_PORTS +: LOCAL_PORTS]),
    .eg_ready         (eg_ready[3*LOCAL_PORTS +: LOCAL_PORTS]),
    .eg_data          (eg_data[3*PORT_DATA_W +: PORT_DATA_W]),
    .rel_valid        (rel_valid[3*LOCAL_PORTS +: LOCAL_PORTS]),
    .rel_slot         (rel_slot[3*PORT_SLOT_W +: PORT_SLOT_W])
  );

  mcx_partition u_partition4 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_clk         (scan_clk0),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_link[0]),
    .scan_out         (scan_out[11:4]),
    .bc_valid         (bc_valid),
    .bc_sequence_only (bc_sequence_only),
    .bc_group         (bc_group),
    .bc_hdr           (bc_hdr),
    .bc_ptr           (bc_ptr),
    .bc_hold          (part_hold[4]),
    .done_valid       (part_done_valid[4]),
    .done_slot        (part_done_slot[4]),
    .cfg_valid        (cfg_valid[4]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (part_cfg_ack[4]),
    .cfg_rdata        (part_cfg_rdata[4]),
    .bist_start       (bist_start),
    .bist_done        (part_bist_done[4]),
    .bist_fail        (part_bist_fail[4]),
    .err              (part_err[4]),
    .eg_valid         (eg_valid[4*LOCAL_PORTS +: LOCAL_PORTS]),
    .eg_ready         (eg_ready[4*LOCAL_PORTS +: LOCAL_PORTS]),
    .eg_data          (eg_data[4*PORT_DATA_W +: PORT_DATA_W]),
    .rel_valid        (rel_valid[4*LOCAL_PORTS +: LOCAL_PORTS]),
    .rel_slot         (rel_slot[4*PORT_SLOT_W +: PORT_SLOT_W])
  );

  mcx_partition u_partition5 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_clk         (scan_clk1),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_link[1]),
    .scan_out         (scan_out[19:12]),
    .bc_valid         (bc_valid),
    .bc_sequence_only (bc_sequence_only),
    .bc_group         (bc_group),
    .bc_hdr           (bc_hdr),
    .bc_ptr           (bc_ptr),
    .bc_hold          (part_hold[5]),
    .done_valid       (part_done_valid[5]),
    .done_slot        (part_done_slot[5]),
    .cfg_valid        (cfg_valid[5]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (part_cfg_ack[5]),
    .cfg_rdata        (part_cfg_rdata[5]),
    .bist_start       (bist_start),
    .bist_done        (part_bist_done[5]),
    .bist_fail        (part_bist_fail[5]),
    .err              (part_err[5]),
    .eg_valid         (eg_valid[5*LOCAL_PORTS +: LOCAL_PORTS]),
    .eg_ready         (eg_ready[5*LOCAL_PORTS +: LOCAL_PORTS]),
    .eg_data          (eg_data[5*PORT_DATA_W +: PORT_DATA_W]),
    .rel_valid        (rel_valid[5*LOCAL_PORTS +: LOCAL_PORTS]),
    .rel_slot         (rel_slot[5*PORT_SLOT_W +: PORT_SLOT_W])
  );

  mcx_partition u_partition6 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_clk         (scan_clk2),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_link[2]),
    .scan_out         (scan_out[27:20]),
    .bc_valid         (bc_valid),
    .bc_sequence_only (bc_sequence_only),
    .bc_group         (bc_group),
    .bc_hdr           (bc_hdr),
    .bc_ptr           (bc_ptr),
    .bc_hold          (part_hold[6]),
    .done_valid       (part_done_valid[6]),
    .done_slot        (part_done_slot[6]),
    .cfg_valid        (cfg_valid[6]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (part_cfg_ack[6]),
    .cfg_rdata        (part_cfg_rdata[6]),
    .bist_start       (bist_start),
    .bist_done        (part_bist_done[6]),
    .bist_fail        (part_bist_fail[6]),
    .err              (part_err[6]),
    .eg_valid         (eg_valid[6*LOCAL_PORTS +: LOCAL_PORTS]),
    .eg_ready         (eg_ready[6*LOCAL_PORTS +: LOCAL_PORTS]),
    .eg_data          (eg_data[6*PORT_DATA_W +: PORT_DATA_W]),
    .rel_valid        (rel_valid[6*LOCAL_PORTS +: LOCAL_PORTS]),
    .rel_slot         (rel_slot[6*PORT_SLOT_W +: PORT_SLOT_W])
  );

  mcx_partition u_partition7 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_clk         (scan_clk3),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_link[3]),
    .scan_out         (scan_out[35:28]),
    .bc_valid         (bc_valid),
    .bc_sequence_only (bc_sequence_only),
    .bc_group         (bc_group),
    .bc_hdr           (bc_hdr),
    .bc_ptr           (bc_ptr),
    .bc_hold          (part_hold[7]),
    .done_valid       (part_done_valid[7]),
    .done_slot        (part_done_slot[7]),
    .cfg_valid        (cfg_valid[7]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (part_cfg_ack[7]),
    .cfg_rdata        (part_cfg_rdata[7]),
    .bist_start       (bist_start),
    .bist_done        (part_bist_done[7]),
    .bist_fail        (part_bist_fail[7]),
    .err              (part_err[7]),
    .eg_valid         (eg_valid[7*LOCAL_PORTS +: LOCAL_PORTS]),
    .eg_ready         (eg_ready[7*LOCAL_PORTS +: LOCAL_PORTS]),
    .eg_data          (eg_data[7*PORT_DATA_W +: PORT_DATA_W]),
    .rel_valid        (rel_valid[7*LOCAL_PORTS +: LOCAL_PORTS]),
    .rel_slot         (rel_slot[7*PORT_SLOT_W +: PORT_SLOT_W])
  );

endmodule
