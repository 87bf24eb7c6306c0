// ------------------------------------------------------------------
// gated_read.sv  macro read data used only after enabled edges
// ------------------------------------------------------------------
module gated_read (
  input logic        rst_n_free,
  input logic        fetch_ready_free,
  input logic        redirect_valid_free,
  input logic [4:0]  redirect_id_free,
  input logic [45:0] redirect_target_free,
  input logic [1:0]  redirect_action_free,
  input logic [45:0] redirect_return_free,
  input logic        redirect_keep_free,
  input logic        update_valid_free,
  input logic        update_config_free,
  input logic [45:0] update_pc_free,
  input logic [2:0]  update_type_free,
  input logic [45:0] update_target_free,
  input logic        update_taken_free,
  input logic        update_hit_free,
  input logic [1:0]  update_way_free,
  input logic        retire_valid_free,
  input logic [4:0]  retire_id_free,
  input logic [1:0]  retire_action_free,
  input logic [45:0] retire_return_free
);

  localparam int         MACROS  = 6;
  localparam logic [1:0] COMPARE = 2'd2;

  // Clock and inputs
  (* gclk *) logic global_clock;
  logic            clk = 1'b0;
  logic            first_step = 1'b1;
  logic            clocked;
  logic            rst_n;
  logic            fetch_ready;
  logic            redirect_valid;
  logic [4:0]      redirect_id;
  logic [45:0]     redirect_target;
  logic [1:0]      redirect_action;
  logic [45:0]     redirect_return;
  logic            redirect_keep;
  logic            update_valid;
  logic            update_config;
  logic [45:0]     update_pc;
  logic [2:0]      update_type;
  logic [45:0]     update_target;
  logic            update_taken;
  logic            update_hit;
  logic [1:0]      update_way;
  logic            retire_valid;
  logic [4:0]      retire_id;
  logic [1:0]      retire_action;
  logic [45:0]     retire_return;

  // Readers and macros of each bank
  logic [1:0]              lookup_reads;
  logic [1:0]              engine_reads;
  logic [MACROS-1:0]       engine_macros;
  logic [1:0][MACROS-1:0]  parity_now;
  logic [1:0][MACROS-1:0]  parity_before;
  logic [1:0][MACROS-1:0]  enabled_edge;
  logic [1:0][MACROS-1:0]  fresh;

  // ----------------------------------------------------------------
  // Clock and free inputs
  // ----------------------------------------------------------------

  // The clock gates are latches, so the model steps twice per cycle and
  // every input is taken from a flop to hold it for the whole cycle.
  always_ff @(posedge global_clock) begin
    clk        <= ~clk;
    first_step <= 1'b0;
  end

  always_ff @(posedge clk) begin
    clocked         <= 1'b1;
    rst_n           <= rst_n_free;
    fetch_ready     <= fetch_ready_free;
    redirect_valid  <= redirect_valid_free;
    redirect_id     <= redirect_id_free;
    redirect_target <= redirect_target_free;
    redirect_action <= redirect_action_free;
    redirect_return <= redirect_return_free;
    redirect_keep   <= redirect_keep_free;
    update_valid    <= update_valid_free;
    update_config   <= update_config_free;
    update_pc       <= update_pc_free;
    update_type     <= update_type_free;
    update_target   <= update_target_free;
    update_taken    <= update_taken_free;
    update_hit      <= update_hit_free;
    update_way      <= update_way_free;
    retire_valid    <= retire_valid_free;
    retire_id       <= retire_id_free;
    retire_action   <= retire_action_free;
    retire_return   <= retire_return_free;
  end

  always_comb begin
    if (first_step) begin
      assume (~clocked);
    end
  end

`ifdef FROM_RESET
  // A damaged copy is searched from the internal reset, with no second
  // reset
  always_comb begin
    assume (rst_n_free);
    if (first_step) begin
      assume (block.internal_reset);
    end
  end
`endif

