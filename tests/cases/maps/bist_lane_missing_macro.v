// Lane netlist without weight bank 2

module cmd_lane (clk);
  input clk;
  wire [7:0] counter_address;
  wire [5:0] weight_address;
  wire [127:0] counter_data;
  wire [255:0] weight_data;

  fakeram_256x128 \u_datapath.g_counter_bank[0].u_cnt.u_macro  (.clk(clk), .addr_in(counter_address), .rd_out(counter_data));
  fakeram_256x128 \u_datapath.g_counter_bank[1].u_cnt.u_macro  (.clk(clk), .addr_in(counter_address), .rd_out(counter_data));
  fakeram_256x128 \u_datapath.g_counter_bank[2].u_cnt.u_macro  (.clk(clk), .addr_in(counter_address), .rd_out(counter_data));
  fakeram7_64x256 \u_datapath.g_weight_bank[0].u_wgt.u_macro  (.clk(clk), .addr_in(weight_address), .rd_out(weight_data));
  fakeram7_64x256 \u_datapath.g_weight_bank[1].u_wgt.u_macro  (.clk(clk), .addr_in(weight_address), .rd_out(weight_data));
endmodule
