// Parallel-prefix adder, written out so that wide sums and compares stay within one fabric cycle.
module mcx_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry_generate [LEVELS+1];
  logic [WIDTH-1:0] carry_propagate [LEVELS+1];

  // GENERATE AND PROPAGATE
  // The carry in is folded into bit 0, so the prefix tree yields every carry directly.
  always_comb begin
    half_sum = a ^ b;
    carry_generate[0] = a & b;
    carry_generate[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
    carry_propagate[0] = half_sum;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << level)) begin
          carry_generate[level+1][i] = carry_generate[level][i] | (carry_propagate[level][i] & carry_generate[level][i - (1 << level)]);
          carry_propagate[level+1][i] = carry_propagate[level][i] & carry_propagate[level][i - (1 << level)];
        end else begin
          carry_generate[level+1][i] = carry_generate[level][i];
          carry_propagate[level+1][i] = carry_propagate[level][i];
        end
      end
    end
  end

  // SUM
  assign sum = half_sum ^ {carry_generate[LEVELS][WIDTH-2:0], carry_in};
  assign carry_out = carry_generate[LEVELS][WIDTH-1];

endmodule
