// March C- engine for the partition's 13 RAMs, with the idle, waiting, running and held states.
module mcx_bist
  import mcx_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         bist_start,
  input  logic         quiet,
  input  logic         resume,

  input  logic [255:0] overlay_data,
  input  logic [767:0] queue_data,

  output logic [1:0]   state,
  output logic         running,
  output logic         clear,          // end of run: queue pointers and member bits to zero
  output logic         pattern_load,
  output logic         pattern_bit,
  output logic         request_read,
  output logic         request_write,
  output logic [5:0]   request_address,
  output logic         request_bit,
  output logic         bist_done,
  output logic         bist_fail
);

  // Elements 0 to 5 are w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down and r0 up. Element 6 lets the
  // last compares finish.
  localparam logic [2:0] ELEMENT_DRAIN = 3'd6;

  logic [1:0] state_q;
  logic [2:0] quiet_count_q;
  logic [2:0] element_q;
  logic [5:0] address_q;
  logic       phase_q;            // 0 read, 1 write, in elements 1 to 4
  logic       step_read;
  logic       step_write;
  logic       step_bit;
  logic       expect_bit;
  logic       element_down;
  logic       address_last;
  logic       step_last;
  logic       read_q;
  logic       write_q;
  logic [5:0] request_address_q;
  logic       request_bit_q;
  logic       expect_q;
  logic       compare_q;
  logic       compare_expect_q;
  logic       all_ones;
  logic       any_one;
  logic       mismatch;
  logic       run_fail_q;
  logic       done_q;
  logic       fail_q;
  logic       finish;

  // STEP DECODE
  always_comb begin
    step_read = 1'b0;
    step_write = 1'b0;
    step_bit = 1'b0;
    expect_bit = 1'b0;
    element_down = 1'b0;
    case (element_q)
      3'd0: begin
        step_write = 1'b1;
      end
      3'd1: begin
        step_read = !phase_q;
        step_write = phase_q;
        step_bit = 1'b1;
      end
      3'd2: begin
        step_read = !phase_q;
        step_write = phase_q;
        expect_bit = 1'b1;
      end
      3'd3: begin
        step_read = !phase_q;
        step_write = phase_q;
        step_bit = 1'b1;
        element_down = 1'b1;
      end
      3'd4: begin
        step_read = !phase_q;
        step_write = phase_q;
        expect_bit = 1'b1;
        element_down = 1'b1;
      end
      3'd5: begin
        step_read = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign address_last = element_down ? (address_q == 6'd0) : (address_q == 6'd63);
  assign step_last = address_last && (phase_q || element_q == 3'd0 || element_q == 3'd5);
  assign finish = (element_q == ELEMENT_DRAIN) && (address_q == 6'd2);

  // STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= BIST_IDLE;
      quiet_count_q <= '0;
      element_q <= '0;
      address_q <= '0;
      phase_q <= 1'b0;
    end else begin
      case (state_q)
        BIST_IDLE: begin
          quiet_count_q <= '0;
          if (bist_start) begin
            state_q <= BIST_WAITING;
          end
        end
        BIST_WAITING: begin
          quiet_count_q <= quiet ? quiet_count_q + 3'd1 : 3'd0;
          element_q <= '0;
          address_q <= '0;
          phase_q <= 1'b0;
          if (quiet && quiet_count_q == 3'(QUIET_CYCLES - 1)) begin
            state_q <= BIST_RUNNING;
          end
        end
        BIST_RUNNING: begin
          if (finish) begin
            state_q <= BIST_HELD;
          end else if (element_q == ELEMENT_DRAIN) begin
            address_q <= address_q + 6'd1;
          end else begin
            if (element_q == 3'd0 || element_q == 3'd5) begin
              phase_q <= 1'b0;
            end else begin
              phase_q <= !phase_q;
            end
            if (step_last) begin
              element_q <= element_q + 3'd1;
              address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 6'd63 : 6'd0;
            end else if (phase_q || element_q == 3'd0 || element_q == 3'd5) begin
              address_q <= element_down ? address_q - 6'd1 : address_q + 6'd1;
            end
          end
        end
        default: begin
          if (resume) begin
            state_q <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
      request_bit_q <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      read_q <= running && step_read;
      write_q <= running && step_write;
      request_bit_q <= running && step_bit;
      compare_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    request_address_q <= address_q;
    expect_q <= expect_bit;
    compare_expect_q <= expect_q;
  end

  // COMPARE
  // Every word is all zeros or all ones, so one AND and one OR over the 13 RAMs replace a full compare.
  assign all_ones = &{overlay_data, queue_data};
  assign any_one = |{overlay_data, queue_data};
  assign mismatch = compare_q && (compare_expect_q ? !all_ones : any_one);

  always_ff @(posedge clk) begin
    if (reset) begin
      run_fail_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      if (state_q == BIST_WAITING) begin
        run_fail_q <= 1'b0;
      end else if (mismatch) begin
        run_fail_q <= 1'b1;
      end
      if (running && finish) begin
        done_q <= 1'b1;
        fail_q <= run_fail_q || mismatch;
      end
    end
  end

  assign state = state_q;
  assign running = (state_q == BIST_RUNNING);
  assign clear = running && finish;
  assign pattern_load = running;
  assign pattern_bit = step_bit;
  assign request_read = read_q;
  assign request_write = write_q;
  assign request_address = request_address_q;
  assign request_bit = request_bit_q;
  assign bist_done = done_q;
  assign bist_fail = fail_q;

endmodule
