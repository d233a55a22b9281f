// Register slice unit testbench

module cmd_reg_slice_tb;

  localparam int WIDTH = 16;
  localparam int RANDOM_CYCLES = 6000;

  logic             clk = 1'b0;
  logic             rst_n;
  logic             in_valid;
  logic             in_ready;
  logic [WIDTH-1:0] in_data;
  logic             out_valid;
  logic             out_ready;
  logic [WIDTH-1:0] out_data;
  int               errors = 0;
  logic [WIDTH-1:0] expected [$];
  logic [WIDTH-1:0] next_word = '0;
  int               accepted = 0;
  int               delivered = 0;
  logic             stalled_valid = 1'b0;
  logic             reset_seen = 1'b1;
  logic [WIDTH-1:0] stalled_data;

  always #5 clk = ~clk;

  // Device under test
  cmd_reg_slice #(
    .WIDTH (WIDTH)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // Watchdog
  initial begin
    #1_000_000;
    $fatal(1, "UNIT FAIL cmd_reg_slice_tb: watchdog expired");
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("  error at %0t: %s", $time, message);
      end
    end
  endtask

  // Score every transfer at the clock edge
  // Ready may still be high at the edge that first samples the reset, and it is checked from the next.
  always @(posedge clk) begin
    if (rst_n && in_valid && in_ready) begin
      expected.push_back(in_data);
      accepted++;
    end
    if (rst_n && out_valid && out_ready) begin
      if (expected.size() == 0) begin
        check(1'b0, "output transfer without an input");
      end else begin
        check(out_data == expected[0], $sformatf("output %h, expected %h", out_data, expected[0]));
        void'(expected.pop_front());
      end
      delivered++;
    end
    if (!rst_n && !reset_seen) begin
      check(!(in_valid && in_ready), "input accepted in reset");
    end
    reset_seen <= rst_n;
  end

  // Check that a stalled output holds its word
  always @(posedge clk) begin
    if (rst_n && stalled_valid) begin
      check(out_valid && out_data == stalled_data, "stalled output changed");
    end
    stalled_valid <= rst_n && out_valid && !out_ready;
    stalled_data <= out_data;
  end

  // Offer the next word when the last one was taken
  task automatic offer(input bit valid);
    if (in_valid && in_ready) begin
      next_word = next_word + 1'b1;
    end
    in_valid = valid;
    in_data = next_word;
  endtask

  initial begin
    int seed;
    int start_count;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    in_valid = 1'b1;
    in_data = '0;
    out_ready = 1'b1;

    // Hold reset with traffic offered
    $display("cmd_reg_slice_tb: reset");
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check(!in_ready && !out_valid, "ready or valid high in reset");
    rst_n = 1'b1;
    @(negedge clk);
    check(expected.size() == 0, "word held across reset");

    // Stream at full rate
    $display("cmd_reg_slice_tb: full throughput");
    repeat (4) begin
      @(negedge clk);
      offer(1'b1);
    end
    start_count = delivered;
    repeat (200) begin
      @(negedge clk);
      offer(1'b1);
    end
    check(delivered - start_count == 200, $sformatf("%0d transfers in 200 cycles", delivered - start_count));

    // Stall the output and fill both entries
    $display("cmd_reg_slice_tb: output stall");
    @(negedge clk);
    offer(1'b1);
    out_ready = 1'b0;
    start_count = accepted;
    repeat (6) begin
      @(negedge clk);
      offer(1'b1);
    end
    check(!in_ready, "input ready with both entries full");
    check(accepted - start_count <= 2, $sformatf("%0d words accepted into a stalled slice", accepted - start_count));
    out_ready = 1'b1;

    // Drive random valid and ready
    $display("cmd_reg_slice_tb: random handshakes, %0d cycles", RANDOM_CYCLES);
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      @(negedge clk);
      if (in_valid && !in_ready) begin
        offer(1'b1);
      end else begin
        offer(($urandom % 3) != 0);
      end
      out_ready = ($urandom % 3) != 0;
    end

    // Reset in mid-traffic and send in the first cycle after it
    $display("cmd_reg_slice_tb: reset in mid-traffic");
    out_ready = 1'b0;
    @(negedge clk);
    offer(1'b1);
    @(negedge clk);
    offer(1'b1);
    rst_n = 1'b0;
    @(negedge clk);
    expected.delete();
    @(negedge clk);
    check(!out_valid && !in_ready, "slice not emptied by reset");
    rst_n = 1'b1;
    out_ready = 1'b1;
    offer(1'b1);
    repeat (20) begin
      @(negedge clk);
      offer(($urandom % 2) != 0);
    end
    in_valid = 1'b0;
    repeat (4) @(negedge clk);
    check(expected.size() == 0, $sformatf("%0d words lost", expected.size()));
    $display("  %0d words accepted, %0d delivered", accepted, delivered);

    if (errors == 0) begin
      $display("UNIT PASS cmd_reg_slice_tb");
    end else begin
      $fatal(1, "UNIT FAIL cmd_reg_slice_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
