// Stretch lookup

module cmd_stretch (
  input  logic [7:0]  counter,
  output logic [11:0] logit
);

  logic [6:0]  index;
  logic [10:0] magnitude;

  // Tabulate the upper half of the stretch curve
  // stretch(255 - c) is exactly -stretch(c), so the lookup keeps the 128 positive values
  // and negates them for counters below 128.
  function automatic logic [127:0][10:0] upper_half();
    logic [127:0][10:0] table_values;
    for (int k = 0; k < 128; k++) begin
      table_values[k] = 11'(cmd_tables_pkg::stretch(8'(128 + k)));
    end
    return table_values;
  endfunction

  localparam logic [127:0][10:0] MAGNITUDE = upper_half();

  // Fold the counter onto the upper half
  assign index = counter[6:0] ^ {7{~counter[7]}};
  assign magnitude = MAGNITUDE[index];
  assign logit = counter[7] ? {1'b0, magnitude} : 12'(-{1'b0, magnitude});

endmodule
