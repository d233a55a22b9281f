// Dispatcher unit testbench

module cmd_dispatch_tb;

  localparam int LANES = 8;
  localparam int WAKE_CYCLES = 6;
  localparam int RESET_CYCLES = 16;

  logic              clk;
  logic              rst_n;
  logic [63:0]       s_axis_tdata;
  logic              s_axis_tvalid;
  logic              s_axis_tlast;
  logic              s_axis_tready;
  logic [LANES-1:0]  feed_valid;
  logic [LANES-1:0]  feed_ready;
  logic [31:0]       feed_data;
  logic [1:0]        feed_slot;
  logic [1:0]        feed_kind;
  logic              feed_last;
  logic [2:0]        feed_bytes;
  logic [LANES-1:0]  feed_taken;
  logic              mbist_pin_start;
  logic              mbist_busy;
  logic              mbist_config_start;
  logic              quiet;
  logic              status_request;
  logic              status_pending;
  logic [15:0]       drop_count;

  // Stream and expected results
  logic [64:0]       stream [$];
  logic [39:0]       expected [LANES][$];
  int                expected_status [$];
  int                expected_config_starts;
  int                drops_so_far;

  // Bench state
  int                seed;
  string             test;
  int                errors;
  int                cycle;
  int                station_count [LANES];
  int                station_depth [LANES];
  int                take_delay [LANES][$];
  int                words_checked;
  int                packets;
  int                config_starts_seen;
  int                pin_starts;
  int                busy_left;
  logic              waiting_quiet;
  logic              busy_previous;
  logic              port_in_packet;
  int                status_hold;
  int                ready_percent;
  int                valid_percent;
  logic              beat_accepted;

  cmd_dispatch #(
    .LANES         (LANES),
    .WAKE_CYCLES   (WAKE_CYCLES),
    .INFLIGHT_BITS (4)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pin_rst_n          (rst_n),
    .scan_en            (1'b0),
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

  // Build packets
  function automatic logic [63:0] header(input int kind, input int stream_id, input int length, input int decoded);
    return {8'd0, 24'(decoded), 16'(length), 3'd0, 5'(stream_id), 8'(kind)};
  endfunction

  function automatic logic [39:0] feed_word(input int kind, input int slot, input logic [31:0] data,
                                            input logic last, input int bytes);
    return {data, 2'(slot), 2'(kind), last, 3'(bytes)};
  endfunction

  task automatic add_open(input int stream_id, input int decoded);
    stream.push_back({1'b1, header(1, stream_id, 0, decoded)});
    expected[stream_id / 4].push_back(feed_word(1, stream_id % 4, {8'd0, 24'(decoded)}, 1'b0, 0));
    packets++;
  endtask

  // Add a chunk of length bytes sent in beats payload beats (the length gives the right count)
  task automatic add_chunk(input int stream_id, input int length, input int beats);
    int right_beats;
    int lane;
    int slot;
    logic [7:0] bytes [$];
    logic [63:0] beat;
    logic malformed;
    int good_beats;

    lane = stream_id / 4;
    slot = stream_id % 4;
    right_beats = (length + 7) / 8;
    malformed = beats != right_beats;
    for (int i = 0; i < beats * 8; i++) begin
      bytes.push_back(8'($urandom));
    end

    stream.push_back({beats == 0, header(2, stream_id, length, 0)});
    for (int b = 0; b < beats; b++) begin
      for (int i = 0; i < 8; i++) begin
        beat[i*8 +: 8] = bytes[b * 8 + i];
      end
      stream.push_back({b == beats - 1, beat});
    end

    // Expect whole words of the beats before the one found bad, then an abort word
    if (!malformed) begin
      if (length == 0) begin
        expected[lane].push_back(feed_word(0, slot, 32'd0, 1'b1, 0));
      end
      for (int w = 0; w * 4 < length; w++) begin
        int count;
        logic [31:0] data;
        count = (length - w * 4 >= 4) ? 4 : length - w * 4;
        data = '0;
        for (int i = 0; i < count; i++) begin
          data[i*8 +: 8] = bytes[w * 4 + i];
        end
        expected[lane].push_back(feed_word(0, slot, data, (w + 1) * 4 >= length, count));
      end
    end else begin
      good_beats = (length == 0) ? 0 : ((beats < right_beats) ? beats - 1 : right_beats - 1);
      if (good_beats < 0) begin
        good_beats = 0;
      end
      for (int w = 0; w < good_beats * 2; w++) begin
        logic [31:0] data;
        for (int i = 0; i < 4; i++) begin
          data[i*8 +: 8] = bytes[w * 4 + i];
        end
        expected[lane].push_back(feed_word(0, slot, data, 1'b0, 4));
      end
      expected[lane].push_back(feed_word(3, slot, 32'd0, 1'b0, 0));
      drops_so_far++;
    end
    packets++;
  endtask

  // Add a configuration packet with the given writes, sent in beats beats
  task automatic add_config(input int writes, input int length, input int beats, input logic [7:0] addresses [4],
                            input logic [31:0] values [4]);
    logic malformed;
    int counter_shift;
    int mixer_shift;
    logic bist;
    int status;

    malformed = length % 8 != 0 || length == 0 || length > 32 || beats != length / 8;
    counter_shift = -1;
    mixer_shift = -1;
    bist = 1'b0;
    status = 0;
    stream.push_back({beats == 0, header(3, $urandom_range(0, 31), length, 0)});
    for (int b = 0; b < beats; b++) begin
      logic [7:0] address;
      logic [31:0] value;
      address = addresses[b % 4];
      value = values[b % 4];
      stream.push_back({b == beats - 1, value, 24'($urandom), address});
      if (address == 8'h01) counter_shift = int'(value[2:0]);
      if (address == 8'h02) mixer_shift = int'(value[3:0]);
      if (address == 8'h10) bist = 1'b1;
      if (address == 8'h11) status++;
    end

    if (malformed) begin
      drops_so_far++;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (counter_shift >= 0) expected[k].push_back(feed_word(2, 0, {21'd0, 3'(counter_shift), 8'h01}, 1'b0, 0));
        if (mixer_shift >= 0) expected[k].push_back(feed_word(2, 0, {20'd0, 4'(mixer_shift), 8'h02}, 1'b0, 0));
      end
      repeat (status) expected_status.push_back(drops_so_far);
      if (bist) expected_config_starts++;
    end
    packets++;
  endtask

  task automatic add_bad_open(input int stream_id, input int variant);
    case (variant)
      0: begin
        stream.push_back({1'b0, header(1, stream_id, 8, 5)});
        stream.push_back({1'b1, 64'($urandom)});
      end
      1: stream.push_back({1'b1, header(1, stream_id, 0, 0)});
      2: begin
        stream.push_back({1'b0, header(1, stream_id, 0, 7)});
        stream.push_back({1'b1, 64'($urandom)});
      end
      default: stream.push_back({1'b1, header(1, stream_id, 8, 9)});
    endcase
    drops_so_far++;
    packets++;
  endtask

  task automatic add_unknown(input int kind, input int beats);
    stream.push_back({beats == 0, header(kind, $urandom_range(0, 31), 8 * beats, 0)});
    for (int b = 0; b < beats; b++) begin
      stream.push_back({b == beats - 1, 64'($urandom)});
    end
    drops_so_far++;
    packets++;
  endtask

  task automatic add_random_packet(input int count);
    int pick;
    int stream_id;
    int length;
    logic [7:0] addresses [4];
    logic [31:0] values [4];
    pick = $urandom_range(0, 99);
    stream_id = $urandom_range(0, 31);
    if (pick < 15) begin
      add_open(stream_id, $urandom_range(1, 24'hffffff));
    end else if (pick < 60) begin
      length = ($urandom_range(0, 3) == 0) ? $urandom_range(18, 132) : count % 18;
      add_chunk(stream_id, length, (length + 7) / 8);
    end else if (pick < 66) begin
      length = $urandom_range(9, 40);
      add_chunk(stream_id, length, $urandom_range(0, (length + 7) / 8 - 1));
    end else if (pick < 72) begin
      length = $urandom_range(0, 40);
      add_chunk(stream_id, length, (length + 7) / 8 + $urandom_range(1, 2));
    end else if (pick < 84) begin
      int writes;
      writes = $urandom_range(1, 4);
      for (int i = 0; i < 4; i++) begin
        int choice;
        choice = $urandom_range(0, 9);
        addresses[i] = (choice < 4) ? 8'h01 : (choice < 8) ? 8'h02 : (choice == 8) ? 8'h11 : 8'h33;
        values[i] = $urandom;
      end
      if ($urandom_range(0, 3) == 0) begin
        add_config(writes, writes * 8, writes - 1 + 2 * $urandom_range(0, 1), addresses, values);
      end else begin
        add_config(writes, writes * 8, writes, addresses, values);
      end
    end else if (pick < 88) begin
      int writes;
      writes = $urandom_range(0, 6);
      for (int i = 0; i < 4; i++) begin
        addresses[i] = 8'h01;
        values[i] = $urandom;
      end
      add_config(writes, (writes == 5) ? 12 : writes * 8, (writes == 5) ? 2 : writes, addresses, values);
    end else if (pick < 94) begin
      add_bad_open(stream_id, $urandom_range(0, 3));
    end else begin
      add_unknown(($urandom_range(0, 1) == 0) ? 0 : $urandom_range(4, 255), $urandom_range(0, 3));
    end
  endtask

  // Drive s_axis
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "random";
    void'($urandom(seed));
    errors = 0;
    packets = 0;
    drops_so_far = 0;
    expected_config_starts = 0;
    ready_percent = 70;
    valid_percent = 80;

    if (test == "lengths") begin
      // Every chunk length 0 to 17 on every lane, then the malformed shapes
      for (int length = 0; length <= 17; length++) begin
        for (int k = 0; k < LANES; k++) begin
          add_chunk(k * 4 + length % 4, length, (length + 7) / 8);
        end
      end
      add_chunk(3, 12, 1);
      add_chunk(4, 12, 3);
      add_chunk(5, 0, 1);
      add_chunk(6, 5, 0);
      add_chunk(7, 16, 1);
      add_chunk(8, 16, 3);
      add_unknown(0, 0);
      add_unknown(7, 2);
      add_bad_open(9, 0);
      add_bad_open(10, 1);
      add_bad_open(11, 2);
      add_bad_open(12, 3);
      add_open(13, 100);
      begin
        logic [7:0] addresses [4];
        logic [31:0] values [4];
        addresses = '{8'h01, 8'h02, 8'h11, 8'h01};
        values = '{32'h0000_0005, 32'hffff_fff9, 32'd0, 32'h0000_0002};
        add_config(4, 32, 4, addresses, values);
        add_config(2, 12, 2, addresses, values);
        add_config(2, 16, 1, addresses, values);
        add_config(2, 16, 3, addresses, values);
        add_config(1, 0, 0, addresses, values);
        addresses = '{8'h10, 8'h02, 8'h11, 8'h99};
        add_config(4, 32, 4, addresses, values);
      end
      ready_percent = 100;
      valid_percent = 100;
    end else if (test == "saturate") begin
      for (int i = 0; i < 65540; i++) begin
        add_unknown(0, 0);
      end
      begin
        logic [7:0] addresses [4];
        logic [31:0] values [4];
        addresses = '{8'h11, 8'h11, 8'h11, 8'h11};
        values = '{32'd0, 32'd0, 32'd0, 32'd0};
        add_config(1, 8, 1, addresses, values);
      end
      expected_status[0] = 65535;
      ready_percent = 100;
      valid_percent = 100;
    end else begin
      for (int i = 0; i < 1500; i++) begin
        add_random_packet(i);
        if (i % 97 == 50) begin
          logic [7:0] addresses [4];
          logic [31:0] values [4];
          addresses = '{8'h10, 8'h11, 8'h01, 8'h02};
          values = '{32'd0, 32'd0, 32'd3, 32'd12};
          add_config(2, 16, 2, addresses, values);
        end
      end
    end
    $display("bench: %s, seed %0d, %0d packets in %0d beats, %0d malformed", test, seed, packets, stream.size(),
             drops_so_far);

    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;

    forever begin
      @(negedge clk);
      if (beat_accepted) begin
        void'(stream.pop_front());
        s_axis_tvalid = 1'b0;
      end
      if (!s_axis_tvalid && stream.size() > 0 && $urandom_range(1, 100) <= valid_percent) begin
        s_axis_tvalid = 1'b1;
        {s_axis_tlast, s_axis_tdata} = stream[0];
      end
    end
  end

  always @(posedge clk) begin
    beat_accepted <= s_axis_tvalid & s_axis_tready;
  end

  // Stand in for the feed stations
  // Each station takes words at random, returns each take after its own delay, and empties at random.
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        station_count[k] = 0;
        station_depth[k] = 2 * (1 + k % 2);
        take_delay[k].delete();
      end
      feed_taken <= '0;
      feed_ready <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        logic [39:0] got;
        logic [39:0] want;
        logic [39:0] mask;
        if (feed_valid[k] && feed_ready[k]) begin
          got = {feed_data, feed_slot, feed_kind, feed_last, feed_bytes};
          if (expected[k].size() == 0) begin
            fail($sformatf("lane %0d unexpected feed word %h", k, got));
          end else begin
            want = expected[k].pop_front();
            mask = {32'hffff_ffff, 8'hff};
            if (want[5:4] == 2'd0) begin
              mask[39:8] = 32'(64'hffff_ffff >> (8 * (4 - int'(want[2:0]))));
            end else if (want[5:4] == 2'd3) begin
              mask[39:8] = '0;
            end
            if (want[5:4] == 2'd2 || want[5:4] == 2'd1) begin
              mask[2:0] = '0;
              mask[3] = 1'b0;
            end
            if (want[5:4] == 2'd3) begin
              mask[3:0] = '0;
            end
            if ((got & mask) != (want & mask)) begin
              fail($sformatf("lane %0d feed word %h, expected %h", k, got, want));
            end
            words_checked++;
          end
          station_count[k]++;
        end
        feed_taken[k] <= 1'b0;
        if (take_delay[k].size() > 0 && take_delay[k][0] == 0) begin
          void'(take_delay[k].pop_front());
          feed_taken[k] <= 1'b1;
        end
        foreach (take_delay[k][i]) begin
          if (take_delay[k][i] > 0) take_delay[k][i]--;
        end
        if (station_count[k] > 0 && $urandom_range(1, 100) <= ready_percent) begin
          station_count[k]--;
          take_delay[k].push_back(k % 3);
        end
        feed_ready[k] <= station_count[k] < station_depth[k] && $urandom_range(1, 100) <= ready_percent + 10;
      end
    end
  end

  // Stand in for the MBIST controller and the status report queue
  always @(posedge clk) begin
    cycle++;
    busy_previous <= mbist_busy;
    if (!rst_n) begin
      mbist_busy <= 1'b0;
      mbist_pin_start <= 1'b0;
      waiting_quiet <= 1'b0;
      busy_left <= 0;
      status_pending <= 1'b0;
      status_hold <= 0;
      port_in_packet <= 1'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        port_in_packet <= ~s_axis_tlast;
      end

      mbist_pin_start <= test == "random" && $urandom_range(0, 2999) == 0;
      if (mbist_config_start) begin
        config_starts_seen++;
      end
      if (mbist_pin_start) begin
        pin_starts++;
      end
      if (!mbist_busy && (mbist_pin_start || mbist_config_start)) begin
        mbist_busy <= 1'b1;
        waiting_quiet <= 1'b1;
      end
      if (mbist_busy && waiting_quiet && quiet) begin
        waiting_quiet <= 1'b0;
        busy_left <= $urandom_range(5, 60);
      end
      if (mbist_busy && !waiting_quiet) begin
        if (busy_left == 0) begin
          mbist_busy <= 1'b0;
        end else begin
          busy_left <= busy_left - 1;
        end
      end

      if (status_request) begin
        if (status_pending) begin
          fail("status request while a report is pending");
        end
        if (expected_status.size() == 0) begin
          fail("unexpected status request");
        end else if (int'(drop_count) != expected_status[0]) begin
          fail($sformatf("status report count %0d, expected %0d", drop_count, expected_status[0]));
          void'(expected_status.pop_front());
        end else begin
          void'(expected_status.pop_front());
        end
        status_pending <= 1'b1;
        status_hold <= $urandom_range(0, 40);
      end else if (status_pending) begin
        if (status_hold == 0) status_pending <= 1'b0;
        else status_hold <= status_hold - 1;
      end
    end
  end

  // Check the port and quiet rules
  always @(negedge clk) begin
    if (!rst_n || cycle < RESET_CYCLES + WAKE_CYCLES + 1) begin
      if (s_axis_tready) fail("s_axis_tready high in reset or before the lanes leave it");
    end else begin
      if (busy_previous && !port_in_packet && s_axis_tready) begin
        fail("s_axis_tready high between packets while MBIST is busy");
      end
      if (quiet) begin
        for (int k = 0; k < LANES; k++) begin
          if (station_count[k] != 0 || take_delay[k].size() != 0) begin
            fail($sformatf("quiet while lane %0d station holds %0d words", k, station_count[k]));
          end
        end
        if (port_in_packet) fail("quiet inside a packet");
      end
    end
  end

  // Finish
  initial begin
    int idle;
    cycle = 0;
    words_checked = 0;
    config_starts_seen = 0;
    pin_starts = 0;
    #1;
    idle = 0;
    while (idle < 400) begin
      @(posedge clk);
      if (stream.size() == 0 && !s_axis_tvalid) idle++;
      if (cycle % 50000 == 0) $display("bench: cycle %0d, %0d beats left, %0d words checked", cycle, stream.size(),
                                       words_checked);
      if (cycle > 2000000) begin
        fail("watchdog: stream not consumed");
        break;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      if (expected[k].size() != 0) fail($sformatf("lane %0d missing %0d feed words", k, expected[k].size()));
    end
    if (expected_status.size() != 0) fail($sformatf("%0d status requests missing", expected_status.size()));
    if (config_starts_seen != expected_config_starts) begin
      fail($sformatf("%0d MBIST starts by configuration, expected %0d", config_starts_seen, expected_config_starts));
    end
    if (test != "saturate" && int'(drop_count) != drops_so_far) begin
      fail($sformatf("drop count %0d, expected %0d", drop_count, drops_so_far));
    end
    if (test == "saturate" && drop_count != 16'hffff) fail("drop count did not saturate");
    $display("bench: %0d feed words checked, drop count %0d, %0d MBIST starts by configuration, %0d by pin",
             words_checked, drop_count, config_starts_seen, pin_starts);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
