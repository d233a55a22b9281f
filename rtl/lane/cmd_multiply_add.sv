// Signed multiply-add

module cmd_multiply_add #(
  parameter int A_BITS = 12,
  parameter int B_BITS = 12,
  parameter int WIDTH = 26
) (
  input  logic [A_BITS-1:0] multiplicand,
  input  logic [B_BITS-1:0] multiplier,
  input  logic [WIDTH-1:0]  addend,
  output logic [WIDTH-1:0]  result
);

  localparam int ROWS = B_BITS + 2;

  // Count the rows left after each carry-save level
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  // Sum the constants of the sign-bit rewrite
  // Each partial product row has its sign bit inverted, and the last row, which is subtracted,
  // has its other bits inverted, so all rows are non-negative and the offsets meet in one constant.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < B_BITS - 1; j++) begin
      total = total - (WIDTH'(1) << (A_BITS - 1 + j));
    end
    total = total - (((WIDTH'(1) << (A_BITS - 1)) - WIDTH'(1)) << (B_BITS - 1));
    return total;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] tree;

  // Form the partial product rows
  for (genvar j = 0; j < B_BITS; j++) begin : g_row
    logic [A_BITS-1:0] partial;
    logic [A_BITS-1:0] row_bits;

    assign partial = multiplier[j] ? multiplicand : '0;

    if (j < B_BITS - 1) begin : g_added
      assign row_bits = {~partial[A_BITS-1], partial[A_BITS-2:0]};
    end else begin : g_subtracted
      assign row_bits = {partial[A_BITS-1], ~partial[A_BITS-2:0]};
    end

    assign tree[0][j] = WIDTH'(row_bits) << j;
  end

  assign tree[0][B_BITS] = correction();
  assign tree[0][B_BITS+1] = addend;

  // Reduce the rows three to two per level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int INPUTS = rows_after(l);
    localparam int GROUPS = INPUTS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = tree[l][3*g];
      assign b = tree[l][3*g+1];
      assign c = tree[l][3*g+2];
      assign tree[l+1][2*g] = a ^ b ^ c;
      assign tree[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 2 * GROUPS; r < ROWS; r++) begin : g_rest
      if (r + GROUPS < INPUTS) begin : g_pass
        assign tree[l+1][r] = tree[l][r+GROUPS];
      end else begin : g_zero
        assign tree[l+1][r] = '0;
      end
    end
  end

  // Add the last two rows
  cmd_prefix_add #(
    .WIDTH (WIDTH)
  ) u_add (
    .a   (tree[LEVELS][0]),
    .b   (tree[LEVELS][1]),
    .sum (result)
  );

endmodule
