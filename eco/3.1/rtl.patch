# ------------------------------------------------------------------
# rtl.patch  release 3.1, macro power recovery
# ------------------------------------------------------------------
#
# A lookup whose F1 will see the lookup enable low still holds its bank
# but clocks no macro, by the enable that the next edge loads, made from
# the update engine's registers. An update writes only the tag halves and
# the slot row that change, and an update with the hit bit set reads the
# slot macro of its way alone. Bank grants, engine states and every port
# stay as in release 3.0. Applied with patch -p1 after release 3.0's patch.

diff --git a/rtl/btb.sv b/rtl/btb.sv
--- a/rtl/btb.sv
+++ b/rtl/btb.sv
@@ -97,8 +97,10 @@
 
   // Update engine
   logic                                    update_ready_next;
+  logic [1:0]                              lookup_enable_next;
   logic [1:0]                              engine_read;
-  logic [1:0]                              engine_tag_write;
+  logic [1:0][WAYS-1:0]                    engine_slot_read;
+  logic [1:0][1:0]                         engine_tag_write;
   logic [1:0][WAYS-1:0]                    engine_slot_write;
   logic [1:0][SET_WIDTH-1:0]               engine_set;
   logic [TAG_WIDTH-1:0]                    engine_tag;
@@ -303,10 +305,12 @@
       .reset             (internal_reset),
       .scan_en           (scan_en),
       .lookup_read       (bank_read[b]),
+      .lookup_used       (lookup_enable_next[b]),
       .lookup_set        (bank_set),
       .lookup_tag        (bank_tag),
       .lookup_offset     (bank_offset),
       .engine_read       (engine_read[b]),
+      .engine_slot_read  (engine_slot_read[b]),
       .engine_tag_write  (engine_tag_write[b]),
       .engine_slot_write (engine_slot_write[b]),
       .engine_set        (engine_set[b]),
@@ -338,7 +342,9 @@
     .bank_way           (bank_way),
     .bank_tag_row       (bank_tag_row),
     .bank_slot_row      (bank_slot_row),
+    .lookup_enable_next (lookup_enable_next),
     .engine_read        (engine_read),
+    .engine_slot_read   (engine_slot_read),
     .engine_tag_write   (engine_tag_write),
     .engine_slot_write  (engine_slot_write),
     .engine_set         (engine_set),
diff --git a/rtl/btb_bank.sv b/rtl/btb_bank.sv
--- a/rtl/btb_bank.sv
+++ b/rtl/btb_bank.sv
@@ -10,13 +10,15 @@
 
   // Lookup read in F0, compare in F1
   input  logic                      lookup_read,
+  input  logic                      lookup_used,
   input  logic [SET_WIDTH-1:0]      lookup_set,
   input  logic [TAG_WIDTH-1:0]      lookup_tag,
   input  logic [2:0]                lookup_offset,
 
   // Engine access
   input  logic                      engine_read,
-  input  logic                      engine_tag_write,
+  input  logic [WAYS-1:0]           engine_slot_read,
+  input  logic [1:0]                engine_tag_write,
   input  logic [WAYS-1:0]           engine_slot_write,
   input  logic [SET_WIDTH-1:0]      engine_set,
   input  logic [TAG_WIDTH-1:0]      engine_tag,
@@ -38,6 +40,8 @@
   logic [SLOT_ROW_WIDTH-1:0] way_slot_row [WAYS];
   logic [1:0]                way_slot_taken [WAYS];
   logic [WAYS-1:0]           way_select;
+  logic [1:0]                tag_enable;
+  logic [WAYS-1:0]           slot_enable;
 
   // ----------------------------------------------------------------
   // Macros
@@ -48,11 +52,20 @@
   // the cycles the lookup leaves free.
   assign macro_set = lookup_read ? lookup_set : engine_set;
 
