// Top reset X check

`timescale 1ns / 1ps

module cmd_top_xcheck_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 200;
  localparam int REPORT_LIMIT = 10;
  localparam int SIGNALS = 11;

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

  int          cycle;
  int          unknown_count;
  int          unknown_cycles;
  bit          cycle_unknown;
  string       signal_name [SIGNALS];
  int          signal_unknown [SIGNALS];
  int          signal_first [SIGNALS];
  int          signal_last [SIGNALS];

  cmd_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .bist_start     (bist_start),
    .bist_sel       (bist_sel),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Generate the clock
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  // Report one unknown control output
  // Each signal is tested on its own, because $isunknown on a concatenation is unreliable in Icarus.
  task automatic note(input int index, input string name, input bit unknown, input string value);
    signal_name[index] = name;
    if (unknown) begin
      unknown_count++;
      cycle_unknown = 1'b1;
      if (signal_unknown[index] == 0) begin
        signal_first[index] = cycle;
      end
      signal_unknown[index]++;
      signal_last[index] = cycle;
      if (unknown_count <= REPORT_LIMIT) begin
        $display("xcheck: cycle %0d after reset, %s = %s is unknown", cycle, name, value);
      end
    end
  endtask

  // Sample every control output in mid-cycle
  task automatic sample();
    cycle_unknown = 1'b0;
    note(0, "s_axis_tready", ^s_axis_tready === 1'bx, $sformatf("%b", s_axis_tready));
    note(1, "m_axis_tvalid", ^m_axis_tvalid === 1'bx, $sformatf("%b", m_axis_tvalid));
    note(2, "m_axis_tlast", ^m_axis_tlast === 1'bx, $sformatf("%b", m_axis_tlast));
    note(3, "m_axis_tuser", ^m_axis_tuser === 1'bx, $sformatf("%b", m_axis_tuser));
    note(4, "m_axis_tkeep", ^m_axis_tkeep === 1'bx, $sformatf("%b", m_axis_tkeep));
    note(5, "m_axis_tid", ^m_axis_tid === 1'bx, $sformatf("%b", m_axis_tid));
    note(6, "bist_done", ^bist_done === 1'bx, $sformatf("%b", bist_done));
    note(7, "bist_pass", ^bist_pass === 1'bx, $sformatf("%b", bist_pass));
    note(8, "bist_fail", ^bist_fail === 1'bx, $sformatf("%b", bist_fail));
    note(9, "bist_fail_addr", ^bist_fail_addr === 1'bx, $sformatf("%b", bist_fail_addr));
    note(10, "scan_out", ^scan_out === 1'bx, $sformatf("%b", scan_out));
    if (cycle_unknown) begin
      unknown_cycles++;
    end
  endtask

  // Hold idle inputs through reset and the run
  initial begin
    rst_n = 1'b0;
    s_axis_tdata = 64'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    bist_start = 1'b0;
    bist_sel = 6'd0;
    scan_en = 1'b0;
    scan_in = 36'd0;
    unknown_count = 0;
    unknown_cycles = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      signal_unknown[i] = 0;
    end

    // Apply reset for its minimum length
    $display("xcheck: cmd_top, reset low for %0d cycles with idle inputs", RESET_CYCLES);
    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end

    // Release reset in mid-cycle and check from the cycle that follows
    @(negedge clk);
    rst_n = 1'b1;
    for (cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      sample();
      if (cycle % 50 == 0) begin
        $display("xcheck: %0d cycles checked, %0d unknown samples", cycle, unknown_count);
      end
      @(negedge clk);
    end

    // Summarise each unknown output
    for (int i = 0; i < SIGNALS; i++) begin
      if (signal_unknown[i] > 0) begin
        $display("xcheck: %s unknown in %0d cycles, cycle %0d to %0d", signal_name[i], signal_unknown[i],
                 signal_first[i], signal_last[i]);
      end
    end

    if (unknown_count == 0) begin
      $display("XCHECK PASS cmd_top: no control output unknown in %0d cycles after reset", RUN_CYCLES);
    end else begin
      $display("XCHECK FAIL cmd_top: %0d unknown samples in %0d of %0d cycles after reset",
               unknown_count, unknown_cycles, RUN_CYCLES);
    end
    $finish;
  end

endmodule
