// ------------------------------------------------------------------
// btb_bank_proof.sv  one-hit, slot-type and power measure proofs
// ------------------------------------------------------------------
module btb_bank_proof
  import btb_pkg::*;
(
  input logic                    rst_n_free,
  input logic                    update_valid_free,
  input logic [PACKET_WIDTH-1:0] update_packet_free,
  input logic [1:0]              bank_read_free,
  input logic [SET_WIDTH-1:0]    bank_set_free,
  input logic [TAG_WIDTH-1:0]    bank_tag_free,
  input logic [2:0]              bank_offset_free
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] COMPARE = 2'd2;
  localparam logic [1:0] WRITE   = 2'd3;

  // Clock and inputs
  (* gclk *) logic                 global_clock;
  logic                            clk = 1'b0;
  logic                            first_step = 1'b1;
  logic                            rst_n;
  logic                            internal_reset;
  logic                            update_valid;
  logic [PACKET_WIDTH-1:0]         update_packet;
  logic [1:0]                      bank_read;
  logic [SET_WIDTH-1:0]            bank_set;
  logic [TAG_WIDTH-1:0]            bank_tag;
  logic [2:0]                      bank_offset;
  logic [SET_WIDTH-1:0]            symbolic_set;

  // Update port
  logic                            update_ready;
  logic                            update_accept;
  logic                            port_update_valid;
  logic [PACKET_WIDTH-1:0]         port_update_packet;
  logic                            update_ready_next;

  // Banks and engine
  logic [1:0][WAYS-1:0]            bank_hit_vector;
  logic [1:0]                      bank_hit;
  logic [1:0][1:0]                 bank_way;
  logic [1:0][TAG_ROW_WIDTH-1:0]   bank_tag_row;
  logic [1:0][SLOT_ROW_WIDTH-1:0]  bank_slot_row;
  logic [1:0][1:0]                 bank_slot_taken;
  logic [1:0]                      engine_read;
`ifdef POWER_MEASURES
  logic [1:0]                      lookup_enable_next;
  logic [1:0][WAYS-1:0]            engine_slot_read;
  logic [1:0][1:0]                 engine_tag_write;
`else
  logic [1:0]                      engine_tag_write;
`endif
  logic [1:0][WAYS-1:0]            engine_slot_write;
  logic [1:0][SET_WIDTH-1:0]       engine_set;
  logic [TAG_WIDTH-1:0]            engine_tag;
  logic [TAG_ROW_WIDTH-1:0]        engine_tag_row;
  logic [SLOT_ROW_WIDTH-1:0]       engine_slot_row;
  logic                            btb_enable;
  logic                            stack_enable;
  logic                            walk_running;
  logic                            lookup_enable;

  // Lookup in F1
  logic [1:0]                      lookup_compare;
  logic [SET_WIDTH-1:0]            lookup_compare_set;

  // Engine and kept rows, seen through the hierarchy
  logic [1:0]                      state;
  logic                            working_bank;
  logic [SET_WIDTH-1:0]            working_set;
  logic                            working_kept;
  logic [1:0]                      walk_done;
  logic [1:0][SET_WIDTH-1:0]       walk_set;
  logic [1:0]                      walked;
  logic [1:0][TAG_ROW_WIDTH-1:0]   kept_tag_row;
  logic [1:0][WAYS-1:0][SLOT_ROW_WIDTH-1:0] kept_slot_row;
  logic [1:0][TAG_ROW_WIDTH-1:0]   read_tag_row;
  logic [1:0][WAYS-1:0][SLOT_ROW_WIDTH-1:0] read_slot_row;
  logic [1:0]                      engine_compare;
  logic [1:0]                      compare_used;

  // Rows that each reader uses
  logic [1:0]                      lookup_rows_used;
  logic [WAYS-1:0]                 compare_ways;
  logic [1:0][WAYS-1:0]            slot_rows_kept;
  logic                            write_slot_used;
  logic                            compare_slot_used;

  // Mutated copies
  logic [1:0][WAYS-1:0]            copy_hit_vector;
  logic [1:0]                      copy_hit;
  logic [1:0][1:0]                 copy_way;
  logic [1:0][TAG_ROW_WIDTH-1:0]   copy_tag_row;
  logic [1:0][SLOT_ROW_WIDTH-1:0]  copy_slot_row;
  logic [1:0][1:0]                 copy_slot_taken;
  logic                            copy_ready_next;
  logic [1:0]                      copy_engine_read;
`ifdef POWER_MEASURES
  logic [1:0]                      copy_lookup_enable_next;
  logic [1:0][WAYS-1:0]            copy_engine_slot_read;
  logic [1:0][1:0]                 copy_engine_tag_write;
