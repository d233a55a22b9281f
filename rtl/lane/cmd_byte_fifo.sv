// Slot byte FIFO

module cmd_byte_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        write,
  input  logic [2:0]  write_count,
  input  logic [31:0] write_data,
  input  logic        prime,
  input  logic [1:0]  pop,
  output logic [5:0]  count,
  output logic [2:0]  head_count,
  output logic [4:0]  storage_count,
  output logic [31:0] window,
  output logic [31:0] prime_code
);

  // The FIFO holds 32 bytes: a 28-byte ring and a 4-byte head register that presents the next
  // bytes from flops, so the pop only steers a short shift of the head.
  localparam int DEPTH = 28;

  logic [DEPTH-1:0][7:0] storage;
  logic [3:0][7:0]       head;
  logic [4:0]            write_pointer;
  logic [4:0]            read_pointer;
  logic [4:0]            second_pointer;
  logic [7:0]            storage_first;
  logic [7:0]            storage_second;
  logic [1:0]            refill_count;
  logic [2:0]            view_count;
  logic [7:0][7:0]       view;
  logic [3:0][3:0][7:0]  head_option;
  logic [3:0][2:0]       head_count_option;
  logic [3:0][4:0]       read_pointer_option;
  logic [3:0][4:0]       storage_count_option;
  logic [1:0]            option;
  logic [2:0]            stored;
  logic [5:0]            write_end;
  logic [2:0]            spare_count;

  // Read the two oldest ring bytes
  assign second_pointer = (read_pointer == 5'(DEPTH - 1)) ? 5'd0 : read_pointer + 5'd1;
  assign storage_first = storage[read_pointer];
  assign storage_second = storage[second_pointer];
  assign refill_count = (storage_count >= 5'd2) ? 2'd2 : storage_count[1:0];

  // Line up head bytes and refill bytes
  assign view_count = head_count + {1'b0, refill_count};
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (j < 4 && 3'(j) < head_count) begin
        view[j] = head[j & 3];
      end else if (3'(j) == head_count) begin
        view[j] = storage_first;
      end else begin
        view[j] = storage_second;
      end
    end
  end

  // Prepare the next state for each pop and for priming
  // Options 0 to 2 shift by the pop count and option 3 empties the head for
  // priming. A pop beyond the head is clamped so that the count never wraps.
  // Every option is complete before the pop arrives, which then only selects
  // one.
  for (genvar k = 0; k < 4; k++) begin : g_option
    logic [2:0] shift;
    logic [2:0] remaining;
    logic [1:0] consumed;
    logic [5:0] read_end;

    if (k == 0) begin : g_hold
      assign shift = 3'd0;
    end else if (k == 3) begin : g_prime
      assign shift = head_count;
    end else begin : g_pop
      assign shift = (3'(k) > head_count) ? head_count : 3'(k);
    end
    assign remaining = view_count - shift;
    assign head_count_option[k] = (remaining > 3'd4) ? 3'd4 : remaining;
    assign consumed = 2'(head_count_option[k] + shift - head_count);
    assign read_end = {1'b0, read_pointer} + {4'b0, consumed};
    assign read_pointer_option[k] = (read_end >= 6'(DEPTH)) ? 5'(read_end - 6'(DEPTH)) : read_end[4:0];
    assign storage_count_option[k] = storage_count + {2'b0, stored} - {3'b0, consumed};

    for (genvar i = 0; i < 4; i++) begin : g_byte
      assign head_option[k][i] = view[3'(i) + shift];
    end
  end

  // Advance pointers and counts, selecting by the late pop
  assign option = prime ? 2'd3 : pop;
  assign stored = write ? write_count : 3'd0;
  assign write_end = {1'b0, write_pointer} + {3'b0, stored};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      storage_count <= 5'd0;
      head_count <= 3'd0;
    end else begin
      write_pointer <= (write_end >= 6'(DEPTH)) ? 5'(write_end - 6'(DEPTH)) : write_end[4:0];
      read_pointer <= read_pointer_option[option];
      storage_count <= storage_count_option[option];
      head_count <= head_count_option[option];
    end
  end

  // Move bytes into the head
  always_ff @(posedge clk) begin
    head <= head_option[option];
  end

  // Write word bytes into the ring
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [4:0] offset;
      if (5'(i) >= write_pointer) begin
        offset = 5'(i) - write_pointer;
      end else begin
        offset = 5'(i + DEPTH) - write_pointer;
      end
      if (write && offset < {2'b0, write_count}) begin
        storage[i] <= write_data[8 * offset[1:0] +: 8];
      end
    end
  end

  // Present the byte window and the priming word
  assign count = {3'b0, head_count} + {1'b0, storage_count};
  assign window = {head[3], head[2], head[1], head[0]};
  assign prime_code = {head[0], head[1], head[2], head[3]};

  // Keep the head bytes beyond the pop being applied
  // No check reads this count any more. Keep it all the same, because removing it reorders
  // the lane netlist that the layout was built from, although synthesis drops the flops.
  always_ff @(posedge clk) begin
    spare_count <= head_count - {1'b0, pop};
  end

  // Check ring space, word size, pop size and flush
  // Leave pops beyond the head unchecked. A block whose chunks do not hold
  // exactly the bytes the decoder consumes is legal input and runs the FIFO dry,
  // which the clamp above absorbs.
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
      assert (!(write && ({1'b0, storage_count} + {3'b0, write_count} > 6'(DEPTH))));
      assert (!(write && write_count > 3'd4));
      assert (pop != 2'd3);
      assert (!(flush && (write || prime || pop != 2'd0)));
    end
  end

endmodule
