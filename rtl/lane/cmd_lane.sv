// Lane partition

module cmd_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        feed_valid,
  input  logic [31:0] feed_data,
  input  logic [1:0]  feed_slot,
  input  logic [1:0]  feed_kind,
  input  logic        feed_last,
  input  logic [2:0]  feed_bytes,
  output logic        feed_ready,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic [1:0]  out_slot,
  output logic        out_last,
  output logic        out_abort,
  input  logic        out_ready,
  input  logic        bist_en,
  input  logic        bist_cmd_valid,
  input  logic        bist_cmd_we,
  input  logic [7:0]  bist_cmd_addr,
  input  logic        bist_cmd_data,
  input  logic        bist_cmd_bg,
  input  logic        bist_cmd_clr,
  input  logic [2:0]  bist_res_sel,
  output logic        bist_ready,
  output logic [8:0]  bist_res,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic            lane_rst_n;
  logic            word_valid;
  logic [39:0]     word_data;
  logic            word_ready;
  logic            entry_valid;
  logic [11:0]     entry_data;
  logic            entry_ready;
  logic [7:0]      entry_byte;
  logic [1:0]      entry_slot;
  logic            entry_last;
  logic            entry_abort;
  logic            bist_en_q;
  logic            bist_cmd_valid_q;
  logic            bist_cmd_we_q;
  logic [7:0]      bist_cmd_addr_q;
  logic            bist_cmd_data_q;
  logic            bist_cmd_bg_q;
  logic            bist_cmd_clr_q;
  logic [2:0]      bist_res_sel_q;
  logic            bist_active;
  logic [8:0]      datapath_bist_res;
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

  // Register the reset at the boundary
  // Every control flop of the lane resets from this register, one cycle after
  // the port, so the port sees one flop and the tree has a whole cycle.
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // Feed port register
  cmd_reg_slice #(
    .WIDTH (40)
  ) u_feed_slice (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .in_valid  (feed_valid),
    .in_ready  (feed_ready),
    .in_data   ({feed_data, feed_slot, feed_kind, feed_last, feed_bytes}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  (word_data)
  );

  // Output port register
  assign entry_data = {entry_slot, entry_byte, entry_last, entry_abort};

  cmd_reg_slice #(
    .WIDTH      (12),
    .RESET_DATA (1'b1)
  ) u_out_slice (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .in_valid  (entry_valid),
    .in_ready  (entry_ready),
    .in_data   (entry_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_slot, out_data, out_last, out_abort})
  );

  // BIST port registers
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      bist_en_q <= 1'b0;
      bist_cmd_valid_q <= 1'b0;
      bist_ready <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_cmd_valid_q <= bist_cmd_valid;
      bist_ready <= bist_active;
    end
  end

  always_ff @(posedge clk) begin
    bist_cmd_we_q <= bist_cmd_we;
    bist_cmd_addr_q <= bist_cmd_addr;
    bist_cmd_data_q <= bist_cmd_data;
    bist_cmd_bg_q <= bist_cmd_bg;
    bist_cmd_clr_q <= bist_cmd_clr;
    bist_res_sel_q <= bist_res_sel;
    bist_res <= datapath_bist_res;
  end

  // Tie the scan outputs until the flow stitches the chains
  assign scan_out = 4'd0;

  // Lane control
  cmd_lane_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .feed_valid     (word_valid),
    .feed_data      (word_data[39:8]),
    .feed_slot      (word_data[7:6]),
    .feed_kind      (word_data[5:4]),
    .feed_last      (word_data[3]),
    .feed_bytes     (word_data[2:0]),
    .feed_ready     (word_ready),
    .out_valid      (entry_valid),
    .out_data       (entry_byte),
    .out_slot       (entry_slot),
    .out_last       (entry_last),
    .out_abort      (entry_abort),
    .out_ready      (entry_ready),
    .out_port_valid (out_valid),
    .bist_en        (bist_en_q),
    .bist_active    (bist_active),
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
    .byte_data      (byte_data)
  );

  // Lane datapath
  cmd_lane_datapath u_datapath (
    .clk            (clk),
    .rst_n          (lane_rst_n),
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
    .bist_active    (bist_active),
    .bist_cmd_valid (bist_cmd_valid_q),
    .bist_cmd_we    (bist_cmd_we_q),
    .bist_cmd_addr  (bist_cmd_addr_q),
    .bist_cmd_data  (bist_cmd_data_q),
    .bist_cmd_bg    (bist_cmd_bg_q),
    .bist_cmd_clr   (bist_cmd_clr_q),
    .bist_res_sel   (bist_res_sel_q),
    .bist_res       (datapath_bist_res)
  );

endmodule
