// ------------------------------------------------------------------
// engine_miter.sv  engine against its mutated copy, every set free
// ------------------------------------------------------------------
module engine_miter
  import btb_pkg::*;
(
  input logic                           rst_n_free,
  input logic                           update_valid_free,
  input logic [PACKET_WIDTH-1:0]        update_packet_free,
  input logic [1:0]                     bank_read_free,
  input logic [1:0][WAYS-1:0]           bank_hit_vector_free,
  input logic [1:0][1:0]                bank_way_free,
  input logic [1:0][TAG_ROW_WIDTH-1:0]  bank_tag_row_free,
  input logic [1:0][SLOT_ROW_WIDTH-1:0] bank_slot_row_free
);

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
  logic [1:0][WAYS-1:0]            bank_hit_vector;
  logic [1:0][1:0]                 bank_way;
  logic [1:0][TAG_ROW_WIDTH-1:0]   bank_tag_row;
  logic [1:0][SLOT_ROW_WIDTH-1:0]  bank_slot_row;

  // Update port
  logic                            update_ready;
  logic                            update_accept;
  logic                            port_update_valid;
  logic [PACKET_WIDTH-1:0]         port_update_packet;

  // Engine
  logic                            ready_next;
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
  logic [1:0]                      state;
  logic                            working_bank;

  // Mutated copy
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
  logic                            engine_registers_equal;
  logic                            compare_slot_used;
  logic                            write_slot_used;

  // ----------------------------------------------------------------
  // Clock, reset and free inputs
  // ----------------------------------------------------------------

  // The queue's clock gates are latches, so the model steps twice per
  // cycle and every input is taken from a flop to hold it for the whole
  // cycle. The bank results are free for every set.
  always_ff @(posedge global_clock) begin
    clk        <= ~clk;
    first_step <= 1'b0;
  end

  always_ff @(posedge clk) begin
    rst_n           <= rst_n_free;
    internal_reset  <= ~rst_n;
    update_valid    <= update_valid_free;
    update_packet   <= update_packet_free;
    bank_read       <= bank_read_free;
    bank_hit_vector <= bank_hit_vector_free;
    bank_way        <= bank_way_free;
    bank_tag_row    <= bank_tag_row_free;
    bank_slot_row   <= bank_slot_row_free;
  end

  // ----------------------------------------------------------------
  // Update port, as at the top level
  // ----------------------------------------------------------------
  assign update_accept = update_valid & update_ready;

  always_ff @(posedge clk) begin
    update_ready <= rst_n & (internal_reset | ready_next);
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
  // Engine and its copy
  // ----------------------------------------------------------------

  // Settings outputs of later releases stay open
  btb_update update (
    .clk               (clk),
    .reset             (internal_reset),
    .scan_en           (1'b0),
    .packet_valid      (port_update_valid),
    .packet            (port_update_packet),
    .packet_accept     (update_accept),
    .ready_next        (ready_next),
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

  assign state        = update.state;
  assign working_bank = update.working_pc[3];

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

  function automatic logic slots_typed(input logic [SLOT_ROW_WIDTH-1:0] row);
    return (row[SLOT_WIDTH*0+26 +: 3] <= TYPE_TAIL_CALL) & (row[SLOT_WIDTH*1+26 +: 3] <= TYPE_TAIL_CALL);
  endfunction

  // ----------------------------------------------------------------
  // Start state and the slot type lemma
  // ----------------------------------------------------------------

  // Both copies stand for one engine, and the run starts with the
  // internal reset asserted
`ifndef WITHOUT_LEMMA
  always_comb begin
    if (first_step) begin
      assume (internal_reset);
      assume (engine_registers_equal);
    end
  end
`else
  // The engine takes no packet during the 256-cycle walk, so the search
  // without the lemma starts where the walk ends, with an empty queue
  always_comb begin
    assume (rst_n_free);
    if (first_step) begin
      assume (rst_n & ~internal_reset & update_ready & ~port_update_valid);
      assume ((state == 2'd0) & (update.walk_done == 2'b11) & (update.queue_count == '0));
      assume (engine_registers_equal);
    end
  end
`endif

  // The slots_design proof shows, with no copy in its harness, that the
  // slot row of the compare cycle is zero or typed for set S, so for
  // every set. Here it is an assumption on the free bank results. With
  // the power measures it holds where found can be set, since an update
  // with the hit bit set reads only its own way's slot macro.
`ifdef POWER_MEASURES
  assign compare_slot_used = ~update.working_hit | (bank_way[working_bank] == update.working_way);
  assign write_slot_used   = ~update.working_hit | (update.read_way == update.working_way);
`else
  assign compare_slot_used = 1'b1;
  assign write_slot_used   = 1'b1;
`endif

`ifndef WITHOUT_LEMMA
  always_comb begin
    if (~internal_reset & (state == COMPARE) & compare_slot_used) begin
      assume ((bank_slot_row[working_bank] == '0) | slots_typed(bank_slot_row[working_bank]));
    end
  end
`endif

  // ----------------------------------------------------------------
  // Properties
  // ----------------------------------------------------------------
  always_comb begin
    if (~first_step) begin
      engine_copy_registers: assert (engine_registers_equal);
    end
    if (~internal_reset) begin
      engine_copy_outputs: assert ((copy_ready_next == ready_next)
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

`ifndef WITHOUT_LEMMA
    // Induction invariant: the row that WRITE uses came from a compare
    if (~internal_reset & (state == WRITE) & write_slot_used) begin
      write_row_typed: assert ((update.read_slot_row == '0) | slots_typed(update.read_slot_row));
    end
`endif
  end

endmodule
