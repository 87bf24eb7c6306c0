// ------------------------------------------------------------------
// btb_return_stack.sv  speculative return stack and checkpoints
// ------------------------------------------------------------------
module btb_return_stack
  import btb_pkg::*;
#(
  parameter  int RAS_DEPTH       = 32,
  localparam int POINTER_WIDTH   = $clog2(RAS_DEPTH),
  localparam int OCCUPANCY_WIDTH = $clog2(RAS_DEPTH + 1)
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  // Predicted action in F2
  input  logic                                    push,
  input  logic                                    pop,
  input  logic [ADDRESS_WIDTH-1:0]                push_address,
  input  logic                                    checkpoint_write,
  input  logic [ID_WIDTH-1:0]                     checkpoint_id,

  // Redirect port register and restore decision
  input  logic                                    redirect_valid,
  input  logic [ID_WIDTH-1:0]                     redirect_id,
  input  logic [1:0]                              redirect_action,
  input  logic [ADDRESS_WIDTH-1:0]                redirect_return,
  input  logic                                    restore_full,
  input  logic                                    restore_action,

  // Retire-side stack
  input  logic [RAS_DEPTH-1:0][ADDRESS_WIDTH-1:0] retire_entries,
  input  logic [POINTER_WIDTH-1:0]                retire_pointer,
  input  logic [OCCUPANCY_WIDTH-1:0]              retire_occupancy,

  output logic                                    filled,
  output logic [ADDRESS_WIDTH-1:0]                top
);

  localparam int GROUP_SIZE       = 8;
  localparam int GROUPS           = (RAS_DEPTH + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int CHECKPOINT_WIDTH = POINTER_WIDTH + OCCUPANCY_WIDTH;
  localparam int CHECKPOINTS      = 32;

  localparam logic [POINTER_WIDTH-1:0]   LAST_ENTRY = POINTER_WIDTH'(RAS_DEPTH - 1);
  localparam logic [OCCUPANCY_WIDTH-1:0] FULL       = OCCUPANCY_WIDTH'(RAS_DEPTH);

  function automatic logic [POINTER_WIDTH-1:0] step_back(input logic [POINTER_WIDTH-1:0] value);
    return (value == '0) ? LAST_ENTRY : value - 1'b1;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] step_forward(input logic [POINTER_WIDTH-1:0] value);
    return (value == LAST_ENTRY) ? '0 : value + 1'b1;
  endfunction

  // One-hot read, so that a depth below a power of two has no address
  // past the last entry
  function automatic logic [ADDRESS_WIDTH-1:0] read_entry(
    input logic [RAS_DEPTH-1:0][ADDRESS_WIDTH-1:0] stack_entries,
    input logic [POINTER_WIDTH-1:0]                address
  );
    logic [ADDRESS_WIDTH-1:0] value;
    value = '0;
    for (int i = 0; i < RAS_DEPTH; i++) begin
      value = value | (stack_entries[i] & {ADDRESS_WIDTH{address == POINTER_WIDTH'(i)}});
    end
    return value;
  endfunction

  logic [RAS_DEPTH-1:0][ADDRESS_WIDTH-1:0] entries;
  logic [POINTER_WIDTH-1:0]    pointer;
  logic [OCCUPANCY_WIDTH-1:0]  occupancy;
  logic [CHECKPOINT_WIDTH-1:0] checkpoints [CHECKPOINTS];

  // Restore, second cycle
  logic                        restore_pending;
  logic [GROUPS-1:0]           restore_copy;
  logic                        restore_from_retire;
  logic                        restore_push;
  logic                        restore_pop;
  logic [POINTER_WIDTH-1:0]    checkpoint_pointer;
  logic [OCCUPANCY_WIDTH-1:0]  checkpoint_occupancy;
  logic [POINTER_WIDTH-1:0]    restore_base_pointer;
  logic [OCCUPANCY_WIDTH-1:0]  restore_base_occupancy;
  logic [POINTER_WIDTH-1:0]    restore_after_pop_pointer;
  logic [OCCUPANCY_WIDTH-1:0]  restore_after_pop_occupancy;
  logic [POINTER_WIDTH-1:0]    restore_read_address;

  // Predicted action
  logic [POINTER_WIDTH-1:0]    predicted_after_pop_pointer;
  logic [OCCUPANCY_WIDTH-1:0]  predicted_after_pop_occupancy;

  // Chosen action
  logic                        do_push;
  logic [ADDRESS_WIDTH-1:0]    write_value;
  logic [POINTER_WIDTH-1:0]    after_pop_pointer;
  logic [OCCUPANCY_WIDTH-1:0]  after_pop_occupancy;
  logic [RAS_DEPTH-1:0]        entry_write;
  logic [POINTER_WIDTH-1:0]    speculative_read_address;
  logic [ADDRESS_WIDTH-1:0]    speculative_read;
  logic [ADDRESS_WIDTH-1:0]    retire_read;

  // ----------------------------------------------------------------
  // Restore decision
  // ----------------------------------------------------------------

  // The full load reaches every entry, so its enable is registered in
  // one copy per group of eight entries and lands a cycle after the
  // redirect. The first block of the new epoch reaches F2 one cycle
  // after that, and F2 is empty in between.
  always_ff @(posedge clk) begin
    if (reset) begin
      restore_pending <= 1'b0;
      restore_copy    <= '0;
    end else begin
      restore_pending <= redirect_valid;
      restore_copy    <= {GROUPS{redirect_valid & restore_full}};
    end
  end

  always_ff @(posedge clk) begin
    if (redirect_valid) begin
      restore_from_retire  <= restore_full;
      restore_push         <= restore_action & redirect_action[0];
      restore_pop          <= restore_action & redirect_action[1];
      checkpoint_pointer   <= checkpoints[redirect_id][CHECKPOINT_WIDTH-1:OCCUPANCY_WIDTH];
      checkpoint_occupancy <= checkpoints[redirect_id][OCCUPANCY_WIDTH-1:0];
    end
  end

  // Restore base and resolved action
  assign restore_base_pointer   = restore_from_retire ? retire_pointer : checkpoint_pointer;
  assign restore_base_occupancy = restore_from_retire ? retire_occupancy : checkpoint_occupancy;

  always_comb begin
    restore_after_pop_pointer   = restore_base_pointer;
    restore_after_pop_occupancy = restore_base_occupancy;
    if (restore_pop & (restore_base_occupancy != '0)) begin
      restore_after_pop_pointer   = step_back(restore_base_pointer);
      restore_after_pop_occupancy = restore_base_occupancy - 1'b1;
    end
  end

  assign restore_read_address = step_back(restore_after_pop_pointer);

  // ----------------------------------------------------------------
  // Predicted action
  // ----------------------------------------------------------------
  always_comb begin
    predicted_after_pop_pointer   = pointer;
    predicted_after_pop_occupancy = occupancy;
    if (pop & (occupancy != '0)) begin
      predicted_after_pop_pointer   = step_back(pointer);
      predicted_after_pop_occupancy = occupancy - 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Pointer and occupancy
  // ----------------------------------------------------------------
  assign do_push             = restore_pending ? restore_push : push;
  assign write_value         = restore_pending ? redirect_return : push_address;
  assign after_pop_pointer   = restore_pending ? restore_after_pop_pointer : predicted_after_pop_pointer;
  assign after_pop_occupancy = restore_pending ? restore_after_pop_occupancy : predicted_after_pop_occupancy;

  // The non-empty flag is kept as a register of its own because it
  // selects the stack top in F2, at the head of the taken-branch loop.
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer   <= '0;
      occupancy <= '0;
      filled    <= 1'b0;
    end else if (do_push) begin
      pointer   <= step_forward(after_pop_pointer);
      occupancy <= (after_pop_occupancy == FULL) ? FULL : after_pop_occupancy + 1'b1;
      filled    <= 1'b1;
    end else if (restore_pending | pop) begin
      pointer   <= after_pop_pointer;
      occupancy <= after_pop_occupancy;
      filled    <= (after_pop_occupancy != '0);
    end
  end

  // ----------------------------------------------------------------
  // Top of stack
  // ----------------------------------------------------------------

  // A predicted pop takes the entry two below the pointer. The read
  // addresses come from registers only, off the F2 slot select.
  assign speculative_read_address = restore_pending ? restore_read_address : step_back(step_back(pointer));
  assign speculative_read         = read_entry(entries, speculative_read_address);
  assign retire_read              = read_entry(retire_entries, restore_read_address);

  always_ff @(posedge clk) begin
    if (do_push) begin
      top <= write_value;
    end else if (restore_pending & restore_from_retire) begin
      top <= retire_read;
    end else if (restore_pending | pop) begin
      top <= speculative_read;
    end
  end

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------
  for (genvar i = 0; i < RAS_DEPTH; i++) begin : entry
    logic entry_clk;

    assign entry_write[i] = do_push & (after_pop_pointer == POINTER_WIDTH'(i));

    clock_gate gate (
      .clk         (clk),
      .enable      (entry_write[i] | restore_copy[i / GROUP_SIZE]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ADDRESS_WIDTH-1:0] return_address;

    always_ff @(posedge entry_clk) begin
      return_address <= entry_write[i] ? write_value : retire_entries[i];
    end

    assign entries[i] = return_address;
  end

  // ----------------------------------------------------------------
  // Checkpoints
  // ----------------------------------------------------------------
  for (genvar i = 0; i < CHECKPOINTS; i++) begin : checkpoint
    logic checkpoint_clk;

    clock_gate gate (
      .clk         (clk),
      .enable      (checkpoint_write & (checkpoint_id == ID_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (checkpoint_clk)
    );

    logic [CHECKPOINT_WIDTH-1:0] saved_pointer;

    always_ff @(posedge checkpoint_clk) begin
      saved_pointer <= {pointer, occupancy};
    end

    assign checkpoints[i] = saved_pointer;
  end

endmodule
