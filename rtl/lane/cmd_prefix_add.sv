// Parallel-prefix adder

module cmd_prefix_add #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // Count the prefix levels
  function automatic int level_count();
    int level;
    level = 0;
    while ((1 << level) < WIDTH) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][WIDTH-1:0] carry_generate;
  logic [LEVELS:0][WIDTH-1:0] carry_propagate;
  logic [WIDTH-1:0]           carry;

  // Form bit generate and propagate
  // The carries are combined in a Kogge-Stone tree, written out so that the mapper keeps a
  // logarithmic carry path instead of a ripple of majority gates.
  assign carry_generate[0] = a & b;
  assign carry_propagate[0] = a ^ b;

  // Combine spans of doubling length
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << l)) begin : g_combine
        assign carry_generate[l+1][i] = carry_generate[l][i] | (carry_propagate[l][i] & carry_generate[l][i-(1<<l)]);
        assign carry_propagate[l+1][i] = carry_propagate[l][i] & carry_propagate[l][i-(1<<l)];
      end else begin : g_pass
        assign carry_generate[l+1][i] = carry_generate[l][i];
        assign carry_propagate[l+1][i] = carry_propagate[l][i];
      end
    end
  end

  // Add the carries
  assign carry = {carry_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign sum = carry_propagate[0] ^ carry;

endmodule
