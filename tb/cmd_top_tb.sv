// Decoder top-level testbench

`timescale 1ns / 1ps

module cmd_top_tb;

  import cmd_tb_pkg::*;

  // Design ports
  logic        clk;
  logic        rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic [4:0]  m_axis_tid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        bist_start;
  logic [5:0]  bist_sel;
  logic        bist_done;
  logic        bist_pass;
  logic        bist_fail;
  logic [7:0]  bist_fail_addr;
  logic        scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  cmd_top dut (.*);

  // Run settings
  string  test_name;
  string  case_name;
  string  case_dir;
  int     seed;
  int     gap_pct;
  int     stall_pct;
  int     max_cycles;
  real    period_ns;

  // Case contents
  logic [71:0] in_lines [MAX_LINES];
  logic [95:0] out_lines [MAX_LINES];
  logic [64:0] beats [$];
  logic [95:0] expected [PHASES][SLOTS][$];
  int          block_end [PHASES][SLOTS][$];
  bit          block_aborted [PHASES][SLOTS][$];
  bit          block_met [PHASES][SLOTS][$];
  logic [95:0] reports [$];
  int          bist_packet_ends [$];

  // Matching state
  match_mode_t match_mode [PHASES];
  int          rx_phase;
  int          position [PHASES][SLOTS];
  bit          cut [PHASES][SLOTS];
  int          report_pos;
  int          words_received [PHASES];
  int          words_expected [PHASES];
  int          aborts_seen [PHASES];
  int          blocks_done [PHASES];

  // Source and reset driver state
  bit      src_enable;
  bit      src_stop;
  bit      src_packet_open;
  int      src_index;
  int      src_limit;
  int      beats_accepted;
  bit      reset_request;
  int      reset_remaining;
  bit      out_hold;

  // Monitor state
  bit      failed;
  longint  cycle;
  longint  last_progress;
  int      low_run;
  int      since_release;
  bit      judge;
  bit      prev_stall;
  logic [95:0] prev_word;
  bit      bist_started;
  bist_state_t bist_state;
  longint  bist_start_cycle;
  longint  bist_done_cycle;
  longint  bist_idle_since;
  bit      bist_by_packet;
  bit      bist_done_fell;
  int      bist_tests_done;
  bit      mid_reset_phase;
  bit      ready_seen;

  // Throughput record
  longint  first_word_cycle [SLOTS];
  longint  last_word_cycle [SLOTS];
  longint  event_cycle [$];
  int      event_bits [$];

  // Fault plan
  int      fault_count;
  int      fault_lane [cmd_sram_fault_pkg::MAX_FAULTS];
  int      fault_bank [cmd_sram_fault_pkg::MAX_FAULTS];
  int      fault_address [cmd_sram_fault_pkg::MAX_FAULTS];
  int      fault_bit [cmd_sram_fault_pkg::MAX_FAULTS];
  int      fault_value [cmd_sram_fault_pkg::MAX_FAULTS];
  bit      macro_fails [MACROS];
  int      macro_fail_address [MACROS];

  // Abort sweep
  int      sweep_rounds;
  int      sweep_beats;
  int      sweep_round_end [$];
  int      sweep_aborts [SLOTS];

  // Report meeting
  int      report_hold;

  // Scan shift settings
  int      shift_cycles;
  real     shift_period_ns;
  bit      scan_random;
  int      shift_delay;

  // Stop the run with a reason
  // The time step still completes after $finish, so only the first failure is printed.
  function automatic void fail(input string reason);
    if (!failed) begin
      $display("[%0d] BENCH FAIL: %s (test %s, case %s, seed %0d)", cycle, reason, test_name, case_name, seed);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // Generate the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Set a known bench state
  // Gate-level runs fill every variable at random, so nothing relies on a declaration value.
  task automatic init_bench();
    rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    bist_start = 1'b0;
    bist_sel = '0;
    scan_en = 1'b0;
    scan_in = '0;
    src_enable = 1'b0;
    src_stop = 1'b0;
    src_packet_open = 1'b0;
    src_index = 0;
    src_limit = MAX_LINES;
    beats_accepted = 0;
    reset_request = 1'b0;
    reset_remaining = RESET_CYCLES;
    out_hold = 1'b0;
    cmd_sram_fault_pkg::scan_shift = 1'b0;
    cmd_sram_fault_pkg::enabled_cycles = 0;
    cmd_sram_fault_pkg::shift_enables = 0;
    cmd_sram_fault_pkg::shift_first = "";
    failed = 1'b0;
    cycle = 0;
    last_progress = 0;
    low_run = 0;
    since_release = -1;
    judge = 1'b0;
    prev_stall = 1'b0;
    prev_word = '0;
    bist_started = 1'b0;
    bist_state = BIST_IDLE;
    bist_start_cycle = 0;
    bist_done_cycle = 0;
    bist_idle_since = 0;
    bist_by_packet = 1'b0;
    bist_done_fell = 1'b0;
    bist_tests_done = 0;
    mid_reset_phase = 1'b0;
    ready_seen = 1'b0;
    rx_phase = 0;
    report_pos = 0;
    bist_packet_ends.delete();
    fault_count = 0;
    for (int i = 0; i < cmd_sram_fault_pkg::MAX_FAULTS; i++) begin
      fault_lane[i] = -1;
      fault_bank[i] = -1;
      fault_address[i] = -1;
      fault_bit[i] = -1;
      fault_value[i] = 0;
    end
    for (int m = 0; m < MACROS; m++) begin
      macro_fails[m] = 1'b0;
      macro_fail_address[m] = 0;
    end
    sweep_beats = 0;
    sweep_round_end.delete();
    for (int p = 0; p < PHASES; p++) begin
      match_mode[p] = MATCH_EXACT;
      words_received[p] = 0;
      words_expected[p] = 0;
      aborts_seen[p] = 0;
      blocks_done[p] = 0;
      for (int t = 0; t < SLOTS; t++) begin
        position[p][t] = 0;
        cut[p][t] = 1'b0;
      end
    end
    for (int t = 0; t < SLOTS; t++) begin
      first_word_cycle[t] = -1;
      last_word_cycle[t] = -1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("gap_pct=%d", gap_pct)) begin
      gap_pct = 0;
    end
    if (!$value$plusargs("stall_pct=%d", stall_pct)) begin
      stall_pct = 0;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 300000;
    end
    if (!$value$plusargs("abort_sweep=%d", sweep_rounds)) begin
      sweep_rounds = 0;
    end
    if (!$value$plusargs("report_hold=%d", report_hold)) begin
      report_hold = 0;
    end
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      shift_cycles = SHIFT_CYCLES;
    end
    if (!$value$plusargs("shift_period_ns=%f", shift_period_ns)) begin
      shift_period_ns = 0.0;
    end
    scan_random = $test$plusargs("scan_random");
    if (!$value$plusargs("shift_delay=%d", shift_delay)) begin
      shift_delay = 0;
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    case_dir = {case_dir, "/", case_name};
    if (test_name == "reset_start") begin
      rst_n = 1'b1;
      reset_remaining = 0;
    end
  endtask

  // Drive the input stream, the reset and the output ready
  // The driver owns every stream input, so a reset and the first beat after it change in the same edge.
  task automatic drive_inputs();
    if (s_axis_tvalid && s_axis_tready) begin
      src_index++;
      beats_accepted++;
      src_packet_open = !s_axis_tlast;
      last_progress = cycle;
      if (bist_packet_ends.size() > 0 && src_index - 1 == bist_packet_ends[0]) begin
        void'(bist_packet_ends.pop_front());
        bist_started = 1'b1;
        bist_by_packet = 1'b1;
        bist_done_fell = !bist_done;
        bist_state = BIST_RUN;
        bist_start_cycle = cycle;
        bist_idle_since = cycle;
        $display("[%0d] MBIST start packet accepted", cycle);
      end
    end
    if (reset_remaining > 0) begin
      reset_remaining--;
      if (reset_remaining == 0) begin
        rst_n <= 1'b1;
        present_beat(1'b1);
      end
    end else if (reset_request) begin
      reset_request = 1'b0;
      rst_n <= 1'b0;
      s_axis_tvalid <= 1'b0;
      src_packet_open = 1'b0;
      reset_remaining = RESET_CYCLES;
    end else if (!(s_axis_tvalid && !s_axis_tready)) begin
      present_beat(1'b0);
    end
    m_axis_tready <= !out_hold && (stall_pct == 0 || $urandom_range(99) >= stall_pct);
  endtask

  // Offer the next beat
  // The first beat after a reset goes out without a gap, to test the first cycle. Sweep beats also go
  // out without gaps, so that each sweep round reaches the lanes in a known cycle.
  task automatic present_beat(input bit at_release);
    bit allowed;
    allowed = src_enable && src_index < beats.size() && src_index < src_limit && !(src_stop && !src_packet_open);
    if (allowed && gap_pct > 0 && !at_release && src_index >= sweep_beats) begin
      allowed = $urandom_range(99) >= gap_pct;
    end
    if (allowed) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beats[src_index][63:0];
      s_axis_tlast <= beats[src_index][64];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  endtask

  // Compare one received word
  function automatic void receive(input logic [95:0] word);
    int          tid;
    int          p;
    int          last;
    logic [95:0] want;
    tid = int'(word[78:74]);
    p = rx_phase;
    words_received[p]++;
    if (is_report(word)) begin
      if (report_pos >= reports.size()) begin
        fail($sformatf("unexpected report word %s", word_text(word)));
      end
      if (word !== reports[report_pos]) begin
        fail($sformatf("report %0d is %s, expected %s", report_pos, word_text(word), word_text(reports[report_pos])));
      end
      $display("[%0d] report %0d received: %s", cycle, report_pos, word_text(word));
      report_pos++;
      return;
    end
    if (cut[p][tid]) begin
      fail($sformatf("phase %0d tid %0d sent %s after its block was aborted", p, tid, word_text(word)));
    end
    if (position[p][tid] >= expected[p][tid].size()) begin
      fail($sformatf("phase %0d tid %0d sent unexpected word %s after all %0d expected words", p, tid,
                     word_text(word), expected[p][tid].size()));
    end
    want = expected[p][tid][position[p][tid]];

    // Pass over blocks that MBIST dropped before they opened
    while (!same_word(word, want) && !is_abort(word) && block_met[p][tid][position[p][tid]]
           && block_start(p, tid, position[p][tid])) begin
      $display("[%0d] phase %0d tid %0d sent no word of a block that MBIST met before it opened", cycle, p, tid);
      position[p][tid] = block_end[p][tid][position[p][tid]] + 1;
      if (position[p][tid] >= expected[p][tid].size()) begin
        fail($sformatf("phase %0d tid %0d sent unexpected word %s after all %0d expected words", p, tid,
                       word_text(word), expected[p][tid].size()));
      end
      want = expected[p][tid][position[p][tid]];
    end
    if (same_word(word, want)) begin
      position[p][tid]++;
      if (word[72]) begin
        blocks_done[p]++;
      end
      if (is_abort(word)) begin
        aborts_seen[p]++;
      end
      note_throughput(word, tid);
      return;
    end
    if (is_abort(word)) begin
      last = block_end[p][tid][position[p][tid]];
      if (block_aborted[p][tid][position[p][tid]] || block_met[p][tid][position[p][tid]]) begin
        $display("[%0d] phase %0d tid %0d aborted after %0d of its words, as allowed", cycle, p, tid,
                 position[p][tid]);
        position[p][tid] = last + 1;
        aborts_seen[p]++;
        blocks_done[p]++;
        return;
      end
      if (match_mode[p] == MATCH_MBIST_CUT) begin
        cut[p][tid] = 1'b1;
        aborts_seen[p]++;
        return;
      end
    end
    fail($sformatf("phase %0d tid %0d word %0d is %s, expected %s", p, tid, position[p][tid], word_text(word),
                   word_text(want)));
  endfunction

  // Record decoded bits for the throughput figure
  function automatic void note_throughput(input logic [95:0] word, input int tid);
    if (rx_phase != 0) begin
      return;
    end
    if (first_word_cycle[tid] < 0) begin
      first_word_cycle[tid] = cycle;
    end
    if (word[72] && last_word_cycle[tid] < 0) begin
      last_word_cycle[tid] = cycle;
    end
    event_cycle.push_back(cycle);
    event_bits.push_back(8 * $countones(word[71:64]));
  endfunction

  // Check the outputs and drive the inputs every cycle
  always @(posedge clk) begin
    logic [95:0] word;
    bit          in_reset;
    bit          idle_held;
    bit          idle_cleared;
    // Seed the stream generator
    if (cycle == 0) begin
      void'($urandom(seed + 1));
    end
    cycle++;
    word = {4'h0, 13'h0, m_axis_tid, m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};

    // Track the reset
    // An output is judged from the third reset cycle on, once the registered reset has acted.
    if (!rst_n) begin
      low_run++;
      since_release = -1;
      bist_started = 1'b0;
      if (low_run >= 3) begin
        judge = 1'b1;
      end
    end else begin
      if (low_run > 0) begin
        since_release = 0;
      end else if (since_release >= 0) begin
        since_release++;
      end
      low_run = 0;
    end
    in_reset = (!rst_n && low_run >= 3) || (rst_n && since_release >= 0 && since_release <= 4 && judge);

    if (cycle > longint'(max_cycles)) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
    end

    // Check the SRAM chip enables in scan shift
    if (cmd_sram_fault_pkg::shift_enables > 0) begin
      fail($sformatf("%s had its chip enable high with scan_en high", cmd_sram_fault_pkg::shift_first));
    end

    if (judge) begin
      // Check the beat offered as the reset ends
      if (since_release == 0) begin
        if (!s_axis_tvalid && src_enable) begin
          fail("the bench offered no beat in the first cycle after reset");
        end
        $display("[%0d] first cycle after reset: s_axis_tvalid %0d, s_axis_tready %0d", cycle, s_axis_tvalid,
                 s_axis_tready);
      end

      // Report when the input opens after a reset
      if (rst_n && since_release >= 0 && s_axis_tready && !ready_seen) begin
        ready_seen = 1'b1;
        $display("[%0d] s_axis_tready rose %0d cycles after reset", cycle, since_release);
      end
      if (!rst_n) begin
        ready_seen = 1'b0;
      end

      // Check quiet ports in reset
      if (in_reset && s_axis_tready) begin
        fail($sformatf("s_axis_tready high %s", reset_text(low_run, since_release)));
      end
      if (in_reset && m_axis_tvalid) begin
        fail($sformatf("m_axis_tvalid high %s", reset_text(low_run, since_release)));
      end
      if ((!rst_n && low_run >= 3) || (rst_n && !bist_started)) begin
        if (bist_done) begin
          fail("bist_done high after reset without a new MBIST start");
        end
      end

      // Check the output hold rule
      if (prev_stall && rst_n) begin
        if (!m_axis_tvalid) begin
          fail($sformatf("m_axis_tvalid fell while stalled, word was %s", word_text(prev_word)));
        end
        if (word !== prev_word) begin
          fail($sformatf("m_axis word changed while stalled: %s became %s", word_text(prev_word), word_text(word)));
        end
      end

      // Check the idle output
      // With no word, tuser and tlast are low and the other fields keep the last word's values,
      // which only a reset clears to zero.
      if (!m_axis_tvalid) begin
        idle_held = word[78:74] === prev_word[78:74] && word[71:0] === prev_word[71:0];
        idle_cleared = (!rst_n || (since_release >= 0 && since_release <= 2)) && word[78:74] === 5'd0
                       && word[71:0] === 72'd0;
        if (m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0) begin
          fail($sformatf("m_axis_tuser %b and m_axis_tlast %b while m_axis_tvalid is low", m_axis_tuser,
                         m_axis_tlast));
        end
        if (!idle_held && !idle_cleared) begin
          fail($sformatf("m_axis changed while m_axis_tvalid is low: %s became %s", word_text(prev_word),
                         word_text(word)));
        end
      end

      // Check no stale word after a reset
      if (rst_n && m_axis_tvalid && m_axis_tready && since_release >= 0 && since_release < 256
          && !is_report(word) && mid_reset_phase) begin
        fail($sformatf("word %s arrived %0d cycles after reset, before any block can decode", word_text(word),
                       since_release));
      end

      // Take the output word
      if (rst_n && m_axis_tvalid && m_axis_tready) begin
        last_progress = cycle;
        receive(word);
      end

      // Follow MBIST on the input stream
      case (bist_state)
        BIST_WAIT_FALL: begin
          if (!bist_done) begin
            bist_done_fell = 1'b1;
          end

          // Count from the end of the last packet
          // Within a packet a low s_axis_tready is ordinary flow control.
          if (src_packet_open || s_axis_tvalid) begin
            bist_idle_since = cycle;
            if (bist_done) begin
              fail("MBIST ran while an s_axis packet was incomplete");
            end
          end else if (!s_axis_tready) begin
            bist_state = BIST_RUN;
            $display("[%0d] s_axis_tready fell %0d cycles after the MBIST start", cycle, cycle - bist_start_cycle);
          end else if (bist_done) begin
            fail("bist_done rose but s_axis_tready never fell during MBIST");
          end else if (cycle - bist_idle_since > 64) begin
            fail("s_axis_tready still high 64 cycles after the stream went idle with MBIST started");
          end
        end
        BIST_RUN: begin
          if (src_packet_open) begin
            fail("MBIST took the input stream inside an s_axis packet");
          end
          if (!bist_done) begin
            bist_done_fell = 1'b1;
          end
          if (bist_done && bist_done_fell) begin
            bist_state = BIST_DONE;
            bist_done_cycle = cycle;
            bist_tests_done++;
            $display("[%0d] bist_done rose %0d cycles after the start", cycle, cycle - bist_start_cycle);
            if (fault_count == 0 && bist_pass !== 1'b1) begin
              fail($sformatf("bist_pass is %b after a test with no planted fault", bist_pass));
            end
          end else if (s_axis_tready && bist_by_packet) begin
            fail($sformatf("s_axis_tready high %0d cycles after the BIST_START packet ended, before bist_done",
                           cycle - bist_start_cycle));
          end else if (s_axis_tready) begin
            fail("s_axis_tready rose during MBIST");
          end
        end
        BIST_DONE: begin
          if (!bist_done && rst_n) begin
            fail("bist_done fell without a new start");
          end
        end
        default: begin
        end
      endcase

      // Check the MBIST length
      if ((bist_state == BIST_WAIT_FALL || bist_state == BIST_RUN) && cycle - bist_start_cycle > MBIST_LIMIT) begin
        if (!bist_done_fell) begin
          fail($sformatf("bist_done has stayed high %0d cycles after the MBIST start, without falling for the test",
                         cycle - bist_start_cycle));
        end
        fail($sformatf("bist_done has not risen %0d cycles after the MBIST start, over the %0d-cycle limit",
                       cycle - bist_start_cycle, MBIST_LIMIT));
      end
    end

    prev_stall = judge && rst_n && m_axis_tvalid && !m_axis_tready;
    prev_word = word;
    drive_inputs();

    if (cycle % 5000 == 0) begin
      $display("[%0d] progress: phase %0d, %0d of %0d beats in, %0d of %0d words out, %0d reports", cycle,
               rx_phase, src_index, beats.size(), words_received[rx_phase], words_expected[rx_phase], report_pos);
    end
  end

  // Load one phase of the case
  task automatic load_phase(input int p, input match_mode_t mode);
    string in_path;
    string out_path;
    int    handle;
    int    lines;
    int    tid;
    int    start;
    int    opens;
    int    chunks;
    int    configs;
    int    others;
    bit    header;
    in_path = $sformatf("%s/in%0d.hex", case_dir, p);
    out_path = $sformatf("%s/out%0d.hex", case_dir, p);
    handle = $fopen(in_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", in_path));
    end
    $fclose(handle);
    handle = $fopen(out_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", out_path));
    end
    $fclose(handle);

    // Read the input beats
    $readmemh(in_path, in_lines);
    beats.delete();
    lines = 0;
    while (lines < MAX_LINES && in_lines[lines][71:68] != 4'hF) begin
      if (in_lines[lines][71:65] != 7'h0) begin
        fail($sformatf("%s line %0d has reserved bits set", in_path, lines + 1));
      end
      beats.push_back(in_lines[lines][64:0]);
      lines++;
    end
    if (lines >= MAX_LINES || in_lines[lines] != {4'hF, 68'h0}) begin
      fail($sformatf("%s has no terminator line", in_path));
    end
    if (lines == 0 || !beats[lines - 1][64]) begin
      fail($sformatf("%s does not end with a complete packet", in_path));
    end

    // Sort the packets by kind
    header = 1'b1;
    opens = 0;
    chunks = 0;
    configs = 0;
    others = 0;
    start = 0;
    bist_packet_ends.delete();
    for (int i = 0; i < beats.size(); i++) begin
      if (header) begin
        start = i;
        case (beats[i][7:0])
          8'd1: opens++;
          8'd2: chunks++;
          8'd3: configs++;
          default: others++;
        endcase
      end else if (beats[start][7:0] == 8'd3 && beats[i][7:0] == 8'h10 && beats[i][64]) begin
        bist_packet_ends.push_back(i);
      end
      header = beats[i][64];
    end
    if (test_name == "mbist_packet" && bist_packet_ends.size() > 0
        && (bist_packet_ends.size() > 1 || bist_packet_ends[0] != beats.size() - 1)) begin
      fail($sformatf("%s continues after its BIST_START packet", in_path));
    end

    // Read the expected words
    $readmemh(out_path, out_lines);
    for (int t = 0; t < SLOTS; t++) begin
      expected[p][t].delete();
      block_end[p][t].delete();
      block_aborted[p][t].delete();
      block_met[p][t].delete();
      position[p][t] = 0;
      cut[p][t] = 1'b0;
    end
    lines = 0;
    while (lines < MAX_LINES && out_lines[lines][95:92] != 4'hF) begin
      if (out_lines[lines][91:81] != 11'h0) begin
        fail($sformatf("%s line %0d has reserved bits set", out_path, lines + 1));
      end
      if (is_report(out_lines[lines])) begin
        reports.push_back(out_lines[lines]);
      end else begin
        tid = int'(out_lines[lines][78:74]);
        expected[p][tid].push_back(out_lines[lines]);
      end
      lines++;
    end
    if (lines >= MAX_LINES || out_lines[lines] != {4'hF, 92'h0}) begin
      fail($sformatf("%s has no terminator line", out_path));
    end
    words_expected[p] = lines;

    mark_blocks(p, out_path);
    match_mode[p] = mode;
    $display("[%0d] phase %0d loaded from %s: %0d beats (%0d opens, %0d chunks, %0d configurations, %0d other), %0d words, %0d tids",
             cycle, p, case_dir, beats.size(), opens, chunks, configs, others, words_expected[p], tids_used(p));
    if (bist_packet_ends.size() > 0) begin
      $display("[%0d] phase %0d writes BIST_START in %0d packets", cycle, p, bist_packet_ends.size());
    end
  endtask

  // Mark each expected word with its block end
  function automatic void mark_blocks(input int p, input string source);
    int start;
    for (int t = 0; t < SLOTS; t++) begin
      block_end[p][t].delete();
      block_aborted[p][t].delete();
      block_met[p][t].delete();
      start = 0;
      for (int i = 0; i < expected[p][t].size(); i++) begin
        block_end[p][t].push_back(0);
        block_aborted[p][t].push_back(1'b0);
        block_met[p][t].push_back(expected[p][t][i][MBIST_MEETS]);
        if (expected[p][t][i][72]) begin
          for (int j = start; j <= i; j++) begin
            block_end[p][t][j] = i;
            block_aborted[p][t][j] = is_abort(expected[p][t][i]);
          end
          start = i + 1;
        end
      end
      if (start != expected[p][t].size()) begin
        fail($sformatf("%s: tid %0d ends inside a block", source, t));
      end
    end
  endfunction

  // Count the tids that a phase expects
  function automatic int tids_used(input int p);
    int count;
    count = 0;
    for (int t = 0; t < SLOTS; t++) begin
      if (expected[p][t].size() > 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Test whether every tid of a phase has begun to send
  function automatic bit all_started(input int p);
    for (int t = 0; t < SLOTS; t++) begin
      if (expected[p][t].size() > 0 && position[p][t] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Test whether a word begins its block
  function automatic bit block_start(input int p, input int t, input int i);
    return i == 0 || expected[p][t][i - 1][72];
  endfunction

  // Find where a tid's words may end
  // Blocks that MBIST met and that sent no word may be missing at the end.
  function automatic int settled_position(input int p, input int t);
    int i;
    i = position[p][t];
    while (i < expected[p][t].size() && block_met[p][t][i] && block_start(p, t, i)) begin
      i = block_end[p][t][i] + 1;
    end
    return i;
  endfunction

  // Test whether a phase has sent every expected word
  function automatic bit phase_complete(input int p);
    for (int t = 0; t < SLOTS; t++) begin
      if (settled_position(p, t) < expected[p][t].size()) begin
        return 1'b0;
      end
    end
    return report_pos >= reports.size();
  endfunction

  // Start the source on a phase
  task automatic start_source(input int p);
    src_index = 0;
    src_stop = 1'b0;
    src_packet_open = 1'b0;
    src_enable = 1'b1;
    $display("[%0d] phase %0d input started", cycle, p);
  endtask

  // Wait until a phase has sent every expected word
  task automatic wait_complete(input int p);
    while (!phase_complete(p)) begin
      @(negedge clk);
      if (cycle - last_progress > 20000) begin
        fail($sformatf("no transfer for 20000 cycles in phase %0d: %s", p, missing_text(p)));
      end
    end
    $display("[%0d] phase %0d complete: %0d words, %0d blocks, %0d aborted, %0d reports", cycle, p,
             words_received[p], blocks_done[p], aborts_seen[p], report_pos);
  endtask

  // Describe what a phase still lacks
  function automatic string missing_text(input int p);
    string text;
    int    tids;
    text = "";
    tids = 0;
    for (int t = 0; t < SLOTS; t++) begin
      if (settled_position(p, t) < expected[p][t].size()) begin
        if (tids < 4) begin
          text = {text, $sformatf("tid %0d has %0d of %0d words; ", t, position[p][t], expected[p][t].size())};
        end
        tids++;
      end
    end
    return $sformatf("%s%0d tids short, %0d of %0d beats in, %0d of %0d reports", text, tids, src_index,
                     beats.size(), report_pos, reports.size());
  endfunction

  // Wait a random time after every slot is decoding
  task automatic wait_mid_traffic(input int p);
    int delay;
    while (!all_started(p) && src_index < beats.size() / 2) begin
      @(negedge clk);
      if (cycle - last_progress > 20000) begin
        fail($sformatf("no transfer for 20000 cycles in phase %0d: %s", p, missing_text(p)));
      end
    end
    delay = $urandom_range(127);
    repeat (delay) @(negedge clk);
    if (phase_complete(p)) begin
      fail("the phase ended before the mid-traffic event");
    end
    $display("[%0d] mid-traffic point: %0d of %0d beats in, %0d of %0d words out, %0d of %0d tids started", cycle,
             src_index, beats.size(), words_received[p], words_expected[p], started_count(p), tids_used(p));
  endtask

  // Count the tids that have begun to send
  function automatic int started_count(input int p);
    int count;
    count = 0;
    for (int t = 0; t < SLOTS; t++) begin
      if (expected[p][t].size() > 0 && position[p][t] > 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Say where the input stream stands
  function automatic string packet_text();
    string text;
    if (src_packet_open) begin
      text = "inside an s_axis packet";
    end else begin
      text = "between s_axis packets";
    end
    return text;
  endfunction

  // Check that MBIST left no block open
  function automatic void check_blocks_closed(input int p);
    int open;
    int cuts;
    open = 0;
    cuts = 0;
    for (int t = 0; t < SLOTS; t++) begin
      if (cut[p][t]) begin
        cuts++;
      end else if (position[p][t] > 0 && !expected[p][t][position[p][t] - 1][72]) begin
        $display("[%0d] tid %0d stopped after word %0d inside a block without an abort word", cycle, t,
                 position[p][t]);
        open++;
      end
    end
    if (open > 0) begin
      fail($sformatf("%0d blocks were left open by MBIST", open));
    end
    $display("[%0d] phase %0d closed: %0d blocks aborted by MBIST, %0d finished", cycle, p, cuts, blocks_done[p]);
  endfunction

  // Read the planted faults from the case manifest
  // Each fault_macro line starts a fault, and the fault_address, fault_bit and fault_value lines
  // after it complete it. Each expected_failure line gives a failing macro and its first failing address.
  task automatic read_faults();
    int    handle;
    string line;
    string key;
    string value;
    string macro [cmd_sram_fault_pkg::MAX_FAULTS];
    int    split;
    int    listed_select;
    int    listed_address;
    bit    listed_fails [MACROS];
    int    listed_fail_address [MACROS];
    int    fault_select;
    for (int m = 0; m < MACROS; m++) begin
      listed_fails[m] = 1'b0;
      listed_fail_address[m] = 0;
    end
    handle = $fopen({case_dir, "/case.txt"}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s/case.txt", case_dir));
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      split = -1;
      for (int i = 0; i < line.len(); i++) begin
        if (line.getc(i) == "=" && split < 0) begin
          split = i;
        end
      end
      if (split > 1) begin
        key = trim(line.substr(0, split - 1));
        value = trim(line.substr(split + 1, line.len() - 1));
        if (key == "fault_macro") begin
          if (fault_count == cmd_sram_fault_pkg::MAX_FAULTS) begin
            fail($sformatf("case.txt lists more than %0d faults", cmd_sram_fault_pkg::MAX_FAULTS));
          end
          macro[fault_count] = value;
          fault_count++;
        end else if (key == "fault_address" && fault_count > 0) begin
          fault_address[fault_count - 1] = parse_number(value);
        end else if (key == "fault_bit" && fault_count > 0) begin
          fault_bit[fault_count - 1] = parse_number(value);
        end else if (key == "fault_value" && fault_count > 0) begin
          fault_value[fault_count - 1] = parse_number(value);
        end else if (key == "expected_failure") begin
          if ($sscanf(value, "%d %d", listed_select, listed_address) != 2 || listed_select < 0
              || listed_select >= MACROS) begin
            fail($sformatf("case.txt has an unreadable expected_failure '%s'", value));
          end
          listed_fails[listed_select] = 1'b1;
          listed_fail_address[listed_select] = listed_address;
        end
      end
    end
    $fclose(handle);
    if (fault_count == 0) begin
      fail("case.txt plants no fault");
    end

    // Take the lane and bank from each macro name
    // The name reads u_laneK.u_cntJ.u_macro or u_laneK.u_wgtJ.u_macro.
    for (int i = 0; i < fault_count; i++) begin
      if (macro[i].len() == 22 && macro[i].substr(0, 5) == "u_lane" && macro[i].substr(14, 21) == ".u_macro") begin
        fault_lane[i] = int'(macro[i].getc(6)) - 48;
        fault_bank[i] = int'(macro[i].getc(13)) - 48;
        if (macro[i].substr(7, 12) == ".u_wgt") begin
          fault_bank[i] += 3;
        end else if (macro[i].substr(7, 12) != ".u_cnt") begin
          fault_bank[i] = -1;
        end
      end
      if (!fault_usable(i)) begin
        fail($sformatf("case.txt gives no usable fault %0d: macro '%s' address %0d bit %0d value %0d", i, macro[i],
                       fault_address[i], fault_bit[i], fault_value[i]));
      end
    end

    // Compare the case's expected results with the faults
    plan_failures();
    for (int m = 0; m < MACROS; m++) begin
      if (listed_fails[m] != macro_fails[m] || (macro_fails[m] && listed_fail_address[m] != macro_fail_address[m])) begin
        fail($sformatf("case.txt expects macro %0d to read fail %0d at %0d, but its faults give %0d at %0d", m,
                       listed_fails[m], listed_fail_address[m], macro_fails[m], macro_fail_address[m]));
      end
    end

    // Move the first fault to another macro, bit or value of the same address
    // A stuck-at-0 bit whose checkerboard value equals its solid one is found only by the march's data-1
    // patterns, and still fails first at the planted address.
    if ($value$plusargs("fault_sel=%d", fault_select)) begin
      fault_lane[0] = fault_select / 6;
      fault_bank[0] = fault_select % 6;
    end
    void'($value$plusargs("fault_bit=%d", fault_bit[0]));
    void'($value$plusargs("fault_value=%d", fault_value[0]));
    if (!fault_usable(0)) begin
      fail($sformatf("no usable fault after the plusargs: macro %0d address %0d bit %0d value %0d",
                     fault_lane[0] * 6 + fault_bank[0], fault_address[0], fault_bit[0], fault_value[0]));
    end
    plan_failures();
  endtask

  // Test one fault against its macro's size
  function automatic bit fault_usable(input int i);
    return fault_lane[i] >= 0 && fault_lane[i] <= 7 && fault_bank[i] >= 0 && fault_bank[i] <= 5
           && fault_address[i] >= 0 && fault_address[i] <= (fault_bank[i] < 3 ? 255 : 63) && fault_bit[i] >= 0
           && fault_bit[i] <= (fault_bank[i] < 3 ? 127 : 255) && fault_value[i] >= 0 && fault_value[i] <= 1;
  endfunction

  // Derive each macro's result from the faults
  // A single stuck-at bit first fails at its own address, whatever march element finds it.
  function automatic void plan_failures();
    int m;
    for (int n = 0; n < MACROS; n++) begin
      macro_fails[n] = 1'b0;
      macro_fail_address[n] = 0;
    end
    for (int i = 0; i < fault_count; i++) begin
      m = fault_lane[i] * 6 + fault_bank[i];
      if (macro_fails[m]) begin
        fail($sformatf("two faults in macro %0d", m));
      end
      macro_fails[m] = 1'b1;
      macro_fail_address[m] = fault_address[i];
    end
  endfunction

  // Name the model of a faulty macro
  // The wrappers sit in generate scopes, one per counter bank and one per weight bank.
  // String literals in a conditional are padded to one width, so the names are chosen in an if.
  function automatic string fault_path(input int i);
    string scope;
    string wrapper;
    if (fault_bank[i] < 3) begin
      scope = "g_counter_bank";
      wrapper = "u_cnt";
    end else begin
      scope = "g_weight_bank";
      wrapper = "u_wgt";
    end
    return $sformatf("cmd_top_tb.dut.u_lane%0d.u_datapath.%s[%0d].%s.u_macro", fault_lane[i], scope,
                     fault_bank[i] % 3, wrapper);
  endfunction

  // Wait for MBIST to end
  task automatic wait_bist_done();
    while (bist_state != BIST_DONE) begin
      @(negedge clk);
      if (cycle - bist_start_cycle > 20000) begin
        fail("bist_done did not rise within 20000 cycles of the MBIST start");
      end
    end
    last_progress = cycle;
  endtask

  // Check the result pins of every macro
  // The pins are read in every cycle of a window after each select, because a result that
  // changes from cycle to cycle is as wrong as a wrong one. A passing macro reads address 0.
  task automatic check_bist_results();
    logic        want_fail;
    logic [7:0]  want_address;
    if (bist_pass !== (fault_count == 0)) begin
      fail($sformatf("bist_pass is %0d with %0d planted faults", bist_pass, fault_count));
    end
    for (int m = 0; m < MACROS; m++) begin
      bist_sel = 6'(m);
      want_fail = macro_fails[m];
      want_address = want_fail ? 8'(macro_fail_address[m]) : 8'd0;
      repeat (RESULT_SETTLE) @(negedge clk);
      for (int i = 0; i < RESULT_WINDOW; i++) begin
        if (bist_fail !== want_fail || bist_fail_addr !== want_address) begin
          fail($sformatf("bist_sel %0d reads fail %0d at address %0d in cycle %0d of its window, expected %0d at %0d", m,
                         bist_fail, bist_fail_addr, i, want_fail, want_address));
        end
        @(negedge clk);
      end
      if (want_fail) begin
        $display("[%0d] bist_sel %0d: fail at address %0d as planted", cycle, m, bist_fail_addr);
      end
    end
    $display("[%0d] MBIST results checked on all %0d macros over %0d cycles each: pass %0d", cycle, MACROS,
             RESULT_WINDOW, bist_pass);
    last_progress = cycle;
  endtask

  // Finish a run that passed
  task automatic finish_run(input int p);
    repeat (300) @(negedge clk);
    if (!phase_complete(p)) begin
      fail($sformatf("phase %0d lost words: %s", p, missing_text(p)));
    end
    $display("[%0d] summary: %0d beats in, %0d words out, %0d reports, %0d MBIST tests", cycle, beats_accepted,
             words_received.sum(), report_pos, bist_tests_done);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Workload with every slot decoding
  task automatic run_workload();
    longint window_start;
    longint window_stop;
    longint span;
    longint bits;
    gap_pct = 0;
    stall_pct = 0;
    load_phase(0, MATCH_EXACT);
    if (tids_used(0) != SLOTS) begin
      fail($sformatf("the workload case feeds %0d tids, not all %0d", tids_used(0), SLOTS));
    end
    wait_reset_end();
    wait_complete(0);

    // Measure the output rate
    // The window is a whole number of 256-cycle slot word periods, so that a steady
    // design counts the same number of words from every slot.
    window_start = 0;
    window_stop = -1;
    for (int t = 0; t < SLOTS; t++) begin
      if (first_word_cycle[t] > window_start) begin
        window_start = first_word_cycle[t];
      end
      if (window_stop < 0 || last_word_cycle[t] < window_stop) begin
        window_stop = last_word_cycle[t];
      end
    end
    span = ((window_stop - 1 - window_start) / 256) * 256;
    if (span < 16000) begin
      fail($sformatf("all slots decode together for only %0d cycles, the figure needs 16000", span));
      return;
    end
    bits = 0;
    foreach (event_cycle[i]) begin
      if (event_cycle[i] > window_start && event_cycle[i] <= window_start + span) begin
        bits += longint'(event_bits[i]);
      end
    end
    $display("[%0d] throughput window cycles %0d to %0d: %0d bits in %0d cycles", cycle, window_start,
             window_start + span, bits, span);
    $display("FIGURE out_bits_per_kcycle %0d", (bits * 1000 + span / 2) / span);
    finish_run(0);
  endtask

  // Stream a case and check it exactly
  task automatic run_stream();
    load_phase(0, MATCH_EXACT);
    if (sweep_rounds > 0) begin
      add_abort_sweep(0);
    end
    wait_reset_end();
    if (sweep_rounds > 0) begin
      run_abort_sweep(0);
    end
    wait_complete(0);
    finish_run(0);
  endtask

  // Put the abort sweep ahead of a phase
  // Each round opens a block on one slot of every lane and ends it at once with a chunk header whose tlast
  // comes too early, so each block ends with one abort word while its clear runs. A second malformed
  // chunk goes to an idle slot of the lane and must produce no word. The first 16 rounds aim at slot 3,
  // the next 16 at slot 2, and so on. The case's own blocks on those slots open after the sweep's.
  task automatic add_abort_sweep(input int p);
    logic [64:0] sweep [$];
    int          slot;
    int          tid;
    for (int t = 0; t < SLOTS; t++) begin
      sweep_aborts[t] = 0;
    end
    for (int r = 0; r < sweep_rounds; r++) begin
      slot = sweep_slot(r);
      for (int k = 0; k < 8; k++) begin
        tid = 4 * k + slot;
        sweep.push_back(header_beat(8'd1, tid, 0, 8, 1'b1));
        sweep.push_back(header_beat(8'd2, tid, 8, 0, 1'b1));
        sweep.push_back(header_beat(8'd2, 4 * k + (slot + 1 + r % 3) % 4, 8, 0, 1'b1));
        expected[p][tid].push_front(abort_word(tid));
        sweep_aborts[tid]++;
      end
      sweep_round_end.push_back(sweep.size());
    end
    sweep_beats = sweep.size();
    beats = {sweep, beats};
    words_expected[p] += 8 * sweep_rounds;
    mark_blocks(p, "the abort sweep");
    src_limit = sweep_round_end[0];
    $display("[%0d] abort sweep of %0d rounds put ahead of phase %0d: %0d beats, %0d abort words", cycle,
             sweep_rounds, p, sweep_beats, 8 * sweep_rounds);
  endtask

  // Choose the slot of a sweep round
  function automatic int sweep_slot(input int round);
    return 3 - (round / 16) % 4;
  endfunction

  // Release the sweep rounds and wait for their abort words
  // The first round goes out as the reset ends. Each later round starts SWEEP_PERIOD cycles after the one
  // before, one cycle later in the 16-cycle lane schedule, so that over 16 rounds the abort of every lane
  // meets every cycle of the schedule.
  task automatic run_abort_sweep(input int p);
    longint start;
    longint deadline;
    bit     done;
    string  short;
    start = cycle;
    for (int r = 1; r < sweep_rounds; r++) begin
      while (cycle < start + longint'(r) * SWEEP_PERIOD) begin
        @(negedge clk);
      end
      src_limit = sweep_round_end[r];
    end

    // Wait for every abort word of the sweep
    deadline = cycle + 4 * SWEEP_PERIOD;
    done = 1'b0;
    while (!done) begin
      done = src_index >= sweep_beats;
      short = "";
      for (int t = 0; t < SLOTS; t++) begin
        if (position[p][t] < sweep_aborts[t]) begin
          done = 1'b0;
          short = {short, $sformatf(" tid %0d has %0d of %0d", t, position[p][t], sweep_aborts[t])};
        end
      end
      if (!done && cycle > deadline) begin
        fail($sformatf("abort sweep incomplete after %0d of %0d beats:%s", src_index, sweep_beats, short));
      end
      @(negedge clk);
    end
    src_limit = MAX_LINES;
    $display("[%0d] abort sweep complete: %0d aborted blocks in every lane", cycle, sweep_rounds);
  endtask

  // MBIST by pin with a planted fault
  task automatic run_mbist_pin();
    int fault_tid;
    read_faults();
    bist_sel = 6'(fault_lane[0] * 6 + fault_bank[0]);
    load_phase(0, MATCH_MBIST_CUT);
    if (bist_packet_ends.size() > 0) begin
      fail("the pin case also starts MBIST by packet");
    end
    wait_reset_end();
    wait_mid_traffic(0);

    // Wait for the block that owns the first faulty word
    // A counter word belongs to the slot in address bits 7:6 and a weight set to the slot in bits 5:4.
    fault_tid = fault_lane[0] * 4 + (fault_bank[0] < 3 ? fault_address[0] / 64 : fault_address[0] / 16);
    while (position[0][fault_tid] < expected[0][fault_tid].size()) begin
      @(negedge clk);
      if (cycle - last_progress > 20000) begin
        fail($sformatf("no transfer for 20000 cycles before the MBIST start: %s", missing_text(0)));
      end
    end

    // Plant the faults for the test
    // The case's blocks read none of the faulty words. The first one, which the plusargs may move to
    // another macro, also waits for its slot to end its block, so no block reads it before MBIST.
    for (int i = 0; i < fault_count; i++) begin
      cmd_sram_fault_pkg::fault_instance[i] = fault_path(i);
      cmd_sram_fault_pkg::fault_address[i] = fault_address[i];
      cmd_sram_fault_pkg::fault_bit[i] = fault_bit[i];
      cmd_sram_fault_pkg::fault_value[i] = fault_value[i][0];
      $display("[%0d] fault planted: %s address %0d bit %0d stuck at %0d", cycle, fault_path(i), fault_address[i],
               fault_bit[i], fault_value[i]);
    end
    $display("[%0d] tid %0d, the owner of the first faulty word, is done", cycle, fault_tid);

    // Start by pin and stop the stream at the packet end
    $display("[%0d] MBIST start by pin, %s", cycle, packet_text());
    src_stop = 1'b1;
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    start_by_pin();

    wait_bist_done();
    for (int i = 0; i < cmd_sram_fault_pkg::MAX_FAULTS; i++) begin
      cmd_sram_fault_pkg::fault_instance[i] = "";
    end

    // Report the figure from a run without stalls
    if (gap_pct == 0 && stall_pct == 0) begin
      $display("FIGURE bist_cycles %0d", bist_done_cycle - bist_start_cycle);
    end
    check_bist_results();
    check_blocks_closed(0);
    run_phase_after_bist();
  endtask

  // Follow an MBIST start by pin
  // The caller has just ended the pulse, so the current cycle is the one that sampled it.
  task automatic start_by_pin();
    bist_started = 1'b1;
    bist_by_packet = 1'b0;
    bist_done_fell = !bist_done;
    bist_start_cycle = cycle;
    bist_idle_since = cycle;
    bist_state = BIST_WAIT_FALL;
  endtask

  // MBIST by pin with a block decoding and the next one queued behind it
  // The case gives the moment of the pulse: pin_delay cycles after every beat was taken (idle), or once
  // the input has stalled inside a packet for pin_delay cycles (stall), in both cases after beat
  // pin_after_beat. The decoding block must end with an empty tuser word, and the queued one may send
  // that word or nothing.
  task automatic run_mbist_busy();
    string  when;
    int     delay;
    int     after;
    int     stalled;
    bit     reached;
    longint since;
    when = case_text("pin_when");
    delay = case_number("pin_delay");
    after = case_number("pin_after_beat");
    if ((when != "idle" && when != "stall") || delay < 0 || after < 0) begin
      fail("case.txt gives no usable pin_when, pin_delay and pin_after_beat");
    end
    load_phase(0, MATCH_EXACT);
    if (bist_packet_ends.size() > 0) begin
      fail("the pin case also starts MBIST by packet");
    end
    wait_reset_end();

    // Wait for the queued block
    since = cycle;
    stalled = 0;
    reached = 1'b0;
    while (!reached) begin
      @(negedge clk);
      stalled = (s_axis_tvalid && !s_axis_tready && src_packet_open) ? stalled + 1 : 0;
      if (when == "idle") begin
        reached = src_index >= beats.size() && !s_axis_tvalid;
      end else begin
        reached = src_index > after && stalled >= delay;
      end
      if (cycle - since > 20000) begin
        fail($sformatf("the input did not reach the %s point within 20000 cycles: %0d of %0d beats in", when,
                       src_index, beats.size()));
      end
    end
    if (when == "idle") begin
      $display("[%0d] every beat taken, bist_start in %0d cycles", cycle, delay);
      repeat (delay) @(negedge clk);
    end else begin
      $display("[%0d] input stalled inside a packet for %0d cycles after %0d of %0d beats", cycle, stalled,
               src_index, beats.size());
    end

    // Start by pin and stop the stream at the packet end
    $display("[%0d] MBIST start by pin, %s, %0d of %0d words out", cycle, packet_text(), words_received[0],
             words_expected[0]);
    src_stop = 1'b1;
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    start_by_pin();
    wait_bist_done();

    // Wait for the ends of the blocks that MBIST met
    wait_complete(0);
    check_blocks_closed(0);
    run_phase_after_bist();
  endtask

  // MBIST by pin with the output held, twice
  // Each phase decodes a short block with m_axis_tready low, so the lane stops with bytes still in its
  // output FIFO. The pin pulse comes pin_delay cycles after the last beat and m_axis_tready returns
  // hold_cycles later, one cycle later in the second phase. The lane hands over only once its output
  // has drained, so bist_done must follow each release by the same number of cycles.
  task automatic run_mbist_drain();
    int     delay;
    int     hold;
    longint release_cycle;
    longint latency [2];
    delay = case_number("pin_delay");
    hold = case_number("hold_cycles");
    if (delay < 0 || hold < 0 || case_number("phases") != 2) begin
      fail("case.txt gives no usable pin_delay, hold_cycles and two phases");
    end
    for (int p = 0; p < 2; p++) begin
      // Decode the phase's block into the held output
      rx_phase = p;
      out_hold = 1'b1;
      load_phase(p, MATCH_EXACT);
      if (bist_packet_ends.size() > 0) begin
        fail("the pin case also starts MBIST by packet");
      end
      wait_reset_end();
      while (src_index < beats.size() || s_axis_tvalid) begin
        @(negedge clk);
        if (cycle - last_progress > 20000) begin
          fail($sformatf("phase %0d input stuck at %0d of %0d beats", p, src_index, beats.size()));
        end
      end
      repeat (delay) @(negedge clk);
      if (words_received[p] != 0) begin
        fail($sformatf("%0d words left while m_axis_tready was held low", words_received[p]));
      end

      // Start by pin and release the output
      $display("[%0d] phase %0d: MBIST start by pin with m_axis_tready held low", cycle, p);
      bist_start = 1'b1;
      @(negedge clk);
      bist_start = 1'b0;
      start_by_pin();
      repeat (hold + p) @(negedge clk);
      if (bist_done) begin
        fail("bist_done rose while the lane output was held");
      end
      out_hold = 1'b0;
      release_cycle = cycle;
      $display("[%0d] m_axis_tready released %0d cycles after the pin", cycle, hold + p);
      wait_bist_done();
      latency[p] = bist_done_cycle - release_cycle;
      $display("[%0d] bist_done rose %0d cycles after the release", cycle, latency[p]);
      wait_complete(p);

      // Reset for the second phase
      // The reset clears bist_done, so the MBIST follower goes back to idle first.
      if (p == 0) begin
        bist_state = BIST_IDLE;
        src_enable = 1'b0;
        reset_request = 1'b1;
        while (low_run < 3) begin
          @(negedge clk);
        end
        $display("[%0d] reset asserted for %0d cycles before phase 1", cycle, RESET_CYCLES);
      end
    end
    if (latency[1] != latency[0]) begin
      fail($sformatf("bist_done rose %0d cycles after the release in phase 0 and %0d in phase 1", latency[0],
                     latency[1]));
    end
    finish_run(1);
  endtask

  // Stream phases with BIST_START packets among other packets
  // Each BIST_START packet starts one test. From the cycle after the packet's last beat until
  // bist_done, s_axis_tready must stay low, so the packets behind it wait for the test to end.
  task automatic run_mbist_inline();
    int phases;
    int packets;
    phases = case_number("phases");
    if (phases < 1 || phases > PHASES) begin
      fail($sformatf("case.txt gives %0d phases, the bench takes 1 to %0d", phases, PHASES));
    end
    packets = 0;
    for (int p = 0; p < phases; p++) begin
      rx_phase = p;
      load_phase(p, MATCH_EXACT);
      packets += bist_packet_ends.size();
      if (p == 0) begin
        wait_reset_end();
      end else begin
        start_source(p);
      end
      wait_complete(p);
      while (src_index < beats.size() || bist_state == BIST_RUN || bist_state == BIST_WAIT_FALL) begin
        @(negedge clk);
        if (cycle - last_progress > 20000) begin
          fail($sformatf("phase %0d input stuck at %0d of %0d beats", p, src_index, beats.size()));
        end
      end
      if (bist_tests_done != packets) begin
        fail($sformatf("%0d MBIST tests ended after %0d BIST_START packets", bist_tests_done, packets));
      end
      src_enable = 1'b0;
      @(negedge clk);
      $display("[%0d] phase %0d done: %0d MBIST tests so far", cycle, p, bist_tests_done);
    end
    finish_run(phases - 1);
  endtask

  // MBIST by configuration packet without a fault
  task automatic run_mbist_packet();
    load_phase(0, MATCH_MBIST_CUT);
    if (bist_packet_ends.size() == 0) begin
      fail("the packet case has no BIST_START write");
    end
    wait_reset_end();
    while (bist_state != BIST_DONE) begin
      @(negedge clk);
      if (report_hold > 0 && bist_state == BIST_RUN && cycle - bist_start_cycle == report_hold) begin
        out_hold = 1'b1;
        $display("[%0d] m_axis_tready held low from cycle %0d of MBIST, so that the MBIST report waits", cycle,
                 report_hold);
      end
      if (bist_state == BIST_IDLE && cycle - last_progress > 20000) begin
        fail($sformatf("no transfer for 20000 cycles before the MBIST start: %s", missing_text(0)));
      end
      if (bist_state != BIST_IDLE && cycle - bist_start_cycle > 20000) begin
        fail("bist_done did not rise within 20000 cycles of the MBIST start");
      end
    end
    last_progress = cycle;
    $display("[%0d] MBIST by packet took %0d cycles", cycle, bist_done_cycle - bist_start_cycle);
    check_bist_results();
    if (report_hold > 0) begin
      meet_reports();
    end
    check_blocks_closed(0);
    run_phase_after_bist();
  endtask

  // Decode phase 1 after MBIST
  task automatic run_phase_after_bist();
    src_enable = 1'b0;
    @(negedge clk);
    if (s_axis_tvalid) begin
      fail("source still busy when phase 1 starts");
    end
    rx_phase = 1;
    load_phase(1, MATCH_EXACT);
    start_source(1);
    wait_complete(1);
    finish_run(1);
  endtask

  // Make a status report meet the waiting MBIST report
  // The output has been held since before bist_done, with words of the aborted blocks still in the
  // collector, so the MBIST report waits. A STATUS_REPORT write then requests a second report, which
  // must follow the first. Its drop counter holds the malformed packets of phase 0, which the case lists.
  task automatic meet_reports();
    logic [95:0] status;
    int          dropped;
    int          quiet_cycles;
    if (!out_hold || !m_axis_tvalid || is_report(prev_word)) begin
      fail("the output held no block word when MBIST ended, so the two reports cannot meet");
    end
    dropped = case_number("phase0_malformed_packets");
    if (dropped < 0) begin
      fail("case.txt gives no phase0_malformed_packets for the status report");
    end
    if (reports.size() != report_pos + 1) begin
      fail($sformatf("%0d reports wait after MBIST, expected only the MBIST report", reports.size() - report_pos));
    end

    // Send the STATUS_REPORT write
    beats.push_back(header_beat(8'd3, 0, 8, 0, 1'b0));
    beats.push_back({1'b1, 64'h0000_0000_0000_0011});
    status = {4'h0, 13'h0, 5'd0, 1'b1, 1'b1, 8'hFF, 8'h02, 40'h0, 16'(dropped)};
    reports.push_back(status);
    $display("[%0d] STATUS_REPORT write sent with the MBIST report waiting, expecting %s second", cycle,
             word_text(status));
    while (src_index < beats.size()) begin
      @(negedge clk);
      if (cycle - last_progress > 20000) begin
        fail("the STATUS_REPORT write was not accepted within 20000 cycles");
      end
    end

    // Release the output with both reports waiting
    repeat (REPORT_HOLD_AFTER) @(negedge clk);
    if (report_pos != reports.size() - 2) begin
      fail("a report left while m_axis_tready was held low");
    end
    out_hold = 1'b0;
    $display("[%0d] m_axis_tready released with both reports waiting", cycle);

    // Wait for the reports and the collector to empty
    quiet_cycles = 0;
    while (report_pos < reports.size() || quiet_cycles < 32) begin
      @(negedge clk);
      quiet_cycles = m_axis_tvalid ? 0 : quiet_cycles + 1;
      if (cycle - last_progress > 20000) begin
        fail($sformatf("%0d of %0d reports after 20000 cycles", report_pos, reports.size()));
      end
    end
  endtask

  // Read a number from the case manifest, or return -1
  function automatic int case_number(input string name);
    string text;
    text = case_text(name);
    if (text == "") begin
      return -1;
    end
    return parse_number(text);
  endfunction

  // Read a value from the case manifest, or return an empty string
  function automatic string case_text(input string name);
    int    handle;
    string value;
    int    split;
    string line;
    value = "";
    handle = $fopen({case_dir, "/case.txt"}, "r");
    if (handle == 0) begin
      return "";
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      split = -1;
      for (int i = 0; i < line.len(); i++) begin
        if (line.getc(i) == "=" && split < 0) begin
          split = i;
        end
      end
      if (split > 1 && trim(line.substr(0, split - 1)) == name) begin
        value = trim(line.substr(split + 1, line.len() - 1));
      end
    end
    $fclose(handle);
    return value;
  endfunction

  // Reset in mid-traffic, then decode phase 1
  task automatic run_reset_mid();
    load_phase(0, MATCH_RESET_CUT);
    wait_reset_end();
    wait_mid_traffic(0);
    $display("[%0d] reset asserted for %0d cycles, %s", cycle, RESET_CYCLES, packet_text());
    reset_then_phase_one();
  endtask

  // Reset, then decode phase 1
  task automatic reset_then_phase_one();
    reset_request = 1'b1;
    while (low_run < 3) begin
      @(negedge clk);
    end

    // Give up on the words of phase 0
    // Reports of phase 0 that had not arrived are dropped with the reset.
    while (reports.size() > report_pos) begin
      void'(reports.pop_back());
    end
    src_enable = 1'b0;
    out_hold = 1'b0;
    rx_phase = 1;
    mid_reset_phase = 1'b1;
    load_phase(1, MATCH_EXACT);
    start_source(1);
    wait_reset_end();
    $display("[%0d] reset released, first beat offered in the first cycle", cycle);
    wait_complete(1);
    finish_run(1);
  endtask

  // Scan shift with the decoding stopped, then reset and decode phase 1
  // Every macro's chip enable must stay low while scan_en is high, whatever its wrapper's enable flop
  // holds. The shift therefore starts while the lanes still decode, so that those flops are set, and
  // with the streams stopped, as a tester would stop them. The outputs are not judged until the
  // reset has acted, because a shift leaves every register's value undefined.
  task automatic run_scan_shift();
    longint enabled_before;
    longint enabled_during;
    real    core_period_ns;
    load_phase(0, MATCH_RESET_CUT);
    wait_reset_end();
    wait_mid_traffic(0);

    // Stop both streams at a packet end
    src_stop = 1'b1;
    while (src_packet_open || s_axis_tvalid) begin
      @(negedge clk);
      if (cycle - last_progress > 20000) begin
        fail("the input packet did not end within 20000 cycles of the stop");
      end
    end

    // Let the lanes run down their byte FIFOs
    // With the input stopped, a slot that reaches the last chunk it holds decodes it to the end,
    // so a delay places the shift within some slots' last chunks, where the fewest bytes remain.
    if (shift_delay > 0) begin
      $display("[%0d] output left flowing for %0d cycles with the input stopped", cycle, shift_delay);
      repeat (shift_delay) @(negedge clk);
    end
    out_hold = 1'b1;

    // Check that the SRAMs are busy as the shift starts
    enabled_before = cmd_sram_fault_pkg::enabled_cycles;
    repeat (4) @(negedge clk);
    enabled_during = cmd_sram_fault_pkg::enabled_cycles - enabled_before;
    if (enabled_during == 0) begin
      fail("no SRAM was enabled in the four cycles before scan shift, so the shift would test no enable");
    end
    $display("[%0d] streams stopped with the lanes decoding: %0d macro enables in the last four cycles", cycle,
             enabled_during);

    // Shift with every chip enable watched
    // A tester shifts at the scan clock's period, so shift_period_ns slows clk for the shift alone.
    judge = 1'b0;
    scan_en = 1'b1;
    cmd_sram_fault_pkg::scan_shift = 1'b1;
    core_period_ns = period_ns;
    if (shift_period_ns > 0.0) begin
      period_ns = shift_period_ns;
    end
    if (scan_random) begin
      $display("[%0d] scan_en raised for %0d cycles at %0.3f ns, scan_in random", cycle, shift_cycles, period_ns);
    end else begin
      $display("[%0d] scan_en raised for %0d cycles at %0.3f ns, scan_in low", cycle, shift_cycles, period_ns);
    end
    for (int i = 0; i < shift_cycles; i++) begin
      if (scan_random) begin
        scan_in = {4'($urandom), $urandom};
      end
      @(negedge clk);
    end
    scan_en = 1'b0;
    scan_in = '0;
    period_ns = core_period_ns;
    cmd_sram_fault_pkg::scan_shift = 1'b0;
    $display("[%0d] scan_en lowered: no macro enabled in %0d shift cycles", cycle, shift_cycles);

    $display("[%0d] reset asserted for %0d cycles after the shift", cycle, RESET_CYCLES);
    reset_then_phase_one();
  endtask

  // Reset from a random state before any traffic
  task automatic run_reset_start();
    int delay;
    delay = 1 + $urandom_range(63);
    repeat (delay) @(negedge clk);
    $display("[%0d] reset asserted for %0d cycles after %0d free cycles", cycle, RESET_CYCLES, delay);
    reset_request = 1'b1;
    @(negedge clk);
    load_phase(0, MATCH_EXACT);
    start_source(0);
    wait_reset_end();
    wait_complete(0);
    finish_run(0);
  endtask

  // Wait for the release of the running reset
  task automatic wait_reset_end();
    if (!src_enable) begin
      start_source(rx_phase);
    end
    while (!(rst_n && reset_remaining == 0 && !reset_request)) begin
      @(negedge clk);
    end
  endtask

  // Run the selected test
  // The sequence steps on falling edges, so its requests reach the driver at the next rising edge.
  initial begin
    init_bench();
    @(negedge clk);
    void'($urandom(seed));
    $display("[%0d] test %s, case %s, seed %0d, input gaps %0d%%, output stalls %0d%%, period %0.3f ns", cycle,
             test_name, case_name, seed, gap_pct, stall_pct, period_ns);

    // Refuse a variation that the selected test would ignore
    if (sweep_rounds > 0 && test_name != "stream") begin
      fail($sformatf("abort_sweep applies to the stream test, not to %s", test_name));
    end
    if (report_hold > 0 && test_name != "mbist_packet") begin
      fail($sformatf("report_hold applies to the mbist_packet test, not to %s", test_name));
    end
    if (test_name != "scan_shift" && ($test$plusargs("shift_cycles") || $test$plusargs("shift_period_ns")
                                       || $test$plusargs("shift_delay") || scan_random)) begin
      fail($sformatf("the shift plusargs apply to the scan_shift test, not to %s", test_name));
    end
    if (test_name != "mbist_pin" && ($test$plusargs("fault_sel") || $test$plusargs("fault_bit")
                                      || $test$plusargs("fault_value"))) begin
      fail($sformatf("the fault plusargs apply to the mbist_pin test, not to %s", test_name));
    end
    case (test_name)
      "workload": run_workload();
      "stream": run_stream();
      "mbist_pin": run_mbist_pin();
      "mbist_packet": run_mbist_packet();
      "mbist_busy": run_mbist_busy();
      "mbist_drain": run_mbist_drain();
      "mbist_inline": run_mbist_inline();
      "reset_mid": run_reset_mid();
      "reset_start": run_reset_start();
      "scan_shift": run_scan_shift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
