// Lane datapath

module cmd_lane_datapath
  import cmd_pkg::*;
#(
  parameter int MODELS = N_MODELS
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           cycle,
  input  logic                 issue_valid,
  input  logic                 prime_valid,
  input  logic [31:0]          prime_code,
  input  logic                 open_valid,
  input  logic [1:0]           open_slot,
  output logic                 clear_busy,
  input  logic [3:0][2:0]      counter_shift,
  input  logic [3:0][3:0]      mixer_shift,
  output logic [1:0]           byte_slot,
  input  logic [31:0]          byte_window,
  output logic [1:0]           byte_pop,
  output logic [1:0]           byte_pop_slot,
  output logic                 byte_valid,
  output logic [1:0]           byte_out_slot,
  output logic [7:0]           byte_data,
  input  logic                 bist_active,
  input  logic                 bist_cmd_valid,
  input  logic                 bist_cmd_we,
  input  logic [7:0]           bist_cmd_addr,
  input  logic                 bist_cmd_data,
  input  logic                 bist_cmd_bg,
  input  logic                 bist_cmd_clr,
  input  logic [2:0]           bist_res_sel,
  output logic [8:0]           bist_res
);

  localparam int BANKS = weight_banks(MODELS);
  localparam int SET_BITS = weight_set_bits(MODELS);
  localparam int WORD_BITS = WEIGHT_WORD_BITS * BANKS;
  localparam int FIRST = decode_first(MODELS);
  localparam int MACRO_COUNT = MODELS + BANKS;
  localparam logic [11:0] INITIAL_WEIGHT = 12'(1024 / MODELS);
  localparam logic [127:0] CLEARED_COUNTERS = {8'h00, {NODES{8'h80}}};
  localparam logic [MODELS:0][11:0] CLEARED_NODE_WEIGHTS = {12'h000, {MODELS{INITIAL_WEIGHT}}};
  localparam logic [WORD_BITS-1:0] CLEARED_WEIGHTS = WORD_BITS'({NODES{CLEARED_NODE_WEIGHTS}});

  logic [14:1]                          stage_valid;
  logic [MODELS-1:0][5:0]               hash_index;
  logic [MODELS-1:0][7:0]               hash_check;
  logic [3:0]                           hash_weight;
  logic [SLOTS-1:0][MODELS-1:0][5:0]    slot_index;
  logic [SLOTS-1:0][MODELS-1:0][7:0]    slot_check;
  logic [SLOTS-1:0][3:0]                slot_weight;
  logic [SLOTS-1:0][MODELS-1:0]         slot_hit;
  logic [MODELS-1:0][7:0]               select_check;
  logic [3:0]                           select_position;
  logic [MODELS-1:0]                    hit;
  logic [MODELS-1:0][127:0]             counter_rdata;
  logic [BANKS-1:0][255:0]              weight_rdata;
  logic [WORD_BITS-1:0]                 weight_word;
  logic [NODES-1:0][MODELS:0][11:0]     weight_set;
  logic [NODES-1:0][11:0]               stretched;
  logic [NODES-1:0][SUM_BITS-1:0]       sum;
  logic [NODES-1:0][11:0]               squashed;
  logic [NODES-1:0][11:0]               probability;
  logic [11:0]                          root_probability;
  logic [3:1][3:0]                      visit_node;
  logic [3:0]                           visit_bit;
  logic                                 step_bit;
  logic [11:0]                          step_negated;
  logic                                 nibble_valid;
  logic [3:0]                           nibble_position;
  logic [MODELS-1:0][127:0]             counter_wdata;
  logic [NODES-1:0][MODELS:0][11:0]     weight_merged;
  logic [WORD_BITS-1:0]                 weight_wdata;
  logic                                 clear_request;
  logic [1:0]                           clear_slot;
  logic [5:0]                           clear_index;
  logic                                 read_request;
  logic                                 reread_request;
  logic                                 write_request;
  logic [3:0]                           reread_position;
  logic [3:0]                           write_position;
  logic [1:0]                           reread_slot;
  logic [1:0]                           write_slot;
  logic [MACRO_COUNT-1:0]               macro_fail;
  logic [MACRO_COUNT-1:0][7:0]          macro_fail_address;
  logic [SLOTS-1:0]                     write_pending;

  // Track nibbles through the cycle table
  // Bit k is set while the nibble that issued k-1 cycles ago is in cycle Ck.
  assign stage_valid[1] = issue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[14:2] <= '0;
    end else begin
      stage_valid[14:2] <= stage_valid[13:1];
    end
  end

  // Hash at C1
  cmd_hash #(
    .MODELS (MODELS)
  ) u_hash (
    .clk             (clk),
    .rst_n           (rst_n),
    .issue_slot      (cycle[3:2]),
    .open_valid      (open_valid),
    .open_slot       (open_slot),
    .nibble_valid    (nibble_valid),
    .nibble_slot     (nibble_position[3:2]),
    .nibble          ({visit_bit[0], visit_bit[1], visit_bit[2], visit_bit[3]}),
    .counter_index   (hash_index),
    .check           (hash_check),
    .weight_index    (hash_weight),
    .byte_valid      (byte_valid),
    .byte_slot       (byte_out_slot),
    .byte_data       (byte_data)
  );

  // Keep each slot's lookups for the re-read and the write
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      slot_index[cycle[3:2]] <= hash_index;
      slot_check[cycle[3:2]] <= hash_check;
      slot_weight[cycle[3:2]] <= hash_weight;
      select_check <= hash_check;
    end
    if (stage_valid[3]) begin
      slot_hit[select_position[3:2]] <= hit;
    end
  end

  // Select and stretch from C3
  assign select_position = cycle - 4'd2;

  cmd_select_stretch #(
    .MODELS (MODELS)
  ) u_select_stretch (
    .clk            (clk),
    .scan_en        (scan_en),
    .stage_valid    (stage_valid),
    .counter_rdata  (counter_rdata),
    .expected_check (select_check),
    .hit            (hit),
    .stretched      (stretched)
  );

  // Mix from C4
  for (genvar j = 0; j < BANKS; j++) begin : g_weight_word
    assign weight_word[256*j +: 256] = weight_rdata[j];
  end

  assign weight_set = weight_word[SET_BITS-1:0];

  cmd_mixer #(
    .MODELS (MODELS)
  ) u_mixer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid),
    .weight_rdata (weight_set),
    .stretched    (stretched),
    .sum          (sum)
  );

  // Squash at C(4+N)
  cmd_squash #(
    .MODELS (MODELS)
  ) u_squash (
    .clk         (clk),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .sum         (sum),
    .squashed    (squashed),
    .probability (probability)
  );

  // Decode from C(FIRST)
  // With two models the squash ends a cycle before the decoder loads the root, so the root
  // probability comes from the squash register instead of the squash output.
  assign root_probability = (4 + MODELS == FIRST - 1) ? squashed[0] : probability[0];

  cmd_decoder #(
    .MODELS (MODELS)
  ) u_decoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .cycle            (cycle),
    .stage_valid      (stage_valid),
    .prime_valid      (prime_valid),
    .prime_code       (prime_code),
    .probability      (probability),
    .root_probability (root_probability),
    .byte_slot        (byte_slot),
    .byte_window      (byte_window),
    .byte_pop         (byte_pop),
    .byte_pop_slot    (byte_pop_slot),
    .visit_node       (visit_node),
    .visit_bit        (visit_bit),
    .step_bit         (step_bit),
    .step_negated     (step_negated)
  );

  assign nibble_valid = stage_valid[FIRST+4];
  assign nibble_position = cycle - 4'(FIRST + 3);

  // Update the visited nodes
  cmd_node_update #(
    .MODELS (MODELS)
  ) u_node_update (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cycle         (cycle),
    .stage_valid   (stage_valid),
    .counter_rdata (counter_rdata),
    .weight_rdata  (weight_set),
    .slot_hit      (slot_hit),
    .slot_check    (slot_check),
    .stretched     (stretched),
    .visit_node    (visit_node),
    .step_bit      (step_bit),
    .step_negated  (step_negated),
    .counter_shift (counter_shift),
    .mixer_shift   (mixer_shift),
    .counter_wdata (counter_wdata),
    .weight_wdata  (weight_merged)
  );

  assign weight_wdata = WORD_BITS'(weight_merged);

  // Clear on phase 0
  cmd_clear_engine u_clear_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .open_valid (open_valid),
    .open_slot  (open_slot),
    .busy       (clear_busy),
    .request    (clear_request),
    .slot       (clear_slot),
    .index      (clear_index)
  );

  // Schedule the bank requests
  // Each request is presented in the cycle before its access: the read at C1, the re-read at C8,
  // the write at C14 and the clear in the cycle before phase 0.
  assign read_request = issue_valid;
  assign reread_request = stage_valid[8];
  assign write_request = stage_valid[14];
  assign reread_position = cycle - 4'd7;
  assign write_position = cycle - 4'd13;
  assign reread_slot = reread_position[3:2];
  assign write_slot = write_position[3:2];

  for (genvar m = 0; m < MODELS; m++) begin : g_counter_bank
    logic         request_ce;
    logic         request_we;
    logic [7:0]   request_address;
    logic [127:0] request_data;

    always_comb begin
      case (cycle[1:0])
        2'd0: begin
          request_ce = read_request;
          request_we = 1'b0;
          request_address = {cycle[3:2], hash_index[m]};
        end
        2'd3: begin
          request_ce = reread_request;
          request_we = 1'b0;
          request_address = {reread_slot, slot_index[reread_slot][m]};
        end
        2'd1: begin
          request_ce = write_request;
          request_we = 1'b1;
          request_address = {write_slot, slot_index[write_slot][m]};
        end
        default: begin
          request_ce = clear_request;
          request_we = 1'b1;
          request_address = {clear_slot, clear_index};
        end
      endcase
    end

    assign request_data = (cycle[1:0] == 2'd2) ? CLEARED_COUNTERS : counter_wdata[m];

    cmd_sram_256x128 u_cnt (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .func_ce        (request_ce),
      .func_we        (request_we),
      .func_addr      (request_address),
      .func_wdata     (request_data),
      .rdata          (counter_rdata[m]),
      .bist_en        (bist_active),
      .bist_cmd_valid (bist_cmd_valid),
      .bist_cmd_we    (bist_cmd_we),
      .bist_cmd_addr  (bist_cmd_addr),
      .bist_cmd_data  (bist_cmd_data),
      .bist_cmd_bg    (bist_cmd_bg),
      .bist_cmd_clr   (bist_cmd_clr),
      .bist_fail      (macro_fail[m]),
      .bist_fail_addr (macro_fail_address[m])
    );
  end

  for (genvar j = 0; j < BANKS; j++) begin : g_weight_bank
    logic         request_ce;
    logic         request_we;
    logic [5:0]   request_address;
    logic [255:0] request_data;

    always_comb begin
      case (cycle[1:0])
        2'd0: begin
          request_ce = read_request;
          request_we = 1'b0;
          request_address = {cycle[3:2], hash_weight};
        end
        2'd3: begin
          request_ce = reread_request;
          request_we = 1'b0;
          request_address = {reread_slot, slot_weight[reread_slot]};
        end
        2'd1: begin
          request_ce = write_request;
          request_we = 1'b1;
          request_address = {write_slot, slot_weight[write_slot]};
        end
        default: begin
          request_ce = clear_request & (clear_index[5:4] == 2'd0);
          request_we = 1'b1;
          request_address = {clear_slot, clear_index[3:0]};
        end
      endcase
    end

    assign request_data = (cycle[1:0] == 2'd2) ? CLEARED_WEIGHTS[256*j +: 256] : weight_wdata[256*j +: 256];

    cmd_sram_64x256 u_wgt (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .func_ce        (request_ce),
      .func_we        (request_we),
      .func_addr      (request_address),
      .func_wdata     (request_data),
      .rdata          (weight_rdata[j]),
      .bist_en        (bist_active),
      .bist_cmd_valid (bist_cmd_valid),
      .bist_cmd_we    (bist_cmd_we),
      .bist_cmd_addr  (bist_cmd_addr),
      .bist_cmd_data  (bist_cmd_data),
      .bist_cmd_bg    (bist_cmd_bg),
      .bist_cmd_clr   (bist_cmd_clr),
      .bist_fail      (macro_fail[MODELS+j]),
      .bist_fail_addr (macro_fail_address[MODELS+j])
    );
  end

  // Select a BIST result
  // Selects beyond the last macro return the OR of all fail flags with address 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_res <= 9'h000;
    end else if (32'(bist_res_sel) < MACRO_COUNT) begin
      bist_res <= {macro_fail[bist_res_sel], macro_fail_address[bist_res_sel]};
    end else begin
      bist_res <= {|macro_fail, 8'h00};
    end
  end

  // Check bank ownership
  // Every bank takes one user per cycle, and the collars take the banks only while no
  // functional request is made.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (issue_valid && cycle[3:2] == 2'(s)) begin
          write_pending[s] <= 1'b1;
        end else if (write_request && write_slot == 2'(s)) begin
          write_pending[s] <= 1'b0;
        end
      end
    end
  end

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
      assert (32'(read_request) + 32'(reread_request) + 32'(write_request) + 32'(clear_request) <= 1);
      assert (!(bist_active && (read_request || reread_request || write_request || clear_request)));
      assert (!(issue_valid && write_pending[cycle[3:2]]));
      assert (!(clear_request && write_pending[clear_slot]));
    end
  end

endmodule
