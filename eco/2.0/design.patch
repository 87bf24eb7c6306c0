# ------------------------------------------------------------------
# design.patch  1.000 ns core clock of the 1 GHz grade
# ------------------------------------------------------------------
#
# The grade's design description gives clk at 1.000 ns, so that sign-off
# runs every bench run and the power workload at the grade's period.
# Applied with patch -p1 after the patches of releases 1.1 and 1.2.

diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -17,8 +17,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 1.176,
-      "target_ns": 1.176
+      "period_ns": 1.000,
+      "target_ns": 1.000
     }
   ],
   "reset": {
