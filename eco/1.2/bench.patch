# ------------------------------------------------------------------
# bench.patch  model and testbench of the tail-call disable, release 1.2
# ------------------------------------------------------------------
#
# The field in the reference model, its directed cases, random packets
# drawing bit 4, and the tailcall run. Applied with patch -p1 after the
# patches of release 1.1.

diff --git a/design.json b/design.json
index 48b13e4..133c5af 100644
--- a/design.json
+++ b/design.json
@@ -48,7 +48,8 @@
       "+test=epoch",
       "+test=update",
       "+test=reset_queue",
-      "+test=conditional"
+      "+test=conditional",
+      "+test=tailcall"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/btb_model.py b/model/btb_model.py
index 49ba402..398d0d7 100644
--- a/model/btb_model.py
+++ b/model/btb_model.py
@@ -35,6 +35,7 @@ CONFIG_BTB = 1
 CONFIG_STACK = 2
 CONFIG_WALK = 4
 CONFIG_CONDITIONAL = 8
+CONFIG_TAIL_CALL = 16
 
 KIND_ACTION = {CALL: ACTION_PUSH, RETURN: ACTION_POP, TAIL_CALL: ACTION_POP_PUSH}
 
@@ -119,6 +120,7 @@ class Prediction:
     way: int
     id: int = 0
     epoch: int = 0
+    branch: int = EMPTY
 
     def fields(self):
         return (self.id, self.start, self.end, int(self.taken), self.kind,
@@ -162,7 +164,8 @@ class BranchTable:
                     way.nru = False
                     way.tag = 0
 
-    def predict(self, start, enabled=True, walking=False, stack_top=None, conditional=True):
+    def predict(self, start, enabled=True, walking=False, stack_top=None, conditional=True,
+                tail_call=True):
         offset = start & 7
         sequential = sequential_of(start)
         hit_way = None if (not enabled or walking) else self.find(start)
@@ -173,11 +176,16 @@ class BranchTable:
                 continue
             if slot.kind == CONDITIONAL and (slot.counter < 2 or not conditional):
                 continue
-            if slot.kind in (RETURN, TAIL_CALL) and stack_top is not None:
+            # branch keeps the slot's own type, which the core resolves
+            kind = slot.kind
+            if kind == TAIL_CALL and not tail_call:
+                kind = JUMP
+            if kind in (RETURN, TAIL_CALL) and stack_top is not None:
                 target = stack_top
             else:
                 target = (start & ~TARGET_MASK & WORD_MASK) | slot.target
-            return Prediction(start, slot.offset, True, slot.kind, target, True, hit_way)
+            return Prediction(start, slot.offset, True, kind, target, True, hit_way,
+                              branch=slot.kind)
         return Prediction(start, 7, False, EMPTY, sequential, True, hit_way)
 
     def touch(self, row, written):
@@ -311,6 +319,7 @@ class Btb:
         self.btb_enable = True
         self.stack_enable = True
         self.conditional_enable = True
+        self.tail_call_disable = False
         self.walking = True
         self.table.walk()
         self.speculative = ReturnStack(self.depth)
@@ -329,6 +338,7 @@ class Btb:
         self.btb_enable = bool(value & CONFIG_BTB)
         self.stack_enable = bool(value & CONFIG_STACK)
         self.conditional_enable = bool(value & CONFIG_CONDITIONAL)
+        self.tail_call_disable = bool(value & CONFIG_TAIL_CALL)
         if value & CONFIG_WALK:
             self.table.walk()
             self.walking = True
@@ -345,7 +355,7 @@ class Btb:
             return None
         top = self.speculative.top() if self.stack_enable else None
         prediction = self.table.predict(self.fetch_address, self.btb_enable, self.walking, top,
-                                        self.conditional_enable)
+                                        self.conditional_enable, not self.tail_call_disable)
         prediction.id = self.next_id
         prediction.epoch = self.epoch
         self.checkpoints[prediction.id] = (self.speculative.pointer, self.speculative.occupancy)
@@ -367,7 +377,7 @@ class Btb:
         for _ in range(count):
             top = stack.top() if self.stack_enable else None
             prediction = self.table.predict(address, self.btb_enable, self.walking, top,
-                                            self.conditional_enable)
+                                            self.conditional_enable, not self.tail_call_disable)
             action = action_of(prediction.kind) if prediction.taken and self.stack_enable else ACTION_NONE
             if action in (ACTION_POP, ACTION_POP_PUSH):
                 stack.pop()
diff --git a/model/cases.py b/model/cases.py
index b3da17a..78d6872 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -30,8 +30,9 @@ import pathlib
 import sys
 
 from model.btb_model import (
-    ACTION_NONE, ACTION_POP, ACTION_PUSH, CALL, CONDITIONAL, CONFIG_BTB,
-    CONFIG_CONDITIONAL, CONFIG_STACK, CONFIG_WALK, EMPTY, JUMP, RETURN, TAIL_CALL,
+    ACTION_NONE, ACTION_POP, ACTION_POP_PUSH, ACTION_PUSH, CALL, CONDITIONAL, CONFIG_BTB,
+    CONFIG_CONDITIONAL, CONFIG_STACK, CONFIG_TAIL_CALL, CONFIG_WALK, EMPTY, JUMP, RETURN,
+    TAIL_CALL,
     Btb, CaseError, action_of, return_address,
 )
 
@@ -159,7 +160,8 @@ class CaseWriter:
             prediction = self.model.predict()
             if prediction is None:
                 raise CaseError("no prediction possible")
