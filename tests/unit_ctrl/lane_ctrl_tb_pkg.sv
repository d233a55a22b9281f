// Lane control testbench package

package lane_ctrl_tb_pkg;

  // Mixer shift values select the byte use of the stand-in datapath
  localparam logic [3:0] MODE_HEAVY = 4'd12;
  localparam logic [3:0] MODE_SPARSE = 4'd14;

  // Advance the per-slot step state
  function automatic logic [31:0] step_state(logic [31:0] state);
    return state * 32'd1103515245 + 32'd12345;
  endfunction

  // Return the bytes that one bit step consumes
  function automatic int step_bytes(logic [31:0] state, logic [3:0] mode);
    if (mode == MODE_HEAVY) begin
      return 2;
    end
    if (mode == MODE_SPARSE) begin
      return (state[31:27] == 5'd0) ? 1 : 0;
    end
    case (state[31:30])
      2'd3: return 2;
      2'd2: return 1;
      default: return 0;
    endcase
  endfunction

  // Start a block from its priming word
  function automatic logic [31:0] prime_state(logic [31:0] code);
    return code ^ 32'h9E3779B9;
  endfunction

  // Return the nibble that four steps leave
  function automatic logic [3:0] nibble_value(logic [31:0] state);
    return state[15:12];
  endfunction

endpackage
