// Node update and hold register

module cmd_node_update
  import cmd_pkg::*;
#(
  parameter int MODELS = N_MODELS
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [3:0]                            cycle,
  input  logic [14:1]                           stage_valid,
  input  logic [MODELS-1:0][127:0]              counter_rdata,
  input  logic [NODES-1:0][MODELS:0][11:0]      weight_rdata,
  input  logic [SLOTS-1:0][MODELS-1:0]          slot_hit,
  input  logic [SLOTS-1:0][MODELS-1:0][7:0]     slot_check,
  input  logic [NODES-1:0][11:0]                stretched,
  input  logic [3:1][3:0]                       visit_node,
  input  logic                                  step_bit,
  input  logic [11:0]                           step_negated,
  input  logic [SLOTS-1:0][2:0]                 counter_shift,
  input  logic [SLOTS-1:0][3:0]                 mixer_shift,
  output logic [MODELS-1:0][127:0]              counter_wdata,
  output logic [NODES-1:0][MODELS:0][11:0]      weight_wdata
);

  localparam int FIRST = decode_first(MODELS);

  logic [13:9]                            strobe;
  logic [1:0][MODELS-1:0][11:0]           root_stretch;
  logic [3:0]                             capture_position;
  logic [3:0]                             reread_position;
  logic [1:0]                             reread_slot;
  logic                                   root_select;
  logic [MODELS-1:0]                      reread_hit;
  logic [MODELS-1:0][7:0]                 reread_check;
  logic [2:0]                             nibble_counter_shift;
  logic [3:0]                             nibble_mixer_shift;
  logic                                   hold_load;
  logic [MODELS-1:0][NODES-1:0][7:0]      hold_counter;
  logic [NODES-1:0][MODELS:0][11:0]       hold_weight;
  logic [MODELS-1:0][7:0]                 hold_check;
  logic [MODELS-1:0][11:0]                select_stretch;
  logic                                   recent_bit;
  logic [11:0]                            recent_negated;
  logic                                   delayed_bit;
  logic [11:0]                            delayed_negated;
  logic                                   operand_bit;
  logic [11:0]                            operand_negated;
  logic signed [12:0]                     error;
  logic [MODELS:0][23:0]                  delta;
  logic [MODELS-1:0][7:0]                 update_counter;
  logic [MODELS:0][11:0]                  update_weight;
  logic [NODES-1:0]                       update_select;
  logic [MODELS:0][11:0]                  new_weight;

  // Copy the stage flags of C9 to C13
  // The hold register and the operand selects load these flags heavily, so the unit keeps its own copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= '0;
    end else begin
      strobe <= stage_valid[12:8];
    end
  end

  // Capture the root stretches
  // The mixer's stretch of node 1 is the stretch that the root's update needs. Two copies,
  // selected by slot parity, keep it until C9 while the next slot stretches its own models.
  assign capture_position = cycle - 4'd3;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MODELS; m++) begin
      if (stage_valid[4+m]) begin
        root_stretch[capture_position[2]][m] <= stretched[0];
      end
    end
  end

  // Capture the nibble's lookups and settings one cycle ahead
  // The later stages then start from these flops instead of a decode of the lane counter.
  assign reread_position = cycle - 4'd7;
  assign reread_slot = reread_position[3:2];

  // The settings are captured at C9 because the next slot's C8 comes before this slot's last use.
  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      root_select <= reread_slot[0];
      reread_hit <= slot_hit[reread_slot];
      reread_check <= slot_check[reread_slot];
    end
    if (strobe[9]) begin
      nibble_counter_shift <= counter_shift[reread_slot];
      nibble_mixer_shift <= mixer_shift[reread_slot];
    end
  end

  // Load the hold register at C10
  // A missed word is loaded as neutral counters with the new check byte, so the write-back
  // always stores the fifteen counters of one context. Nodes 1 to 7 take their new fields
  // at C11 to C13, and nodes 8 to 15 are merged into the write words instead.
  assign hold_load = strobe[10];

  for (genvar n = 0; n < NODES; n++) begin : g_hold
    logic                          node_clock;
    logic                          node_enable;
    logic [MODELS-1:0][7:0]        counter;
    logic [MODELS:0][11:0]         weight;

    if (n < 7) begin : g_written
      assign node_enable = hold_load | update_select[n];
    end else begin : g_merged
      assign node_enable = hold_load;
    end

    cmd_clock_gate u_gate (
      .clk       (clk),
      .enable    (node_enable),
      .test_en   (scan_en),
      .gated_clk (node_clock)
    );

    always_ff @(posedge node_clock) begin
      for (int m = 0; m < MODELS; m++) begin
        counter[m] <= hold_load ? (reread_hit[m] ? counter_rdata[m][8*n +: 8] : 8'h80) : update_counter[m];
      end
      weight <= hold_load ? weight_rdata[n] : new_weight;
    end

    for (genvar m = 0; m < MODELS; m++) begin : g_model
      assign hold_counter[m][n] = counter[m];
    end
    assign hold_weight[n] = weight;
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_check <= reread_check;
    end
  end

  // Select and stretch node d's counters at C(9+d)
  // The root takes the mixer's stretch, node 2 or 3 reads the re-read data directly, and the
  // deeper nodes read the hold register. The nodes of one depth are a contiguous group, so each
  // depth selects within its group by the path bits.
  for (genvar m = 0; m < MODELS; m++) begin : g_select
    logic [3:0][7:0] depth_two;
    logic [7:0][7:0] depth_three;
    logic [7:0]      read_counter;
    logic [7:0]      held_counter;
    logic [7:0]      source;
    logic [11:0]     lookup;

    assign depth_two = hold_counter[m][6:3];
    assign depth_three = hold_counter[m][14:7];
    assign read_counter = !reread_hit[m] ? 8'h80 : visit_node[1][0] ? counter_rdata[m][23:16] : counter_rdata[m][15:8];
    assign held_counter = strobe[11] ? depth_two[visit_node[2][1:0]] : depth_three[visit_node[3][2:0]];
    assign source = strobe[10] ? read_counter : held_counter;

    cmd_stretch u_stretch (
      .counter (source),
      .logit   (lookup)
    );

    always_ff @(posedge clk) begin
      select_stretch[m] <= strobe[9] ? root_stretch[root_select][m] : lookup;
    end
  end

  // Hold each step's bit and probability until C(10+d)
  // Step d runs at C(FIRST+d), one or two cycles before its node's update scales the error.
  always_ff @(posedge clk) begin
    recent_bit <= step_bit;
    recent_negated <= step_negated;
    delayed_bit <= recent_bit;
    delayed_negated <= recent_negated;
  end

  assign operand_bit = (FIRST == 9) ? recent_bit : delayed_bit;
  assign operand_negated = (FIRST == 9) ? recent_negated : delayed_negated;

  // Scale the error by each input at C(10+d)
  // With p between 1 and 4095, 4096 y - p is the 13-bit value {~y, -p[11:0]}.
  assign error = {~operand_bit, operand_negated};

  for (genvar m = 0; m < MODELS; m++) begin : g_multiply
    logic signed [23:0] product;
    logic signed [23:0] scaled;

    cmd_multiply_add #(
      .A_BITS (13),
      .B_BITS (12),
      .WIDTH  (24)
    ) u_multiply (
      .multiplicand (error),
      .multiplier   (select_stretch[m]),
      .addend       (24'h000000),
      .result       (product)
    );

    assign scaled = product >>> nibble_mixer_shift;

    always_ff @(posedge clk) begin
      delta[m] <= scaled;
    end
  end

  always_ff @(posedge clk) begin
    delta[MODELS] <= $signed({{3{error[12]}}, error, 8'h00}) >>> nibble_mixer_shift;
  end

  // Train node d's counters at C(10+d)
  for (genvar m = 0; m < MODELS; m++) begin : g_counter
    logic [1:0][7:0]   depth_one;
    logic [3:0][7:0]   depth_two;
    logic [7:0][7:0]   depth_three;
    logic [7:0]        old_counter;
    logic signed [9:0] difference;
    logic signed [9:0] step;
    logic [7:0]        new_counter;

    assign depth_one = hold_counter[m][2:1];
    assign depth_two = hold_counter[m][6:3];
    assign depth_three = hold_counter[m][14:7];

    always_comb begin
      if (strobe[10]) begin
        old_counter = reread_hit[m] ? counter_rdata[m][7:0] : 8'h80;
      end else if (strobe[11]) begin
        old_counter = depth_one[visit_node[1][0]];
      end else if (strobe[12]) begin
        old_counter = depth_two[visit_node[2][1:0]];
      end else begin
        old_counter = depth_three[visit_node[3][2:0]];
      end
    end

    assign difference = $signed({2'b00, operand_bit ? 8'hFF : 8'h00}) - $signed({2'b00, old_counter});
    assign step = difference >>> nibble_counter_shift;

    cmd_prefix_add #(
      .WIDTH (8)
    ) u_add (
      .a   (old_counter),
      .b   (step[7:0]),
      .sum (new_counter)
    );

    always_ff @(posedge clk) begin
      update_counter[m] <= new_counter;
    end
  end

  // Hold node d's old weights for C(11+d)
  for (genvar i = 0; i <= MODELS; i++) begin : g_operand
    logic [1:0][11:0] depth_one;
    logic [3:0][11:0] depth_two;
    logic [7:0][11:0] depth_three;

    for (genvar k = 0; k < 8; k++) begin : g_node
      if (k < 2) begin : g_one
        assign depth_one[k] = hold_weight[1+k][i];
      end
      if (k < 4) begin : g_two
        assign depth_two[k] = hold_weight[3+k][i];
      end
      assign depth_three[k] = hold_weight[7+k][i];
    end

    always_ff @(posedge clk) begin
      if (strobe[10]) begin
        update_weight[i] <= weight_rdata[0][i];
      end else if (strobe[11]) begin
        update_weight[i] <= depth_one[visit_node[1][0]];
      end else if (strobe[12]) begin
        update_weight[i] <= depth_two[visit_node[2][1:0]];
      end else begin
        update_weight[i] <= depth_three[visit_node[3][2:0]];
      end
    end
  end

  // Mark the node that C(11+d) updates
  always_ff @(posedge clk) begin
    for (int n = 0; n < NODES; n++) begin
      if (n == 0) begin
        update_select[n] <= strobe[10];
      end else if (n < 3) begin
        update_select[n] <= strobe[11] && 32'(visit_node[1][0]) == n - 1;
      end else if (n < 7) begin
        update_select[n] <= strobe[12] && 32'(visit_node[2][1:0]) == n - 3;
      end else begin
        update_select[n] <= strobe[13] && 32'(visit_node[3][2:0]) == n - 7;
      end
    end
  end

  // Update node d's weights at C(11+d)
  // A weight lies between -2048 and 2047, so a step beyond 4095 either way saturates the sum
  // whatever the weight. The step's range is therefore tested beside a 14-bit add of its low bits.
  for (genvar i = 0; i <= MODELS; i++) begin : g_weight
    logic               step_high;
    logic               step_low;
    logic signed [13:0] total;
    logic               overflow;

    assign step_high = !delta[i][23] && (|delta[i][22:12]);
    assign step_low = delta[i][23] && !(&delta[i][22:12]);
    cmd_prefix_add #(
      .WIDTH (14)
    ) u_add (
      .a   ({{2{update_weight[i][11]}}, update_weight[i]}),
      .b   ({delta[i][12], delta[i][12:0]}),
      .sum (total)
    );

    assign overflow = total[13:11] != {3{total[13]}};

    always_comb begin
      if (step_high) begin
        new_weight[i] = 12'h7FF;
      end else if (step_low) begin
        new_weight[i] = 12'h800;
      end else if (overflow) begin
        new_weight[i] = total[13] ? 12'h800 : 12'h7FF;
      end else begin
        new_weight[i] = total[11:0];
      end
    end
  end

  // Merge the last node into the write words at C14
  for (genvar n = 0; n < NODES; n++) begin : g_merge
    if (n < 7) begin : g_held
      for (genvar m = 0; m < MODELS; m++) begin : g_model
        assign counter_wdata[m][8*n +: 8] = hold_counter[m][n];
      end
      assign weight_wdata[n] = hold_weight[n];
    end else begin : g_last
      for (genvar m = 0; m < MODELS; m++) begin : g_model
        assign counter_wdata[m][8*n +: 8] = update_select[n] ? update_counter[m] : hold_counter[m][n];
      end
      assign weight_wdata[n] = update_select[n] ? new_weight : hold_weight[n];
    end
  end

  for (genvar m = 0; m < MODELS; m++) begin : g_check
    assign counter_wdata[m][127:120] = hold_check[m];
  end

endmodule
