# ------------------------------------------------------------------
# rtl.patch  conditional-branch enable of release 1.1
# ------------------------------------------------------------------
#
# Configuration field update_target[3], reset value 1, held in the update
# engine and gating conditional slots in F1 beside the BTB enable.
# Applied with patch -p1 to a copy of the frozen rtl/.

diff --git a/rtl/btb.sv b/rtl/btb.sv
index be3e9f1..fa62fc8 100644
--- a/rtl/btb.sv
+++ b/rtl/btb.sv
@@ -106,6 +106,7 @@ module btb
   logic [SLOT_ROW_WIDTH-1:0]               engine_slot_row;
   logic                                    btb_enable;
   logic                                    stack_enable;
+  logic                                    conditional_enable;
   logic                                    walk_running;
 
   // Stacks
@@ -257,37 +258,38 @@ module btb
   end
 
   btb_lookup lookup (
-    .clk              (clk),
-    .reset            (internal_reset),
-    .redirect_valid   (port_redirect_valid),
-    .redirect_target  (port_redirect_target),
-    .redirect_room    (redirect_room),
-    .room             (room),
-    .lookup_enable    (btb_enable & ~walk_running),
-    .stack_enable     (stack_enable),
-    .bank_read        (bank_read),
-    .bank_set         (bank_set),
-    .bank_tag         (bank_tag),
-    .bank_offset      (bank_offset),
-    .bank_hit         (bank_hit),
-    .bank_way         (bank_way),
-    .bank_slot_offset (bank_slot_offset),
-    .bank_slot_type   (bank_slot_type),
-    .bank_slot_target (bank_slot_target),
-    .bank_slot_taken  (bank_slot_taken),
-    .stack_filled     (stack_filled),
-    .stack_top        (stack_top),
-    .stack_push       (stack_push),
-    .stack_pop        (stack_pop),
-    .stack_return     (stack_return),
-    .prediction_valid (prediction_valid),
-    .prediction_start (prediction_start),
-    .prediction_end   (prediction_end),
-    .prediction_taken (prediction_taken),
-    .prediction_type  (prediction_type),
-    .prediction_next  (prediction_next),
-    .prediction_hit   (prediction_hit),
-    .prediction_way   (prediction_way)
+    .clk                (clk),
+    .reset              (internal_reset),
+    .redirect_valid     (port_redirect_valid),
+    .redirect_target    (port_redirect_target),
+    .redirect_room      (redirect_room),
+    .room               (room),
+    .lookup_enable      (btb_enable & ~walk_running),
+    .stack_enable       (stack_enable),
+    .conditional_enable (conditional_enable),
+    .bank_read          (bank_read),
+    .bank_set           (bank_set),
+    .bank_tag           (bank_tag),
+    .bank_offset        (bank_offset),
+    .bank_hit           (bank_hit),
+    .bank_way           (bank_way),
+    .bank_slot_offset   (bank_slot_offset),
+    .bank_slot_type     (bank_slot_type),
+    .bank_slot_target   (bank_slot_target),
+    .bank_slot_taken    (bank_slot_taken),
+    .stack_filled       (stack_filled),
+    .stack_top          (stack_top),
+    .stack_push         (stack_push),
+    .stack_pop          (stack_pop),
+    .stack_return       (stack_return),
+    .prediction_valid   (prediction_valid),
+    .prediction_start   (prediction_start),
+    .prediction_end     (prediction_end),
+    .prediction_taken   (prediction_taken),
+    .prediction_type    (prediction_type),
+    .prediction_next    (prediction_next),
+    .prediction_hit     (prediction_hit),
+    .prediction_way     (prediction_way)
   );
 
   // ----------------------------------------------------------------
