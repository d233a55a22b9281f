// Memory BIST on the final netlists

`timescale 1ns / 1ps

module bist_gatesim_tb;

  import cmd_sram_fault_pkg::*;

  localparam int MACROS = 48;
  localparam int BANKS = 6;
  localparam int RESET_CYCLES = 16;
  localparam int DONE_LIMIT = 8000;
  localparam int RESULT_SETTLE = 32;
  localparam int RESULT_WINDOW = 8;
  localparam int REPORT_LIMIT = 256;
  localparam logic [7:0] BIST_START_ADDRESS = 8'h10;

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

  // Run plan
  string  plan_path;
  string  start_kind;
  real    period_ns;
  int     fault_count;
  int     plan_lane [MAX_FAULTS];
  int     plan_bank [MAX_FAULTS];
  int     plan_address [MAX_FAULTS];
  int     plan_bit [MAX_FAULTS];
  int     plan_value [MAX_FAULTS];
  bit     want_fail [MACROS];
  int     want_address [MACROS];
  int     expected_failures;

  // Run state
  longint cycle;
  longint start_cycle;
  longint done_cycle;
  int     errors;
  bit     report_seen;
  logic [63:0] report_word;

  // Count cycles and watch the output stream
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready && m_axis_tuser) begin
      if (m_axis_tdata[63:56] == 8'd1 && m_axis_tkeep == 8'hFF && m_axis_tlast) begin
        if (report_seen) begin
          error($sformatf("a second MBIST report packet: %016h", m_axis_tdata));
        end
        report_seen = 1'b1;
        report_word = m_axis_tdata;
        $display("[%0d] MBIST report packet received: %016h", cycle, m_axis_tdata);
      end else begin
        error($sformatf("unexpected m_axis word with tuser set: data %016h keep %02h last %0d", m_axis_tdata,
                        m_axis_tkeep, m_axis_tlast));
      end
    end
  end

  // Generate the core clock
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

  // Record a failure and go on
  function automatic void error(input string text);
    errors++;
    $display("[%0d] ERROR: %s", cycle, text);
  endfunction

  // Stop with the verdict
  task automatic finish(input string reason);
    if (reason != "") begin
      error(reason);
    end
    if (errors == 0) begin
      $display("BIST GATESIM PASS: start by %s, done in %0d cycles, %0d failing macros as expected", start_kind,
               done_cycle - start_cycle, expected_failures);
    end else begin
      $display("BIST GATESIM FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Read the plan
  // Lines are "start pin|packet", "fault LANE BANK ADDRESS BIT VALUE" and "expect MACRO ADDRESS".
  task automatic read_plan();
    int    handle;
    int    fields;
    int    lane;
    int    bank;
    int    address;
    int    bit_index;
    int    value;
    int    macro;
    string line;
    string word;
    if (!$value$plusargs("plan=%s", plan_path)) begin
      finish("give +plan=FILE");
    end
    handle = $fopen(plan_path, "r");
    if (handle == 0) begin
      finish($sformatf("cannot open %s", plan_path));
    end
    start_kind = "";
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") begin
        continue;
      end
      void'($sscanf(line, "%s", word));
      if (word == "start") begin
        fields = $sscanf(line, "start %s", start_kind);
        if (fields != 1 || (start_kind != "pin" && start_kind != "packet")) begin
          finish($sformatf("%s: cannot read %s", plan_path, line));
        end
      end else if (word == "fault") begin
        fields = $sscanf(line, "fault %d %d %d %d %d", lane, bank, address, bit_index, value);
        if (fields != 5 || fault_count >= MAX_FAULTS) begin
          finish($sformatf("%s: cannot read %s", plan_path, line));
        end
        plan_lane[fault_count] = lane;
        plan_bank[fault_count] = bank;
        plan_address[fault_count] = address;
        plan_bit[fault_count] = bit_index;
        plan_value[fault_count] = value;
        fault_count++;
      end else if (word == "expect") begin
        fields = $sscanf(line, "expect %d %d", macro, address);
        if (fields != 2 || macro < 0 || macro >= MACROS || address < 0 || address > 255) begin
          finish($sformatf("%s: cannot read %s", plan_path, line));
        end
        want_fail[macro] = 1'b1;
        want_address[macro] = address;
        expected_failures++;
      end else begin
        finish($sformatf("%s: cannot read %s", plan_path, line));
      end
    end
    $fclose(handle);
    if (start_kind == "") begin
      finish($sformatf("%s has no start line", plan_path));
    end
  endtask

  // Name the model of a faulty macro
  function automatic string fault_path(input int i);
    if (plan_bank[i] < 3) begin
      return $sformatf("bist_gatesim_tb.dut.u_lane%0d.u_datapath.g_counter_bank[%0d].u_cnt.u_macro", plan_lane[i],
                       plan_bank[i]);
    end
    return $sformatf("bist_gatesim_tb.dut.u_lane%0d.u_datapath.g_weight_bank[%0d].u_wgt.u_macro", plan_lane[i],
                     plan_bank[i] - 3);
  endfunction

  // Plant the faults
  task automatic plant_faults();
    for (int i = 0; i < MAX_FAULTS; i++) begin
      fault_instance[i] = "";
      fault_address[i] = -1;
      fault_bit[i] = -1;
      fault_value[i] = 1'b0;
    end
    for (int i = 0; i < fault_count; i++) begin
      fault_instance[i] = fault_path(i);
      fault_address[i] = plan_address[i];
      fault_bit[i] = plan_bit[i];
      fault_value[i] = plan_value[i][0];
      $display("[%0d] fault planted: macro %0d, %s address %0d bit %0d stuck at %0d", cycle,
               plan_lane[i] * BANKS + plan_bank[i], fault_path(i), plan_address[i], plan_bit[i], plan_value[i]);
    end
  endtask

  // Send one beat
  task automatic send_beat(input logic [63:0] data, input logic last);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      @(posedge clk);
    end while (!s_axis_tready);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Start the test by pin or by a BIST_START write
  task automatic start_test();
    if (start_kind == "pin") begin
      $display("[%0d] MBIST start by bist_start", cycle);
      bist_start = 1'b1;
      @(negedge clk);
      start_cycle = cycle;
      bist_start = 1'b0;
    end else begin
      $display("[%0d] MBIST start by a configuration packet with one BIST_START write", cycle);
      send_beat({8'h00, 24'd0, 16'd8, 8'h00, 8'h03}, 1'b0);
      send_beat({32'd1, 24'd0, BIST_START_ADDRESS}, 1'b1);
      start_cycle = cycle;
    end
  endtask

  // Wait for bist_done
  task automatic wait_done();
    while (!bist_done) begin
      @(negedge clk);
      if (cycle - start_cycle > DONE_LIMIT) begin
        finish($sformatf("bist_done still low %0d cycles after the start", DONE_LIMIT));
      end
      if ((cycle - start_cycle) % 1000 == 0) begin
        $display("[%0d] %0d cycles into the test, s_axis_tready %0d", cycle, cycle - start_cycle, s_axis_tready);
      end
    end
    done_cycle = cycle;
    $display("[%0d] bist_done rose %0d cycles after the start, bist_pass %0d", cycle, done_cycle - start_cycle,
             bist_pass);
    $display("FIGURE bist_cycles %0d", done_cycle - start_cycle);
  endtask

  // Read every macro's result through bist_sel
  task automatic check_macros();
    logic       fail_flag;
    logic [7:0] address;
    int         passed;
    int         failed;
    passed = 0;
    failed = 0;
    if (bist_pass !== (expected_failures == 0)) begin
      error($sformatf("bist_pass is %b with %0d failing macros expected", bist_pass, expected_failures));
    end
    for (int m = 0; m < MACROS; m++) begin
      bist_sel = 6'(m);
      repeat (RESULT_SETTLE) @(negedge clk);
      fail_flag = bist_fail;
      address = bist_fail_addr;
      for (int i = 1; i < RESULT_WINDOW; i++) begin
        @(negedge clk);
        if (bist_fail !== fail_flag || bist_fail_addr !== address) begin
          error($sformatf("macro %0d result moved within its window: fail %b at %0d, then %b at %0d", m, fail_flag,
                          address, bist_fail, bist_fail_addr));
        end
      end
      if (fail_flag !== want_fail[m] || address !== 8'(want_address[m])) begin
        error($sformatf("macro %0d (lane %0d bank %0d) reads fail %b at address %0d, expected %0d at %0d", m, m / BANKS,
                        m % BANKS, fail_flag, address, want_fail[m], want_address[m]));
      end else if (fail_flag) begin
        failed++;
        $display("[%0d] macro %0d (lane %0d bank %0d): fail, first failing address %0d as expected", cycle, m,
                 m / BANKS, m % BANKS, address);
      end else begin
        passed++;
      end
      if (bist_done !== 1'b1) begin
        error($sformatf("bist_done fell while macro %0d was read", m));
      end
    end
    $display("[%0d] %0d macros read through bist_sel: %0d pass with address 0, %0d fail as expected", cycle, MACROS,
             passed, failed);
  endtask

  // Check the report packet of a test started by packet
  task automatic check_report();
    logic [47:0] flags;
    for (int m = 0; m < MACROS; m++) begin
      flags[m] = want_fail[m];
    end
    for (int i = 0; i < REPORT_LIMIT && !report_seen; i++) begin
      @(negedge clk);
    end
    if (start_kind == "packet") begin
      if (!report_seen) begin
        error("no MBIST report packet after a test started by packet");
      end else if (report_word[47:0] !== flags || report_word[55:48] !== 8'h00) begin
        error($sformatf("report packet %016h, expected fail flags %012h", report_word, flags));
      end else begin
        $display("[%0d] report packet fail flags %012h as expected", cycle, report_word[47:0]);
      end
    end else if (report_seen) begin
      error("MBIST report packet after a test started by pin");
    end
  endtask

  // Run the test
  initial begin
    rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    bist_start = 1'b0;
    bist_sel = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    fault_count = 0;
    expected_failures = 0;
    report_seen = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      want_fail[m] = 1'b0;
      want_address[m] = 0;
    end
    read_plan();
    $display("[%0d] plan %s: start by %s, %0d faults, %0d failing macros expected, period %0.3f ns", cycle, plan_path,
             start_kind, fault_count, expected_failures, period_ns);
    plant_faults();

    // Reset for the specification's minimum
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("[%0d] reset released after %0d cycles", cycle, RESET_CYCLES);
    repeat (32) @(negedge clk);
    if (bist_done !== 1'b0 || s_axis_tready !== 1'b1) begin
      error($sformatf("after reset bist_done is %b and s_axis_tready %b", bist_done, s_axis_tready));
    end

    start_test();
    wait_done();
    check_macros();
    check_report();
    finish("");
  end

endmodule
