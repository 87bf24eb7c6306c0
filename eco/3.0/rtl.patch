# ------------------------------------------------------------------
# rtl.patch  release 3.0, the compact derivative
# ------------------------------------------------------------------
#
# Each bank's tag row is kept in two 256x64 macros, ways 0 and 1 in the low
# one and ways 2 and 3 in the high one, read and written together, so the
# bank sees the 128-bit row in the same cycle as before. Every macro's
# clock passes a clock gate that the macro's chip enable opens, with scan_en
# on its test pin. The design description names the one macro kind left.
# Applied with patch -p1 after the patches of releases 1.1, 1.2 and 2.0.

diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -55,8 +55,7 @@
   "spec": "doc/specification.rst",
   "model": "model/btb_model.py",
   "macros": [
-    "fakeram_256x64",
-    "fakeram_256x128"
+    "fakeram_256x64"
   ],
   "platform": "asap7",
   "flow": {
diff --git a/rtl/btb.sv b/rtl/btb.sv
--- a/rtl/btb.sv
+++ b/rtl/btb.sv
@@ -301,6 +301,7 @@
     btb_bank bank (
       .clk               (clk),
       .reset             (internal_reset),
+      .scan_en           (scan_en),
       .lookup_read       (bank_read[b]),
       .lookup_set        (bank_set),
       .lookup_tag        (bank_tag),
diff --git a/rtl/btb_bank.sv b/rtl/btb_bank.sv
--- a/rtl/btb_bank.sv
+++ b/rtl/btb_bank.sv
@@ -6,6 +6,7 @@
 (
   input  logic                      clk,
   input  logic                      reset,
+  input  logic                      scan_en,
 
   // Lookup read in F0, compare in F1
   input  logic                      lookup_read,
@@ -49,6 +50,7 @@
 
   sram_tag tag_memory (
     .clk          (clk),
+    .test_enable  (scan_en),
     .chip_enable  (lookup_read | engine_read | engine_tag_write),
     .write_enable (~lookup_read & engine_tag_write),
     .address      (macro_set),
@@ -59,6 +61,7 @@
   for (genvar w = 0; w < WAYS; w++) begin : slot_memories
     sram_slot slot_memory (
       .clk          (clk),
+      .test_enable  (scan_en),
       .chip_enable  (lookup_read | engine_read | engine_slot_write[w]),
       .write_enable (~lookup_read & engine_slot_write[w]),
       .address      (macro_set),
diff --git a/rtl/sram_slot.sv b/rtl/sram_slot.sv
--- a/rtl/sram_slot.sv
+++ b/rtl/sram_slot.sv
@@ -1,8 +1,13 @@
 // ------------------------------------------------------------------
 // sram_slot.sv  256 x 64 slot macro wrapper
 // ------------------------------------------------------------------
+//
+// The macro's clock passes a clock gate that its chip enable opens, so the
+// macro is clocked only in the cycles in which it is read or written;
+// scan_en opens it in shift.
 module sram_slot (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        chip_enable,
   input  logic        write_enable,
   input  logic [7:0]  address,
@@ -10,8 +15,17 @@
   output logic [63:0] read_data
 );
 
+  logic macro_clk;
+
+  clock_gate gate (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 memory (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
diff --git a/rtl/sram_tag.sv b/rtl/sram_tag.sv
--- a/rtl/sram_tag.sv
+++ b/rtl/sram_tag.sv
@@ -1,8 +1,16 @@
 // ------------------------------------------------------------------
-// sram_tag.sv  256 x 128 tag macro wrapper
+// sram_tag.sv  256 x 128 tag row in two 256 x 64 macros
 // ------------------------------------------------------------------
+//
+// The low macro holds ways 0 and 1 (row bits 63:0), the high macro ways
+// 2 and 3 (row bits 127:64). Both take the same enable, write enable and
+// address, so a read returns the whole 128-bit row in one cycle and every
+// write replaces both halves. Each macro's clock passes a clock gate that
+// its chip enable opens, so a macro is clocked only in the cycles in which
+// it is read or written; scan_en opens it in shift.
 module sram_tag (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         chip_enable,
   input  logic         write_enable,
   input  logic [7:0]   address,
@@ -10,13 +18,39 @@
   output logic [127:0] read_data
 );
 
-  fakeram_256x128 memory (
-    .clk     (clk),
+  logic low_clk;
+  logic high_clk;
+
+  clock_gate low_gate (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (test_enable),
+    .gated_clk   (low_clk)
+  );
+
+  clock_gate high_gate (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (test_enable),
+    .gated_clk   (high_clk)
+  );
+
+  fakeram_256x64 memory_low (
+    .clk     (low_clk),
+    .ce_in   (chip_enable),
+    .we_in   (write_enable),
+    .addr_in (address),
+    .wd_in   (write_data[63:0]),
+    .rd_out  (read_data[63:0])
+  );
+
+  fakeram_256x64 memory_high (
+    .clk     (high_clk),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
-    .wd_in   (write_data),
-    .rd_out  (read_data)
+    .wd_in   (write_data[127:64]),
+    .rd_out  (read_data[127:64])
   );
 
 endmodule
