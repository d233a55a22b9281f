// Lane output FIFO

module cmd_out_fifo #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             reserve,
  input  logic             write,
  input  logic             write_reserved,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             room,
  output logic             empty
);

  logic [7:0][WIDTH-1:0] entry;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [3:0]            count;
  logic [3:0]            reserved;
  logic [4:0]            claimed;

  // Count stored and reserved entries
  assign claimed = {1'b0, count} + {1'b0, reserved};
  assign room = claimed < 5'd8;
  assign head_valid = count != 4'd0;
  assign empty = count == 4'd0 && reserved == 4'd0;
  assign head_data = entry[read_pointer];
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      reserved <= 4'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'b0, write} - {3'b0, read};
      reserved <= reserved + {3'b0, reserve} - {3'b0, write_reserved};
    end
  end

  // Store entries
  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_pointer] <= write_data;
    end
  end

  // Check fill, reservations and reads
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
      assert (!(write && count == 4'd8));
      assert (!(read && !head_valid));
      assert (!(write_reserved && (!write || reserved == 4'd0)));
      assert (!((reserve || (write && !write_reserved)) && !room));
      assert (claimed <= 5'd8);
    end
  end

endmodule
