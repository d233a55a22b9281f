// Pipeline station

module cmd_station #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [DEPTH-1:0] stage_rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH:0]   hop_valid;
  logic [DEPTH:0]   hop_ready;
  logic [WIDTH-1:0] hop_data [DEPTH+1];

  assign hop_valid[0] = in_valid;
  assign in_ready = hop_ready[0];
  assign hop_data[0] = in_data;

  // Chain register slices
  // Slice i takes the reset of its own position, so a station leaves reset in step with its neighbours.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slice
    cmd_reg_slice #(
      .WIDTH (WIDTH)
    ) u_slice (
      .clk       (clk),
      .rst_n     (stage_rst_n[i]),
      .in_valid  (hop_valid[i]),
      .in_ready  (hop_ready[i]),
      .in_data   (hop_data[i]),
      .out_valid (hop_valid[i+1]),
      .out_ready (hop_ready[i+1]),
      .out_data  (hop_data[i+1])
    );
  end

  assign out_valid = hop_valid[DEPTH];
  assign hop_ready[DEPTH] = out_ready;
  assign out_data = hop_data[DEPTH];

endmodule
