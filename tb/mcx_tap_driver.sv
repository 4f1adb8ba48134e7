module mcx_tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 20ns;

  event   update_dr;                   // falling tck edge of Update-DR
  realtime update_dr_time;
  int     protocol_errors;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    update_dr_time = 0;
    protocol_errors = 0;
    forever #(HALF_PERIOD) tck = ~tck;
  end

  // One tck cycle: drive after the falling edge, sample tdo at the rising edge.
  task automatic clock_bit(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input logic tms_value);
    logic ignored;
    clock_bit(tms_value, 1'b0, ignored);
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic reset_by_tms();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  task automatic pulse_trst(input realtime length);
    trst_n = 1'b0;
    #(length);
    trst_n = 1'b1;
  endtask

  // From Run-Test/Idle through a scan back to Run-Test/Idle. A paused scan goes from Capture
  // through Exit1, Pause and Exit2 into Shift, and from the last shift through Pause and Exit2
  // into Update.
  task automatic scan(input bit instruction, input logic [63:0] data_in, input int length,
                      output logic [63:0] data_out, input bit paused = 0);
    logic bit_out;
    data_out = '0;
    move(1'b1);
    if (instruction) move(1'b1);
    move(1'b0);
    if (paused) begin
      move(1'b1);
      move(1'b0);
      move(1'b0);
      move(1'b1);
    end
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      clock_bit(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    if (paused) begin
      move(1'b0);
      move(1'b1);
    end
    move(1'b1);
    @(negedge tck);
    if (!instruction) begin
      update_dr_time = $realtime;
      ->update_dr;
    end
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured, input bit paused = 0);
    logic [63:0] data_out;
    scan(1'b1, {60'b0, instruction}, 4, data_out, paused);
    captured = data_out[3:0];
  endtask

  task automatic shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out,
                          input bit paused = 0);
    scan(1'b0, data_in, length, data_out, paused);
  endtask

  // Length of the selected data register, up to limit: a known pattern comes out after it.
  task automatic dr_length(input int limit, output int length);
    logic [63:0] pattern;
    logic [63:0] data_out;
    int          shifted;
    pattern = 64'hC3A5_5A3C_9669_0FF1;
    shifted = limit + 4;
    pattern[shifted - 1] = 1'b0;           // a 1 left in BIST_START would request a run
    shift_dr(pattern, shifted, data_out);
    length = -1;
    for (int l = 1; l <= limit; l++) begin
      logic [63:0] mask;
      mask = (64'd1 << (shifted - l)) - 1;
      if (((data_out >> l) & mask) == (pattern & mask)) begin
        length = l;
        break;
      end
    end
  endtask

endmodule
