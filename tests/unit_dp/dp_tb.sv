// Lane datapath unit bench

`timescale 1ns/1ps

module dp_tb #(
  parameter int    MODELS = 3,
  parameter string VECTORS = "blocks_3.hex"
);

  localparam int MAX_WORDS = 1 << 18;
  localparam int WATCHDOG = 400000;
  localparam int BYTE_CYCLE = (MODELS == 4) ? 14 : 13;

  typedef enum int {IDLE, CLEARING, PRIMING, DECODING, DRAINING, FINISHED} state_t;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            scan_en = 1'b0;
  logic [3:0]      cycle;
  logic            issue_valid;
  logic            prime_valid;
  logic [31:0]     prime_code;
  logic            open_valid;
  logic [1:0]      open_slot;
  logic            clear_busy;
  logic [3:0][2:0] counter_shift;
  logic [3:0][3:0] mixer_shift;
  logic [1:0]      byte_slot;
  logic [31:0]     byte_window;
  logic [1:0]      byte_pop;
  logic [1:0]      byte_pop_slot;
  logic            byte_valid;
  logic [1:0]      byte_out_slot;
  logic [7:0]      byte_data;
  logic [8:0]      bist_res;

  int unsigned vectors [MAX_WORDS];
  int          slot_blocks [4][$];
  state_t      state [4];
  int          header [4];
  int          stream_base [4];
  int          stream_length [4];
  int          data_base [4];
  int          block_length [4];
  int          consumed [4];
  int          issued [4];
  int          received [4];
  int          last_issue [4];
  int          wait_cycles [4];
  int          low_issue [4][$];
  int          now;
  int          open_hold;
  int          blocks_done;
  int          block_count;
  int          bytes_checked;
  int          pop_slot_before;
  int          back_to_back;
  int          errors;

  cmd_lane_datapath #(
    .MODELS (MODELS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cycle          (cycle),
    .issue_valid    (issue_valid),
    .prime_valid    (prime_valid),
    .prime_code     (prime_code),
    .open_valid     (open_valid),
    .open_slot      (open_slot),
    .clear_busy     (clear_busy),
    .counter_shift  (counter_shift),
    .mixer_shift    (mixer_shift),
    .byte_slot      (byte_slot),
    .byte_window    (byte_window),
    .byte_pop       (byte_pop),
    .byte_pop_slot  (byte_pop_slot),
    .byte_valid     (byte_valid),
    .byte_out_slot  (byte_out_slot),
    .byte_data      (byte_data),
    .bist_active    (1'b0),
    .bist_cmd_valid (1'b0),
    .bist_cmd_we    (1'b0),
    .bist_cmd_addr  (8'h00),
    .bist_cmd_data  (1'b0),
    .bist_cmd_bg    (1'b0),
    .bist_cmd_clr   (1'b0),
    .bist_res_sel   (3'd7),
    .bist_res       (bist_res)
  );

  always #0.588 clk = ~clk;

  // Present the next four stream bytes of the stepping slot
  // Like the lane control, the bench applies a pop at the edge after the datapath reports it.
  function automatic logic [7:0] stream_byte(input int slot, input int offset);
    if (state[slot] != DECODING && state[slot] != DRAINING) return 8'h00;
    if (offset >= stream_length[slot]) return 8'h00;
    return 8'(vectors[stream_base[slot] + offset]);
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      byte_window[8 * i +: 8] = stream_byte(int'(byte_slot), consumed[byte_slot] + i);
    end
  end

  // Load the blocks
  initial begin
    int offset;
    $readmemh(VECTORS, vectors);
    block_count = int'(vectors[0]);
    offset = 1;
    for (int b = 0; b < block_count; b++) begin
      slot_blocks[vectors[offset]].push_back(offset);
      offset += 5 + int'(vectors[offset + 4]) + int'(vectors[offset + 3]);
    end
    $display("dp bench: %0d models, %0d blocks from %s", MODELS, block_count, VECTORS);
  end

  // Drive the lane control
  always @(posedge clk) begin
    logic [3:0] next_cycle;
    if (!rst_n) begin
      cycle <= 4'd0;
      issue_valid <= 1'b0;
      prime_valid <= 1'b0;
      open_valid <= 1'b0;
      open_slot <= 2'd0;
      prime_code <= 32'h0;
      now = 0;
      open_hold = 0;
      blocks_done = 0;
      bytes_checked = 0;
      pop_slot_before = -1;
      back_to_back = 0;
      errors = 0;
      for (int s = 0; s < 4; s++) begin
        state[s] = IDLE;
        last_issue[s] = -100;
        consumed[s] = 0;
      end
    end else begin
      now++;
      next_cycle = cycle + 4'd1;
      cycle <= next_cycle;
      issue_valid <= 1'b0;
      prime_valid <= 1'b0;
      open_valid <= 1'b0;
      if (open_hold > 0) open_hold--;

      // Consume stream bytes
      if (byte_pop != 2'd0) begin
        consumed[byte_pop_slot] += int'(byte_pop);
        if (consumed[byte_pop_slot] > stream_length[byte_pop_slot]) begin
          $display("BENCH FAIL slot %0d consumed %0d of %0d stream bytes", byte_pop_slot, consumed[byte_pop_slot], stream_length[byte_pop_slot]);
          errors++;
        end
      end

      // Count steps that read past the pending pop of their slot
      if (byte_pop != 2'd0 && int'(byte_pop_slot) == pop_slot_before) begin
        back_to_back++;
      end
      pop_slot_before = (byte_pop != 2'd0) ? int'(byte_pop_slot) : -1;

      // Compare decoded bytes
      if (byte_valid) begin
        int s;
        s = int'(byte_out_slot);
        if (state[s] != DECODING && state[s] != DRAINING) begin
          $display("BENCH FAIL slot %0d byte %h outside a block", s, byte_data);
          errors++;
        end else if (received[s] >= block_length[s]) begin
          $display("BENCH FAIL slot %0d extra byte %h", s, byte_data);
          errors++;
        end else begin
          if (byte_data !== 8'(vectors[data_base[s] + received[s]])) begin
            $display("BENCH FAIL slot %0d byte %0d: got %h, want %h", s, received[s], byte_data, 8'(vectors[data_base[s] + received[s]]));
            errors++;
          end
          if (low_issue[s].size() == 0) begin
            $display("BENCH FAIL slot %0d byte without a low nibble", s);
            errors++;
          end else if (now - low_issue[s][0] != BYTE_CYCLE) begin
            $display("BENCH FAIL slot %0d byte in C%0d, want C%0d", s, now - low_issue[s][0], BYTE_CYCLE);
            errors++;
          end
          if (low_issue[s].size() != 0) void'(low_issue[s].pop_front());
          received[s]++;
          bytes_checked++;
        end
      end

      // Step each slot
      for (int s = 0; s < 4; s++) begin
        case (state[s])
          IDLE: begin
            if (slot_blocks[s].size() == 0) begin
              state[s] = FINISHED;
            end else if (!clear_busy && open_hold == 0 && now - last_issue[s] > 20) begin
              header[s] = slot_blocks[s].pop_front();
              counter_shift[s] <= 3'(vectors[header[s] + 1]);
              mixer_shift[s] <= 4'(vectors[header[s] + 2]);
              block_length[s] = int'(vectors[header[s] + 3]);
              stream_length[s] = int'(vectors[header[s] + 4]);
              stream_base[s] = header[s] + 5;
              data_base[s] = stream_base[s] + stream_length[s];
              consumed[s] = 0;
              issued[s] = 0;
              received[s] = 0;
              open_valid <= 1'b1;
              open_slot <= 2'(s);
              open_hold = 4;
              wait_cycles[s] = 3;
              state[s] = CLEARING;
            end
          end
          CLEARING: begin
            if (wait_cycles[s] > 0) begin
              wait_cycles[s]--;
            end else if (!clear_busy) begin
              state[s] = PRIMING;
            end
          end
          PRIMING: begin
            if (next_cycle == 4'(4 * s)) begin
              prime_valid <= 1'b1;
              prime_code <= {8'(vectors[stream_base[s]]), 8'(vectors[stream_base[s] + 1]),
                             8'(vectors[stream_base[s] + 2]), 8'(vectors[stream_base[s] + 3])};
              consumed[s] = 4;
              state[s] = DECODING;
            end
          end
          DECODING: begin
            if (next_cycle == 4'(4 * s)) begin
              issue_valid <= 1'b1;
              issued[s]++;
              last_issue[s] = now;
              if (issued[s] % 2 == 0) low_issue[s].push_back(now);
              if (issued[s] == 2 * block_length[s]) begin
                state[s] = DRAINING;
              end
            end
          end
          DRAINING: begin
            if (received[s] == block_length[s] && now - last_issue[s] > 16) begin
              if (consumed[s] != stream_length[s]) begin
                $display("BENCH FAIL slot %0d consumed %0d of %0d stream bytes at block end", s, consumed[s], stream_length[s]);
                errors++;
              end
              blocks_done++;
              $display("dp bench: block %0d of %0d done (slot %0d, %0d bytes, %0d stream bytes) at cycle %0d",
                       blocks_done, block_count, s, block_length[s], stream_length[s], now);
              state[s] = IDLE;
            end
          end
          default: begin
          end
        endcase
      end

      if (errors > 10) begin
        $display("BENCH FAIL too many errors");
        $fatal(1);
      end
      if (state[0] == FINISHED && state[1] == FINISHED && state[2] == FINISHED && state[3] == FINISHED) begin
        if (errors == 0) begin
          $display("dp bench: %0d bytes checked in %0d blocks, each byte in C%0d of its low nibble", bytes_checked, blocks_done, BYTE_CYCLE);
          $display("dp bench: %0d bit steps read past a pending pop", back_to_back);
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
      end
      if (now > WATCHDOG) begin
        $display("BENCH FAIL watchdog at cycle %0d", now);
        $fatal(1);
      end
    end
  end

  // Release reset
  initial begin
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
  end

endmodule
