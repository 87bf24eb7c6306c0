// ------------------------------------------------------------------
// tag_miter.sv  split tag memory against the single tag macro
// ------------------------------------------------------------------

// Release 3.1 gives each half its own chip and write enable
`ifndef TAG_ENABLES
`define TAG_ENABLES 1
`endif

module tag_miter (
  input logic [`TAG_ENABLES-1:0] chip_enable_free,
  input logic [`TAG_ENABLES-1:0] write_enable_free,
  input logic [7:0]              address_free,
  input logic [127:0]            write_data_free
);

  // Clock and inputs
  (* gclk *) logic         global_clock;
  logic                    clk = 1'b0;
  logic                    first_step = 1'b1;
  logic [`TAG_ENABLES-1:0] chip_enable;
  logic [`TAG_ENABLES-1:0] write_enable;
  logic [7:0]              address;
  logic [127:0]            write_data;
  logic [7:0]              symbolic_set;

  // Results
  logic [127:0]            split_data;
  logic [127:0]            single_data;
  logic [127:0]            split_row;
  logic [127:0]            single_row;
  logic [`TAG_ENABLES-1:0] enabled_edge;
  logic [7:0]              edge_address;
  logic [127:0]            data_before;
  logic                    clocked;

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
  end

  // Each half is read and held by its own enable, where there are two
  for (genvar h = 0; h < 2; h++) begin : half
    localparam int ENABLE = (`TAG_ENABLES == 2) ? h : 0;

    always_comb begin
      if (clocked & enabled_edge[ENABLE] & (edge_address == symbolic_set)) begin
        split_read: assert (split_data[64*h +: 64] == single_data[64*h +: 64]);
      end

      // The gates hold the split macros' outputs at a disabled edge
      if (clocked & ~enabled_edge[ENABLE]) begin
        split_hold: assert (split_data[64*h +: 64] == data_before[64*h +: 64]);
      end
    end
  end

endmodule
