// ------------------------------------------------------------------
// fakeram_256x64.sv  behavioural model of the slot macro
// ------------------------------------------------------------------

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS       = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] memory [0:WORD_DEPTH-1];

  // A write replaces the whole row and the read returns the row before it.
  // Without ce_in the output is unknown, or random in a two-state
  // simulator, so a design that reuses stale read data fails.
  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int row = 0; row < WORD_DEPTH; row++)
          memory[row] <= 'x;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
        if (we_in)
          memory[addr_in] <= wd_in;
      end
    end else begin
`ifdef VERILATOR
      rd_out <= {$urandom, $urandom};
`else
      rd_out <= 'x;
`endif
    end
  end

endmodule
