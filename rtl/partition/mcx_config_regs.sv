// Partition register block: spine requests, overlay staging and commands, BASE_HIGH and error counters.
module mcx_config_regs
  import mcx_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   cfg_valid,
  input  logic                   cfg_write,
  input  logic [CFG_ADDR_W-1:0]  cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,

  // overlay RAM
  output logic                   ram_request,
  output logic                   ram_write,
  output logic [GROUP_W-1:0]     ram_group,
  input  logic                   ram_grant,
  input  logic [255:0]           ram_data,
  output logic [255:0]           staging,
  output logic [BASE_HIGH_W-1:0] base_high [LOCAL_PORTS],

  // status and control
  input  logic [1:0]             bist_state,
  input  logic                   bist_fail,
  input  logic                   bc_hold,
  output logic                   resume,

  // error events
  input  logic [LOCAL_PORTS-1:0] order_drop,
  input  logic [LOCAL_PORTS-1:0] field_parity_error,
  input  logic [LOCAL_PORTS-1:0] queue_parity_error,
  input  logic [LOCAL_PORTS-1:0] stray_release,
  output logic                   err
);

  logic                   busy_q;
  logic                   write_q;
  logic [CFG_ADDR_W-1:0]  address_q;
  logic [31:0]            data_q;
  logic                   request_clk;
  logic                   command;
  logic                   read_back_q;
  logic                   answer;
  logic                   register_write;
  logic                   register_read;
  logic [GROUP_W-1:0]     command_group_q;
  logic                   command_write_q;
  logic [255:0]           staging_q;
  logic [BASE_HIGH_W-1:0] base_high_q [LOCAL_PORTS];
  logic [31:0]            read_data;
  logic                   ack_q;
  logic [31:0]            rdata_q;
  logic [15:0]            events_q;
  logic                   err_q;
  logic [COUNTER_W-1:0]   order_drops;
  logic [COUNTER_W-1:0]   parity_errors;
  logic [COUNTER_W-1:0]   stray_releases;

  // REQUEST
  // A request is a one-cycle cfg_valid. It is held here until its answer, which for an overlay command
  // waits for the RAM.
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_q <= cfg_write;
    address_q <= cfg_addr;
    data_q <= cfg_wdata;
  end

  assign command = busy_q && write_q && (address_q == CFG_ADDR_W'(REG_OVERLAY_CMD));
  assign ram_request = command && !read_back_q;
  assign ram_write = data_q[8];
  assign ram_group = data_q[GROUP_W-1:0];

  // A RAM read answers one cycle after its grant, when the word is taken into the staging register.
  assign answer = busy_q && (command ? ((ram_grant && ram_write) || read_back_q) : 1'b1);
  assign register_write = answer && write_q;
  assign register_read = answer && !write_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      read_back_q <= 1'b0;
    end else begin
      busy_q <= (busy_q && !answer) || cfg_valid;
      read_back_q <= ram_grant && !ram_write;
    end
  end

  // OVERLAY COMMAND AND STAGING
  always_ff @(posedge clk) begin
    if (reset) begin
      command_group_q <= '0;
      command_write_q <= 1'b0;
    end else if (register_write && address_q == CFG_ADDR_W'(REG_OVERLAY_CMD)) begin
      command_group_q <= data_q[GROUP_W-1:0];
      command_write_q <= data_q[8];
    end
  end

  for (genvar w = 0; w < 8; w++) begin : gen_stage
    logic stage_load;
    logic stage_clk;

    assign stage_load = read_back_q || (register_write && address_q == CFG_ADDR_W'(REG_STAGE0 + w));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    logic [31:0] word_q;

    always_ff @(posedge stage_clk) begin
      word_q <= read_back_q ? ram_data[32*w +: 32] : data_q;
    end

    assign staging_q[32*w +: 32] = word_q;
  end

  assign staging = staging_q;

  // BASE_HIGH
  for (genvar k = 0; k < LOCAL_PORTS; k++) begin : gen_base_high
    logic base_load;
    logic base_clk;

    assign base_load = reset || (register_write && address_q == CFG_ADDR_W'(REG_BASE_HIGH0 + k));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (base_load),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    logic [BASE_HIGH_W-1:0] value_q;

    always_ff @(posedge base_clk) begin
      if (reset) begin
        value_q <= '0;
      end else begin
        value_q <= data_q[BASE_HIGH_W-1:0];
      end
    end

    assign base_high_q[k] = value_q;

    assign base_high[k] = base_high_q[k];
  end

  assign resume = register_write && (address_q == CFG_ADDR_W'(REG_PART_CONTROL)) && data_q[0];

  // ERROR COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      events_q <= '0;
      err_q <= 1'b0;
    end else begin
      events_q <= {stray_release, queue_parity_error, field_parity_error, order_drop};
      err_q <= |events_q;
    end
  end

  mcx_event_counter #(.EVENTS(4)) u_order_drops (
    .clk    (clk),
    .reset  (reset),
    .events (events_q[3:0]),
    .clear  (register_read && address_q == CFG_ADDR_W'(REG_ORDER_DROPS)),
    .count  (order_drops)
  );

  mcx_event_counter #(.EVENTS(8)) u_parity_errors (
    .clk    (clk),
    .reset  (reset),
    .events (events_q[11:4]),
    .clear  (register_read && address_q == CFG_ADDR_W'(REG_PARITY_ERRORS)),
    .count  (parity_errors)
  );

  mcx_event_counter #(.EVENTS(4)) u_stray_releases (
    .clk    (clk),
    .reset  (reset),
    .events (events_q[15:12]),
    .clear  (register_read && address_q == CFG_ADDR_W'(REG_STRAY_RELEASES)),
    .count  (stray_releases)
  );

  assign err = err_q;

  // READ DATA
  always_comb begin
    read_data = '0;
    case (address_q)
      CFG_ADDR_W'(REG_STAGE0 + 0): read_data = staging_q[31:0];
      CFG_ADDR_W'(REG_STAGE0 + 1): read_data = staging_q[63:32];
      CFG_ADDR_W'(REG_STAGE0 + 2): read_data = staging_q[95:64];
      CFG_ADDR_W'(REG_STAGE0 + 3): read_data = staging_q[127:96];
      CFG_ADDR_W'(REG_STAGE0 + 4): read_data = staging_q[159:128];
      CFG_ADDR_W'(REG_STAGE0 + 5): read_data = staging_q[191:160];
      CFG_ADDR_W'(REG_STAGE0 + 6): read_data = staging_q[223:192];
      CFG_ADDR_W'(REG_STAGE0 + 7): read_data = staging_q[255:224];
      CFG_ADDR_W'(REG_OVERLAY_CMD): read_data = {23'b0, command_write_q, 2'b0, command_group_q};
      CFG_ADDR_W'(REG_PART_STATUS): read_data = {28'b0, bc_hold, bist_fail, bist_state};
      CFG_ADDR_W'(REG_BASE_HIGH0 + 0): read_data = 32'(base_high_q[0]);
      CFG_ADDR_W'(REG_BASE_HIGH0 + 1): read_data = 32'(base_high_q[1]);
      CFG_ADDR_W'(REG_BASE_HIGH0 + 2): read_data = 32'(base_high_q[2]);
      CFG_ADDR_W'(REG_BASE_HIGH0 + 3): read_data = 32'(base_high_q[3]);
      CFG_ADDR_W'(REG_ORDER_DROPS): read_data = 32'(order_drops);
      CFG_ADDR_W'(REG_PARITY_ERRORS): read_data = 32'(parity_errors);
      CFG_ADDR_W'(REG_STRAY_RELEASES): read_data = 32'(stray_releases);
      default: read_data = '0;
    endcase
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= answer;
      rdata_q <= register_read ? read_data : 32'b0;
    end
  end

  assign cfg_ack = ack_q;
  assign cfg_rdata = rdata_q;

endmodule
