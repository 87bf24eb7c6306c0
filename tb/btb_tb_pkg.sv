// ------------------------------------------------------------------
// btb_tb_pkg.sv  testbench model of BTB rows and updates
// ------------------------------------------------------------------

package btb_tb_pkg;

  // ----------------------------------------------------------------
  // Codes
  // ----------------------------------------------------------------

  localparam int DEPTH_MIN = 24;
  localparam int DEPTH_MAX = 40;
  localparam int DEPTHS    = DEPTH_MAX - DEPTH_MIN + 1;
  localparam int ID_COUNT  = 32;
  localparam int QUEUE_SIZE = 4;

  localparam logic [2:0] KIND_EMPTY       = 3'd0;
  localparam logic [2:0] KIND_CONDITIONAL = 3'd1;
  localparam logic [2:0] KIND_JUMP        = 3'd2;
  localparam logic [2:0] KIND_CALL        = 3'd3;
  localparam logic [2:0] KIND_RETURN      = 3'd4;
  localparam logic [2:0] KIND_TAIL_CALL   = 3'd5;

  localparam logic [1:0] ACTION_NONE     = 2'd0;
  localparam logic [1:0] ACTION_PUSH     = 2'd1;
  localparam logic [1:0] ACTION_POP      = 2'd2;
  localparam logic [1:0] ACTION_POP_PUSH = 2'd3;

  // ----------------------------------------------------------------
  // Rows and requests
  // ----------------------------------------------------------------

  // counter follows the reading in which a conditional inserted into a
  // way that already holds its block starts at 2, counter_alt the one in
  // which it starts at 3; the interface leaves that choice open.
  typedef struct packed {
    logic [2:0]  offset;
    logic [2:0]  kind;
    logic [23:0] target;
    logic [1:0]  counter;
    logic [1:0]  counter_alt;
  } slot_t;

  typedef struct packed {
    logic        valid;
    logic        nru;
    logic [29:0] tag;
    slot_t [1:0] slots;
  } way_t;

  typedef way_t [3:0] row_t;

  typedef struct packed {
    logic        is_config;
    logic [45:0] pc;
    logic [2:0]  kind;
    logic [45:0] target;
    logic        taken;
    logic        hit;
    logic [1:0]  way;
  } update_t;

  typedef struct packed {
    logic [2:0]  end_offset;
    logic        taken;
    logic [2:0]  kind;
    logic [45:0] next;
    logic        hit;
    logic [1:0]  way;
  } outcome_t;

  // ----------------------------------------------------------------
  // Address fields
  // ----------------------------------------------------------------

  function automatic logic [29:0] tag_of(logic [45:0] address);
    return {address[41:38] ^ address[45:42], address[37:12]};
  endfunction

  function automatic int row_index(logic [45:0] address);
    return {address[3], address[11:4]};
  endfunction

  function automatic logic [45:0] sequential_of(logic [45:0] address);
    return {address[45:3] + 43'd1, 3'b000};
  endfunction

  function automatic logic [45:0] return_of(logic [45:0] start, logic [2:0] end_offset);
    return {start[45:3], end_offset} + 46'd1;
  endfunction

  function automatic logic [1:0] action_of(logic taken, logic [2:0] kind);
    if (!taken)
      return ACTION_NONE;
    case (kind)
      KIND_CALL:      return ACTION_PUSH;
      KIND_RETURN:    return ACTION_POP;
      KIND_TAIL_CALL: return ACTION_POP_PUSH;
      default:        return ACTION_NONE;
    endcase
  endfunction

  function automatic logic slot_used(slot_t slot);
    return slot.kind >= KIND_CONDITIONAL && slot.kind <= KIND_TAIL_CALL;
  endfunction

  // ----------------------------------------------------------------
  // Lookup
  // ----------------------------------------------------------------

  function automatic int find_way(row_t row, logic [45:0] address);
    for (int way = 0; way < 4; way++)
      if (row[way].valid && row[way].tag == tag_of(address))
        return way;
    return -1;
  endfunction

  function automatic outcome_t miss_outcome(logic [45:0] start);
    outcome_t outcome;
    outcome.end_offset = 3'd7;
    outcome.taken      = 1'b0;
    outcome.kind       = KIND_EMPTY;
    outcome.next       = sequential_of(start);
    outcome.hit        = 1'b0;
    outcome.way        = 2'd0;
    return outcome;
  endfunction

  // The next address of a taken return or tail call is left as the slot
  // target here; the caller replaces it with the stack top when it applies.
  function automatic outcome_t predict_row(row_t row, logic [45:0] start, logic enabled,
                                           logic alternative);
    outcome_t outcome;
    int       way;
    slot_t    slot;
    logic [1:0] counter;
    outcome = miss_outcome(start);
    way = enabled ? find_way(row, start) : -1;
    if (way < 0)
      return outcome;
    outcome.hit = 1'b1;
    outcome.way = 2'(way);
    for (int index = 0; index < 2; index++) begin
      slot = row[way].slots[index];
      counter = alternative ? slot.counter_alt : slot.counter;
      if (slot_used(slot) && slot.offset >= start[2:0]
          && (slot.kind != KIND_CONDITIONAL || counter >= 2'd2)) begin
        outcome.taken      = 1'b1;
        outcome.end_offset = slot.offset;
        outcome.kind       = slot.kind;
        outcome.next       = {start[45:24], slot.target};
        return outcome;
      end
    end
    return outcome;
  endfunction

  // ----------------------------------------------------------------
  // Update rule
  // ----------------------------------------------------------------

  function automatic row_t touch(row_t row, int written);
    logic any_old;
    row[written].nru = 1'b0;
    any_old = 1'b0;
    for (int way = 0; way < 4; way++)
      if (row[way].valid && row[way].nru)
        any_old = 1'b1;
    if (!any_old)
      for (int way = 0; way < 4; way++)
        if (way != written)
          row[way].nru = 1'b1;
    return row;
  endfunction

  function automatic logic [1:0] step_counter(logic [1:0] counter, logic taken);
    if (taken)
      return counter == 2'd3 ? 2'd3 : counter + 2'd1;
    return counter == 2'd0 ? 2'd0 : counter - 2'd1;
  endfunction

  function automatic slot_t new_slot(update_t update, logic [1:0] counter, logic [1:0] counter_alt);
    slot_t slot;
    slot.offset      = update.pc[2:0];
    slot.kind        = update.kind;
    slot.target      = update.target[23:0];
    slot.counter     = counter;
    slot.counter_alt = counter_alt;
    return slot;
  endfunction

  function automatic row_t apply_update(row_t row, update_t update);
    int    found;
    int    match;
    int    victim;
    slot_t inserted;
    slot_t empty_slot;
    empty_slot = '0;

    if (update.kind > KIND_TAIL_CALL)
      return row;
    if ((update.kind == KIND_CONDITIONAL || update.kind == KIND_JUMP || update.kind == KIND_CALL)
        && update.target[45:24] != update.pc[45:24])
      return row;

    if (update.hit) begin
      if (!(row[update.way].valid && row[update.way].tag == tag_of(update.pc)))
        return row;
      found = int'(update.way);
    end else begin
      found = find_way(row, update.pc);
    end

    // way found: update, remove or insert a slot
    if (found >= 0) begin
      match = -1;
      for (int index = 1; index >= 0; index--)
        if (slot_used(row[found].slots[index]) && row[found].slots[index].offset == update.pc[2:0])
          match = index;
      if (match >= 0) begin
        if (update.kind == KIND_EMPTY) begin
          if (match == 0)
            row[found].slots[0] = row[found].slots[1];
          row[found].slots[1] = empty_slot;
        end else begin
          row[found].slots[match].kind = update.kind;
          if (update.taken)
            row[found].slots[match].target = update.target[23:0];
          if (update.kind == KIND_CONDITIONAL) begin
            row[found].slots[match].counter =
              step_counter(row[found].slots[match].counter, update.taken);
            row[found].slots[match].counter_alt =
              step_counter(row[found].slots[match].counter_alt, update.taken);
          end else begin
            row[found].slots[match].counter     = 2'd3;
            row[found].slots[match].counter_alt = 2'd3;
          end
        end
        return touch(row, found);
      end
      if (!update.taken || update.kind == KIND_EMPTY)
        return row;
      if (update.kind == KIND_CONDITIONAL)
        inserted = new_slot(update, 2'd2, 2'd3);
      else
        inserted = new_slot(update, 2'd3, 2'd3);
      if (!slot_used(row[found].slots[0])) begin
        row[found].slots[0] = inserted;
        row[found].slots[1] = empty_slot;
      end else if (inserted.offset < row[found].slots[0].offset) begin
        row[found].slots[1] = row[found].slots[0];
        row[found].slots[0] = inserted;
      end else begin
        row[found].slots[1] = inserted;
      end
      return touch(row, found);
    end

    // no way found: allocate a victim
    if (!update.taken || update.kind == KIND_EMPTY)
      return row;
    victim = -1;
    for (int way = 3; way >= 0; way--)
      if (!row[way].valid)
        victim = way;
    if (victim < 0)
      for (int way = 3; way >= 0; way--)
        if (row[way].nru)
          victim = way;
    if (victim < 0)
      victim = 0;
    row[victim].valid = 1'b1;
    row[victim].nru   = 1'b0;
    row[victim].tag   = tag_of(update.pc);
    if (update.kind == KIND_CONDITIONAL)
      row[victim].slots[0] = new_slot(update, 2'd2, 2'd2);
    else
      row[victim].slots[0] = new_slot(update, 2'd3, 2'd3);
    row[victim].slots[1] = empty_slot;
    return touch(row, victim);
  endfunction

  function automatic row_t walk_row(row_t row);
    for (int way = 0; way < 4; way++) begin
      row[way].valid = 1'b0;
      row[way].nru   = 1'b0;
      row[way].tag   = '0;
    end
    return row;
  endfunction

endpackage
