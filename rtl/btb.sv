// ------------------------------------------------------------------
// btb.sv  branch target buffer with return stacks, top level
// ------------------------------------------------------------------
module btb
  import btb_pkg::*;
#(
  parameter  int RAS_DEPTH       = 40,
  localparam int POINTER_WIDTH   = $clog2(RAS_DEPTH),
  localparam int OCCUPANCY_WIDTH = $clog2(RAS_DEPTH + 1)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Chains are stitched after the floorplan, so scan_in has no load in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  // Fetch link
  output logic        fetch_valid,
  output logic        fetch_epoch,
  output logic [4:0]  fetch_id,
  output logic [45:0] fetch_start,
  output logic [2:0]  fetch_end,
  output logic        fetch_taken,
  output logic [2:0]  fetch_type,
  output logic [45:0] fetch_next,
  output logic        fetch_hit,
  output logic [1:0]  fetch_way,
  input  logic        fetch_ready,

  // Redirect link
  input  logic        redirect_valid,
  input  logic [4:0]  redirect_id,
  input  logic [45:0] redirect_target,
  input  logic [1:0]  redirect_action,
  input  logic [45:0] redirect_return,
  input  logic        redirect_keep,
  output logic        redirect_ready,

  // Update link
  input  logic        update_valid,
  input  logic        update_config,
  input  logic [45:0] update_pc,
  input  logic [2:0]  update_type,
  input  logic [45:0] update_target,
  input  logic        update_taken,
  input  logic        update_hit,
  input  logic [1:0]  update_way,
  output logic        update_ready,

  // Retire link
  input  logic        retire_valid,
  input  logic [4:0]  retire_id,
  input  logic [1:0]  retire_action,
  input  logic [45:0] retire_return,
  output logic        retire_ready
);

  logic                                    internal_reset;

  // Port registers
  logic                                    redirect_accept;
  logic                                    redirect_clk;
  logic                                    port_redirect_valid;
  logic [ID_WIDTH-1:0]                     port_redirect_id;
  logic [ADDRESS_WIDTH-1:0]                port_redirect_target;
  logic [1:0]                              port_redirect_action;
  logic [ADDRESS_WIDTH-1:0]                port_redirect_return;
  logic                                    port_redirect_keep;
  logic                                    update_accept;
  logic                                    update_clk;
  logic                                    port_update_valid;
  logic [PACKET_WIDTH-1:0]                 port_update_packet;
  logic                                    retire_accept;
  logic                                    retire_clk;
  logic                                    port_retire_valid;
  logic [ID_WIDTH-1:0]                     port_retire_id;
  logic [1:0]                              port_retire_action;
  logic [ADDRESS_WIDTH-1:0]                port_retire_return;

  // Lookup and banks
  logic [1:0]                              bank_read;
  logic [SET_WIDTH-1:0]                    bank_set;
  logic [TAG_WIDTH-1:0]                    bank_tag;
  logic [2:0]                              bank_offset;
  logic [1:0][WAYS-1:0]                    bank_hit_vector;
  logic [1:0]                              bank_hit;
  logic [1:0][1:0]                         bank_way;
  logic [1:0][TAG_ROW_WIDTH-1:0]           bank_tag_row;
  logic [1:0][SLOT_ROW_WIDTH-1:0]          bank_slot_row;
  logic [1:0][1:0]                         bank_slot_taken;
  logic [1:0][1:0][2:0]                    bank_slot_offset;
  logic [1:0][1:0][2:0]                    bank_slot_type;
  logic [1:0][1:0][TARGET_WIDTH-1:0]       bank_slot_target;

  // Update engine
  logic                                    update_ready_next;
  logic [1:0]                              engine_read;
  logic [1:0]                              engine_tag_write;
  logic [1:0][WAYS-1:0]                    engine_slot_write;
  logic [1:0][SET_WIDTH-1:0]               engine_set;
  logic [TAG_WIDTH-1:0]                    engine_tag;
  logic [TAG_ROW_WIDTH-1:0]                engine_tag_row;
  logic [SLOT_ROW_WIDTH-1:0]               engine_slot_row;
  logic                                    btb_enable;
  logic                                    stack_enable;
  logic                                    walk_running;

  // Stacks
  logic                                    stack_filled;
  logic [ADDRESS_WIDTH-1:0]                stack_top;
  logic                                    stack_push;
  logic                                    stack_pop;
  logic [ADDRESS_WIDTH-1:0]                stack_return;
  logic [RAS_DEPTH-1:0][ADDRESS_WIDTH-1:0] retire_entries;
  logic [POINTER_WIDTH-1:0]                retire_pointer;
  logic [OCCUPANCY_WIDTH-1:0]              retire_occupancy;

  // In-flight blocks
  logic [2:0]                              room;
  logic                                    redirect_room;
  logic [ID_WIDTH-1:0]                     next_id;
  logic                                    restore_full;
  logic                                    restore_action;
  logic                                    old_epoch_held;

  // Prediction
  logic                                    prediction_valid;
  logic [ADDRESS_WIDTH-1:0]                prediction_start;
  logic [2:0]                              prediction_end;
  logic                                    prediction_taken;
  logic [2:0]                              prediction_type;
  logic [ADDRESS_WIDTH-1:0]                prediction_next;
  logic                                    prediction_hit;
  logic [1:0]                              prediction_way;

  // ----------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------

  // The ready registers and fetch_valid clear from the pin itself, at
  // the same edge that sets the internal reset.
  always_ff @(posedge clk) begin
    internal_reset <= ~rst_n;
  end

  // ----------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Redirect port
  // ----------------------------------------------------------------
  assign redirect_accept = redirect_valid & redirect_ready;

  // The port register and the output register are cleared at the edge that
  // ends the reset, so the ready rises there whatever they held.
  always_ff @(posedge clk) begin
    redirect_ready <= rst_n & (internal_reset | (~redirect_accept & ~port_redirect_valid & ~old_epoch_held));
  end

  always_ff @(posedge clk) begin
    if (internal_reset) begin
      port_redirect_valid <= 1'b0;
    end else begin
      port_redirect_valid <= redirect_accept;
    end
  end

  clock_gate redirect_gate (
    .clk         (clk),
    .enable      (redirect_accept),
    .test_enable (scan_en),
    .gated_clk   (redirect_clk)
  );

  always_ff @(posedge redirect_clk) begin
    port_redirect_id     <= redirect_id;
    port_redirect_target <= redirect_target;
    port_redirect_action <= redirect_action;
    port_redirect_return <= redirect_return;
    port_redirect_keep   <= redirect_keep;
  end

  // ----------------------------------------------------------------
  // Update port
  // ----------------------------------------------------------------
  assign update_accept = update_valid & update_ready;

  // The queue is emptied at the edge that ends the reset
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

  clock_gate update_gate (
    .clk         (clk),
    .enable      (update_accept),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    port_update_packet <= {update_config, update_pc, update_type, update_target,
                           update_taken, update_hit, update_way};
  end

  // ----------------------------------------------------------------
  // Retire port
  // ----------------------------------------------------------------
  assign retire_accept = retire_valid & retire_ready;

  always_ff @(posedge clk) begin
    retire_ready <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (internal_reset) begin
      port_retire_valid <= 1'b0;
    end else begin
      port_retire_valid <= retire_accept;
    end
  end

  clock_gate retire_gate (
    .clk         (clk),
    .enable      (retire_accept),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    port_retire_id     <= retire_id;
    port_retire_action <= retire_action;
    port_retire_return <= retire_return;
  end

  // ----------------------------------------------------------------
  // Lookup
  // ----------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : bank_fields
    for (genvar k = 0; k < 2; k++) begin : slot
      assign bank_slot_offset[b][k] = bank_slot_row[b][SLOT_WIDTH*k+29 +: 3];
      assign bank_slot_type[b][k]   = bank_slot_row[b][SLOT_WIDTH*k+26 +: 3];
      assign bank_slot_target[b][k] = bank_slot_row[b][SLOT_WIDTH*k+2 +: TARGET_WIDTH];
    end
  end

  btb_lookup lookup (
    .clk              (clk),
    .reset            (internal_reset),
    .redirect_valid   (port_redirect_valid),
    .redirect_target  (port_redirect_target),
    .redirect_room    (redirect_room),
    .room             (room),
    .lookup_enable    (btb_enable & ~walk_running),
    .stack_enable     (stack_enable),
    .bank_read        (bank_read),
    .bank_set         (bank_set),
    .bank_tag         (bank_tag),
    .bank_offset      (bank_offset),
    .bank_hit         (bank_hit),
    .bank_way         (bank_way),
    .bank_slot_offset (bank_slot_offset),
    .bank_slot_type   (bank_slot_type),
    .bank_slot_target (bank_slot_target),
    .bank_slot_taken  (bank_slot_taken),
    .stack_filled     (stack_filled),
    .stack_top        (stack_top),
    .stack_push       (stack_push),
    .stack_pop        (stack_pop),
    .stack_return     (stack_return),
    .prediction_valid (prediction_valid),
    .prediction_start (prediction_start),
    .prediction_end   (prediction_end),
    .prediction_taken (prediction_taken),
    .prediction_type  (prediction_type),
    .prediction_next  (prediction_next),
    .prediction_hit   (prediction_hit),
    .prediction_way   (prediction_way)
  );

  // ----------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : bank
    btb_bank bank (
      .clk               (clk),
      .reset             (internal_reset),
      .lookup_read       (bank_read[b]),
      .lookup_set        (bank_set),
      .lookup_tag        (bank_tag),
      .lookup_offset     (bank_offset),
      .engine_read       (engine_read[b]),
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

  // ----------------------------------------------------------------
  // Update engine
  // ----------------------------------------------------------------
  btb_update update (
    .clk               (clk),
    .reset             (internal_reset),
    .scan_en           (scan_en),
    .packet_valid      (port_update_valid),
    .packet            (port_update_packet),
    .packet_accept     (update_accept),
    .ready_next        (update_ready_next),
    .bank_lookup       (bank_read),
    .bank_hit_vector   (bank_hit_vector),
    .bank_way          (bank_way),
    .bank_tag_row      (bank_tag_row),
    .bank_slot_row     (bank_slot_row),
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

  // ----------------------------------------------------------------
  // Return stacks
  // ----------------------------------------------------------------
  btb_return_stack #(
    .RAS_DEPTH (RAS_DEPTH)
  ) return_stack (
    .clk              (clk),
    .reset            (internal_reset),
    .scan_en          (scan_en),
    .push             (stack_push),
    .pop              (stack_pop),
    .push_address     (stack_return),
    .checkpoint_write (prediction_valid),
    .checkpoint_id    (next_id),
    .redirect_valid   (port_redirect_valid),
    .redirect_id      (port_redirect_id),
    .redirect_action  (port_redirect_action),
    .redirect_return  (port_redirect_return),
    .restore_full     (restore_full),
    .restore_action   (restore_action),
    .retire_entries   (retire_entries),
    .retire_pointer   (retire_pointer),
    .retire_occupancy (retire_occupancy),
    .filled           (stack_filled),
    .top              (stack_top)
  );

  btb_retire_stack #(
    .RAS_DEPTH (RAS_DEPTH)
  ) retire_stack (
    .clk           (clk),
    .reset         (internal_reset),
    .scan_en       (scan_en),
    .retire_valid  (port_retire_valid),
    .retire_action (port_retire_action),
    .retire_return (port_retire_return),
    .entries       (retire_entries),
    .pointer       (retire_pointer),
    .occupancy     (retire_occupancy)
  );

  // ----------------------------------------------------------------
  // In-flight blocks and fetch output
  // ----------------------------------------------------------------
  btb_inflight inflight (
    .clk              (clk),
    .reset            (internal_reset),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fetch_ready      (fetch_ready),
    .prediction_valid (prediction_valid),
    .prediction_start (prediction_start),
    .prediction_end   (prediction_end),
    .prediction_taken (prediction_taken),
    .prediction_type  (prediction_type),
    .prediction_next  (prediction_next),
    .prediction_hit   (prediction_hit),
    .prediction_way   (prediction_way),
    .redirect_valid   (port_redirect_valid),
    .redirect_id      (port_redirect_id),
    .redirect_keep    (port_redirect_keep),
    .retire_valid     (port_retire_valid),
    .retire_id        (port_retire_id),
    .room             (room),
    .redirect_room    (redirect_room),
    .next_id          (next_id),
    .restore_full     (restore_full),
    .restore_action   (restore_action),
    .old_epoch_held   (old_epoch_held),
    .fetch_valid      (fetch_valid),
    .fetch_epoch      (fetch_epoch),
    .fetch_id         (fetch_id),
    .fetch_start      (fetch_start),
    .fetch_end        (fetch_end),
    .fetch_taken      (fetch_taken),
    .fetch_type       (fetch_type),
    .fetch_next       (fetch_next),
    .fetch_hit        (fetch_hit),
    .fetch_way        (fetch_way)
  );

endmodule
