// Counter select and stretch

module cmd_select_stretch
  import cmd_pkg::*;
#(
  parameter int MODELS = N_MODELS
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic [3:0]                          cycle,
  input  logic [14:1]                         stage_valid,
  input  logic [MODELS-1:0][127:0]            counter_rdata,
  input  logic [MODELS-1:0][7:0]              expected_check,
  output logic [MODELS-1:0]                   hit,
  output logic [NODES-1:0][11:0]              stretched
);

  localparam logic signed [11:0] NEUTRAL_STRETCH = 12'sd2;

  logic                                 hold_clock;
  logic [MODELS-2:0][NODES-1:0][7:0]    counter_hold;
  logic [3:0]                           step_position;
  logic [1:0]                           model;
  logic                                 step_valid;
  logic [NODES-1:0][7:0]                source;
  logic [NODES-1:0][11:0]               lookup;

  // Compare check bytes
  for (genvar m = 0; m < MODELS; m++) begin : g_check
    assign hit[m] = counter_rdata[m][127:120] == expected_check[m];
  end

  // Hold the later models' counters
  // A missed word is replaced here by neutral counters, so every later use sees the miss rule applied.
  cmd_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (stage_valid[3]),
    .test_en   (scan_en),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    for (int m = 1; m < MODELS; m++) begin
      counter_hold[m-1] <= hit[m] ? counter_rdata[m][119:0] : {NODES{8'h80}};
    end
  end

  // Stretch model m at C(3+m)
  // Model 0 is stretched straight from the read data, and a miss selects stretch(128) after the lookup.
  assign step_position = cycle - 4'd2;
  assign model = step_position[1:0];
  assign step_valid = |stage_valid[2+MODELS:3];

  for (genvar n = 0; n < NODES; n++) begin : g_node
    assign source[n] = (model == 2'd0) ? counter_rdata[0][8*n +: 8] : counter_hold[model - 2'd1][n];

    cmd_stretch u_stretch (
      .counter (source[n]),
      .logit   (lookup[n])
    );
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      for (int n = 0; n < NODES; n++) begin
        stretched[n] <= (model == 2'd0 && !hit[0]) ? NEUTRAL_STRETCH : lookup[n];
      end
    end
  end

endmodule
