// ------------------------------------------------------------------
// btb_retire_stack.sv  retire-side return stack
// ------------------------------------------------------------------
module btb_retire_stack
  import btb_pkg::*;
#(
  parameter  int RAS_DEPTH       = 32,
  localparam int POINTER_WIDTH   = $clog2(RAS_DEPTH),
  localparam int OCCUPANCY_WIDTH = $clog2(RAS_DEPTH + 1)
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  // Retire port register
  input  logic                                    retire_valid,
  input  logic [1:0]                              retire_action,
  input  logic [ADDRESS_WIDTH-1:0]                retire_return,

  output logic [RAS_DEPTH-1:0][ADDRESS_WIDTH-1:0] entries,
  output logic [POINTER_WIDTH-1:0]                pointer,
  output logic [OCCUPANCY_WIDTH-1:0]              occupancy
);

  localparam logic [POINTER_WIDTH-1:0]   LAST_ENTRY = POINTER_WIDTH'(RAS_DEPTH - 1);
  localparam logic [OCCUPANCY_WIDTH-1:0] FULL       = OCCUPANCY_WIDTH'(RAS_DEPTH);

  logic                       push;
  logic                       popped;
  logic [POINTER_WIDTH-1:0]   after_pop_pointer;
  logic [OCCUPANCY_WIDTH-1:0] after_pop_occupancy;

  // ----------------------------------------------------------------
  // Action of the retiring block
  // ----------------------------------------------------------------
  assign push   = retire_valid & retire_action[0];
  assign popped = retire_valid & retire_action[1] & (occupancy != '0);

  always_comb begin
    after_pop_pointer   = pointer;
    after_pop_occupancy = occupancy;
    if (popped) begin
      after_pop_pointer   = (pointer == '0) ? LAST_ENTRY : pointer - 1'b1;
      after_pop_occupancy = occupancy - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer   <= '0;
      occupancy <= '0;
    end else if (push) begin
      pointer   <= (after_pop_pointer == LAST_ENTRY) ? '0 : after_pop_pointer + 1'b1;
      occupancy <= (after_pop_occupancy == FULL) ? FULL : after_pop_occupancy + 1'b1;
    end else begin
      pointer   <= after_pop_pointer;
      occupancy <= after_pop_occupancy;
    end
  end

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------
  for (genvar i = 0; i < RAS_DEPTH; i++) begin : entry
    logic entry_clk;

    clock_gate gate (
      .clk         (clk),
      .enable      (push & (after_pop_pointer == POINTER_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ADDRESS_WIDTH-1:0] return_address;

    always_ff @(posedge entry_clk) begin
      return_address <= retire_return;
    end

    assign entries[i] = return_address;
  end

endmodule
