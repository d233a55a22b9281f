// Testbench types and word helpers

package cmd_tb_pkg;

  localparam int MAX_LINES = 1 << 17;
  localparam int RESET_CYCLES = 16;
  localparam int SLOTS = 32;
  localparam int MACROS = 48;
  localparam int SHIFT_CYCLES = 64;
  localparam int PHASES = 4;

  // MBIST length limit
  // A test ends within MBIST_LIMIT core cycles of its start, the pin or the end of the BIST_START packet,
  // including the wait for the packet in flight.
  localparam int MBIST_LIMIT = 8000;

  // Report meeting
  // The output is held until REPORT_HOLD_AFTER cycles after the STATUS_REPORT write has been accepted.
  localparam int REPORT_HOLD_AFTER = 64;

  // MBIST result pins
  // The pins settle within RESULT_SETTLE cycles of a new bist_sel and are then read for RESULT_WINDOW cycles.
  localparam int RESULT_SETTLE = 32;
  localparam int RESULT_WINDOW = 8;

  // Abort sweep
  // Rounds are one cycle longer than a whole number of 16-cycle lane schedules and longer than a clear.
  localparam int SWEEP_PERIOD = 20 * 16 + 1;

  // Word fields
  // An expected or received word is {4'h0, 11'h0, meets, any, tid, tuser, tlast, tkeep, tdata}. The two
  // marks appear only in expected words. ANY_DATA leaves the bytes uncompared, and MBIST_MEETS marks a
  // block that an MBIST start may cut short or drop whole.
  localparam int ANY_DATA = 79;
  localparam int MBIST_MEETS = 80;

  typedef enum int {
    MATCH_EXACT,
    MATCH_MBIST_CUT,
    MATCH_RESET_CUT
  } match_mode_t;

  typedef enum int {
    BIST_IDLE,
    BIST_WAIT_FALL,
    BIST_RUN,
    BIST_DONE
  } bist_state_t;

  // Identify a report word
  function automatic bit is_report(input logic [95:0] word);
    return word[73] && word[72] && word[71:64] == 8'hFF;
  endfunction

  // Form a packet header beat
  function automatic logic [64:0] header_beat(input logic [7:0] kind, input int stream, input int length,
                                              input int decoded, input bit last);
    return {last, 8'h00, 24'(decoded), 16'(length), 3'b000, 5'(stream), kind};
  endfunction

  // Form the abort word of a stream
  function automatic logic [95:0] abort_word(input int tid);
    return {4'h0, 13'h0, 5'(tid), 1'b1, 1'b1, 8'h00, 64'h0};
  endfunction

  // Identify an abort word
  function automatic bit is_abort(input logic [95:0] word);
    return word[73] && word[72] && word[71:64] == 8'h00;
  endfunction

  // Compare two words
  // Bytes outside tkeep carry no data, so they are not compared.
  function automatic bit same_word(input logic [95:0] got, input logic [95:0] want);
    if (got[78:64] !== want[78:64]) begin
      return 1'b0;
    end
    if (want[ANY_DATA]) begin
      return 1'b1;
    end
    for (int i = 0; i < 8; i++) begin
      if (want[64 + i] && got[8 * i +: 8] !== want[8 * i +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Format a word for a message
  function automatic string word_text(input logic [95:0] word);
    return $sformatf("{tid %0d user %0d last %0d keep %02h data %016h}", word[78:74], word[73], word[72],
                     word[71:64], word[63:0]);
  endfunction

  // Describe a reset cycle
  function automatic string reset_text(input int low_run, input int since_release);
    if (low_run > 0) begin
      return $sformatf("in reset cycle %0d", low_run - 1);
    end
    return $sformatf("%0d cycles after reset", since_release);
  endfunction

  // Strip blanks and line ends
  function automatic string trim(input string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text.getc(first) == " " || text.getc(first) == "\t")) begin
      first++;
    end
    while (last >= first && (text.getc(last) == " " || text.getc(last) == "\t" || text.getc(last) == "\n"
                             || text.getc(last) == "\r")) begin
      last--;
    end
    if (last < first) begin
      return "";
    end
    return text.substr(first, last);
  endfunction

  // Read a decimal or 0x-prefixed number
  function automatic int parse_number(input string text);
    int value;
    int start;
    value = -1;
    start = 0;
    while (start < text.len() && (text.getc(start) == " " || text.getc(start) == "\t")) begin
      start++;
    end
    if (start + 1 < text.len() && text.getc(start) == "0" && (text.getc(start + 1) == "x" || text.getc(start + 1) == "X")) begin
      if ($sscanf(text.substr(start + 2, text.len() - 1), "%h", value) != 1) begin
        value = -1;
      end
    end else if ($sscanf(text.substr(start, text.len() - 1), "%d", value) != 1) begin
      value = -1;
    end
    return value;
  endfunction

endpackage
