// ------------------------------------------------------------------
// fakeram_256x128_halves.sv  256x128 macro model, write enable per half
// ------------------------------------------------------------------
module fakeram_256x128_halves (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic [1:0]   we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [7:0]   kept_set;
  logic [127:0] kept_row;
  logic         edge_parity;
  logic         edge_enabled;
  (* anyseq *)
  logic [127:0] other_data;

  // Neither reset nor loaded, so the set is any value and never changes.
  // The script turns other_data into a fresh value in every step.
  always_ff @(posedge clk) begin
    kept_set <= kept_set;
  end

  // Row before the write, free data for other sets and without ce_in.
  // we_in[0] writes bits 63:0 and we_in[1] bits 127:64.
  always_ff @(posedge clk) begin
    if (ce_in & (addr_in == kept_set)) begin
      rd_out <= kept_row;
    end else begin
      rd_out <= other_data;
    end
    for (int h = 0; h < 2; h++) begin
      if (ce_in & we_in[h] & (addr_in == kept_set)) begin
        kept_row[64*h +: 64] <= wd_in[64*h +: 64];
      end
    end
  end

  // Edges that reach the clock pin, and ce_in at each
  always_ff @(posedge clk) begin
    edge_parity  <= ~edge_parity;
    edge_enabled <= ce_in;
  end

endmodule