-            action = action_of(prediction.kind) if prediction.taken else ACTION_NONE
+            # A tail call predicted as a jump still resolves as a tail call
+            action = action_of(prediction.branch) if prediction.taken else ACTION_NONE
             self.resolved[prediction.id] = (action, return_address(prediction.start, prediction.end))
             self.emit("P", *prediction.fields())
             taken.append(prediction)
@@ -505,6 +507,81 @@ def conditional_reset(w):
     probe(w, [block(30), block(31)])
 
 
+def tail_call_disable(w):
+    """A call into a function that ends in a tail call, and the return that
+    follows it, predicted with the field at its reset value, set and cleared
+    again, with the stack enabled and disabled. A tail call in slot 1 behind
+    a conditional that is not taken meets an empty stack."""
+    w.case("tail_call_disable")
+    enabled = CONFIG_BTB | CONFIG_STACK | CONFIG_CONDITIONAL
+    w.update(block(2, 1), CALL, block(16))
+    w.update(block(16, 3), TAIL_CALL, block(40))
+    w.update(block(40, 5), RETURN, block(60))
+    w.update(block(2, 6), RETURN, block(62))
+    w.update(block(20, 1), CONDITIONAL, block(46))
+    w.update(block(20, 1), CONDITIONAL, block(46), taken=False)
+    w.update(block(20, 5), TAIL_CALL, block(48))
+    w.update(block(48, 2), RETURN, block(64))
+    starts = [block(2), block(20)]
+    probe(w, starts, 4)
+    w.config(enabled | CONFIG_TAIL_CALL)
+    probe(w, starts, 4)
+    w.config(CONFIG_BTB | CONFIG_CONDITIONAL | CONFIG_TAIL_CALL)
+    probe(w, starts, 3)
+    w.config(CONFIG_BTB | CONFIG_CONDITIONAL)
+    probe(w, starts, 3)
+    w.config(enabled)
+    probe(w, starts, 4)
+
+
+def tail_call_restore(w):
+    """With the field at 1, a call, a tail call predicted as a jump, a jump
+    and a return that predicts the entry that the tail call would have
+    popped. The jump is then redirected three times: once the tail call has
+    retired (full restore), while the call is still in flight (checkpoint
+    restore, the replaced entry stays), and by way of the tail call itself
+    with its resolved action. The case ends with the field at 1."""
+    w.case("tail_call_restore")
+    w.config(CONFIG_BTB | CONFIG_STACK | CONFIG_CONDITIONAL | CONFIG_TAIL_CALL)
+    w.update(block(2, 1), CALL, block(16))
+    w.update(block(16, 3), TAIL_CALL, block(40))
+    w.update(block(40, 0), JUMP, block(44))
+    w.update(block(44, 2), RETURN, block(60))
+    w.wait(DRAIN_CYCLES)
+
+    w.redirect_to(block(2))
+    blocks = w.expect(4)
+    w.retire()
+    w.retire()
+    w.redirect(blocks[2].id, block(44), ACTION_NONE, 0)
+    w.expect(2)
+    w.retire_older()
+
+    w.redirect_to(block(2))
+    blocks = w.expect(4)
+    w.retire()
+    w.redirect(blocks[2].id, block(44), ACTION_NONE, 0)
+    w.expect(2)
+    w.retire_older()
+
+    w.redirect_to(block(2))
+    blocks = w.expect(4)
+    w.retire()
+    tail = blocks[1]
+    w.redirect(tail.id, block(40), ACTION_POP_PUSH, return_address(tail.start, tail.end))
+    w.expect(3)
+    w.retire_older()
+
+
+def tail_call_reset(w):
+    """After the previous case left the field at 1, a reset alone clears it."""
+    w.case("tail_call_reset")
+    w.update(block(2, 1), CALL, block(16))
+    w.update(block(16, 3), TAIL_CALL, block(40))
+    w.update(block(2, 6), RETURN, block(62))
+    probe(w, [block(2)], 4)
+
+
 def invalidation_walk(w):
     w.case("invalidation_walk")
     w.update(block(24, 2), JUMP, block(44))
