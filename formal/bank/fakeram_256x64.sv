// ------------------------------------------------------------------
// fakeram_256x64.sv  one-set formal model of the 256x64 macro
// ------------------------------------------------------------------
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [7:0]  kept_set;
  logic [63:0] kept_row;
  logic        edge_parity;
  (* anyseq *)
  logic [63:0] other_data;

  // Neither reset nor loaded, so the set is any value and never changes.
  // The script turns other_data into a fresh value in every step.
  always_ff @(posedge clk) begin
    kept_set <= kept_set;
  end

  // Row before the write, free data for other sets and without ce_in
  always_ff @(posedge clk) begin
    if (ce_in & (addr_in == kept_set)) begin
      rd_out <= kept_row;
    end else begin
      rd_out <= other_data;
    end
    if (ce_in & we_in & (addr_in == kept_set)) begin
      kept_row <= wd_in;
    end
  end

  // Edges that reach the clock pin
  always_ff @(posedge clk) begin
    edge_parity <= ~edge_parity;
  end

endmodule
