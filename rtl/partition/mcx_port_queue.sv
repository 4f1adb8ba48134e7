// Egress queue of one port: P4 write register, three queue RAMs and the two-entry output skid.
module mcx_port_queue
  import mcx_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // P4
  input  logic              load,          // P3 holds a member copy for this port
  input  logic              accept,
  input  logic [COPY_W-1:0] copy_data,

  // BIST
  input  logic              bist_clear,
  input  logic              bist_block,    // egress stopped while BIST runs and holds
  input  logic              pattern_load,
  input  logic              pattern_bit,
  input  logic              bist_read,
  input  logic              bist_write,
  input  logic [5:0]        bist_address,
  input  logic              bist_bit,
  output logic [191:0]      ram_data,

  // egress
  output logic              eg_valid,
  input  logic              eg_ready,
  output logic [COPY_W-1:0] eg_data,

  output logic              low_space,
  output logic              empty,
  output logic              parity_error
);

  logic [6:0]        tail_q;
  logic [6:0]        written_q;
  logic [6:0]        head_q;
  logic              write_q;
  logic [5:0]        write_address_q;
  logic [COPY_W-1:0] write_data_q;
  logic              data_clk;
  logic [63:0]       ram_write_data [3];
  logic              ram_write_enable;
  logic [5:0]        ram_write_address;
  logic              ram_read_enable;
  logic [5:0]        ram_read_address;
  logic [6:0]        used;
  logic              issue;
  logic              pop;
  logic              in_flight_q;
  logic [COPY_W-1:0] read_copy;
  logic              out_valid_q;
  logic              spare_valid_q;
  logic [COPY_W-1:0] out_data_q;
  logic [COPY_W-1:0] spare_data_q;
  logic              out_held;
  logic              out_load;
  logic              spare_load;
  logic              out_clk;
  logic              spare_clk;

  // P4 WRITE REGISTER
  always_ff @(posedge clk) begin
    if (reset || bist_clear) begin
      tail_q <= '0;
      write_q <= 1'b0;
    end else begin
      tail_q <= tail_q + 7'(accept);
      write_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= tail_q[5:0];
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load || pattern_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The BIST pattern goes through this register so that it meets the write one cycle later.
  always_ff @(posedge data_clk) begin
    write_data_q <= pattern_load ? {COPY_W{pattern_bit}} : copy_data;
  end

  // QUEUE RAMS
  // Each RAM word has even parity over its 64 bits. The unused bits of the third RAM carry the BIST pattern.
  assign ram_write_data[0] = {^write_data_q[62:0], write_data_q[62:0]};
  assign ram_write_data[1] = {^write_data_q[125:63], write_data_q[125:63]};
  assign ram_write_data[2] = {^{{45{bist_bit}}, write_data_q[143:126]}, {45{bist_bit}}, write_data_q[143:126]};

  assign ram_write_enable = write_q || bist_write;
  assign ram_write_address = bist_write ? bist_address : write_address_q;
  assign ram_read_enable = issue || bist_read;
  assign ram_read_address = bist_read ? bist_address : head_q[5:0];

  queue_ram u_ram0 (
    .clk           (clk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data[0]),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_data[63:0])
  );

  queue_ram u_ram1 (
    .clk           (clk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data[1]),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_data[127:64])
  );

  queue_ram u_ram2 (
    .clk           (clk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data[2]),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_data[191:128])
  );

  // READ POINTERS
  // An entry is read only after the edge that wrote it.
  assign used = tail_q - head_q;
  assign pop = out_valid_q && eg_ready;
  assign out_held = out_valid_q && !pop;
  assign issue = (written_q != head_q) && !bist_block && (2'(out_held) + 2'(spare_valid_q) + 2'(in_flight_q) < 2'd2);

  always_ff @(posedge clk) begin
    if (reset || bist_clear) begin
      written_q <= '0;
      head_q <= '0;
      in_flight_q <= 1'b0;
    end else begin
      written_q <= written_q + 7'(write_q);
      head_q <= head_q + 7'(issue);
      in_flight_q <= issue;
    end
  end

  // OUTPUT SKID
  assign read_copy = {ram_data[145:128], ram_data[126:64], ram_data[62:0]};
  assign out_load = !out_held && (spare_valid_q || in_flight_q);
  assign spare_load = in_flight_q && (out_held ? !spare_valid_q : spare_valid_q);

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= spare_valid_q ? spare_data_q : read_copy;
  end

  always_ff @(posedge spare_clk) begin
    spare_data_q <= read_copy;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      out_valid_q <= out_held || spare_valid_q || in_flight_q;
      spare_valid_q <= out_held ? (spare_valid_q || in_flight_q) : (spare_valid_q && in_flight_q);
    end
  end

  assign eg_valid = out_valid_q;
  assign eg_data = out_data_q;

  // STATUS
  assign low_space = (used > 7'(QUEUE_DEPTH - QUEUE_HOLD));
  assign empty = (tail_q == head_q) && !write_q && !in_flight_q && !out_valid_q && !spare_valid_q;
  assign parity_error = in_flight_q && ((^ram_data[63:0]) || (^ram_data[127:64]) || (^ram_data[191:128]));

  // CHECKS
  queue_overflow_check : assert property (@(posedge clk) disable iff (reset) !(accept && used == 7'(QUEUE_DEPTH)));
  skid_check : assert property (@(posedge clk) disable iff (reset) !(in_flight_q && spare_valid_q && out_held));

endmodule
