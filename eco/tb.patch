diff -ruN a/tb/dmc_scoreboard.sv b/tb/dmc_scoreboard.sv
--- a/tb/dmc_scoreboard.sv	2026-12-21 22:39:19.754026315 +0000
+++ b/tb/dmc_scoreboard.sv	2026-12-21 22:39:21.595150616 +0000
@@ -572,8 +572,10 @@
       if (previous_cmd_valid && !previous_cmd_ready)
         check(be_cmd_valid && {be_cmd_write, be_cmd_addr, be_cmd_tag, be_cmd_class} == previous_cmd,
               "back-end command dropped or changed before be_cmd_ready");
+      // Bytes without a strobe come from unwritten macro words and read X in
+      // four-state runs, so the held beat is compared with ===
       if (previous_wd_valid && !previous_wd_ready)
-        check(be_wd_valid && {be_wd_data, be_wd_strb, be_wd_last} == previous_wd,
+        check(be_wd_valid && {be_wd_data, be_wd_strb, be_wd_last} === previous_wd,
               "back-end write data dropped or changed before be_wd_ready");
 
       if (s_axi_arvalid && s_axi_arready)
diff -ruN a/tb/dmc_tb_pkg.sv b/tb/dmc_tb_pkg.sv
--- a/tb/dmc_tb_pkg.sv	2026-12-21 22:39:19.754115557 +0000
+++ b/tb/dmc_tb_pkg.sv	2026-12-21 22:39:19.760656776 +0000
@@ -27,15 +27,17 @@
   localparam logic [31:0] MASK_QOS       = 32'h0000_0F0F;
   localparam logic [31:0] MASK_STARVE    = 32'h0000_FFFF;
   localparam logic [31:0] MASK_STATUS    = 32'h0000_07FF;
-  localparam logic [31:0] MASK_EVENTS    = 32'h0000_000F;
+  localparam logic [31:0] MASK_EVENTS    = 32'h0000_001F;
 
   localparam int EVENT_ILLEGAL_READ  = 0;
   localparam int EVENT_ILLEGAL_WRITE = 1;
   localparam int EVENT_BANK_FULL     = 2;
   localparam int EVENT_URGENT_PAUSE  = 3;
+  localparam int EVENT_STARVED_GRANT = 4;
 
   localparam logic [31:0] BANK_FULL    = 32'h1 << EVENT_BANK_FULL;
-  localparam logic [31:0] URGENT_PAUSE = 32'h1 << EVENT_URGENT_PAUSE;
+  localparam logic [31:0] URGENT_PAUSE  = 32'h1 << EVENT_URGENT_PAUSE;
+  localparam logic [31:0] STARVED_GRANT = 32'h1 << EVENT_STARVED_GRANT;
 
   // --------------------------------------------------------------------------
   // AXI encodings
diff -ruN a/tb/secchiara_dmc_tb.sv b/tb/secchiara_dmc_tb.sv
--- a/tb/secchiara_dmc_tb.sv	2026-12-21 22:39:19.754169478 +0000
+++ b/tb/secchiara_dmc_tb.sv	2026-12-21 22:39:19.761174542 +0000
@@ -121,9 +121,21 @@
 
   secchiara_dmc dut (.*);
 
+  // Core reset of the bench's bridge and back end. With late_reset they are
+  // reset after edge 3, as the block's ports are, so that their traffic up to
+  // that edge matches a run without the reset.
+  bit         late_reset;
+  logic [2:0] core_reset_stages;
+  logic       bench_rst_n;
+
+  always @(posedge core_clk)
+    core_reset_stages <= {core_reset_stages[1:0], core_rst_n};
+
+  assign bench_rst_n = core_rst_n || (late_reset && core_reset_stages[2]);
+
   dmc_axi_master u_master (
     .core_clk      (core_clk),
-    .core_rst_n    (core_rst_n),
+    .core_rst_n    (bench_rst_n),
     .s_axi_arvalid (s_axi_arvalid),
     .s_axi_arready (s_axi_arready),
     .s_axi_arid    (s_axi_arid),
@@ -175,7 +187,7 @@
 
   dmc_backend_model u_backend (
     .core_clk     (core_clk),
-    .core_rst_n   (core_rst_n),
+    .core_rst_n   (bench_rst_n),
     .be_cmd_valid (be_cmd_valid),
     .be_cmd_ready (be_cmd_ready),
     .be_cmd_write (be_cmd_write),
@@ -1438,7 +1450,7 @@
     for (int hash = 0; hash < 4; hash++) begin
       reg_write(REG_HASH, 32'(hash));
       reg_write(REG_WATERMARK, watermark(200, 0));
-      reg_write(REG_EVENTS, 32'hF);
+      reg_write(REG_EVENTS, MASK_EVENTS);
       bursts = bank_bursts(40, hash, 2'(hash));
 
       // One short of a full bank: nothing drains
@@ -1612,7 +1624,7 @@
     // Pause by count
     reg_write(REG_URGENT, 32'hFFFF_0002);
     reg_write(REG_WATERMARK, watermark(32, 0));
-    reg_write(REG_EVENTS, 32'hF);
+    reg_write(REG_EVENTS, MASK_EVENTS);
     batch_with_display_reads(8, paused_seen);
     last_drain = -1;
     foreach (command_log[i])
@@ -1632,7 +1644,7 @@
     // No pause at the largest count and age
     reg_write(REG_URGENT, 32'hFFFF_00FF);
     reg_write(REG_WATERMARK, watermark(32, 0));
-    reg_write(REG_EVENTS, 32'hF);
+    reg_write(REG_EVENTS, MASK_EVENTS);
     batch_with_display_reads(8, paused_seen);
     check(!paused_seen, "no pause expected: STATUS showed batch_paused");
     expect_register(REG_EVENTS, 32'h0, URGENT_PAUSE, "no urgent pause event");
@@ -1641,7 +1653,7 @@
     // Pause by age
     reg_write(REG_URGENT, 32'h0008_00FF);
     reg_write(REG_WATERMARK, watermark(32, 0));
-    reg_write(REG_EVENTS, 32'hF);
+    reg_write(REG_EVENTS, MASK_EVENTS);
     pause_by_age(8);
     flush_and_check("pause by age");
 
@@ -1929,7 +1941,7 @@
     // Urgent count 0 pauses on one display read, 255 with the largest age never
     reg_write(REG_URGENT, 32'hFFFF_0000);
     reg_write(REG_WATERMARK, watermark(16, 0));
-    reg_write(REG_EVENTS, 32'hF);
+    reg_write(REG_EVENTS, MASK_EVENTS);
     u_backend.cmd_ready_percent = 25;
     be_writes_before = u_scoreboard.be_writes;
     for (int i = 0; i < 16; i++)
@@ -1942,7 +1954,7 @@
     flush_and_check("urgent count 0");
     reg_write(REG_URGENT, 32'hFFFF_00FF);
     reg_write(REG_WATERMARK, watermark(16, 0));
-    reg_write(REG_EVENTS, 32'hF);
+    reg_write(REG_EVENTS, MASK_EVENTS);
     u_backend.cmd_ready_percent = 25;
     be_writes_before = u_scoreboard.be_writes;
     for (int i = 0; i < 16; i++)
@@ -1956,7 +1968,7 @@
     flush_and_check("urgent count 255");
     reg_write(REG_URGENT, 32'h0000_00FF);
     reg_write(REG_WATERMARK, watermark(16, 0));
-    reg_write(REG_EVENTS, 32'hF);
+    reg_write(REG_EVENTS, MASK_EVENTS);
     u_backend.cmd_ready_percent = 25;
     be_writes_before = u_scoreboard.be_writes;
     for (int i = 0; i < 16; i++)
@@ -1971,12 +1983,16 @@
     reg_write(REG_WATERMARK, DEFAULT_WATERMARK);
 
     // Starvation limit 0 disables, 1 grants almost at once
+    reg_write(REG_EVENTS, STARVED_GRANT);
     starvation_order(0, position);
     check(position == 16, $sformatf("starvation limit 0: best-effort read issued %0d of 17",
                                     position));
+    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, "starved grant at starvation limit 0");
     starvation_order(1, position);
     check(position >= 0 && position <= 6,
           $sformatf("starvation limit 1: best-effort read issued %0d of 17", position));
+    expect_register(REG_EVENTS, STARVED_GRANT, STARVED_GRANT,
+                    "starved grant at starvation limit 1");
     reg_write(REG_STARVE, DEFAULT_STARVE);
 
     // QoS thresholds at 0 and 15
@@ -2002,6 +2018,7 @@
       event_crossing(EVENT_ILLEGAL_READ, offset, 1'b1);
     end
     flush_and_check("extremes");
+    run_starved_grant();
   endtask
 
   // ==========================================================================
@@ -2353,6 +2370,869 @@
   endtask
 
   // ==========================================================================
+  // Run: starved grants
+  // ==========================================================================
+  localparam int STARVE_TEST_LIMIT = 24;
+
+  bit          display_stream;
+  bit          cpu_stream;
+  int          cpu_reads_open;
+  bit          csr_edge_next;
+  longint      monitor_edge;
+  bit          lite_aw_seen;
+  bit          lite_w_seen;
+  logic [11:0] lite_aw_address;
+  logic [31:0] lite_w_value;
+  longint      events_clear_edge;
+  longint      lower_set_edge;
+  int          lower_commands;
+  longint      waiting_display_edge;
+  longint      last_register_edge;
+  bit          tracking;
+  logic [27:0] tracked_burst;
+  longint      tracked_ar_edge;
+  longint      tracked_command_edge;
+  longint      tracked_oldest [2];
+  longint      cpu_command_edge;
+  bit          csr_pin_high;
+  longint      csr_low_edge;
+  longint      csr_high_edge;
+
+  typedef struct {
+    logic [9:0]  id;
+    logic [27:0] burst;
+    logic [1:0]  class_code;
+    bit          issued;
+    longint      accepted_edge;
+  } open_read_t;
+
+  open_read_t open_reads [$];
+
+  // Display or CPU reads that keep their queue full. With both streams on,
+  // two CPU reads are kept open and display reads fill the rest.
+  initial begin
+    forever begin
+      @(negedge core_clk);
+      csr_edge_next = !csr_clk;
+      if (bench_rst_n && u_master.ar_queue.size() < 2) begin
+        if (display_stream && cpu_stream && cpu_reads_open < 2) begin
+          read_plain(random_burst(), 8);
+          cpu_reads_open++;
+        end else if (display_stream)
+          read_plain(random_burst(), 15);
+        else if (cpu_stream)
+          read_plain(random_burst(), 8);
+      end
+    end
+  end
+
+  // Edges of EVENTS clears and of lower-class grants
+  // Read commands leave in grant order, so a display read with no command yet
+  // when a lower-class command is taken was still queued at that grant. A read
+  // command is registered at the end of its grant cycle and, with the back end
+  // always ready, is taken in the cycle after. Its event is due at the first
+  // register edge after the grant cycle ends.
+  always @(posedge core_clk) begin
+    monitor_edge++;
+    if (csr_edge_next)
+      last_register_edge = monitor_edge;
+
+    // AR handshake and first offer of one read's command, also in a reset
+    if (tracking && tracked_ar_edge < 0 && s_axi_arvalid && s_axi_arready &&
+        s_axi_araddr[33:6] == tracked_burst)
+      tracked_ar_edge = monitor_edge;
+    if (tracking && tracked_command_edge < 0 && be_cmd_valid && !be_cmd_write &&
+        be_cmd_addr == tracked_burst) begin
+      tracked_command_edge = monitor_edge;
+      tracked_oldest       = '{-1, -1};
+      foreach (open_reads[i])
+        if (open_reads[i].class_code < 2 && !open_reads[i].issued &&
+            tracked_oldest[open_reads[i].class_code] < 0)
+          tracked_oldest[open_reads[i].class_code] = open_reads[i].accepted_edge;
+    end
+
+    // Edge 1 of each assertion and release of the register reset
+    if (csr_edge_next) begin
+      if (!csr_rst_n && csr_pin_high)
+        csr_low_edge = monitor_edge;
+      if (csr_rst_n && !csr_pin_high)
+        csr_high_edge = monitor_edge;
+      csr_pin_high = csr_rst_n;
+    end
+
+    if (!csr_rst_n) begin
+      lite_aw_seen = 1'b0;
+      lite_w_seen  = 1'b0;
+    end else if (csr_edge_next) begin
+      if (s_axil_awvalid && s_axil_awready) begin
+        lite_aw_seen    = 1'b1;
+        lite_aw_address = s_axil_awaddr;
+      end
+      if (s_axil_wvalid && s_axil_wready) begin
+        lite_w_seen  = 1'b1;
+        lite_w_value = s_axil_wdata & {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}},
+                                       {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};
+      end
+      if (lite_aw_seen && lite_w_seen) begin
+        if (lite_aw_address[11:2] == REG_EVENTS[11:2] && lite_w_value[EVENT_STARVED_GRANT])
+          events_clear_edge = monitor_edge;
+        lite_aw_seen = 1'b0;
+        lite_w_seen  = 1'b0;
+      end
+    end
+
+    // Open reads
+    // Earlier steps of a run change the QoS thresholds and serve some reads
+    // without a command, so a read is matched to its command by burst and
+    // closed by the last R beat of its ID rather than counted.
+    if (!core_rst_n)
+      open_reads.delete();
+    if (core_rst_n && s_axi_arvalid && s_axi_arready)
+      open_reads.push_back('{id: s_axi_arid, burst: s_axi_araddr[33:6],
+                             class_code: class_of(s_axi_arqos, DEFAULT_QOS), issued: 1'b0,
+                             accepted_edge: monitor_edge});
+    if (core_rst_n && be_cmd_valid && be_cmd_ready && !be_cmd_write) begin
+      if (be_cmd_class == 2'd1) begin
+        cpu_command_edge = monitor_edge;
+        if (cpu_reads_open > 0)
+          cpu_reads_open--;
+      end
+      if (be_cmd_class != 2'd0) begin
+        lower_commands++;
+        waiting_display_edge = monitor_edge;
+        foreach (open_reads[i])
+          if (open_reads[i].class_code == 2'd0 && !open_reads[i].issued) begin
+            waiting_display_edge = open_reads[i].accepted_edge;
+            break;
+          end
+        lower_set_edge = csr_edge_next ? monitor_edge : monitor_edge + 1;
+      end
+      foreach (open_reads[i])
+        if (!open_reads[i].issued && open_reads[i].burst == be_cmd_addr) begin
+          open_reads[i].issued = 1'b1;
+          break;
+        end
+    end
+    if (core_rst_n && s_axi_rvalid && s_axi_rready && s_axi_rlast)
+      foreach (open_reads[i])
+        if (open_reads[i].id == s_axi_rid) begin
+          open_reads.delete(i);
+          break;
+        end
+  end
+
+  // One best-effort read against the display stream, with an EVENTS clear
+  // sent a chosen number of cycles after it (none if negative). The result
+  // is the clear edge minus the edge that the event is due at.
+  task automatic starved_round(int clear_after, string what, output longint distance);
+    logic [31:0] value;
+    int          commands_before;
+    longint      sent_edge;
+    bit          expected;
+
+    distance = 0;
+    reg_write(REG_EVENTS, STARVED_GRANT);
+    cycles(6);
+    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, {what, ": set by display grants"});
+
+    commands_before = lower_commands;
+    sent_edge       = monitor_edge;
+    read_plain(random_burst(), 0);
+    if (clear_after >= 0) begin
+      cycles(clear_after);
+      reg_write(REG_EVENTS, STARVED_GRANT);
+    end
+    while (lower_commands == commands_before && monitor_edge < sent_edge + 600)
+      cycles(1);
+    check(lower_commands == commands_before + 1,
+          $sformatf("%s: %0d best-effort read commands", what, lower_commands - commands_before));
+
+    // A display read accepted before the best-effort one was still waiting
+    check(waiting_display_edge + 8 <= lower_set_edge,
+          $sformatf("%s: no display read accepted 8 cycles before the best-effort grant waits",
+                    what));
+    if (clear_after < 0 || events_clear_edge <= lower_set_edge)
+      u_scoreboard.model.event_begin(EVENT_STARVED_GRANT, u_scoreboard.cycle);
+    u_scoreboard.model.event_end(EVENT_STARVED_GRANT, u_scoreboard.cycle);
+
+    cycles(20);
+    reg_read(REG_EVENTS, value);
+    if (clear_after < 0) begin
+      distance = lower_set_edge - sent_edge;
+      check(value[EVENT_STARVED_GRANT],
+            $sformatf("%s: EVENTS %08h misses the starved grant due at edge %0d", what, value,
+                      lower_set_edge));
+    end else begin
+      distance = events_clear_edge - lower_set_edge;
+      expected = events_clear_edge <= lower_set_edge;
+      check(value[EVENT_STARVED_GRANT] == expected,
+            $sformatf("%s: EVENTS %08h with the clear at edge %0d and the grant due at edge %0d",
+                      what, value, events_clear_edge, lower_set_edge));
+    end
+  endtask
+
+  // Best-effort and CPU reads held at the back end for longer than the
+  // starvation limit, with display reads of the best-effort ID behind them
+  task automatic held_lower_reads(int best_effort, int linked_display, int cpu, string what,
+                                  bit expected);
+    cycles(10);
+    reg_write(REG_EVENTS, STARVED_GRANT);
+    u_backend.cmd_hold = 1'b1;
+    for (int i = 0; i < 4; i++)
+      read_plain(random_burst(), 0);
+    cycles(12);
+    for (int i = 0; i < best_effort; i++)
+      send_read(random_burst(), 900 + i, 0, 1'b0, 1'b0);
+    for (int i = 0; i < linked_display; i++)
+      send_read(random_burst(), 900 + i, 15, 1'b0, 1'b0);
+    for (int i = 0; i < cpu; i++)
+      send_read(random_burst(), 910 + i, 8, 1'b0, 1'b0);
+    cycles(3 * STARVE_TEST_LIMIT);
+    u_backend.cmd_hold = 1'b0;
+    wait_quiet(600, what);
+    cycles(10);
+    expect_register(REG_EVENTS, expected ? STARVED_GRANT : 32'h0, STARVED_GRANT, what);
+  endtask
+
+  // Display, CPU and best-effort reads held at the back end and released at
+  // starvation limit 1. The lower classes are queued first, so that both are
+  // starved when the display reads arrive.
+  task automatic limit_one_round(int display, int cpu, int best_effort, string what);
+    localparam int FILLERS = 4;
+    int     remaining [3];
+    int     previous;
+    int     early;
+    int     repeated;
+    longint released;
+    longint first_starved;
+    longint last_starved;
+    string  order;
+
+    reg_write(REG_STARVE, 32'h1);
+    cycles(10);
+    reg_write(REG_EVENTS, STARVED_GRANT);
+    start_log();
+
+    // Best-effort fillers take the held command port
+    u_backend.cmd_hold = 1'b1;
+    for (int i = 0; i < FILLERS; i++)
+      read_plain(random_burst(), 0);
+    cycles(12);
+
+    // Queued reads, all eligible at the release
+    for (int i = 0; i < cpu; i++)
+      read_plain(random_burst(), 8);
+    for (int i = 0; i < best_effort; i++)
+      read_plain(random_burst(), 0);
+    cycles(8);
+    for (int i = 0; i < display; i++)
+      read_plain(random_burst(), 15);
+    cycles(display + 16);
+    check(u_master.ar_queue.size() == 0 && !s_axi_arvalid,
+          $sformatf("%s: reads still waiting at AR at the release", what));
+    released = core_cycle;
+    u_backend.cmd_hold = 1'b0;
+    wait_quiet(600, what);
+
+    // Read commands in grant order, the fillers counted as best-effort reads
+    remaining     = '{display, cpu, best_effort + FILLERS};
+    previous      = -1;
+    early         = 0;
+    repeated      = 0;
+    first_starved = -1;
+    last_starved  = -1;
+    order         = "";
+    foreach (command_log[i]) begin
+      int class_code;
+      bit one_lower;
+      if (command_log[i].write)
+        continue;
+      class_code = int'(command_log[i].class_code);
+      order      = {order, $sformatf("%0d", class_code)};
+      one_lower  = remaining[0] > 0 && (remaining[1] > 0) != (remaining[2] > 0);
+      early     += class_code == 0 && remaining[1] > 0 && remaining[2] > 0;
+      repeated  += one_lower && class_code == previous;
+      if (class_code != 0 && remaining[0] > 0 && command_log[i].cycle > released) begin
+        if (first_starved < 0)
+          first_starved = command_log[i].cycle;
+        last_starved = command_log[i].cycle;
+      end
+      remaining[class_code]--;
+      previous = class_code;
+    end
+    note($sformatf("%s: read command classes %s", what, order));
+    check(remaining[0] == 0 && remaining[1] == 0 && remaining[2] == 0,
+          $sformatf("%s: %0d display, %0d CPU and %0d best-effort reads without a command", what,
+                    remaining[0], remaining[1], remaining[2]));
+    check(early == 0, $sformatf("%s: %0d display commands while both lower classes had reads (%s)",
+                                what, early, order));
+    check(repeated == 0,
+          $sformatf("%s: %0d grants repeat a class while class 0 and one lower class have reads (%s)",
+                    what, repeated, order));
+
+    // Every lower-class grant after the release is a starved grant
+    check(first_starved > 0, $sformatf("%s: no lower-class grant beside display reads", what));
+    u_scoreboard.model.event_begin(EVENT_STARVED_GRANT,
+                                   u_scoreboard.cycle - (core_cycle - first_starved));
+    u_scoreboard.model.event_end(EVENT_STARVED_GRANT,
+                                 u_scoreboard.cycle - (core_cycle - last_starved));
+    cycles(20);
+    expect_register(REG_EVENTS, STARVED_GRANT, STARVED_GRANT, what);
+    reg_write(REG_STARVE, 32'(STARVE_TEST_LIMIT));
+  endtask
+
+  function automatic bit register_edge(longint number);
+    return ((number - last_register_edge) & 1) == 0;
+  endfunction
+
+  task automatic after_edge(longint number, real fraction, string what);
+    check(number > monitor_edge, $sformatf("%s: edge %0d already passed at edge %0d", what, number,
+                                           monitor_edge));
+    wait (monitor_edge >= number);
+    #(period_ns * fraction);
+  endtask
+
+  // Release a core reset eight or more edges after its edge 1, with the first
+  // edge that samples the pin high on a register edge or not
+  task automatic release_core(longint first_edge, bit on_register_edge, string what);
+    longint release_edge;
+    release_edge = (monitor_edge > first_edge + 8 ? monitor_edge : first_edge + 8) + 1;
+    if (register_edge(release_edge + 1) != on_register_edge)
+      release_edge++;
+    after_edge(release_edge, 0.6, what);
+    ideal_back_end();
+    core_rst_n = 1'b1;
+    late_reset = 1'b0;
+  endtask
+
+  // A core reset away from any grant, to move the display stream by a cycle
+  task automatic restart_core(bit on_register_edge);
+    to_phase(0.3);
+    core_rst_n = 1'b0;
+    release_core(monitor_edge + 1, on_register_edge, "restart");
+    cycles(150);
+  endtask
+
+  // A best-effort read against the display stream. With grant_edge 0 there is
+  // no reset, and the result is the number of edges from the read's AR
+  // handshake to the end of its grant cycle. Otherwise a core reset is placed
+  // so that the grant cycle that distance predicts ends at edge grant_edge.
+  task automatic reset_grant_round(int grant_edge, longint distance, bit release_parity,
+                                   output longint measured, output bit register_after);
+    string       what;
+    longint      grant;
+    int          commands_before;
+    int          waited;
+    bit          expected;
+    logic [31:0] value;
+
+    what = grant_edge == 0 ? "grant without reset" :
+                             $sformatf("grant at core reset edge %0d", grant_edge);
+    reg_write(REG_EVENTS, STARVED_GRANT);
+    cycles(6);
+    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, {what, ": set by display grants"});
+
+    // Best-effort read
+    commands_before      = lower_commands;
+    tracked_burst        = random_burst();
+    tracked_ar_edge      = -1;
+    tracked_command_edge = -1;
+    tracking             = 1'b1;
+    read_plain(tracked_burst, 0);
+    waited = 0;
+    while (tracked_ar_edge < 0 && waited < 200) begin
+      cycles(1);
+      waited++;
+    end
+    check(tracked_ar_edge >= 0, {what, ": best-effort read not accepted"});
+
+    // Calibration or a reset with edge 1 at grant - grant_edge + 1
+    if (grant_edge == 0) begin
+      waited = 0;
+      while (tracked_command_edge < 0 && waited < 600) begin
+        cycles(1);
+        waited++;
+      end
+      grant = tracked_command_edge - 1;
+    end else begin
+      // The bridge and back end run on to edge 3, so that the tokens and
+      // command slots of the reset's first cycles are those of the calibration.
+      grant      = tracked_ar_edge + distance;
+      late_reset = 1'b1;
+      after_edge(grant - grant_edge, 0.3, what);
+      core_rst_n = 1'b0;
+      release_core(grant - grant_edge + 1, release_parity, what);
+      cycles(150);
+    end
+    tracking       = 1'b0;
+    measured       = tracked_command_edge < 0 ? -1 : tracked_command_edge - 1 - tracked_ar_edge;
+    register_after = register_edge(grant + 1);
+    what = $sformatf("%s, edge %0d %s", what, grant + 1,
+                     register_after ? "a register edge" : "no register edge");
+
+    // Command at the port
+    if (grant_edge == 0) begin
+      check(lower_commands == commands_before + 1 && tracked_command_edge >= 0,
+            $sformatf("%s: %0d best-effort read commands", what, lower_commands - commands_before));
+      check(waiting_display_edge + 8 <= lower_set_edge,
+            $sformatf("%s: no display read accepted 8 cycles before the best-effort grant waits",
+                      what));
+    end else if (grant_edge <= 2) begin
+      check(tracked_command_edge == grant + 1,
+            $sformatf("%s: best-effort command at edge %0d, predicted at %0d", what,
+                      tracked_command_edge, grant + 1));
+    end else begin
+      check(tracked_command_edge < 0,
+            $sformatf("%s: best-effort command at edge %0d, none expected at the port", what,
+                      tracked_command_edge));
+    end
+
+    // EVENTS by the edge that ends the grant cycle
+    expected = grant_edge <= 2 || (grant_edge == 3 && register_after);
+    if (expected) begin
+      u_scoreboard.model.event_begin(EVENT_STARVED_GRANT,
+                                     u_scoreboard.cycle - (monitor_edge - grant));
+      u_scoreboard.model.event_end(EVENT_STARVED_GRANT,
+                                   u_scoreboard.cycle - (monitor_edge - grant));
+    end
+    cycles(20);
+    reg_read(REG_EVENTS, value);
+    note($sformatf("%s: AR at edge %0d, command at %0d, EVENTS %08h", what, tracked_ar_edge,
+                   tracked_command_edge, value));
+    check(value[EVENT_STARVED_GRANT] == expected,
+          $sformatf("%s: EVENTS %08h, expected bit 4 %0d", what, value, expected));
+  endtask
+
+  task automatic grants_at_core_reset();
+    longint distance [2];
+    bit     phase [2];
+    longint measured;
+    bit     register_after;
+    bit     release_parity;
+    bit     seen [2];
+
+    // Calibration in both register phases
+    release_parity = 1'b0;
+    reset_grant_round(0, 0, release_parity, distance[0], phase[0]);
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      release_parity = !release_parity;
+      restart_core(release_parity);
+      reset_grant_round(0, 0, release_parity, distance[1], phase[1]);
+      if (phase[1] != phase[0])
+        break;
+    end
+    check(phase[0] != phase[1], "calibration grants in one register phase only");
+    check(distance[0] == distance[1] && distance[0] > 0,
+          $sformatf("grants %0d and %0d edges after the AR handshake", distance[0], distance[1]));
+
+    // Edges 1 to 5 of a reset, each in both register phases
+    for (int grant_edge = 1; grant_edge <= 5; grant_edge++) begin
+      seen = '{1'b0, 1'b0};
+      for (int attempt = 0; attempt < 4 && !(seen[0] && seen[1]); attempt++) begin
+        release_parity = !release_parity;
+        reset_grant_round(grant_edge, distance[0], release_parity, measured, register_after);
+        seen[register_after] = 1'b1;
+      end
+      check(seen[0] && seen[1],
+            $sformatf("grants at core reset edge %0d in one register phase only", grant_edge));
+    end
+  endtask
+
+  // A best-effort read whose AR handshake and command the monitor records
+  task automatic send_tracked(string what);
+    int waited;
+    tracked_burst        = random_burst();
+    tracked_ar_edge      = -1;
+    tracked_command_edge = -1;
+    tracking             = 1'b1;
+    read_plain(tracked_burst, 0);
+    waited = 0;
+    while (tracked_ar_edge < 0 && waited < 200) begin
+      cycles(1);
+      waited++;
+    end
+    check(tracked_ar_edge >= 0, {what, ": best-effort read not accepted"});
+  endtask
+
+  task automatic wait_tracked_command(int limit);
+    int waited;
+    waited = 0;
+    while (tracked_command_edge < 0 && waited < limit) begin
+      cycles(1);
+      waited++;
+    end
+    tracking = 1'b0;
+  endtask
+
+  // First register edge after the grant cycle of the tracked read
+  function automatic longint tracked_event_edge();
+    return register_edge(tracked_command_edge) ? tracked_command_edge : tracked_command_edge + 1;
+  endfunction
+
+  function automatic void report_tracked_grant();
+    longint grant;
+    grant = tracked_command_edge - 1;
+    u_scoreboard.model.event_begin(EVENT_STARVED_GRANT, u_scoreboard.cycle - (monitor_edge - grant));
+    u_scoreboard.model.event_end(EVENT_STARVED_GRANT, u_scoreboard.cycle - (monitor_edge - grant));
+  endfunction
+
+  // A best-effort read starved beside a CPU stream, with class 0 idle
+  task automatic cpu_stream_round();
+    string       what;
+    logic [31:0] value;
+    longint      grant;
+
+    what = "best effort over CPU reads";
+    cpu_stream = 1'b1;
+    cycles(200);
+    reg_write(REG_EVENTS, STARVED_GRANT);
+    cycles(6);
+    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, {what, ": set by CPU grants"});
+
+    send_tracked(what);
+    wait_tracked_command(600);
+    check(tracked_command_edge >= 0, {what, ": no best-effort command"});
+    grant = tracked_command_edge - 1;
+    note($sformatf("%s: AR at edge %0d, grant cycle ends at edge %0d", what, tracked_ar_edge,
+                   grant));
+
+    // Class 1 eligible and granted within the limit, class 0 empty
+    check(tracked_oldest[1] >= 0 && tracked_oldest[1] + 8 <= grant,
+          $sformatf("%s: no CPU read accepted 8 cycles before the grant waits", what));
+    check(cpu_command_edge >= grant - STARVE_TEST_LIMIT,
+          $sformatf("%s: no CPU command from edge %0d to the grant at %0d", what,
+                    grant - STARVE_TEST_LIMIT, grant));
+    check(tracked_oldest[0] < 0,
+          $sformatf("%s: display read accepted at edge %0d open at the grant", what,
+                    tracked_oldest[0]));
+
+    report_tracked_grant();
+    cycles(20);
+    reg_read(REG_EVENTS, value);
+    check(value[EVENT_STARVED_GRANT],
+          $sformatf("%s: EVENTS %08h misses the starved grant due at edge %0d", what, value,
+                    tracked_event_edge()));
+    cpu_stream = 1'b0;
+    wait_quiet(1500, what);
+  endtask
+
+  task automatic wait_cpu_command(int limit, string what);
+    longint previous;
+    longint start;
+    previous = cpu_command_edge;
+    start    = monitor_edge;
+    while (cpu_command_edge == previous && monitor_edge < start + limit)
+      cycles(1);
+    check(cpu_command_edge != previous,
+          $sformatf("%s: no CPU command in %0d cycles from edge %0d", what, limit, start));
+  endtask
+
+  // A best-effort read starved beside both streams. Class 1 is granted here
+  // only by starvation, and each CPU grant sets EVENTS itself. The bit is
+  // therefore cleared after one CPU grant, and the best-effort grant and the
+  // read-back must both come before the next.
+  task automatic display_and_cpu_round();
+    localparam int LIMIT = 64;
+    string       what;
+    logic [31:0] value;
+    longint      cpu_grant;
+    longint      grant;
+    int          commands_at_grant;
+
+    what = "best effort over display and CPU reads";
+    reg_write(REG_STARVE, 32'(LIMIT));
+    reg_write(REG_EVENTS, STARVED_GRANT);
+    cpu_reads_open = 0;
+    display_stream = 1'b1;
+    cpu_stream     = 1'b1;
+    cycles(300);
+
+    // CPU grants beside display reads are starved grants
+    wait_cpu_command(3 * LIMIT, what);
+    cpu_grant = cpu_command_edge - 1;
+    cycles(6);
+    expect_register(REG_EVENTS, STARVED_GRANT, STARVED_GRANT, {what, ": set by CPU grants"});
+
+    // Best-effort grant about 40 cycles after the next CPU grant
+    wait (monitor_edge >= cpu_grant + LIMIT / 2);
+    send_tracked(what);
+    wait_cpu_command(3 * LIMIT, what);
+    cpu_grant = cpu_command_edge - 1;
+    cycles(6);
+    reg_write(REG_EVENTS, STARVED_GRANT);
+    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, {what, ": after the clear"});
+    check(tracked_command_edge < 0,
+          $sformatf("%s: best-effort command at edge %0d before the clear was read back", what,
+                    tracked_command_edge));
+
+    wait_tracked_command(3 * LIMIT);
+    check(tracked_command_edge >= 0, {what, ": no best-effort command"});
+    grant             = tracked_command_edge - 1;
+    commands_at_grant = lower_commands;
+
+    // Both higher classes eligible, class 1 not starved
+    check(tracked_oldest[0] >= 0 && tracked_oldest[0] + 8 <= grant,
+          $sformatf("%s: no display read accepted 8 cycles before the grant waits", what));
+    check(tracked_oldest[1] >= 0 && tracked_oldest[1] + 8 <= grant,
+          $sformatf("%s: no CPU read accepted 8 cycles before the grant waits", what));
+    check(cpu_command_edge - 1 == cpu_grant && grant - cpu_grant < LIMIT,
+          $sformatf("%s: last CPU grant at edge %0d, %0d edges before the grant at %0d, limit %0d",
+                    what, cpu_command_edge - 1, grant - (cpu_command_edge - 1), grant, LIMIT));
+
+    // Clear after the CPU event and before the best-effort one
+    check(events_clear_edge > cpu_grant + 4 && events_clear_edge <= grant,
+          $sformatf("%s: clear at edge %0d, CPU grant at %0d, best-effort grant at %0d", what,
+                    events_clear_edge, cpu_grant, grant));
+
+    // Read back before the next CPU grant can set the bit
+    report_tracked_grant();
+    cycles(6);
+    reg_read(REG_EVENTS, value);
+    note($sformatf("%s: AR at edge %0d, CPU grant at %0d, clear at %0d, grant at %0d, %s %0d",
+                   what, tracked_ar_edge, cpu_grant, events_clear_edge, grant, "read back by",
+                   monitor_edge));
+    check(lower_commands == commands_at_grant,
+          $sformatf("%s: CPU command at edge %0d before EVENTS was read back", what,
+                    cpu_command_edge));
+    check(value[EVENT_STARVED_GRANT],
+          $sformatf("%s: EVENTS %08h misses the starved grant due at edge %0d", what, value,
+                    tracked_event_edge()));
+
+    display_stream = 1'b0;
+    cpu_stream     = 1'b0;
+    wait_quiet(1500, what);
+    reg_write(REG_STARVE, 32'(STARVE_TEST_LIMIT));
+  endtask
+
+  // A starved grant well inside a register reset, beside the display stream.
+  // The limit is at its reset value, so that the reset leaves the grant where
+  // it was.
+  task automatic grant_in_register_reset();
+    string       what;
+    logic [31:0] value;
+    longint      due;
+    longint      low_edges;
+    longint      high_edges;
+
+    what = "starved grant in a register reset";
+    reg_write(REG_STARVE, DEFAULT_STARVE);
+    reg_write(REG_EVENTS, STARVED_GRANT);
+    cycles(6);
+    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, {what, ": set by display grants"});
+
+    @(posedge csr_clk);
+    #(period_ns * 0.4);
+    csr_rst_n = 1'b0;
+    note("register reset asserted");
+    cycles(12);
+    send_tracked(what);
+    wait_tracked_command(600);
+    cycles(40);
+    @(posedge csr_clk);
+    #(period_ns * 0.2);
+    csr_rst_n = 1'b1;
+    cycles(4);
+
+    // Register edges from edge 1 of the reset to the event, and from the
+    // event to edge 1 of the release
+    check(tracked_command_edge >= 0, {what, ": no best-effort command"});
+    due        = tracked_event_edge();
+    low_edges  = (due - csr_low_edge) / 2 + 1;
+    high_edges = (csr_high_edge - due) / 2;
+    note($sformatf("%s: event at register edge %0d of the reset, %0d edges before the release",
+                   what, low_edges, high_edges));
+    check(low_edges >= 8 && high_edges >= 8,
+          $sformatf("%s: event at register edge %0d of the reset and %0d before the release",
+                    what, low_edges, high_edges));
+    check(tracked_oldest[0] >= 0 && tracked_oldest[0] + 8 <= tracked_command_edge - 1,
+          $sformatf("%s: no display read accepted 8 cycles before the grant waits", what));
+
+    reg_read(REG_EVENTS, value);
+    check(!value[EVENT_STARVED_GRANT],
+          $sformatf("%s: EVENTS reads %08h after the release", what, value));
+    cycles(20);
+    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, {what, ": after the release"});
+  endtask
+
+  // Starvation counts after a core reset in mid-traffic. A best-effort read
+  // has waited half the limit when the reset comes, and a new one after the
+  // release must wait the whole limit.
+  task automatic counts_after_core_reset();
+    string       what;
+    logic [31:0] value;
+    longint      grant;
+    longint      early_edge;
+    int          polls;
+
+    what = "counts after a core reset";
+    reg_write(REG_EVENTS, STARVED_GRANT);
+    cycles(6);
+    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, {what, ": set by display grants"});
+
+    send_tracked(what);
+    cycles(STARVE_TEST_LIMIT / 2);
+    to_phase(0.3);
+    core_rst_n = 1'b0;
+    note("core reset asserted");
+    cycles(8);
+    ideal_back_end();
+    to_phase(0.6);
+    core_rst_n = 1'b1;
+    tracking = 1'b0;
+    check(tracked_command_edge < 0,
+          $sformatf("%s: read waiting at the reset has a command at edge %0d", what,
+                    tracked_command_edge));
+    cycles(150);
+    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, {what, ": before the new read"});
+
+    // No starved grant and no bit before the limit
+    send_tracked(what);
+    early_edge = -1;
+    polls      = 0;
+    while (monitor_edge < tracked_ar_edge + STARVE_TEST_LIMIT) begin
+      reg_read(REG_EVENTS, value);
+      if (monitor_edge <= tracked_ar_edge + STARVE_TEST_LIMIT) begin
+        polls++;
+        if (value[EVENT_STARVED_GRANT] && early_edge < 0)
+          early_edge = monitor_edge;
+      end
+    end
+    check(early_edge < 0,
+          $sformatf("%s: EVENTS bit 4 read set at edge %0d, %0d edges after the AR handshake",
+                    what, early_edge, early_edge - tracked_ar_edge));
+    wait_tracked_command(600);
+    check(tracked_command_edge >= 0, {what, ": no best-effort command"});
+    grant = tracked_command_edge - 1;
+    note($sformatf("%s: grant cycle ends %0d edges after the AR handshake, %0d EVENTS reads before",
+                   what, grant - tracked_ar_edge, polls));
+    check(polls > 0, $sformatf("%s: no EVENTS read within the limit", what));
+    check(grant - tracked_ar_edge >= STARVE_TEST_LIMIT,
+          $sformatf("%s: best-effort grant %0d edges after its AR handshake, limit %0d", what,
+                    grant - tracked_ar_edge, STARVE_TEST_LIMIT));
+    check(tracked_oldest[0] >= 0 && tracked_oldest[0] + 8 <= grant,
+          $sformatf("%s: no display read accepted 8 cycles before the grant waits", what));
+
+    report_tracked_grant();
+    cycles(20);
+    reg_read(REG_EVENTS, value);
+    check(value[EVENT_STARVED_GRANT],
+          $sformatf("%s: EVENTS %08h misses the starved grant due at edge %0d", what, value,
+                    tracked_event_edge()));
+  endtask
+
+  task automatic run_starved_grant();
+    logic [31:0] value;
+    longint      due;
+    longint      distance;
+    int          boundary_set;
+    int          boundary_clear;
+    int          commands_before;
+    int          ticket;
+
+    ideal_back_end();
+    quiet_master();
+    reg_write(REG_STARVE, 32'(STARVE_TEST_LIMIT));
+    reg_write(REG_EVENTS, MASK_EVENTS);
+    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, "before starved grants");
+
+    // Starved queues with no eligible read of a higher class
+    held_lower_reads(3, 0, 0, "best-effort reads alone", 1'b0);
+    held_lower_reads(2, 0, 1, "CPU over best effort", 1'b0);
+    held_lower_reads(2, 1, 1, "CPU over best effort raised by a display read", 1'b0);
+    limit_one_round(8, 4, 6, "limit 1, both lower classes waiting");
+
+    // Best effort against CPU reads
+    cpu_stream_round();
+    display_and_cpu_round();
+
+    // Grants against the display stream
+    display_stream = 1'b1;
+    cycles(200);
+    starved_round(-1, "starved grant", due);
+    note($sformatf("starved grant due %0d edges after the best-effort read is sent", due));
+
+    // Clears around the edge that the event is due at
+    boundary_set   = 0;
+    boundary_clear = 0;
+    for (int offset = -9; offset <= 4; offset++) begin
+      starved_round(int'(due) + offset < 0 ? 0 : int'(due) + offset,
+                    $sformatf("clear at offset %0d", offset), distance);
+      boundary_set   += distance == 0;
+      boundary_clear += distance == 2;
+    end
+    check(boundary_set > 0 && boundary_clear > 0,
+          $sformatf("clears met the event edge %0d times and the edge after it %0d times",
+                    boundary_set, boundary_clear));
+
+    // Limit 0: strict priority and no event
+    reg_write(REG_STARVE, 32'h0);
+    reg_write(REG_EVENTS, STARVED_GRANT);
+    commands_before = lower_commands;
+    read_plain(random_burst(), 0);
+    cycles(300);
+    check(lower_commands == commands_before,
+          "starvation limit 0: best-effort read issued beside waiting display reads");
+    display_stream = 1'b0;
+    wait_quiet(1500, "starvation limit 0");
+    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, "starvation limit 0");
+    reg_write(REG_STARVE, 32'(STARVE_TEST_LIMIT));
+
+    // Core reset alone keeps the bit
+    display_stream = 1'b1;
+    cycles(150);
+    starved_round(-1, "before core reset", due);
+    for (int i = 0; i < 4; i++)
+      write_fresh(random_burst(), '1);
+    cycles(5);
+    to_phase(0.3);
+    core_rst_n = 1'b0;
+    note("core reset asserted");
+    cycles(3);
+    ideal_back_end();
+    expect_register(REG_EVENTS, STARVED_GRANT, STARVED_GRANT, "during core reset");
+    cycles(4);
+    ticket = u_lite.submit_read(REG_EVENTS);
+    to_phase(0.6);
+    core_rst_n = 1'b1;
+    wait (u_lite.reads_finished > ticket);
+    check(u_lite.read_data[ticket][EVENT_STARVED_GRANT],
+          $sformatf("EVENTS reads %08h in the first cycle after a core reset",
+                    u_lite.read_data[ticket]));
+    cycles(150);
+    expect_register(REG_EVENTS, STARVED_GRANT, STARVED_GRANT, "after core reset");
+    starved_round(-1, "after core reset", due);
+    counts_after_core_reset();
+
+    // Grants at the edges of a core reset
+    grants_at_core_reset();
+
+    // Register reset alone clears the bit
+    cycles(5);
+    @(posedge csr_clk);
+    #(period_ns * 0.4);
+    csr_rst_n = 1'b0;
+    note("register reset asserted");
+    cycles(16);
+    @(posedge csr_clk);
+    #(period_ns * 0.2);
+    csr_rst_n = 1'b1;
+    reg_read(REG_EVENTS, value);
+    check(!value[EVENT_STARVED_GRANT],
+          $sformatf("EVENTS reads %08h in the first cycle after a register reset", value));
+    expect_register(REG_STARVE, DEFAULT_STARVE, '1, "after register reset");
+    cycles(100);
+    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, "after register reset");
+
+    // Starved grant lost in a register reset, and set again after it
+    cycles(150);
+    grant_in_register_reset();
+    starved_round(-1, "after a lost starved grant", due);
+
+    display_stream = 1'b0;
+    flush_and_check("starved_grant");
+  endtask
+
+  // ==========================================================================
   // Run: constrained random
   // ==========================================================================
   task automatic run_random();
@@ -2440,7 +3320,8 @@
     RUN_EXTREMES,
     RUN_ILLEGAL,
     RUN_RANDOM,
-    RUN_MODEL
+    RUN_MODEL,
+    RUN_STARVED_GRANT
   } run_t;
 
   run_t selected;
@@ -2458,6 +3339,13 @@
     watchdog_cycles = 20000;
     traffic_on      = 1'b0;
     polling         = 1'b0;
+    display_stream  = 1'b0;
+    cpu_stream      = 1'b0;
+    cpu_reads_open  = 0;
+    late_reset      = 1'b0;
+    tracking        = 1'b0;
+    monitor_edge    = 0;
+    lower_commands  = 0;
     workload_on     = 1'b0;
     workload_reads  = 0;
     workload_writes = 0;
@@ -2487,6 +3375,7 @@
       "illegal":      selected = RUN_ILLEGAL;
       "random":       selected = RUN_RANDOM;
       "model":        selected = RUN_MODEL;
+      "starved_grant": selected = RUN_STARVED_GRANT;
       default: begin
         check(1'b0, $sformatf("unknown test %s", test));
         finish_run();
@@ -2568,4 +3457,11 @@
     end_run();
   end
 
+  initial begin
+    wait (selected == RUN_STARVED_GRANT);
+    watchdog_cycles = 16000;
+    run_starved_grant();
+    end_run();
+  end
+
 endmodule
