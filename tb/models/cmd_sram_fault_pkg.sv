// SRAM fault injection

package cmd_sram_fault_pkg;

  localparam int MAX_FAULTS = 4;

  // Plant stuck-at bits
  // A model whose hierarchical name equals fault_instance[i] reads bit fault_bit[i] of word
  // fault_address[i] as fault_value[i]. An empty name plants nothing.
  string fault_instance [MAX_FAULTS];
  int    fault_address [MAX_FAULTS];
  int    fault_bit [MAX_FAULTS];
  bit    fault_value [MAX_FAULTS];

endpackage
