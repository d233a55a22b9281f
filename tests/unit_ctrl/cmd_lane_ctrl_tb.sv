// Lane control unit testbench

module cmd_lane_ctrl_tb;
  import lane_ctrl_tb_pkg::*;

  localparam int WATCHDOG_CYCLES = 600000;

  typedef struct packed {
    logic [31:0] data;
    logic [1:0]  slot;
    logic [1:0]  kind;
    logic        last;
    logic [2:0]  bytes;
  } word_t;

  class Block;
    byte unsigned data[$];
    bit           aborted;
    bit           abort_optional;
  endclass

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        feed_valid = 1'b0;
  logic [31:0] feed_data = '0;
  logic [1:0]  feed_slot = '0;
  logic [1:0]  feed_kind = '0;
  logic        feed_last = 1'b0;
  logic [2:0]  feed_bytes = '0;
  logic        feed_ready;
  logic        out_valid;
  logic [7:0]  out_data;
  logic [1:0]  out_slot;
  logic        out_last;
  logic        out_abort;
  logic        out_ready = 1'b0;
  logic        bist_en = 1'b0;
  logic        bist_ready;
  logic [8:0]  bist_res;
  logic [3:0]  scan_out;

  string       test_name;
  int          seed = 1;
  int          reset_cycles = 16;
  int          errors = 0;
  longint      cycle_count = 0;
  int          feed_rate = 70;
  int          ready_rate = 80;
  bit          ready_hold_low = 1'b0;
  bit          cut_mode = 1'b0;
  bit          in_mbist = 1'b0;
  bit          check_reset = 1'b0;
  int          reset_age = 0;
  bit          reset_ended = 1'b0;
  logic [2:0]  config_counter_shift = 3'd4;
  logic [3:0]  config_mixer_shift = 4'd13;
  word_t       drive_queue[$];
  bit          drive_flush = 1'b0;
  logic [2:0]  sent_counter_shift = 3'd4;
  logic [3:0]  sent_mixer_shift = 4'd13;
  word_t       slot_words[4][$];
  Block        expected[4][$];
  int          byte_index[4];
  int          bytes_out = 0;
  int          aborts_out = 0;
  int          blocks_out = 0;

  always #5 clk = ~clk;

  // Device under test
  cmd_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .feed_valid     (feed_valid),
    .feed_data      (feed_data),
    .feed_slot      (feed_slot),
    .feed_kind      (feed_kind),
    .feed_last      (feed_last),
    .feed_bytes     (feed_bytes),
    .feed_ready     (feed_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_slot       (out_slot),
    .out_last       (out_last),
    .out_abort      (out_abort),
    .out_ready      (out_ready),
    .bist_en        (bist_en),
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

  // Build the feed words of one block
  // The stand-in datapath consumes bytes as the package functions say, so the
  // chunks are cut exactly where its nibbles end.
  function automatic void make_block(int slot, int length, bit abort_block, bit discard);
    Block        block;
    byte unsigned stream[$];
    int          ends[$];
    logic [31:0] code;
    logic [31:0] state;
    logic [3:0]  high;
    word_t       words[$];
    word_t       word;
    int          start;
    int          keep;

    block = new();
    block.aborted = abort_block;
    for (int i = 0; i < 4; i++) begin
      stream.push_back(8'($urandom));
    end
    code = {stream[0], stream[1], stream[2], stream[3]};
    state = prime_state(code);
    for (int n = 0; n < 2 * length; n++) begin
      for (int j = 0; j < 4; j++) begin
        logic [31:0] next_state;
        int          count;
        next_state = step_state(state);
        count = step_bytes(next_state, config_mixer_shift);
        for (int i = 0; i < count; i++) begin
          byte unsigned value;
          value = 8'($urandom);
          stream.push_back(value);
          code = {code[23:0], value};
        end
        state = next_state ^ code;
      end
      if (n % 2 == 0) begin
        high = nibble_value(state);
      end else begin
        block.data.push_back({high, nibble_value(state)} ^ {5'd0, config_counter_shift});
      end
      ends.push_back(stream.size());
    end

    // Open word
    word = '{data: 32'(length), slot: 2'(slot), kind: 2'd1, last: 1'b0, bytes: 3'd0};
    word.data[31:24] = 8'($urandom);
    words.push_back(word);

    // Chunk words
    start = 0;
    for (int k = 0; 8 * k < length; k++) begin
      int stop;
      stop = ends[(16 * k + 15 < 2 * length) ? 16 * k + 15 : 2 * length - 1];
      if (stop == start) begin
        word = '{data: $urandom, slot: 2'(slot), kind: 2'd0, last: 1'b1, bytes: 3'd0};
        words.push_back(word);
      end
      while (start < stop) begin
        int size;
        size = ($urandom % 4 == 0) ? 1 + $urandom % 4 : 4;
        if (size > stop - start) begin
          size = stop - start;
        end
        if ($urandom % 40 == 0) begin
          word = '{data: $urandom, slot: 2'(slot), kind: 2'd0, last: 1'b0, bytes: 3'd0};
          words.push_back(word);
        end
        word = '{data: $urandom, slot: 2'(slot), kind: 2'd0, last: 1'b0, bytes: 3'(size)};
        for (int i = 0; i < size; i++) begin
          word.data[8 * i +: 8] = stream[start + i];
        end
        start += size;
        word.last = start == stop;
        words.push_back(word);
      end
    end

    // Cut an aborted block before its last chunk word
    if (abort_block) begin
      keep = 1 + $urandom % (words.size() - 1);
      while (words.size() > keep) begin
        void'(words.pop_back());
      end
      word = '{data: $urandom, slot: 2'(slot), kind: 2'd3, last: 1'b0, bytes: 3'd0};
      words.push_back(word);
      for (int i = $urandom % 3; i > 0; i--) begin
        word = '{data: $urandom, slot: 2'(slot), kind: 2'd0, last: 1'($urandom), bytes: 3'($urandom % 5)};
        words.push_back(word);
      end
    end

    if (!discard) begin
      expected[slot].push_back(block);
    end
    foreach (words[i]) begin
      slot_words[slot].push_back(words[i]);
    end
  endfunction

  // Make a configuration word and follow it
  function automatic word_t make_config();
    word_t word;
    int    choice;
    word = '{data: $urandom, slot: 2'($urandom), kind: 2'd2, last: 1'($urandom), bytes: 3'($urandom)};
    choice = $urandom % 5;
    if (choice < 2) begin
      word.data[7:0] = 8'h01;
      config_counter_shift = word.data[10:8];
    end else if (choice < 4) begin
      word.data[7:0] = 8'h02;
      case ($urandom % 4)
        0: word.data[11:8] = MODE_HEAVY;
        1: word.data[11:8] = MODE_SPARSE;
        2: word.data[11:8] = 4'd13;
        default: word.data[11:8] = 4'($urandom);
      endcase
      config_mixer_shift = word.data[11:8];
    end else begin
      word.data[7:0] = 8'h10 + 8'($urandom % 4);
    end
    return word;
  endfunction

  // Interleave the words of several blocks on every slot
  function automatic void build_phase(int blocks [4], int max_length, int config_percent, int abort_percent, bit discard = 1'b0);
    int left [4];
    for (int s = 0; s < 4; s++) begin
      left[s] = blocks[s];
    end
    forever begin
      int choices[$];
      int slot;
      for (int s = 0; s < 4; s++) begin
        if (left[s] != 0 || slot_words[s].size() != 0) begin
          choices.push_back(s);
        end
      end
      if (choices.size() == 0) begin
        break;
      end
      if ($urandom % 100 < config_percent) begin
        drive_queue.push_back(make_config());
        continue;
      end
      slot = choices[$urandom % choices.size()];
      if (slot_words[slot].size() == 0) begin
        make_block(slot, 1 + $urandom % max_length, $urandom % 100 < abort_percent, discard);
        left[slot]--;
      end
      drive_queue.push_back(slot_words[slot].pop_front());
    end
  endfunction

  // Drive feed words with random gaps
  always @(posedge clk) begin
    if (drive_flush) begin
      feed_valid <= 1'b0;
    end else if (!feed_valid || feed_ready) begin
      if (drive_queue.size() != 0 && $urandom % 100 < feed_rate) begin
        word_t word;
        word = drive_queue.pop_front();
        feed_valid <= 1'b1;
        feed_data <= word.data;
        feed_slot <= word.slot;
        feed_kind <= word.kind;
        feed_last <= word.last;
        feed_bytes <= word.bytes;
      end else begin
        feed_valid <= 1'b0;
      end
    end
  end

  // Drive the output ready
  always @(posedge clk) begin
    out_ready <= !ready_hold_low && ($urandom % 100 < ready_rate);
  end

  // Check each output entry against the expected blocks
  task automatic check_entry();
    Block block;
    int   slot;
    slot = int'(out_slot);
    if (in_mbist && bist_ready) begin
      $error("output entry while the lane is handed over to MBIST");
      errors++;
    end
    if (expected[slot].size() == 0) begin
      $error("slot %0d: unexpected entry data %02x last %0d abort %0d", slot, out_data, out_last, out_abort);
      errors++;
      return;
    end
    block = expected[slot][0];
    if (out_abort) begin
      aborts_out++;
      if (!block.aborted && !block.abort_optional && !cut_mode) begin
        $error("slot %0d: abort entry for a block that was not aborted", slot);
        errors++;
      end
      if (!out_last || out_data != 8'd0) begin
        $error("slot %0d: abort entry without last or with data", slot);
        errors++;
      end
      void'(expected[slot].pop_front());
      byte_index[slot] = 0;
      if (cut_mode) begin
        expected[slot].delete();
      end
      return;
    end
    bytes_out++;
    if (byte_index[slot] >= block.data.size()) begin
      $error("slot %0d: byte beyond the block end", slot);
      errors++;
      return;
    end
    if (out_data != block.data[byte_index[slot]]) begin
      $error("slot %0d: byte %0d is %02x, expected %02x", slot, byte_index[slot], out_data, block.data[byte_index[slot]]);
      errors++;
    end
    if (out_last != (!block.aborted && byte_index[slot] == block.data.size() - 1)) begin
      $error("slot %0d: last flag %0d wrong at byte %0d of %0d", slot, out_last, byte_index[slot], block.data.size());
      errors++;
    end
    byte_index[slot]++;
    if (out_last) begin
      blocks_out++;
      void'(expected[slot].pop_front());
      byte_index[slot] = 0;
    end
  endtask

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (cycle_count > WATCHDOG_CYCLES) begin
      $error("watchdog: no finish after %0d cycles", WATCHDOG_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
    if (rst_n && out_valid && out_ready) begin
      check_entry();
    end
  end

  // Check the ports while the lane is in reset
  always @(posedge clk) begin
    reset_age <= rst_n ? 0 : reset_age + 1;
    reset_ended <= !rst_n ? 1'b1 : 1'b0;
    if (!rst_n && reset_age >= 2 && (feed_ready || out_valid)) begin
      $error("feed_ready or out_valid high in reset");
      errors++;
    end
    if (rst_n && reset_ended && feed_ready) begin
      $error("feed_ready high in the first cycle after reset");
      errors++;
    end
  end

  // Wait until every expected block has left the lane
  task automatic wait_done();
    int busy;
    do begin
      @(posedge clk);
      busy = drive_queue.size() + (feed_valid ? 1 : 0);
      for (int s = 0; s < 4; s++) begin
        busy += expected[s].size();
      end
    end while (busy != 0);
    repeat (40) @(posedge clk);
  endtask

  task automatic apply_reset(int length);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // Restart the expectations after a reset or MBIST
  function automatic void restart(bit defaults);
    for (int s = 0; s < 4; s++) begin
      expected[s].delete();
      slot_words[s].delete();
      byte_index[s] = 0;
    end
    if (defaults) begin
      config_counter_shift = 3'd4;
      config_mixer_shift = 4'd13;
    end
  endfunction

  // Follow the configuration of every word that entered the lane
  always @(posedge clk) begin
    if (!rst_n) begin
      sent_counter_shift <= 3'd4;
      sent_mixer_shift <= 4'd13;
    end else if (feed_valid && feed_ready && feed_kind == 2'd2) begin
      if (feed_data[7:0] == 8'h01) begin
        sent_counter_shift <= feed_data[10:8];
      end
      if (feed_data[7:0] == 8'h02) begin
        sent_mixer_shift <= feed_data[11:8];
      end
    end
  end

  initial begin
    int blocks [4];
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("feed_rate=%d", feed_rate));
    void'($urandom(seed));
    $display("lane control bench: test %s seed %0d", test_name, seed);

    apply_reset(16);
    repeat (3) @(posedge clk);

    case (test_name)
      "basic": begin
        blocks = '{6, 6, 6, 6};
        build_phase(blocks, 60, 4, 0);
        wait_done();
      end

      "queued": begin
        // Send back-to-back blocks on slot 0 with configuration changes after each open
        feed_rate = 100;
        blocks = '{8, 1, 0, 1};
        build_phase(blocks, 40, 10, 0);
        wait_done();
      end

      "abort": begin
        blocks = '{8, 8, 8, 8};
        build_phase(blocks, 50, 4, 35);
        wait_done();
      end

      "abort_sweep": begin
        // Abort a decoding block at every phase of the issue period
        feed_rate = 100;
        drive_queue.push_back(word_t'{data: 32'h00000E02, slot: 2'd0, kind: 2'd2, last: 1'b0, bytes: 3'd0});
        config_mixer_shift = MODE_SPARSE;
        for (int k = 0; k < 48; k++) begin
          int started;
          make_block(k % 4, 40, 1'b0, 1'b0);
          expected[k % 4][expected[k % 4].size() - 1].abort_optional = 1'b1;
          while (slot_words[k % 4].size() != 0) begin
            drive_queue.push_back(slot_words[k % 4].pop_front());
          end
          started = bytes_out;
          wait (bytes_out > started + 2);
          repeat (k) @(posedge clk);
          drive_queue.push_back(word_t'{data: $urandom, slot: 2'(k % 4), kind: 2'd3, last: 1'b0, bytes: 3'd0});
          wait_done();
        end
      end

      "stall": begin
        fork
          begin
            blocks = '{5, 5, 5, 5};
            build_phase(blocks, 40, 3, 10);
            wait_done();
          end
          begin
            repeat (30) begin
              repeat (200 + $urandom % 800) @(posedge clk);
              ready_hold_low = 1'b1;
              repeat (200 + $urandom % 2000) @(posedge clk);
              ready_hold_low = 1'b0;
            end
          end
        join_any
        disable fork;
        ready_hold_low = 1'b0;
      end

      "mbist": begin
        for (int round = 0; round < 3; round++) begin
          $display("MBIST round %0d: traffic", round);
          blocks = '{4, 4, 4, 4};
          build_phase(blocks, 50, 4, 10);
          repeat (3000 + $urandom % 6000) @(posedge clk);
          $display("MBIST round %0d: stop at cycle %0d", round, cycle_count);
          cut_mode = 1'b1;
          drive_queue.delete();
          bist_en <= 1'b1;
          blocks = '{3, 3, 3, 3};
          build_phase(blocks, 20, 10, 20, 1'b1);
          wait (bist_ready);
          in_mbist = 1'b1;
          $display("MBIST round %0d: lane ready at cycle %0d", round, cycle_count);
          repeat (2000) @(posedge clk);
          if (drive_queue.size() != 0) begin
            $error("feed words left undelivered during MBIST");
            errors++;
          end
          for (int s = 0; s < 4; s++) begin
            // Blocks cut without an abort entry must not have started output
            if (expected[s].size() != 0 && byte_index[s] != 0) begin
              $error("slot %0d: a started block was not aborted", s);
              errors++;
            end
          end
          bist_en <= 1'b0;
          wait (!bist_ready);
          in_mbist = 1'b0;
          cut_mode = 1'b0;
          restart(1'b0);
          config_counter_shift = sent_counter_shift;
          config_mixer_shift = sent_mixer_shift;
        end
        $display("MBIST after the last round: checked traffic");
        blocks = '{3, 3, 3, 3};
        build_phase(blocks, 50, 4, 0);
        wait_done();
      end

      "reset": begin
        for (int round = 0; round < 3; round++) begin
          $display("reset round %0d: traffic", round);
          blocks = '{4, 4, 4, 4};
          build_phase(blocks, 50, 4, 10);
          repeat (2000 + $urandom % 8000) @(posedge clk);
          $display("reset round %0d: reset for %0d cycles at cycle %0d", round, reset_cycles, cycle_count);
          cut_mode = 1'b1;
          drive_queue.delete();
          drive_flush = 1'b1;
          rst_n <= 1'b0;
          repeat (2) @(posedge clk);
          drive_flush = 1'b0;
          restart(1'b1);
          // Present the first word throughout the reset and in its first cycle after
          feed_rate = 100;
          blocks = '{3, 3, 3, 3};
          build_phase(blocks, 40, 4, 0);
          if (reset_cycles > 2) begin
            repeat (reset_cycles - 2) @(posedge clk);
          end
          rst_n <= 1'b1;
          @(posedge clk);
          feed_rate = 70;
          cut_mode = 1'b0;
          wait_done();
        end
      end

      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase

    $display("lane control bench: %0d bytes, %0d blocks, %0d abort entries, %0d cycles", bytes_out, blocks_out, aborts_out, cycle_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
