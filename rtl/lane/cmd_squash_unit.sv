// Squash unit

module cmd_squash_unit
  import cmd_pkg::*;
(
  input  logic [SUM_BITS-1:0] sum,
  output logic [11:0]         probability
);

  logic signed [SUM_BITS-11:0] scaled;
  logic                        above;
  logic                        below;
  logic [11:0]                 offset;
  logic [4:0]                  index;
  logic [6:0]                  fraction;
  logic [11:0]                 low;
  logic [8:0]                  rise;
  logic [15:0]                 interpolated;

  // Tabulate each segment's start and rise
  // The steepest segment rises by 502, so the rise fits in nine bits.
  function automatic logic [31:0][11:0] segment_low();
    logic [31:0][11:0] table_values;
    for (int k = 0; k < 32; k++) begin
      table_values[k] = cmd_tables_pkg::squash_point(6'(k));
    end
    return table_values;
  endfunction

  function automatic logic [31:0][8:0] segment_rise();
    logic [31:0][8:0] table_values;
    for (int k = 0; k < 32; k++) begin
      table_values[k] = 9'(cmd_tables_pkg::squash_point(6'(k + 1)) - cmd_tables_pkg::squash_point(6'(k)));
    end
    return table_values;
  endfunction

  localparam logic [31:0][11:0] LOW = segment_low();
  localparam logic [31:0][8:0] RISE = segment_rise();

  // Scale and clamp the logit
  // The offset of the clamped logit by 2048 runs from 1 to 4095 and splits into segment and fraction.
  assign scaled = $signed(sum[SUM_BITS-1:10]);
  assign above = scaled > $signed(16'sd2047);
  assign below = scaled < $signed(-16'sd2047);
  assign offset = above ? 12'd4095 : below ? 12'd1 : 12'(scaled + 16'sd2048);
  assign index = offset[11:7];
  assign fraction = offset[6:0];

  // Interpolate within the segment
  // The table rises monotonically within 1 to 4095, so the interpolated value needs no clamp.
  assign low = LOW[index];
  assign rise = RISE[index];
  assign interpolated = rise * fraction;
  assign probability = low + 12'(interpolated[15:7]);

endmodule
