// ------------------------------------------------------------------
// tag_miter.sv  split tag memory against the single tag macro
// ------------------------------------------------------------------
module tag_miter (
  input logic         chip_enable_free,
  input logic         write_enable_free,
  input logic [7:0]   address_free,
  input logic [127:0] write_data_free
);

  // Clock and inputs
  (* gclk *) logic global_clock;
  logic            clk = 1'b0;
  logic            first_step = 1'b1;
  logic            chip_enable;
  logic            write_enable;
  logic [7:0]      address;
  logic [127:0]    write_data;
  logic [7:0]      symbolic_set;

  // Results
  logic [127:0]    split_data;
  logic [127:0]    single_data;
  logic [127:0]    split_row;
  logic [127:0]    single_row;
  logic            enabled_edge;
  logic [7:0]      edge_address;
  logic [127:0]    data_before;
  logic            clocked;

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
    chip_enable  <= chip_enable_free;
    write_enable <= write_enable_free;
    address      <= address_free;
    write_data   <= write_data_free;
    symbolic_set <= symbolic_set;
  end

  // ----------------------------------------------------------------
  // Both wrappers
  // ----------------------------------------------------------------
  sram_tag split (
    .clk          (clk),
    .test_enable  (1'b0),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (split_data)
  );

  sram_tag_reference single (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (single_data)
  );

  assign split_row  = {split.memory_high.kept_row, split.memory_low.kept_row};
  assign single_row = single.memory.kept_row;

  // Every macro model keeps set S
  always_comb begin
    assume (split.memory_low.kept_set == symbolic_set);
    assume (split.memory_high.kept_set == symbolic_set);
    assume (single.memory.kept_set == symbolic_set);
  end

  // Both stand for one memory, so their power-up rows of S are equal
  always_comb begin
    if (first_step) begin
      assume (split_row == single_row);
    end
  end

  // ----------------------------------------------------------------
  // Last edge of clk
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    enabled_edge <= chip_enable;
    edge_address <= address;
    data_before  <= split_data;
    clocked      <= 1'b1;
  end

  always_comb begin
    if (first_step) begin
      assume (~clocked);
    end
  end

  // ----------------------------------------------------------------
  // Properties
  // ----------------------------------------------------------------
  always_comb begin
    split_rows: assert (split_row == single_row);
    if (clocked & enabled_edge & (edge_address == symbolic_set)) begin
      split_read: assert (split_data == single_data);
    end

    // The gates hold the split macros' outputs at a disabled edge
    if (clocked & ~enabled_edge) begin
      split_hold: assert (split_data == data_before);
    end
  end

endmodule
