# ------------------------------------------------------------------
# rtl.patch  tail-call disable of release 1.2
# ------------------------------------------------------------------
#
# Configuration field update_target[4], reset value 0, held in the update
# engine. In F1 it clears a tail-call slot's push and pop bits, and in F2 a
# taken tail call with its push bit clear is reported as a jump.
# Applied with patch -p1 after the patches of release 1.1.

diff --git a/rtl/btb.sv b/rtl/btb.sv
index fa62fc8..8fb8156 100644
--- a/rtl/btb.sv
+++ b/rtl/btb.sv
@@ -107,6 +107,7 @@ module btb
   logic                                    btb_enable;
   logic                                    stack_enable;
   logic                                    conditional_enable;
+  logic                                    tail_call_disable;
   logic                                    walk_running;
 
   // Stacks
@@ -267,6 +268,7 @@ module btb
     .lookup_enable      (btb_enable & ~walk_running),
     .stack_enable       (stack_enable),
     .conditional_enable (conditional_enable),
+    .tail_call_disable  (tail_call_disable),
     .bank_read          (bank_read),
     .bank_set           (bank_set),
     .bank_tag           (bank_tag),
@@ -345,6 +347,7 @@ module btb
     .btb_enable         (btb_enable),
     .stack_enable       (stack_enable),
     .conditional_enable (conditional_enable),
+    .tail_call_disable  (tail_call_disable),
     .walk_running       (walk_running)
   );
 
diff --git a/rtl/btb_lookup.sv b/rtl/btb_lookup.sv
index 94f906a..9c3059f 100644
--- a/rtl/btb_lookup.sv
+++ b/rtl/btb_lookup.sv
@@ -19,6 +19,7 @@ module btb_lookup
   input  logic                                lookup_enable,
   input  logic                                stack_enable,
   input  logic                                conditional_enable,
+  input  logic                                tail_call_disable,
 
   // Bank pins and F1 compare inputs
   output logic [1:0]                          bank_read,
@@ -88,6 +89,7 @@ module btb_lookup
   logic [2:0]                 f2_type;
   logic                       f2_push;
   logic                       f2_pop;
+  logic                       f2_tail_as_jump;
   logic                       stack_usable;
   logic [1:0][ADDRESS_WIDTH-1:0] f2_slot_next;
   logic [ADDRESS_WIDTH-1:0]   f2_target;
@@ -186,8 +188,10 @@ module btb_lookup
       f2_slot_type   <= f1_slot_type;
       f2_slot_target <= bank_slot_target[f1_bank];
       for (int k = 0; k < 2; k++) begin
-        f2_slot_push[k] <= (f1_slot_type[k] == TYPE_CALL) | (f1_slot_type[k] == TYPE_TAIL_CALL);
-        f2_slot_pop[k]  <= (f1_slot_type[k] == TYPE_RETURN) | (f1_slot_type[k] == TYPE_TAIL_CALL);
+        f2_slot_push[k] <= (f1_slot_type[k] == TYPE_CALL)
+                         | ((f1_slot_type[k] == TYPE_TAIL_CALL) & ~tail_call_disable);
+        f2_slot_pop[k]  <= (f1_slot_type[k] == TYPE_RETURN)
+                         | ((f1_slot_type[k] == TYPE_TAIL_CALL) & ~tail_call_disable);
       end
     end
   end
@@ -229,7 +233,12 @@ module btb_lookup
   assign prediction_start = f2_address;
   assign prediction_end   = f2_branch_taken ? f2_offset : 3'd7;
   assign prediction_taken = f2_branch_taken;
-  assign prediction_type  = f2_branch_taken ? f2_type : TYPE_EMPTY;
+  // A tail call whose stack action was dropped in F1 is reported as a
+  // jump, so the whole lookup follows the tail-call disable it saw in F1
+  assign f2_tail_as_jump  = (f2_type == TYPE_TAIL_CALL) & ~f2_push;
+  assign prediction_type  = ~f2_branch_taken ? TYPE_EMPTY
+                          : f2_tail_as_jump  ? TYPE_JUMP
+                          : f2_type;
   assign prediction_next  = f2_branch_taken ? f2_target : {f2_next_block, 3'b000};
   assign prediction_hit   = f2_hit;
   assign prediction_way   = f2_way;
diff --git a/rtl/btb_update.sv b/rtl/btb_update.sv
index 049800f..9e40007 100644
--- a/rtl/btb_update.sv
+++ b/rtl/btb_update.sv
@@ -36,6 +36,7 @@ module btb_update
   output logic                           btb_enable,
   output logic                           stack_enable,
   output logic                           conditional_enable,
+  output logic                           tail_call_disable,
   output logic                           walk_running
 );
 
@@ -175,10 +176,12 @@ module btb_update
       btb_enable         <= 1'b1;
       stack_enable       <= 1'b1;
       conditional_enable <= 1'b1;
+      tail_call_disable  <= 1'b0;
     end else if (take & head_config) begin
       btb_enable         <= head_target[0];
       stack_enable       <= head_target[1];
       conditional_enable <= head_target[3];
+      tail_call_disable  <= head_target[4];
     end
   end
 
