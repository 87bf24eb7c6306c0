// ------------------------------------------------------------------
// btb_bank.sv  one bank: macros, tag compare, way select
// ------------------------------------------------------------------
module btb_bank
  import btb_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // Lookup read in F0, compare in F1
  input  logic                      lookup_read,
  input  logic [SET_WIDTH-1:0]      lookup_set,
  input  logic [TAG_WIDTH-1:0]      lookup_tag,
  input  logic [2:0]                lookup_offset,

  // Engine access
  input  logic                      engine_read,
  input  logic                      engine_tag_write,
  input  logic [WAYS-1:0]           engine_slot_write,
  input  logic [SET_WIDTH-1:0]      engine_set,
  input  logic [TAG_WIDTH-1:0]      engine_tag,
  input  logic [TAG_ROW_WIDTH-1:0]  engine_tag_row,
  input  logic [SLOT_ROW_WIDTH-1:0] engine_slot_row,

  // Read results
  output logic [WAYS-1:0]           hit_vector,
  output logic                      hit,
  output logic [1:0]                way,
  output logic [TAG_ROW_WIDTH-1:0]  tag_row,
  output logic [SLOT_ROW_WIDTH-1:0] slot_row,
  output logic [1:0]                slot_taken
);

  logic [SET_WIDTH-1:0]      macro_set;
  logic                      engine_compare;
  logic [TAG_WIDTH-1:0]      compare_tag;
  logic [SLOT_ROW_WIDTH-1:0] way_slot_row [WAYS];
  logic [1:0]                way_slot_taken [WAYS];
  logic [WAYS-1:0]           way_select;

  // ----------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------

  // The lookup decides late in F0 whether it takes the bank, so its
  // choice selects the pins and the engine request only gets through in
  // the cycles the lookup leaves free.
  assign macro_set = lookup_read ? lookup_set : engine_set;

  sram_tag tag_memory (
    .clk          (clk),
    .chip_enable  (lookup_read | engine_read | engine_tag_write),
    .write_enable (~lookup_read & engine_tag_write),
    .address      (macro_set),
    .write_data   (engine_tag_row),
    .read_data    (tag_row)
  );

  for (genvar w = 0; w < WAYS; w++) begin : slot_memories
    sram_slot slot_memory (
      .clk          (clk),
      .chip_enable  (lookup_read | engine_read | engine_slot_write[w]),
      .write_enable (~lookup_read & engine_slot_write[w]),
      .address      (macro_set),
      .write_data   (engine_slot_row),
      .read_data    (way_slot_row[w])
    );
  end

  // ----------------------------------------------------------------
  // Tag compare
  // ----------------------------------------------------------------

  // Reader of the rows now on the macro outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      engine_compare <= 1'b0;
    end else begin
      engine_compare <= engine_read & ~lookup_read;
    end
  end

  assign compare_tag = engine_compare ? engine_tag : lookup_tag;

  for (genvar w = 0; w < WAYS; w++) begin : compare
    assign hit_vector[w] = tag_row[WAY_WIDTH*w+31]
                         & (tag_row[WAY_WIDTH*w +: TAG_WIDTH] == compare_tag);
  end

  // ----------------------------------------------------------------
  // Taken slots of every way
  // ----------------------------------------------------------------

  // These do not wait for the compare, so F2 only has to pick between
  // the two slots of the selected way.
  for (genvar w = 0; w < WAYS; w++) begin : taken_slots
    for (genvar k = 0; k < 2; k++) begin : slots
      logic [2:0] slot_offset;
      logic [2:0] slot_type;
      logic       slot_counter_taken;

      assign slot_offset        = way_slot_row[w][SLOT_WIDTH*k+29 +: 3];
      assign slot_type          = way_slot_row[w][SLOT_WIDTH*k+26 +: 3];
      assign slot_counter_taken = way_slot_row[w][SLOT_WIDTH*k+1];

      assign way_slot_taken[w][k] = holds_branch(slot_type)
                                  & (slot_offset >= lookup_offset)
                                  & ((slot_type != TYPE_CONDITIONAL) | slot_counter_taken);
    end
  end

  // ----------------------------------------------------------------
  // Way select
  // ----------------------------------------------------------------
  assign hit = |hit_vector;
  assign way = lowest_way(hit_vector);

  assign way_select[0] = hit_vector[0];
  assign way_select[1] = hit_vector[1] & ~hit_vector[0];
  assign way_select[2] = hit_vector[2] & ~(|hit_vector[1:0]);
  assign way_select[3] = hit_vector[3] & ~(|hit_vector[2:0]);

  always_comb begin
    slot_row   = '0;
    slot_taken = '0;
    for (int w = 0; w < WAYS; w++) begin
      slot_row   = slot_row | (way_slot_row[w] & {SLOT_ROW_WIDTH{way_select[w]}});
      slot_taken = slot_taken | (way_slot_taken[w] & {2{way_select[w]}});
    end
  end

endmodule