@@ -819,8 +896,8 @@ def return_empty_stack(w):
 GROUPS = {
     "directed": [conditional_counter, far_target_drop, update_hit_rule, slot_insert_remove,
                  slot_select_ways, victim_choice, victim_rotation, btb_enable, stack_enable, stack_disabled_nonempty,
-                 conditional_enable, conditional_training, conditional_reset, invalidation_walk,
-                 fetch_ready_patterns],
+                 conditional_enable, conditional_training, conditional_reset, tail_call_disable,
+                 tail_call_restore, tail_call_reset, invalidation_walk, fetch_ready_patterns],
     "stack": [call_return, tail_call_jump, call_through_link, overflow_underflow,
               redirect_inside_callee, retire_redirect_same_edge, redirect_exception,
               full_restore_oldest, full_restore_every_entry, return_empty_stack, checkpoint_every_id,
diff --git a/model/selftest.py b/model/selftest.py
index 6ecd4f3..c256d1e 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -10,7 +10,8 @@ import unittest
 from model import cases
 from model.btb_model import (
     ACTION_NONE, ACTION_POP, ACTION_POP_PUSH, ACTION_PUSH, CALL, CONDITIONAL,
-    CONFIG_BTB, CONFIG_CONDITIONAL, CONFIG_STACK, CONFIG_WALK, EMPTY, JUMP, RETURN, TAIL_CALL,
+    CONFIG_BTB, CONFIG_CONDITIONAL, CONFIG_STACK, CONFIG_TAIL_CALL, CONFIG_WALK, EMPTY, JUMP,
+    RETURN, TAIL_CALL,
     BranchTable, Btb, ReturnStack, bank_of, return_address, set_of, tag_of,
 )
 
@@ -136,6 +137,17 @@ class PredictTest(unittest.TestCase):
         self.assertEqual((prediction.taken, prediction.next, prediction.hit), (False, block(5), True))
         self.assertEqual(table.row(block(3))[0].slots[0].counter, 3)
 
+    def test_tail_call_as_jump(self):
+        table = BranchTable()
+        table.update(block(3, 2), TAIL_CALL, block(40), True, False, 0)
+        prediction = table.predict(block(3), stack_top=block(77, 1))
+        self.assertEqual((prediction.kind, prediction.branch, prediction.next),
+                         (TAIL_CALL, TAIL_CALL, block(77, 1)))
+        prediction = table.predict(block(3), stack_top=block(77, 1), tail_call=False)
+        self.assertEqual((prediction.taken, prediction.end, prediction.kind, prediction.branch,
+                          prediction.next), (True, 2, JUMP, TAIL_CALL, block(40)))
+        self.assertEqual(table.predict(block(3), tail_call=False).next, block(40))
+
     def test_return_target(self):
         table = BranchTable()
         table.update(block(3, 4), RETURN, block(40), True, False, 0)
@@ -237,6 +249,28 @@ class BlockTest(unittest.TestCase):
         self.btb.reset()
         self.assertTrue(self.btb.conditional_enable)
 
+    def test_tail_call_disable(self):
+        self.assertFalse(self.btb.tail_call_disable)
+        self.btb.update(block(16, 1), TAIL_CALL, block(98))
+        self.btb.update(block(98, 2), RETURN, block(97))
+        self.btb.config(CONFIG_BTB | CONFIG_STACK | CONFIG_CONDITIONAL | CONFIG_TAIL_CALL)
+        self.assertTrue(self.btb.tail_call_disable)
+        self.btb.redirect(0, block(2), ACTION_NONE, 0, True)
+        call, tail, ret = [self.btb.predict() for _ in range(3)]
+        self.assertEqual((tail.kind, tail.next), (JUMP, block(98)))
+        self.assertEqual((ret.kind, ret.next), (RETURN, block(2, 4)))
+        self.assertEqual(self.btb.speculative.occupancy, 0)
+        self.btb.retire(ACTION_PUSH, block(2, 4))
+        self.btb.retire(ACTION_POP_PUSH, block(16, 2))
+        self.assertEqual(self.btb.retired.top(), block(16, 2))
+        self.assertTrue(self.btb.redirect(ret.id, block(98), ACTION_NONE, 0, True))
+        self.assertEqual(self.btb.predict().next, block(16, 2))
+        self.btb.config(CONFIG_BTB | CONFIG_STACK | CONFIG_CONDITIONAL)
+        self.assertFalse(self.btb.tail_call_disable)
+        self.btb.config(CONFIG_BTB | CONFIG_TAIL_CALL)
+        self.btb.reset()
+        self.assertFalse(self.btb.tail_call_disable)
+
     def test_tail_call(self):
         self.btb.update(block(16, 1), TAIL_CALL, block(98))
         self.btb.update(block(2, 4), RETURN, block(97))
diff --git a/tb/btb_tb.sv b/tb/btb_tb.sv
index e20366f..f848c67 100644
--- a/tb/btb_tb.sv
+++ b/tb/btb_tb.sv
@@ -196,6 +196,8 @@ module btb_tb;
   row_t        rows [512];
   bit          btb_enable;
   bit          conditional_enable;
+  bit          tail_call_disable;
+  bit          tail_jump_seen;
   update_t     events [$];
   longint      event_accept [$];
   longint      event_sure [$];
@@ -264,6 +266,7 @@ module btb_tb;
   int          retire_percent;
   int          config_permille;
   int          conditional_clears;
+  int          tail_call_sets;
   int          reserved_percent;
   int          gap_left;
 
@@ -309,6 +312,7 @@ module btb_tb;
     btb_enable = 1'b1;
     stack_enable = 1'b1;
     conditional_enable = 1'b1;
+    tail_call_disable = 1'b0;
     events.delete();
     event_accept.delete();
     event_sure.delete();
@@ -413,6 +417,8 @@ module btb_tb;
       stack_enable = event_word.target[1];
     if (event_word.is_config && !event_word.target[3])
       conditional_clears++;
+    if (event_word.is_config && event_word.target[4])
+      tail_call_sets++;
   endtask
 
   task automatic add_reset_walk();
@@ -446,6 +452,7 @@ module btb_tb;
       if (event_word.is_config) begin
         btb_enable = event_word.target[0];
         conditional_enable = event_word.target[3];
+        tail_call_disable = event_word.target[4];
         if (event_word.target[2])
           for (int index = 0; index < 512; index++)
             rows[index] = walk_row(rows[index]);
@@ -483,6 +490,7 @@ module btb_tb;
     row_t     row;
     bit       enabled;
     bit       conditional;
+    bit       tail_disabled;
     bit       walk_possible;
     bit       matched;
     bit       depth_matched [DEPTHS];
@@ -496,6 +504,7 @@ module btb_tb;
     row = rows[index];
     enabled = btb_enable;
     conditional = conditional_enable;
+    tail_disabled = tail_call_disable;
     earliest = lookup_floor();
     first = 0;
     while (first < events.size() && event_sure[first] <= earliest) begin
@@ -503,6 +512,7 @@ module btb_tb;
       if (events[first].is_config) begin
         enabled = events[first].target[0];
         conditional = events[first].target[3];
+        tail_disabled = events[first].target[4];
       end
       first++;
     end
@@ -513,13 +523,17 @@ module btb_tb;
     for (int depth = 0; depth < DEPTHS; depth++)
       depth_matched[depth] = 1'b0;
     walk_possible = 1'b0;
+    tail_jump_seen = 1'b0;
     expectations = "";
     for (int position = first; position <= last; position++) begin
       for (int alternative = 0; alternative < 2; alternative++) begin
-        expected = predict_row(row, seen.start, enabled, conditional, alternative[0]);
+        expected = predict_row(row, seen.start, enabled, conditional, tail_disabled, alternative[0]);
         for (int depth = 0; depth < DEPTHS; depth++)
-          if (outcome_matches(expected, seen, depth))
+          if (outcome_matches(expected, seen, depth)) begin
             depth_matched[depth] = 1'b1;
+            if (expected.branch != expected.kind)
+              tail_jump_seen = 1'b1;
+          end
         if (alternative == 0 && position == last)
           expectations = {expectations, $sformatf(" [taken %0d end %0d type %0d next %h hit %0d way %0d]",
                                                   expected.taken, expected.end_offset, expected.kind,
@@ -529,6 +543,7 @@ module btb_tb;
         if (events[position].is_config) begin
           enabled = events[position].target[0];
           conditional = events[position].target[3];
+          tail_disabled = events[position].target[4];
           if (events[position].target[2])
             walk_possible = 1'b1;
         end
@@ -810,8 +825,9 @@ module btb_tb;
     if (stack_enable)
       speculative_apply(action, return_of(seen.start, seen.end_offset));
 
+    // The core resolves a tail call predicted as a jump as a tail call
     entry.id = seen.id;
-    entry.action = action;
+    entry.action = tail_jump_seen ? ACTION_POP_PUSH : action;
     entry.value = return_of(seen.start, seen.end_offset);
     if ($urandom_range(99) >= resolve_percent) begin
       entry.action = 2'($urandom_range(3));
@@ -1137,7 +1153,7 @@ module btb_tb;
     return request;
   endfunction
 
-  function automatic update_t configuration(logic [3:0] value);
+  function automatic update_t configuration(logic [4:0] value);
     update_t request;
     request = '0;
     request.is_config = 1'b1;
@@ -1239,8 +1255,8 @@ module btb_tb;
 
     if (!update_pending && $urandom_range(99) < update_percent) begin
       if ($urandom_range(999) < config_permille)
-        update_request = configuration({$urandom_range(99) < 70, $urandom_range(99) < 8, 1'b1,
-                                        $urandom_range(99) < 75});
+        update_request = configuration({$urandom_range(99) < 30, $urandom_range(99) < 70,
+                                        $urandom_range(99) < 8, 1'b1, $urandom_range(99) < 75});
       else
         update_request = random_update();
       update_pending = 1'b1;
@@ -1336,8 +1352,8 @@ module btb_tb;
     fetch_percent = 100;
     random_traffic(200);
     settle_requests();
-    $display("random: %0d predictions, %0d taken, %0d packets with the conditional enable at 0",
-             consumed, consumed_taken, conditional_clears);
+    $display("random: %0d predictions, %0d taken, packets with the conditional enable at 0: %0d, with the tail-call disable at 1: %0d",
+             consumed, consumed_taken, conditional_clears, tail_call_sets);
   endtask
 
   // ----------------------------------------------------------------
@@ -2016,35 +2032,36 @@ module btb_tb;
     stream(QUEUE_ENTRIES * UPDATE_CYCLES);
   endtask
 
-  // Redirects to block 0 of a program and takes its predictions with
-  // fetch_ready high. With lead 0 or more, a configuration packet is
-  // accepted at edge packet_at, lead cycles before block EDGE_LEAD starts.
-  // A lookup starts (F0) at the edge of its redirect, one edge after a
-  // block predicted not taken and two after a taken one, and its
+  // Redirects to start and takes count predictions with fetch_ready high,
+  // logging each with the edge at which its lookup started. With delay
+  // above 0, a configuration packet is accepted delay edges after the
+  // redirect. A lookup starts (F0) at the edge of its redirect, one edge
+  // after a block predicted not taken and two after a taken one, and its
   // prediction is transferred four edges after it started.
-  task automatic edge_run(bit jumps, int lead, logic [3:0] value, output longint packet_at);
+  task automatic stream_run(logic [45:0] start, int delay, logic [4:0] value, int count,
+                            output longint packet_at);
     longint redirect_at;
     longint first;
     longint start_edge;
-    redirect_to(edge_block(jumps, 0));
+    redirect_to(start);
     redirect_at = edge_count;
     first = consumed;
     edge_log.delete();
     edge_log_at.delete();
     edge_recording = 1'b1;
     packet_at = -1;
-    if (lead >= 0) begin
-      repeat (EDGE_LEAD - lead - 1)
+    if (delay > 0) begin
+      repeat (delay - 1)
         stream_cycle();
       update_request = configuration(value);
       update_pending = 1'b1;
       stream_cycle();
       packet_at = edge_count;
-      if (update_pending || packet_at != redirect_at + EDGE_LEAD - lead)
+      if (update_pending || packet_at != redirect_at + delay)
         fail($sformatf("bench error: configuration packet not accepted at edge %0d",
-                       redirect_at + EDGE_LEAD - lead));
+                       redirect_at + delay));
     end
-    stream_until(first + EDGE_LEAD + EDGE_BRANCHES + 2, "edge program");
+    stream_until(first + count, "edge program");
     edge_recording = 1'b0;
 
     start_edge = redirect_at;
@@ -2057,6 +2074,13 @@ module btb_tb;
     end
   endtask
 
+  // With lead 0 or more, the packet is accepted lead cycles before block
+  // EDGE_LEAD starts.
+  task automatic edge_run(bit jumps, int lead, logic [3:0] value, output longint packet_at);
+    stream_run(edge_block(jumps, 0), lead >= 0 ? EDGE_LEAD - lead : 0, 5'(value),
+               EDGE_LEAD + EDGE_BRANCHES + 2, packet_at);
+  endtask
+
   // Every branch block of the last run must show the given flag: taken
   // for conditionals, hit for jumps.
   task automatic edge_expect(bit jumps, bit expected, string what);
@@ -2174,6 +2198,220 @@ module btb_tb;
           edge_trial(jumps[0], old_value[0], lead);
   endtask
 
+  // ----------------------------------------------------------------
+  // Tail-call disable
+  // ----------------------------------------------------------------
+
+  localparam logic [45:0] TAIL_CHAIN   = 46'h00_0130_0000;
+  localparam logic [45:0] TAIL_CALLEES = 46'h00_0130_0800;
+  localparam logic [45:0] TAIL_END     = 46'h00_0130_1000;
+  localparam logic [45:0] TAIL_PAIR    = 46'h00_0138_0000;
+  localparam int          TAIL_LEAD    = 6;
+  localparam int          TAIL_PAIRS   = 6;
+  localparam logic [4:0]  TAIL_ON      = 5'b1_1011;
+  localparam logic [4:0]  TAIL_OFF     = 5'b0_1011;
+
+  function automatic logic [45:0] tail_chain(int number);
+    return TAIL_CHAIN + 46'(number * 8);
+  endfunction
+
+  function automatic logic [45:0] tail_callee(int pair);
+    return TAIL_CALLEES + 46'(pair * 16);
+  endfunction
+
+  function automatic int tail_pair_of(logic [45:0] start);
+    for (int pair = 0; pair < TAIL_PAIRS; pair++)
+      if (start == tail_callee(pair))
+        return pair;
+    return -1;
+  endfunction
+
+  // Chain: TAIL_LEAD empty blocks, then blocks that each call at offset 7
+  // into a callee whose tail call at offset 7 has the next chain block as
+  // its slot target. That block is also the stack top the call left, so
+  // the addresses are the same for both values of the field and only the
+  // type and the stack differ. A return at TAIL_END ends the chain.
+  // Pair program: a call at TAIL_PAIR + 2, a tail call in the callee whose
+  // slot target is the call's return address, and a return behind it.
+  task automatic load_tail_programs();
+    for (int pair = 0; pair < TAIL_PAIRS; pair++) begin
+      send_update(branch(tail_chain(TAIL_LEAD + pair) + 46'h7, KIND_CALL, tail_callee(pair), 1'b1));
+      send_update(branch(tail_callee(pair) + 46'h7, KIND_TAIL_CALL, tail_chain(TAIL_LEAD + pair + 1), 1'b1));
+    end
+    send_update(branch(tail_chain(TAIL_LEAD + TAIL_PAIRS), KIND_JUMP, TAIL_END, 1'b1));
+    send_update(branch(TAIL_END, KIND_RETURN, TAIL_END + 46'h40, 1'b1));
+    send_update(branch(TAIL_PAIR + 46'h2, KIND_CALL, TAIL_PAIR + 46'h40, 1'b1));
+    send_update(branch(TAIL_PAIR + 46'h5, KIND_RETURN, TAIL_PAIR + 46'h100, 1'b1));
+    send_update(branch(TAIL_PAIR + 46'h44, KIND_TAIL_CALL, TAIL_PAIR + 46'h3, 1'b1));
+    stream(QUEUE_ENTRIES * UPDATE_CYCLES);
+  endtask
+
+  // Every tail call of the last chain run must be predicted as a tail call
+  // (type 5) or as a jump (type 2) to the next chain block, as the field
+  // gives at its lookup's start: the previous value up to the packet's
+  // edge t, either at t + 1, the new value from t + 2 on.
+  task automatic tail_check(bit old_value, longint packet_at, string what);
+    int     pair;
+    int     probed;
+    longint distance;
+    bit     disabled;
+    bit     wrong;
+    string  seen;
+    probed = 0;
+    wrong = 1'b0;
+    seen = "";
+    foreach (edge_log[index]) begin
+      pair = tail_pair_of(edge_log[index].start);
+      if (pair < 0)
+        continue;
+      probed++;
+      disabled = edge_log[index].kind == KIND_JUMP;
+      if (!edge_log[index].taken || !(edge_log[index].kind inside {KIND_JUMP, KIND_TAIL_CALL})
+          || edge_log[index].next != tail_chain(TAIL_LEAD + pair + 1)) begin
+        fail($sformatf("%s: tail call predicted as %s", what, show(edge_log[index])));
+        continue;
+      end
+      if (packet_at < 0) begin
+        seen = {seen, $sformatf(" %0d", disabled)};
+        wrong |= disabled != old_value;
+      end else begin
+        distance = edge_log_at[index] - packet_at;
+        seen = {seen, distance < 0 ? $sformatf(" t%0d", distance) : $sformatf(" t+%0d", distance),
+                $sformatf(":%0d/%s", disabled, distance == 1 ? "x" : distance >= 2 ? (old_value ? "0" : "1")
+                                                                             : (old_value ? "1" : "0"))};
+        if (distance <= 0)
+          wrong |= disabled != old_value;
+        else if (distance >= 2)
+          wrong |= disabled == old_value;
+      end
+    end
+    $display("tail trial: %s, packet at edge %0d, tail calls (start:seen/expected)%s", what, packet_at, seen);
+    if (wrong)
+      fail($sformatf("%s: a tail call used the wrong value of the field,%s", what, seen));
+    if (probed != TAIL_PAIRS)
+      fail($sformatf("%s: %0d of %0d tail calls predicted", what, probed, TAIL_PAIRS));
+  endtask
+
+  task automatic tail_run(int delay, logic [4:0] value, output longint packet_at);
+    stream_run(tail_chain(0), delay, value, TAIL_LEAD + 2 * TAIL_PAIRS + 2, packet_at);
+  endtask
+
+  // One flip of the field while the chain streams, the packet accepted
+  // delay edges after the redirect to the chain.
+  task automatic tail_trial(bit old_value, int delay);
+    longint packet_at;
+    send_update(configuration(old_value ? TAIL_ON : TAIL_OFF));
+    stream(QUEUE_ENTRIES * UPDATE_CYCLES);
+    tail_run(delay, old_value ? TAIL_OFF : TAIL_ON, packet_at);
+    tail_check(old_value, packet_at, $sformatf("field %0d to %0d", old_value, !old_value));
+  endtask
+
+  // The pair program's call, tail call and return, taken one at a time.
+  // The return predicts the tail call's return address when the field is
+  // 0, and with the field at 1 the stack top that the tail call left,
+  // which is the call's return address. A restore then refetches the
+  // return: restore 1 names it once the tail call has retired (full copy
+  // from the retire side), 2 names it while the tail call is in flight
+  // (checkpoint, the entries kept), 3 names the tail call with its
+  // resolved action.
+  task automatic tail_pair_run(bit disabled, int restore);
+    logic [45:0] call_return;
+    logic [45:0] tail_return;
+    logic [45:0] expected;
+    prediction_t tail;
+    prediction_t back;
+    block_t      tail_block;
+    block_t      back_block;
+    call_return = TAIL_PAIR + 46'h3;
+    tail_return = TAIL_PAIR + 46'h45;
+    retire_older();
+    fetch_budget = 0;
+    redirect_to(TAIL_PAIR);
+    edge_log.delete();
+    edge_log_at.delete();
+    edge_recording = 1'b1;
+    take(3, "pair program");
+    edge_recording = 1'b0;
+    if (edge_log.size() != 3 || flight.size() < 3) begin
+      fail("pair program: three predictions not taken");
+      fetch_budget = -1;
+      return;
+    end
+    tail = edge_log[1];
+    back = edge_log[2];
+    if (tail.start != TAIL_PAIR + 46'h40 || !tail.taken || tail.end_offset != 3'd4
+        || tail.kind != (disabled ? KIND_JUMP : KIND_TAIL_CALL) || tail.next != call_return)
+      fail($sformatf("tail call with the field at %0d: %s", disabled, show(tail)));
+    if (back.start != call_return || back.kind != KIND_RETURN
+        || back.next != (disabled ? call_return : tail_return))
+      fail($sformatf("return after a tail call with the field at %0d: %s", disabled, show(back)));
+
+    tail_block = flight[flight.size() - 2];
+    back_block = flight[flight.size() - 1];
+    if (tail_block.action != ACTION_POP_PUSH || tail_block.value != tail_return)
+      fail($sformatf("bench error: tail call resolved with action %0d", tail_block.action));
+    if (restore > 0) begin
+      while (flight[0].id != (restore == 1 ? back_block.id : tail_block.id))
+        retire_oldest();
+      if (restore == 3)
+        send_redirect(tail_block.id, call_return, tail_block.action, tail_block.value, 1'b1);
+      else
+        send_redirect(back_block.id, call_return, ACTION_NONE, '0, 1'b0);
+      take(1, "return after a restore");
+      expected = restore == 2 ? call_return : tail_return;
+      $display("tail restore %0d: return predicts %h, expected %h", restore, last_consumed.next, expected);
+      if (last_consumed.start != call_return || last_consumed.next != expected)
+        fail($sformatf("return after restore %0d with tail calls made as jumps: %s, expected next %h",
+                       restore, show(last_consumed), expected));
+    end
+    fetch_budget = -1;
+  endtask
+
+  task automatic test_tailcall();
+    longint packet_at;
+    int     delays [6] = '{4, 5, 8, 9, 10, 11};
+    fetch_budget = -1;
+    fetch_mask = 8'hFF;
+    resolve_percent = 100;
+    retire_lag = 8;
+    start_after_reset();
+    load_tail_programs();
+
+    // reset value, with no configuration packet since reset
+    tail_run(-1, '0, packet_at);
+    tail_check(1'b0, packet_at, "after reset");
+    tail_pair_run(1'b0, 0);
+
+    // field at 1: a tail call and its return, and the three restores
+    send_update(configuration(TAIL_ON));
+    stream(QUEUE_ENTRIES * UPDATE_CYCLES);
+    tail_run(-1, '0, packet_at);
+    tail_check(1'b1, packet_at, "field at 1");
+    for (int restore = 0; restore < 4; restore++)
+      tail_pair_run(1'b1, restore);
+
+    // Flips in both directions, the packet accepted while the lead blocks
+    // stream or among the tail calls; the delays put tail calls at t - 3
+    // to t + 4 from the packet.
+    foreach (delays[index])
+      for (int old_value = 0; old_value < 2; old_value++)
+        tail_trial(old_value[0], delays[index]);
+
+    // a reset in mid-stream with the field at 1 clears it
+    send_update(configuration(TAIL_ON));
+    stream(QUEUE_ENTRIES * UPDATE_CYCLES);
+    redirect_to(tail_chain(0));
+    stream(TAIL_LEAD + 5);
+    reset_in_traffic(2, tail_chain(0));
+    fetch_percent = 0;
+    wait_cycles(WALK_WAIT);
+    settle_requests();
+    load_tail_programs();
+    tail_run(-1, '0, packet_at);
+    tail_check(1'b0, packet_at, "after a reset with the field at 1");
+    tail_pair_run(1'b0, 1);
+  endtask
+
   // ----------------------------------------------------------------
   // Deep return stacks
   // ----------------------------------------------------------------
@@ -2413,7 +2651,7 @@ module btb_tb;
           request.way = field[5][1:0];
           send_update(request);
         end
-        "C": send_update(configuration(field[0][3:0]));
+        "C": send_update(configuration(field[0][4:0]));
         "W": wait_cycles(int'(field[0]));
         "Q": fetch_mask = field[0][7:0];
         "R": send_redirect(field[0][4:0], field[1][45:0], field[2][1:0], field[3][45:0], field[4][0]);
@@ -2558,6 +2796,8 @@ module btb_tb;
     retire_percent = 0;
     config_permille = 0;
     conditional_clears = 0;
+    tail_call_sets = 0;
+    tail_jump_seen = 1'b0;
     reserved_percent = 0;
     expected_start = '0;
     epoch_start_edge = 0;
@@ -2600,6 +2840,7 @@ module btb_tb;
       "update":   test_update();
       "conditional": test_conditional();
       "enable_edge": test_enable_edge();
+      "tailcall": test_tailcall();
       "directed": run_case_file({`CASE_DIR, "/directed.txt"});
       "stack": begin
         run_case_file({`CASE_DIR, "/stack.txt"});
diff --git a/tb/btb_tb_pkg.sv b/tb/btb_tb_pkg.sv
index 2f53406..84b2b1c 100644
--- a/tb/btb_tb_pkg.sv
+++ b/tb/btb_tb_pkg.sv
@@ -60,10 +60,13 @@ package btb_tb_pkg;
     logic [1:0]  way;
   } update_t;
 
+  // branch is the slot's own type, which differs from kind only for a
+  // tail call predicted as a jump
   typedef struct packed {
     logic [2:0]  end_offset;
     logic        taken;
     logic [2:0]  kind;
+    logic [2:0]  branch;
     logic [45:0] next;
     logic        hit;
     logic [1:0]  way;
@@ -120,6 +123,7 @@ package btb_tb_pkg;
     outcome.end_offset = 3'd7;
     outcome.taken      = 1'b0;
     outcome.kind       = KIND_EMPTY;
+    outcome.branch     = KIND_EMPTY;
     outcome.next       = sequential_of(start);
     outcome.hit        = 1'b0;
     outcome.way        = 2'd0;
@@ -129,7 +133,8 @@ package btb_tb_pkg;
   // The next address of a taken return or tail call is left as the slot
   // target here; the caller replaces it with the stack top when it applies.
   function automatic outcome_t predict_row(row_t row, logic [45:0] start, logic enabled,
-                                           logic conditional, logic alternative);
+                                           logic conditional, logic tail_call_disable,
+                                           logic alternative);
     outcome_t outcome;
     int       way;
     slot_t    slot;
@@ -148,6 +153,9 @@ package btb_tb_pkg;
         outcome.taken      = 1'b1;
         outcome.end_offset = slot.offset;
         outcome.kind       = slot.kind;
+        outcome.branch     = slot.kind;
+        if (slot.kind == KIND_TAIL_CALL && tail_call_disable)
+          outcome.kind     = KIND_JUMP;
         outcome.next       = {start[45:24], slot.target};
         return outcome;
       end
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index 498409c..0700b03 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -43,6 +43,7 @@ runs=(
   "+test=epoch"
   "+test=update"
   "+test=conditional"
+  "+test=tailcall"
   "+test=enable_edge"
 )
 
diff --git a/tests/cases/directed.txt b/tests/cases/directed.txt
index ad77f21..321dd71 100644
--- a/tests/cases/directed.txt
+++ b/tests/cases/directed.txt
@@ -1,5 +1,5 @@
 # Generated by model/cases.py from the reference model; do not edit.
-# Cases: conditional_counter far_target_drop update_hit_rule slot_insert_remove slot_select_ways victim_choice victim_rotation btb_enable stack_enable stack_disabled_nonempty conditional_enable conditional_training conditional_reset invalidation_walk fetch_ready_patterns
+# Cases: conditional_counter far_target_drop update_hit_rule slot_insert_remove slot_select_ways victim_choice victim_rotation btb_enable stack_enable stack_disabled_nonempty conditional_enable conditional_training conditional_reset tail_call_disable tail_call_restore tail_call_reset invalidation_walk fetch_ready_patterns
 case conditional_counter
 U a50013 1 a50048 0 0 0
 U a50023 1 a50048 1 0 0
@@ -1330,6 +1330,164 @@ P 2 a500f8 1 1 1 a50198 1 0
 P 3 a50198 7 0 0 a501a0 0 0
 T 1 0 a50198
 T 2 0 a500fa
+case tail_call_disable
+U a50011 3 a50080 1 0 0
+U a50083 5 a50140 1 0 0
+U a50145 4 a501e0 1 0 0
+U a50016 4 a501f0 1 0 0
+U a500a1 1 a50170 1 0 0
+U a500a1 1 a50170 0 0 0
+U a500a5 5 a50180 1 0 0
+U a50182 4 a50200 1 0 0
+W 40
+R 0 a50010 0 0 1
+P 0 a50010 1 1 3 a50080 1 0
+P 1 a50080 3 1 5 a50012 1 0
+P 2 a50012 6 1 4 a50084 1 0
+P 3 a50084 7 0 0 a50088 1 0
+T 0 1 a50012
+T 1 3 a50084
+T 2 2 a50017
+R 3 a500a0 0 a50088 1
+P 4 a500a0 5 1 5 a50180 1 0
+P 5 a50180 2 1 4 a500a6 1 0
+P 6 a500a6 7 0 0 a500a8 1 0
+P 7 a500a8 7 0 0 a500b0 0 0
+T 3 0 a50088
+T 4 3 a500a6
+T 5 2 a50183
+T 6 0 a500a8
+C 1b
+W 40
+R 7 a50010 0 a500b0 1
+P 8 a50010 1 1 3 a50080 1 0
+P 9 a50080 3 1 2 a50140 1 0
+P a a50140 5 1 4 a50012 1 0
+P b a50012 6 1 4 a501f0 1 0
+T 7 0 a500b0
+T 8 1 a50012
+T 9 3 a50084
+T a 2 a50146
+R b a500a0 2 a50017 1
+P c a500a0 5 1 2 a50180 1 0
+P d a50180 2 1 4 a50200 1 0
+P e a50200 7 0 0 a50208 0 0
+P f a50208 7 0 0 a50210 0 0
+T b 2 a50017
+T c 3 a500a6
+T d 2 a50183
+T e 0 a50208
+C 19
+W 40
+R f a50010 0 a50210 1
+P 10 a50010 1 1 3 a50080 1 0
+P 11 a50080 3 1 2 a50140 1 0
+P 12 a50140 5 1 4 a501e0 1 0
+T f 0 a50210
+T 10 1 a50012
+T 11 3 a50084
+R 12 a500a0 2 a50146 1
+P 13 a500a0 5 1 2 a50180 1 0
+P 14 a50180 2 1 4 a50200 1 0
+P 15 a50200 7 0 0 a50208 0 0
+T 12 2 a50146
+T 13 3 a500a6
+T 14 2 a50183
+C 9
+W 40
+R 15 a50010 0 a50208 1
+P 16 a50010 1 1 3 a50080 1 0
+P 17 a50080 3 1 5 a50140 1 0
+P 18 a50140 5 1 4 a501e0 1 0
+T 15 0 a50208
+T 16 1 a50012
+T 17 3 a50084
+R 18 a500a0 2 a50146 1
+P 19 a500a0 5 1 5 a50180 1 0
+P 1a a50180 2 1 4 a50200 1 0
+P 1b a50200 7 0 0 a50208 0 0
+T 18 2 a50146
+T 19 3 a500a6
+T 1a 2 a50183
+C b
+W 40
+R 1b a50010 0 a50208 1
+P 1c a50010 1 1 3 a50080 1 0
+P 1d a50080 3 1 5 a50012 1 0
+P 1e a50012 6 1 4 a50084 1 0
+P 1f a50084 7 0 0 a50088 1 0
+T 1b 0 a50208
+T 1c 1 a50012
+T 1d 3 a50084
+T 1e 2 a50017
+R 1f a500a0 0 a50088 1
+P 0 a500a0 5 1 5 a50180 1 0
+P 1 a50180 2 1 4 a500a6 1 0
+P 2 a500a6 7 0 0 a500a8 1 0
+P 3 a500a8 7 0 0 a500b0 0 0
+T 1f 0 a50088
+T 0 3 a500a6
+T 1 2 a50183
+T 2 0 a500a8
+case tail_call_restore
+C 1b
+U a50011 3 a50080 1 0 0
+U a50083 5 a50140 1 0 0
+U a50140 2 a50160 1 0 0
+U a50162 4 a501e0 1 0 0
+W 40
+R 0 a50010 0 0 1
+P 0 a50010 1 1 3 a50080 1 0
+P 1 a50080 3 1 2 a50140 1 0
+P 2 a50140 0 1 2 a50160 1 0
+P 3 a50160 2 1 4 a50012 1 0
+T 0 1 a50012
+T 1 3 a50084
+R 2 a50160 0 0 1
+P 3 a50160 2 1 4 a50084 1 0
+P 4 a50084 7 0 0 a50088 1 0
+T 2 0 0
+T 3 2 a50163
+R 4 a50010 0 a50088 1
+P 5 a50010 1 1 3 a50080 1 0
+P 6 a50080 3 1 2 a50140 1 0
+P 7 a50140 0 1 2 a50160 1 0
+P 8 a50160 2 1 4 a50012 1 0
+T 4 0 a50088
+R 7 a50160 0 0 1
+P 8 a50160 2 1 4 a50012 1 0
+P 9 a50012 7 0 0 a50018 1 0
+T 5 1 a50012
+T 6 3 a50084
+T 7 0 0
+T 8 2 a50163
+R 9 a50010 0 a50018 1
+P a a50010 1 1 3 a50080 1 0
+P b a50080 3 1 2 a50140 1 0
+P c a50140 0 1 2 a50160 1 0
+P d a50160 2 1 4 a50012 1 0
+T 9 0 a50018
+R b a50140 3 a50084 1
+P c a50140 0 1 2 a50160 1 0
+P d a50160 2 1 4 a50084 1 0
+P e a50084 7 0 0 a50088 1 0
+T a 1 a50012
+T b 3 a50084
+T c 0 a50141
+T d 2 a50163
+case tail_call_reset
+U a50011 3 a50080 1 0 0
+U a50083 5 a50140 1 0 0
+U a50016 4 a501f0 1 0 0
+W 40
+R 0 a50010 0 0 1
+P 0 a50010 1 1 3 a50080 1 0
+P 1 a50080 3 1 5 a50012 1 0
+P 2 a50012 6 1 4 a50084 1 0
+P 3 a50084 7 0 0 a50088 1 0
+T 0 1 a50012
+T 1 3 a50084
+T 2 2 a50017
 case invalidation_walk
 U a500c2 2 a50160 1 0 0
 U a50166 2 a500c0 1 0 0
