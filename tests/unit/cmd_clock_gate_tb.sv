// Clock gate unit testbench

module cmd_clock_gate_tb;

  localparam int CYCLES = 2000;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_en = 1'b0;
  logic gated_clk;
  logic expected = 1'b0;
  int   errors = 0;
  int   pulses = 0;
  int   expected_pulses = 0;

  always #5 clk = ~clk;

  // Device under test
  cmd_clock_gate dut (
    .clk       (clk),
    .enable    (enable),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  // Watchdog
  initial begin
    #1_000_000;
    $fatal(1, "UNIT FAIL cmd_clock_gate_tb: watchdog expired");
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("  error at %0t: %s", $time, message);
      end
    end
  endtask

  // Count gated pulses
  always @(posedge gated_clk) begin
    pulses++;
  end

  // Check each clock period
  // The enable seen at the rising edge decides the whole high phase.
  always @(posedge clk) begin
    expected = enable | test_en;
    if (expected) begin
      expected_pulses++;
    end
    #1;
    check(gated_clk == expected, $sformatf("gated clock %b at the high phase, expected %b", gated_clk, expected));
    #3;
    check(gated_clk == expected, "gated clock changed in the high phase");
    #2;
    check(gated_clk == 1'b0, "gated clock high in the low phase");
  end

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Drive enable as a flop would, with glitches in the high phase
    $display("cmd_clock_gate_tb: functional enable, %0d cycles", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      enable = $urandom % 2;
      if (($urandom % 4) == 0) begin
        #1;
        enable = ~enable;
        #1;
        enable = ~enable;
      end
    end

    // Force the clock on with the test enable
    $display("cmd_clock_gate_tb: test enable");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      enable = $urandom % 2;
      test_en = ($urandom % 4) != 0;
    end
    @(posedge clk);
    #1;
    enable = 1'b0;
    test_en = 1'b0;
    repeat (3) @(posedge clk);
    #7;
    check(pulses == expected_pulses, $sformatf("%0d gated pulses, expected %0d", pulses, expected_pulses));
    $display("  %0d gated pulses in %0d cycles", pulses, 2 * CYCLES + 4);

    if (errors == 0) begin
      $display("UNIT PASS cmd_clock_gate_tb");
    end else begin
      $fatal(1, "UNIT FAIL cmd_clock_gate_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
