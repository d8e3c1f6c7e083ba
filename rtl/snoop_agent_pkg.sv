// ==============================================================================
// snoop_agent_pkg.sv - encodings, sizes and SEC-DED code
// ==============================================================================

package snoop_agent_pkg;

  // ============================================================================
  // Sizes
  // ============================================================================

  localparam int RING_TAG_BITS   = 12;
  localparam int TAG_BITS        = 34;
  localparam int SET_BITS        = 10;
  localparam int LINE_BITS       = TAG_BITS + SET_BITS;
  localparam int BANKS           = 4;
  localparam int BANK_SET_BITS   = 8;
  localparam int WAYS            = 8;
  localparam int WAY_BITS        = 45;
  localparam int SET_WORD_BITS   = WAYS * WAY_BITS;
  localparam int MACRO_BITS      = 128;
  localparam int MACROS_PER_BANK = 3;
  localparam int UPDATE_DEPTH    = 16;
  localparam int UPDATE_INDEX    = 4;
  localparam int SLOT_BITS       = 5;
  localparam int PLACE_BITS      = 6;
  localparam int SCRUB_DEPTH     = 4;
  localparam int REFRESH_DEPTH   = 4;
  localparam int WAIT_LIMIT      = 16;

  // ============================================================================
  // Port encodings
  // ============================================================================

  // Transaction types on the flit, and their internal two-bit form
  localparam logic [3:0] FLIT_READ    = 4'd1;
  localparam logic [3:0] FLIT_CASTOUT = 4'd4;

  localparam logic [1:0] TYPE_READ    = 2'd0;
  localparam logic [1:0] TYPE_RFO     = 2'd1;
  localparam logic [1:0] TYPE_UPGRADE = 2'd2;
  localparam logic [1:0] TYPE_CASTOUT = 2'd3;

  // Partial response codes
  localparam logic [2:0] RESP_NULL     = 3'd0;
  localparam logic [2:0] RESP_SHARED   = 3'd1;
  localparam logic [2:0] RESP_CLAIM_SL = 3'd2;
  localparam logic [2:0] RESP_CLAIM_T  = 3'd3;
  localparam logic [2:0] RESP_CLAIM_M  = 3'd4;
  localparam logic [2:0] RESP_RETRY    = 3'd7;

  // Directory states, codes 5 to 15 unused
  localparam logic [3:0] STATE_I  = 4'd0;
  localparam logic [3:0] STATE_S  = 4'd1;
  localparam logic [3:0] STATE_SL = 4'd2;
  localparam logic [3:0] STATE_T  = 4'd3;
  localparam logic [3:0] STATE_M  = 4'd4;

  // Combined-response outcomes
  localparam logic [1:0] OUTCOME_GOOD_MEMORY = 2'd1;
  localparam logic [1:0] OUTCOME_GOOD_CACHE  = 2'd2;

  // L2 update kinds
  localparam logic [1:0] UPDATE_EVICT    = 2'd1;
  localparam logic [1:0] UPDATE_REFRESH  = 2'd3;

  // L2 command kinds
  localparam logic [1:0] COMMAND_SUPPLY  = 2'd0;
  localparam logic [1:0] COMMAND_STATE   = 2'd1;
  localparam logic [1:0] COMMAND_REFRESH = 2'd2;

  // Retry causes, one-hot in counting order
  localparam int CAUSE_INIT     = 0;
  localparam int CAUSE_COLLIDE  = 1;
  localparam int CAUSE_FULL     = 2;
  localparam int CAUSE_BANK     = 3;
  localparam int CAUSE_ECC      = 4;
  localparam int CAUSE_RESOURCE = 5;
  localparam int CAUSE_OWN      = 6;

  // Kinds of bank write
  localparam logic [1:0] WRITE_UPDATE = 2'd0;
  localparam logic [1:0] WRITE_BUFFER = 2'd1;
  localparam logic [1:0] WRITE_SCRUB  = 2'd2;

  // ============================================================================
  // SEC-DED code of one way
  // ============================================================================

  // A way is {check[6:0], state[3:0], tag[33:0]}. Data bit j sits at the
  // Hamming position of the j-th integer from 3 that is not a power of two.
  function automatic logic [5:0] data_position(input int index);
    int position;
    int count;
    position = 2;
    count = -1;
    while (count < index) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        count = count + 1;
      end
    end
    return 6'(position);
  endfunction

  function automatic logic [37:0] check_mask(input logic [2:0] check);
    logic [37:0] mask;
    for (int index = 0; index < 38; index++) begin
      mask[index] = data_position(index)[check];
    end
    return mask;
  endfunction

  // Position named by the syndrome for each bit of the way word
  function automatic logic [5:0] bit_position(input int index);
    if (index < 38) begin
      return data_position(index);
    end else if (index < 44) begin
      return 6'(1 << (index - 38));
    end else begin
      return 6'd0;
    end
  endfunction

  localparam logic [37:0] CHECK_MASK_0 = check_mask(3'd0);
  localparam logic [37:0] CHECK_MASK_1 = check_mask(3'd1);
  localparam logic [37:0] CHECK_MASK_2 = check_mask(3'd2);
  localparam logic [37:0] CHECK_MASK_3 = check_mask(3'd3);
  localparam logic [37:0] CHECK_MASK_4 = check_mask(3'd4);
  localparam logic [37:0] CHECK_MASK_5 = check_mask(3'd5);

  function automatic logic [5:0] check_bits(input logic [37:0] data);
    logic [5:0] check;
    check[0] = ^(data & CHECK_MASK_0);
    check[1] = ^(data & CHECK_MASK_1);
    check[2] = ^(data & CHECK_MASK_2);
    check[3] = ^(data & CHECK_MASK_3);
    check[4] = ^(data & CHECK_MASK_4);
    check[5] = ^(data & CHECK_MASK_5);
    return check;
  endfunction

  function automatic logic [WAY_BITS-1:0] secded_encode(input logic [37:0] data);
    logic [5:0] check;
    check = check_bits(data);
    return {(^data) ^ (^check), check, data};
  endfunction

endpackage
