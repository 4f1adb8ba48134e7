// Expansion lanes: parity check, address window and requester ID rewrite, P3 registers.
module mcx_lanes
  import mcx_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   p2_valid,
  input  logic                   p2_sequence_only,
  input  logic                   p2_last,
  input  logic [PASSES-1:0]      p2_pass,
  input  logic [LOCAL_PORTS-1:0] p2_members,
  input  logic [HDR_W-1:0]       p2_hdr,
  input  logic [PTR_W-1:0]       p2_ptr,
  input  logic [255:0]           p2_word,
  input  logic [BASE_HIGH_W-1:0] base_high [LOCAL_PORTS],

  output logic                   p3_valid,
  output logic                   p3_active,
  output logic [LOCAL_PORTS-1:0] p3_touch,
  output logic [LOCAL_PORTS-1:0] p3_copy,
  output logic [LOCAL_PORTS-1:0] p3_parity_error,
  output logic [SEQ_W-1:0]       p3_sequence,
  output logic [4:0]             p3_ingress,
  output logic [SLOT_W-1:0]      p3_slot,
  output logic [COPY_W-1:0]      port_copy [LOCAL_PORTS]
);

  logic [LOCAL_PORTS-1:0] parity_fail;
  logic [LOCAL_PORTS-1:0] field_member;
  logic [LOCAL_PORTS-1:0] touch;
  logic [LOCAL_PORTS-1:0] serve;
  logic [63:0]            lane_field [LANES];
  logic [BASE_HIGH_W-1:0] lane_base_high [LANES];
  logic [61:0]            lane_address [LANES];
  logic                   lane_clk;
  logic                   p3_valid_q;
  logic                   p3_active_q;
  logic [LOCAL_PORTS-1:0] p3_touch_q;
  logic [LOCAL_PORTS-1:0] p3_copy_q;
  logic [LOCAL_PORTS-1:0] p3_parity_error_q;
  logic [HDR_W-1:HDR_RID_MSB+1] p3_common_q;
  logic [PTR_W-1:0]       p3_ptr_q;
  logic [61:0]            p3_address_q [LANES];
  logic [15:0]            p3_rid_q [LANES];

  // FIELD CHECK
  for (genvar k = 0; k < LOCAL_PORTS; k++) begin : gen_field
    assign parity_fail[k] = ^p2_word[64*k +: 64];
    assign field_member[k] = p2_word[64*k + OVL_MEMBER] && !parity_fail[k];
  end

  // LANE ASSIGNMENT
  if (LANES < LOCAL_PORTS) begin : gen_shared_lanes
    localparam int LANE_W = $clog2(LANES);

    logic [LANES-1:0]       lane_select [LOCAL_PORTS];
    logic [LANE_W-1:0]      port_lane [LOCAL_PORTS];
    logic [LANE_W-1:0]      p3_lane_q [LOCAL_PORTS];

    // The k-th member of the pass goes to lane k, counting members in port order.
    for (genvar k = 0; k < LOCAL_PORTS; k++) begin : gen_rank
      logic [2:0] rank;
      logic [2:0] first;

      always_comb begin
        rank = '0;
        for (int m = 0; m < k; m++) begin
          rank = rank + 3'(p2_members[m]);
        end
      end

      assign first = 3'(LANES * 32'(p2_pass));
      assign serve[k] = p2_members[k] && (rank >= first) && (rank < first + 3'(LANES));
      assign port_lane[k] = LANE_W'(rank - first);
      assign touch[k] = serve[k] || (!p2_members[k] && p2_last);

      for (genvar j = 0; j < LANES; j++) begin : gen_select
        assign lane_select[k][j] = serve[k] && (port_lane[k] == LANE_W'(j));
      end
    end

    always_comb begin
      for (int j = 0; j < LANES; j++) begin
        lane_field[j] = '0;
        lane_base_high[j] = '0;
        for (int k = 0; k < LOCAL_PORTS; k++) begin
          lane_field[j] = lane_field[j] | ({64{lane_select[k][j]}} & p2_word[64*k +: 64]);
          lane_base_high[j] = lane_base_high[j] | ({BASE_HIGH_W{lane_select[k][j]}} & base_high[k]);
        end
      end
    end

    always_ff @(posedge lane_clk) begin
      for (int k = 0; k < LOCAL_PORTS; k++) begin
        p3_lane_q[k] <= port_lane[k];
      end
    end

    for (genvar k = 0; k < LOCAL_PORTS; k++) begin : gen_port_copy
      assign port_copy[k] = {p3_ptr_q, p3_common_q, p3_rid_q[p3_lane_q[k]], p3_address_q[p3_lane_q[k]]};
    end
  end else begin : gen_port_lanes
    for (genvar k = 0; k < LOCAL_PORTS; k++) begin : gen_port
      assign serve[k] = 1'b1;
      assign touch[k] = 1'b1;
      assign lane_field[k] = p2_word[64*k +: 64];
      assign lane_base_high[k] = base_high[k];
      assign port_copy[k] = {p3_ptr_q, p3_common_q, p3_rid_q[k], p3_address_q[k]};
    end
  end

  // REWRITE
  // Byte address bit b takes the base from the overlay size up, so word bit i is byte bit i + 2.
  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    logic [5:0]  size;
    logic [63:2] base;

    assign size = lane_field[j][OVL_SIZE_MSB:OVL_SIZE_LSB];
    assign base = {lane_base_high[j], lane_field[j][OVL_BASE_MSB:OVL_BASE_LSB], 4'b0000};

    for (genvar i = 0; i < 61; i++) begin : gen_bit
      assign lane_address[j][i] = (6'(i + 2) >= size) ? base[i + 2] : p2_hdr[HDR_ADDR_LSB + i];
    end

    assign lane_address[j][61] = base[63];
  end

  // P3
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (p2_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    p3_common_q <= p2_hdr[HDR_W-1:HDR_RID_MSB+1];
    p3_ptr_q <= p2_ptr;
    for (int j = 0; j < LANES; j++) begin
      p3_address_q[j] <= lane_address[j];
      p3_rid_q[j] <= lane_field[j][OVL_RID_MSB:OVL_RID_LSB];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p3_valid_q <= 1'b0;
      p3_active_q <= 1'b0;
      p3_touch_q <= '0;
      p3_copy_q <= '0;
      p3_parity_error_q <= '0;
    end else begin
      p3_valid_q <= p2_valid;
      p3_active_q <= p2_valid && !p2_sequence_only && p2_last;
      p3_touch_q <= {LOCAL_PORTS{p2_valid}} & touch;
      p3_copy_q <= {LOCAL_PORTS{p2_valid && !p2_sequence_only}} & serve & field_member;
      p3_parity_error_q <= {LOCAL_PORTS{p2_valid && !p2_sequence_only}} & touch & parity_fail;
    end
  end

  assign p3_valid = p3_valid_q;
  assign p3_active = p3_active_q;
  assign p3_touch = p3_touch_q;
  assign p3_copy = p3_copy_q;
  assign p3_parity_error = p3_parity_error_q;
  assign p3_sequence = p3_common_q[HDR_SEQ_MSB:HDR_SEQ_LSB];
  assign p3_ingress = p3_common_q[HDR_INGRESS_MSB:HDR_INGRESS_LSB];
  assign p3_slot = p3_ptr_q[SLOT_W-1:0];

endmodule
