// IEEE 1149.1 TAP with IDCODE, BYPASS and the BIST request and status registers.
module mcx_tap
  import mcx_pkg::*;
(
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  output logic                  request,
  input  logic                  acknowledge,
  input  logic [PARTITIONS-1:0] bist_done,
  input  logic [PARTITIONS-1:0] bist_fail,
  input  logic                  aborted
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1DC01001;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_START = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
      instruction <= IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // STATUS SYNCHRONIZERS
  logic                  acknowledge_sync;
  logic                  aborted_sync;
  logic                  busy;

  synchronizer #(.STAGES(2)) u_acknowledge_sync (
    .clk      (tck),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  synchronizer #(.STAGES(2)) u_aborted_sync (
    .clk      (tck),
    .data_in  (aborted),
    .data_out (aborted_sync)
  );

  // Done and fail change on one clk edge but may leave their synchronizers a tck cycle apart, so
  // the pair is taken into the status only after it has read the same for two tck cycles.
  logic [PARTITIONS-1:0] done_status;
  logic [PARTITIONS-1:0] fail_status;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_status
    logic       done_sync;
    logic       fail_sync;
    logic [1:0] seen_q;
    logic [1:0] status_q;

    synchronizer #(.STAGES(2)) u_done_sync (
      .clk      (tck),
      .data_in  (bist_done[p]),
      .data_out (done_sync)
    );

    synchronizer #(.STAGES(2)) u_fail_sync (
      .clk      (tck),
      .data_in  (bist_fail[p]),
      .data_out (fail_sync)
    );

    always_ff @(posedge tck) begin
      seen_q <= {fail_sync, done_sync};
      if (seen_q == {fail_sync, done_sync}) begin
        status_q <= seen_q;
      end
    end

    assign done_status[p] = status_q[0];
    assign fail_status[p] = status_q[1];
  end

  assign busy = request | acknowledge_sync;

  // DATA REGISTERS
  // One shift register serves every instruction, with tdi entering at the top bit of the selected one.
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;
  logic [4:0]  dr_top;

  always_comb begin
    case (instruction)
      IDCODE: dr_top = 5'd31;
      BIST_STATUS: dr_top = 5'd17;
      default: dr_top = 5'd0;
    endcase
  end

  always_comb begin
    dr_shifted = {1'b0, dr_shift[31:1]};
    dr_shifted[dr_top] = tdi;
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE: dr_shift <= IDCODE_VALUE;
        BIST_STATUS: dr_shift <= {14'd0, aborted_sync, busy, fail_status, done_status};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // BIST REQUEST
  // Four-phase: the request stays high until the acknowledge is seen, and a new one waits for it to fall.
  // It is updated on the falling edge of tck in Update-DR, as IEEE 1149.1 updates a data register.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request <= 1'b0;
    end else if (request & acknowledge_sync) begin
      request <= 1'b0;
    end else if ((state == UPDATE_DR) & (instruction == BIST_START) & dr_shift[0] & ~busy) begin
      request <= 1'b1;
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end
  end

endmodule
