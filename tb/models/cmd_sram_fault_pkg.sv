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

  // Name a model as the RTL's hierarchy does
  // In a flat netlist the wrapper path is one escaped identifier, which %m prints with its
  // backslash and closing space, so both are dropped before names are compared.
  function automatic string plain_name(input string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        result = $sformatf("%s%c", result, name[i]);
      end
    end
    return result;
  endfunction

endpackage
