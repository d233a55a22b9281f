// Decoder bit step

module cmd_decoder_step (
  input  logic [31:0] range_in,
  input  logic [31:0] code_in,
  input  logic [11:0] probability,
  input  logic [15:0] byte_window,
  output logic        bit_out,
  output logic [31:0] range_out,
  output logic [31:0] code_out,
  output logic [1:0]  pop
);

  localparam int W = 33;

  logic [11:0][W-1:0] product_rows;
  logic [7:0][W-1:0]  level_one;
  logic [5:0][W-1:0]  level_two;
  logic [3:0][W-1:0]  level_three;
  logic [2:0][W-1:0]  level_four;
  logic [1:0][W-1:0]  level_five;
  logic [W-1:0]       code_sum;
  logic [W-1:0]       code_carry;
  logic [W-1:0]       range_sum;
  logic [W-1:0]       range_carry;
  logic [W-1:0]       bound;
  logic [W-1:0]       code_excess;
  logic [W-1:0]       range_excess;
  logic [31:0]        code_less;
  logic [31:0]        range_less;
  logic               bound_below_24;
  logic               bound_below_16;
  logic               less_below_24;
  logic               less_below_16;
  logic [31:0]        range_one;
  logic [31:0]        code_one;
  logic [1:0]         pop_one;
  logic [31:0]        range_zero;
  logic [31:0]        code_zero;
  logic [1:0]         pop_zero;

  function automatic logic [W-1:0] csa_sum(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [W-1:0] csa_carry(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Form partial products of (range >> 12) * probability
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      product_rows[i] = probability[i] ? (W'(range_in[31:12]) << i) : '0;
    end
  end

  // Reduce twelve rows to two
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level_one[2*g] = csa_sum(product_rows[3*g], product_rows[3*g+1], product_rows[3*g+2]);
      level_one[2*g+1] = csa_carry(product_rows[3*g], product_rows[3*g+1], product_rows[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      level_two[2*g] = csa_sum(level_one[3*g], level_one[3*g+1], level_one[3*g+2]);
      level_two[2*g+1] = csa_carry(level_one[3*g], level_one[3*g+1], level_one[3*g+2]);
    end
    level_two[4] = level_one[6];
    level_two[5] = level_one[7];
    for (int g = 0; g < 2; g++) begin
      level_three[2*g] = csa_sum(level_two[3*g], level_two[3*g+1], level_two[3*g+2]);
      level_three[2*g+1] = csa_carry(level_two[3*g], level_two[3*g+1], level_two[3*g+2]);
    end
    level_four[0] = csa_sum(level_three[0], level_three[1], level_three[2]);
    level_four[1] = csa_carry(level_three[0], level_three[1], level_three[2]);
    level_four[2] = level_three[3];
    level_five[0] = csa_sum(level_four[0], level_four[1], level_four[2]);
    level_five[1] = csa_carry(level_four[0], level_four[1], level_four[2]);
  end

  // Fold the code compare and the range subtraction into the tree
  // Adding the complement gives bound - x - 1 modulo 2^33: its sign bit is the compare,
  // and its complement is x - bound, so no separate subtractor follows the product.
  assign code_sum = csa_sum(level_five[0], level_five[1], ~{1'b0, code_in});
  assign code_carry = csa_carry(level_five[0], level_five[1], ~{1'b0, code_in});
  assign range_sum = csa_sum(level_five[0], level_five[1], ~{1'b0, range_in});
  assign range_carry = csa_carry(level_five[0], level_five[1], ~{1'b0, range_in});

  // Resolve the three sums
  assign bound = level_five[0] + level_five[1];
  assign code_excess = code_sum + code_carry;
  assign range_excess = range_sum + range_carry;
  assign code_less = ~code_excess[31:0];
  assign range_less = ~range_excess[31:0];
  assign bit_out = ~code_excess[W-1];

  // Renormalize both outcomes before the compare resolves
  // The compare's carry arrives last, so it only selects between two finished results.
  assign bound_below_24 = ~|bound[31:24];
  assign bound_below_16 = ~|bound[31:16];
  assign less_below_24 = ~|range_less[31:24];
  assign less_below_16 = ~|range_less[31:16];

  always_comb begin
    if (bound_below_16) begin
      range_one = {bound[15:0], 16'h0000};
      code_one = {code_in[15:0], byte_window[7:0], byte_window[15:8]};
      pop_one = 2'd2;
    end else if (bound_below_24) begin
      range_one = {bound[23:0], 8'h00};
      code_one = {code_in[23:0], byte_window[7:0]};
      pop_one = 2'd1;
    end else begin
      range_one = bound[31:0];
      code_one = code_in;
      pop_one = 2'd0;
    end
  end

  always_comb begin
    if (less_below_16) begin
      range_zero = {range_less[15:0], 16'h0000};
      code_zero = {code_less[15:0], byte_window[7:0], byte_window[15:8]};
      pop_zero = 2'd2;
    end else if (less_below_24) begin
      range_zero = {range_less[23:0], 8'h00};
      code_zero = {code_less[23:0], byte_window[7:0]};
      pop_zero = 2'd1;
    end else begin
      range_zero = range_less;
      code_zero = code_less;
      pop_zero = 2'd0;
    end
  end

  // Select by the resolved bit
  assign range_out = bit_out ? range_one : range_zero;
  assign code_out = bit_out ? code_one : code_zero;
  assign pop = bit_out ? pop_one : pop_zero;

endmodule
