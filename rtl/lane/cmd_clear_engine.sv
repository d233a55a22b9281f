// Clear engine

module cmd_clear_engine (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] cycle,
  input  logic       open_valid,
  input  logic [1:0] open_slot,
  output logic       busy,
  output logic       request,
  output logic [1:0] slot,
  output logic [5:0] index
);

  // Request one address in the cycle ahead of each phase-0 access
  assign request = busy & (cycle[1:0] == 2'd2);

  // Walk the slot's 64 counter words
  // The 16 weight sets use the first 16 of these addresses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      index <= 6'd0;
    end else if (open_valid) begin
      busy <= 1'b1;
      index <= 6'd0;
    end else if (request) begin
      busy <= index != 6'd63;
      index <= index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (open_valid) begin
      slot <= open_slot;
    end
  end

endmodule
