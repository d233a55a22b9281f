// Node update and hold register

module cmd_node_update
  import cmd_pkg::*;
#(
  parameter int MODELS = N_MODELS
) (
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic [3:0]                            cycle,
  input  logic [14:1]                           stage_valid,
  input  logic [MODELS-1:0][127:0]              counter_rdata,
  input  logic [NODES-1:0][MODELS:0][11:0]      weight_rdata,
  input  logic [SLOTS-1:0][MODELS-1:0]          slot_hit,
  input  logic [SLOTS-1:0][MODELS-1:0][7:0]     slot_check,
  input  logic [NODES-1:0][11:0]                stretched,
  input  logic [3:1][3:0]                       visit_node,
  input  logic [3:0]                            visit_bit,
  input  logic [3:0][11:0]                      visit_negated,
  input  logic [SLOTS-1:0][2:0]                 counter_shift,
  input  logic [SLOTS-1:0][3:0]                 mixer_shift,
  output logic [MODELS-1:0][127:0]              counter_wdata,
  output logic [NODES-1:0][MODELS:0][11:0]      weight_wdata
);

  logic [1:0][MODELS-1:0][11:0]           root_stretch;
  logic [3:0]                             capture_position;
  logic                                   hold_load;
  logic [3:0]                             load_position;
  logic [MODELS-1:0]                      load_hit;
  logic [MODELS-1:0][7:0]                 load_check;
  logic [MODELS-1:0][NODES-1:0][7:0]      hold_counter;
  logic [NODES-1:0][MODELS:0][11:0]       hold_weight;
  logic [MODELS-1:0][7:0]                 hold_check;
  logic [3:0]                             select_position;
  logic [1:0]                             select_depth;
  logic [1:0]                             select_slot;
  logic                                   select_valid;
  logic [3:0]                             select_node;
  logic [MODELS-1:0][11:0]                select_stretch;
  logic [3:0]                             multiply_position;
  logic [1:0]                             multiply_depth;
  logic [1:0]                             multiply_slot;
  logic                                   multiply_valid;
  logic signed [12:0]                     error;
  logic [3:0]                             shift;
  logic [MODELS:0][23:0]                  delta;
  logic [3:0]                             update_position;
  logic [1:0]                             update_depth;
  logic [1:0]                             update_slot;
  logic                                   update_valid;
  logic                                   update_write;
  logic [3:0]                             update_node;
  logic                                   update_bit;
  logic [MODELS-1:0][7:0]                 new_counter;
  logic [MODELS:0][11:0]                  new_weight;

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

  // Load the hold register at C10
  // A missed word is loaded as neutral counters with the new check byte, so the write-back
  // always stores the fifteen counters of one context.
  assign hold_load = stage_valid[10];
  assign load_position = cycle - 4'd9;
  assign load_hit = slot_hit[load_position[3:2]];
  assign load_check = slot_check[load_position[3:2]];

  for (genvar n = 0; n < NODES; n++) begin : g_hold
    logic                          node_clock;
    logic                          node_enable;
    logic [MODELS-1:0][7:0]        counter;
    logic [MODELS:0][11:0]         weight;

    assign node_enable = hold_load | (update_write & (update_node == 4'(n + 1)));

    cmd_clock_gate u_gate (
      .clk       (clk),
      .enable    (node_enable),
      .test_en   (scan_en),
      .gated_clk (node_clock)
    );

    always_ff @(posedge node_clock) begin
      for (int m = 0; m < MODELS; m++) begin
        counter[m] <= hold_load ? (load_hit[m] ? counter_rdata[m][8*n +: 8] : 8'h80) : new_counter[m];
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
      hold_check <= load_check;
    end
  end

  // Select and stretch node d's counters at C(9+d)
  // The root takes the mixer's stretch, node 2 or 3 reads the re-read data directly, and the
  // deeper nodes read the hold register.
  assign select_position = cycle - 4'd8;
  assign select_depth = select_position[1:0];
  assign select_slot = select_position[3:2];
  assign select_valid = |stage_valid[12:9];
  assign select_node = visit_node[(select_depth == 2'd0) ? 2'd1 : select_depth];

  for (genvar m = 0; m < MODELS; m++) begin : g_select
    logic [7:0] read_counter;
    logic [7:0] held_counter;
    logic [7:0] source;
    logic [11:0] lookup;

    assign read_counter = !load_hit[m] ? 8'h80 : visit_node[1][0] ? counter_rdata[m][23:16] : counter_rdata[m][15:8];
    assign held_counter = hold_counter[m][select_node - 4'd1];
    assign source = (select_depth == 2'd1) ? read_counter : held_counter;

    cmd_stretch u_stretch (
      .counter (source),
      .logit   (lookup)
    );

    always_ff @(posedge clk) begin
      if (select_valid) begin
        select_stretch[m] <= (select_depth == 2'd0) ? root_stretch[select_slot[0]][m] : lookup;
      end
    end
  end

  // Scale the error by each input at C(10+d)
  // With p between 1 and 4095, 4096 y - p is the 13-bit value {~y, -p[11:0]}.
  assign multiply_position = cycle - 4'd9;
  assign multiply_depth = multiply_position[1:0];
  assign multiply_slot = multiply_position[3:2];
  assign multiply_valid = |stage_valid[13:10];
  assign error = {~visit_bit[multiply_depth], visit_negated[multiply_depth]};
  assign shift = mixer_shift[multiply_slot];

  for (genvar m = 0; m < MODELS; m++) begin : g_multiply
    logic signed [23:0] product;

    assign product = error * $signed(select_stretch[m]);

    always_ff @(posedge clk) begin
      if (multiply_valid) begin
        delta[m] <= product >>> shift;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_valid) begin
      delta[MODELS] <= $signed({{3{error[12]}}, error, 8'h00}) >>> shift;
    end
  end

  // Update node d at C(11+d)
  assign update_position = cycle - 4'd10;
  assign update_depth = update_position[1:0];
  assign update_slot = update_position[3:2];
  assign update_valid = |stage_valid[14:11];
  assign update_write = update_valid & (update_depth != 2'd3);
  assign update_node = (update_depth == 2'd0) ? 4'd1 : visit_node[update_depth];
  assign update_bit = visit_bit[update_depth];

  for (genvar m = 0; m < MODELS; m++) begin : g_counter
    logic [7:0]        old_counter;
    logic signed [9:0] difference;
    logic signed [9:0] step;

    assign old_counter = hold_counter[m][update_node - 4'd1];
    assign difference = $signed({2'b00, update_bit ? 8'hFF : 8'h00}) - $signed({2'b00, old_counter});
    assign step = difference >>> counter_shift[update_slot];
    assign new_counter[m] = old_counter + step[7:0];
  end

  for (genvar i = 0; i <= MODELS; i++) begin : g_weight
    logic signed [11:0] old_weight;
    logic signed [24:0] total;

    assign old_weight = hold_weight[update_node - 4'd1][i];
    assign total = $signed({{13{old_weight[11]}}, old_weight}) + $signed({delta[i][23], delta[i]});
    assign new_weight[i] = (total > 25'sd2047) ? 12'h7FF : (total < -25'sd2048) ? 12'h800 : total[11:0];
  end

  // Merge the last node into the write words at C14
  for (genvar n = 0; n < NODES; n++) begin : g_merge
    logic last_node;

    assign last_node = update_node == 4'(n + 1);

    for (genvar m = 0; m < MODELS; m++) begin : g_model
      assign counter_wdata[m][8*n +: 8] = last_node ? new_counter[m] : hold_counter[m][n];
    end
    assign weight_wdata[n] = last_node ? new_weight : hold_weight[n];
  end

  for (genvar m = 0; m < MODELS; m++) begin : g_check
    assign counter_wdata[m][127:120] = hold_check[m];
  end

endmodule
