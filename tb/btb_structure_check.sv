// ------------------------------------------------------------------
// btb_structure_check.sv  clock gate and one-hot hit checks
// ------------------------------------------------------------------

`timescale 1ns/1ps

// ------------------------------------------------------------------
// Clock gate
// ------------------------------------------------------------------

module btb_clock_gate_check (
  input logic clk,
  input logic gated_clk
);

  string gate;

  initial gate = $sformatf("%m");

  task automatic violation(string message);
    $display("ERROR %0t: clock gate check: %s: %s", $time, gate, message);
    $display("BENCH FAIL");
    $error("clock gate check: %s", message);
    $finish;
  endtask

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1 && clk !== 1'b1)
      violation($sformatf("gated_clk rises while clk is %b", clk));
  end

  // Without delays the gated clock falls in the same time step as clk, so
  // it is sampled 1 ps after the falling edge to avoid that race.
  always @(negedge clk) begin
    #0.001;
    if (clk === 1'b0 && gated_clk !== 1'b0)
      violation($sformatf("gated_clk is %b while clk is low", gated_clk));
  end

endmodule

bind clock_gate btb_clock_gate_check gate_check (
  .clk       (clk),
  .gated_clk (gated_clk)
);

// ------------------------------------------------------------------
// One-hot hit
// ------------------------------------------------------------------

module btb_hit_check
  import btb_pkg::*;
(
  input logic                 clk,
  input logic                 reset,
  input logic                 lookup_read,
  input logic                 lookup_enable,
  input logic                 engine_compare,
  input logic [SET_WIDTH-1:0] macro_set,
  input logic [TAG_WIDTH-1:0] compare_tag,
  input logic [WAYS-1:0]      hit_vector
);

  logic                 lookup_compare = 1'b0;
  logic [SET_WIDTH-1:0] compare_set;

  string bank;

  initial bank = $sformatf("%m");

  task automatic violation(string message);
    $display("ERROR %0t: one-hot hit check: %s: %s", $time, bank, message);
    $display("BENCH FAIL");
    $error("one-hot hit check: %s", message);
    $finish;
  endtask

  function automatic string way_list(logic [WAYS-1:0] ways);
    string text = "";
    for (int w = 0; w < WAYS; w++)
      if (ways[w] === 1'b1)
        text = {text, text == "" ? "" : " and ", $sformatf("%0d", w)};
    return text;
  endfunction

  // Sampled at the edge, so every value is the one of the cycle that ends
  always @(posedge clk) begin
    string reader;

    // The lookup takes the hit only while lookup_enable is high, and
    // the engine in every cycle of its compare.
    reader = "";
    if (engine_compare === 1'b1)
      reader = "update read";
    else if (lookup_compare === 1'b1 && lookup_enable === 1'b1)
      reader = "lookup";

    if (reader != "") begin
      if ($isunknown(hit_vector))
        violation($sformatf("%s of set %0d with tag %h gives hit vector %b",
                            reader, compare_set, compare_tag, hit_vector));
      else if (!$onehot0(hit_vector))
        violation($sformatf("%s of set %0d with tag %h hits ways %s",
                            reader, compare_set, compare_tag, way_list(hit_vector)));
    end

    lookup_compare = (reset === 1'b0) & lookup_read;
    compare_set    = macro_set;
  end

endmodule

// The lookup enable is a signal of the parent, so it is reached by an
// upward reference through the top module's name.
bind btb_bank btb_hit_check hit_check (
  .clk            (clk),
  .reset          (reset),
  .lookup_read    (lookup_read),
  .lookup_enable  (btb.lookup.lookup_enable),
  .engine_compare (engine_compare),
  .macro_set      (macro_set),
  .compare_tag    (compare_tag),
  .hit_vector     (hit_vector)
);
