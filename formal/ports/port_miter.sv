// ------------------------------------------------------------------
// port_miter.sv  releases 3.0 and 3.1 compared at the ports
// ------------------------------------------------------------------
module port_miter
  import btb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [15:0] scan_in,
  input logic        fetch_ready,
  input logic        redirect_valid,
  input logic [4:0]  redirect_id,
  input logic [45:0] redirect_target,
  input logic [1:0]  redirect_action,
  input logic [45:0] redirect_return,
  input logic        redirect_keep,
  input logic        update_valid,
  input logic        update_config,
  input logic [45:0] update_pc,
  input logic [2:0]  update_type,
  input logic [45:0] update_target,
  input logic        update_taken,
  input logic        update_hit,
  input logic [1:0]  update_way,
  input logic        retire_valid,
  input logic [4:0]  retire_id,
  input logic [1:0]  retire_action,
  input logic [45:0] retire_return
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] COMPARE = 2'd2;
  localparam logic [1:0] WRITE   = 2'd3;

  // Macro positions in a bank: tag low, tag high, slots 0 to 3
  localparam int MACROS = 6;
  localparam int SLOT   = 2;

  typedef struct packed {
    logic [15:0] scan_out;
    logic        fetch_valid;
    logic        fetch_epoch;
    logic [4:0]  fetch_id;
    logic [45:0] fetch_start;
    logic [2:0]  fetch_end;
    logic        fetch_taken;
    logic [2:0]  fetch_type;
    logic [45:0] fetch_next;
    logic        fetch_hit;
    logic [1:0]  fetch_way;
    logic        redirect_ready;
    logic        update_ready;
    logic        retire_ready;
  } block_outputs_t;

  // Start and set S
  logic                                    first_step = 1'b1;
  logic [SET_WIDTH-1:0]                    symbolic_set;

  // Ports of both copies
  block_outputs_t                          reference_ports;
  block_outputs_t                          revised_ports;

  // Macro pins and rows, indexed by copy (0 reference, 1 revised), bank
  // and position
  logic [1:0][1:0][MACROS-1:0]             macro_enable;
  logic [1:0][1:0][MACROS-1:0][7:0]        macro_address;
  logic [1:0][1:0][MACROS-1:0][63:0]       macro_output;
  logic [1:0][1:0][MACROS-1:0][63:0]       macro_kept_row;
  logic [1:0][1:0][MACROS-1:0][7:0]        macro_kept_set;
  logic [1:0][1:0][MACROS-1:0][63:0]       macro_free_data;
  logic [1:0][MACROS-1:0]                  both_clocked = '1;

  // Reference engine, seen through the hierarchy
  logic [1:0]                              state;
  logic                                    working_bank;
  logic                                    working_kept;
  logic                                    working_hit;
  logic [1:0]                              working_way;
  logic [1:0]                              engine_compare;
  logic [1:0][TAG_ROW_WIDTH-1:0]           kept_tag_row;
  logic [1:0][WAYS-1:0][SLOT_ROW_WIDTH-1:0] kept_slot_row;
  logic                                    lookup_enable;
  logic [WAYS-1:0]                         row_hit_vector;

  // Register groups equal in both copies
  logic                                    ports_equal;
  logic                                    port_registers_equal;
  logic                                    lookup_registers_equal;
  logic [1:0]                              slot_fields_equal;
  logic [1:0]                              slot_fields_used;
  logic                                    inflight_registers_equal;
  logic                                    stack_registers_equal;
  logic                                    engine_registers_equal;
  logic [1:0]                              revised_compare;
  logic [1:0]                              engine_compare_used;
  logic [1:0]                              engine_compare_matched;
  logic                                    read_slot_row_equal;
  logic                                    read_slot_row_used;
  logic                                    kept_rows_equal;
  logic                                    macro_outputs_equal;
  logic                                    registers_equal;
  logic [2:0]                              prediction_entries_equal;
  logic [7:0]                              packet_entries_equal;
  logic [31:0]                             checkpoints_equal;

  // ----------------------------------------------------------------
  // Both releases on the same inputs
  // ----------------------------------------------------------------
