// MBIST controller unit testbench

module cmd_mbist_ctrl_tb;

  import cmd_sram_fault_pkg::*;

  localparam int RESULT_LATENCY = 8;
  localparam int SELECT_LATENCY = RESULT_LATENCY + 4;
  localparam int MARCH_COMMANDS = 5120;
  localparam int CYCLE_LIMIT = 6000;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        start;
  logic        start_by_config;
  logic        quiet;
  logic [7:0]  lane_ready;
  logic        bist_en;
  logic        cmd_valid;
  logic        cmd_we;
  logic [7:0]  cmd_addr;
  logic        cmd_data;
  logic        cmd_bg;
  logic        cmd_clr;
  logic [2:0]  res_sel;
  logic [8:0]  lane_res [8];
  logic [5:0]  bist_sel;
  logic        busy;
  logic        bist_done;
  logic        bist_pass;
  logic        bist_fail;
  logic [7:0]  bist_fail_addr;
  logic [47:0] fail_vector;
  logic        report_req;
  logic [7:0]  protocol_error;
  int          errors = 0;
  int          command_index = 0;
  int          clear_count = 0;
  int          report_count = 0;
  bit          plant_at_end = 1'b0;
  bit          negative = 1'b0;

  always #5 clk = ~clk;

  // Device under test
  cmd_mbist_ctrl #(
    .RESULT_LATENCY (RESULT_LATENCY)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .start_by_config (start_by_config),
    .quiet           (quiet),
    .lane_ready      (lane_ready),
    .bist_en         (bist_en),
    .cmd_valid       (cmd_valid),
    .cmd_we          (cmd_we),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .cmd_bg          (cmd_bg),
    .cmd_clr         (cmd_clr),
    .res_sel         (res_sel),
    .lane_res        (lane_res),
    .bist_sel        (bist_sel),
    .busy            (busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail       (bist_fail),
    .bist_fail_addr  (bist_fail_addr),
    .fail_vector     (fail_vector),
    .report_req      (report_req)
  );

  // Lanes at one to three stations from the hub
  for (genvar k = 0; k < 8; k++) begin : gen_lane
    mbist_lane_model #(
      .STAGES      (1 + k % 3),
      .READY_DELAY (10 + 7 * k)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .bist_en        (bist_en),
      .cmd_valid      (cmd_valid),
      .cmd_we         (cmd_we),
      .cmd_addr       (cmd_addr),
      .cmd_data       (cmd_data),
      .cmd_bg         (cmd_bg),
      .cmd_clr        (cmd_clr),
      .res_sel        (res_sel),
      .bist_ready     (lane_ready[k]),
      .bist_res       (lane_res[k]),
      .protocol_error (protocol_error[k])
    );
  end

  // Watchdog
  initial begin
    #1_000_000;
    $fatal(1, "UNIT FAIL cmd_mbist_ctrl_tb: watchdog expired");
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("  error at %0t: %s", $time, message);
      end
    end
  endtask

  // Build the expected March C- command
  task automatic march_command(input int index, output logic we, output logic [7:0] address, output logic data,
                               output logic bg);
    int position;
    int element;
    int step;
    int operations;
    int offset;
    bg = index >= MARCH_COMMANDS / 2;
    position = index % (MARCH_COMMANDS / 2);
    element = 0;
    offset = position;
    operations = 1;
    for (int e = 0; e < 6; e++) begin
      operations = (e == 0 || e == 5) ? 1 : 2;
      if (offset < 256 * operations) begin
        element = e;
        break;
      end
      offset -= 256 * operations;
    end
    step = offset % operations;
    address = 8'(offset / operations);
    if (element == 3 || element == 4) begin
      address = ~address;
    end
    we = element == 0 || step == 1;
    data = (element == 1 || element == 3) ? step == 1 : (element == 2 || element == 4) ? step == 0 : 1'b0;
  endtask

  // Check the command stream
  always @(posedge clk) begin
    logic       we;
    logic [7:0] address;
    logic       data;
    logic       bg;
    if (rst_n && cmd_clr) begin
      check(!cmd_valid, "clear sent with a command");
      check(command_index == 0, "clear sent in the middle of the march");
      clear_count++;
    end
    if (rst_n && cmd_valid) begin
      check(clear_count == 1, "command sent without one clear ahead of it");
      if (command_index < MARCH_COMMANDS) begin
        march_command(command_index, we, address, data, bg);
        check({cmd_we, cmd_addr, cmd_data, cmd_bg} == {we, address, data, bg},
              $sformatf("command %0d is we %b address %0d data %b bg %b, expected %b %0d %b %b", command_index,
                        cmd_we, cmd_addr, cmd_data, cmd_bg, we, address, data, bg));
      end
      if (plant_at_end && command_index == MARCH_COMMANDS - 1) begin
        fault_instance = "cmd_mbist_ctrl_tb.gen_lane[2].u_lane.u_cnt0.u_macro";
        fault_address = 255;
        fault_bit = 0;
        fault_value = 1'b0;
      end
      command_index++;
    end
    if (rst_n && report_req) begin
      report_count++;
    end
    if (rst_n) begin
      check(protocol_error == 8'd0, "a lane saw a command before it handed over its SRAMs");
    end
  end

  // Check that no control output is unknown after reset
  // The XOR reduction stands in for $isunknown, which Icarus gets wrong on a concatenation.
  always @(negedge clk) begin
    if (rst_n) begin
      check((^{bist_en, busy, bist_done, bist_pass, bist_fail, bist_fail_addr, cmd_valid, cmd_clr, res_sel,
                report_req}) !== 1'bx, "control output unknown");
    end
  end

  task automatic apply_reset();
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Start a test and wait for it to finish
  task automatic run_test(input bit by_config, input int quiet_delay, input bit extra_start, output int cycles);
    command_index = 0;
    clear_count = 0;
    @(negedge clk);
    quiet = 1'b0;
    start = 1'b1;
    start_by_config = by_config;
    @(negedge clk);
    start = 1'b0;
    start_by_config = 1'b0;
    cycles = 1;
    check(busy && !bist_done, "busy not raised or done not cleared by start");
    check(bist_en, "bist_en not raised with the start");
    repeat (quiet_delay) begin
      @(negedge clk);
      cycles++;
      check(!cmd_valid && !cmd_clr, "march started before the dispatcher was quiet");
    end
    quiet = 1'b1;
    while (!bist_done && cycles < 2 * CYCLE_LIMIT) begin
      @(negedge clk);
      cycles++;
      if (extra_start && cycles == 2000) begin
        start = 1'b1;
        @(negedge clk);
        cycles++;
        start = 1'b0;
      end
    end
    check(bist_done, "test did not finish");
    check(cycles < CYCLE_LIMIT, $sformatf("test took %0d cycles", cycles));
    check(command_index == MARCH_COMMANDS, $sformatf("%0d march commands, expected %0d", command_index, MARCH_COMMANDS));
    check(clear_count == 1, $sformatf("%0d clears sent", clear_count));
    check(!busy && !bist_en, "busy or bist_en still high after done");
    check(lane_ready == 8'd0, "lanes still hold the SRAMs after done");
    $display("  start to done: %0d cycles", cycles);
  endtask

  // Read one macro's result through bist_sel
  task automatic read_result(input int select, input bit expected_fail, input int expected_address);
    @(negedge clk);
    bist_sel = 6'(select);
    repeat (SELECT_LATENCY) @(negedge clk);
    check(bist_fail == expected_fail && bist_fail_addr == 8'(expected_address),
          $sformatf("bist_sel %0d shows fail %b address %0d, expected %b %0d", select, bist_fail, bist_fail_addr,
                    expected_fail, expected_address));
  endtask

  // Check every macro's result
  task automatic read_all(input int failing, input int failing_address);
    for (int select = 0; select < 48; select++) begin
      read_result(select, select == failing, (select == failing) ? failing_address : 0);
    end
    read_result(50, 1'b0, 0);
    check(bist_done, "done dropped while results were read");
  endtask

  initial begin
    int cycles;
    int first_cycles;

    negative = $test$plusargs("negative");
    start = 1'b0;
    start_by_config = 1'b0;
    quiet = 1'b1;
    bist_sel = 6'd0;
    apply_reset();
    repeat (2) @(negedge clk);
    check(!busy && !bist_en && !bist_done && !cmd_valid, "controller not idle after reset");

    // Run a clean test from the pin
    $display("cmd_mbist_ctrl_tb: clean test started by the pin");
    if (negative) begin
      $display("  negative run: a fault is planted in lane 0 and a pass is still expected");
      fault_instance = "cmd_mbist_ctrl_tb.gen_lane[0].u_lane.u_cnt0.u_macro";
      fault_address = 12;
      fault_bit = 3;
      fault_value = 1'b1;
    end
    run_test(1'b0, 40, 1'b0, cycles);
    first_cycles = cycles;
    check(bist_pass, "clean test failed");
    check(fail_vector == 48'd0, $sformatf("clean test fail vector %h", fail_vector));
    read_all(-1, 0);
    fault_instance = "";

    // Plant a fault in lane 5 weight bank 1
    $display("cmd_mbist_ctrl_tb: fault in lane 5 weight bank 1");
    fault_instance = "cmd_mbist_ctrl_tb.gen_lane[5].u_lane.u_wgt1.u_macro";
    fault_address = 37;
    fault_bit = 200;
    fault_value = 1'b1;
    run_test(1'b0, 5, 1'b0, cycles);
    check(!bist_pass, "fault not reported");
    check(fail_vector == 48'd1 << 34, $sformatf("fail vector %h, expected bit 34", fail_vector));
    read_all(34, 37);
    fault_instance = "";

    // Fail only the last read, start by configuration and repeat the start in mid-test
    $display("cmd_mbist_ctrl_tb: fault at the last read, started by configuration");
    plant_at_end = 1'b1;
    run_test(1'b1, 0, 1'b1, cycles);
    plant_at_end = 1'b0;
    fault_instance = "";
    check(!bist_pass, "fault at the last read not reported");
    check(fail_vector == 48'd1 << 12, $sformatf("fail vector %h, expected bit 12", fail_vector));
    read_result(12, 1'b1, 255);
    read_result(13, 1'b0, 0);
    check(report_count == 1, $sformatf("%0d report requests, expected 1", report_count));

    // Reset in mid-test
    $display("cmd_mbist_ctrl_tb: reset in mid-test");
    command_index = 0;
    clear_count = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (1500) @(negedge clk);
    check(cmd_valid, "march not running");
    apply_reset();
    check(!busy && !bist_en && !bist_done && !cmd_valid, "controller not idle after reset");
    repeat (2 * RESULT_LATENCY) @(negedge clk);
    check(lane_ready == 8'd0, "lanes hold the SRAMs after reset");

    // Run a clean test after the reset
    $display("cmd_mbist_ctrl_tb: clean test after reset");
    run_test(1'b0, 3, 1'b0, cycles);
    check(bist_pass && fail_vector == 48'd0, "clean test after reset failed");
    check(report_count == 1, "report requested for a test started by the pin");

    $display("  start to done of the first test: %0d cycles", first_cycles);
    if (errors == 0) begin
      $display("UNIT PASS cmd_mbist_ctrl_tb");
    end else begin
      $fatal(1, "UNIT FAIL cmd_mbist_ctrl_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
