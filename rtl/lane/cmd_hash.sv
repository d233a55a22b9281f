// Slot history and context hash

module cmd_hash
  import cmd_pkg::*;
#(
  parameter int MODELS = N_MODELS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             issue_slot,
  input  logic                   open_valid,
  input  logic [1:0]             open_slot,
  input  logic                   nibble_valid,
  input  logic [1:0]             nibble_slot,
  input  logic [3:0]             nibble,
  output logic [MODELS-1:0][5:0] counter_index,
  output logic [MODELS-1:0][7:0] check,
  output logic [3:0]             weight_index,
  output logic                   byte_valid,
  output logic [1:0]             byte_slot,
  output logic [7:0]             byte_data
);

  localparam logic [3:0][39:0] SEEDS = {40'hC4A9177E53, 40'h96E5C1F07A, 40'h3B17D2A4C8, 40'h5A3C96E10F};

  logic [SLOTS-1:0][31:0] history;
  logic [SLOTS-1:0]       position;
  logic [SLOTS-1:0][3:0]  high;
  logic [31:0]            issue_history;
  logic                   issue_position;
  logic [3:0]             issue_high;
  logic [4:0]             key_low;

  // Mix one key by XOR and shift steps
  function automatic logic [13:0] mix(input logic [39:0] key, input logic [39:0] seed);
    logic [39:0] x;
    x = key ^ seed;
    x = x ^ (x >> 14);
    x = x ^ (x << 9);
    x = x ^ (x >> 20);
    x = x ^ (x << 3);
    x = x ^ (x >> 7);
    return x[13:0];
  endfunction

  // Hash the issuing slot's contexts
  assign issue_history = history[issue_slot];
  assign issue_position = position[issue_slot];
  assign issue_high = high[issue_slot];
  assign key_low = {issue_position, issue_position ? issue_high : 4'h0};

  for (genvar m = 0; m < MODELS; m++) begin : g_model
    logic [39:0] key;
    logic [13:0] hash;

    assign key = {3'b000, 32'(issue_history & 32'((64'd1 << (8 * (m + 1))) - 64'd1)), key_low};
    assign hash = mix(key, SEEDS[m]);
    assign counter_index[m] = hash[5:0];
    assign check[m] = hash[13:6];
  end

  assign weight_index = {issue_position, issue_history[7:5]};

  // Advance the history by one nibble
  always_ff @(posedge clk) begin
    if (open_valid) begin
      history[open_slot] <= 32'h0;
      position[open_slot] <= 1'b0;
      high[open_slot] <= 4'h0;
    end
    if (nibble_valid) begin
      if (position[nibble_slot]) begin
        history[nibble_slot] <= {history[nibble_slot][23:0], high[nibble_slot], nibble};
        position[nibble_slot] <= 1'b0;
        high[nibble_slot] <= 4'h0;
      end else begin
        position[nibble_slot] <= 1'b1;
        high[nibble_slot] <= nibble;
      end
    end
  end

  // Emit a decoded byte after each low nibble
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= nibble_valid & position[nibble_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (nibble_valid) begin
      byte_slot <= nibble_slot;
      byte_data <= {high[nibble_slot], nibble};
    end
  end

endmodule
