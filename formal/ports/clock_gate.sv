// ------------------------------------------------------------------
// clock_gate.sv  latch-based formal model of the clock gate
// ------------------------------------------------------------------

// Stands in for the kit's gate in the proof alone. The formal flow folds
// the latch and AND into a flop enable, so every gated register becomes
// an enabled register on clk.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
