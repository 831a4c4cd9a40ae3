diff -ruN a/model/dmc_ref_model.sv b/model/dmc_ref_model.sv
--- a/model/dmc_ref_model.sv	2026-12-21 12:43:05.863422472 +0000
+++ b/model/dmc_ref_model.sv	2026-12-21 12:48:32.996347744 +0000
@@ -14,6 +14,8 @@
 // Cycles within which a core event must be seen in EVENTS
 localparam int EVENT_CYCLES = 16;
 
+localparam int EVENT_BITS = 5;
+
 class dmc_ref_model;
 
   // ==========================================================================
@@ -328,9 +330,9 @@
   longint      register_cycle    [7];
   longint      qos_settle_cycle;
   logic [31:0] qos_previous;
-  longint      event_early       [4];
-  longint      event_late        [4];
-  longint      clear_cycle       [4];
+  longint      event_early       [EVENT_BITS];
+  longint      event_late        [EVENT_BITS];
+  longint      clear_cycle       [EVENT_BITS];
 
   function logic [31:0] field_mask(int index);
     case (index)
@@ -357,7 +359,7 @@
       register_previous[i] = registers[i];
       register_cycle[i]    = -1000;
     end
-    for (int b = 0; b < 4; b++)
+    for (int b = 0; b < EVENT_BITS; b++)
       clear_cycle[b] = cycle;
   endfunction
 
@@ -369,7 +371,7 @@
 
   function void reset_csr_end(longint cycle);
     qos_settle_cycle = cycle + SETTLE_CYCLES;
-    for (int b = 0; b < 4; b++)
+    for (int b = 0; b < EVENT_BITS; b++)
       clear_cycle[b] = cycle + 4;
   endfunction
 
@@ -390,7 +392,7 @@
         qos_settle_cycle = cycle + SETTLE_CYCLES;
       end
     end else if (index == 6) begin
-      for (int b = 0; b < 4; b++)
+      for (int b = 0; b < EVENT_BITS; b++)
         if (data[b] && byte_mask[b])
           clear_cycle[b] = cycle;
     end
@@ -437,11 +439,16 @@
             $sformatf("%s STATUS reads %08h", label, value));
     end else begin
       check((value & ~MASK_EVENTS) == 0, $sformatf("%s EVENTS reads %08h", label, value));
-      for (int b = EVENT_ILLEGAL_READ; b <= EVENT_ILLEGAL_WRITE; b++) begin
+      // Starved grants are reported only where the bench can tell them from
+      // priority grants, so their bit is checked for being set only.
+      for (int b = EVENT_ILLEGAL_READ; b < EVENT_BITS; b++) begin
         bit must_set;
         bit must_clear;
+        if (b > EVENT_ILLEGAL_WRITE && b != EVENT_STARVED_GRANT)
+          continue;
         must_set   = event_early[b] > clear_cycle[b] + 4 && event_late[b] + EVENT_CYCLES <= ar_cycle;
-        must_clear = event_late[b] + EVENT_CYCLES < clear_cycle[b] && clear_cycle[b] + 4 < ar_cycle;
+        must_clear = event_late[b] + EVENT_CYCLES < clear_cycle[b] && clear_cycle[b] + 4 < ar_cycle &&
+                     b != EVENT_STARVED_GRANT;
         if (must_set)
           check(value[b], $sformatf("%s EVENTS bit %0d clear although its event came at cycle %0d",
                                     label, b, event_early[b]));
@@ -456,7 +463,7 @@
     load_defaults(0);
     qos_previous     = DEFAULT_QOS;
     qos_settle_cycle = 0;
-    for (int b = 0; b < 4; b++) begin
+    for (int b = 0; b < EVENT_BITS; b++) begin
       event_early[b] = -1000;
       event_late[b]  = -1000;
     end
