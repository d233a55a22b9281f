// Lane testbench against the reference model

module cmd_lane_model_tb;

  localparam int MAX_WORDS = 4096;
  localparam int MAX_BYTES = 16384;
  localparam int WATCHDOG_CYCLES = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        feed_valid = 1'b0;
  logic [39:0] feed_word = '0;
  logic        feed_ready;
  logic        out_valid;
  logic [7:0]  out_data;
  logic [1:0]  out_slot;
  logic        out_last;
  logic        out_abort;
  logic        out_ready = 1'b0;
  logic        bist_ready;
  logic [8:0]  bist_res;
  logic [3:0]  scan_out;

  logic [39:0] feed_words [MAX_WORDS];
  logic [11:0] expect_entries [MAX_BYTES];
  logic [8:0]  expected [4][$];
  string       path = "build/unit_ctrl";
  int          word_count = 0;
  int          byte_count = 0;
  int          next_word = 0;
  int          received = 0;
  int          errors = 0;
  longint      cycle_count = 0;
  int          back_to_back = 0;
  logic        pop_before = 1'b0;
  logic [1:0]  pop_slot_before = 2'd0;

  always #5 clk = ~clk;

  // Device under test
  cmd_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .feed_valid     (feed_valid),
    .feed_data      (feed_word[39:8]),
    .feed_slot      (feed_word[7:6]),
    .feed_kind      (feed_word[5:4]),
    .feed_last      (feed_word[3]),
    .feed_bytes     (feed_word[2:0]),
    .feed_ready     (feed_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_slot       (out_slot),
    .out_last       (out_last),
    .out_abort      (out_abort),
    .out_ready      (out_ready),
    .bist_en        (1'b0),
    .bist_cmd_valid (1'b0),
    .bist_cmd_we    (1'b0),
    .bist_cmd_addr  (8'd0),
    .bist_cmd_data  (1'b0),
    .bist_cmd_bg    (1'b0),
    .bist_cmd_clr   (1'b0),
    .bist_res_sel   (3'd0),
    .bist_ready     (bist_ready),
    .bist_res       (bist_res),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // Feed words with random gaps
  always @(posedge clk) begin
    if (rst_n && (!feed_valid || feed_ready)) begin
      if (next_word < word_count && $urandom % 4 != 0) begin
        feed_valid <= 1'b1;
        feed_word <= feed_words[next_word];
        next_word <= next_word + 1;
      end else begin
        feed_valid <= 1'b0;
      end
    end
  end

  // Count pops of one slot in back-to-back cycles
  // The second of such a pair came from a step that read its bytes past the pending pop.
  always @(posedge clk) begin
    if (dut.u_datapath.byte_pop != 2'd0 && pop_before && dut.u_datapath.byte_pop_slot == pop_slot_before) begin
      back_to_back++;
    end
    pop_before <= dut.u_datapath.byte_pop != 2'd0;
    pop_slot_before <= dut.u_datapath.byte_pop_slot;
  end

  // Compare decoded bytes per slot
  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    out_ready <= $urandom % 8 != 0;
    if (rst_n && out_valid && out_ready) begin
      received++;
      if (expected[out_slot].size() == 0) begin
        $error("slot %0d: unexpected byte %02x", out_slot, out_data);
        errors++;
      end else begin
        logic [8:0] entry;
        entry = expected[out_slot].pop_front();
        if ({out_last, out_data} != entry || out_abort) begin
          $error("slot %0d: got %02x last %0d abort %0d, expected %02x last %0d", out_slot, out_data, out_last,
                 out_abort, entry[7:0], entry[8]);
          errors++;
        end
      end
    end
  end

  initial begin
    int pending;
    void'($value$plusargs("path=%s", path));
    $readmemh({path, "/lane_feed.hex"}, feed_words);
    $readmemh({path, "/lane_expect.hex"}, expect_entries);
    while (feed_words[word_count] !== 40'hFFFFFFFFFF) begin
      word_count++;
    end
    while (expect_entries[byte_count] !== 12'hFFF) begin
      expected[expect_entries[byte_count][10:9]].push_back(expect_entries[byte_count][8:0]);
      byte_count++;
    end
    $display("lane model bench: %0d feed words, %0d expected bytes", word_count, byte_count);

    repeat (16) @(posedge clk);
    rst_n <= 1'b1;

    do begin
      @(posedge clk);
      pending = 0;
      for (int s = 0; s < 4; s++) begin
        pending += expected[s].size();
      end
      if (cycle_count % 5000 == 0) begin
        $display("cycle %0d: %0d words fed, %0d bytes received", cycle_count, next_word, received);
      end
      if (cycle_count > WATCHDOG_CYCLES) begin
        $error("watchdog: %0d bytes still expected", pending);
        errors++;
        break;
      end
    end while (pending != 0);
    repeat (100) @(posedge clk);

    $display("lane model bench: %0d bytes received in %0d cycles", received, cycle_count);
    $display("lane model bench: %0d bit steps read past a pending pop", back_to_back);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
