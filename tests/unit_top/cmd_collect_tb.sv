// Collector unit testbench

module cmd_collect_tb;

  localparam int LANES = 8;
  localparam int SLOTS = 4 * LANES;

  logic              clk;
  logic              rst_n;
  logic [LANES-1:0]  lane_valid;
  logic [LANES-1:0]  lane_ready;
  logic [7:0]        lane_data [LANES];
  logic [1:0]        lane_slot [LANES];
  logic [LANES-1:0]  lane_last;
  logic [LANES-1:0]  lane_abort;
  logic              status_request;
  logic [15:0]       status_count;
  logic              status_pending;
  logic              mbist_request;
  logic [47:0]       mbist_fail;
  logic              word_valid;
  logic              word_ready;
  logic [63:0]       word_data;
  logic [7:0]        word_keep;
  logic [4:0]        word_id;
  logic              word_user;
  logic              word_last;

  // Lane entries are {slot, data, last, abort}, expected words are {data, keep, last, user}.
  logic [11:0]       lane_queue [LANES][$];
  logic [74:0]       expected [SLOTS][$];
  logic [63:0]       expected_reports [$];
  logic [11:0]       slot_entries [4][$];

  int                seed;
  string             test;
  int                errors;
  int                cycle;
  int                words_seen;
  int                reports_seen;
  int                bytes_taken;
  int                first_take;
  int                last_take;
  int                blocks;
  int                aborts;
  int                ready_percent;
  int                valid_percent;
  logic [LANES-1:0]  lane_accepted;
  logic              held_valid;
  logic [81:0]       held_word;
  logic              mbist_outstanding;
  logic [63:0]       mbist_report;

  cmd_collect #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .lane_valid     (lane_valid),
    .lane_ready     (lane_ready),
    .lane_data      (lane_data),
    .lane_slot      (lane_slot),
    .lane_last      (lane_last),
    .lane_abort     (lane_abort),
    .status_request (status_request),
    .status_count   (status_count),
    .status_pending (status_pending),
    .mbist_request  (mbist_request),
    .mbist_fail     (mbist_fail),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .word_keep      (word_keep),
    .word_id        (word_id),
    .word_user      (word_user),
    .word_last      (word_last)
  );

  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("UNIT FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Build one block of a slot and its expected words
  // An aborted block sends some bytes and then an abort entry, and expects its whole words and an empty word.
  task automatic add_block(input int stream_id, input int length, input logic aborted);
    logic [63:0] word;
    int fill;
    int sent;
    sent = aborted ? $urandom_range(0, length) : length;
    fill = 0;
    word = '0;
    for (int i = 0; i < sent; i++) begin
      logic [7:0] value;
      logic last;
      value = 8'($urandom);
      last = !aborted && i == length - 1;
      slot_entries[stream_id % 4].push_back({2'(stream_id % 4), value, last, 1'b0});
      word[fill*8 +: 8] = value;
      fill++;
      if (fill == 8 || last) begin
        expected[stream_id].push_back({word, 8'((16'h1 << fill) - 1), last, 1'b0});
        fill = 0;
        word = '0;
      end
    end
    if (aborted) begin
      slot_entries[stream_id % 4].push_back({2'(stream_id % 4), 8'd0, 1'b1, 1'b1});
      expected[stream_id].push_back({64'd0, 8'd0, 1'b1, 1'b1});
      aborts++;
    end
    blocks++;
  endtask

  // Interleave the slots of each lane at random
  task automatic build_lane(input int lane, input int blocks_per_slot, input int max_length);
    int left;
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < blocks_per_slot; b++) begin
        add_block(lane * 4 + s, $urandom_range(1, max_length), $urandom_range(0, 5) == 0);
      end
    end
    left = slot_entries[0].size() + slot_entries[1].size() + slot_entries[2].size() + slot_entries[3].size();
    while (left > 0) begin
      int s;
      s = $urandom_range(0, 3);
      if (slot_entries[s].size() > 0) begin
        lane_queue[lane].push_back(slot_entries[s].pop_front());
        left--;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "random";
    void'($urandom(seed));
    errors = 0;
    blocks = 0;
    aborts = 0;
    ready_percent = 60;
    valid_percent = 70;
    if (test == "rate") begin
      ready_percent = 100;
      valid_percent = 100;
      for (int k = 0; k < LANES; k++) build_lane(k, 8, 64);
    end else if (test == "stall") begin
      ready_percent = 10;
      for (int k = 0; k < LANES; k++) build_lane(k, 3, 20);
    end else begin
      for (int k = 0; k < LANES; k++) build_lane(k, 12, 40);
    end
    $display("bench: %s, seed %0d, %0d blocks, %0d aborted", test, seed, blocks, aborts);

    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end

  // Drive each lane's stream
  always @(posedge clk) begin
    lane_accepted <= lane_valid & lane_ready;
  end

  initial begin
    lane_valid = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_data[k] = '0;
      lane_slot[k] = '0;
      lane_last[k] = 1'b0;
      lane_abort[k] = 1'b0;
    end
    @(posedge rst_n);
    forever begin
      @(negedge clk);
      for (int k = 0; k < LANES; k++) begin
        if (lane_accepted[k] && rst_n) begin
          void'(lane_queue[k].pop_front());
          lane_valid[k] = 1'b0;
          bytes_taken++;
          last_take = cycle;
        end
        if (!lane_valid[k] && lane_queue[k].size() > 0 && $urandom_range(1, 100) <= valid_percent) begin
          lane_valid[k] = 1'b1;
          {lane_slot[k], lane_data[k], lane_last[k], lane_abort[k]} = lane_queue[k][0];
        end
      end
      word_ready = $urandom_range(1, 100) <= ready_percent;
    end
  end

  // Request reports
  // A status request waits while one is pending, as the dispatcher does, and the fail flags hold until sent.
  always @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      mbist_request <= 1'b0;
      mbist_outstanding <= 1'b0;
    end else begin
      logic status_now;
      logic mbist_now;
      status_now = !status_pending && !status_request && $urandom_range(0, 150) == 0;
      mbist_now = !mbist_outstanding && $urandom_range(0, 300) == 0;
      status_request <= status_now;
      mbist_request <= mbist_now;
      if (status_now) begin
        status_count <= 16'($urandom);
      end
      if (mbist_now) begin
        mbist_fail <= 48'({$urandom, $urandom});
        mbist_outstanding <= 1'b1;
      end
    end
  end

  // Record expected reports in request order
  always @(posedge clk) begin
    if (rst_n && status_request) begin
      expected_reports.push_back({8'd2, 40'd0, status_count});
    end
    if (rst_n && mbist_request) begin
      expected_reports.push_back({8'd1, 8'd0, mbist_fail});
    end
  end

  // Check output words
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (held_valid && (!word_valid || held_word != {word_data, word_keep, word_id, word_user, word_last})) begin
        fail("word changed while stalled");
      end
      held_valid <= word_valid && !word_ready;
      held_word <= {word_data, word_keep, word_id, word_user, word_last};

      if (word_valid && word_ready) begin
        words_seen++;
        if (word_user && word_keep == 8'hff) begin
          if (!word_last || word_id != 5'd0) fail("report word without tlast or with a stream id");
          if (expected_reports.size() == 0) begin
            fail($sformatf("unexpected report %h", word_data));
          end else begin
            if (word_data != expected_reports[0]) begin
              fail($sformatf("report %h, expected %h", word_data, expected_reports[0]));
            end
            if (word_data[63:56] == 8'd1) mbist_outstanding <= 1'b0;
            void'(expected_reports.pop_front());
          end
          reports_seen++;
        end else if (expected[word_id].size() == 0) begin
          fail($sformatf("stream %0d unexpected word %h keep %h", word_id, word_data, word_keep));
        end else begin
          if ({word_data, word_keep, word_last, word_user} != expected[word_id][0]) begin
            fail($sformatf("stream %0d word %h keep %h last %b user %b, expected %h", word_id, word_data, word_keep,
                           word_last, word_user, expected[word_id][0]));
          end
          void'(expected[word_id].pop_front());
        end
      end
    end else begin
      held_valid <= 1'b0;
    end
  end

  // Finish
  initial begin
    int idle;
    int missing;
    cycle = 0;
    words_seen = 0;
    reports_seen = 0;
    bytes_taken = 0;
    first_take = 17;
    last_take = 0;
    @(posedge rst_n);
    idle = 0;
    while (idle < 200) begin
      int queued;
      @(posedge clk);
      queued = 0;
      for (int k = 0; k < LANES; k++) queued += lane_queue[k].size();
      if (queued == 0) idle++;
      if (cycle > 400000) begin
        fail("watchdog: lane streams not drained");
        break;
      end
    end
    missing = 0;
    for (int s = 0; s < SLOTS; s++) missing += expected[s].size();
    if (missing != 0) fail($sformatf("%0d words missing", missing));
    if (expected_reports.size() > 1 || (expected_reports.size() == 1 && !status_pending && !mbist_outstanding)) begin
      fail($sformatf("%0d reports missing", expected_reports.size()));
    end
    $display("bench: %0d words and %0d reports checked, %0d bytes in %0d cycles", words_seen, reports_seen,
             bytes_taken, last_take - first_take);
    if (test == "rate") begin
      $display("bench: collector rate %0d bytes per 100 cycles", 100 * bytes_taken / (last_take - first_take));
      if (bytes_taken < 2 * (last_take - first_take)) fail("collector takes less than two bytes a cycle");
    end
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
