// MBIST lane model

module mbist_lane_model #(
  parameter int STAGES = 3,
  parameter int READY_DELAY = 20
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_en,
  input  logic       cmd_valid,
  input  logic       cmd_we,
  input  logic [7:0] cmd_addr,
  input  logic       cmd_data,
  input  logic       cmd_bg,
  input  logic       cmd_clr,
  input  logic [2:0] res_sel,
  output logic       bist_ready,
  output logic [8:0] bist_res,
  output logic       protocol_error
);

  localparam int DOWN_BITS = 17;
  localparam int UP_BITS = 10;

  logic [DOWN_BITS-1:0] down [STAGES + 1];
  logic [UP_BITS-1:0]   up [STAGES + 1];
  logic                 lane_bist_en;
  logic                 lane_valid;
  logic                 lane_we;
  logic [7:0]           lane_addr;
  logic                 lane_data;
  logic                 lane_bg;
  logic                 lane_clr;
  logic [2:0]           lane_res_sel;
  logic                 lane_ready;
  int                   ready_count;
  logic [5:0]           fail;
  logic [7:0]           fail_addr [6];
  logic [8:0]           result;

  // Carry requests through the stations and the lane port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i <= STAGES; i++) begin
        down[i] <= '0;
        up[i] <= '0;
      end
    end else begin
      down[0] <= {bist_en, cmd_valid, cmd_we, cmd_addr, cmd_data, cmd_bg, cmd_clr, res_sel};
      up[0] <= {lane_ready, result};
      for (int i = 1; i <= STAGES; i++) begin
        down[i] <= down[i - 1];
        up[i] <= up[i - 1];
      end
    end
  end

  assign {lane_bist_en, lane_valid, lane_we, lane_addr, lane_data, lane_bg, lane_clr, lane_res_sel} = down[STAGES];
  assign {bist_ready, bist_res} = up[STAGES];

  // Hand over the SRAMs some time after bist_en arrives
  always_ff @(posedge clk) begin
    if (!rst_n || !lane_bist_en) begin
      ready_count <= 0;
      lane_ready <= 1'b0;
    end else if (ready_count < READY_DELAY) begin
      ready_count <= ready_count + 1;
    end else begin
      lane_ready <= 1'b1;
    end
  end

  // Flag a command before the handover
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_error <= 1'b0;
    end else if ((lane_valid || lane_clr) && !lane_ready) begin
      protocol_error <= 1'b1;
    end
  end

  // Counter and weight banks
  cmd_sram_256x128 u_cnt0 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .func_ce (1'b0), .func_we (1'b0), .func_addr (8'd0),
    .func_wdata ('0), .rdata (), .bist_en (lane_bist_en), .bist_cmd_valid (lane_valid), .bist_cmd_we (lane_we),
    .bist_cmd_addr (lane_addr), .bist_cmd_data (lane_data), .bist_cmd_bg (lane_bg), .bist_cmd_clr (lane_clr),
    .bist_fail (fail[0]), .bist_fail_addr (fail_addr[0])
  );

  cmd_sram_256x128 u_cnt1 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .func_ce (1'b0), .func_we (1'b0), .func_addr (8'd0),
    .func_wdata ('0), .rdata (), .bist_en (lane_bist_en), .bist_cmd_valid (lane_valid), .bist_cmd_we (lane_we),
    .bist_cmd_addr (lane_addr), .bist_cmd_data (lane_data), .bist_cmd_bg (lane_bg), .bist_cmd_clr (lane_clr),
    .bist_fail (fail[1]), .bist_fail_addr (fail_addr[1])
  );

  cmd_sram_256x128 u_cnt2 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .func_ce (1'b0), .func_we (1'b0), .func_addr (8'd0),
    .func_wdata ('0), .rdata (), .bist_en (lane_bist_en), .bist_cmd_valid (lane_valid), .bist_cmd_we (lane_we),
    .bist_cmd_addr (lane_addr), .bist_cmd_data (lane_data), .bist_cmd_bg (lane_bg), .bist_cmd_clr (lane_clr),
    .bist_fail (fail[2]), .bist_fail_addr (fail_addr[2])
  );

  cmd_sram_64x256 u_wgt0 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .func_ce (1'b0), .func_we (1'b0), .func_addr (6'd0),
    .func_wdata ('0), .rdata (), .bist_en (lane_bist_en), .bist_cmd_valid (lane_valid), .bist_cmd_we (lane_we),
    .bist_cmd_addr (lane_addr), .bist_cmd_data (lane_data), .bist_cmd_bg (lane_bg), .bist_cmd_clr (lane_clr),
    .bist_fail (fail[3]), .bist_fail_addr (fail_addr[3])
  );

  cmd_sram_64x256 u_wgt1 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .func_ce (1'b0), .func_we (1'b0), .func_addr (6'd0),
    .func_wdata ('0), .rdata (), .bist_en (lane_bist_en), .bist_cmd_valid (lane_valid), .bist_cmd_we (lane_we),
    .bist_cmd_addr (lane_addr), .bist_cmd_data (lane_data), .bist_cmd_bg (lane_bg), .bist_cmd_clr (lane_clr),
    .bist_fail (fail[4]), .bist_fail_addr (fail_addr[4])
  );

  cmd_sram_64x256 u_wgt2 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .func_ce (1'b0), .func_we (1'b0), .func_addr (6'd0),
    .func_wdata ('0), .rdata (), .bist_en (lane_bist_en), .bist_cmd_valid (lane_valid), .bist_cmd_we (lane_we),
    .bist_cmd_addr (lane_addr), .bist_cmd_data (lane_data), .bist_cmd_bg (lane_bg), .bist_cmd_clr (lane_clr),
    .bist_fail (fail[5]), .bist_fail_addr (fail_addr[5])
  );

  // Select the result
  always_comb begin
    if (lane_res_sel < 3'd6) begin
      result = {fail[lane_res_sel], fail_addr[lane_res_sel]};
    end else if (lane_res_sel == 3'd6) begin
      result = {|fail, 8'd0};
    end else begin
      result = 9'd0;
    end
  end

endmodule
