// Lane control

module cmd_lane_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  // Feed words from the port register slice
  input  logic            feed_valid,
  input  logic [31:0]     feed_data,
  input  logic [1:0]      feed_slot,
  input  logic [1:0]      feed_kind,
  input  logic            feed_last,
  input  logic [2:0]      feed_bytes,
  output logic            feed_ready,

  // Output entries to the port register slice
  output logic            out_valid,
  output logic [7:0]      out_data,
  output logic [1:0]      out_slot,
  output logic            out_last,
  output logic            out_abort,
  input  logic            out_ready,
  input  logic            out_port_valid,

  // MBIST stop
  input  logic            bist_en,
  output logic            bist_active,

  // Datapath schedule and issue
  output logic [3:0]      cycle,
  output logic            issue_valid,
  output logic            prime_valid,
  output logic [31:0]     prime_code,

  // Block open and configuration
  output logic            open_valid,
  output logic [1:0]      open_slot,
  input  logic            clear_busy,
  output logic [3:0][2:0] counter_shift,
  output logic [3:0][3:0] mixer_shift,

  // Byte supply and decoded bytes
  input  logic [1:0]      byte_slot,
  output logic [31:0]     byte_window,
  input  logic [1:0]      byte_pop,
  input  logic [1:0]      byte_pop_slot,
  input  logic            byte_valid,
  input  logic [1:0]      byte_out_slot,
  input  logic [7:0]      byte_data
);

  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam int QUEUE_WIDTH = 38;

  typedef enum logic [2:0] {
    STOP_RUN,
    STOP_WAIT,
    STOP_ABORT,
    STOP_DRAIN,
    STOP_ACTIVE
  } stop_state_t;

  stop_state_t                 stop_state;
  logic                        stopped;
  logic                        lane_quiet;
  logic                        stop_abort;
  logic                        stop_flush;
  logic                        drained;
  logic                        feed_is_config;
  logic                        feed_fire;
  logic [QUEUE_WIDTH-1:0]      feed_word;
  logic [3:0]                  queue_write;
  logic [3:0]                  queue_full;
  logic [3:0]                  queue_read;
  logic [3:0]                  queue_valid;
  logic [3:0][QUEUE_WIDTH-1:0] queue_head;
  logic [1:0]                  next_slot;
  logic [3:0]                  period_end;
  logic [3:0]                  issue_window;
  logic [3:0]                  slot_issue;
  logic [3:0]                  slot_prime;
  logic [3:0]                  can_issue;
  logic [3:0]                  can_prime;
  logic [3:0]                  low_nibble;
  logic [3:0]                  slot_quiet;
  logic [3:0]                  slot_idle;
  logic [3:0]                  open_request;
  logic [3:0]                  open_grant;
  logic [3:0]                  clear_done;
  logic                        clear_owner_valid;
  logic [1:0]                  clear_owner;
  logic                        clear_seen;
  logic                        clear_free;
  logic [3:0]                  abort_request;
  logic [3:0]                  abort_grant;
  logic                        abort_allowed;
  logic [1:0]                  abort_slot;
  logic [3:0]                  byte_done;
  logic [3:0]                  byte_last;
  logic [3:0][1:0]             slot_pop;
  logic [3:0][31:0]            slot_window;
  logic [3:0][31:0]            slot_prime_code;
  logic                        out_room;
  logic                        out_empty;
  logic                        out_write;
  logic [11:0]                 out_write_data;
  logic                        out_read;
  logic [11:0]                 out_head;

  // Lane cycle counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 4'd0;
    end else begin
      cycle <= cycle + 4'd1;
    end
  end

  // Mark each slot's issue period
  // Slot s decides in cycle 4s-1 and issues in cycle 4s.
  assign next_slot = cycle[3:2] + 2'd1;

  for (genvar s = 0; s < 4; s++) begin : g_period
    assign period_end[s] = cycle[1:0] == 2'd3 && next_slot == 2'(s);
    assign issue_window[s] = period_end[s] || (cycle[1:0] == 2'd0 && cycle[3:2] == 2'(s));
    assign slot_issue[s] = issue_valid && cycle[3:2] == 2'(s);
    assign slot_prime[s] = prime_valid && cycle[3:2] == 2'(s);
  end

  // Stop for MBIST
  // The lane stops issuing, lets every nibble and clear finish, aborts the open
  // blocks, empties its FIFOs and drains its output before it hands over.
  assign stopped = stop_state != STOP_RUN;
  assign lane_quiet = (&slot_quiet) && !clear_owner_valid && !clear_busy;
  assign stop_abort = stop_state == STOP_WAIT && lane_quiet;
  assign stop_flush = stop_state == STOP_ABORT && (&slot_idle);
  assign drained = out_empty && !out_port_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_state <= STOP_RUN;
      bist_active <= 1'b0;
    end else begin
      case (stop_state)
        STOP_RUN: begin
          if (bist_en) begin
            stop_state <= STOP_WAIT;
          end
        end
        STOP_WAIT: begin
          if (lane_quiet) begin
            stop_state <= STOP_ABORT;
          end
        end
        STOP_ABORT: begin
          if (&slot_idle) begin
            stop_state <= STOP_DRAIN;
          end
        end
        STOP_DRAIN: begin
          if (drained && bist_en) begin
            stop_state <= STOP_ACTIVE;
            bist_active <= 1'b1;
          end else if (drained) begin
            stop_state <= STOP_RUN;
          end
        end
        STOP_ACTIVE: begin
          if (!bist_en) begin
            stop_state <= STOP_RUN;
            bist_active <= 1'b0;
          end
        end
        default: begin
          stop_state <= STOP_RUN;
          bist_active <= 1'b0;
        end
      endcase
    end
  end

  // Accept feed words
  // A configuration word enters all four queues at once. While the lane is
  // stopped every other word is accepted and dropped.
  assign feed_is_config = feed_kind == KIND_CONFIG;
  assign feed_ready = feed_is_config ? (queue_full == 4'd0) : (stopped || !queue_full[feed_slot]);
  assign feed_fire = feed_valid && feed_ready;
  assign feed_word = {feed_kind, feed_last, feed_bytes, feed_data};

  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign queue_write[s] = feed_fire && (feed_is_config || (!stopped && feed_slot == 2'(s)));
    assign slot_pop[s] = (byte_pop_slot == 2'(s)) ? byte_pop : 2'd0;
    assign byte_done[s] = byte_valid && byte_out_slot == 2'(s);
    assign clear_done[s] = clear_owner_valid && clear_owner == 2'(s) && clear_seen && !clear_busy;

    // Word queue
    cmd_slot_queue #(.WIDTH (QUEUE_WIDTH)) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (queue_write[s]),
      .write_data (feed_word),
      .read       (queue_read[s]),
      .head_valid (queue_valid[s]),
      .head_data  (queue_head[s]),
      .full       (queue_full[s])
    );

    // Packer, byte FIFO and block state
    cmd_slot_ctrl u_slot (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .head_valid    (queue_valid[s]),
      .head_kind     (queue_head[s][37:36]),
      .head_last     (queue_head[s][35]),
      .head_bytes    (queue_head[s][34:32]),
      .head_data     (queue_head[s][31:0]),
      .head_read     (queue_read[s]),
      .stopped       (stopped),
      .issue_window  (issue_window[s]),
      .period_end    (period_end[s]),
      .clear_done    (clear_done[s]),
      .stop_abort    (stop_abort),
      .stop_flush    (stop_flush),
      .open_request  (open_request[s]),
      .open_grant    (open_grant[s]),
      .can_issue     (can_issue[s]),
      .can_prime     (can_prime[s]),
      .low_nibble    (low_nibble[s]),
      .issue         (slot_issue[s]),
      .prime         (slot_prime[s]),
      .quiet         (slot_quiet[s]),
      .abort_request (abort_request[s]),
      .abort_grant   (abort_grant[s]),
      .byte_done     (byte_done[s]),
      .byte_last     (byte_last[s]),
      .pop           (slot_pop[s]),
      .window        (slot_window[s]),
      .prime_code    (slot_prime_code[s]),
      .counter_shift (counter_shift[s]),
      .mixer_shift   (mixer_shift[s]),
      .idle          (slot_idle[s])
    );
  end

  // Grant one block open at a time, lowest slot first
  assign clear_free = !clear_owner_valid && !clear_busy;

  always_comb begin
    open_grant = 4'd0;
    for (int s = 3; s >= 0; s--) begin
      if (open_request[s] && clear_free) begin
        open_grant = 4'd1 << s;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= open_grant != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (open_grant != 4'd0) begin
      open_slot <= {open_grant[3] || open_grant[2], open_grant[3] || open_grant[1]};
    end
  end

  // Follow the clear engine
  // The engine counts as busy from the grant until its busy flag has been seen
  // high and has fallen again, so a flag raised late is not mistaken for done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_owner_valid <= 1'b0;
      clear_seen <= 1'b0;
    end else if (open_grant != 4'd0) begin
      clear_owner_valid <= 1'b1;
      clear_seen <= 1'b0;
    end else if (clear_owner_valid && clear_busy) begin
      clear_seen <= 1'b1;
    end else if (clear_owner_valid && clear_seen) begin
      clear_owner_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (open_grant != 4'd0) begin
      clear_owner <= {open_grant[3] || open_grant[2], open_grant[3] || open_grant[1]};
    end
  end

  // Issue rule
  cmd_issue u_issue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cycle       (cycle),
    .stopped     (stopped),
    .can_issue   (can_issue),
    .can_prime   (can_prime),
    .low_nibble  (low_nibble),
    .out_room    (out_room),
    .issue_valid (issue_valid),
    .prime_valid (prime_valid)
  );

  // Supply bytes and the priming word
  assign byte_window = slot_window[byte_slot];
  assign prime_code = slot_prime_code[cycle[3:2]];

  // Grant one abort entry at a time
  // Abort entries are written only in cycles 1 and 2 of each issue period, so
  // that the free entry seen by an issue decision is still free when it issues.
  assign abort_allowed = (cycle[1:0] == 2'd1 || cycle[1:0] == 2'd2) && !byte_valid && out_room;

  always_comb begin
    abort_grant = 4'd0;
    for (int s = 3; s >= 0; s--) begin
      if (abort_request[s] && abort_allowed) begin
        abort_grant = 4'd1 << s;
      end
    end
  end

  assign abort_slot = {abort_grant[3] || abort_grant[2], abort_grant[3] || abort_grant[1]};

  // Output FIFO
  assign out_write = byte_valid || abort_grant != 4'd0;
  assign out_write_data = byte_valid ? {byte_out_slot, byte_data, byte_last[byte_out_slot], 1'b0}
                                     : {abort_slot, 8'd0, 1'b1, 1'b1};
  assign out_read = out_valid && out_ready;

  cmd_out_fifo #(
    .WIDTH (12)
  ) u_out_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .reserve        (issue_valid && low_nibble[cycle[3:2]]),
    .write          (out_write),
    .write_reserved (byte_valid),
    .write_data     (out_write_data),
    .read           (out_read),
    .head_valid     (out_valid),
    .head_data      (out_head),
    .room           (out_room),
    .empty          (out_empty)
  );

  assign {out_slot, out_data, out_last, out_abort} = out_head;

  // Check that the datapath sees no request while the collars own the macros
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
      assert (!(bist_active && (issue_valid || prime_valid || open_valid)));
      assert (!(open_grant != 4'd0 && clear_owner_valid));
    end
  end

endmodule