+  // A lookup whose rows F1 will discard holds the bank but clocks no macro
+  for (genvar h = 0; h < 2; h++) begin : tag_enables
+    assign tag_enable[h] = lookup_read ? lookup_used : (engine_read | engine_tag_write[h]);
+  end
+
+  for (genvar w = 0; w < WAYS; w++) begin : slot_enables
+    assign slot_enable[w] = lookup_read ? lookup_used : (engine_slot_read[w] | engine_slot_write[w]);
+  end
+
   sram_tag tag_memory (
     .clk          (clk),
     .test_enable  (scan_en),
-    .chip_enable  (lookup_read | engine_read | engine_tag_write),
-    .write_enable (~lookup_read & engine_tag_write),
+    .chip_enable  (tag_enable),
+    .write_enable (~{2{lookup_read}} & engine_tag_write),
     .address      (macro_set),
     .write_data   (engine_tag_row),
     .read_data    (tag_row)
@@ -62,7 +75,7 @@
     sram_slot slot_memory (
       .clk          (clk),
       .test_enable  (scan_en),
-      .chip_enable  (lookup_read | engine_read | engine_slot_write[w]),
+      .chip_enable  (slot_enable[w]),
       .write_enable (~lookup_read & engine_slot_write[w]),
       .address      (macro_set),
       .write_data   (engine_slot_row),
diff --git a/rtl/btb_update.sv b/rtl/btb_update.sv
--- a/rtl/btb_update.sv
+++ b/rtl/btb_update.sv
@@ -23,9 +23,13 @@
   input  logic [1:0][TAG_ROW_WIDTH-1:0]  bank_tag_row,
   input  logic [1:0][SLOT_ROW_WIDTH-1:0] bank_slot_row,
 
+  // Lookup enable after the edge, for a lookup in each bank
+  output logic [1:0]                     lookup_enable_next,
+
   // Bank requests
   output logic [1:0]                     engine_read,
-  output logic [1:0]                     engine_tag_write,
+  output logic [1:0][WAYS-1:0]           engine_slot_read,
+  output logic [1:0][1:0]                engine_tag_write,
   output logic [1:0][WAYS-1:0]           engine_slot_write,
   output logic [1:0][SET_WIDTH-1:0]      engine_set,
   output logic [TAG_WIDTH-1:0]           engine_tag,
@@ -105,6 +109,13 @@
   logic [SLOT_ROW_WIDTH-1:0]  new_slot_row;
   logic [TAG_ROW_WIDTH-1:0]   new_tag_row;
   logic                       others_not_recent;
+  logic [1:0]                 tag_changed;
+  logic                       slot_changed;
+
+  // Read
+  logic                       directed_hit;
+  logic [1:0]                 directed_way;
+  logic                       btb_enable_next;
 
   // Walk
   logic [1:0]                 walk_done;
@@ -348,8 +359,39 @@
   assign walk_running = ~&walk_done;
 
   // ----------------------------------------------------------------
+  // Lookup enable after the edge
+  // ----------------------------------------------------------------
+
+  // F1 of a lookup sees the enable that this edge loads, and a read whose
+  // rows it would discard is not clocked. Only registers feed it, so the
+  // late bank choice meets it at the macro enables. The lookup's own bank
+  // is not granted to the walk at this edge, and the other bank's walk
+  // ends there when it writes its last set.
+  assign btb_enable_next = (take & head_config) ? head_target[0] : btb_enable;
+
+  for (genvar b = 0; b < 2; b++) begin : enable_next
+    assign lookup_enable_next[b] = ~reset & ~walk_start & btb_enable_next & walk_done[b]
+                                 & (walk_done[1-b] | (walk_set[1-b] == '1));
+  end
+
+  // ----------------------------------------------------------------
   // Bank requests
   // ----------------------------------------------------------------
+
+  // An update with the hit bit set may write only the way that predicted
+  // it, so its read clocks that way's slot macro alone
+  assign directed_hit = (state == IDLE) ? head[PACKET_HIT] : working_hit;
+  assign directed_way = (state == IDLE) ? head[PACKET_WAY +: 2] : working_way;
+
+  // A tag half or slot row that the write leaves as read is not written.
+  // The slot row read is the written way's only when the block was found.
+  for (genvar h = 0; h < 2; h++) begin : tag_change
+    assign tag_changed[h] = (new_tag_row[TAG_ROW_WIDTH/2*h +: TAG_ROW_WIDTH/2]
+                             != read_tag_row[TAG_ROW_WIDTH/2*h +: TAG_ROW_WIDTH/2]);
+  end
+
+  assign slot_changed = ~found | (new_slot_row != read_slot_row);
+
   for (genvar b = 0; b < 2; b++) begin : request
     logic engine_bank;
     logic update_write;
@@ -360,10 +402,13 @@
     assign engine_read[b] = (take & head_reads & (head_pc[3] == 1'(b)))
                           | ((state == READ) & engine_bank);
 
-    assign engine_tag_write[b] = ~walk_done[b] | update_write;
+    for (genvar h = 0; h < 2; h++) begin : tag_write
+      assign engine_tag_write[b][h] = ~walk_done[b] | (update_write & tag_changed[h]);
+    end
 
-    for (genvar w = 0; w < WAYS; w++) begin : slot_write
-      assign engine_slot_write[b][w] = update_write & (write_way == 2'(w));
+    for (genvar w = 0; w < WAYS; w++) begin : slot_access
+      assign engine_slot_read[b][w]  = engine_read[b] & (~directed_hit | (directed_way == 2'(w)));
+      assign engine_slot_write[b][w] = update_write & slot_changed & (write_way == 2'(w));
     end
 
     always_comb begin
diff --git a/rtl/sram_tag.sv b/rtl/sram_tag.sv
--- a/rtl/sram_tag.sv
+++ b/rtl/sram_tag.sv
@@ -3,16 +3,16 @@
 // ------------------------------------------------------------------
 //
 // The low macro holds ways 0 and 1 (row bits 63:0), the high macro ways
-// 2 and 3 (row bits 127:64). Both take the same enable, write enable and
-// address, so a read returns the whole 128-bit row in one cycle and every
-// write replaces both halves. Each macro's clock passes a clock gate that
-// its chip enable opens, so a macro is clocked only in the cycles in which
-// it is read or written; scan_en opens it in shift.
+// 2 and 3 (row bits 127:64). Both take the same address, and each half its
+// own chip enable and write enable (bit 0 low, bit 1 high), so a write may
+// leave a half whose row would not change. Each macro's clock passes a
+// clock gate that its chip enable opens, so a macro is clocked only in the
+// cycles in which it is read or written; scan_en opens it in shift.
 module sram_tag (
   input  logic         clk,
   input  logic         test_enable,
-  input  logic         chip_enable,
-  input  logic         write_enable,
+  input  logic [1:0]   chip_enable,
+  input  logic [1:0]   write_enable,
   input  logic [7:0]   address,
   input  logic [127:0] write_data,
   output logic [127:0] read_data
@@ -23,22 +23,22 @@
 
   clock_gate low_gate (
     .clk         (clk),
-    .enable      (chip_enable),
+    .enable      (chip_enable[0]),
     .test_enable (test_enable),
     .gated_clk   (low_clk)
   );
 
   clock_gate high_gate (
     .clk         (clk),
-    .enable      (chip_enable),
+    .enable      (chip_enable[1]),
     .test_enable (test_enable),
     .gated_clk   (high_clk)
   );
 
   fakeram_256x64 memory_low (
     .clk     (low_clk),
-    .ce_in   (chip_enable),
-    .we_in   (write_enable),
+    .ce_in   (chip_enable[0]),
+    .we_in   (write_enable[0]),
     .addr_in (address),
     .wd_in   (write_data[63:0]),
     .rd_out  (read_data[63:0])
@@ -46,8 +46,8 @@
 
   fakeram_256x64 memory_high (
     .clk     (high_clk),
-    .ce_in   (chip_enable),
-    .we_in   (write_enable),
+    .ce_in   (chip_enable[1]),
+    .we_in   (write_enable[1]),
     .addr_in (address),
     .wd_in   (write_data[127:64]),
     .rd_out  (read_data[127:64])
