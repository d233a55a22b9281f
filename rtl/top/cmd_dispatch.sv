// Input dispatcher

module cmd_dispatch #(
  parameter int LANES = 8,
  parameter int WAKE_CYCLES = 6,
  parameter int INFLIGHT_BITS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pin_rst_n,
  input  logic              scan_en,

  input  logic [63:0]       s_axis_tdata,
  input  logic              s_axis_tvalid,
  input  logic              s_axis_tlast,
  output logic              s_axis_tready,

  output logic [LANES-1:0]  feed_valid,
  input  logic [LANES-1:0]  feed_ready,
  output logic [31:0]       feed_data,
  output logic [1:0]        feed_slot,
  output logic [1:0]        feed_kind,
  output logic              feed_last,
  output logic [2:0]        feed_bytes,
  input  logic [LANES-1:0]  feed_taken,

  input  logic              mbist_pin_start,
  input  logic              mbist_busy,
  output logic              mbist_config_start,
  output logic              quiet,

  output logic              status_request,
  input  logic              status_pending,
  output logic [15:0]       drop_count
);

  localparam logic [7:0] PACKET_OPEN = 8'd1;
  localparam logic [7:0] PACKET_CHUNK = 8'd2;
  localparam logic [7:0] PACKET_CONFIG = 8'd3;

  localparam logic [1:0] FEED_CHUNK = 2'd0;
  localparam logic [1:0] FEED_OPEN = 2'd1;
  localparam logic [1:0] FEED_CONFIG = 2'd2;
  localparam logic [1:0] FEED_ABORT = 2'd3;

  localparam logic [7:0] REG_COUNTER_SHIFT = 8'h01;
  localparam logic [7:0] REG_MIXER_SHIFT = 8'h02;
  localparam logic [7:0] REG_BIST_START = 8'h10;
  localparam logic [7:0] REG_STATUS_REPORT = 8'h11;

  localparam int WAKE_BITS = $clog2(WAKE_CYCLES + 1);

  typedef enum logic [2:0] {
    HEADER,
    CHUNK,
    CONFIG,
    APPLY,
    SKIP
  } state_t;

  // Port register signals
  logic                   in_fire;
  logic                   in_packet;
  logic                   in_packet_next;
  logic                   skid_valid;
  logic                   skid_valid_next;
  logic [64:0]            skid_beat;
  logic                   beat_valid;
  logic [64:0]            beat;
  logic                   beat_load;
  logic                   beat_pop;
  logic [63:0]            beat_data;
  logic                   beat_last;
  logic [WAKE_BITS-1:0]   wake_count;
  logic                   awake;
  logic                   port_config;
  logic                   port_bist;
  logic                   port_bist_write;
  logic                   bist_packet_end;
  logic                   bist_hold;
  logic                   bist_hold_next;
  logic                   stop;
  logic                   accept_next;

  // Parser signals
  state_t                 state;
  state_t                 state_next;
  state_t                 drop_state;
  logic [7:0]             header_kind;
  logic [2:0]             header_lane;
  logic [1:0]             header_slot;
  logic [15:0]            header_length;
  logic [23:0]            header_decoded;
  logic                   config_length_ok;
  logic [2:0]             target_lane;
  logic [1:0]             target_slot;
  logic [15:0]            remaining;
  logic                   high_half;
  logic                   chunk_final;
  logic                   chunk_low_only;
  logic                   config_final;
  logic                   advance;
  logic                   drop;
  logic                   dropped;
  logic                   counter_shift_valid;
  logic [2:0]             counter_shift;
  logic                   mixer_shift_valid;
  logic [3:0]             mixer_shift;
  logic                   bist_requested;
  logic [2:0]             status_writes;
  logic                   apply_done;

  // Feed word signals
  logic                   emit;
  logic                   emit_all;
  logic [1:0]             emit_kind;
  logic [31:0]            emit_data;
  logic                   emit_last;
  logic [2:0]             emit_bytes;
  logic                   word_free;
  logic [LANES-1:0]       feed_fire;
  logic [INFLIGHT_BITS-1:0] inflight [LANES];
  logic [LANES-1:0]       station_empty;

  // Hold s_axis closed after reset
  // Lanes leave reset up to their station depth after the hub, and the port opens a few cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_count <= '0;
      awake <= 1'b0;
    end else if (!awake) begin
      wake_count <= wake_count + 1'b1;
      awake <= wake_count == WAKE_BITS'(WAKE_CYCLES - 1);
    end
  end

  // Track packet framing at the port
  assign in_fire = s_axis_tvalid & s_axis_tready;
  assign in_packet_next = in_fire ? ~s_axis_tlast : in_packet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
    end
  end

  // Find BIST_START writes at the port
  assign port_bist_write = in_fire & in_packet & port_config & (s_axis_tdata[7:0] == REG_BIST_START);
  assign bist_packet_end = in_fire & s_axis_tlast & (port_bist | port_bist_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_config <= 1'b0;
      port_bist <= 1'b0;
    end else if (in_fire) begin
      if (!in_packet) begin
        port_config <= s_axis_tdata[7:0] == PACKET_CONFIG;
      end
      port_bist <= (port_bist | port_bist_write) & ~s_axis_tlast;
    end
  end

  // Hold the port closed after a BIST_START packet until the parser is done with it
  // The start is known only once the packet is applied, and the port must not take the next packet
  // before it. The controller's busy flag takes over in the cycle after the apply.
  assign bist_hold_next = bist_packet_end | (bist_hold & ~(state == HEADER && !beat_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_hold <= 1'b0;
    end else begin
      bist_hold <= bist_hold_next;
    end
  end

  // Close the port between packets for MBIST
  assign stop = mbist_busy | mbist_pin_start | mbist_config_start | bist_hold_next;
  assign accept_next = awake & ~(stop & ~in_packet_next);

  // Register s_axis in a two-entry slice
  // The ready flop also resets from the pin, so the port refuses a beat from the first reset cycle.
  assign beat_load = ~beat_valid | beat_pop;
  assign skid_valid_next = skid_valid ? ~beat_load : (in_fire & ~beat_load);

  always_ff @(posedge clk) begin
    if (!pin_rst_n || !rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ~skid_valid_next & accept_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (beat_load) begin
        beat_valid <= skid_valid | in_fire;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      skid_beat <= {s_axis_tlast, s_axis_tdata};
    end
    if (beat_load) begin
      beat <= skid_valid ? skid_beat : {s_axis_tlast, s_axis_tdata};
    end
  end

  assign beat_data = beat[63:0];
  assign beat_last = beat[64];

  // Decode header fields
  assign header_kind = beat_data[7:0];
  assign header_lane = beat_data[12:10];
  assign header_slot = beat_data[9:8];
  assign header_length = beat_data[31:16];
  assign header_decoded = beat_data[55:32];
  assign config_length_ok = header_length[2:0] == 3'd0 && header_length[15:3] != 13'd0 && header_length[15:3] <= 13'd4;

  // Decode payload position
  // A chunk beat carries min(remaining, 8) bytes, split into a low and a high word.
  assign chunk_final = remaining <= 16'd8;
  assign chunk_low_only = remaining <= 16'd4;
  assign config_final = remaining == 16'd1;

  // Skip the rest of a dropped packet unless it ends here
  always_comb begin
    if (beat_last) begin
      drop_state = HEADER;
    end else begin
      drop_state = SKIP;
    end
  end

  // Parse packets
  always_comb begin
    state_next = state;
    beat_pop = 1'b0;
    drop = 1'b0;
    emit = 1'b0;
    emit_all = 1'b0;
    emit_kind = FEED_CHUNK;
    emit_data = beat_data[31:0];
    emit_last = 1'b0;
    emit_bytes = 3'd0;
    apply_done = 1'b0;
    status_request = 1'b0;

    case (state)
      HEADER: begin
        if (beat_valid) begin
          beat_pop = 1'b1;
          case (header_kind)
            PACKET_OPEN: begin
              if (beat_last && header_length == 16'd0 && header_decoded != 24'd0) begin
                emit = 1'b1;
                emit_kind = FEED_OPEN;
                emit_data = {8'd0, header_decoded};
              end else begin
                drop = 1'b1;
                state_next = drop_state;
              end
            end
            PACKET_CHUNK: begin
              if (header_length == 16'd0 && beat_last) begin
                emit = 1'b1;
                emit_last = 1'b1;
              end else if (header_length == 16'd0 || beat_last) begin
                emit = 1'b1;
                emit_kind = FEED_ABORT;
                drop = 1'b1;
                state_next = drop_state;
              end else begin
                state_next = CHUNK;
              end
            end
            PACKET_CONFIG: begin
              if (config_length_ok && !beat_last) begin
                state_next = CONFIG;
              end else begin
                drop = 1'b1;
                state_next = drop_state;
              end
            end
            default: begin
              drop = 1'b1;
              state_next = drop_state;
            end
          endcase
        end
      end

      CHUNK: begin
        if (beat_valid) begin
          emit = 1'b1;
          if (!high_half && beat_last != chunk_final) begin
            emit_kind = FEED_ABORT;
            drop = 1'b1;
            beat_pop = 1'b1;
            state_next = drop_state;
          end else if (!high_half) begin
            emit_last = chunk_low_only;
            emit_bytes = chunk_low_only ? remaining[2:0] : 3'd4;
            beat_pop = chunk_low_only;
            if (chunk_low_only) begin
              state_next = HEADER;
            end
          end else begin
            emit_data = beat_data[63:32];
            emit_last = chunk_final;
            emit_bytes = chunk_final ? 3'(remaining[3:0] - 4'd4) : 3'd4;
            beat_pop = 1'b1;
            if (chunk_final) begin
              state_next = HEADER;
            end
          end
        end
      end

      CONFIG: begin
        if (beat_valid) begin
          beat_pop = 1'b1;
          if (beat_last != config_final) begin
            drop = 1'b1;
            state_next = drop_state;
          end else if (beat_last) begin
            state_next = APPLY;
          end
        end
      end

      APPLY: begin
        emit_all = 1'b1;
        emit_kind = FEED_CONFIG;
        if (counter_shift_valid) begin
          emit = 1'b1;
          emit_data = {21'd0, counter_shift, REG_COUNTER_SHIFT};
        end else if (mixer_shift_valid) begin
          emit = 1'b1;
          emit_data = {20'd0, mixer_shift, REG_MIXER_SHIFT};
        end else if (status_writes != 3'd0) begin
          // Send one report per write, each once the one before has left
          status_request = !status_pending;
        end else begin
          apply_done = 1'b1;
          state_next = HEADER;
        end
      end

      SKIP: begin
        if (beat_valid) begin
          beat_pop = 1'b1;
          if (beat_last) begin
            state_next = HEADER;
          end
        end
      end

      default: begin
        state_next = HEADER;
      end
    endcase

    // Stall every action while the feed word is still pending
    if (emit && !word_free) begin
      beat_pop = 1'b0;
      drop = 1'b0;
      apply_done = 1'b0;
      state_next = state;
    end
  end

  assign advance = ~emit | word_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
    end else begin
      state <= state_next;
    end
  end

  // Track payload position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_half <= 1'b0;
    end else if (state == CHUNK && beat_valid && advance) begin
      high_half <= ~high_half & ~beat_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER && beat_valid) begin
      target_lane <= header_lane;
      target_slot <= header_slot;
      remaining <= (header_kind == PACKET_CONFIG) ? {3'd0, header_length[15:3]} : header_length;
    end else if (state == CHUNK && high_half && advance) begin
      remaining <= remaining - 16'd8;
    end else if (state == CONFIG && beat_valid) begin
      remaining <= remaining - 16'd1;
    end
  end

  // Collect configuration writes until the packet ends
  // Repeated writes to one register keep the last value, which is what applying them in order gives.
  // Every STATUS_REPORT write is counted, because each one sends a report.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_shift_valid <= 1'b0;
      mixer_shift_valid <= 1'b0;
      bist_requested <= 1'b0;
      status_writes <= 3'd0;
    end else if (state == HEADER) begin
      counter_shift_valid <= 1'b0;
      mixer_shift_valid <= 1'b0;
      bist_requested <= 1'b0;
      status_writes <= 3'd0;
    end else if (state == CONFIG && beat_valid) begin
      if (beat_data[7:0] == REG_COUNTER_SHIFT) begin
        counter_shift_valid <= 1'b1;
      end
      if (beat_data[7:0] == REG_MIXER_SHIFT) begin
        mixer_shift_valid <= 1'b1;
      end
      if (beat_data[7:0] == REG_BIST_START) begin
        bist_requested <= 1'b1;
      end
      if (beat_data[7:0] == REG_STATUS_REPORT) begin
        status_writes <= status_writes + 3'd1;
      end
    end else if (state == APPLY) begin
      if (word_free && counter_shift_valid) begin
        counter_shift_valid <= 1'b0;
      end else if (word_free) begin
        mixer_shift_valid <= 1'b0;
      end
      if (status_request) begin
        status_writes <= status_writes - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == CONFIG && beat_valid && beat_data[7:0] == REG_COUNTER_SHIFT) begin
      counter_shift <= beat_data[34:32];
    end
    if (state == CONFIG && beat_valid && beat_data[7:0] == REG_MIXER_SHIFT) begin
      mixer_shift <= beat_data[35:32];
    end
  end

  // Request MBIST
  assign mbist_config_start = apply_done & bist_requested;

  // Count dropped packets
  // Register the drop first, which keeps the counter off the feed handshake. A status request
  // comes at least two cycles after the last drop before it, so it still sees every drop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
      drop_count <= 16'd0;
    end else begin
      dropped <= drop;
      if (dropped && drop_count != 16'hffff) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // Hold the feed word until every addressed lane takes it
  // A configuration word goes to all lanes, and each lane's station takes it when it can.
  assign word_free = (feed_valid & ~feed_ready) == '0;
  assign feed_fire = feed_valid & feed_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= '0;
    end else if (word_free) begin
      if (!emit) begin
        feed_valid <= '0;
      end else if (emit_all) begin
        feed_valid <= '1;
      end else begin
        feed_valid <= LANES'(1) << (state == HEADER ? header_lane : target_lane);
      end
    end else begin
      feed_valid <= feed_valid & ~feed_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (word_free) begin
      feed_data <= emit_data;
      feed_slot <= emit_all ? 2'd0 : (state == HEADER ? header_slot : target_slot);
      feed_kind <= emit_kind;
      feed_last <= emit_last;
      feed_bytes <= emit_bytes;
    end
  end

  // Count words inside each lane's feed station
  // A lane's take returns through a register pipeline, so the count errs on the full side.
  for (genvar k = 0; k < LANES; k++) begin : g_inflight
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inflight[k] <= '0;
      end else if (feed_fire[k] && !feed_taken[k]) begin
        inflight[k] <= inflight[k] + 1'b1;
      end else if (!feed_fire[k] && feed_taken[k]) begin
        inflight[k] <= inflight[k] - 1'b1;
      end
    end

    assign station_empty[k] = inflight[k] == '0;
  end

  // Report the dispatcher idle between packets
  assign quiet = state == HEADER && !beat_valid && !in_packet && feed_valid == '0 && (&station_empty);

  // Arm the checks once a reset has been seen
  // Gate-level and random-start runs hold arbitrary state until the reset arrives, and scan shift
  // fills every flop with pattern data, so the checks stay off from scan_en until the next reset.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      checking <= 1'b0;
    end else if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // Check station counts never wrap
  for (genvar k = 0; k < LANES; k++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n && checking && !scan_en) begin
        assert (!(feed_taken[k] && !feed_fire[k] && station_empty[k]));
        assert (!(feed_fire[k] && !feed_taken[k] && (&inflight[k])));
      end
    end
  end

endmodule
