// Mixer

module cmd_mixer
  import cmd_pkg::*;
#(
  parameter int MODELS = N_MODELS
) (
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic [3:0]                             cycle,
  input  logic [14:1]                            stage_valid,
  input  logic [NODES-1:0][MODELS:0][11:0]       weight_rdata,
  input  logic [NODES-1:0][11:0]                 stretched,
  output logic [NODES-1:0][SUM_BITS-1:0]         sum
);

  // Add the bias in the first product with four models
  // With four models the sums are still in use at C7, when the next slot would preload them,
  // so the bias weights are held and added by the first multiply-add instead.
  localparam bit LATE_BIAS = (MODELS == 4);

  logic                                 hold_clock;
  logic [MODELS-1:0][NODES-1:0][11:0]   weight_hold;
  logic [NODES-1:0][11:0]               bias_hold;
  logic [3:0]                           step_position;
  logic [1:0]                           model;
  logic                                 step_valid;
  logic                                 first_step;

  // Hold the model weights from C3
  cmd_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (stage_valid[3]),
    .test_en   (scan_en),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    for (int m = 0; m < MODELS; m++) begin
      for (int n = 0; n < NODES; n++) begin
        weight_hold[m][n] <= weight_rdata[n][m];
      end
    end
  end

  if (LATE_BIAS) begin : g_late_bias
    always_ff @(posedge hold_clock) begin
      for (int n = 0; n < NODES; n++) begin
        bias_hold[n] <= weight_rdata[n][MODELS];
      end
    end
  end else begin : g_preload
    assign bias_hold = '0;
  end

  // Apply model m at C(4+m)
  assign step_position = cycle - 4'd3;
  assign model = step_position[1:0];
  assign step_valid = |stage_valid[3+MODELS:4];
  assign first_step = model == 2'd0;

  for (genvar n = 0; n < NODES; n++) begin : g_node
    logic signed [11:0]         weight;
    logic signed [23:0]         product;
    logic signed [SUM_BITS-1:0] addend;
    logic signed [SUM_BITS-1:0] preload;

    assign weight = weight_hold[model][n];
    assign product = weight * $signed(stretched[n]);
    assign preload = LATE_BIAS ? {{(SUM_BITS-20){bias_hold[n][11]}}, bias_hold[n], 8'h00}
                               : {{(SUM_BITS-20){weight_rdata[n][MODELS][11]}}, weight_rdata[n][MODELS], 8'h00};
    assign addend = (LATE_BIAS && first_step) ? preload : sum[n];

    always_ff @(posedge clk) begin
      if (!LATE_BIAS && stage_valid[3]) begin
        sum[n] <= preload;
      end else if (step_valid) begin
        sum[n] <= addend + {{(SUM_BITS-24){product[23]}}, product};
      end
    end
  end

endmodule
