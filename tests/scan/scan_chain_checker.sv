// Drives one scan chain and checks every cell of it and its scan output against a model of the chain.
module scan_chain_checker #(
  parameter int                CHAIN          = 0,
  parameter int                LENGTH         = 2,
  parameter bit                OUT_INVERTED   = 1'b0,  // odd number of inversions, scan_in to scan_out
  parameter bit [LENGTH-1:0]   STAGE_INVERTED = '0,    // odd count of inverters ahead of each cell
  parameter int unsigned       SEED           = 1
) (
  input  logic              clock,
  output logic              scan_in,
  input  logic              scan_out,
  input  logic [LENGTH-1:0] observed,  // QN of every cell, bit 0 nearest scan_in
  output logic              done,
  output int                failures
);

  // Zeros, ones and random data, one chain length each (random twice), then zeros again.
  localparam int CYCLES = 5 * LENGTH;

  bit   pattern [CYCLES];
  logic [LENGTH-1:0] model;
  int   edges;
  int   out_checks;
  int   cell_checks;

  // PATTERN
  initial begin
    int unsigned state;
    state = SEED;
    for (int i = 0; i < CYCLES; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      if (i < LENGTH) pattern[i] = 1'b0;
      else if (i < 2 * LENGTH) pattern[i] = 1'b1;
      else if (i < 4 * LENGTH) pattern[i] = state[7];
      else pattern[i] = 1'b0;
    end
    edges = 0;
    failures = 0;
    out_checks = 0;
    cell_checks = 0;
    done = 1'b0;
    scan_in = pattern[0];
  end

  // CHAIN MODEL
  // A scan flop keeps its input and shows it inverted on QN.
  always @(posedge clock) begin
    if (!done) begin
      model <= ~(((model << 1) | LENGTH'(scan_in)) ^ STAGE_INVERTED);
      edges <= edges + 1;
    end
  end

  // CHECKS AND NEXT BIT
  always @(negedge clock) begin
    if (!done && edges >= LENGTH) begin
      if (scan_out !== (pattern[edges - LENGTH] ^ OUT_INVERTED)) begin
        failures++;
        if (failures <= 10)
          $error("chain %0d: scan_out is %b after %0d shifts, expected %b", CHAIN, scan_out, edges,
                 pattern[edges - LENGTH] ^ OUT_INVERTED);
      end
      out_checks++;
      if (observed !== model) begin
        for (int position = 0; position < LENGTH; position++) begin
          if (observed[position] !== model[position]) begin
            failures++;
            if (failures <= 10)
              $error("chain %0d: cell %0d shows %b after %0d shifts, expected %b", CHAIN, position,
                     observed[position], edges, model[position]);
          end
        end
      end
      cell_checks++;
    end
    if (!done && edges >= CYCLES) begin
      done = 1'b1;
      if (out_checks != CYCLES - LENGTH + 1 || cell_checks != out_checks)
        failures++;
      $display("chain %0d: %0d cells, scan_out and every cell checked on %0d cycles, %0d failures", CHAIN,
               LENGTH, out_checks, failures);
    end
    scan_in = edges < CYCLES ? pattern[edges] : 1'b0;
  end

endmodule
