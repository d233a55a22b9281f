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

  // Watch the chip enables in scan shift
  // The bench sets scan_shift while it holds scan_en high. Every model counts the cycles in which
  // its chip enable is high, and those that fall in scan shift, with the first such macro's name.
  bit          scan_shift;
  longint      enabled_cycles;
  longint      shift_enables;
  string       shift_first;

  // Find a pattern in a name, or return -1
  function automatic int find(input string name, input string pattern);
    for (int i = 0; i + pattern.len() <= name.len(); i++) begin
      if (name.substr(i, i + pattern.len() - 1) == pattern) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Name a macro by its lane and its wrapper path
  // A flat netlist turns the wrapper path into one escaped identifier, which %m prints with a
  // backslash and a closing space, and a netlist writer may prefix it. So only the lane's instance
  // and the path from the bank's generate scope on are compared.
  function automatic string plain_name(input string name);
    string kept;
    int lane;
    int lane_end;
    int bank;
    kept = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        kept = $sformatf("%s%c", kept, name[i]);
      end
    end
    lane = find(kept, "u_lane");
    bank = find(kept, "g_counter_bank");
    if (bank < 0) begin
      bank = find(kept, "g_weight_bank");
    end
    if (lane < 0 || bank < 0) begin
      return kept;
    end
    lane_end = lane;
    while (lane_end < kept.len() && kept[lane_end] != ".") begin
      lane_end++;
    end
    return {kept.substr(lane, lane_end - 1), ".", kept.substr(bank, kept.len() - 1)};
  endfunction

endpackage
