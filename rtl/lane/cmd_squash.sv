// Squash stage

module cmd_squash
  import cmd_pkg::*;
#(
  parameter int MODELS = N_MODELS
) (
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic [14:1]                    stage_valid,
  input  logic [NODES-1:0][SUM_BITS-1:0] sum,
  output logic [NODES-1:0][11:0]         squashed,
  output logic [NODES-1:0][11:0]         probability
);

  logic load_clock;

  // Squash all fifteen sums at C(4+N)
  for (genvar n = 0; n < NODES; n++) begin : g_unit
    cmd_squash_unit u_unit (
      .sum         (sum[n]),
      .probability (squashed[n])
    );
  end

  // Hold the node probabilities for the bit steps
  cmd_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (stage_valid[4+MODELS]),
    .test_en   (scan_en),
    .gated_clk (load_clock)
  );

  always_ff @(posedge load_clock) begin
    probability <= squashed;
  end

endmodule
