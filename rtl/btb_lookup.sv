// ------------------------------------------------------------------
// btb_lookup.sv  lookup pipeline and next-fetch select
// ------------------------------------------------------------------
module btb_lookup
  import btb_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  // Redirect port register
  input  logic                                redirect_valid,
  input  logic [ADDRESS_WIDTH-1:0]            redirect_target,
  input  logic                                redirect_room,

  // room[n]: one more lookup fits beside n already in F1 and F2
  input  logic [2:0]                          room,

  // Settings
  input  logic                                lookup_enable,
  input  logic                                stack_enable,

  // Bank pins and F1 compare inputs
  output logic [1:0]                          bank_read,
  output logic [SET_WIDTH-1:0]                bank_set,
  output logic [TAG_WIDTH-1:0]                bank_tag,
  output logic [2:0]                          bank_offset,

  // Bank results: hit, way, and offset, type and target of both slots
  input  logic [1:0]                          bank_hit,
  input  logic [1:0][1:0]                     bank_way,
  input  logic [1:0][1:0][2:0]                bank_slot_offset,
  input  logic [1:0][1:0][2:0]                bank_slot_type,
  input  logic [1:0][1:0][TARGET_WIDTH-1:0]   bank_slot_target,
  input  logic [1:0][1:0]                     bank_slot_taken,

  // Speculative stack
  input  logic                                stack_filled,
  input  logic [ADDRESS_WIDTH-1:0]            stack_top,
  output logic                                stack_push,
  output logic                                stack_pop,
  output logic [ADDRESS_WIDTH-1:0]            stack_return,

  // Prediction leaving F2
  output logic                                prediction_valid,
  output logic [ADDRESS_WIDTH-1:0]            prediction_start,
  output logic [2:0]                          prediction_end,
  output logic                                prediction_taken,
  output logic [2:0]                          prediction_type,
  output logic [ADDRESS_WIDTH-1:0]            prediction_next,
  output logic                                prediction_hit,
  output logic [1:0]                          prediction_way
);

  // F0
  logic                       candidate;
  logic                       pipeline_room;
  logic                       issue;
  logic [ADDRESS_WIDTH-1:0]   early_address;
  logic [ADDRESS_WIDTH-1:0]   chosen_address;
  logic                       held_valid;
  logic [ADDRESS_WIDTH-1:0]   held_address;

  // F1
  logic                       f1_valid;
  logic [ADDRESS_WIDTH-1:0]   f1_address;
  logic [BLOCK_WIDTH-1:0]     f1_next_block;
  logic                       f1_bank;
  logic                       f1_hit;
  logic [1:0][2:0]            f1_slot_type;

  // F2
  logic                       f2_valid;
  logic [ADDRESS_WIDTH-1:0]   f2_address;
  logic                       f2_hit;
  logic [1:0]                 f2_way;
  logic [1:0]                 f2_slot_taken;
  logic [1:0][2:0]            f2_slot_offset;
  logic [1:0][2:0]            f2_slot_type;
  logic [1:0][TARGET_WIDTH-1:0] f2_slot_target;
  logic [1:0]                 f2_slot_push;
  logic [1:0]                 f2_slot_pop;
  logic [BLOCK_WIDTH-1:0]     f2_next_block;
  logic                       f2_taken;
  logic                       f2_branch_taken;
  logic [2:0]                 f2_offset;
  logic [2:0]                 f2_type;
  logic                       f2_push;
  logic                       f2_pop;
  logic                       stack_usable;
  logic [1:0][ADDRESS_WIDTH-1:0] f2_slot_next;
  logic [ADDRESS_WIDTH-1:0]   f2_target;

  // ----------------------------------------------------------------
  // F0: next-fetch select and issue
  // ----------------------------------------------------------------

  // Everything but the F2 target comes from registers, so it is merged
  // first and the taken target meets one mux before the bank pins.
  always_comb begin
    if (redirect_valid) begin
      early_address = redirect_target;
    end else if (held_valid) begin
      early_address = held_address;
    end else begin
      early_address = {f1_next_block, 3'b000};
    end
  end

  assign chosen_address = (f2_taken & ~redirect_valid) ? f2_target : early_address;

  assign candidate = redirect_valid | f2_taken | held_valid | f1_valid;

  always_comb begin
    case ({f1_valid, f2_valid})
      2'b00:   pipeline_room = room[0];
      2'b11:   pipeline_room = room[2];
      default: pipeline_room = room[1];
    endcase
  end

  // A redirect flushes F1 and F2, so only its own ID check applies
  assign issue = redirect_valid ? redirect_room : (candidate & pipeline_room);

  assign bank_read[0] = issue & ~chosen_address[3];
  assign bank_read[1] = issue & chosen_address[3];
  assign bank_set     = chosen_address[11:4];

  // Held next address
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= candidate & ~issue;
    end
  end

  always_ff @(posedge clk) begin
    held_address <= chosen_address;
  end

  // ----------------------------------------------------------------
  // F1: macro read, compare and way select in the banks
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    f1_address <= chosen_address;
  end

  assign bank_tag      = address_tag(f1_address[45:12]);
  assign bank_offset   = f1_address[2:0];
  assign f1_next_block = f1_address[45:3] + 1'b1;
  assign f1_bank       = f1_address[3];
  assign f1_hit        = bank_hit[f1_bank] & lookup_enable;
  assign f1_slot_type  = bank_slot_type[f1_bank];

  // F1 to F2, squashed behind a taken F2 block or a redirect
  always_ff @(posedge clk) begin
    if (reset) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid & ~f2_taken & ~redirect_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (f1_valid) begin
      f2_address     <= f1_address;
      f2_hit         <= f1_hit;
      f2_way         <= f1_hit ? bank_way[f1_bank] : 2'd0;
      f2_slot_taken  <= bank_slot_taken[f1_bank] & {2{f1_hit}};
      f2_slot_offset <= bank_slot_offset[f1_bank];
      f2_slot_type   <= f1_slot_type;
      f2_slot_target <= bank_slot_target[f1_bank];
      for (int k = 0; k < 2; k++) begin
        f2_slot_push[k] <= (f1_slot_type[k] == TYPE_CALL) | (f1_slot_type[k] == TYPE_TAIL_CALL);
        f2_slot_pop[k]  <= (f1_slot_type[k] == TYPE_RETURN) | (f1_slot_type[k] == TYPE_TAIL_CALL);
      end
    end
  end

  // ----------------------------------------------------------------
  // F2: first-taken slot, stack top and prediction
  // ----------------------------------------------------------------
  assign f2_branch_taken = |f2_slot_taken;
  assign f2_taken        = f2_valid & f2_branch_taken;

  assign f2_offset = f2_slot_taken[0] ? f2_slot_offset[0] : f2_slot_offset[1];
  assign f2_type   = f2_slot_taken[0] ? f2_slot_type[0]   : f2_slot_type[1];
  assign f2_push   = f2_slot_taken[0] ? f2_slot_push[0]   : f2_slot_push[1];
  assign f2_pop    = f2_slot_taken[0] ? f2_slot_pop[0]    : f2_slot_pop[1];

  // Each slot's target is settled from registers first, so the taken
  // bit of slot 0 is the last select ahead of the next-fetch mux
  assign stack_usable = stack_enable & stack_filled;

  for (genvar k = 0; k < 2; k++) begin : slot_next
    assign f2_slot_next[k] = (f2_slot_pop[k] & stack_usable)
                           ? stack_top
                           : {f2_address[45:24], f2_slot_target[k]};
  end

  assign f2_target = f2_slot_taken[0] ? f2_slot_next[0] : f2_slot_next[1];

  assign f2_next_block = f2_address[45:3] + 1'b1;

  // Return address: the branch's own word address plus one
  assign stack_return = (f2_offset == 3'd7)
                      ? {f2_next_block, 3'b000}
                      : {f2_address[45:3], f2_offset + 3'd1};

  assign prediction_valid = f2_valid & ~redirect_valid;
  assign stack_push       = prediction_valid & f2_branch_taken & f2_push & stack_enable;
  assign stack_pop        = prediction_valid & f2_branch_taken & f2_pop & stack_enable;

  assign prediction_start = f2_address;
  assign prediction_end   = f2_branch_taken ? f2_offset : 3'd7;
  assign prediction_taken = f2_branch_taken;
  assign prediction_type  = f2_branch_taken ? f2_type : TYPE_EMPTY;
  assign prediction_next  = f2_branch_taken ? f2_target : {f2_next_block, 3'b000};
  assign prediction_hit   = f2_hit;
  assign prediction_way   = f2_way;

endmodule
