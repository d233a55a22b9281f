// Lane reset X check

`timescale 1ns / 1ps

module cmd_lane_xcheck_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 200;
  localparam int REPORT_LIMIT = 10;
  localparam int SIGNALS = 8;

  logic        clk;
  logic        rst_n;
  logic        feed_valid;
  logic [31:0] feed_data;
  logic [1:0]  feed_slot;
  logic [1:0]  feed_kind;
  logic        feed_last;
  logic [2:0]  feed_bytes;
  logic        feed_ready;
  logic        out_valid;
  logic [7:0]  out_data;
  logic [1:0]  out_slot;
  logic        out_last;
  logic        out_abort;
  logic        out_ready;
  logic        bist_en;
  logic        bist_cmd_valid;
  logic        bist_cmd_we;
  logic [7:0]  bist_cmd_addr;
  logic        bist_cmd_data;
  logic        bist_cmd_bg;
  logic        bist_cmd_clr;
  logic [2:0]  bist_res_sel;
  logic        bist_ready;
  logic [8:0]  bist_res;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  int          cycle;
  int          unknown_count;
  int          unknown_cycles;
  bit          cycle_unknown;
  string       signal_name [SIGNALS];
  int          signal_unknown [SIGNALS];
  int          signal_first [SIGNALS];
  int          signal_last [SIGNALS];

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
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_we    (bist_cmd_we),
    .bist_cmd_addr  (bist_cmd_addr),
    .bist_cmd_data  (bist_cmd_data),
    .bist_cmd_bg    (bist_cmd_bg),
    .bist_cmd_clr   (bist_cmd_clr),
    .bist_res_sel   (bist_res_sel),
    .bist_ready     (bist_ready),
    .bist_res       (bist_res),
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
    note(0, "feed_ready", ^feed_ready === 1'bx, $sformatf("%b", feed_ready));
    note(1, "out_valid", ^out_valid === 1'bx, $sformatf("%b", out_valid));
    note(2, "out_last", ^out_last === 1'bx, $sformatf("%b", out_last));
    note(3, "out_abort", ^out_abort === 1'bx, $sformatf("%b", out_abort));
    note(4, "out_slot", ^out_slot === 1'bx, $sformatf("%b", out_slot));
    note(5, "bist_ready", ^bist_ready === 1'bx, $sformatf("%b", bist_ready));
    note(6, "bist_res", ^bist_res === 1'bx, $sformatf("%b", bist_res));
    note(7, "scan_out", ^scan_out === 1'bx, $sformatf("%b", scan_out));
    if (cycle_unknown) begin
      unknown_cycles++;
    end
  endtask

  // Hold idle inputs through reset and the run
  initial begin
    rst_n = 1'b0;
    feed_valid = 1'b0;
    feed_data = 32'd0;
    feed_slot = 2'd0;
    feed_kind = 2'd0;
    feed_last = 1'b0;
    feed_bytes = 3'd0;
    out_ready = 1'b1;
    bist_en = 1'b0;
    bist_cmd_valid = 1'b0;
    bist_cmd_we = 1'b0;
    bist_cmd_addr = 8'd0;
    bist_cmd_data = 1'b0;
    bist_cmd_bg = 1'b0;
    bist_cmd_clr = 1'b0;
    bist_res_sel = 3'd0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    unknown_count = 0;
    unknown_cycles = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      signal_unknown[i] = 0;
    end

    // Apply reset for its minimum length
    $display("xcheck: cmd_lane, reset low for %0d cycles with idle inputs", RESET_CYCLES);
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
      $display("XCHECK PASS cmd_lane: no control output unknown in %0d cycles after reset", RUN_CYCLES);
    end else begin
      $display("XCHECK FAIL cmd_lane: %0d unknown samples in %0d of %0d cycles after reset",
               unknown_count, unknown_cycles, RUN_CYCLES);
    end
    $finish;
  end

endmodule
