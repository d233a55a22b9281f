// Mixer

module cmd_mixer
  import cmd_pkg::*;
#(
  parameter int MODELS = N_MODELS
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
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
  logic                                 hold_enable;
  logic [MODELS-1:0][NODES-1:0][11:0]   weight_hold;
  logic [NODES-1:0][11:0]               bias_hold;
  logic                                 step_valid;
  logic                                 first_step;

  // Strobe the steps from registers
  // The strobes are decoded a cycle ahead from the stage flags, so no step starts at the lane counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= |stage_valid[2+MODELS:3];
    end
  end

  assign first_step = stage_valid[4];

  // Hold the model weights from C3
  // The held weights shift down by one model per step, so each product takes model 0's flops.
  assign hold_enable = stage_valid[3] | step_valid;

  cmd_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_enable),
    .test_en   (scan_en),
    .gated_clk (hold_clock)
  );

  for (genvar m = 0; m < MODELS; m++) begin : g_hold
    logic [NODES-1:0][11:0] next_weight;

    if (m == MODELS - 1) begin : g_last
      assign next_weight = weight_hold[m];
    end else begin : g_shift
      assign next_weight = weight_hold[m+1];
    end

    always_ff @(posedge hold_clock) begin
      for (int n = 0; n < NODES; n++) begin
        weight_hold[m][n] <= stage_valid[3] ? weight_rdata[n][m] : next_weight[n];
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
  // Each sum adds its product in one carry-save tree with a single carry-propagate adder.
  for (genvar n = 0; n < NODES; n++) begin : g_node
    logic [SUM_BITS-1:0] addend;
    logic [SUM_BITS-1:0] preload;
    logic [SUM_BITS-1:0] total;

    assign preload = LATE_BIAS ? {{(SUM_BITS-20){bias_hold[n][11]}}, bias_hold[n], 8'h00}
                               : {{(SUM_BITS-20){weight_rdata[n][MODELS][11]}}, weight_rdata[n][MODELS], 8'h00};
    assign addend = (LATE_BIAS && first_step) ? preload : sum[n];

    cmd_multiply_add #(
      .A_BITS (12),
      .B_BITS (12),
      .WIDTH  (SUM_BITS)
    ) u_multiply_add (
      .multiplicand (weight_hold[0][n]),
      .multiplier   (stretched[n]),
      .addend       (addend),
      .result       (total)
    );

    always_ff @(posedge clk) begin
      if (!LATE_BIAS && stage_valid[3]) begin
        sum[n] <= preload;
      end else if (step_valid) begin
        sum[n] <= total;
      end
    end
  end

endmodule
