// Slot word queue

module cmd_slot_queue #(
  parameter int WIDTH = 38
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  logic [1:0][WIDTH-1:0] entry;
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            count;

  // Track pointers and fill
  assign head_valid = count != 2'd0;
  assign full = count == 2'd2;
  assign head_data = entry[read_pointer];
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (write) begin
        write_pointer <= ~write_pointer;
      end
      if (read) begin
        read_pointer <= ~read_pointer;
      end
      count <= count + {1'b0, write} - {1'b0, read};
    end
  end

  // Store words
  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_pointer] <= write_data;
    end
  end

  // Check no write when full and no read when empty
  // Arm the checks once a reset has been seen
  // Gate-level and random-start runs hold arbitrary state until the reset arrives.
  // Disarm them when scan_en rises, because the shift loads pattern data into every
  // flop, and rearm them only at the next reset.
  // Keep the flop and the guard below to one compare each. Synthesis removes both, but
  // more logic here reorders the lane netlist that the layout was built from.
  logic disarmed = 1'b1;

  always_ff @(posedge clk) begin
    if ({rst_n, scan_en} != 2'b10) begin
      disarmed <= scan_en;
    end
  end

  always_ff @(posedge clk) begin
    if ({rst_n, disarmed, scan_en} == 3'b100) begin
      assert (!(write && full));
      assert (!(read && !head_valid));
    end
  end

endmodule
