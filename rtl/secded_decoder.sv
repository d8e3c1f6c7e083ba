// ==============================================================================
// secded_decoder.sv - syndrome, correction and class of one way
// ==============================================================================

module secded_decoder
  import snoop_agent_pkg::*;
(
  input  logic [WAY_BITS-1:0] way_word,
  output logic [WAY_BITS-1:0] corrected_word,
  output logic                error,
  output logic                bad
);

  logic [5:0]          syndrome;
  logic                parity;
  logic                single;
  logic                uncorrectable;
  logic [WAY_BITS-1:0] flip;
  logic [3:0]          corrected_state;

  assign syndrome = way_word[43:38] ^ check_bits(way_word[37:0]);
  assign parity = ^way_word;

  // Odd parity is a single error at the syndrome's position, unless the
  // position is above 44 and names no bit of the way
  assign single = parity && (syndrome <= 6'd44);
  assign uncorrectable = (!parity && (syndrome != 6'd0)) || (parity && (syndrome > 6'd44));

  for (genvar index = 0; index < WAY_BITS; index++) begin : g_flip
    assign flip[index] = single && (syndrome == bit_position(index));
  end

  assign corrected_word = way_word ^ flip;
  assign corrected_state = corrected_word[37:34];

  assign error = parity || (syndrome != 6'd0) || (corrected_state > STATE_M);
  assign bad = uncorrectable || (corrected_state > STATE_M);

endmodule
