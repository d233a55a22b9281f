// Arithmetic decoder

module cmd_decoder
  import cmd_pkg::*;
#(
  parameter int MODELS = N_MODELS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             cycle,
  input  logic [14:1]            stage_valid,
  input  logic                   prime_valid,
  input  logic [31:0]            prime_code,
  input  logic [NODES-1:0][11:0] probability,
  input  logic [11:0]            root_probability,
  output logic [1:0]             byte_slot,
  input  logic [31:0]            byte_window,
  output logic [1:0]             byte_pop,
  output logic [1:0]             byte_pop_slot,
  output logic [3:1][3:0]        visit_node,
  output logic [3:0]             visit_bit,
  output logic                   step_bit,
  output logic [11:0]            step_negated
);

  localparam int FIRST = decode_first(MODELS);

  logic [SLOTS-1:0][31:0] range_store;
  logic [SLOTS-1:0][31:0] code_store;
  logic [31:0]            range_work;
  logic [31:0]            code_work;
  logic [31:0]            range_next;
  logic [31:0]            code_next;
  logic                   first_step;
  logic                   store_write;
  logic [1:0]             store_slot;
  logic [31:0]            range_in;
  logic [31:0]            code_in;
  logic [11:0]            candidate_zero;
  logic [11:0]            candidate_one;
  logic                   last_bit;
  logic [3:0]             node;
  logic [3:0]             step_position;
  logic [1:0]             step_depth;
  logic [1:0]             step_slot;
  logic [1:0]             next_slot;
  logic                   step_valid;
  logic [11:0]            step_probability;
  logic [31:0]            step_range;
  logic [31:0]            step_code;
  logic [1:0]             step_pop;
  logic [1:0]             pending_pop;
  logic [15:0]            step_window;
  logic [4:0]             child_index;

  // Place the bit steps of a nibble
  // Bit step d of slot s runs at C(FIRST+d), so the step position counts from C(FIRST) of slot 0.
  assign step_position = cycle - 4'(FIRST - 1);
  assign step_depth = step_position[1:0];
  assign step_slot = step_position[3:2];
  assign next_slot = step_slot + 2'd1;
  assign step_valid = |stage_valid[FIRST+3:FIRST];

  // Skip the bytes of the pending pop
  // The control applies a pop at the edge after the step that made it, so a step that follows
  // a step of the same slot finds that slot's window not yet advanced and reads past those bytes.
  assign pending_pop = (byte_pop_slot == byte_slot) ? byte_pop : 2'd0;
  assign step_window = 16'(byte_window >> {pending_pop, 3'b000});

  // Run one bit step
  assign step_probability = last_bit ? candidate_one : candidate_zero;

  cmd_decoder_step u_step (
    .range_in    (range_in),
    .code_in     (code_in),
    .probability (step_probability),
    .byte_window (step_window),
    .bit_out     (step_bit),
    .range_out   (step_range),
    .code_out    (step_code),
    .pop         (step_pop)
  );

  // Register the byte consumption
  // The pop leaves from flops so that the FIFO update starts a cycle of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_pop <= 2'd0;
    end else begin
      byte_pop <= step_valid ? step_pop : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    byte_pop_slot <= byte_slot;
  end

  // Present the slot of the next cycle's step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_slot <= 2'd0;
    end else begin
      byte_slot <= 2'(4'(cycle - 4'(FIRST - 2)) >> 2);
    end
  end

  // Keep range and code per slot
  // The working registers take every step's result without a select, and the first step of a
  // slot reads that slot's stored pair, loaded the cycle before, in their place. The last step's
  // result is stored a cycle later from the working registers, so no store write starts at the
  // step's compare.
  always_ff @(posedge clk) begin
    range_work <= step_range;
    code_work <= step_code;
  end

  always_ff @(posedge clk) begin
    first_step <= step_depth == 2'd3;
    if (step_depth == 2'd3) begin
      range_next <= range_store[next_slot];
      code_next <= code_store[next_slot];
    end
  end

  assign range_in = first_step ? range_next : range_work;
  assign code_in = first_step ? code_next : code_work;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= 1'b0;
    end else begin
      store_write <= step_valid && step_depth == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    store_slot <= step_slot;
  end

  always_ff @(posedge clk) begin
    if (prime_valid) begin
      range_store[cycle[3:2]] <= 32'hFFFF_FFFF;
      code_store[cycle[3:2]] <= prime_code;
    end
    if (store_write) begin
      range_store[store_slot] <= range_work;
      code_store[store_slot] <= code_work;
    end
  end

  // Select the next node's candidates
  // Both children of the current node are loaded, so the next step picks its probability with its
  // previous bit alone.
  assign child_index = {node, 1'b0} - 5'd1;

  always_ff @(posedge clk) begin
    last_bit <= step_bit;
    if (step_depth == 2'd3) begin
      node <= 4'd1;
      candidate_zero <= root_probability;
      candidate_one <= root_probability;
    end else begin
      node <= {node[2:0], step_bit};
      candidate_zero <= probability[child_index[3:0]];
      candidate_one <= probability[child_index[3:0] + 4'd1];
    end
  end

  // Present the step's error terms to the node update
  assign step_negated = 12'(-step_probability);

  // Record the visited nodes
  always_ff @(posedge clk) begin
    if (step_valid) begin
      visit_bit[step_depth] <= step_bit;
      if (step_depth != 2'd3) begin
        visit_node[step_depth + 2'd1] <= {node[2:0], step_bit};
      end
    end
  end

endmodule
