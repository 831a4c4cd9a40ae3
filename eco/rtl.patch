diff -ruN a/rtl/dmc_class_arbiter.sv b/rtl/dmc_class_arbiter.sv
--- a/rtl/dmc_class_arbiter.sv	2026-12-21 12:37:12.011513182 +0000
+++ b/rtl/dmc_class_arbiter.sv	2026-12-21 12:44:58.679243067 +0000
@@ -50,7 +50,9 @@
   output logic                 issued_valid,
   output logic [LINK_W-1:0]    issued_link,
 
-  output logic                 pause_request
+  output logic                 pause_request,
+
+  output logic                 starved_grant
 );
 
   // ----------------------------------------------------------------------------
@@ -125,6 +127,10 @@
     assign take[queue] = issue_valid && (chosen == 2'(queue));
   end
 
+  // A starved queue granted while a higher class has an eligible read
+  assign starved_grant = issue_valid && ((starved[1] && pick_any[0]) ||
+                                         (!starved[1] && starved[2] && (pick_any[0] || pick_any[1])));
+
   // Issue seen again one cycle later by reads that linked in the issue cycle
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/dmc_regfile.sv b/rtl/dmc_regfile.sv
--- a/rtl/dmc_regfile.sv	2026-12-21 12:37:12.011822192 +0000
+++ b/rtl/dmc_regfile.sv	2026-12-21 12:37:12.169659597 +0000
@@ -48,7 +48,8 @@
   input  logic        event_illegal_read,
   input  logic        event_illegal_write,
   input  logic        event_bank_full,
-  input  logic        event_urgent_pause
+  input  logic        event_urgent_pause,
+  input  logic        event_starved_grant
 );
 
   // ==========================================================================
@@ -249,16 +250,17 @@
   // EVENTS
   // An event wins over a clear of the same bit in the same cycle, so no event
   // is lost to a write-one-to-clear.
-  logic [3:0] events;
-  logic [3:0] event_set;
-  logic [3:0] event_clear;
+  logic [4:0] events;
+  logic [4:0] event_set;
+  logic [4:0] event_clear;
 
-  assign event_set   = {event_urgent_pause, event_bank_full, event_illegal_write, event_illegal_read};
-  assign event_clear = (write_events && write_strobe[0]) ? write_data[3:0] : 4'b0000;
+  assign event_set   = {event_starved_grant, event_urgent_pause, event_bank_full, event_illegal_write,
+                        event_illegal_read};
+  assign event_clear = (write_events && write_strobe[0]) ? write_data[4:0] : 5'b00000;
 
   always_ff @(posedge csr_clk) begin
     if (!rst_logic_n) begin
-      events <= 4'b0000;
+      events <= 5'b00000;
     end else begin
       events <= event_set | (events & ~event_clear);
     end
@@ -286,7 +288,7 @@
       QOS_WORD:       read_value = {20'h0, cfg_qos_cpu, 4'h0, cfg_qos_display};
       STARVE_WORD:    read_value = {16'h0, cfg_starvation_limit};
       STATUS_WORD:    read_value = {21'h0, status_batch_paused, status_batch_forced, status_batch_active, status_occupancy};
-      EVENTS_WORD:    read_value = {28'h0, events};
+      EVENTS_WORD:    read_value = {27'h0, events};
       default:        read_value = 32'h0;
     endcase
   end
diff -ruN a/rtl/secchiara_dmc.sv b/rtl/secchiara_dmc.sv
--- a/rtl/secchiara_dmc.sv	2026-12-21 12:37:12.012102217 +0000
+++ b/rtl/secchiara_dmc.sv	2026-12-21 12:37:13.672883832 +0000
@@ -156,10 +156,12 @@
   logic        illegal_write_pulse;
   logic        bank_full_pulse;
   logic        urgent_pause_pulse;
+  logic        starved_grant_pulse;
   logic        illegal_read_held;
   logic        illegal_write_held;
   logic        bank_full_held;
   logic        urgent_pause_held;
+  logic        starved_grant_held;
 
   dmc_regfile u_regfile (
     .csr_clk              (csr_tree_clk),
@@ -197,7 +199,8 @@
     .event_illegal_read   (illegal_read_held),
     .event_illegal_write  (illegal_write_held),
     .event_bank_full      (bank_full_held),
-    .event_urgent_pause   (urgent_pause_held)
+    .event_urgent_pause   (urgent_pause_held),
+    .event_starved_grant  (starved_grant_held)
   );
 
   dmc_event_hold u_illegal_read_hold (
@@ -228,6 +231,13 @@
     .event_out (urgent_pause_held)
   );
 
+  dmc_event_hold u_starved_grant_hold (
+    .clk       (clk),
+    .rst_n     (rst_logic_n),
+    .event_in  (starved_grant_pulse),
+    .event_out (starved_grant_held)
+  );
+
   // ============================================================================
   // Tag array
   // ============================================================================
@@ -701,7 +711,8 @@
     .issue_command        (issue_command),
     .issued_valid         (issued_valid),
     .issued_link          (issued_link),
-    .pause_request        (pause_request)
+    .pause_request        (pause_request),
+    .starved_grant        (starved_grant_pulse)
   );
 
   // ============================================================================
