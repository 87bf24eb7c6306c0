// ------------------------------------------------------------------
// checkpoint_miter.sv  return stack against its checkpoint mutant
// ------------------------------------------------------------------

// Both return stacks take their inputs from one lookup pipeline and one
// in-flight unit. The redirect and retire port registers, the bank
// results, the settings and the retire-side stack are free inputs, which
// covers whatever the rest of the block can drive into them. The rest of
// the block reads the return stack only through filled and top, so with
// these equal in every cycle the block with the mutant gives the same
// port values as the design under every input sequence.
module checkpoint_miter
  import btb_pkg::*;
#(
  parameter  int RAS_DEPTH       = 40,
  localparam int MUTATED_ID      = 25,
  localparam int POINTER_WIDTH   = $clog2(RAS_DEPTH),
  localparam int OCCUPANCY_WIDTH = $clog2(RAS_DEPTH + 1)
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    fetch_ready,

  // Redirect and retire port registers
  input  logic                                    redirect_valid,
  input  logic [ID_WIDTH-1:0]                     redirect_id,
  input  logic [ADDRESS_WIDTH-1:0]                redirect_target,
  input  logic [1:0]                              redirect_action,
  input  logic [ADDRESS_WIDTH-1:0]                redirect_return,
  input  logic                                    redirect_keep,
  input  logic                                    retire_valid,
  input  logic [ID_WIDTH-1:0]                     retire_id,

  // Settings
  input  logic                                    lookup_enable,
  input  logic                                    stack_enable,
  input  logic                                    conditional_enable,
  input  logic                                    tail_call_disable,

  // Bank results
  input  logic [1:0]                              bank_hit,
  input  logic [1:0][1:0]                         bank_way,
  input  logic [1:0][1:0][2:0]                    bank_slot_offset,
  input  logic [1:0][1:0][2:0]                    bank_slot_type,
  input  logic [1:0][1:0][TARGET_WIDTH-1:0]       bank_slot_target,
  input  logic [1:0][1:0]                         bank_slot_taken,

  // Retire-side stack
  input  logic [RAS_DEPTH-1:0][ADDRESS_WIDTH-1:0] retire_entries,
  input  logic [POINTER_WIDTH-1:0]                retire_pointer,
  input  logic [OCCUPANCY_WIDTH-1:0]              retire_occupancy
);

  // Lookup
  logic [1:0]                 bank_read;
  logic [SET_WIDTH-1:0]       bank_set;
  logic [TAG_WIDTH-1:0]       bank_tag;
  logic [2:0]                 bank_offset;
  logic                       stack_filled;
  logic [ADDRESS_WIDTH-1:0]   stack_top;
  logic                       stack_push;
  logic                       stack_pop;
  logic [ADDRESS_WIDTH-1:0]   stack_return;
  logic                       prediction_valid;
  logic [ADDRESS_WIDTH-1:0]   prediction_start;
  logic [2:0]                 prediction_end;
  logic                       prediction_taken;
  logic [2:0]                 prediction_type;
  logic [ADDRESS_WIDTH-1:0]   prediction_next;
  logic                       prediction_hit;
  logic [1:0]                 prediction_way;

  // In-flight blocks
  logic [2:0]                 room;
  logic                       redirect_room;
  logic [ID_WIDTH-1:0]        next_id;
  logic                       restore_full;
  logic                       restore_action;
  logic                       old_epoch_held;
  logic                       fetch_valid;
  logic                       fetch_epoch;
  logic [ID_WIDTH-1:0]        fetch_id;
  logic [ADDRESS_WIDTH-1:0]   fetch_start;
  logic [2:0]                 fetch_end;
  logic                       fetch_taken;
  logic [2:0]                 fetch_type;
  logic [ADDRESS_WIDTH-1:0]   fetch_next;
  logic                       fetch_hit;
  logic [1:0]                 fetch_way;

  // Mutant
  logic                       mutant_filled;
  logic [ADDRESS_WIDTH-1:0]   mutant_top;

  // ----------------------------------------------------------------
  // Environment
  // ----------------------------------------------------------------

  // Wildcard ports let one harness take the lookup of every release,
  // since later releases add setting inputs to it
  btb_lookup lookup (.*);

  btb_inflight inflight (.*);

  // ----------------------------------------------------------------
  // Return stacks
  // ----------------------------------------------------------------
  btb_return_stack #(
    .RAS_DEPTH (RAS_DEPTH)
  ) design_stack (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .push             (stack_push),
    .pop              (stack_pop),
    .push_address     (stack_return),
    .checkpoint_write (prediction_valid),
    .checkpoint_id    (next_id),
    .redirect_valid   (redirect_valid),
    .redirect_id      (redirect_id),
    .redirect_action  (redirect_action),
    .redirect_return  (redirect_return),
    .restore_full     (restore_full),
    .restore_action   (restore_action),
    .retire_entries   (retire_entries),
    .retire_pointer   (retire_pointer),
    .retire_occupancy (retire_occupancy),
    .filled           (stack_filled),
    .top              (stack_top)
  );

  btb_return_stack_mutant #(
    .RAS_DEPTH (RAS_DEPTH)
  ) mutant_stack (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .push             (stack_push),
    .pop              (stack_pop),
    .push_address     (stack_return),
    .checkpoint_write (prediction_valid),
    .checkpoint_id    (next_id),
    .redirect_valid   (redirect_valid),
    .redirect_id      (redirect_id),
    .redirect_action  (redirect_action),
    .redirect_return  (redirect_return),
    .restore_full     (restore_full),
    .restore_action   (restore_action),
    .retire_entries   (retire_entries),
    .retire_pointer   (retire_pointer),
    .retire_occupancy (retire_occupancy),
    .filled           (mutant_filled),
    .top              (mutant_top)
  );

  // ----------------------------------------------------------------
  // Power-up and reset
  // ----------------------------------------------------------------

  // Runs start with rst_n low, so the internal reset register, which
  // powers up unknown, is high in the second cycle (Jarnsaxa BTB:
  // Interface, section 7). The reset may come again at any later cycle.
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
  end

  always_comb begin
    if (age == 2'd1) begin
      assume (reset);
    end
  end

  // Both copies power up in one state. The mutant is then compared
  // with the design from the same start, which covers each of its starts.
  always_comb begin
    if (age == 2'd0) begin
      assume (mutant_stack.entries              == design_stack.entries);
      assume (mutant_stack.pointer              == design_stack.pointer);
      assume (mutant_stack.occupancy            == design_stack.occupancy);
      assume (mutant_filled                     == stack_filled);
      assume (mutant_top                        == stack_top);
      assume (mutant_stack.restore_pending      == design_stack.restore_pending);
      assume (mutant_stack.restore_copy         == design_stack.restore_copy);
      assume (mutant_stack.restore_from_retire  == design_stack.restore_from_retire);
      assume (mutant_stack.restore_push         == design_stack.restore_push);
      assume (mutant_stack.restore_pop          == design_stack.restore_pop);
      assume (mutant_stack.checkpoint_pointer   == design_stack.checkpoint_pointer);
      assume (mutant_stack.checkpoint_occupancy == design_stack.checkpoint_occupancy);
    end
  end

  for (genvar i = 0; i < 32; i++) begin : start_checkpoint
    always_comb begin
      if (age == 2'd0) begin
        assume (mutant_stack.checkpoint[i].saved_pointer == design_stack.checkpoint[i].saved_pointer);
      end
    end
  end

  // ----------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------
  always_comb begin
    same_filled: assert (mutant_filled == stack_filled);
    same_top:    assert (mutant_top    == stack_top);
  end

  // ----------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------

  // From the first reset on, the issue room holds the blocks in flight
  // and in the pipeline to 32
  logic [ID_WIDTH:0]   blocks_held;
  logic [ID_WIDTH-1:0] oldest;
  logic [ID_WIDTH-1:0] mutated_position;

  assign blocks_held      = inflight.in_flight + (ID_WIDTH+1)'(lookup.f1_valid) + (ID_WIDTH+1)'(lookup.f2_valid);
  assign oldest           = next_id - inflight.in_flight[ID_WIDTH-1:0];
  assign mutated_position = ID_WIDTH'(MUTATED_ID) - oldest;

  always_comb begin
    if (age == 2'd2) begin
      assert (blocks_held <= (ID_WIDTH+1)'(32));
    end
  end

  // The mutated checkpoint may differ only while its ID is the oldest
  // block or not in flight, where no redirect reads it
  always_comb begin
    if (age == 2'd2) begin
      assert ((mutant_stack.checkpoint[MUTATED_ID].saved_pointer == design_stack.checkpoint[MUTATED_ID].saved_pointer)
              || (mutated_position == '0)
              || ((ID_WIDTH+1)'(mutated_position) >= inflight.in_flight));
    end
  end

  for (genvar i = 0; i < 32; i++) begin : same_checkpoint
    if (i != MUTATED_ID) begin : kept
      always_comb begin
        assert (mutant_stack.checkpoint[i].saved_pointer == design_stack.checkpoint[i].saved_pointer);
      end
    end
  end

  // Every other register of the two copies is equal, and the loaded
  // checkpoint counts only where a restore takes it
  always_comb begin
    assert (mutant_stack.entries             == design_stack.entries);
    assert (mutant_stack.pointer             == design_stack.pointer);
    assert (mutant_stack.occupancy           == design_stack.occupancy);
    assert (mutant_stack.restore_pending     == design_stack.restore_pending);
    assert (mutant_stack.restore_copy        == design_stack.restore_copy);
    assert (mutant_stack.restore_from_retire == design_stack.restore_from_retire);
    assert (mutant_stack.restore_push        == design_stack.restore_push);
    assert (mutant_stack.restore_pop         == design_stack.restore_pop);
    if (design_stack.restore_pending && !design_stack.restore_from_retire) begin
      assert (mutant_stack.checkpoint_pointer   == design_stack.checkpoint_pointer);
      assert (mutant_stack.checkpoint_occupancy == design_stack.checkpoint_occupancy);
    end
  end

endmodule