@@ -321,28 +323,29 @@ module btb
   // Update engine
   // ----------------------------------------------------------------
   btb_update update (
-    .clk               (clk),
-    .reset             (internal_reset),
-    .scan_en           (scan_en),
-    .packet_valid      (port_update_valid),
-    .packet            (port_update_packet),
-    .packet_accept     (update_accept),
-    .ready_next        (update_ready_next),
-    .bank_lookup       (bank_read),
-    .bank_hit_vector   (bank_hit_vector),
-    .bank_way          (bank_way),
-    .bank_tag_row      (bank_tag_row),
-    .bank_slot_row     (bank_slot_row),
-    .engine_read       (engine_read),
-    .engine_tag_write  (engine_tag_write),
-    .engine_slot_write (engine_slot_write),
-    .engine_set        (engine_set),
-    .engine_tag        (engine_tag),
-    .engine_tag_row    (engine_tag_row),
-    .engine_slot_row   (engine_slot_row),
-    .btb_enable        (btb_enable),
-    .stack_enable      (stack_enable),
-    .walk_running      (walk_running)
+    .clk                (clk),
+    .reset              (internal_reset),
+    .scan_en            (scan_en),
+    .packet_valid       (port_update_valid),
+    .packet             (port_update_packet),
+    .packet_accept      (update_accept),
+    .ready_next         (update_ready_next),
+    .bank_lookup        (bank_read),
+    .bank_hit_vector    (bank_hit_vector),
+    .bank_way           (bank_way),
+    .bank_tag_row       (bank_tag_row),
+    .bank_slot_row      (bank_slot_row),
+    .engine_read        (engine_read),
+    .engine_tag_write   (engine_tag_write),
+    .engine_slot_write  (engine_slot_write),
+    .engine_set         (engine_set),
+    .engine_tag         (engine_tag),
+    .engine_tag_row     (engine_tag_row),
+    .engine_slot_row    (engine_slot_row),
+    .btb_enable         (btb_enable),
+    .stack_enable       (stack_enable),
+    .conditional_enable (conditional_enable),
+    .walk_running       (walk_running)
   );
 
   // ----------------------------------------------------------------
diff --git a/rtl/btb_lookup.sv b/rtl/btb_lookup.sv
index cfb293d..94f906a 100644
--- a/rtl/btb_lookup.sv
+++ b/rtl/btb_lookup.sv
@@ -18,6 +18,7 @@ module btb_lookup
   // Settings
   input  logic                                lookup_enable,
   input  logic                                stack_enable,
+  input  logic                                conditional_enable,
 
   // Bank pins and F1 compare inputs
   output logic [1:0]                          bank_read,
@@ -67,6 +68,7 @@ module btb_lookup
   logic                       f1_bank;
   logic                       f1_hit;
   logic [1:0][2:0]            f1_slot_type;
+  logic [1:0]                 f1_slot_allowed;
 
   // F2
   logic                       f2_valid;
@@ -160,6 +162,11 @@ module btb_lookup
   assign f1_hit        = bank_hit[f1_bank] & lookup_enable;
   assign f1_slot_type  = bank_slot_type[f1_bank];
 
+  // With the conditional enable off, a conditional slot is never taken
+  for (genvar k = 0; k < 2; k++) begin : slot_allowed
+    assign f1_slot_allowed[k] = conditional_enable | (f1_slot_type[k] != TYPE_CONDITIONAL);
+  end
+
   // F1 to F2, squashed behind a taken F2 block or a redirect
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -174,7 +181,7 @@ module btb_lookup
       f2_address     <= f1_address;
       f2_hit         <= f1_hit;
       f2_way         <= f1_hit ? bank_way[f1_bank] : 2'd0;
-      f2_slot_taken  <= bank_slot_taken[f1_bank] & {2{f1_hit}};
+      f2_slot_taken  <= bank_slot_taken[f1_bank] & {2{f1_hit}} & f1_slot_allowed;
       f2_slot_offset <= bank_slot_offset[f1_bank];
       f2_slot_type   <= f1_slot_type;
       f2_slot_target <= bank_slot_target[f1_bank];
diff --git a/rtl/btb_update.sv b/rtl/btb_update.sv
index b8d3632..049800f 100644
--- a/rtl/btb_update.sv
+++ b/rtl/btb_update.sv
@@ -35,6 +35,7 @@ module btb_update
   // Settings
   output logic                           btb_enable,
   output logic                           stack_enable,
+  output logic                           conditional_enable,
   output logic                           walk_running
 );
 
@@ -171,11 +172,13 @@ module btb_update
   // ----------------------------------------------------------------
   always_ff @(posedge clk) begin
     if (reset) begin
-      btb_enable   <= 1'b1;
-      stack_enable <= 1'b1;
+      btb_enable         <= 1'b1;
+      stack_enable       <= 1'b1;
+      conditional_enable <= 1'b1;
     end else if (take & head_config) begin
-      btb_enable   <= head_target[0];
-      stack_enable <= head_target[1];
+      btb_enable         <= head_target[0];
+      stack_enable       <= head_target[1];
+      conditional_enable <= head_target[3];
     end
   end
 
