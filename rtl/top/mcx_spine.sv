// Spine register (T3) toward the partitions and the return registers from them.
module mcx_spine
  import mcx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,

  // HEAD SIDE
  input  logic                                 launch_valid,
  input  logic                                 launch_sequence_only,
  input  logic [GROUP_W-1:0]                   launch_group,
  input  logic [HDR_W-1:0]                     launch_hdr,
  input  logic [PTR_W-1:0]                     launch_ptr,
  input  logic [PARTITIONS-1:0]                request_valid,
  input  logic                                 request_write,
  input  logic [CFG_ADDR_W-1:0]                request_addr,
  input  logic [31:0]                          request_wdata,
  input  logic                                 bist_request,
  output logic [PARTITIONS-1:0]                hold_return,
  output logic [PARTITIONS-1:0]                done_valid,
  output logic [PARTITIONS-1:0][SLOT_W-1:0]    done_slot,
  output logic                                 answer_valid,
  output logic [31:0]                          answer_rdata,
  output logic [PARTITIONS-1:0]                bist_done,
  output logic [PARTITIONS-1:0]                bist_fail,
  output logic [PARTITIONS-1:0]                part_error,

  // PARTITION SIDE
  output logic                                 bc_valid,
  output logic                                 bc_sequence_only,
  output logic [GROUP_W-1:0]                   bc_group,
  output logic [HDR_W-1:0]                     bc_hdr,
  output logic [PTR_W-1:0]                     bc_ptr,
  output logic [PARTITIONS-1:0]                cfg_valid,
  output logic                                 cfg_write,
  output logic [CFG_ADDR_W-1:0]                cfg_addr,
  output logic [31:0]                          cfg_wdata,
  output logic                                 bist_start,
  input  logic [PARTITIONS-1:0]                part_hold,
  input  logic [PARTITIONS-1:0]                part_done_valid,
  input  logic [PARTITIONS-1:0][SLOT_W-1:0]    part_done_slot,
  input  logic [PARTITIONS-1:0]                part_cfg_ack,
  input  logic [PARTITIONS-1:0][31:0]          part_cfg_rdata,
  input  logic [PARTITIONS-1:0]                part_bist_done,
  input  logic [PARTITIONS-1:0]                part_bist_fail,
  input  logic [PARTITIONS-1:0]                part_err
);

  // BROADCAST
  always_ff @(posedge clk) begin
    if (reset) begin
      bc_valid <= 1'b0;
      cfg_valid <= '0;
      bist_start <= 1'b0;
    end else begin
      bc_valid <= launch_valid;
      cfg_valid <= request_valid;
      bist_start <= bist_request;
    end
  end

  always_ff @(posedge clk) begin
    bc_sequence_only <= launch_sequence_only;
    bc_group <= launch_group;
    bc_hdr <= launch_hdr;
    bc_ptr <= launch_ptr;
    cfg_write <= request_write;
    cfg_addr <= request_addr;
    cfg_wdata <= request_wdata;
  end

  // CONFIGURATION ANSWER
  // Only the addressed partition acknowledges, so its read data is picked by the acknowledges.
  logic [31:0] answer_next;

  always_comb begin
    answer_next = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      answer_next = answer_next | ({32{part_cfg_ack[p]}} & part_cfg_rdata[p]);
    end
  end

  // RETURNS
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_return <= '1;
      done_valid <= '0;
      answer_valid <= 1'b0;
      bist_done <= '0;
      bist_fail <= '0;
      part_error <= '0;
    end else begin
      hold_return <= part_hold;
      done_valid <= part_done_valid;
      answer_valid <= |part_cfg_ack;
      bist_done <= part_bist_done;
      bist_fail <= part_bist_fail;
      part_error <= part_err;
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= part_done_slot;
    answer_rdata <= answer_next;
  end

endmodule
