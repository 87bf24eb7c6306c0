// ------------------------------------------------------------------
// sram_tag.sv  one-set formal model of the tag macro
// ------------------------------------------------------------------
module sram_tag (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [7:0]   kept_set;
  logic [127:0] kept_row;
  (* anyseq *)
  logic [127:0] other_data;

  // Neither reset nor loaded, so the set is any value and never changes.
  // The script turns other_data into a fresh value in every step.
  always_ff @(posedge clk) begin
    kept_set <= kept_set;
  end

  // Row before the write, free data for other sets and without chip enable
  always_ff @(posedge clk) begin
    if (chip_enable & (address == kept_set)) begin
      read_data <= kept_row;
    end else begin
      read_data <= other_data;
    end
    if (chip_enable & write_enable & (address == kept_set)) begin
      kept_row <= write_data;
    end
  end

endmodule
