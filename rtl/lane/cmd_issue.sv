// Lane issue rule

module cmd_issue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [3:0] cycle,
  input  logic       stopped,
  input  logic [3:0] can_issue,
  input  logic [3:0] can_prime,
  input  logic [3:0] low_nibble,
  input  logic       out_room,
  output logic       issue_valid,
  output logic       prime_valid
);

  logic [1:0]      next_slot;
  logic            decide;
  logic [3:0][4:0] issue_age;

  // Decide one cycle ahead of the slot's issue cycle
  // A low nibble needs an output entry that no byte in flight has reserved.
  assign next_slot = cycle[3:2] + 2'd1;
  assign decide = cycle[1:0] == 2'd3 && !stopped;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      prime_valid <= 1'b0;
    end else begin
      issue_valid <= decide && can_issue[next_slot] && (!low_nibble[next_slot] || out_room);
      prime_valid <= decide && can_prime[next_slot];
    end
  end

  // Count cycles since each slot's last issue for the spacing check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_age <= {4{5'd16}};
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (issue_valid && cycle[3:2] == 2'(s)) begin
          issue_age[s] <= 5'd1;
        end else if (issue_age[s] != 5'd16) begin
          issue_age[s] <= issue_age[s] + 5'd1;
        end
      end
    end
  end

  // Check issue cycles and spacing
  // Arm the checks once a reset has been seen
  // Gate-level and random-start runs hold arbitrary state until the reset arrives.
  // Disarm them when scan_en rises, because the shift loads pattern data into every
  // flop, and rearm them only at the next reset.
  // Keep the flop and the guard below to one compare each. Synthesis removes both, but
  // more logic here reorders the lane netlist that the layout was built from.
  logic disarmed = 1'b1;

  always_ff @(posedge clk) begin
    if ({rst_n, scan_en} != 2'b10) begin
      disarmed <= scan_en;
    end
  end

  always_ff @(posedge clk) begin
    if ({rst_n, disarmed, scan_en} == 3'b100) begin
      assert (!((issue_valid || prime_valid) && cycle[1:0] != 2'd0));
      assert (!(issue_valid && prime_valid));
      assert (!(issue_valid && issue_age[cycle[3:2]] != 5'd16));
    end
  end

endmodule
