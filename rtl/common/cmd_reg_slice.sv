// Two-entry register slice

module cmd_reg_slice #(
  parameter int WIDTH = 32,
  parameter bit RESET_DATA = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             in_fire;
  logic             out_load;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             skid_valid_next;

  // Decode handshakes
  // The output register loads whenever it is empty or drains in this cycle.
  assign in_fire = in_valid & in_ready;
  assign out_load = ~out_valid | out_ready;

  // Hold a word in the skid entry while the output stalls
  assign skid_valid_next = skid_valid ? ~out_load : (in_fire & ~out_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
      if (out_load) begin
        out_valid <= skid_valid | in_fire;
      end
    end
  end

  // Move data
  always_ff @(posedge clk) begin
    if (in_ready) begin
      skid_data <= in_data;
    end
  end

  // Load the output only with a word
  // Side-band bits of a port slice are reset, so an idle port shows no unknown value.
  always_ff @(posedge clk) begin
    if (RESET_DATA && !rst_n) begin
      out_data <= '0;
    end else if (out_load && (skid_valid || in_fire)) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

endmodule
