// Behavioural stand-in for the lane datapath (unit bench of the lane control only)

module cmd_lane_datapath
  import lane_ctrl_tb_pkg::*;
#(
  parameter int CLEAR_CYCLES = 256,
  parameter int BYTE_DELAY = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      cycle,
  input  logic            issue_valid,
  input  logic            prime_valid,
  input  logic [31:0]     prime_code,
  input  logic            open_valid,
  input  logic [1:0]      open_slot,
  output logic            clear_busy,
  input  logic [3:0][2:0] counter_shift,
  input  logic [3:0][3:0] mixer_shift,
  output logic [1:0]      byte_slot,
  input  logic [31:0]     byte_window,
  output logic [1:0]      byte_pop,
  output logic [1:0]      byte_pop_slot,
  output logic            byte_valid,
  output logic [1:0]      byte_out_slot,
  output logic [7:0]      byte_data,
  input  logic            bist_active,
  input  logic            bist_cmd_valid,
  input  logic            bist_cmd_we,
  input  logic [7:0]      bist_cmd_addr,
  input  logic            bist_cmd_data,
  input  logic            bist_cmd_bg,
  input  logic            bist_cmd_clr,
  input  logic [2:0]      bist_res_sel,
  output logic [8:0]      bist_res
);

  longint      now;
  longint      issue_time [4];
  longint      out_time [4];
  logic [31:0] code [4];
  logic [31:0] state [4];
  logic        primed [4];
  logic        high_done [4];
  logic [3:0]  high_nibble [4];
  logic [7:0]  out_byte [4];
  logic        step_active;
  int          step_slot;
  int          step_index;
  logic [31:0] step_next;
  int          step_count;
  int          pending_pop;
  int          clear_left;
  int          clear_slot;

  int          byte_delay = BYTE_DELAY;

  assign bist_res = 9'd0;

  initial begin
    void'($value$plusargs("byte_delay=%d", byte_delay));
  end

  // Find the slot whose bit step runs in this cycle
  always_comb begin
    step_slot = ((int'(cycle) - 7) & 15) >> 2;
    step_index = (int'(cycle) - 7) & 3;
    step_active = rst_n && issue_time[step_slot] == now - 7 - step_index;
    step_next = step_state(state[step_slot]);
    step_count = step_active ? step_bytes(step_next, mixer_shift[step_slot]) : 0;
    byte_slot = 2'(step_slot);
    pending_pop = (byte_pop_slot == byte_slot) ? int'(byte_pop) : 0;
  end

  // Report the consumed bytes a cycle after the step
  always @(posedge clk) begin
    if (!rst_n) begin
      byte_pop <= 2'd0;
    end else begin
      byte_pop <= 2'(step_count);
    end
    byte_pop_slot <= byte_slot;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      now <= 0;
      clear_busy <= 1'b0;
      clear_left = 0;
      byte_valid <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        issue_time[s] = -100;
        out_time[s] = -100;
        primed[s] = 1'b0;
      end
    end else begin
      now <= now + 1;

      // Contract checks
      if ((issue_valid || prime_valid) && (cycle[1:0] != 2'd0))
        $error("stand-in: issue outside an issue cycle");
      if (open_valid && clear_left != 0)
        $error("stand-in: open while the clear engine is busy");
      if (open_valid && now - issue_time[open_slot] < 16)
        $error("stand-in: open of slot %0d %0d cycles after its last issue", open_slot, now - issue_time[open_slot]);
      if ((issue_valid || prime_valid) && clear_left != 0 && clear_slot == int'(cycle[3:2]))
        $error("stand-in: issue for slot %0d during its clear", cycle[3:2]);
      if (issue_valid && !primed[cycle[3:2]])
        $error("stand-in: nibble issue before priming on slot %0d", cycle[3:2]);
      if (bist_active && (issue_valid || prime_valid || open_valid || clear_left != 0))
        $error("stand-in: datapath request while the collars own the macros");
      for (int s = 0; s < 4; s++) begin
        if (bist_active && (now - issue_time[s] < 16 || out_time[s] >= now))
          $error("stand-in: MBIST handover with slot %0d in flight", s);
      end

      // Clear engine
      if (open_valid) begin
        clear_left = CLEAR_CYCLES;
        clear_slot = open_slot;
        primed[open_slot] = 1'b0;
        high_done[open_slot] = 1'b0;
      end else if (clear_left != 0) begin
        clear_left = clear_left - 1;
      end
      clear_busy <= clear_left != 0;

      // Priming and issue
      if (prime_valid) begin
        code[cycle[3:2]] = prime_code;
        state[cycle[3:2]] = prime_state(prime_code);
        primed[cycle[3:2]] = 1'b1;
      end
      if (issue_valid) begin
        issue_time[cycle[3:2]] = now;
      end

      // Bit steps
      if (step_active) begin
        logic [31:0] next_code;
        next_code = code[step_slot];
        for (int i = 0; i < step_count; i++) begin
          next_code = {next_code[23:0], byte_window[8 * (pending_pop + i) +: 8]};
        end
        code[step_slot] = next_code;
        state[step_slot] = step_next ^ next_code;
        if (step_index == 3) begin
          if (!high_done[step_slot]) begin
            high_nibble[step_slot] = nibble_value(state[step_slot]);
            high_done[step_slot] = 1'b1;
          end else begin
            out_byte[step_slot] = {high_nibble[step_slot], nibble_value(state[step_slot])} ^ {5'd0, counter_shift[step_slot]};
            out_time[step_slot] = now + byte_delay;
            high_done[step_slot] = 1'b0;
          end
        end
      end

      // Decoded bytes
      byte_valid <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (out_time[s] == now + 1) begin
          byte_valid <= 1'b1;
          byte_out_slot <= 2'(s);
          byte_data <= out_byte[s];
        end
      end
    end
  end

endmodule
