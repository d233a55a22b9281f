// Counter select and stretch

module cmd_select_stretch
  import cmd_pkg::*;
#(
  parameter int MODELS = N_MODELS
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic [14:1]                         stage_valid,
  input  logic [MODELS-1:0][127:0]            counter_rdata,
  input  logic [MODELS-1:0][7:0]              expected_check,
  output logic [MODELS-1:0]                   hit,
  output logic [NODES-1:0][11:0]              stretched
);

  localparam logic signed [11:0] NEUTRAL_STRETCH = 12'sd2;

  logic                                 hold_clock;
  logic                                 hold_enable;
  logic [MODELS-2:0][NODES-1:0][7:0]    counter_hold;
  logic                                 step_valid;
  logic [NODES-1:0][7:0]                source;
  logic [NODES-1:0][11:0]               lookup;

  // Compare check bytes
  for (genvar m = 0; m < MODELS; m++) begin : g_check
    assign hit[m] = counter_rdata[m][127:120] == expected_check[m];
  end

  // Hold the later models' counters
  // A missed word is replaced here by neutral counters, so every later use sees the miss rule applied.
  // The held counters shift down by one model per step, so the stretch of model m > 0 reads one register.
  assign step_valid = |stage_valid[2+MODELS:3];
  assign hold_enable = stage_valid[3] | step_valid;

  cmd_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_enable),
    .test_en   (scan_en),
    .gated_clk (hold_clock)
  );

  for (genvar m = 1; m < MODELS; m++) begin : g_hold
    logic [NODES-1:0][7:0] next_counter;

    if (m == MODELS - 1) begin : g_last
      assign next_counter = counter_hold[m-1];
    end else begin : g_shift
      assign next_counter = counter_hold[m];
    end

    always_ff @(posedge hold_clock) begin
      if (stage_valid[3]) begin
        counter_hold[m-1] <= hit[m] ? counter_rdata[m][119:0] : {NODES{8'h80}};
      end else begin
        counter_hold[m-1] <= next_counter;
      end
    end
  end

  // Stretch model m at C(3+m)
  // Model 0 is stretched straight from the read data, and a miss selects stretch(128) after the lookup.
  for (genvar n = 0; n < NODES; n++) begin : g_node
    assign source[n] = stage_valid[3] ? counter_rdata[0][8*n +: 8] : counter_hold[0][n];

    cmd_stretch u_stretch (
      .counter (source[n]),
      .logit   (lookup[n])
    );
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      for (int n = 0; n < NODES; n++) begin
        stretched[n] <= (stage_valid[3] && !hit[0]) ? NEUTRAL_STRETCH : lookup[n];
      end
    end
  end

endmodule
