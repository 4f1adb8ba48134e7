// Top register file: window, group enables, interrupt, counters and status.
module mcx_registers
  import mcx_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  write,
  input  logic [3:0]            index,
  input  logic [31:0]           wdata,
  output logic [31:0]           rdata,
  output logic [61:0]           window_base,
  output logic [5:0]            index_position,
  output logic [6:0]            group_count,
  output logic                  window_enable,
  output logic                  window_written,
  output logic [GROUPS-1:0]     group_enable,
  input  logic                  dropped,
  input  logic [PARTITIONS-1:0] stray,
  input  logic [PARTITIONS-1:0] part_error,
  input  logic                  bist_aborted,
  input  logic [PARTITIONS-1:0] hold,
  input  logic                  slot_wait,
  input  logic [PARTITIONS-1:0] bist_done,
  input  logic [PARTITIONS-1:0] bist_fail,
  output logic                  irq
);

  localparam logic [3:0] WINDOW_BASE_LO = 4'd0;
  localparam logic [3:0] WINDOW_BASE_HI = 4'd1;
  localparam logic [3:0] WINDOW_CFG = 4'd2;
  localparam logic [3:0] GROUP_ENABLE_LO = 4'd4;
  localparam logic [3:0] GROUP_ENABLE_HI = 4'd5;
  localparam logic [3:0] IRQ_ENABLE = 4'd6;
  localparam logic [3:0] IRQ_STATUS = 4'd7;
  localparam logic [3:0] DROP_COUNT = 4'd8;
  localparam logic [3:0] STRAY_DONE_COUNT = 4'd9;
  localparam logic [3:0] STATUS = 4'd10;

  // WRITE DECODE
  logic [15:0] write_hit;

  for (genvar r = 0; r < 16; r++) begin : g_hit
    assign write_hit[r] = write & (index == 4'(r));
  end

  // WINDOW AND GROUP ENABLE
  // These banks change only on a bus write, so each has its own clock gate.
  logic [4:0]  bank_enable;
  logic [4:0]  bank_clk;
  logic [29:0] base_low;        // byte address [31:2]
  logic [31:0] base_high;
  logic [31:0] enable_low;
  logic [31:0] enable_high;

  assign bank_enable[0] = reset | write_hit[WINDOW_BASE_LO];
  assign bank_enable[1] = reset | write_hit[WINDOW_BASE_HI];
  assign bank_enable[2] = reset | write_hit[WINDOW_CFG];
  assign bank_enable[3] = reset | write_hit[GROUP_ENABLE_LO];
  assign bank_enable[4] = reset | write_hit[GROUP_ENABLE_HI];

  for (genvar b = 0; b < 5; b++) begin : g_bank
    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );
  end

  always_ff @(posedge bank_clk[0]) begin
    base_low <= reset ? '0 : wdata[31:2];
  end

  always_ff @(posedge bank_clk[1]) begin
    base_high <= reset ? '0 : wdata;
  end

  always_ff @(posedge bank_clk[2]) begin
    index_position <= reset ? '0 : wdata[5:0];
    group_count <= reset ? '0 : wdata[14:8];
    window_enable <= reset ? 1'b0 : wdata[31];
  end

  always_ff @(posedge bank_clk[3]) begin
    enable_low <= reset ? '0 : wdata;
  end

  always_ff @(posedge bank_clk[4]) begin
    enable_high <= reset ? '0 : wdata;
  end

  assign window_base = {base_high, base_low};
  assign group_enable = {enable_high, enable_low};

  always_ff @(posedge clk) begin
    if (reset) begin
      window_written <= 1'b0;
    end else begin
      window_written <= write_hit[WINDOW_BASE_LO] | write_hit[WINDOW_BASE_HI] | write_hit[WINDOW_CFG];
    end
  end

  // COUNTERS
  // Any write clears a counter and wins over a count in the same cycle.
  logic [15:0] drop_count;
  logic [15:0] stray_count;
  logic [3:0]  stray_events;
  logic [16:0] stray_sum;

  always_comb begin
    stray_events = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      stray_events = stray_events + 4'(stray[p]);
    end
  end

  mcx_adder #(.WIDTH(16)) u_stray_adder (
    .a         (stray_count),
    .b         ({12'd0, stray_events}),
    .carry_in  (1'b0),
    .sum       (stray_sum[15:0]),
    .carry_out (stray_sum[16])
  );

  always_ff @(posedge clk) begin
    if (reset | write_hit[DROP_COUNT]) begin
      drop_count <= '0;
    end else if (dropped & (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | write_hit[STRAY_DONE_COUNT]) begin
      stray_count <= '0;
    end else begin
      stray_count <= stray_sum[16] ? 16'hFFFF : stray_sum[15:0];
    end
  end

  // INTERRUPT
  logic [3:0] irq_enable;
  logic [3:0] irq_status;
  logic [3:0] irq_events;

  assign irq_events = {bist_aborted, |part_error, |stray, dropped};

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_enable <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      if (write_hit[IRQ_ENABLE]) begin
        irq_enable <= wdata[3:0];
      end
      irq_status <= (irq_status & ~({4{write_hit[IRQ_STATUS]}} & wdata[3:0])) | irq_events;
      irq <= |(irq_status & irq_enable);
    end
  end

  // READ
  always_comb begin
    case (index)
      WINDOW_BASE_LO: rdata = {window_base[29:0], 2'b00};
      WINDOW_BASE_HI: rdata = window_base[61:30];
      WINDOW_CFG: rdata = {window_enable, 16'd0, group_count, 2'd0, index_position};
      GROUP_ENABLE_LO: rdata = group_enable[31:0];
      GROUP_ENABLE_HI: rdata = group_enable[63:32];
      IRQ_ENABLE: rdata = {28'd0, irq_enable};
      IRQ_STATUS: rdata = {28'd0, irq_status};
      DROP_COUNT: rdata = {16'd0, drop_count};
      STRAY_DONE_COUNT: rdata = {16'd0, stray_count};
      STATUS: rdata = {bist_fail, bist_done, 7'd0, slot_wait, hold};
      default: rdata = '0;
    endcase
  end

endmodule
