// Window match and group extraction (T1), with its bounds precomputed from the window registers.
module mcx_window
  import mcx_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic [61:0]        window_base,       // byte address [63:2]
  input  logic [5:0]         index_position,
  input  logic [6:0]         group_count,
  input  logic               window_enable,
  input  logic               window_written,
  input  logic               head_valid,
  input  logic [HDR_W-1:0]   head_hdr,
  input  logic [PTR_W-1:0]   head_ptr,
  input  logic               t1_advance,
  output logic               t1_valid,
  output logic [HDR_W-1:0]   t1_hdr,
  output logic [PTR_W-1:0]   t1_ptr,
  output logic [GROUP_W-1:0] t1_group,
  output logic               t1_in_window
);

  // SPAN STAGE
  // The span is ceil((c << n) / 4) in words, so that a byte limit with low bits set rounds up.
  logic        span_load;
  logic        span_clk;
  logic [70:0] span_bytes;
  logic [68:0] span_words;
  logic [61:0] span_q;
  logic        span_large_q;

  assign span_load = window_written | reset;
  // Low bits of the byte span are set only for n below 2, where the span is under 256 bytes,
  // so the round-up carry stops inside the low seven bits of the word span.
  assign span_bytes = {64'd0, group_count} << index_position;
  assign span_words = {span_bytes[70:9], 7'(span_bytes[8:2] + 7'(|span_bytes[1:0]))};

  clock_gate u_gate_span (
    .clk         (clk),
    .enable      (span_load),
    .test_enable (scan_en),
    .gated_clk   (span_clk)
  );

  always_ff @(posedge span_clk) begin
    span_q <= span_words[61:0];
    span_large_q <= |span_words[68:62];
  end

  // BOUND STAGE
  // Every bound loads at one edge, so a header is judged by the old or the new window, never a mix.
  // During reset the stages load the cleared registers instead of holding a reset of their own.
  logic        bound_load;
  logic        bound_clk;
  logic [62:0] limit_sum;
  logic [61:0] base_q;
  logic [61:0] limit_q;
  logic        limit_open_q;
  logic [5:0]  shift_q;
  logic        active_q;
  logic [63:0] base_bytes;
  logic [63:0] base_shifted;
  logic [61:0] low_mask;
  logic [GROUP_W-1:0] group_mask;
  logic [GROUP_W-1:0] base_group_q;
  logic [61:0] low_mask_q;
  logic [GROUP_W-1:0] group_mask_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bound_load <= 1'b1;
    end else begin
      bound_load <= window_written;
    end
  end

  mcx_adder #(.WIDTH(62)) u_limit_adder (
    .a         (window_base),
    .b         (span_q),
    .carry_in  (1'b0),
    .sum       (limit_sum[61:0]),
    .carry_out (limit_sum[62])
  );

  // The group is (address - base) >> n in bytes. It is split as (address >> n) - (base >> n), less a
  // borrow when the address's bits below n are under the base's, so that no full-width sum lies
  // ahead of the shifter. Above n = 58 fewer than six bits are left, and the mask keeps the rest 0.
  assign base_bytes = {window_base, 2'b00};
  assign base_shifted = base_bytes >> index_position;
  assign low_mask = index_position < 6'd2 ? 62'd0 : ~(62'h3FFF_FFFF_FFFF_FFFF << (index_position - 6'd2));
  assign group_mask = index_position > 6'd58 ? ~(GROUP_W'('1) << (7'd64 - 7'(index_position))) : GROUP_W'('1);

  clock_gate u_gate_bound (
    .clk         (clk),
    .enable      (bound_load),
    .test_enable (scan_en),
    .gated_clk   (bound_clk)
  );

  always_ff @(posedge bound_clk) begin
    base_q <= window_base;
    limit_q <= limit_sum[61:0];
    limit_open_q <= span_large_q | limit_sum[62];
    shift_q <= index_position;
    active_q <= window_enable & (group_count != 7'd0);
    base_group_q <= base_shifted[GROUP_W-1:0];
    low_mask_q <= low_mask;
    group_mask_q <= group_mask;
  end

  // MATCH
  logic [61:0]        address;
  logic [61:0]        offset;
  logic [63:0]        address_shifted;
  logic               low_borrow_n;
  logic [61:0]        low_difference;
  logic [GROUP_W-1:0] group_borrow;
  logic [GROUP_W-1:0] group_exact;
  logic               above_base;
  logic               below_limit;
  logic [61:0]        limit_difference;
  logic               limit_borrow_n;
  logic               in_window;
  logic [GROUP_W-1:0] group;

  assign address = head_hdr[HDR_ADDR_MSB:HDR_ADDR_LSB];

  mcx_adder #(.WIDTH(62)) u_offset_adder (
    .a         (address),
    .b         (~base_q),
    .carry_in  (1'b1),
    .sum       (offset),
    .carry_out (above_base)
  );

  mcx_adder #(.WIDTH(62)) u_limit_compare (
    .a         (address),
    .b         (~limit_q),
    .carry_in  (1'b1),
    .sum       (limit_difference),
    .carry_out (limit_borrow_n)
  );

  mcx_adder #(.WIDTH(62)) u_low_compare (
    .a         (address & low_mask_q),
    .b         (~(base_q & low_mask_q)),
    .carry_in  (1'b1),
    .sum       (low_difference),
    .carry_out (low_borrow_n)
  );

  assign below_limit = limit_open_q | ~limit_borrow_n;
  assign in_window = active_q & above_base & below_limit;
  assign address_shifted = {address, 2'b00} >> shift_q;
  assign group_exact = address_shifted[GROUP_W-1:0] - base_group_q;
  assign group_borrow = group_exact - GROUP_W'(1);
  assign group = (low_borrow_n ? group_exact : group_borrow) & group_mask_q;

  // T1 REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      t1_valid <= 1'b0;
    end else if (t1_advance) begin
      t1_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (t1_advance) begin
      t1_hdr <= head_hdr;
      t1_ptr <= head_ptr;
      t1_group <= group;
      t1_in_window <= in_window;
    end
  end

endmodule
