// SDF annotation of the netlists

`timescale 1ns / 1ps

module bist_gatesim_sdf;

  string sdf_file;

  // Annotate before the first clock edge
  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("[0] ERROR: give +sdf=FILE");
      $finish;
    end
    $display("[0] annotate %s", sdf_file);
    $sdf_annotate(sdf_file, bist_gatesim_tb.dut);
    $display("[0] annotation read");
  end

endmodule
