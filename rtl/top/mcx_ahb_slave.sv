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
  logic        write_q;
  logic [31:0] address_q;
  logic [2:0]  size_q;
  logic        top_hit;
  logic        partition_hit;
  logic        legal;
  logic [5:0]  word;          // byte address [7:2]
  logic [2:0]  partition_number;

  // ADDRESS PHASE
  // The address and size are registered as they come, and decoded in the data phase, so that each
  // AHB input reaches its register with no logic between: a decode ahead of the register gave the
  // address bits short and long paths to one register, which could not meet setup at SS and hold at
  // FF together against the port budget.
  assign start = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;

  always_ff @(posedge clk) begin
    if (start) begin
      write_q <= ahb_hwrite;
      address_q <= ahb_haddr;
      size_q <= ahb_hsize;
    end
  end

  // DATA PHASE
  // Top registers are 0x000 to 0x028 without 0x00C, partition windows 0x400 to 0xBFF.
  assign top_hit = (address_q[11:6] == 6'd0) & (address_q[5:2] <= 4'd10) & (address_q[5:2] != 4'd3);
  assign partition_hit = address_q[11] ^ address_q[10];
  assign legal = (address_q[31:12] == 20'd0) & (address_q[1:0] == 2'd0) & (size_q == 3'd2) & (top_hit | partition_hit);
  assign word = address_q[7:2];
  assign partition_number = {address_q[11], address_q[9:8]};

  assign register_write = (state == DECODE) & legal & ~partition_hit & write_q;
  assign register_index = word[3:0];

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
          if (~legal) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (partition_hit) begin
            request_valid <= PARTITIONS'(1) << partition_number;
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
    if ((state == DECODE) & ~partition_hit) begin
      ahb_hrdata <= register_rdata;
    end else if ((state == PARTITION) & answer_valid) begin
      ahb_hrdata <= answer_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      request_write <= write_q;
      request_addr <= word;
      request_wdata <= ahb_hwdata;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) reset |=> ~ahb_hreadyout)
    else $error("hreadyout raised during reset");

endmodule
