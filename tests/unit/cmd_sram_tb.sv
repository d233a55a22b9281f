// SRAM wrapper unit testbench

module cmd_sram_tb;

  import cmd_sram_fault_pkg::*;

  localparam int COUNTER = 0;
  localparam int WEIGHT = 1;
  localparam int RANDOM_CYCLES = 3000;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic         cnt_ce;
  logic         cnt_we;
  logic [7:0]   cnt_addr;
  logic [127:0] cnt_wdata;
  logic [127:0] cnt_rdata;
  logic         wgt_ce;
  logic         wgt_we;
  logic [5:0]   wgt_addr;
  logic [255:0] wgt_wdata;
  logic [255:0] wgt_rdata;
  logic         bist_en;
  logic         cmd_valid;
  logic         cmd_we;
  logic [7:0]   cmd_addr;
  logic         cmd_data;
  logic         cmd_bg;
  logic         cmd_clr;
  logic         cnt_fail;
  logic [7:0]   cnt_fail_addr;
  logic         wgt_fail;
  logic [7:0]   wgt_fail_addr;
  int           errors = 0;
  bit           negative = 1'b0;

  always #5 clk = ~clk;

  // Devices under test
  cmd_sram_256x128 u_cnt (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .func_ce        (cnt_ce),
    .func_we        (cnt_we),
    .func_addr      (cnt_addr),
    .func_wdata     (cnt_wdata),
    .rdata          (cnt_rdata),
    .bist_en        (bist_en),
    .bist_cmd_valid (cmd_valid),
    .bist_cmd_we    (cmd_we),
    .bist_cmd_addr  (cmd_addr),
    .bist_cmd_data  (cmd_data),
    .bist_cmd_bg    (cmd_bg),
    .bist_cmd_clr   (cmd_clr),
    .bist_fail      (cnt_fail),
    .bist_fail_addr (cnt_fail_addr)
  );

  cmd_sram_64x256 u_wgt (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .func_ce        (wgt_ce),
    .func_we        (wgt_we),
    .func_addr      (wgt_addr),
    .func_wdata     (wgt_wdata),
    .rdata          (wgt_rdata),
    .bist_en        (bist_en),
    .bist_cmd_valid (cmd_valid),
    .bist_cmd_we    (cmd_we),
    .bist_cmd_addr  (cmd_addr),
    .bist_cmd_data  (cmd_data),
    .bist_cmd_bg    (cmd_bg),
    .bist_cmd_clr   (cmd_clr),
    .bist_fail      (wgt_fail),
    .bist_fail_addr (wgt_fail_addr)
  );

  // Watchdog
  initial begin
    #2_000_000;
    $fatal(1, "UNIT FAIL cmd_sram_tb: watchdog expired");
  end

  // Report one mismatch
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("  error at %0t: %s", $time, message);
      end
    end
  endtask

  // Drive idle inputs
  task automatic idle();
    scan_en = 1'b0;
    cnt_ce = 1'b0;
    cnt_we = 1'b0;
    cnt_addr = 8'd0;
    cnt_wdata = '0;
    wgt_ce = 1'b0;
    wgt_we = 1'b0;
    wgt_addr = 6'd0;
    wgt_wdata = '0;
    bist_en = 1'b0;
    cmd_valid = 1'b0;
    cmd_we = 1'b0;
    cmd_addr = 8'd0;
    cmd_data = 1'b0;
    cmd_bg = 1'b0;
    cmd_clr = 1'b0;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Build a random word
  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[i*32 +: 32] = $urandom;
    end
    return word;
  endfunction

  // Build the collar pattern of one word
  function automatic logic [255:0] pattern(input logic data, input logic bg, input logic [7:0] address);
    logic [255:0] word;
    for (int i = 0; i < 256; i++) begin
      word[i] = data ^ (bg & (i[0] ^ address[0]));
    end
    return word;
  endfunction

  // Write one word on the functional port
  task automatic func_write(input int bank, input logic [7:0] address, input logic [255:0] data);
    @(negedge clk);
    if (bank == COUNTER) begin
      cnt_ce = 1'b1;
      cnt_we = 1'b1;
      cnt_addr = address;
      cnt_wdata = data[127:0];
    end else begin
      wgt_ce = 1'b1;
      wgt_we = 1'b1;
      wgt_addr = address[5:0];
      wgt_wdata = data;
    end
    @(negedge clk);
    cnt_ce = 1'b0;
    cnt_we = 1'b0;
    wgt_ce = 1'b0;
    wgt_we = 1'b0;
  endtask

  // Read one word on the functional port
  // The request is registered at the first edge, the macro is accessed at the second,
  // and the word is checked after it and again one cycle later.
  task automatic func_read(input int bank, input logic [7:0] address, output logic [255:0] data);
    logic [255:0] held;
    @(negedge clk);
    if (bank == COUNTER) begin
      cnt_ce = 1'b1;
      cnt_addr = address;
    end else begin
      wgt_ce = 1'b1;
      wgt_addr = address[5:0];
    end
    @(negedge clk);
    cnt_ce = 1'b0;
    wgt_ce = 1'b0;
    @(negedge clk);
    data = (bank == COUNTER) ? {128'd0, cnt_rdata} : wgt_rdata;
    @(negedge clk);
    held = (bank == COUNTER) ? {128'd0, cnt_rdata} : wgt_rdata;
    check(held == data, "read data not held after the access");
  endtask

  // Send one collar command
  task automatic command(input logic valid, input logic we, input logic [7:0] address, input logic data,
                         input logic bg, input logic clr);
    @(negedge clk);
    cmd_valid = valid;
    cmd_we = we;
    cmd_addr = address;
    cmd_data = data;
    cmd_bg = bg;
    cmd_clr = clr;
  endtask

  task automatic command_idle();
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_we = 1'b0;
    cmd_clr = 1'b0;
  endtask

  // Sweep all addresses with one or two operations each
  task automatic sweep(input bit down, input int operations, input bit first_we, input bit first_data,
                       input bit second_data, input bit bg);
    for (int step = 0; step < 256; step++) begin
      logic [7:0] address;
      address = down ? 8'(255 - step) : 8'(step);
      command(1'b1, first_we, address, first_data, bg, 1'b0);
      if (operations == 2) begin
        command(1'b1, 1'b1, address, second_data, bg, 1'b0);
      end
    end
  endtask

  // Run March C- with one background
  task automatic march(input bit bg);
    sweep(1'b0, 1, 1'b1, 1'b0, 1'b0, bg);
    sweep(1'b0, 2, 1'b0, 1'b0, 1'b1, bg);
    sweep(1'b0, 2, 1'b0, 1'b1, 1'b0, bg);
    sweep(1'b1, 2, 1'b0, 1'b0, 1'b1, bg);
    sweep(1'b1, 2, 1'b0, 1'b1, 1'b0, bg);
    sweep(1'b0, 1, 1'b0, 1'b0, 1'b0, bg);
    command_idle();
    cycles(6);
  endtask

  task automatic clear_results();
    command(1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 1'b1);
    command_idle();
    cycles(2);
  endtask

  // Functional reference model
  logic [127:0] ref_cnt_mem [256];
  logic [255:0] ref_wgt_mem [64];
  bit           ref_cnt_known [256];
  bit           ref_wgt_known [64];
  logic         ref_cnt_ce;
  logic         ref_cnt_we;
  logic [7:0]   ref_cnt_addr;
  logic [127:0] ref_cnt_wdata;
  logic         ref_wgt_ce;
  logic         ref_wgt_we;
  logic [5:0]   ref_wgt_addr;
  logic [255:0] ref_wgt_wdata;
  logic [127:0] ref_cnt_rdata;
  logic [255:0] ref_wgt_rdata;
  bit           ref_cnt_rdata_known = 1'b0;
  bit           ref_wgt_rdata_known = 1'b0;
  bit           reference_on = 1'b0;

  always @(posedge clk) begin
    if (ref_cnt_ce && !scan_en) begin
      ref_cnt_rdata <= ref_cnt_mem[ref_cnt_addr];
      ref_cnt_rdata_known <= ref_cnt_known[ref_cnt_addr];
      if (ref_cnt_we) begin
        ref_cnt_mem[ref_cnt_addr] <= ref_cnt_wdata;
        ref_cnt_known[ref_cnt_addr] <= 1'b1;
      end
    end
    if (ref_wgt_ce && !scan_en) begin
      ref_wgt_rdata <= ref_wgt_mem[ref_wgt_addr];
      ref_wgt_rdata_known <= ref_wgt_known[ref_wgt_addr];
      if (ref_wgt_we) begin
        ref_wgt_mem[ref_wgt_addr] <= ref_wgt_wdata;
        ref_wgt_known[ref_wgt_addr] <= 1'b1;
      end
    end
    ref_cnt_ce <= rst_n && cnt_ce && !bist_en;
    ref_cnt_we <= cnt_we;
    ref_cnt_addr <= cnt_addr;
    ref_cnt_wdata <= cnt_wdata;
    ref_wgt_ce <= rst_n && wgt_ce && !bist_en;
    ref_wgt_we <= wgt_we;
    ref_wgt_addr <= wgt_addr;
    ref_wgt_wdata <= wgt_wdata;
  end

  // Compare read data in every cycle of the random phase
  always @(negedge clk) begin
    if (reference_on && ref_cnt_rdata_known) begin
      check(cnt_rdata == ref_cnt_rdata, $sformatf("counter bank read data %h, expected %h", cnt_rdata, ref_cnt_rdata));
    end
    if (reference_on && ref_wgt_rdata_known) begin
      check(wgt_rdata == ref_wgt_rdata, $sformatf("weight bank read data %h, expected %h", wgt_rdata, ref_wgt_rdata));
    end
  end

  // Plant a fault, run March C- and check the reported address
  task automatic fault_case(input int bank, input int address, input int bit_index, input bit value);
    logic  expected_cnt_fail;
    logic  expected_wgt_fail;
    string name;
    fault_instance = (bank == COUNTER) ? "cmd_sram_tb.u_cnt.u_macro" : "cmd_sram_tb.u_wgt.u_macro";
    fault_address = address;
    fault_bit = bit_index;
    fault_value = value;
    name = (bank == COUNTER) ? "counter" : "weight";
    $display("  %s bank: address %0d bit %0d stuck at %0d", name, address, bit_index, value);
    bist_en = 1'b1;
    clear_results();
    march(1'b0);
    march(1'b1);
    expected_cnt_fail = bank == COUNTER;
    expected_wgt_fail = bank == WEIGHT;
    check(cnt_fail == expected_cnt_fail, $sformatf("counter bank fail flag %0d, expected %0d", cnt_fail, expected_cnt_fail));
    check(wgt_fail == expected_wgt_fail, $sformatf("weight bank fail flag %0d, expected %0d", wgt_fail, expected_wgt_fail));
    if (bank == COUNTER) begin
      check(cnt_fail_addr == 8'(address), $sformatf("counter bank fail address %0d, expected %0d", cnt_fail_addr, address));
    end else begin
      check(wgt_fail_addr == 8'(address), $sformatf("weight bank fail address %0d, expected %0d", wgt_fail_addr, address));
    end
    fault_instance = "";
  endtask

  initial begin
    logic [255:0] first_word;
    logic [255:0] second_word;
    logic [255:0] word;
    logic [255:0] expected;
    int           seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    negative = $test$plusargs("negative");
    idle();

    // Check reset and the first cycle after it
    $display("cmd_sram_tb: reset");
    rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    first_word = random_word();
    second_word = random_word();
    func_write(COUNTER, 8'd3, first_word);
    func_write(WEIGHT, 8'd3, first_word);
    @(negedge clk);
    rst_n = 1'b0;
    cnt_ce = 1'b1;
    cnt_we = 1'b1;
    cnt_addr = 8'd3;
    cnt_wdata = second_word[127:0];
    wgt_ce = 1'b1;
    wgt_we = 1'b1;
    wgt_addr = 6'd3;
    wgt_wdata = second_word;
    cycles(3);
    check(cnt_fail == 1'b0 && wgt_fail == 1'b0, "fail flag set after reset");
    check(cnt_fail_addr == 8'd0 && wgt_fail_addr == 8'd0, "fail address not cleared by reset");
    rst_n = 1'b1;
    cnt_addr = 8'd4;
    wgt_addr = 6'd4;
    @(negedge clk);
    cnt_ce = 1'b0;
    cnt_we = 1'b0;
    wgt_ce = 1'b0;
    wgt_we = 1'b0;
    func_read(COUNTER, 8'd3, word);
    check(word[127:0] == first_word[127:0], "counter bank written during reset");
    func_read(WEIGHT, 8'd3, word);
    check(word == first_word, "weight bank written during reset");
    func_read(COUNTER, 8'd4, word);
    check(word[127:0] == second_word[127:0], "counter bank missed the write in the first cycle after reset");
    func_read(WEIGHT, 8'd4, word);
    check(word == second_word, "weight bank missed the write in the first cycle after reset");

    // Preload both banks through the functional port
    $display("cmd_sram_tb: functional traffic, %0d cycles", RANDOM_CYCLES);
    reference_on = 1'b1;
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      cnt_ce = 1'b1;
      cnt_we = 1'b1;
      cnt_addr = 8'(address);
      cnt_wdata = random_word();
      wgt_ce = 1'b1;
      wgt_we = 1'b1;
      wgt_addr = 6'(address);
      wgt_wdata = random_word();
    end

    // Drive random accesses with scan shift and BIST select in between
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      @(negedge clk);
      cnt_ce = ($urandom % 4) != 0;
      cnt_we = $urandom % 2;
      cnt_addr = 8'($urandom);
      cnt_wdata = random_word();
      wgt_ce = ($urandom % 4) != 0;
      wgt_we = $urandom % 2;
      wgt_addr = 6'($urandom);
      wgt_wdata = random_word();
      scan_en = ($urandom % 16) == 0;
      bist_en = ($urandom % 16) == 0;
    end
    @(negedge clk);
    idle();
    cycles(3);
    reference_on = 1'b0;

    // Run March C- on clean macros
    $display("cmd_sram_tb: March C- on clean macros");
    if (negative) begin
      $display("  negative run: a fault is planted in the counter bank and a pass is still expected");
      fault_instance = "cmd_sram_tb.u_cnt.u_macro";
      fault_address = 77;
      fault_bit = 5;
      fault_value = 1'b1;
    end
    bist_en = 1'b1;
    clear_results();
    march(1'b0);
    march(1'b1);
    check(cnt_fail == 1'b0, $sformatf("counter bank failed at address %0d", cnt_fail_addr));
    check(wgt_fail == 1'b0, $sformatf("weight bank failed at address %0d", wgt_fail_addr));
    fault_instance = "";

    // Check the checkerboard written by the collar
    $display("cmd_sram_tb: collar write pattern");
    sweep(1'b0, 1, 1'b1, 1'b1, 1'b0, 1'b1);
    command_idle();
    bist_en = 1'b0;
    for (int i = 0; i < 4; i++) begin
      logic [7:0] address;
      address = (i == 3) ? 8'd63 : 8'(i);
      expected = pattern(1'b1, 1'b1, address);
      func_read(COUNTER, address, word);
      check(word[127:0] == expected[127:0], $sformatf("counter bank pattern at %0d", address));
      func_read(WEIGHT, address, word);
      check(word == expected, $sformatf("weight bank pattern at %0d", address));
    end
    expected = pattern(1'b1, 1'b1, 8'd200);
    func_read(COUNTER, 8'd200, word);
    check(word[127:0] == expected[127:0], "counter bank pattern at 200");

    // Check that the weight bank ignores addresses beyond 63
    $display("cmd_sram_tb: commands beyond the weight bank");
    bist_en = 1'b1;
    clear_results();
    sweep(1'b0, 1, 1'b1, 1'b0, 1'b0, 1'b0);
    command(1'b1, 1'b1, 8'd69, 1'b1, 1'b0, 1'b0);
    command(1'b1, 1'b1, 8'd255, 1'b1, 1'b0, 1'b0);
    command(1'b1, 1'b0, 8'd127, 1'b1, 1'b0, 1'b0);
    command_idle();
    cycles(6);
    check(wgt_fail == 1'b0, "weight bank compared a read beyond its last address");
    check(cnt_fail == 1'b1 && cnt_fail_addr == 8'd127, "counter bank missed a failing read at 127");
    bist_en = 1'b0;
    func_read(WEIGHT, 8'd5, word);
    check(word == '0, "weight bank aliased address 69 onto 5");
    func_read(WEIGHT, 8'd63, word);
    check(word == '0, "weight bank aliased address 255 onto 63");
    func_read(COUNTER, 8'd69, word);
    check(word[127:0] == '1, "counter bank missed the write at 69");

    // Check that only the first failing address is kept
    $display("cmd_sram_tb: first failing address and clear");
    bist_en = 1'b1;
    clear_results();
    check(cnt_fail == 1'b0 && cnt_fail_addr == 8'd0, "clear left the counter bank result");
    sweep(1'b0, 1, 1'b1, 1'b0, 1'b0, 1'b0);
    command_idle();
    bist_en = 1'b0;
    func_write(COUNTER, 8'd9, 256'd1 << 100);
    func_write(COUNTER, 8'd5, 256'd1 << 17);
    func_write(WEIGHT, 8'd40, 256'd1 << 255);
    func_write(WEIGHT, 8'd12, 256'd1 << 130);
    bist_en = 1'b1;
    sweep(1'b0, 1, 1'b0, 1'b0, 1'b0, 1'b0);
    command_idle();
    cycles(6);
    check(cnt_fail == 1'b1 && cnt_fail_addr == 8'd5, $sformatf("counter bank first fail %0d at %0d, expected 5", cnt_fail, cnt_fail_addr));
    check(wgt_fail == 1'b1 && wgt_fail_addr == 8'd12, $sformatf("weight bank first fail %0d at %0d, expected 12", wgt_fail, wgt_fail_addr));
    sweep(1'b1, 1, 1'b0, 1'b0, 1'b0, 1'b0);
    command_idle();
    cycles(6);
    check(cnt_fail_addr == 8'd5 && wgt_fail_addr == 8'd12, "a later failing read replaced the first address");
    clear_results();
    check(cnt_fail == 1'b0 && wgt_fail == 1'b0, "clear left a fail flag");
    check(cnt_fail_addr == 8'd0 && wgt_fail_addr == 8'd0, "clear left a fail address");
    sweep(1'b1, 1, 1'b0, 1'b0, 1'b0, 1'b0);
    command_idle();
    cycles(6);
    check(cnt_fail == 1'b1 && cnt_fail_addr == 8'd9, $sformatf("counter bank first fail on the way down at %0d, expected 9", cnt_fail_addr));
    check(wgt_fail == 1'b1 && wgt_fail_addr == 8'd40, $sformatf("weight bank first fail on the way down at %0d, expected 40", wgt_fail_addr));

    // Check that commands do nothing without bist_en
    $display("cmd_sram_tb: commands without bist_en");
    bist_en = 1'b0;
    clear_results();
    check(cnt_fail == 1'b1 && wgt_fail == 1'b1, "clear acted without bist_en");
    bist_en = 1'b1;
    clear_results();
    bist_en = 1'b0;
    command(1'b1, 1'b0, 8'd9, 1'b0, 1'b0, 1'b0);
    command(1'b1, 1'b0, 8'd40, 1'b0, 1'b0, 1'b0);
    command_idle();
    cycles(6);
    check(cnt_fail == 1'b0 && wgt_fail == 1'b0, "a read compared without bist_en");

    // Plant stuck-at faults
    $display("cmd_sram_tb: planted faults");
    fault_case(COUNTER, 1 + ($urandom % 255), 0, 1'b1);
    fault_case(COUNTER, 1 + ($urandom % 255), 127, 1'b0);
    fault_case(COUNTER, 1 + ($urandom % 255), $urandom % 128, $urandom % 2);
    fault_case(WEIGHT, 1 + ($urandom % 63), 0, 1'b0);
    fault_case(WEIGHT, 1 + ($urandom % 63), 255, 1'b1);
    fault_case(WEIGHT, 1 + ($urandom % 63), $urandom % 256, $urandom % 2);

    if (errors == 0) begin
      $display("UNIT PASS cmd_sram_tb");
    end else begin
      $fatal(1, "UNIT FAIL cmd_sram_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
