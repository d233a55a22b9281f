// SRAM BIST collar

module cmd_sram_collar #(
  parameter int WIDTH = 128,
  parameter int ADDR_BITS = 8,
  parameter int GROUP_BITS = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_en,
  input  logic                 bist_cmd_valid,
  input  logic                 bist_cmd_we,
  input  logic [7:0]           bist_cmd_addr,
  input  logic                 bist_cmd_data,
  input  logic                 bist_cmd_bg,
  input  logic                 bist_cmd_clr,
  output logic                 request_ce,
  output logic                 request_we,
  output logic [ADDR_BITS-1:0] request_addr,
  output logic [WIDTH-1:0]     request_wdata,
  input  logic [WIDTH-1:0]     read_data,
  output logic                 bist_fail,
  output logic [7:0]           bist_fail_addr
);

  localparam int GROUPS = WIDTH / GROUP_BITS;

  logic                 in_range;
  logic                 pattern_even;
  logic                 pattern_odd;
  logic                 read_issue;
  logic                 clear;
  logic                 read_valid_access;
  logic                 read_valid_data;
  logic                 expect_even_access;
  logic                 expect_odd_access;
  logic                 expect_even_data;
  logic                 expect_odd_data;
  logic [ADDR_BITS-1:0] address_access;
  logic [ADDR_BITS-1:0] address_data;
  logic [ADDR_BITS-1:0] address_compare;
  logic [WIDTH-1:0]     expected_word;
  logic [GROUPS-1:0]    group_mismatch;
  logic                 any_mismatch;
  logic [ADDR_BITS-1:0] fail_address;

  // Decode command
  // A bank with fewer words ignores commands beyond its last address.
  assign in_range = {1'b0, bist_cmd_addr} < 9'(2 ** ADDR_BITS);
  assign pattern_even = bist_cmd_data ^ (bist_cmd_bg & bist_cmd_addr[0]);
  assign pattern_odd = bist_cmd_data ^ (bist_cmd_bg & ~bist_cmd_addr[0]);
  assign read_issue = bist_en & bist_cmd_valid & ~bist_cmd_we & in_range;
  assign clear = bist_en & bist_cmd_clr;

  // Form macro request
  assign request_ce = bist_cmd_valid & in_range;
  assign request_we = bist_cmd_we;
  assign request_addr = bist_cmd_addr[ADDR_BITS-1:0];
  assign request_wdata = {(WIDTH / 2){pattern_odd, pattern_even}};

  // Track reads through the macro latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_access <= 1'b0;
      read_valid_data <= 1'b0;
    end else begin
      read_valid_access <= read_issue;
      read_valid_data <= read_valid_access;
    end
  end

  always_ff @(posedge clk) begin
    expect_even_access <= pattern_even;
    expect_odd_access <= pattern_odd;
    address_access <= request_addr;
    expect_even_data <= expect_even_access;
    expect_odd_data <= expect_odd_access;
    address_data <= address_access;
    address_compare <= address_data;
  end

  // Compare read data in groups
  // The compare taps the macro output beside the functional path and is registered per group,
  // so the read path gains only the load of one XOR input on each bit.
  assign expected_word = {(WIDTH / 2){expect_odd_data, expect_even_data}};

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_mismatch[g] <= read_valid_data & (|(read_data[g*GROUP_BITS +: GROUP_BITS] ^ expected_word[g*GROUP_BITS +: GROUP_BITS]));
    end
  end

  assign any_mismatch = |group_mismatch;

  // Keep first failing address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
      fail_address <= '0;
    end else if (clear) begin
      bist_fail <= 1'b0;
      fail_address <= '0;
    end else if (any_mismatch && !bist_fail) begin
      bist_fail <= 1'b1;
      fail_address <= address_compare;
    end
  end

  assign bist_fail_addr = 8'(fail_address);

endmodule
