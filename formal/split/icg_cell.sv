// ------------------------------------------------------------------
// icg_cell.sv  formal model of the kit's clock gate cell
// ------------------------------------------------------------------

// The function of the kit's simulation model: a latch open while CLK is
// low holds ENA or SE, and GCLK is CLK gated by it.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (~CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