`else
  logic [1:0]                      copy_engine_tag_write;
`endif
  logic [1:0][WAYS-1:0]            copy_engine_slot_write;
  logic [1:0][SET_WIDTH-1:0]       copy_engine_set;
  logic [TAG_WIDTH-1:0]            copy_engine_tag;
  logic [TAG_ROW_WIDTH-1:0]        copy_engine_tag_row;
  logic [SLOT_ROW_WIDTH-1:0]       copy_engine_slot_row;
  logic                            copy_btb_enable;
  logic                            copy_stack_enable;
  logic                            copy_walk_running;
  logic                            other_write;
  logic                            after_other_write;
  logic                            engine_registers_equal;

  // Power measures
  logic                            edge_seen;
  logic [1:0][5:0]                 parity_now;
  logic [1:0][5:0]                 parity_before;
  logic [1:0][5:0]                 clocked;
  logic                            read_hit_bit;
  logic [1:0]                      read_hit_way;
  logic [1:0]                      directed_edge;
  logic [1:0]                      directed_edge_way;
  logic                            written;
  logic                            written_bank;
  logic [1:0]                      written_way;
  logic [TAG_ROW_WIDTH-1:0]        written_tag_row;
  logic [SLOT_ROW_WIDTH-1:0]       written_slot_row;

  // ----------------------------------------------------------------
  // Clock, reset and free inputs
  // ----------------------------------------------------------------

  // The clock gates are latches, so the model steps twice per cycle and
  // every input is taken from a flop to hold it for the whole cycle.
  always_ff @(posedge global_clock) begin
    clk        <= ~clk;
    first_step <= 1'b0;
  end

  always_ff @(posedge clk) begin
    rst_n          <= rst_n_free;
    internal_reset <= ~rst_n;
    update_valid   <= update_valid_free;
    update_packet  <= update_packet_free;
    bank_read      <= bank_read_free;
    bank_set       <= bank_set_free;
    bank_tag       <= bank_tag_free;
    bank_offset    <= bank_offset_free;
  end

  always_ff @(posedge clk) begin
    symbolic_set <= symbolic_set;
  end

  // ----------------------------------------------------------------
  // Update port, as at the top level
  // ----------------------------------------------------------------
  assign update_accept = update_valid & update_ready;

  always_ff @(posedge clk) begin
    update_ready <= rst_n & (internal_reset | update_ready_next);
  end

  always_ff @(posedge clk) begin
    if (internal_reset) begin
      port_update_valid <= 1'b0;
    end else begin
      port_update_valid <= update_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (update_accept) begin
      port_update_packet <= update_packet;
    end
  end

  // ----------------------------------------------------------------
  // Banks and update engine
  // ----------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : bank
    btb_bank bank (
      .clk               (clk),
      .reset             (internal_reset),
`ifdef GATED_MACROS
      .scan_en           (1'b0),
`endif
      .lookup_read       (bank_read[b]),
`ifdef POWER_MEASURES
      .lookup_used       (lookup_enable_next[b]),
`endif
      .lookup_set        (bank_set),
      .lookup_tag        (bank_tag),
      .lookup_offset     (bank_offset),
      .engine_read       (engine_read[b]),
`ifdef POWER_MEASURES
      .engine_slot_read  (engine_slot_read[b]),
`endif
      .engine_tag_write  (engine_tag_write[b]),
      .engine_slot_write (engine_slot_write[b]),
      .engine_set        (engine_set[b]),
      .engine_tag        (engine_tag),
      .engine_tag_row    (engine_tag_row),
      .engine_slot_row   (engine_slot_row),
      .hit_vector        (bank_hit_vector[b]),
      .hit               (bank_hit[b]),
      .way               (bank_way[b]),
      .tag_row           (bank_tag_row[b]),
      .slot_row          (bank_slot_row[b]),
      .slot_taken        (bank_slot_taken[b])
    );
  end

  // Settings outputs of later releases stay open
  btb_update update (
    .clk               (clk),
    .reset             (internal_reset),
    .scan_en           (1'b0),
    .packet_valid      (port_update_valid),
    .packet            (port_update_packet),
    .packet_accept     (update_accept),
    .ready_next        (update_ready_next),
    .bank_lookup       (bank_read),
    .bank_hit_vector   (bank_hit_vector),
    .bank_way          (bank_way),
    .bank_tag_row      (bank_tag_row),
    .bank_slot_row     (bank_slot_row),
`ifdef POWER_MEASURES
    .lookup_enable_next (lookup_enable_next),
    .engine_slot_read  (engine_slot_read),
`endif
    .engine_read       (engine_read),
    .engine_tag_write  (engine_tag_write),
    .engine_slot_write (engine_slot_write),
    .engine_set        (engine_set),
    .engine_tag        (engine_tag),
    .engine_tag_row    (engine_tag_row),
    .engine_slot_row   (engine_slot_row),
    .btb_enable        (btb_enable),
    .stack_enable      (stack_enable),
    .walk_running      (walk_running)
  );

  assign lookup_enable = btb_enable & ~walk_running;

  // F1 of a lookup, reset as the lookup pipeline resets it
  always_ff @(posedge clk) begin
    if (internal_reset) begin
      lookup_compare <= 2'b00;
    end else begin
      lookup_compare <= bank_read;
    end
    lookup_compare_set <= bank_set;
  end

  // ----------------------------------------------------------------
  // Observed state
  // ----------------------------------------------------------------
  assign state        = update.state;
  assign working_bank = update.working_pc[3];
  assign working_set  = update.working_pc[11:4];
  assign working_kept = (working_set == symbolic_set);
  assign walk_done    = update.walk_done;
  assign walk_set     = update.walk_set;

  for (genvar b = 0; b < 2; b++) begin : observed
    assign walked[b]       = walk_done[b] | (walk_set[b] > symbolic_set);
    assign read_tag_row[b] = bank[b].bank.tag_memory.read_data;
    assign engine_compare[b] = bank[b].bank.engine_compare;

    // Every macro model keeps the same set. With gated macros the RTL
    // wrappers stay, and the tag row is kept in two 64-bit macros.
`ifdef GATED_MACROS
    assign kept_tag_row[b] = {bank[b].bank.tag_memory.memory_high.kept_row,
                              bank[b].bank.tag_memory.memory_low.kept_row};

    always_comb begin
      assume (bank[b].bank.tag_memory.memory_low.kept_set == symbolic_set);
      assume (bank[b].bank.tag_memory.memory_high.kept_set == symbolic_set);
    end
`else
    assign kept_tag_row[b] = bank[b].bank.tag_memory.kept_row;

    always_comb begin
      assume (bank[b].bank.tag_memory.kept_set == symbolic_set);
    end
`endif

    for (genvar w = 0; w < WAYS; w++) begin : way
      assign read_slot_row[b][w] = bank[b].bank.slot_memories[w].slot_memory.read_data;

`ifdef GATED_MACROS
      assign kept_slot_row[b][w] = bank[b].bank.slot_memories[w].slot_memory.memory.kept_row;

      always_comb begin
        assume (bank[b].bank.slot_memories[w].slot_memory.memory.kept_set == symbolic_set);
      end
`else
      assign kept_slot_row[b][w] = bank[b].bank.slot_memories[w].slot_memory.kept_row;

      always_comb begin
        assume (bank[b].bank.slot_memories[w].slot_memory.kept_set == symbolic_set);
      end
`endif
    end

    // Cycles in which the bank's compare result is taken: the engine's
    // compare, and F1 of a lookup while lookups can hit
    assign compare_used[b] = (engine_compare[b] & working_kept)
                           | (lookup_compare[b] & (lookup_compare_set == symbolic_set) & lookup_enable);
  end

  // Rows that the readers use. With the power measures a lookup that F1
  // discards clocks no macro, and an update with the hit bit set reads
  // only its way's slot macro, so the other macros hold older rows.
`ifdef POWER_MEASURES
  for (genvar b = 0; b < 2; b++) begin : reader
    assign lookup_rows_used[b] = lookup_compare[b] & (lookup_compare_set == symbolic_set) & lookup_enable;
  end

  for (genvar w = 0; w < WAYS; w++) begin : compare_way
    assign compare_ways[w] = ~update.working_hit | (update.working_way == 2'(w));

    for (genvar b = 0; b < 2; b++) begin : bank
      assign slot_rows_kept[b][w] = (read_slot_row[b][w] == kept_slot_row[b][w]);
    end
  end

  assign compare_slot_used = ~update.working_hit | (bank_way[working_bank] == update.working_way);
  assign write_slot_used   = update.found | ~(|update.read_hit_vector);
`else
  for (genvar b = 0; b < 2; b++) begin : reader
    assign lookup_rows_used[b] = lookup_compare[b] & (lookup_compare_set == symbolic_set);
  end

  assign compare_ways      = '1;
  assign compare_slot_used = 1'b1;
  assign write_slot_used   = 1'b1;
`endif

  // ----------------------------------------------------------------
  // Start state
  // ----------------------------------------------------------------

`ifndef SEEN_TO_FAIL
  // Power-up state, with the internal reset asserted in the first cycle
  always_comb begin
    if (first_step) begin
      assume (internal_reset);
    end
  end
`else
  // A damaged copy only has to be seen to fail, so its run starts where
  // the walk after reset ends, with no lookup or update sent meanwhile,
  // and has no second reset. The kept tag rows are zero; the slot rows
  // and every register that reset leaves alone keep any value.
  always_comb begin
    assume (rst_n_free);
    if (first_step) begin
      assume (rst_n & ~internal_reset);
      assume (update_ready & ~port_update_valid & (lookup_compare == 2'b00));
      assume ((state == IDLE) & (walk_done == 2'b11) & (walk_set == '0));
      assume ((update.queue_write == '0) & (update.queue_read == '0) & (update.queue_count == '0));
      assume (btb_enable & stack_enable);
      assume (engine_compare == 2'b00);
      assume (kept_tag_row == '0);
    end
  end
`endif

  // ----------------------------------------------------------------
  // Row checks
  // ----------------------------------------------------------------
  function automatic logic [WAYS-1:0] row_hits(input logic [TAG_ROW_WIDTH-1:0] row,
                                               input logic [TAG_WIDTH-1:0]     tag);
    logic [WAYS-1:0] hits;
    for (int w = 0; w < WAYS; w++) begin
      hits[w] = row[WAY_WIDTH*w+31] & (row[WAY_WIDTH*w +: TAG_WIDTH] == tag);
    end
    return hits;
  endfunction

  function automatic logic tags_unique(input logic [TAG_ROW_WIDTH-1:0] row);
    for (int i = 0; i < WAYS; i++) begin
      for (int j = i + 1; j < WAYS; j++) begin
        if (row[WAY_WIDTH*i+31] & row[WAY_WIDTH*j+31]
            & (row[WAY_WIDTH*i +: TAG_WIDTH] == row[WAY_WIDTH*j +: TAG_WIDTH])) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic logic slots_typed(input logic [SLOT_ROW_WIDTH-1:0] row);
    return (row[SLOT_WIDTH*0+26 +: 3] <= TYPE_TAIL_CALL) & (row[SLOT_WIDTH*1+26 +: 3] <= TYPE_TAIL_CALL);
  endfunction

  function automatic logic valid_ways_typed(input logic [TAG_ROW_WIDTH-1:0]             row,
                                            input logic [WAYS-1:0][SLOT_ROW_WIDTH-1:0] slots);
    for (int w = 0; w < WAYS; w++) begin
      if (row[WAY_WIDTH*w+31] & ~slots_typed(slots[w])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ----------------------------------------------------------------
  // Mutated copies
  // ----------------------------------------------------------------

`ifdef PROVE_TAGS
  // Mutant 21 of the draw with seed 2, in both banks
  for (genvar b = 0; b < 2; b++) begin : bank_copy
    btb_bank_mutant mutant (
      .clk               (clk),
      .reset             (internal_reset),
`ifdef GATED_MACROS
      .scan_en           (1'b0),
`endif
      .lookup_read       (bank_read[b]),
`ifdef POWER_MEASURES
      .lookup_used       (lookup_enable_next[b]),
`endif
      .lookup_set        (bank_set),
      .lookup_tag        (bank_tag),
      .lookup_offset     (bank_offset),
      .engine_read       (engine_read[b]),
`ifdef POWER_MEASURES
      .engine_slot_read  (engine_slot_read[b]),
`endif
      .engine_tag_write  (engine_tag_write[b]),
      .engine_slot_write (engine_slot_write[b]),
      .engine_set        (engine_set[b]),
      .engine_tag        (engine_tag),
      .engine_tag_row    (engine_tag_row),
      .engine_slot_row   (engine_slot_row),
      .hit_vector        (copy_hit_vector[b]),
      .hit               (copy_hit[b]),
      .way               (copy_way[b]),
      .tag_row           (copy_tag_row[b]),
      .slot_row          (copy_slot_row[b]),
      .slot_taken        (copy_slot_taken[b])
    );

    // The copy's macro models return what the design's return, as one
    // set of macros would
    always_comb begin
      assume (mutant.tag_memory.read_data == read_tag_row[b]);
    end

    for (genvar w = 0; w < WAYS; w++) begin : way
      always_comb begin
        assume (mutant.slot_memories[w].slot_memory.read_data == read_slot_row[b][w]);
      end
    end
  end
`endif

`ifdef PROVE_SLOTS
`ifndef DESIGN_ONLY
  // Mutant 107 of the draw with seed 4, fed from the design's port
  // register and banks
  btb_update_mutant update_copy (
    .clk               (clk),
    .reset             (internal_reset),
    .scan_en           (1'b0),
    .packet_valid      (port_update_valid),
    .packet            (port_update_packet),
    .packet_accept     (update_accept),
    .ready_next        (copy_ready_next),
    .bank_lookup       (bank_read),
    .bank_hit_vector   (bank_hit_vector),
    .bank_way          (bank_way),
    .bank_tag_row      (bank_tag_row),
    .bank_slot_row     (bank_slot_row),
`ifdef POWER_MEASURES
    .lookup_enable_next (copy_lookup_enable_next),
    .engine_slot_read  (copy_engine_slot_read),
`endif
    .engine_read       (copy_engine_read),
    .engine_tag_write  (copy_engine_tag_write),
    .engine_slot_write (copy_engine_slot_write),
    .engine_set        (copy_engine_set),
    .engine_tag        (copy_engine_tag),
    .engine_tag_row    (copy_engine_tag_row),
    .engine_slot_row   (copy_engine_slot_row),
    .btb_enable        (copy_btb_enable),
    .stack_enable      (copy_stack_enable),
    .walk_running      (copy_walk_running)
  );

  // Registers of the copy against the design's
  assign engine_registers_equal = (update_copy.queue           == update.queue)
                                & (update_copy.queue_write     == update.queue_write)
                                & (update_copy.queue_read      == update.queue_read)
                                & (update_copy.queue_count     == update.queue_count)
                                & (update_copy.btb_enable      == update.btb_enable)
                                & (update_copy.stack_enable    == update.stack_enable)
                                & (update_copy.state           == update.state)
                                & (update_copy.working_pc      == update.working_pc)
                                & (update_copy.working_type    == update.working_type)
                                & (update_copy.working_insert  == update.working_insert)
                                & (update_copy.working_target  == update.working_target)
                                & (update_copy.working_taken   == update.working_taken)
                                & (update_copy.working_hit     == update.working_hit)
                                & (update_copy.working_way     == update.working_way)
                                & (update_copy.read_tag_row    == update.read_tag_row)
                                & (update_copy.read_slot_row   == update.read_slot_row)
                                & (update_copy.read_hit_vector == update.read_hit_vector)
                                & (update_copy.read_way        == update.read_way)
                                & (update_copy.walk_done       == update.walk_done)
                                & (update_copy.walk_set        == update.walk_set);

  // A write of another set reads free rows, on which the copy may leave
  // the cycle in another state. The copy takes the design's registers
  // back after such a write, and the proof with S set to that set checks
  // the write itself.
  assign other_write = (state == WRITE) & ~working_kept;

  always_ff @(posedge clk) begin
    after_other_write <= other_write;
  end

  always_comb begin
    if (first_step | after_other_write) begin
      assume (engine_registers_equal);
    end else begin
      engine_copy_registers: assert (engine_registers_equal);
    end
  end
`endif
`endif

  // ----------------------------------------------------------------
  // Properties
  // ----------------------------------------------------------------

  // A damaged copy's run checks only the row invariant that it names
`ifndef SEEN_TO_FAIL
`define LOOKUP_ROWS_CHECK
`define COMPARE_ROWS_CHECK
`define WRITE_SLOT_ROW_CHECK
`endif

  // Nothing is checked while the internal reset is asserted, because the
  // power-up state is then still in the registers.
  always_comb begin
    if (~internal_reset) begin
`ifdef PROVE_SLOTS
      if ((state == COMPARE) & working_kept & compare_slot_used) begin
`ifndef MUTANT_ONLY
        slot_types: assert ((bank_slot_row[working_bank] == '0) | slots_typed(bank_slot_row[working_bank]));
`endif
      end
`endif

`ifdef PROVE_SLOTS
`ifndef DESIGN_ONLY
      // Engine copy in every cycle but a write of another set
      if (~other_write) begin
        engine_copy_outputs: assert ((copy_ready_next == update_ready_next)
                                     & (copy_engine_read == engine_read)
                                     & (copy_engine_tag_write == engine_tag_write)
                                     & (copy_engine_slot_write == engine_slot_write)
                                     & (copy_engine_set == engine_set)
                                     & (copy_engine_tag == engine_tag)
                                     & ((engine_tag_write == '0) | (copy_engine_tag_row == engine_tag_row))
                                     & ((engine_slot_write == '0) | (copy_engine_slot_row == engine_slot_row))
                                     & (copy_btb_enable == btb_enable)
                                     & (copy_stack_enable == stack_enable)
                                     & (copy_walk_running == walk_running));
`ifdef POWER_MEASURES
        engine_copy_enables: assert ((copy_lookup_enable_next == lookup_enable_next)
                                     & (copy_engine_slot_read == engine_slot_read));
`endif
      end
`endif
`endif

`ifndef SEEN_TO_FAIL
      // Engine pipeline
      engine_after_walk: assert ((state == IDLE) | (&walk_done));
      engine_type: assert ((state == IDLE) | (update.working_type <= TYPE_TAIL_CALL));
      if ((state == WRITE) & working_kept) begin
        write_tag_row: assert (update.read_tag_row == kept_tag_row[working_bank]);
        write_hits: assert (update.read_hit_vector == row_hits(kept_tag_row[working_bank], engine_tag));
        write_way: assert (update.read_way == lowest_way(update.read_hit_vector));
      end
`endif

`ifdef COMPARE_ROWS_CHECK
      if ((state == COMPARE) & working_kept) begin
`ifdef POWER_MEASURES
        compare_rows: assert ((read_tag_row[working_bank] == kept_tag_row[working_bank])
                              & (&(slot_rows_kept[working_bank] | ~compare_ways)));
`else
        compare_rows: assert ((read_tag_row[working_bank] == kept_tag_row[working_bank])
                              & (read_slot_row[working_bank] == kept_slot_row[working_bank]));
`endif
      end
`endif

`ifdef WRITE_SLOT_ROW_CHECK
      if ((state == WRITE) & working_kept & write_slot_used) begin
        write_slot_row: assert (update.read_slot_row == ((|update.read_hit_vector)
                                                         ? kept_slot_row[working_bank][update.read_way]
                                                         : '0));
      end
`endif
    end
  end

  for (genvar b = 0; b < 2; b++) begin : check
    always_comb begin
      if (~internal_reset) begin
`ifdef PROVE_TAGS
        if (compare_used[b]) begin
`ifndef MUTANT_ONLY
          one_hit: assert ((bank_hit_vector[b] & (bank_hit_vector[b] - 1'b1)) == '0);
`endif
          bank_copy_outputs: assert ((copy_slot_row[b] == bank_slot_row[b])
                                     & (copy_slot_taken[b] == bank_slot_taken[b]));
        end
`endif

`ifndef SEEN_TO_FAIL
        engine_compare_state: assert (engine_compare[b] == ((state == COMPARE) & (working_bank == 1'(b))));
`endif
`ifdef LOOKUP_ROWS_CHECK
        if (lookup_rows_used[b]) begin
          lookup_rows: assert ((read_tag_row[b] == kept_tag_row[b]) & (read_slot_row[b] == kept_slot_row[b]));
        end
`endif
`ifndef SEEN_TO_FAIL
        // Kept rows once the walk has passed them
        if (walked[b]) begin
`ifdef PROVE_TAGS
          kept_tags_unique: assert (tags_unique(kept_tag_row[b]));
`endif
`ifdef PROVE_SLOTS
          kept_slots_typed: assert (valid_ways_typed(kept_tag_row[b], kept_slot_row[b]));
`endif
        end
`endif
      end
    end
  end

`ifdef PROVE_MEASURES
  // ----------------------------------------------------------------
  // Power measures
  // ----------------------------------------------------------------

  // The lookup pipeline reads one bank at most in each cycle
  always_comb begin
    assume (bank_read != 2'b11);
  end

  always_ff @(posedge clk) begin
    edge_seen <= 1'b1;
  end

  always_comb begin
    if (first_step) begin
      assume (~edge_seen);
    end
  end

  // Each macro model flips edge_parity at every edge of its clock pin,
  // so a macro was clocked at the last edge of clk exactly when the
  // parity differs from its value before that edge.
  for (genvar b = 0; b < 2; b++) begin : macros
    assign parity_now[b][0] = bank[b].bank.tag_memory.memory_low.edge_parity;
    assign parity_now[b][1] = bank[b].bank.tag_memory.memory_high.edge_parity;

    for (genvar w = 0; w < WAYS; w++) begin : slot
      assign parity_now[b][2+w] = bank[b].bank.slot_memories[w].slot_memory.memory.edge_parity;
    end
  end

  always_ff @(posedge clk) begin
    parity_before <= parity_now;
  end

  assign clocked = parity_now ^ parity_before;

  // Engine reads of an update with the hit bit set, taken at the head in
  // IDLE and held in READ
  assign read_hit_bit = (state == IDLE) ? update.head[PACKET_HIT] : update.working_hit;
  assign read_hit_way = (state == IDLE) ? update.head[PACKET_WAY +: 2] : update.working_way;

  always_ff @(posedge clk) begin
    directed_edge     <= engine_read & ~bank_read & {2{read_hit_bit & ~internal_reset}};
    directed_edge_way <= read_hit_way;
  end

  // Update writes of set S and the rows that the engine puts out
  always_ff @(posedge clk) begin
    written          <= ~internal_reset & (state == WRITE) & update.write_needed
                      & ~bank_read[working_bank] & working_kept;
    written_bank     <= working_bank;
    written_way      <= update.write_way;
    written_tag_row  <= engine_tag_row;
    written_slot_row <= engine_slot_row;
  end

  for (genvar b = 0; b < 2; b++) begin : measure
    always_comb begin
      if (~internal_reset & edge_seen) begin
        if (lookup_compare[b] & ~lookup_enable) begin
          lookup_gated: assert (clocked[b] == '0);
        end
      end
    end

    for (genvar w = 0; w < WAYS; w++) begin : way
      always_comb begin
        if (~internal_reset & edge_seen & directed_edge[b] & (directed_edge_way != 2'(w))) begin
          directed_read: assert (~clocked[b][2+w]);
        end
      end

      // The first write of an allocation is made whatever the row held
      always_comb begin
        if (~internal_reset & walk_done[b] & update.found
            & bank[b].bank.slot_memories[w].slot_memory.memory.ce_in
            & bank[b].bank.slot_memories[w].slot_memory.memory.we_in
            & (bank[b].bank.slot_memories[w].slot_memory.memory.addr_in == symbolic_set)) begin
          slot_write_changes: assert (bank[b].bank.slot_memories[w].slot_memory.memory.wd_in
                                      != kept_slot_row[b][w]);
        end
      end
    end

    // Walk writes clear every row, changed or not
    always_comb begin
      if (~internal_reset & walk_done[b]) begin
        if (bank[b].bank.tag_memory.memory_low.ce_in & bank[b].bank.tag_memory.memory_low.we_in
            & (bank[b].bank.tag_memory.memory_low.addr_in == symbolic_set)) begin
          tag_low_write_changes: assert (bank[b].bank.tag_memory.memory_low.wd_in
                                         != kept_tag_row[b][TAG_ROW_WIDTH/2-1:0]);
        end
        if (bank[b].bank.tag_memory.memory_high.ce_in & bank[b].bank.tag_memory.memory_high.we_in
            & (bank[b].bank.tag_memory.memory_high.addr_in == symbolic_set)) begin
          tag_high_write_changes: assert (bank[b].bank.tag_memory.memory_high.wd_in
                                          != kept_tag_row[b][TAG_ROW_WIDTH-1:TAG_ROW_WIDTH/2]);
        end
      end
    end
  end

  // A write that is left out must be one that would change nothing
  always_comb begin
    if (~internal_reset & edge_seen & written) begin
      rows_written: assert ((kept_tag_row[written_bank] == written_tag_row)
                            & (kept_slot_row[written_bank][written_way] == written_slot_row));
    end
  end
`endif

endmodule
