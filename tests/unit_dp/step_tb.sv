// Decoder bit step unit bench

module step_tb;

  logic [31:0] range_in;
  logic [31:0] code_in;
  logic [11:0] probability;
  logic [15:0] byte_window;
  logic        bit_out;
  logic [31:0] range_out;
  logic [31:0] code_out;
  logic [1:0]  pop;

  cmd_decoder_step dut (.*);

  // Compute the reference step
  task automatic check_one();
    longint unsigned bound;
    longint unsigned r;
    longint unsigned c;
    int unsigned b;
    int unsigned n;
    bound = longint'(range_in >> 12) * longint'(probability);
    r = range_in;
    c = code_in;
    if (c < bound) begin
      b = 1;
      r = bound;
    end else begin
      b = 0;
      c = c - bound;
      r = r - bound;
    end
    n = 0;
    while (r < 64'h1000000) begin
      r = (r << 8) & 64'hFFFFFFFF;
      c = ((c << 8) | ((n == 0) ? byte_window[7:0] : byte_window[15:8])) & 64'hFFFFFFFF;
      n++;
    end
    if (bit_out !== b[0] || range_out !== r[31:0] || code_out !== c[31:0] || pop !== n[1:0]) begin
      $display("BENCH FAIL range %h code %h p %0d: got %0d %h %h %0d, want %0d %h %h %0d", range_in, code_in, probability,
               bit_out, range_out, code_out, pop, b, r[31:0], c[31:0], n);
      $fatal(1);
    end
  endtask

  initial begin
    int count;
    count = 0;
    for (int i = 0; i < 2000000; i++) begin
      range_in = $urandom;
      if (range_in < 32'h01000000) range_in = range_in | 32'h01000000;
      if (i % 3 == 0) range_in = 32'h01000000 + ($urandom % 4096);
      if (i % 7 == 0) range_in = 32'hFFFFFFFF;
      code_in = $urandom % range_in;
      if (i % 5 == 0) code_in = range_in - 1 - ($urandom % 8);
      probability = 12'($urandom % 4095 + 1);
      byte_window = 16'($urandom);
      #1;
      check_one();
      count++;
      if (count % 500000 == 0) $display("step bench: %0d steps checked", count);
    end
    $display("step bench: %0d steps match", count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
