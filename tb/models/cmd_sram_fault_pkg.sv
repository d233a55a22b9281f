// SRAM fault injection

package cmd_sram_fault_pkg;

  // Plant one stuck-at bit
  // A model whose hierarchical name equals fault_instance reads bit fault_bit of word fault_address
  // as fault_value. An empty name plants nothing.
  string fault_instance = "";
  int    fault_address = 0;
  int    fault_bit = 0;
  bit    fault_value = 1'b0;

endpackage
