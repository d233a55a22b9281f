// Output collector

module cmd_collect #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [LANES-1:0]  lane_valid,
  output logic [LANES-1:0]  lane_ready,
  input  logic [7:0]        lane_data [LANES],
  input  logic [1:0]        lane_slot [LANES],
  input  logic [LANES-1:0]  lane_last,
  input  logic [LANES-1:0]  lane_abort,

  input  logic              status_request,
  input  logic [15:0]       status_count,
  output logic              status_pending,
  input  logic              mbist_request,
  input  logic [47:0]       mbist_fail,

  output logic              word_valid,
  input  logic              word_ready,
  output logic [63:0]       word_data,
  output logic [7:0]        word_keep,
  output logic [4:0]        word_id,
  output logic              word_user,
  output logic              word_last
);

  localparam int SLOTS = LANES * 4;
  localparam int SOURCES = SLOTS + 1;
  localparam int REPORT = SLOTS;
  localparam int GROUPS = LANES + 1;

  // Packing buffer signals
  logic [LANES-1:0]       lane_take;
  logic [SLOTS-1:0]       slot_take;
  logic [SLOTS-1:0]       slot_sent;
  logic [SLOTS-1:0]       slot_full;
  logic [2:0]             slot_fill [SLOTS];
  logic [SLOTS-1:0]       slot_last;
  logic [SLOTS-1:0]       slot_abort;
  logic [SLOTS-1:0]       slot_clock;
  logic [63:0]            slot_word [SLOTS];

  // Report signals
  logic                   mbist_pending;
  logic                   status_older;
  logic                   status_first;
  logic [15:0]            status_value;
  logic                   report_sent;

  // Arbiter signals
  logic [SOURCES-1:0]     eligible;
  logic [3:0]             local_upper [LANES];
  logic [3:0]             local_pick [LANES];
  logic [3:0]             local_next [LANES];
  logic [GROUPS-1:0]      group_request;
  logic [GROUPS-1:0]      group_upper;
  logic [GROUPS-1:0]      group_masked;
  logic [GROUPS-1:0]      group_candidates;
  logic [GROUPS-1:0]      group_above;
  logic [GROUPS-1:0]      group_pick;
  logic [1:0]             local_index [LANES];
  logic [2:0]             local_fill [LANES];
  logic [LANES-1:0]       local_last;
  logic [LANES-1:0]       local_abort;
  logic [SOURCES-1:0]     pick;
  logic                   pick_valid;
  logic [4:0]             pick_id;
  logic [2:0]             pick_fill;
  logic                   pick_last;
  logic                   pick_abort;
  logic                   grant_valid;
  logic [SOURCES-1:0]     grant;
  logic                   grant_advance;
  logic                   transfer;
  logic                   grant_report;
  logic                   grant_abort;
  logic [2:0]             grant_shift;
  logic [7:0]             grant_keep;
  logic [4:0]             grant_id;
  logic                   grant_last;
  logic [63:0]            grant_word;
  logic [63:0]            grant_aligned;

  // Accept a byte when its slot has no word waiting
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign lane_ready[k] = ~slot_full[k * 4 + int'(lane_slot[k])];
    assign lane_take[k] = lane_valid[k] & lane_ready[k];
  end

  // Count each slot's bytes
  // A full slot holds its word, with its last byte index in slot_fill, until the word leaves.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_take[s] = lane_take[s / 4] && lane_slot[s / 4] == 2'(s % 4);
    assign slot_sent[s] = transfer & grant[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_full[s] <= 1'b0;
        slot_fill[s] <= 3'd0;
      end else if (slot_sent[s]) begin
        slot_full[s] <= 1'b0;
        slot_fill[s] <= 3'd0;
      end else if (slot_take[s]) begin
        if (lane_abort[s / 4] || lane_last[s / 4] || slot_fill[s] == 3'd7) begin
          slot_full[s] <= 1'b1;
        end else begin
          slot_fill[s] <= slot_fill[s] + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (slot_take[s]) begin
        slot_last[s] <= lane_abort[s / 4] | lane_last[s / 4];
        slot_abort[s] <= lane_abort[s / 4];
      end
    end

    logic [63:0] buffer;

    // Shift each byte in from the top on the slot's own gated clock
    // The buffers take most of the collector's area, and a gated clock saves a hold multiplexer
    // on every one of their flops. A short last word is aligned when it leaves.
    cmd_clock_gate u_pack_gate (
      .clk       (clk),
      .enable    (slot_take[s]),
      .test_en   (scan_en),
      .gated_clk (slot_clock[s])
    );

    always_ff @(posedge slot_clock[s]) begin
      buffer <= {lane_data[s / 4], buffer[63:8]};
    end

    assign slot_word[s] = buffer;

    assign eligible[s] = slot_full[s] & ~grant[s];
  end

  // Queue report requests
  // Reports leave in the order requested, so the older of two waiting reports goes first.
  assign status_first = status_pending & (status_older | ~mbist_pending);
  assign report_sent = transfer & grant[REPORT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
      mbist_pending <= 1'b0;
      status_older <= 1'b0;
    end else begin
      if (status_request) begin
        status_pending <= 1'b1;
      end else if (report_sent && status_first) begin
        status_pending <= 1'b0;
      end

      if (mbist_request) begin
        mbist_pending <= 1'b1;
      end else if (report_sent && !status_first) begin
        mbist_pending <= 1'b0;
      end

      if (mbist_request) begin
        status_older <= status_pending | status_request;
      end else if (status_request) begin
        status_older <= ~mbist_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_request) begin
      status_value <= status_count;
    end
  end

  assign eligible[REPORT] = (status_pending | mbist_pending) & ~grant[REPORT];

  // Pick a slot round robin inside each lane
  // Two levels of four and nine sources keep the priority logic shallow.
  for (genvar g = 0; g < LANES; g++) begin : g_local
    logic [3:0] local_eligible;
    logic [3:0] local_masked;
    logic [3:0] local_candidates;
    logic [3:0] local_above;

    assign local_eligible = eligible[g * 4 +: 4];
    assign local_masked = local_eligible & local_upper[g];
    assign local_candidates = (|local_masked) ? local_masked : local_eligible;
    assign local_above = {|local_candidates[2:0], |local_candidates[1:0], local_candidates[0], 1'b0};
    assign local_pick[g] = local_candidates & ~local_above;
    assign local_next[g] = ~(local_above | local_pick[g]);
    assign group_request[g] = |local_eligible;

    // Select the local pick's word format beside the lane arbitration
    always_comb begin
      local_index[g] = '0;
      local_fill[g] = '0;
      local_last[g] = 1'b0;
      local_abort[g] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        local_index[g] = local_index[g] | ({2{local_pick[g][i]}} & 2'(i));
        local_fill[g] = local_fill[g] | ({3{local_pick[g][i]}} & slot_fill[g * 4 + i]);
        local_last[g] = local_last[g] | (local_pick[g][i] & slot_last[g * 4 + i]);
        local_abort[g] = local_abort[g] | (local_pick[g][i] & slot_abort[g * 4 + i]);
      end
    end
  end

  assign group_request[LANES] = eligible[REPORT];

  // Pick a lane or the report round robin
  assign group_masked = group_request & group_upper;
  assign group_candidates = (|group_masked) ? group_masked : group_request;
  assign pick_valid = |group_request;

  always_comb begin
    logic [GROUPS-1:0] prefix;
    prefix = group_candidates;
    for (int d = 1; d < GROUPS; d = d * 2) begin
      prefix = prefix | (prefix << d);
    end
    group_above = prefix << 1;
  end

  assign group_pick = group_candidates & ~group_above;

  for (genvar g = 0; g < LANES; g++) begin : g_pick
    assign pick[g * 4 +: 4] = {4{group_pick[g]}} & local_pick[g];
  end

  assign pick[REPORT] = group_pick[LANES];

  // Select the picked word's format
  // A full slot's count and flags stay fixed until its word leaves, so they are taken at the pick.
  always_comb begin
    pick_id = '0;
    pick_fill = '0;
    pick_last = group_pick[LANES];
    pick_abort = 1'b0;
    for (int g = 0; g < LANES; g++) begin
      pick_id = pick_id | ({5{group_pick[g]}} & {3'(g), local_index[g]});
      pick_fill = pick_fill | ({3{group_pick[g]}} & local_fill[g]);
      pick_last = pick_last | (group_pick[g] & local_last[g]);
      pick_abort = pick_abort | (group_pick[g] & local_abort[g]);
    end
  end

  // Register the grant
  // The buffer is read in the cycle after the pick, and its slot stays full until the word leaves.
  // The grant is zero whenever nothing was picked.
  assign transfer = grant_valid & word_ready;
  assign grant_advance = ~grant_valid | word_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant <= '0;
      group_upper <= '1;
    end else if (grant_advance) begin
      grant_valid <= pick_valid;
      grant <= pick;
      if (pick_valid) begin
        group_upper <= ~(group_above | group_pick);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_advance) begin
      grant_report <= group_pick[LANES];
      grant_abort <= pick_abort;
      grant_shift <= 3'd7 - pick_fill;
      grant_id <= pick_id;
      grant_last <= pick_last;
      for (int j = 0; j < 8; j++) begin
        grant_keep[j] <= group_pick[LANES] || (!pick_abort && 3'(j) <= pick_fill);
      end
    end
  end

  for (genvar g = 0; g < LANES; g++) begin : g_upper
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        local_upper[g] <= '1;
      end else if (grant_advance && group_pick[g]) begin
        local_upper[g] <= local_next[g];
      end
    end
  end

  // Form the granted word
  // A word of n bytes sits in the top n bytes of its buffer, so it shifts down by 8 - n bytes and
  // the unused bytes fill with zeros.
  always_comb begin
    grant_word = '0;
    for (int i = 0; i < SLOTS; i++) begin
      grant_word = grant_word | ({64{grant[i]}} & slot_word[i]);
    end
  end

  assign grant_aligned = grant_word >> {grant_shift, 3'd0};

  always_comb begin
    word_valid = grant_valid;
    word_keep = grant_keep;
    word_id = grant_id;
    word_user = grant_report | grant_abort;
    word_last = grant_last;
    if (grant_report) begin
      word_data = status_first ? {8'd2, 40'd0, status_value} : {8'd1, 8'd0, mbist_fail};
    end else if (grant_abort) begin
      word_data = 64'd0;
    end else begin
      word_data = grant_aligned;
    end
  end

  // Arm the checks once a reset has been seen
  // Gate-level and random-start runs hold arbitrary state until the reset arrives, and scan shift
  // fills every flop with pattern data, so the checks stay off from scan_en until the next reset.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      checking <= 1'b0;
    end else if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // Check no byte enters a full slot
  always_ff @(posedge clk) begin
    if (rst_n && checking && !scan_en) begin
      assert ((slot_take & slot_full) == '0);
      assert (!grant_valid || grant[REPORT] || (grant[SLOTS-1:0] & slot_full) != '0);
      assert ((grant & (grant - 1'b1)) == '0);
    end
  end

endmodule
