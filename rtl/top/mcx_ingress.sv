// Ingress skid pair, so that in_ready comes straight from a flop.
module mcx_ingress
  import mcx_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [HDR_W-1:0] in_hdr,
  input  logic [PTR_W-1:0] in_ptr,
  output logic             head_valid,
  output logic [HDR_W-1:0] head_hdr,
  output logic [PTR_W-1:0] head_ptr,
  input  logic             head_pop
);

  logic             skid_valid;
  logic [HDR_W-1:0] skid_hdr;
  logic [PTR_W-1:0] skid_ptr;
  logic             push;
  logic             head_load;
  logic             skid_load;
  logic             skid_valid_next;

  // HANDSHAKE
  assign push = in_valid & in_ready;
  assign head_load = ~head_valid | head_pop;
  assign skid_load = push & head_valid & ~head_pop;
  assign skid_valid_next = skid_valid ? ~head_pop : skid_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | push;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_hdr <= skid_valid ? skid_hdr : in_hdr;
      head_ptr <= skid_valid ? skid_ptr : in_ptr;
    end
    if (skid_load) begin
      skid_hdr <= in_hdr;
      skid_ptr <= in_ptr;
    end
  end

endmodule
