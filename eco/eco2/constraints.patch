--- a/constraints/common.sdc
+++ b/constraints/common.sdc
@@ -7,6 +7,11 @@
 set_clock_uncertainty -setup 21 [all_clocks]
 set_clock_uncertainty -hold 8 [all_clocks]
 
+# CLOCK PATH SLEW
+# 10% of the core period, rounded down, at every pin of both trees in both
+# modes and at every corner (release 1.2).
+set_max_transition -clock_path 70 [all_clocks]
+
 # MODE
 # Scan enable selects shift or capture on every scan flop and opens the clock
 # gates in shift, so each mode holds it at its own value.
