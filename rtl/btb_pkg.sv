// ------------------------------------------------------------------
// btb_pkg.sv  widths, word formats and type codes
// ------------------------------------------------------------------
package btb_pkg;

  // ----------------------------------------------------------------
  // Widths
  // ----------------------------------------------------------------
  localparam int ADDRESS_WIDTH  = 46;
  localparam int BLOCK_WIDTH    = 43;
  localparam int TAG_WIDTH      = 30;
  localparam int TARGET_WIDTH   = 24;
  localparam int SET_WIDTH      = 8;
  localparam int ID_WIDTH       = 5;
  localparam int WAYS           = 4;
  localparam int WAY_WIDTH      = 32;
  localparam int SLOT_WIDTH     = 32;
  localparam int TAG_ROW_WIDTH  = 128;
  localparam int SLOT_ROW_WIDTH = 64;

  // ----------------------------------------------------------------
  // Branch types
  // ----------------------------------------------------------------
  localparam logic [2:0] TYPE_EMPTY       = 3'd0;
  localparam logic [2:0] TYPE_CONDITIONAL = 3'd1;
  localparam logic [2:0] TYPE_JUMP        = 3'd2;
  localparam logic [2:0] TYPE_CALL        = 3'd3;
  localparam logic [2:0] TYPE_RETURN      = 3'd4;
  localparam logic [2:0] TYPE_TAIL_CALL   = 3'd5;

  // ----------------------------------------------------------------
  // Update packet
  // ----------------------------------------------------------------
  localparam int PACKET_WIDTH   = 100;
  localparam int PACKET_CONFIG  = 99;
  localparam int PACKET_PC      = 53;
  localparam int PACKET_TYPE    = 50;
  localparam int PACKET_TARGET  = 4;
  localparam int PACKET_TAKEN   = 3;
  localparam int PACKET_HIT     = 2;
  localparam int PACKET_WAY     = 0;

  // ----------------------------------------------------------------
  // Fetch prediction
  // ----------------------------------------------------------------
  localparam int PREDICTION_WIDTH = 108;

  // Tag of a word address, from its bits [45:12]
  function automatic logic [TAG_WIDTH-1:0] address_tag(input logic [45:12] address);
    return {address[41:38] ^ address[45:42], address[37:12]};
  endfunction

  // Types 1 to 5 hold a branch, 0, 6 and 7 are empty
  function automatic logic holds_branch(input logic [2:0] branch_type);
    return (branch_type != TYPE_EMPTY) && (branch_type <= TYPE_TAIL_CALL);
  endfunction

  // Lowest set bit of a way vector, 0 when none
  function automatic logic [1:0] lowest_way(input logic [WAYS-1:0] ways);
    if (ways[0]) begin
      return 2'd0;
    end
    if (ways[1]) begin
      return 2'd1;
    end
    if (ways[2]) begin
      return 2'd2;
    end
    if (ways[3]) begin
      return 2'd3;
    end
    return 2'd0;
  endfunction

endpackage
