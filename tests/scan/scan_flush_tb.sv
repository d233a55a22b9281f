// Scan chain flush

`timescale 1ns / 1ps

module scan_flush_tb;

  parameter int CHAINS = 4;

  localparam real PERIOD_NS = 10.0;
  localparam logic [7:0] PATTERN = 8'b1010_1100;
  localparam int PATTERN_BITS = 16;
  localparam int REPORT_LIMIT = 5;

  logic              clk;
  logic [CHAINS-1:0] chain_in;
  logic [CHAINS-1:0] chain_out;
  logic [31:0]       length [CHAINS];
  logic [31:0]       parity [CHAINS];
  int                errors [CHAINS];
  int                cycles;
  int                total_errors;
  string             length_file;
  string             parity_file;

  scan_flush_dut #(
    .CHAINS (CHAINS)
  ) dut (
    .clk       (clk),
    .chain_in  (chain_in),
    .chain_out (chain_out)
  );

  // Generate the scan clock
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  // Give bit k of the flush pattern 0011 0101, repeated
  function automatic logic pattern_bit(input int k);
    return PATTERN[k % 8];
  endfunction

  // Flush every chain at once
  // Each chain takes 16 pattern bits and unknown bits after that, and its output is compared for
  // 16 cycles from its length on. Every bit has then passed every flop, and a chain that is longer
  // or shorter than its map entry shows an unknown or shifted bit at its output. The flops start
  // unknown, so the check also holds for a length error of a multiple of the pattern's period.
  initial begin
    if (!$value$plusargs("lengths=%s", length_file) || !$value$plusargs("parities=%s", parity_file)) begin
      $display("SCAN FAIL: give +lengths=FILE and +parities=FILE");
      $finish;
    end
    $readmemh(length_file, length, 0, CHAINS - 1);
    $readmemh(parity_file, parity, 0, CHAINS - 1);
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (^length[i] === 1'bx || length[i] == 0 || ^parity[i] === 1'bx || parity[i] > 1) begin
        $display("SCAN FAIL: chain %0d has no length or parity in %s, %s", i, length_file, parity_file);
        $finish;
      end
      errors[i] = 0;
      if (length[i] + PATTERN_BITS > cycles) begin
        cycles = length[i] + PATTERN_BITS;
      end
    end
    $display("scan: flush %0d chains for %0d cycles", CHAINS, cycles);
    $fflush();

    // Shift and compare before each clock edge
    chain_in = 'x;
    @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= length[i] && t < length[i] + PATTERN_BITS) begin
          if (chain_out[i] !== (pattern_bit(t - length[i]) ^ parity[i][0])) begin
            errors[i]++;
            if (errors[i] <= REPORT_LIMIT) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b (pattern bit %0d)", i, t,
                       chain_out[i], pattern_bit(t - length[i]) ^ parity[i][0], t - length[i]);
            end
          end
        end
        chain_in[i] = (t < PATTERN_BITS) ? pattern_bit(t) : 1'bx;
      end
      if (t > 0 && t % 500 == 0) begin
        $display("scan: %0d cycles shifted", t);
        $fflush();
      end
      @(negedge clk);
    end

    // Report each chain
    total_errors = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan: chain %0d length %0d parity %0d: %0d of %0d bits wrong", i, length[i], parity[i][0],
               errors[i], PATTERN_BITS);
      total_errors += errors[i];
    end
    if (total_errors == 0) begin
      $display("SCAN PASS: %0d chains flushed", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d wrong bits", total_errors);
    end
    $finish;
  end

endmodule
