// Memory BIST controller

module cmd_mbist_ctrl #(
  parameter int RESULT_LATENCY = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        start_by_config,
  input  logic        quiet,
  input  logic [7:0]  lane_ready,
  output logic        bist_en,
  output logic        cmd_valid,
  output logic        cmd_we,
  output logic [7:0]  cmd_addr,
  output logic        cmd_data,
  output logic        cmd_bg,
  output logic        cmd_clr,
  output logic [2:0]  res_sel,
  input  logic [8:0]  lane_res [8],
  input  logic [5:0]  bist_sel,
  output logic        busy,
  output logic        bist_done,
  output logic        bist_pass,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_addr,
  output logic [47:0] fail_vector,
  output logic        report_req
);

  localparam int LANES = 8;
  localparam int BANKS = 6;
  localparam int ROUND_TRIP = RESULT_LATENCY + 1;
  localparam int SETTLE_CYCLES = ROUND_TRIP + 3;
  localparam int WAIT_BITS = $clog2(SETTLE_CYCLES + 2);

  typedef enum logic [2:0] {
    IDLE,
    HANDOVER,
    MARCH,
    DRAIN,
    COLLECT,
    RELEASE
  } state_t;

  state_t               state;
  state_t               state_next;
  logic [WAIT_BITS-1:0] wait_count;
  logic                 wait_latency;
  logic                 wait_settle;
  logic                 by_config;
  logic                 background;
  logic [2:0]           element;
  logic                 second_op;
  logic [7:0]           address_count;
  logic                 two_ops;
  logic                 step_write;
  logic                 step_data;
  logic                 descending;
  logic                 address_done;
  logic                 element_done;
  logic                 march_done;
  logic [2:0]           collect_bank;
  logic                 bank_sample;
  logic [5:0]           select_q;
  logic [8:0]           lane_result [8];
  logic [5:0]           select_lane_full;
  logic [2:0]           select_bank;
  logic [2:0]           select_lane;
  logic                 select_valid;
  logic                 present;

  // Sequence the test
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = HANDOVER;
        end
      end
      HANDOVER: begin
        if (wait_latency && (&lane_ready) && quiet) begin
          state_next = MARCH;
        end
      end
      MARCH: begin
        if (march_done) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (wait_latency) begin
          state_next = COLLECT;
        end
      end
      COLLECT: begin
        if (bank_sample && collect_bank == 3'(BANKS - 1)) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        // Keep busy until every lane has seen bist_en fall, so that no feed word reaches a lane that still
        // discards its input.
        if (wait_settle && lane_ready == 8'd0) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Count wait cycles from each state entry
  // ROUND_TRIP is the round trip from res_sel through the stations, the lane's port registers and the
  // hub's result register. The drain after the last command waits as long, which covers the collar's
  // four-cycle compare.
  assign wait_latency = wait_count >= WAIT_BITS'(ROUND_TRIP);
  assign wait_settle = wait_count >= WAIT_BITS'(SETTLE_CYCLES);
  assign bank_sample = state == COLLECT && wait_count == WAIT_BITS'(ROUND_TRIP + 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (state_next != state || bank_sample) begin
      wait_count <= '0;
    end else if (!wait_settle) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // Hold mode and status flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bist_en <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      report_req <= 1'b0;
      by_config <= 1'b0;
    end else begin
      report_req <= 1'b0;

      // Raise bist_en with the start, before the dispatcher has drained. A block open that waits in a
      // lane queue stops the dispatcher until the block ahead of it ends, and only a stopped lane frees it.
      if (state == IDLE && start) begin
        busy <= 1'b1;
        bist_en <= 1'b1;
        bist_done <= 1'b0;
        bist_pass <= 1'b0;
        by_config <= start_by_config;
      end
      if (state == COLLECT && state_next == RELEASE) begin
        bist_en <= 1'b0;
      end
      if (state == RELEASE && state_next == IDLE) begin
        busy <= 1'b0;
        bist_done <= 1'b1;
        bist_pass <= ~|fail_vector;
        report_req <= by_config;
      end
    end
  end

  // Step through March C-
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0, once per background.
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign step_write = element == 3'd0 || (two_ops && second_op);
  assign step_data = two_ops & (second_op ^ (element == 3'd2 || element == 3'd4));
  assign descending = element == 3'd3 || element == 3'd4;
  assign address_done = !two_ops || second_op;
  assign element_done = address_done && address_count == 8'hff;
  assign march_done = element_done && element == 3'd5 && background;

  always_ff @(posedge clk) begin
    if (state != MARCH) begin
      background <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address_count <= 8'd0;
    end else begin
      second_op <= two_ops && !second_op;
      if (address_done) begin
        address_count <= address_count + 8'd1;
      end
      if (element_done) begin
        element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
      end
      if (element_done && element == 3'd5) begin
        background <= 1'b1;
      end
    end
  end

  // Drive collar commands
  // The clear goes out in the cycle before the first march command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_clr <= 1'b0;
    end else begin
      cmd_valid <= state == MARCH;
      cmd_clr <= state == HANDOVER && state_next == MARCH;
    end
  end

  always_ff @(posedge clk) begin
    cmd_we <= step_write;
    cmd_data <= step_data;
    cmd_bg <= background;
    cmd_addr <= descending ? ~address_count : address_count;
  end

  // Register the lane results at the hub
  // They return from all eight lane slots, so they get a cycle of wire before the select.
  always_ff @(posedge clk) begin
    lane_result <= lane_res;
  end

  // Collect fail flags bank by bank
  // Each bank is held for ROUND_TRIP + 2 cycles, one more than the round trip, because
  // res_sel is registered after collect_bank.
  always_ff @(posedge clk) begin
    if (state != COLLECT) begin
      collect_bank <= 3'd0;
    end else if (bank_sample) begin
      collect_bank <= collect_bank + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_sample) begin
      for (int lane = 0; lane < LANES; lane++) begin
        fail_vector[lane * BANKS + int'(collect_bank)] <= lane_result[lane][8];
      end
    end
  end

  // Decode the macro select pins
  assign select_lane_full = select_q / 6'd6;

  always_ff @(posedge clk) begin
    select_q <= bist_sel;
    select_bank <= 3'(select_q - select_lane_full * 6'd6);
    select_lane <= select_lane_full[2:0];
    select_valid <= select_lane_full < 6'(LANES);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_sel <= 3'd0;
    end else if (state == COLLECT) begin
      res_sel <= collect_bank;
    end else begin
      res_sel <= select_bank;
    end
  end

  // Present the selected macro's result
  assign present = bist_done || state == RELEASE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
      bist_fail_addr <= 8'd0;
    end else if (present && select_valid) begin
      bist_fail <= lane_result[select_lane][8];
      bist_fail_addr <= lane_result[select_lane][7:0];
    end else begin
      bist_fail <= 1'b0;
      bist_fail_addr <= 8'd0;
    end
  end

endmodule
