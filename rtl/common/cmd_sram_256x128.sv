// Counter bank SRAM wrapper

module cmd_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         func_ce,
  input  logic         func_we,
  input  logic [7:0]   func_addr,
  input  logic [127:0] func_wdata,
  output logic [127:0] rdata,
  input  logic         bist_en,
  input  logic         bist_cmd_valid,
  input  logic         bist_cmd_we,
  input  logic [7:0]   bist_cmd_addr,
  input  logic         bist_cmd_data,
  input  logic         bist_cmd_bg,
  input  logic         bist_cmd_clr,
  output logic         bist_fail,
  output logic [7:0]   bist_fail_addr
);

  logic         collar_ce;
  logic         collar_we;
  logic [7:0]   collar_addr;
  logic [127:0] collar_wdata;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic         chip_enable;

  // BIST collar
  cmd_sram_collar #(
    .WIDTH     (128),
    .ADDR_BITS (8)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_en        (bist_en),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_we    (bist_cmd_we),
    .bist_cmd_addr  (bist_cmd_addr),
    .bist_cmd_data  (bist_cmd_data),
    .bist_cmd_bg    (bist_cmd_bg),
    .bist_cmd_clr   (bist_cmd_clr),
    .request_ce     (collar_ce),
    .request_we     (collar_we),
    .request_addr   (collar_addr),
    .request_wdata  (collar_wdata),
    .read_data      (rdata),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // Register macro inputs
  // The BIST select sits ahead of these registers, so the macro pins see flops only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= 1'b0;
    end else begin
      macro_ce <= bist_en ? collar_ce : func_ce;
    end
  end

  always_ff @(posedge clk) begin
    macro_we <= bist_en ? collar_we : func_we;
    macro_addr <= bist_en ? collar_addr : func_addr;
    macro_wdata <= bist_en ? collar_wdata : func_wdata;
  end

  // Block the chip enable in scan shift
  assign chip_enable = macro_ce & ~scan_en;

  // SRAM macro
  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
