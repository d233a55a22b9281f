// Weight bank SRAM model

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import cmd_sram_fault_pkg::*;

  logic [255:0] memory [64];
  string        instance_name;

  initial begin
    instance_name = plain_name($sformatf("%m"));
  end

  // Apply the planted faults
  function automatic logic [255:0] faulty(input logic [255:0] word, input logic [5:0] address);
    logic [255:0] result;
    result = word;
    for (int i = 0; i < MAX_FAULTS; i++) begin
      // Compare names only at a faulty address
      // The name function stays out of the address test, because a build that evaluated it on every
      // read slowed the MBIST runs about five times.
      if (fault_address[i] == int'(address) && fault_bit[i] >= 0 && fault_bit[i] < 256) begin
        if (plain_name(fault_instance[i]) == instance_name) begin
          result[fault_bit[i]] = fault_value[i];
        end
      end
    end
    return result;
  endfunction

  // Check the chip enable against scan shift
  // An unknown enable in scan shift counts as an enable.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      enabled_cycles++;
    end
    if (scan_shift && ce_in !== 1'b0) begin
      if (shift_enables == 0) begin
        shift_first = instance_name;
      end
      shift_enables++;
    end
  end

  // Access the array
  // A write returns the old word of its address.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= faulty(memory[addr_in], addr_in);
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
