// Decoder top level

module cmd_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic [4:0]  m_axis_tid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        bist_start,
  input  logic [5:0]  bist_sel,
  output logic        bist_done,
  output logic        bist_pass,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_addr,

  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  localparam int LANES = 8;

  // Pipeline stations between the hub and each lane
  // Every lane takes two: one beside the hub and one in the channel next to the lane's pins.
  // A repeated M7 wire reaches about 2 mm in a cycle at SS, so no lane needs a third, and equal
  // depths give every lane the same reset and MBIST result latency.
  // The field of lane k is bits 4k+3:4k, and every other depth and latency below follows from it.
  localparam logic [4*LANES-1:0] STATIONS = {4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2, 4'd2};

  // Lane result latency, from bist_res_sel at the lane pins to bist_res
  localparam int LANE_RESULT_STAGES = 3;

  localparam int MAX_STATIONS = max_stations();
  localparam int RESULT_LATENCY = 2 * MAX_STATIONS + LANE_RESULT_STAGES;
  localparam int WAKE_CYCLES = MAX_STATIONS + 4;
  localparam int INFLIGHT_BITS = $clog2(3 * MAX_STATIONS + 1);

  function automatic int max_stations();
    int deepest;
    deepest = 1;
    for (int k = 0; k < LANES; k++) begin
      if (int'(STATIONS[4*k +: 4]) > deepest) begin
        deepest = int'(STATIONS[4*k +: 4]);
      end
    end
    return deepest;
  endfunction

  // Reset signals
  logic                    hub_rst_n;
  logic                    port_rst_n;
  logic [MAX_STATIONS:1]   lane_stage_rst_n [LANES];
  logic [LANES-1:0]        lane_rst_n;

  // Feed signals
  logic [LANES-1:0]        feed_valid;
  logic [LANES-1:0]        feed_ready;
  logic [31:0]             feed_data;
  logic [1:0]              feed_slot;
  logic [1:0]              feed_kind;
  logic                    feed_last;
  logic [2:0]              feed_bytes;
  logic [39:0]             feed_word;
  logic [LANES-1:0]        feed_taken;
  logic [LANES-1:0]        lane_feed_valid;
  logic [LANES-1:0]        lane_feed_ready;
  logic [39:0]             lane_feed_word [LANES];

  // Output signals
  logic [LANES-1:0]        lane_out_valid;
  logic [LANES-1:0]        lane_out_ready;
  logic [11:0]             lane_out_word [LANES];
  logic [LANES-1:0]        collect_valid;
  logic [LANES-1:0]        collect_ready;
  logic [11:0]             collect_word [LANES];
  logic [7:0]              collect_data [LANES];
  logic [1:0]              collect_slot [LANES];
  logic [LANES-1:0]        collect_last;
  logic [LANES-1:0]        collect_abort;
  logic                    word_valid;
  logic                    word_ready;
  logic [63:0]             word_data;
  logic [7:0]              word_keep;
  logic [4:0]              word_id;
  logic                    word_user;
  logic                    word_last;
  logic                    m_axis_user_raw;
  logic                    m_axis_last_raw;

  // MBIST signals
  logic                    bist_start_sample;
  logic                    bist_start_previous;
  logic                    mbist_pin_start;
  logic                    mbist_config_start;
  logic                    mbist_busy;
  logic                    quiet;
  logic                    bist_en;
  logic                    bist_cmd_valid;
  logic                    bist_cmd_we;
  logic [7:0]              bist_cmd_addr;
  logic                    bist_cmd_data;
  logic                    bist_cmd_bg;
  logic                    bist_cmd_clr;
  logic [2:0]              bist_res_sel;
  logic [LANES-1:0]        bist_ready;
  logic [8:0]              bist_res [LANES];
  logic [47:0]             fail_vector;
  logic                    report_request;
  logic [2:0]              lane_bist_control [LANES];
  logic [13:0]             lane_bist_command [LANES];
  logic [LANES-1:0]        lane_bist_ready;
  logic [8:0]              lane_bist_res [LANES];
  logic [LANES-1:0]        lane_feed_taken;

  // Status signals
  logic                    status_request;
  logic                    status_pending;
  logic [15:0]             drop_count;

  // Distribute reset
  cmd_reset_pipe #(
    .LANES     (LANES),
    .MAX_DEPTH (MAX_STATIONS),
    .DEPTHS    (STATIONS)
  ) u_reset_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .hub_rst_n        (hub_rst_n),
    .lane_stage_rst_n (lane_stage_rst_n)
  );

  // Reset the port registers from the pin as well, so both ports close in the first reset cycle.
  assign port_rst_n = rst_n & hub_rst_n;

  // Dispatch s_axis packets
  cmd_dispatch #(
    .LANES         (LANES),
    .WAKE_CYCLES   (WAKE_CYCLES),
    .INFLIGHT_BITS (INFLIGHT_BITS)
  ) u_dispatch (
    .clk                (clk),
    .rst_n              (hub_rst_n),
    .pin_rst_n          (rst_n),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .feed_valid         (feed_valid),
    .feed_ready         (feed_ready),
    .feed_data          (feed_data),
    .feed_slot          (feed_slot),
    .feed_kind          (feed_kind),
    .feed_last          (feed_last),
    .feed_bytes         (feed_bytes),
    .feed_taken         (feed_taken),
    .mbist_pin_start    (mbist_pin_start),
    .mbist_busy         (mbist_busy),
    .mbist_config_start (mbist_config_start),
    .quiet              (quiet),
    .status_request     (status_request),
    .status_pending     (status_pending),
    .drop_count         (drop_count)
  );

  assign feed_word = {feed_data, feed_slot, feed_kind, feed_last, feed_bytes};

  // Connect each lane's stations and pipelines
  for (genvar k = 0; k < LANES; k++) begin : g_link
    localparam int DEPTH = int'(STATIONS[4*k +: 4]);

    logic [DEPTH-1:0] outward_rst_n;
    logic [DEPTH-1:0] inward_rst_n;

    // Order the station resets from the hub outward, and from the lane inward.
    for (genvar j = 0; j < DEPTH; j++) begin : g_tap
      assign outward_rst_n[j] = lane_stage_rst_n[k][j + 1];
      assign inward_rst_n[j] = lane_stage_rst_n[k][DEPTH - j];
    end

    assign lane_rst_n[k] = lane_stage_rst_n[k][DEPTH];

    cmd_station #(
      .WIDTH (40),
      .DEPTH (DEPTH)
    ) u_feed_station (
      .clk         (clk),
      .stage_rst_n (outward_rst_n),
      .in_valid    (feed_valid[k]),
      .in_ready    (feed_ready[k]),
      .in_data     (feed_word),
      .out_valid   (lane_feed_valid[k]),
      .out_ready   (lane_feed_ready[k]),
      .out_data    (lane_feed_word[k])
    );

    cmd_station #(
      .WIDTH (12),
      .DEPTH (DEPTH)
    ) u_out_station (
      .clk         (clk),
      .stage_rst_n (inward_rst_n),
      .in_valid    (lane_out_valid[k]),
      .in_ready    (lane_out_ready[k]),
      .in_data     (lane_out_word[k]),
      .out_valid   (collect_valid[k]),
      .out_ready   (collect_ready[k]),
      .out_data    (collect_word[k])
    );

    assign collect_data[k] = collect_word[k][11:4];
    assign collect_slot[k] = collect_word[k][3:2];
    assign collect_last[k] = collect_word[k][1];
    assign collect_abort[k] = collect_word[k][0];

    cmd_register_pipe #(
      .CONTROL_WIDTH (3),
      .DATA_WIDTH    (14),
      .DEPTH         (DEPTH)
    ) u_bist_pipe (
      .clk         (clk),
      .stage_rst_n (outward_rst_n),
      .in_control  ({bist_en, bist_cmd_valid, bist_cmd_clr}),
      .in_data     ({bist_cmd_we, bist_cmd_addr, bist_cmd_data, bist_cmd_bg, bist_res_sel}),
      .out_control (lane_bist_control[k]),
      .out_data    (lane_bist_command[k])
    );

    // Return the lane's feed takes with its BIST results, for the station counts.
    assign lane_feed_taken[k] = lane_feed_valid[k] & lane_feed_ready[k];

    cmd_register_pipe #(
      .CONTROL_WIDTH (2),
      .DATA_WIDTH    (9),
      .DEPTH         (DEPTH)
    ) u_return_pipe (
      .clk         (clk),
      .stage_rst_n (inward_rst_n),
      .in_control  ({lane_bist_ready[k], lane_feed_taken[k]}),
      .in_data     (lane_bist_res[k]),
      .out_control ({bist_ready[k], feed_taken[k]}),
      .out_data    (bist_res[k])
    );
  end

  // Lanes
  cmd_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n[0]),
    .feed_valid     (lane_feed_valid[0]),
    .feed_data      (lane_feed_word[0][39:8]),
    .feed_slot      (lane_feed_word[0][7:6]),
    .feed_kind      (lane_feed_word[0][5:4]),
    .feed_last      (lane_feed_word[0][3]),
    .feed_bytes     (lane_feed_word[0][2:0]),
    .feed_ready     (lane_feed_ready[0]),
    .out_valid      (lane_out_valid[0]),
    .out_data       (lane_out_word[0][11:4]),
    .out_slot       (lane_out_word[0][3:2]),
    .out_last       (lane_out_word[0][1]),
    .out_abort      (lane_out_word[0][0]),
    .out_ready      (lane_out_ready[0]),
    .bist_en        (lane_bist_control[0][2]),
    .bist_cmd_valid (lane_bist_control[0][1]),
    .bist_cmd_we    (lane_bist_command[0][13]),
    .bist_cmd_addr  (lane_bist_command[0][12:5]),
    .bist_cmd_data  (lane_bist_command[0][4]),
    .bist_cmd_bg    (lane_bist_command[0][3]),
    .bist_cmd_clr   (lane_bist_control[0][0]),
    .bist_res_sel   (lane_bist_command[0][2:0]),
    .bist_ready     (lane_bist_ready[0]),
    .bist_res       (lane_bist_res[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  cmd_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n[1]),
    .feed_valid     (lane_feed_valid[1]),
    .feed_data      (lane_feed_word[1][39:8]),
    .feed_slot      (lane_feed_word[1][7:6]),
    .feed_kind      (lane_feed_word[1][5:4]),
    .feed_last      (lane_feed_word[1][3]),
    .feed_bytes     (lane_feed_word[1][2:0]),
    .feed_ready     (lane_feed_ready[1]),
    .out_valid      (lane_out_valid[1]),
    .out_data       (lane_out_word[1][11:4]),
    .out_slot       (lane_out_word[1][3:2]),
    .out_last       (lane_out_word[1][1]),
    .out_abort      (lane_out_word[1][0]),
    .out_ready      (lane_out_ready[1]),
    .bist_en        (lane_bist_control[1][2]),
    .bist_cmd_valid (lane_bist_control[1][1]),
    .bist_cmd_we    (lane_bist_command[1][13]),
    .bist_cmd_addr  (lane_bist_command[1][12:5]),
    .bist_cmd_data  (lane_bist_command[1][4]),
    .bist_cmd_bg    (lane_bist_command[1][3]),
    .bist_cmd_clr   (lane_bist_control[1][0]),
    .bist_res_sel   (lane_bist_command[1][2:0]),
    .bist_ready     (lane_bist_ready[1]),
    .bist_res       (lane_bist_res[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  cmd_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n[2]),
    .feed_valid     (lane_feed_valid[2]),
    .feed_data      (lane_feed_word[2][39:8]),
    .feed_slot      (lane_feed_word[2][7:6]),
    .feed_kind      (lane_feed_word[2][5:4]),
    .feed_last      (lane_feed_word[2][3]),
    .feed_bytes     (lane_feed_word[2][2:0]),
    .feed_ready     (lane_feed_ready[2]),
    .out_valid      (lane_out_valid[2]),
    .out_data       (lane_out_word[2][11:4]),
    .out_slot       (lane_out_word[2][3:2]),
    .out_last       (lane_out_word[2][1]),
    .out_abort      (lane_out_word[2][0]),
    .out_ready      (lane_out_ready[2]),
    .bist_en        (lane_bist_control[2][2]),
    .bist_cmd_valid (lane_bist_control[2][1]),
    .bist_cmd_we    (lane_bist_command[2][13]),
    .bist_cmd_addr  (lane_bist_command[2][12:5]),
    .bist_cmd_data  (lane_bist_command[2][4]),
    .bist_cmd_bg    (lane_bist_command[2][3]),
    .bist_cmd_clr   (lane_bist_control[2][0]),
    .bist_res_sel   (lane_bist_command[2][2:0]),
    .bist_ready     (lane_bist_ready[2]),
    .bist_res       (lane_bist_res[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  cmd_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n[3]),
    .feed_valid     (lane_feed_valid[3]),
    .feed_data      (lane_feed_word[3][39:8]),
    .feed_slot      (lane_feed_word[3][7:6]),
    .feed_kind      (lane_feed_word[3][5:4]),
    .feed_last      (lane_feed_word[3][3]),
    .feed_bytes     (lane_feed_word[3][2:0]),
    .feed_ready     (lane_feed_ready[3]),
    .out_valid      (lane_out_valid[3]),
    .out_data       (lane_out_word[3][11:4]),
    .out_slot       (lane_out_word[3][3:2]),
    .out_last       (lane_out_word[3][1]),
    .out_abort      (lane_out_word[3][0]),
    .out_ready      (lane_out_ready[3]),
    .bist_en        (lane_bist_control[3][2]),
    .bist_cmd_valid (lane_bist_control[3][1]),
    .bist_cmd_we    (lane_bist_command[3][13]),
    .bist_cmd_addr  (lane_bist_command[3][12:5]),
    .bist_cmd_data  (lane_bist_command[3][4]),
    .bist_cmd_bg    (lane_bist_command[3][3]),
    .bist_cmd_clr   (lane_bist_control[3][0]),
    .bist_res_sel   (lane_bist_command[3][2:0]),
    .bist_ready     (lane_bist_ready[3]),
    .bist_res       (lane_bist_res[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  cmd_lane u_lane4 (
    .clk            (clk),
    .rst_n          (lane_rst_n[4]),
    .feed_valid     (lane_feed_valid[4]),
    .feed_data      (lane_feed_word[4][39:8]),
    .feed_slot      (lane_feed_word[4][7:6]),
    .feed_kind      (lane_feed_word[4][5:4]),
    .feed_last      (lane_feed_word[4][3]),
    .feed_bytes     (lane_feed_word[4][2:0]),
    .feed_ready     (lane_feed_ready[4]),
    .out_valid      (lane_out_valid[4]),
    .out_data       (lane_out_word[4][11:4]),
    .out_slot       (lane_out_word[4][3:2]),
    .out_last       (lane_out_word[4][1]),
    .out_abort      (lane_out_word[4][0]),
    .out_ready      (lane_out_ready[4]),
    .bist_en        (lane_bist_control[4][2]),
    .bist_cmd_valid (lane_bist_control[4][1]),
    .bist_cmd_we    (lane_bist_command[4][13]),
    .bist_cmd_addr  (lane_bist_command[4][12:5]),
    .bist_cmd_data  (lane_bist_command[4][4]),
    .bist_cmd_bg    (lane_bist_command[4][3]),
    .bist_cmd_clr   (lane_bist_control[4][0]),
    .bist_res_sel   (lane_bist_command[4][2:0]),
    .bist_ready     (lane_bist_ready[4]),
    .bist_res       (lane_bist_res[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  cmd_lane u_lane5 (
    .clk            (clk),
    .rst_n          (lane_rst_n[5]),
    .feed_valid     (lane_feed_valid[5]),
    .feed_data      (lane_feed_word[5][39:8]),
    .feed_slot      (lane_feed_word[5][7:6]),
    .feed_kind      (lane_feed_word[5][5:4]),
    .feed_last      (lane_feed_word[5][3]),
    .feed_bytes     (lane_feed_word[5][2:0]),
    .feed_ready     (lane_feed_ready[5]),
    .out_valid      (lane_out_valid[5]),
    .out_data       (lane_out_word[5][11:4]),
    .out_slot       (lane_out_word[5][3:2]),
    .out_last       (lane_out_word[5][1]),
    .out_abort      (lane_out_word[5][0]),
    .out_ready      (lane_out_ready[5]),
    .bist_en        (lane_bist_control[5][2]),
    .bist_cmd_valid (lane_bist_control[5][1]),
    .bist_cmd_we    (lane_bist_command[5][13]),
    .bist_cmd_addr  (lane_bist_command[5][12:5]),
    .bist_cmd_data  (lane_bist_command[5][4]),
    .bist_cmd_bg    (lane_bist_command[5][3]),
    .bist_cmd_clr   (lane_bist_control[5][0]),
    .bist_res_sel   (lane_bist_command[5][2:0]),
    .bist_ready     (lane_bist_ready[5]),
    .bist_res       (lane_bist_res[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  cmd_lane u_lane6 (
    .clk            (clk),
    .rst_n          (lane_rst_n[6]),
    .feed_valid     (lane_feed_valid[6]),
    .feed_data      (lane_feed_word[6][39:8]),
    .feed_slot      (lane_feed_word[6][7:6]),
    .feed_kind      (lane_feed_word[6][5:4]),
    .feed_last      (lane_feed_word[6][3]),
    .feed_bytes     (lane_feed_word[6][2:0]),
    .feed_ready     (lane_feed_ready[6]),
    .out_valid      (lane_out_valid[6]),
    .out_data       (lane_out_word[6][11:4]),
    .out_slot       (lane_out_word[6][3:2]),
    .out_last       (lane_out_word[6][1]),
    .out_abort      (lane_out_word[6][0]),
    .out_ready      (lane_out_ready[6]),
    .bist_en        (lane_bist_control[6][2]),
    .bist_cmd_valid (lane_bist_control[6][1]),
    .bist_cmd_we    (lane_bist_command[6][13]),
    .bist_cmd_addr  (lane_bist_command[6][12:5]),
    .bist_cmd_data  (lane_bist_command[6][4]),
    .bist_cmd_bg    (lane_bist_command[6][3]),
    .bist_cmd_clr   (lane_bist_control[6][0]),
    .bist_res_sel   (lane_bist_command[6][2:0]),
    .bist_ready     (lane_bist_ready[6]),
    .bist_res       (lane_bist_res[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  cmd_lane u_lane7 (
    .clk            (clk),
    .rst_n          (lane_rst_n[7]),
    .feed_valid     (lane_feed_valid[7]),
    .feed_data      (lane_feed_word[7][39:8]),
    .feed_slot      (lane_feed_word[7][7:6]),
    .feed_kind      (lane_feed_word[7][5:4]),
    .feed_last      (lane_feed_word[7][3]),
    .feed_bytes     (lane_feed_word[7][2:0]),
    .feed_ready     (lane_feed_ready[7]),
    .out_valid      (lane_out_valid[7]),
    .out_data       (lane_out_word[7][11:4]),
    .out_slot       (lane_out_word[7][3:2]),
    .out_last       (lane_out_word[7][1]),
    .out_abort      (lane_out_word[7][0]),
    .out_ready      (lane_out_ready[7]),
    .bist_en        (lane_bist_control[7][2]),
    .bist_cmd_valid (lane_bist_control[7][1]),
    .bist_cmd_we    (lane_bist_command[7][13]),
    .bist_cmd_addr  (lane_bist_command[7][12:5]),
    .bist_cmd_data  (lane_bist_command[7][4]),
    .bist_cmd_bg    (lane_bist_command[7][3]),
    .bist_cmd_clr   (lane_bist_control[7][0]),
    .bist_res_sel   (lane_bist_command[7][2:0]),
    .bist_ready     (lane_bist_ready[7]),
    .bist_res       (lane_bist_res[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // Tie off the top chains until the flow stitches them
  assign scan_out[35:32] = 4'd0;

  // Collect decoded bytes
  cmd_collect #(
    .LANES (LANES)
  ) u_collect (
    .clk            (clk),
    .rst_n          (hub_rst_n),
    .scan_en        (scan_en),
    .lane_valid     (collect_valid),
    .lane_ready     (collect_ready),
    .lane_data      (collect_data),
    .lane_slot      (collect_slot),
    .lane_last      (collect_last),
    .lane_abort     (collect_abort),
    .status_request (status_request),
    .status_count   (drop_count),
    .status_pending (status_pending),
    .mbist_request  (report_request),
    .mbist_fail     (fail_vector),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .word_keep      (word_keep),
    .word_id        (word_id),
    .word_user      (word_user),
    .word_last      (word_last)
  );

  // Register m_axis in a two-entry slice
  cmd_reg_slice #(
    .WIDTH      (79),
    .RESET_DATA (1'b1)
  ) u_m_axis_slice (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .in_valid  (word_valid),
    .in_ready  (word_ready),
    .in_data   ({word_data, word_keep, word_id, word_user, word_last}),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  ({m_axis_tdata, m_axis_tkeep, m_axis_tid, m_axis_user_raw, m_axis_last_raw})
  );

  // Qualify the flags by valid, so they are never unknown before the first word.
  assign m_axis_tuser = m_axis_tvalid & m_axis_user_raw;
  assign m_axis_tlast = m_axis_tvalid & m_axis_last_raw;

  // Detect a rising edge on bist_start
  // A level held high through reset is not taken as a start.
  always_ff @(posedge clk) begin
    if (!hub_rst_n) begin
      bist_start_sample <= 1'b1;
      bist_start_previous <= 1'b1;
    end else begin
      bist_start_sample <= bist_start;
      bist_start_previous <= bist_start_sample;
    end
  end

  assign mbist_pin_start = bist_start_sample & ~bist_start_previous;

  // Run memory BIST
  cmd_mbist_ctrl #(
    .RESULT_LATENCY (RESULT_LATENCY)
  ) u_mbist_ctrl (
    .clk             (clk),
    .rst_n           (hub_rst_n),
    .start           (mbist_pin_start | mbist_config_start),
    .start_by_config (mbist_config_start),
    .quiet           (quiet),
    .lane_ready      (bist_ready),
    .bist_en         (bist_en),
    .cmd_valid       (bist_cmd_valid),
    .cmd_we          (bist_cmd_we),
    .cmd_addr        (bist_cmd_addr),
    .cmd_data        (bist_cmd_data),
    .cmd_bg          (bist_cmd_bg),
    .cmd_clr         (bist_cmd_clr),
    .res_sel         (bist_res_sel),
    .lane_res        (bist_res),
    .bist_sel        (bist_sel),
    .busy            (mbist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail       (bist_fail),
    .bist_fail_addr  (bist_fail_addr),
    .fail_vector     (fail_vector),
    .report_req      (report_request)
  );

endmodule
