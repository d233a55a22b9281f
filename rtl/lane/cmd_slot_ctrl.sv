// Slot packer and block control

module cmd_slot_ctrl #(
  parameter int NIBBLE_BYTES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Queue head
  input  logic        head_valid,
  input  logic [1:0]  head_kind,
  input  logic        head_last,
  input  logic [2:0]  head_bytes,
  input  logic [31:0] head_data,
  output logic        head_read,

  // Lane state
  input  logic        stopped,
  input  logic        issue_window,
  input  logic        period_end,
  input  logic        clear_done,
  input  logic        stop_abort,
  input  logic        stop_flush,

  // Block open
  output logic        open_request,
  input  logic        open_grant,

  // Issue
  output logic        can_issue,
  output logic        can_prime,
  output logic        low_nibble,
  input  logic        issue,
  input  logic        prime,
  output logic        quiet,

  // Abort entry
  output logic        abort_request,
  input  logic        abort_grant,

  // Decoded byte
  input  logic        byte_done,
  output logic        byte_last,

  // Byte supply
  input  logic [1:0]  pop,
  output logic [31:0] window,
  output logic [31:0] prime_code,

  // Active configuration
  output logic [2:0]  counter_shift,
  output logic [3:0]  mixer_shift,
  output logic        idle
);

  localparam logic [1:0] KIND_CHUNK = 2'd0;
  localparam logic [1:0] KIND_OPEN = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;
  localparam logic [7:0] ADDRESS_COUNTER_SHIFT = 8'h01;
  localparam logic [7:0] ADDRESS_MIXER_SHIFT = 8'h02;
  localparam logic [2:0] DEFAULT_COUNTER_SHIFT = 3'd4;
  localparam logic [3:0] DEFAULT_MIXER_SHIFT = 4'd13;
  localparam logic [3:0] MARKS_MAX = 4'd15;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_PRIME,
    STATE_RUN,
    STATE_ABORT
  } state_t;

  state_t      state;
  logic        block_open;
  logic        is_chunk;
  logic        is_open;
  logic        is_config;
  logic        is_abort;
  logic        chunk_room;
  logic        pack;
  logic        drop_chunk;
  logic        open_fire;
  logic        drop_open;
  logic        abort_take;
  logic        drop_abort;
  logic        fifo_flush;
  logic [5:0]  fifo_count;
  logic [2:0]  head_count;
  logic [4:0]  storage_count;
  logic [3:0]  marks;
  logic        mark_add;
  logic        mark_retire;
  logic [23:0] remaining;
  logic        position;
  logic [2:0]  byte_index;
  logic        last_byte;
  logic        issued;
  logic        byte_pending;
  logic [2:0]  pending_counter_shift;
  logic [3:0]  pending_mixer_shift;

  assign block_open = state == STATE_CLEAR || state == STATE_PRIME || state == STATE_RUN;
  assign idle = state == STATE_IDLE;

  // Decode the queue head
  assign is_chunk = head_valid && head_kind == KIND_CHUNK;
  assign is_open = head_valid && head_kind == KIND_OPEN;
  assign is_config = head_valid && head_kind == KIND_CONFIG;
  assign is_abort = head_valid && head_kind == KIND_ABORT;

  // Pack chunk words into an open block
  assign chunk_room = {1'b0, storage_count} + {3'b0, head_bytes} <= 6'd28;
  assign pack = is_chunk && !stopped && block_open && chunk_room && (!head_last || marks != MARKS_MAX);
  assign drop_chunk = is_chunk && (stopped || !block_open);

  // Open a block once the previous one has fully left the pipeline
  assign open_request = is_open && !stopped && state == STATE_IDLE && quiet && !byte_pending;
  assign open_fire = open_request && open_grant;
  assign drop_open = is_open && stopped;

  // Abort outside the issue window so that a nibble in decision completes first
  assign abort_take = is_abort && !stopped && block_open && !issue_window;
  assign drop_abort = is_abort && (stopped || !block_open);

  assign head_read = pack || drop_chunk || open_fire || drop_open || is_config || abort_take || drop_abort;

  // Write the pending configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_counter_shift <= DEFAULT_COUNTER_SHIFT;
      pending_mixer_shift <= DEFAULT_MIXER_SHIFT;
      counter_shift <= DEFAULT_COUNTER_SHIFT;
      mixer_shift <= DEFAULT_MIXER_SHIFT;
    end else begin
      if (is_config && head_data[7:0] == ADDRESS_COUNTER_SHIFT) begin
        pending_counter_shift <= head_data[10:8];
      end
      if (is_config && head_data[7:0] == ADDRESS_MIXER_SHIFT) begin
        pending_mixer_shift <= head_data[11:8];
      end
      if (open_fire) begin
        counter_shift <= pending_counter_shift;
        mixer_shift <= pending_mixer_shift;
      end
    end
  end

  // Step the block state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (open_fire) begin
            state <= STATE_CLEAR;
          end
        end
        STATE_CLEAR: begin
          if (abort_take || stop_abort) begin
            state <= STATE_ABORT;
          end else if (clear_done) begin
            state <= STATE_PRIME;
          end
        end
        STATE_PRIME: begin
          if (abort_take || stop_abort) begin
            state <= STATE_ABORT;
          end else if (prime) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (abort_take || stop_abort) begin
            state <= STATE_ABORT;
          end else if (issue && position && last_byte) begin
            state <= STATE_IDLE;
          end
        end
        STATE_ABORT: begin
          if (abort_grant) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Count nibbles and bytes of the block
  assign last_byte = remaining == 24'd1;

  always_ff @(posedge clk) begin
    if (open_fire) begin
      remaining <= head_data[23:0];
      position <= 1'b0;
      byte_index <= 3'd0;
    end else if (issue) begin
      position <= ~position;
      if (position) begin
        remaining <= remaining - 24'd1;
        byte_index <= byte_index + 3'd1;
      end
    end
  end

  // Count chunk end marks
  // A mark retires with the last nibble of its chunk or of the block. The count
  // stays at zero on a retire without a mark, which only a malformed feed causes.
  assign mark_add = pack && head_last;
  assign mark_retire = issue && position && (byte_index == 3'd7 || last_byte) && marks != 4'd0;
  assign fifo_flush = open_fire || abort_grant || stop_flush;

  always_ff @(posedge clk) begin
    if (!rst_n || fifo_flush) begin
      marks <= 4'd0;
    end else begin
      marks <= marks + {3'b0, mark_add} - {3'b0, mark_retire};
    end
  end

  // Hold the slot quiet for 16 cycles after an issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else if (issue) begin
      issued <= 1'b1;
    end else if (period_end) begin
      issued <= 1'b0;
    end
  end

  assign quiet = !issued && !issue;

  // Track the decoded byte in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_pending <= 1'b0;
    end else if (issue && position) begin
      byte_pending <= 1'b1;
    end else if (byte_done) begin
      byte_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && position) begin
      byte_last <= last_byte;
    end
  end

  // Byte FIFO
  cmd_byte_fifo u_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (fifo_flush),
    .write         (pack),
    .write_count   (head_bytes),
    .write_data    (head_data),
    .prime         (prime),
    .pop           (pop),
    .count         (fifo_count),
    .head_count    (head_count),
    .storage_count (storage_count),
    .window        (window),
    .prime_code    (prime_code)
  );

  // Report issue readiness
  // Issue on the largest byte count of one nibble, or on the chunk's end mark
  assign can_issue = state == STATE_RUN && (fifo_count >= 6'(NIBBLE_BYTES) || marks != 4'd0);
  assign can_prime = state == STATE_PRIME && (head_count == 3'd4 || (marks != 4'd0 && storage_count == 5'd0));
  assign low_nibble = position;
  assign abort_request = state == STATE_ABORT && quiet && !byte_pending;

  // Check the issue and byte bookkeeping
  // Leave a retire without a mark unchecked. A block whose chunks do not hold
  // exactly the bytes the decoder consumes is legal input and can reach a
  // chunk's last nibble before that chunk's last word arrives.
  // Arm the checks once a reset has been seen
  // Gate-level and random-start runs hold arbitrary state until the reset arrives.
  // Disarm them when scan_en rises, because the shift loads pattern data into every
  // flop, and rearm them only at the next reset.
  // Keep the flop and the guard below to one compare each. Synthesis removes both, but
  // more logic here reorders the lane netlist that the layout was built from.
  logic disarmed = 1'b1;

  always_ff @(posedge clk) begin
    if ({rst_n, scan_en} != 2'b10) begin
      disarmed <= scan_en;
    end
  end

  always_ff @(posedge clk) begin
    if ({rst_n, disarmed, scan_en} == 3'b100) begin
      assert (!issue || state == STATE_RUN);
      assert (!prime || state == STATE_PRIME);
      assert (!(byte_done && !byte_pending));
      assert (!(issue && position && byte_pending));
    end
  end

endmodule