`ifdef AFTER_WALK
  // The engine runs only after the 256-cycle walk, which a search from
  // reset does not cross, so this search starts where the walk ends with
  // no update sent and no lookup issued meanwhile. The other units keep
  // any value.
  always_comb begin
    assume (rst_n_free);
    if (first_step) begin
      assume (rst_n & ~block.internal_reset);
      assume ((block.update.state == 2'd0) & (block.update.walk_done == 2'b11));
      assume ((block.update.queue_count == '0) & ~block.port_update_valid & block.update_ready);
      assume (~block.lookup.f1_valid & ~block.lookup.f2_valid & ~block.lookup.held_valid);
      assume (block.bank[0].bank.engine_compare == 1'b0);
      assume (block.bank[1].bank.engine_compare == 1'b0);
    end
  end
`endif

  // ----------------------------------------------------------------
  // Design, in functional mode
  // ----------------------------------------------------------------

  // Outputs stay open
  btb block (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (),
    .fetch_valid     (),
    .fetch_epoch     (),
    .fetch_id        (),
    .fetch_start     (),
    .fetch_end       (),
    .fetch_taken     (),
    .fetch_type      (),
    .fetch_next      (),
    .fetch_hit       (),
    .fetch_way       (),
    .fetch_ready     (fetch_ready),
    .redirect_valid  (redirect_valid),
    .redirect_id     (redirect_id),
    .redirect_target (redirect_target),
    .redirect_action (redirect_action),
    .redirect_return (redirect_return),
    .redirect_keep   (redirect_keep),
    .redirect_ready  (),
    .update_valid    (update_valid),
    .update_config   (update_config),
    .update_pc       (update_pc),
    .update_type     (update_type),
    .update_target   (update_target),
    .update_taken    (update_taken),
    .update_hit      (update_hit),
    .update_way      (update_way),
    .update_ready    (),
    .retire_valid    (retire_valid),
    .retire_id       (retire_id),
    .retire_action   (retire_action),
    .retire_return   (retire_return),
    .retire_ready    ()
  );

  // ----------------------------------------------------------------
  // Readers
  // ----------------------------------------------------------------

  // The F2 registers load the bank results only in F1 of a lookup, and
  // the engine's row registers only in its compare cycle, so these are
  // the only cycles in which any macro's read data reaches a register.
  // With the power measures F1 uses the rows only while the lookup
  // enable is high, and the engine uses the slot row only where found
  // can be set, which with the hit bit set is in the update's own way.
  for (genvar b = 0; b < 2; b++) begin : reader
`ifdef POWER_MEASURES
    assign lookup_reads[b] = block.lookup.f1_valid & (block.lookup.f1_bank == 1'(b)) & block.lookup.lookup_enable;
`else
    assign lookup_reads[b] = block.lookup.f1_valid & (block.lookup.f1_bank == 1'(b));
`endif
    assign engine_reads[b] = (block.update.state == COMPARE) & (block.update.working_bank == 1'(b));
  end

  // Tag halves and the slot macros of the ways that the compare uses
  assign engine_macros[1:0] = 2'b11;

  for (genvar w = 0; w < 4; w++) begin : compare_way
`ifdef POWER_MEASURES
    assign engine_macros[2+w] = ~block.update.working_hit | (block.update.working_way == 2'(w));
`else
    assign engine_macros[2+w] = 1'b1;
`endif
  end

  // ----------------------------------------------------------------
  // Macro clock pins
  // ----------------------------------------------------------------

  // Each macro model flips edge_parity at every edge of its own clock
  // pin, so a macro was clocked at the last edge of clk exactly when
  // edge_parity differs from its value before that edge.
  for (genvar b = 0; b < 2; b++) begin : macros
    assign parity_now[b][0]   = block.bank[b].bank.tag_memory.memory_low.edge_parity;
    assign parity_now[b][1]   = block.bank[b].bank.tag_memory.memory_high.edge_parity;
    assign enabled_edge[b][0] = block.bank[b].bank.tag_memory.memory_low.edge_enabled;
    assign enabled_edge[b][1] = block.bank[b].bank.tag_memory.memory_high.edge_enabled;

    for (genvar w = 0; w < 4; w++) begin : slot
      assign parity_now[b][2+w]   = block.bank[b].bank.slot_memories[w].slot_memory.memory.edge_parity;
      assign enabled_edge[b][2+w] = block.bank[b].bank.slot_memories[w].slot_memory.memory.edge_enabled;
    end

    always_ff @(posedge clk) begin
      parity_before[b] <= parity_now[b];
    end

    assign fresh[b] = (parity_now[b] ^ parity_before[b]) & enabled_edge[b];
  end

  // ----------------------------------------------------------------
  // Properties
  // ----------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : check
    always_comb begin
      if (clocked) begin
        lookup_fresh: assert (~lookup_reads[b] | (&fresh[b]));
        engine_fresh: assert (~engine_reads[b] | ((fresh[b] & engine_macros) == engine_macros));
      end
    end
  end

endmodule
