// Lane constants

package cmd_pkg;

  parameter int N_MODELS = 3;

  localparam int SLOTS = 4;
  localparam int NODES = 15;
  localparam int COUNTER_BITS = 8;
  localparam int WEIGHT_BITS = 12;
  localparam int COUNTER_WORD_BITS = 128;
  localparam int WEIGHT_WORD_BITS = 256;
  localparam int SUM_BITS = 26;

  // Size weight sets and banks for a model count
  function automatic int weight_set_bits(input int models);
    return NODES * (models + 1) * WEIGHT_BITS;
  endfunction

  function automatic int weight_banks(input int models);
    return (weight_set_bits(models) + WEIGHT_WORD_BITS - 1) / WEIGHT_WORD_BITS;
  endfunction

  // Place the decoder's first bit step
  // With four models the mixer ends at C7 and the squash moves to C8, so the bit steps start one cycle later.
  function automatic int decode_first(input int models);
    return (models == 4) ? 9 : 8;
  endfunction

  localparam int WEIGHT_SET_BITS = weight_set_bits(N_MODELS);
  localparam int WEIGHT_BANKS = weight_banks(N_MODELS);
  localparam int MACROS = N_MODELS + WEIGHT_BANKS;
  localparam int DECODE_FIRST = decode_first(N_MODELS);

endpackage
