// Plain register pipeline

module cmd_register_pipe #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic                     clk,
  input  logic [DEPTH-1:0]         stage_rst_n,
  input  logic [CONTROL_WIDTH-1:0] in_control,
  input  logic [DATA_WIDTH-1:0]    in_data,
  output logic [CONTROL_WIDTH-1:0] out_control,
  output logic [DATA_WIDTH-1:0]    out_data
);

  wire [CONTROL_WIDTH-1:0] link_control [DEPTH+1];
  wire [DATA_WIDTH-1:0]    link_data [DEPTH+1];

  assign link_control[0] = in_control;
  assign link_data[0] = in_data;

  // Register each stage
  // Keep every lane's copy: pipelines of equal depth carry equal bits, and merging them would
  // join stations that sit in different channels.
  for (genvar i = 0; i < DEPTH; i++) begin : g_stage
    logic [CONTROL_WIDTH-1:0] control_q;
    logic [DATA_WIDTH-1:0]    data_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!stage_rst_n[i]) begin
        control_q <= '0;
      end else begin
        control_q <= link_control[i];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      data_q <= link_data[i];
    end

    assign link_control[i+1] = control_q;
    assign link_data[i+1] = data_q;
  end

  assign out_control = link_control[DEPTH];
  assign out_data = link_data[DEPTH];

endmodule