`define BLOCK_PORTS(outputs) \
    .clk             (clk), \
    .rst_n           (rst_n), \
    .scan_en         (1'b0), \
    .scan_in         (scan_in), \
    .scan_out        (outputs.scan_out), \
    .fetch_valid     (outputs.fetch_valid), \
    .fetch_epoch     (outputs.fetch_epoch), \
    .fetch_id        (outputs.fetch_id), \
    .fetch_start     (outputs.fetch_start), \
    .fetch_end       (outputs.fetch_end), \
    .fetch_taken     (outputs.fetch_taken), \
    .fetch_type      (outputs.fetch_type), \
    .fetch_next      (outputs.fetch_next), \
    .fetch_hit       (outputs.fetch_hit), \
    .fetch_way       (outputs.fetch_way), \
    .fetch_ready     (fetch_ready), \
    .redirect_valid  (redirect_valid), \
    .redirect_id     (redirect_id), \
    .redirect_target (redirect_target), \
    .redirect_action (redirect_action), \
    .redirect_return (redirect_return), \
    .redirect_keep   (redirect_keep), \
    .redirect_ready  (outputs.redirect_ready), \
    .update_valid    (update_valid), \
    .update_config   (update_config), \
    .update_pc       (update_pc), \
    .update_type     (update_type), \
    .update_target   (update_target), \
    .update_taken    (update_taken), \
    .update_hit      (update_hit), \
    .update_way      (update_way), \
    .update_ready    (outputs.update_ready), \
    .retire_valid    (retire_valid), \
    .retire_id       (retire_id), \
    .retire_action   (retire_action), \
    .retire_return   (retire_return), \
    .retire_ready    (outputs.retire_ready)

  btb_reference reference (
    `BLOCK_PORTS(reference_ports)
  );

  btb revised (
    `BLOCK_PORTS(revised_ports)
  );

  assign ports_equal = (reference_ports == revised_ports);

  always_ff @(posedge clk) begin
    first_step   <= 1'b0;
    symbolic_set <= symbolic_set;
  end

  // ----------------------------------------------------------------
  // Macro models
  // ----------------------------------------------------------------
`define OBSERVE_MACRO(copy, index, b, m, path) \
  assign macro_enable[index][b][m]    = copy.bank[b].bank.path.ce_in; \
  assign macro_address[index][b][m]   = copy.bank[b].bank.path.addr_in; \
  assign macro_output[index][b][m]    = copy.bank[b].bank.path.rd_out; \
  assign macro_kept_row[index][b][m]  = copy.bank[b].bank.path.kept_row; \
  assign macro_kept_set[index][b][m]  = copy.bank[b].bank.path.kept_set; \
  assign macro_free_data[index][b][m] = copy.bank[b].bank.path.other_data;

  for (genvar b = 0; b < 2; b++) begin : observe
    `OBSERVE_MACRO(reference, 0, b, 0, tag_memory.memory_low)
    `OBSERVE_MACRO(reference, 0, b, 1, tag_memory.memory_high)
    `OBSERVE_MACRO(revised, 1, b, 0, tag_memory.memory_low)
    `OBSERVE_MACRO(revised, 1, b, 1, tag_memory.memory_high)

    for (genvar w = 0; w < WAYS; w++) begin : way
      `OBSERVE_MACRO(reference, 0, b, SLOT + w, slot_memories[w].slot_memory.memory)
      `OBSERVE_MACRO(revised, 1, b, SLOT + w, slot_memories[w].slot_memory.memory)
      assign kept_slot_row[b][w] = macro_kept_row[0][b][SLOT+w];
    end

    assign kept_tag_row[b] = {macro_kept_row[0][b][1], macro_kept_row[0][b][0]};

    // Every model keeps set S. The two macros at one position stand for
    // one memory, so they return the same data for the other sets.
    for (genvar m = 0; m < MACROS; m++) begin : position
      always_comb begin
        assume (macro_kept_set[0][b][m] == symbolic_set);
        assume (macro_kept_set[1][b][m] == symbolic_set);
        assume (macro_free_data[0][b][m] == macro_free_data[1][b][m]);
      end
    end
  end

  // Positions clocked in both copies at the last edge. Before the first
  // edge the outputs are equal by the start state.
  always_ff @(posedge clk) begin
    both_clocked <= macro_enable[0] & macro_enable[1];
  end

  // ----------------------------------------------------------------
  // Reference engine and lookup enable
  // ----------------------------------------------------------------
  assign state          = reference.update.state;
  assign working_bank   = reference.update.working_pc[3];
  assign working_kept   = (reference.update.working_pc[11:4] == symbolic_set);
  assign working_hit    = reference.update.working_hit;
  assign working_way    = reference.update.working_way;
  assign engine_compare = {reference.bank[1].bank.engine_compare, reference.bank[0].bank.engine_compare};
  assign lookup_enable  = reference.btb_enable & ~reference.walk_running;

  // ----------------------------------------------------------------
  // Registers of both copies
  // ----------------------------------------------------------------
  assign port_registers_equal = (reference.internal_reset       == revised.internal_reset)
                              & (reference.redirect_ready       == revised.redirect_ready)
                              & (reference.port_redirect_valid  == revised.port_redirect_valid)
                              & (reference.port_redirect_id     == revised.port_redirect_id)
                              & (reference.port_redirect_target == revised.port_redirect_target)
                              & (reference.port_redirect_action == revised.port_redirect_action)
                              & (reference.port_redirect_return == revised.port_redirect_return)
                              & (reference.port_redirect_keep   == revised.port_redirect_keep)
                              & (reference.update_ready         == revised.update_ready)
                              & (reference.port_update_valid    == revised.port_update_valid)
                              & (reference.port_update_packet   == revised.port_update_packet)
                              & (reference.retire_ready         == revised.retire_ready)
                              & (reference.port_retire_valid    == revised.port_retire_valid)
                              & (reference.port_retire_id       == revised.port_retire_id)
                              & (reference.port_retire_action   == revised.port_retire_action)
                              & (reference.port_retire_return   == revised.port_retire_return);

  assign lookup_registers_equal = (reference.lookup.held_valid    == revised.lookup.held_valid)
                                & (reference.lookup.held_address  == revised.lookup.held_address)
                                & (reference.lookup.f1_valid      == revised.lookup.f1_valid)
                                & (reference.lookup.f1_address    == revised.lookup.f1_address)
                                & (reference.lookup.f2_valid      == revised.lookup.f2_valid)
                                & (reference.lookup.f2_address    == revised.lookup.f2_address)
                                & (reference.lookup.f2_hit        == revised.lookup.f2_hit)
                                & (reference.lookup.f2_way        == revised.lookup.f2_way)
                                & (reference.lookup.f2_slot_taken == revised.lookup.f2_slot_taken);

  // F2 takes a slot's fields only while the slot is taken
  for (genvar k = 0; k < 2; k++) begin : slot_fields
    assign slot_fields_used[k]  = reference.lookup.f2_hit | reference.lookup.f2_slot_taken[k];
    assign slot_fields_equal[k] = (reference.lookup.f2_slot_offset[k] == revised.lookup.f2_slot_offset[k])
                                & (reference.lookup.f2_slot_type[k]   == revised.lookup.f2_slot_type[k])
                                & (reference.lookup.f2_slot_target[k] == revised.lookup.f2_slot_target[k])
                                & (reference.lookup.f2_slot_push[k]   == revised.lookup.f2_slot_push[k])
                                & (reference.lookup.f2_slot_pop[k]    == revised.lookup.f2_slot_pop[k]);
  end

  for (genvar i = 0; i < 3; i++) begin : prediction_entry
    assign prediction_entries_equal[i] = (reference.inflight.entry[i].stored_prediction
                                          == revised.inflight.entry[i].stored_prediction);
  end

  assign inflight_registers_equal = (&prediction_entries_equal)
                                  & (reference.inflight.next_id     == revised.inflight.next_id)
                                  & (reference.inflight.in_flight   == revised.inflight.in_flight)
                                  & (reference.inflight.epoch       == revised.inflight.epoch)
                                  & (reference.inflight.queue_write == revised.inflight.queue_write)
                                  & (reference.inflight.queue_read  == revised.inflight.queue_read)
                                  & (reference.inflight.queue_count == revised.inflight.queue_count)
                                  & (reference.inflight.fetch_valid == revised.inflight.fetch_valid)
                                  & (reference.inflight.fetch_epoch == revised.inflight.fetch_epoch)
                                  & (reference.inflight.fetch_id    == revised.inflight.fetch_id)
                                  & (reference.inflight.fetch_start == revised.inflight.fetch_start)
                                  & (reference.inflight.fetch_end   == revised.inflight.fetch_end)
                                  & (reference.inflight.fetch_taken == revised.inflight.fetch_taken)
                                  & (reference.inflight.fetch_type  == revised.inflight.fetch_type)
                                  & (reference.inflight.fetch_next  == revised.inflight.fetch_next)
                                  & (reference.inflight.fetch_hit   == revised.inflight.fetch_hit)
                                  & (reference.inflight.fetch_way   == revised.inflight.fetch_way);

  for (genvar i = 0; i < 32; i++) begin : checkpoint
    assign checkpoints_equal[i] = (reference.return_stack.checkpoint[i].saved_pointer
                                   == revised.return_stack.checkpoint[i].saved_pointer);
  end

  assign stack_registers_equal = (&checkpoints_equal)
                               & (reference.return_stack.entries              == revised.return_stack.entries)
                               & (reference.return_stack.pointer              == revised.return_stack.pointer)
                               & (reference.return_stack.occupancy            == revised.return_stack.occupancy)
                               & (reference.return_stack.filled               == revised.return_stack.filled)
                               & (reference.return_stack.top                  == revised.return_stack.top)
                               & (reference.return_stack.restore_pending      == revised.return_stack.restore_pending)
                               & (reference.return_stack.restore_copy         == revised.return_stack.restore_copy)
                               & (reference.return_stack.restore_from_retire  == revised.return_stack.restore_from_retire)
                               & (reference.return_stack.restore_push         == revised.return_stack.restore_push)
                               & (reference.return_stack.restore_pop          == revised.return_stack.restore_pop)
                               & (reference.return_stack.checkpoint_pointer   == revised.return_stack.checkpoint_pointer)
                               & (reference.return_stack.checkpoint_occupancy == revised.return_stack.checkpoint_occupancy)
                               & (reference.retire_stack.entries              == revised.retire_stack.entries)
                               & (reference.retire_stack.pointer              == revised.retire_stack.pointer)
                               & (reference.retire_stack.occupancy            == revised.retire_stack.occupancy);

  for (genvar i = 0; i < 8; i++) begin : packet_entry
    assign packet_entries_equal[i] = (reference.update.entry[i].stored_packet
                                      == revised.update.entry[i].stored_packet);
  end

  assign engine_registers_equal = (&packet_entries_equal)
                                & (reference.update.queue_write        == revised.update.queue_write)
                                & (reference.update.queue_read         == revised.update.queue_read)
                                & (reference.update.queue_count        == revised.update.queue_count)
                                & (reference.update.btb_enable         == revised.update.btb_enable)
                                & (reference.update.stack_enable       == revised.update.stack_enable)
                                & (reference.update.conditional_enable == revised.update.conditional_enable)
                                & (reference.update.tail_call_disable  == revised.update.tail_call_disable)
                                & (reference.update.state              == revised.update.state)
                                & (reference.update.working_pc         == revised.update.working_pc)
                                & (reference.update.working_type       == revised.update.working_type)
                                & (reference.update.working_insert     == revised.update.working_insert)
                                & (reference.update.working_target     == revised.update.working_target)
                                & (reference.update.working_taken      == revised.update.working_taken)
                                & (reference.update.working_hit        == revised.update.working_hit)
                                & (reference.update.working_way        == revised.update.working_way)
                                & (reference.update.read_tag_row       == revised.update.read_tag_row)
                                & (reference.update.read_hit_vector    == revised.update.read_hit_vector)
                                & (reference.update.read_way           == revised.update.read_way)
                                & (reference.update.walk_done          == revised.update.walk_done)
                                & (reference.update.walk_set           == revised.update.walk_set)
`ifndef COMPARE_BY_USE
                                & (reference.bank[0].bank.engine_compare == revised.bank[0].bank.engine_compare)
                                & (reference.bank[1].bank.engine_compare == revised.bank[1].bank.engine_compare);
`else
                                & (&engine_compare_matched);

  // A bank's compare flag picks the tag of its compare, and only the
  // engine's compare cycle and F1 take that bank's results
  assign revised_compare = {revised.bank[1].bank.engine_compare, revised.bank[0].bank.engine_compare};

  for (genvar b = 0; b < 2; b++) begin : compare_use
    assign engine_compare_used[b]    = ((state == COMPARE) & (working_bank == 1'(b)))
                                     | (reference.lookup.f1_valid & (reference.lookup.f1_bank == 1'(b)));
    assign engine_compare_matched[b] = ~engine_compare_used[b] | (engine_compare[b] == revised_compare[b]);
  end
`endif

  // The write takes the captured slot row only where the block was found
  // or every slot macro was read
  assign read_slot_row_used  = (state == WRITE) & (~working_hit | (reference.update.read_way == working_way));
  assign read_slot_row_equal = (reference.update.read_slot_row == revised.update.read_slot_row);

  assign kept_rows_equal     = (macro_kept_row[0] == macro_kept_row[1]);
  assign macro_outputs_equal = (macro_output[0] == macro_output[1]);

  assign registers_equal = port_registers_equal & lookup_registers_equal & (&slot_fields_equal)
                         & inflight_registers_equal & stack_registers_equal & engine_registers_equal
                         & read_slot_row_equal & kept_rows_equal & macro_outputs_equal;

  // ----------------------------------------------------------------
  // Start state
  // ----------------------------------------------------------------

`ifndef SEEN_TO_FAIL
  // One power-up state in both copies, with the internal reset asserted.
  // The engine must be idle with no compare pending, because a write state
  // left by power-up could write a macro in the first cycle, where only
  // release 3.1 would skip it.
  always_comb begin
    if (first_step) begin
      assume (registers_equal);
      assume (reference.internal_reset);
      assume ((state == IDLE) & (engine_compare == 2'b00));
    end
  end

`ifdef COMPARE_BY_USE
  // Both copies start with no compare pending
  always_comb begin
    if (first_step) begin
      assume (revised_compare == 2'b00);
    end
  end
`endif
`else
  // A damaged copy only has to be seen to fail, so its run starts where
  // the walk after reset ends, with no lookup or update sent meanwhile,
  // and has no second reset. The flow sets every other register to zero,
  // and these assumptions must agree with it.
  always_comb begin
    assume (rst_n);
    if (first_step) begin
      assume (registers_equal);
      assume (~reference.internal_reset);
      assume (reference.redirect_ready & ~reference.port_redirect_valid);
      assume (reference.update_ready & ~reference.port_update_valid);
      assume (reference.retire_ready & ~reference.port_retire_valid);
      assume (~reference.lookup.held_valid & ~reference.lookup.f1_valid & ~reference.lookup.f2_valid);
      assume ((reference.inflight.next_id == '0) & (reference.inflight.in_flight == '0));
      assume (~reference.inflight.epoch & ~reference.inflight.fetch_valid);
      assume ((reference.inflight.queue_write == '0) & (reference.inflight.queue_read == '0));
      assume (reference.inflight.queue_count == '0);
      assume (~reference.return_stack.restore_pending & (reference.return_stack.restore_copy == '0));
      assume ((reference.return_stack.pointer == '0) & (reference.return_stack.occupancy == '0));
      assume (~reference.return_stack.filled);
      assume ((reference.retire_stack.pointer == '0) & (reference.retire_stack.occupancy == '0));
      assume ((reference.update.queue_write == '0) & (reference.update.queue_read == '0));
      assume (reference.update.queue_count == '0);
      assume (reference.update.btb_enable & reference.update.stack_enable);
      assume (reference.update.conditional_enable & ~reference.update.tail_call_disable);
      assume ((state == IDLE) & (reference.update.walk_done == 2'b11) & (reference.update.walk_set == '0));
      assume (engine_compare == 2'b00);
      assume (kept_tag_row == '0);
    end
  end
`endif

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  always_comb begin
    block_ports: assert (ports_equal);
  end

  // ----------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------

`ifndef PORTS_ONLY
  always_comb begin
    port_registers: assert (port_registers_equal);
    lookup_registers: assert (lookup_registers_equal);
    inflight_registers: assert (inflight_registers_equal);
    stack_registers: assert (stack_registers_equal);
    engine_registers: assert (engine_registers_equal);
    macro_rows: assert (kept_rows_equal);
    if (read_slot_row_used) begin
      read_slot_row: assert (read_slot_row_equal);
    end

    // Reference engine on set S
    engine_after_walk: assert ((state == IDLE) | (&reference.update.walk_done));
    if ((state == WRITE) & working_kept) begin
      write_tag_row: assert (reference.update.read_tag_row == kept_tag_row[working_bank]);
      if (reference.update.read_hit_vector != '0) begin
        write_slot_row: assert (reference.update.read_slot_row
                                == kept_slot_row[working_bank][reference.update.read_way]);
      end
    end
  end

`ifdef WRITE_HITS
  // The captured hit vector and way are those of the captured tag row
  // for the working tag, because the compare cycle took the engine's tag
  for (genvar w = 0; w < WAYS; w++) begin : row_hit
    assign row_hit_vector[w] = reference.update.read_tag_row[WAY_WIDTH*w+31]
                             & (reference.update.read_tag_row[WAY_WIDTH*w +: TAG_WIDTH] == reference.update.engine_tag);
  end

  always_comb begin
    if (state == WRITE) begin
      write_hits: assert ((reference.update.read_hit_vector == row_hit_vector)
                          & (reference.update.read_way == lowest_way(row_hit_vector)));
    end
  end
`endif

  for (genvar k = 0; k < 2; k++) begin : check_slot
    always_comb begin
      if (slot_fields_used[k]) begin
        slot_fields: assert (slot_fields_equal[k]);
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : check_bank
    always_comb begin
      engine_compare_state: assert (engine_compare[b] == ((state == COMPARE) & (working_bank == 1'(b))));

      // F1 takes a bank's results only while lookups can hit, and then
      // all six macros of the bank were clocked in both copies
      if (reference.lookup.f1_valid & lookup_enable & (reference.lookup.f1_bank == 1'(b))) begin
        lookup_clocked: assert (&both_clocked[b]);
      end

      // The compare cycle takes both tag halves, and the slot row of
      // every way that the update may write
      if (engine_compare[b]) begin
        engine_tags_clocked: assert (&both_clocked[b][1:0]);
      end

      if (engine_compare[b] & working_kept) begin
        compare_rows: assert (macro_output[0][b] == macro_kept_row[0][b]);
      end
    end

    for (genvar w = 0; w < WAYS; w++) begin : check_way
      always_comb begin
        if (engine_compare[b] & (~working_hit | (working_way == 2'(w)))) begin
          engine_slot_clocked: assert (both_clocked[b][SLOT+w]);
        end
      end
    end

    // Two macros clocked together read one address, so the shared free
    // data stands for one row
    for (genvar m = 0; m < MACROS; m++) begin : check_position
      always_comb begin
        if (macro_enable[0][b][m] & macro_enable[1][b][m]) begin
          macro_addresses: assert (macro_address[0][b][m] == macro_address[1][b][m]);
        end
        if (both_clocked[b][m]) begin
          macro_outputs: assert (macro_output[0][b][m] == macro_output[1][b][m]);
        end
      end
    end
  end
`endif

endmodule
