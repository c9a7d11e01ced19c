diff -ruN a/rtl/egress_buffer.sv b/rtl/egress_buffer.sv
--- a/rtl/egress_buffer.sv
+++ b/rtl/egress_buffer.sv
@@ -91,8 +91,9 @@
   // --------------------------------------------------------------------------
 
   // The skid entry is full in the next cycle, so HX to ER stop then. The
-  // ingress throttle accepts no qf in that cycle.
-  assign stall_next = ~egress_ready & port_valid & (skid_valid | push_valid);
+  // ingress throttle accepts no qf in that cycle. A side write holds the
+  // skid entry as it is.
+  assign stall_next = skid_hold ? skid_valid : ~egress_ready & port_valid & (skid_valid | push_valid);
 
   assign busy = port_valid | skid_valid;
 
