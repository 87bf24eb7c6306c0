// ------------------------------------------------------------------
// checkpoint_drive.sv  fixed stimulus for the output check run
// ------------------------------------------------------------------

// Ties most miter inputs to constants so that the search for an output
// difference stays small. Every trace of this top is a trace of the
// miter, so a failure found here is a failure of the full harness.
module checkpoint_drive
  import btb_pkg::*;
#(
  parameter int RAS_DEPTH = 40
) (
  input  logic                       clk,
  input  logic                       redirect_valid,
  input  logic [ID_WIDTH-1:0]        redirect_id,
  input  logic [1:0][1:0][2:0]       bank_slot_offset,
  input  logic [1:0][1:0]            bank_slot_taken
);

  // Reset in the second cycle only
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
  end

  // Every bank hits with calls, so each block pushes
  checkpoint_miter #(
    .RAS_DEPTH (RAS_DEPTH)
  ) miter (
    .clk                (clk),
    .reset              (age == 2'd1),
    .rst_n              (1'b1),
    .scan_en            (1'b0),
    .fetch_ready        (1'b1),
    .redirect_valid     (redirect_valid),
    .redirect_id        (redirect_id),
    .redirect_target    ('0),
    .redirect_action    (2'b00),
    .redirect_return    ('0),
    .redirect_keep      (1'b0),
    .retire_valid       (1'b0),
    .retire_id          ('0),
    .lookup_enable      (1'b1),
    .stack_enable       (1'b1),
    .conditional_enable (1'b1),
    .tail_call_disable  (1'b0),
    .bank_hit           (2'b11),
    .bank_way           ('0),
    .bank_slot_offset   (bank_slot_offset),
    .bank_slot_type     ({4{TYPE_CALL}}),
    .bank_slot_target   ('0),
    .bank_slot_taken    (bank_slot_taken),
    .retire_entries     ('0),
    .retire_pointer     ('0),
    .retire_occupancy   ('0)
  );

endmodule
