// Reset pipeline

module cmd_reset_pipe #(
  parameter int LANES = 8,
  parameter int MAX_DEPTH = 2,
  parameter logic [4*LANES-1:0] DEPTHS = '0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 hub_rst_n,
  output logic [MAX_DEPTH:1]   lane_stage_rst_n [LANES]
);

  // Register reset at the hub
  always_ff @(posedge clk) begin
    hub_rst_n <= rst_n;
  end

  // Carry reset to each lane
  // Lane k's depth is DEPTHS[4k+3:4k]. Tap j is the reset of the station at position j, and the
  // last tap is the lane's own reset.
  // Taps beyond a lane's depth repeat its last tap and drive nothing.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int DEPTH = int'(DEPTHS[4*k +: 4]);

    wire [DEPTH:0] chain_rst_n;

    assign chain_rst_n[0] = hub_rst_n;

    for (genvar j = 1; j <= DEPTH; j++) begin : g_stage
      logic stage_rst_n;

      (* keep *)
      always_ff @(posedge clk) begin
        stage_rst_n <= chain_rst_n[j-1];
      end

      assign chain_rst_n[j] = stage_rst_n;
    end

    for (genvar j = 1; j <= MAX_DEPTH; j++) begin : g_tap
      assign lane_stage_rst_n[k][j] = chain_rst_n[(j < DEPTH) ? j : DEPTH];
    end
  end

endmodule
