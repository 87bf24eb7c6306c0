// ------------------------------------------------------------------
// btb_access_count.sv  macro clock edges by macro and cause
// ------------------------------------------------------------------

`timescale 1ns/1ps

// ------------------------------------------------------------------
// One macro
// ------------------------------------------------------------------

module btb_macro_access (
  input logic        clk,
  input logic        reset,
  input logic        macro_clk,
  input logic        write_pin,
  input logic [63:0] write_data,
  input logic [63:0] stored_row,
  input logic        lookup_enable,
  input logic        lookup_read,
  input logic        engine_read,
  input logic        tag_write,
  input logic        slot_write,
  input logic        update_write,
  input logic        walk_done,
  input logic        hit_bit
);

  localparam int NOTES = 5;

  longint edges             = 0;
  longint lookup_enabled    = 0;
  longint lookup_disabled   = 0;
  longint lookup_unresolved = 0;
  longint engine_read_hit   = 0;
  longint engine_read_clear = 0;
  longint update_tag_write  = 0;
  longint update_slot_write = 0;
  longint walk_write        = 0;
  longint reset_unknown     = 0;
  longint unexplained       = 0;
  longint silent_write      = 0;

  bit     lookup_pending    = 1'b0;

  task automatic note(string message);
    if (unexplained <= NOTES)
      $display("access_count: %m: unexplained edge at %0t: %s", $time, message);
  endtask

  // Request pins are read at the macro's own edge, before any register
  // of the edge has updated, so they hold the values of the cycle that ends.
  always @(posedge macro_clk) begin
    bit is_lookup;
    bit is_read;
    bit is_tag_write;
    bit is_slot_write;
    bit is_walk_write;
    int causes;

    edges++;

    is_lookup     = (lookup_read === 1'b1);
    is_read       = (lookup_read === 1'b0) && (engine_read === 1'b1) && (tag_write === 1'b0) && (slot_write === 1'b0);
    is_tag_write  = (lookup_read === 1'b0) && (tag_write === 1'b1) && (update_write === 1'b1) && (walk_done === 1'b1);
    is_slot_write = (lookup_read === 1'b0) && (slot_write === 1'b1) && (update_write === 1'b1) && (walk_done === 1'b1);
    is_walk_write = (lookup_read === 1'b0) && (tag_write === 1'b1) && (update_write === 1'b0) && (walk_done === 1'b0);
    causes        = int'(is_lookup) + int'(is_read) + int'(is_tag_write) + int'(is_slot_write) + int'(is_walk_write);

    // Before reset reaches the engine the gate enables are unknown, so
    // the clock pin goes to x; such edges are kept apart from the others.
    if (macro_clk !== 1'b1 && reset !== 1'b0) begin
      reset_unknown++;
    end else if (macro_clk !== 1'b1) begin
      unexplained++;
      note($sformatf("clock pin rose to %b", macro_clk));
    end else if (causes != 1) begin
      unexplained++;
      note($sformatf("%0d causes (lookup_read %b engine_read %b tag_write %b slot_write %b update_write %b walk_done %b)",
                     causes, lookup_read, engine_read, tag_write, slot_write, update_write, walk_done));
    end else if (write_pin !== ((is_lookup || is_read) ? 1'b0 : 1'b1)) begin
      unexplained++;
      note($sformatf("write pin %b does not match the request", write_pin));
    end else if (is_lookup) begin
      if (lookup_pending)
        lookup_unresolved++;
      lookup_pending = 1'b1;
    end else if (is_read) begin
      if (hit_bit === 1'b1)
        engine_read_hit++;
      else
        engine_read_clear++;
    end else if (is_walk_write) begin
      walk_write++;
    end else begin
      if (is_tag_write)
        update_tag_write++;
      else
        update_slot_write++;
      if (write_data === stored_row)
        silent_write++;
    end
  end

  // The compare of a lookup read runs in F1, in the cycle after the edge,
  // so the enable is taken at the falling edge of that cycle.
  always @(negedge clk) begin
    if (lookup_pending) begin
      if (lookup_enable === 1'b1)
        lookup_enabled++;
      else
        lookup_disabled++;
      lookup_pending = 1'b0;
    end
  end

  // Columns in the order of the table
  function automatic longint count(int column);
    case (column)
      0:       return edges;
      1:       return lookup_enabled;
      2:       return lookup_disabled;
      3:       return lookup_unresolved + longint'(lookup_pending);
      4:       return engine_read_hit;
      5:       return engine_read_clear;
      6:       return update_tag_write;
      7:       return update_slot_write;
      8:       return walk_write;
      9:       return reset_unknown;
      10:      return unexplained;
      default: return silent_write;
    endcase
  endfunction

endmodule

// ------------------------------------------------------------------
// Twelve macros of the two banks
// ------------------------------------------------------------------

module btb_access_count
  import btb_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic lookup_enable,
  input logic update_write,
  input logic hit_bit
);

  longint cycles       = 0;
  longint reset_cycles = 0;

  always @(posedge clk) begin
    if (clk === 1'b1) begin
      cycles++;
      if (reset !== 1'b0)
        reset_cycles++;
    end
  end

  // Causes come from the bank's request pins and the engine's state, never
  // from the macro enables, so that a change to the enables is measured
  // against the requests rather than followed by them.
  for (genvar b = 0; b < 2; b++) begin : bank
    btb_macro_access tag_low (
      .clk           (clk),
      .reset         (reset),
      .macro_clk     (btb.bank[b].bank.tag_memory.memory_low.clk),
      .write_pin     (btb.bank[b].bank.tag_memory.memory_low.we_in),
      .write_data    (btb.bank[b].bank.tag_memory.memory_low.wd_in),
      .stored_row    (btb.bank[b].bank.tag_memory.memory_low.memory[btb.bank[b].bank.tag_memory.memory_low.addr_in]),
      .lookup_enable (lookup_enable),
      .lookup_read   (btb.bank[b].bank.lookup_read),
      .engine_read   (btb.bank[b].bank.engine_read),
      .tag_write     (1'(btb.bank[b].bank.engine_tag_write)),
      .slot_write    (1'b0),
      .update_write  (update_write),
      .walk_done     (btb.update.walk_done[b]),
      .hit_bit       (hit_bit)
    );

    btb_macro_access tag_high (
      .clk           (clk),
      .reset         (reset),
      .macro_clk     (btb.bank[b].bank.tag_memory.memory_high.clk),
      .write_pin     (btb.bank[b].bank.tag_memory.memory_high.we_in),
      .write_data    (btb.bank[b].bank.tag_memory.memory_high.wd_in),
      .stored_row    (btb.bank[b].bank.tag_memory.memory_high.memory[btb.bank[b].bank.tag_memory.memory_high.addr_in]),
      .lookup_enable (lookup_enable),
      .lookup_read   (btb.bank[b].bank.lookup_read),
      .engine_read   (btb.bank[b].bank.engine_read),
      .tag_write     (1'(btb.bank[b].bank.engine_tag_write >> ($bits(btb.bank[b].bank.engine_tag_write) - 1))),
      .slot_write    (1'b0),
      .update_write  (update_write),
      .walk_done     (btb.update.walk_done[b]),
      .hit_bit       (hit_bit)
    );

    for (genvar w = 0; w < WAYS; w++) begin : slot
      btb_macro_access access (
        .clk           (clk),
        .reset         (reset),
        .macro_clk     (btb.bank[b].bank.slot_memories[w].slot_memory.memory.clk),
        .write_pin     (btb.bank[b].bank.slot_memories[w].slot_memory.memory.we_in),
        .write_data    (btb.bank[b].bank.slot_memories[w].slot_memory.memory.wd_in),
        .stored_row    (btb.bank[b].bank.slot_memories[w].slot_memory.memory.memory[
                          btb.bank[b].bank.slot_memories[w].slot_memory.memory.addr_in]),
        .lookup_enable (lookup_enable),
        .lookup_read   (btb.bank[b].bank.lookup_read),
        .engine_read   (btb.bank[b].bank.engine_read),
        .tag_write     (1'b0),
        .slot_write    (btb.bank[b].bank.engine_slot_write[w]),
        .update_write  (update_write),
        .walk_done     (btb.update.walk_done[b]),
        .hit_bit       (hit_bit)
      );
    end
  end

  // ----------------------------------------------------------------
  // Table
  // ----------------------------------------------------------------

  localparam int COLUMNS = 12;

  function automatic longint count(int macro, int column);
    case (macro)
      0:       return bank[0].tag_low.count(column);
      1:       return bank[0].tag_high.count(column);
      2:       return bank[0].slot[0].access.count(column);
      3:       return bank[0].slot[1].access.count(column);
      4:       return bank[0].slot[2].access.count(column);
      5:       return bank[0].slot[3].access.count(column);
      6:       return bank[1].tag_low.count(column);
      7:       return bank[1].tag_high.count(column);
      8:       return bank[1].slot[0].access.count(column);
      9:       return bank[1].slot[1].access.count(column);
      10:      return bank[1].slot[2].access.count(column);
      default: return bank[1].slot[3].access.count(column);
    endcase
  endfunction

  function automatic string row(string name, longint counts [COLUMNS]);
    string text;

    text = $sformatf("ACCESS macro %s %0d %0.4f", name, counts[0],
                     cycles == 0 ? 0.0 : real'(counts[0]) / real'(cycles));
    for (int column = 1; column < COLUMNS; column++)
      text = $sformatf("%s %0d", text, counts[column]);
    return text;
  endfunction

  final begin
    string  names [12];
    longint counts [COLUMNS];
    longint total [COLUMNS];

    names = '{"bank0_tag_low", "bank0_tag_high", "bank0_slot0", "bank0_slot1", "bank0_slot2", "bank0_slot3",
              "bank1_tag_low", "bank1_tag_high", "bank1_slot0", "bank1_slot1", "bank1_slot2", "bank1_slot3"};
    total = '{default: 0};

    $display("ACCESS cycles %0d reset_cycles %0d", cycles, reset_cycles);
    $display("ACCESS columns edges per_cycle lookup_enabled lookup_disabled lookup_unresolved engine_read_hit %s",
             "engine_read_clear update_tag_write update_slot_write walk_write reset_unknown unexplained silent_write");
    for (int macro = 0; macro < 12; macro++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        counts[column] = count(macro, column);
        total[column] += counts[column];
      end
      $display("%s", row(names[macro], counts));
    end
    $display("%s", row("total", total));
    $display("ACCESS end");
  end

endmodule

// The hit bit of an engine read is the head packet's in the cycle the
// packet is taken and the working copy's while the read waits for its bank.
bind btb btb_access_count access_count (
  .clk           (clk),
  .reset         (bank[0].bank.reset),
  .lookup_enable (btb_enable & ~walk_running),
  .update_write  (update.state == update.WRITE),
  .hit_bit       (update.take ? update.head[btb_pkg::PACKET_HIT] : update.working_hit)
);
