// AHB-Lite slave: decode, wait states, ERROR response and forwarding to the partition windows.
module mcx_ahb_slave
  import mcx_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  ahb_hsel,
  input  logic                  ahb_hwrite,
  input  logic                  ahb_hready,
  input  logic [31:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic                  register_write,
  output logic [3:0]            register_index,
  input  logic [31:0]           register_rdata,
  output logic [PARTITIONS-1:0] request_valid,
  output logic                  request_write,
  output logic [CFG_ADDR_W-1:0] request_addr,
  output logic [31:0]           request_wdata,
  input  logic                  answer_valid,
  input  logic [31:0]           answer_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    PARTITION,
    ERROR
  } state_t;

  state_t      state;
  logic        start;
  logic        top_hit;
  logic        partition_hit;
  logic        legal;
  logic        write_q;
  logic        legal_q;
  logic        partition_q;
  logic [5:0]  word_q;        // byte address [7:2]
  logic [2:0]  partition_number_q;

  // ADDRESS PHASE
  // Top registers are 0x000 to 0x028 without 0x00C, partition windows 0x400 to 0xBFF.
  assign start = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;
  assign top_hit = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[5:2] <= 4'd10) & (ahb_haddr[5:2] != 4'd3);
  assign partition_hit = ahb_haddr[11] ^ ahb_haddr[10];
  assign legal = (ahb_haddr[31:12] == 20'd0) & (ahb_haddr[1:0] == 2'd0) & (ahb_hsize == 3'd2) & (top_hit | partition_hit);

  always_ff @(posedge clk) begin
    if (start) begin
      write_q <= ahb_hwrite;
      legal_q <= legal;
      partition_q <= partition_hit;
      word_q <= ahb_haddr[7:2];
      partition_number_q <= {ahb_haddr[11], ahb_haddr[9:8]};
    end
  end

  // DATA PHASE
  assign register_write = (state == DECODE) & legal_q & ~partition_q & write_q;
  assign register_index = word_q[3:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
      request_valid <= '0;
    end else begin
      request_valid <= '0;
      case (state)
        IDLE: begin
          ahb_hreadyout <= ~start;
          ahb_hresp <= 1'b0;
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (~legal_q) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (partition_q) begin
            request_valid <= PARTITIONS'(1) << partition_number_q;
            state <= PARTITION;
          end else begin
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end
        end
        PARTITION: begin
          if (answer_valid) begin
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // READ DATA AND REQUEST
  always_ff @(posedge clk) begin
    if ((state == DECODE) & ~partition_q) begin
      ahb_hrdata <= register_rdata;
    end else if ((state == PARTITION) & answer_valid) begin
      ahb_hrdata <= answer_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      request_write <= write_q;
      request_addr <= word_q;
      request_wdata <= ahb_hwdata;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) reset |=> ~ahb_hreadyout)
    else $error("hreadyout raised during reset");

endmodule
