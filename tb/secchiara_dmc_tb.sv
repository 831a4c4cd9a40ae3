// ============================================================================
// secchiara_dmc_tb.sv  Self-checking testbench of secchiara_dmc
// ============================================================================

`timescale 1ns/1ps

module secchiara_dmc_tb;

  import dmc_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real         period_ns;
  logic        core_clk;
  logic        csr_clk;
  logic        scan_clk;
  logic        core_rst_n;
  logic        csr_rst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  longint      watchdog_cycles;

  // The register clock toggles on every core rising edge, so its rising
  // edges line up with every other core rising edge.
  initial begin
    core_clk = 1'b0;
    csr_clk  = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      csr_clk  = ~csr_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle == watchdog_cycles) begin
      check(1'b0, $sformatf("watchdog expired after %0d core cycles", watchdog_cycles));
      finish_run();
    end
  end

  // ==========================================================================
  // Design and bench components
  // ==========================================================================
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [9:0]   s_axi_arid;
  logic [33:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic [3:0]   s_axi_arqos;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [9:0]   s_axi_awid;
  logic [33:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [255:0] s_axi_wdata;
  logic [31:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [9:0]   s_axi_rid;
  logic [255:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [9:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         be_cmd_valid;
  logic         be_cmd_ready;
  logic         be_cmd_write;
  logic [27:0]  be_cmd_addr;
  logic [5:0]   be_cmd_tag;
  logic [1:0]   be_cmd_class;
  logic         be_wd_valid;
  logic         be_wd_ready;
  logic [255:0] be_wd_data;
  logic [31:0]  be_wd_strb;
  logic         be_wd_last;
  logic         be_rd_valid;
  logic         be_rd_ready;
  logic [255:0] be_rd_data;
  logic [5:0]   be_rd_tag;
  logic         be_rd_last;

  secchiara_dmc dut (.*);

  // Core reset of the bench's bridge and back end. With late_reset they are
  // reset after edge 3, as the block's ports are, so that their traffic up to
  // that edge matches a run without the reset.
  bit         late_reset;
  logic [2:0] core_reset_stages;
  logic       bench_rst_n;

  always @(posedge core_clk)
    core_reset_stages <= {core_reset_stages[1:0], core_rst_n};

  assign bench_rst_n = core_rst_n || (late_reset && core_reset_stages[2]);

  dmc_axi_master u_master (
    .core_clk      (core_clk),
    .core_rst_n    (bench_rst_n),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_arid    (s_axi_arid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_arqos   (s_axi_arqos),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready)
  );

  dmc_axil_master u_lite (
    .core_clk       (core_clk),
    .csr_clk        (csr_clk),
    .csr_rst_n      (csr_rst_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  dmc_backend_model u_backend (
    .core_clk     (core_clk),
    .core_rst_n   (bench_rst_n),
    .be_cmd_valid (be_cmd_valid),
    .be_cmd_ready (be_cmd_ready),
    .be_cmd_write (be_cmd_write),
    .be_cmd_addr  (be_cmd_addr),
    .be_cmd_tag   (be_cmd_tag),
    .be_cmd_class (be_cmd_class),
    .be_wd_valid  (be_wd_valid),
    .be_wd_ready  (be_wd_ready),
    .be_wd_data   (be_wd_data),
    .be_wd_strb   (be_wd_strb),
    .be_wd_last   (be_wd_last),
    .be_rd_valid  (be_rd_valid),
    .be_rd_ready  (be_rd_ready),
    .be_rd_data   (be_rd_data),
    .be_rd_tag    (be_rd_tag),
    .be_rd_last   (be_rd_last)
  );

  dmc_scoreboard u_scoreboard (.*);

  // ==========================================================================
  // Command log
  // ==========================================================================
  typedef struct {
    bit        write;
    bit [27:0] addr;
    bit [1:0]  class_code;
    longint    cycle;
  } command_t;

  command_t command_log [$];
  bit       logging;

  always @(posedge core_clk) begin
    if (logging && core_rst_n && be_cmd_valid && be_cmd_ready)
      command_log.push_back('{write: be_cmd_write, addr: be_cmd_addr, class_code: be_cmd_class,
                              cycle: core_cycle});
  end

  function automatic void start_log();
    command_log.delete();
    logging = 1'b1;
  endfunction

  function automatic int log_position(bit write, bit [27:0] addr);
    int position;
    position = 0;
    foreach (command_log[i]) begin
      if (command_log[i].write == write) begin
        if (command_log[i].addr == addr)
          return position;
        position++;
      end
    end
    return -1;
  endfunction

  // Index in the whole log of the last command of this kind for the burst
  function automatic int log_last(bit write, bit [27:0] addr);
    int index;
    index = -1;
    foreach (command_log[i])
      if (command_log[i].write == write && command_log[i].addr == addr)
        index = i;
    return index;
  endfunction

  function automatic int log_count_burst(bit write, bit [27:0] addr);
    int count;
    count = 0;
    foreach (command_log[i])
      count += (command_log[i].write == write && command_log[i].addr == addr);
    return count;
  endfunction

  function automatic int log_count(bit write);
    int count;
    count = 0;
    foreach (command_log[i])
      count += (command_log[i].write == write);
    return count;
  endfunction

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  // Drains already chosen when a batch pauses or stops: four in the ring, each
  // with both beats in the drain data FIFO, and two in the command port
  localparam int BATCH_OVERRUN = 6;

  logic [511:0] last_written [bit [27:0]];
  bit [27:0]    pool         [$];
  int           next_id;

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic axi_request_t make_request(bit [27:0] burst, int id, int qos, bit wrap,
                                                bit upper);
    axi_request_t request;
    request.id    = 10'(id);
    request.addr  = {burst, upper, 5'd0};
    request.len   = 8'd1;
    request.size  = 3'd5;
    request.burst = wrap ? BURST_WRAP : BURST_INCR;
    request.qos   = 4'(qos);
    return request;
  endfunction

  // Fresh data differs in every byte from the burst's last write and its
  // initial contents, so that old and new data can be told apart.
  function automatic logic [511:0] fresh_data(bit [27:0] burst);
    logic [511:0] initial_line;
    initial_line = dmc_line::initial_data(burst);
    return dmc_line::fresh(last_written.exists(burst) ? last_written[burst] : initial_line,
                           initial_line);
  endfunction

  // W beats of a legal write, in the order that the burst type asks for
  function automatic void send_beats(axi_request_t request, logic [511:0] data,
                                     logic [63:0] strobe);
    axi_beat_t beat;
    int        half;
    bit [27:0] burst;
    burst = request.addr[33:6];
    for (int i = 0; i < 2; i++) begin
      half      = first_beat(request) ^ i;
      beat.data = data[256*half +: 256];
      beat.strb = strobe[32*half +: 32];
      beat.last = (i == 1);
      u_master.push_beat(beat);
    end
    last_written[burst] = dmc_line::merge(last_written.exists(burst) ? last_written[burst] :
                                          dmc_line::initial_data(burst), data, strobe);
  endfunction

  function automatic void send_write(bit [27:0] burst, logic [511:0] data, logic [63:0] strobe,
                                     int id, bit wrap, bit upper);
    axi_request_t request;
    request = make_request(burst, id, 0, wrap, upper && wrap);
    u_master.push_address(request);
    send_beats(request, data, strobe);
  endfunction

  function automatic void write_fresh(bit [27:0] burst, logic [63:0] strobe);
    send_write(burst, fresh_data(burst), strobe, next_id, 1'b0, 1'b0);
    next_id = (next_id + 1) % 1024;
  endfunction

  function automatic void send_read(bit [27:0] burst, int id, int qos, bit wrap, bit upper);
    u_master.push_read(make_request(burst, id, qos, wrap, upper && wrap));
  endfunction

  function automatic void read_plain(bit [27:0] burst, int qos);
    send_read(burst, next_id, qos, 1'b0, 1'b0);
    next_id = (next_id + 1) % 1024;
  endfunction

  // Any request, legal or not, with the W beats that its length asks for
  function automatic void send_raw_write(axi_request_t request);
    axi_beat_t beat;
    u_master.push_address(request);
    for (int i = 0; i <= int'(request.len); i++) begin
      beat.data = {8{$urandom()}};
      beat.strb = '1;
      beat.last = (i == int'(request.len));
      u_master.push_beat(beat);
    end
  endfunction

  function automatic bit [27:0] random_burst();
    return 28'({$urandom_range(32'h0FFF_FFFF, 0)});
  endfunction

  typedef bit [27:0] burst_list_t [$];

  // Bursts that the chosen hash puts into one bank
  function automatic burst_list_t bank_bursts(int count, int bank, logic [1:0] hash_select);
    burst_list_t bursts;
    bit [27:0]   burst;
    bit          taken [bit [27:0]];
    while (bursts.size() < count) begin
      burst = random_burst();
      if (bank_of(burst, hash_select) == 2'(bank) && !taken.exists(burst)) begin
        taken[burst] = 1'b1;
        bursts.push_back(burst);
      end
    end
    return bursts;
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================
  function automatic bit traffic_done();
    return u_master.drained() && u_scoreboard.reads_outstanding() == 0 &&
           u_scoreboard.writes_outstanding() == 0;
  endfunction

  task automatic wait_quiet(int limit, string what);
    int count;
    count = 0;
    while (!traffic_done()) begin
      @(negedge core_clk);
      count++;
      if (count > limit) begin
        check(1'b0, $sformatf("%s: %0d reads and %0d writes still open after %0d cycles", what,
                              u_scoreboard.reads_outstanding(), u_scoreboard.writes_outstanding(),
                              limit));
        return;
      end
    end
  endtask

  task automatic wait_writes(int target, int limit, string what);
    int count;
    count = 0;
    while (u_scoreboard.writes_completed < target) begin
      @(negedge core_clk);
      count++;
      if (count > limit) begin
        check(1'b0, $sformatf("%s: only %0d of %0d B responses after %0d cycles", what,
                              u_scoreboard.writes_completed, target, limit));
        return;
      end
    end
  endtask

  task automatic wait_drains(int target, int limit, string what);
    int count;
    count = 0;
    while (u_scoreboard.be_writes < target) begin
      @(negedge core_clk);
      count++;
      if (count > limit) begin
        check(1'b0, $sformatf("%s: only %0d of %0d write commands after %0d cycles", what,
                              u_scoreboard.be_writes, target, limit));
        return;
      end
    end
  endtask

  task automatic wait_reads(int target, int limit, string what);
    int count;
    count = 0;
    while (u_scoreboard.reads_completed < target) begin
      @(negedge core_clk);
      count++;
      if (count > limit) begin
        check(1'b0, $sformatf("%s: only %0d of %0d reads complete after %0d cycles", what,
                              u_scoreboard.reads_completed, target, limit));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================
  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int ticket;
    ticket = u_lite.submit_write(address, data, strobe);
    wait (u_lite.writes_finished > ticket);
    check(u_lite.write_completed[ticket], $sformatf("register write to %03h did not complete",
                                                    address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int ticket;
    ticket = u_lite.submit_read(address);
    wait (u_lite.reads_finished > ticket);
    data = u_lite.read_data[ticket];
    check(u_lite.read_completed[ticket], $sformatf("register read of %03h did not complete",
                                                   address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                                 string what);
    logic [31:0] value;
    reg_read(address, value);
    check((value & mask) == (expected & mask),
          $sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address,
                    value, expected, mask));
  endtask

  function automatic logic [31:0] watermark(int high, int low);
    return {8'd0, 8'(low), 8'd0, 8'(high)};
  endfunction

  task automatic occupancy(output int value);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    value = int'(status[7:0]);
  endtask

  task automatic wait_occupancy(int target, int limit, string what);
    int value;
    int start;
    start = int'(core_cycle);
    forever begin
      occupancy(value);
      if (value == target)
        return;
      if (int'(core_cycle) - start > limit) begin
        check(1'b0, $sformatf("%s: occupancy %0d, expected %0d within %0d cycles", what, value,
                              target, limit));
        return;
      end
      cycles(8);
    end
  endtask

  // Drain everything and compare the back end's image with the newest writes
  task automatic flush_and_check(string what);
    int idle_cycles;
    wait_quiet(4000, what);
    reg_write(REG_WATERMARK, watermark(0, 0));
    wait_occupancy(0, 3000, what);
    idle_cycles = 0;
    while (idle_cycles < 16) begin
      @(negedge core_clk);
      idle_cycles = (u_backend.idle() && u_scoreboard.core_idle()) ? idle_cycles + 1 : 0;
      if (core_cycle >= watchdog_cycles - 2)
        break;
    end
    void'(u_scoreboard.model.check_image());
    foreach (last_written[burst])
      check(u_backend.line_of(burst) == u_scoreboard.model.dram_of(burst),
            $sformatf("back end and model disagree on burst %07h", burst));
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  typedef struct {
    int read_percent;
    int write_percent;
    int fresh_percent;
    int partial_percent;
    int wrap_percent;
    int illegal_percent;
    int id_count;
    int max_reads;
    int max_writes;
  } traffic_t;

  bit traffic_on;

  function automatic traffic_t default_traffic();
    traffic_t profile;
    profile.read_percent    = 40;
    profile.write_percent   = 40;
    profile.fresh_percent   = 20;
    profile.partial_percent = 30;
    profile.wrap_percent    = 20;
    profile.illegal_percent = 0;
    profile.id_count        = 16;
    profile.max_reads       = 40;
    profile.max_writes      = 24;
    return profile;
  endfunction

  function automatic void make_pool(int count, int same_bank);
    bit [27:0] bank_group [$];
    pool.delete();
    bank_group = bank_bursts(same_bank, 3, 2'd1);
    foreach (bank_group[i])
      pool.push_back(bank_group[i]);
    while (pool.size() < count)
      pool.push_back(random_burst());
  endfunction

  function automatic bit [27:0] pick_burst(int fresh_percent);
    if (pool.size() == 0 || $urandom_range(99) < fresh_percent)
      return random_burst();
    return pool[$urandom_range(pool.size() - 1)];
  endfunction

  function automatic axi_request_t illegal_request(int id);
    axi_request_t request;
    request      = make_request(random_burst(), id, $urandom_range(15), 1'b0, 1'b0);
    case ($urandom_range(7))
      0: request.burst = BURST_FIXED;
      1: request.burst = BURST_RESERVED;
      2: request.size  = 3'($urandom_range(4));
      3: request.len   = 8'(2 + $urandom_range(5));
      4: request.len   = 8'd0;
      5: request.addr[5:0] = 6'(1 + $urandom_range(62));
      6: begin
        request.burst     = BURST_WRAP;
        request.addr[4:0] = 5'(1 + $urandom_range(30));
      end
      default: request.size = 3'd6 + 3'($urandom_range(1));
    endcase
    return request;
  endfunction

  // One cycle of random traffic
  function automatic void traffic_step(traffic_t profile);
    if (u_master.ar_queue.size() < 2 && u_scoreboard.reads_outstanding() < profile.max_reads &&
        $urandom_range(99) < profile.read_percent) begin
      int id;
      id = $urandom_range(profile.id_count - 1);
      if ($urandom_range(99) < profile.illegal_percent) begin
        u_master.push_read(illegal_request(id));
      end else begin
        bit wrap;
        wrap = $urandom_range(99) < profile.wrap_percent;
        send_read(pick_burst(profile.fresh_percent), id, $urandom_range(15), wrap,
                  1'($urandom_range(1)));
      end
    end
    if (u_master.aw_queue.size() < 2 && u_scoreboard.writes_outstanding() < profile.max_writes &&
        $urandom_range(99) < profile.write_percent) begin
      int id;
      id = $urandom_range(profile.id_count - 1);
      if ($urandom_range(99) < profile.illegal_percent) begin
        send_raw_write(illegal_request(id));
      end else begin
        bit [27:0]   burst;
        logic [63:0] strobe;
        bit          wrap;
        burst  = pick_burst(profile.fresh_percent);
        strobe = $urandom_range(99) < profile.partial_percent ? dmc_line::random_strobe() : '1;
        wrap   = $urandom_range(99) < profile.wrap_percent;
        send_write(burst, fresh_data(burst), strobe, id, wrap, 1'($urandom_range(1)));
      end
    end
  endfunction

  // These run in the background under their switches. The bench uses no
  // fork, because the simulator loses a fork's state when it splits a large
  // process into several functions.
  traffic_t traffic_profile;
  bit       polling;

  initial begin
    forever begin
      @(negedge core_clk);
      if (traffic_on && core_rst_n)
        traffic_step(traffic_profile);
    end
  end

  initial begin
    forever begin
      logic [31:0] value;
      wait (polling);
      reg_read(REG_STATUS, value);
      reg_read(REG_EVENTS, value);
      reg_read(12'h01C, value);
      cycles(40);
    end
  end

  task automatic traffic(int duration, traffic_t profile);
    traffic_profile = profile;
    traffic_on      = 1'b1;
    cycles(duration);
    traffic_on      = 1'b0;
  endtask

  function automatic void ideal_back_end();
    u_backend.cmd_ready_percent = 100;
    u_backend.wd_ready_percent  = 100;
    u_backend.cmd_hold          = 1'b0;
    u_backend.wd_hold           = 1'b0;
    u_backend.wd_budget         = -1;
    u_backend.read_latency_min  = 2;
    u_backend.read_latency_max  = 2;
    u_backend.rd_gap_percent    = 0;
    u_backend.read_hold         = 1'b0;
  endfunction

  function automatic void quiet_master();
    u_master.ar_idle_percent = 0;
    u_master.aw_idle_percent = 0;
    u_master.w_idle_percent  = 0;
    u_master.r_stall_percent = 0;
    u_master.b_stall_percent = 0;
    u_master.r_hold          = 1'b0;
    u_master.b_hold          = 1'b0;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic start_up();
    core_rst_n = 1'b0;
    csr_rst_n  = 1'b0;
    cycles(20);
    csr_rst_n  = 1'b1;
    cycles(1);
    core_rst_n = 1'b1;
    cycles(10);
  endtask

  // Move to a point a fraction of a core period after a rising edge
  task automatic to_phase(real fraction);
    @(posedge core_clk);
    if (fraction > 0.0)
      #(period_ns * fraction);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  bit        workload_on;
  bit [27:0] workload_written [$];
  int        workload_reads;
  int        workload_writes;

  // Reads: three misses, then a burst written 24 writes earlier
  function automatic void workload_read();
    bit [27:0] burst;
    if (workload_reads % 4 == 3 && workload_written.size() > 40)
      burst = workload_written[workload_written.size() - 24];
    else
      burst = 28'h080_0000 + 28'(workload_reads);
    send_read(burst, workload_reads % 1024, (workload_reads * 7) % 16, workload_reads % 8 == 5,
              1'(workload_reads / 8));
    workload_reads++;
  endfunction

  // Writes: new bursts, one in ten a partial merge into a recent one
  function automatic void workload_write();
    bit [27:0] burst;
    if (workload_writes % 10 == 7 && workload_written.size() > 4) begin
      burst = workload_written[workload_written.size() - 2];
      send_write(burst, fresh_data(burst), dmc_line::random_strobe(), workload_writes % 1024,
                 1'b0, 1'b0);
    end else begin
      burst = 28'h010_0000 + 28'(workload_writes);
      send_write(burst, fresh_data(burst), '1, workload_writes % 1024, workload_writes % 8 == 3,
                 1'b1);
    end
    workload_written.push_back(burst);
    workload_writes++;
  endfunction

  initial begin
    forever begin
      @(negedge core_clk);
      if (workload_on) begin
        if (u_master.ar_queue.size() < 4)
          workload_read();
        if (u_master.aw_queue.size() < 4)
          workload_write();
      end
    end
  end

  task automatic run_workload();
    localparam int WARM_UP = 800;
    localparam int WINDOW  = 3000;
    int  r_start;
    int  w_start;
    int  r_beats;
    int  w_beats;
    real read_gbps;
    real write_gbps;
    real window_start;

    watchdog_cycles = 12000;
    ideal_back_end();
    u_backend.read_latency_min = 3;
    u_backend.read_latency_max = 3;
    quiet_master();

    workload_on = 1'b1;
    polling     = 1'b1;
    cycles(WARM_UP);
    r_start      = u_scoreboard.r_beats;
    w_start      = u_scoreboard.w_beats_total;
    window_start = $realtime;
    cycles(WINDOW);
    r_beats = u_scoreboard.r_beats - r_start;
    w_beats = u_scoreboard.w_beats_total - w_start;
    workload_on = 1'b0;
    polling     = 1'b0;

    read_gbps  = (32.0 * r_beats) / (WINDOW * period_ns);
    write_gbps = (32.0 * w_beats) / (WINDOW * period_ns);
    $display("FIGURE read_gbps %0.2f", read_gbps);
    $display("FIGURE write_gbps %0.2f", write_gbps);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_start + WINDOW * period_ns);
    check(r_beats >= WINDOW, $sformatf("read throughput %0.2f GB/s (%0d R beats in %0d cycles)",
                                       read_gbps, r_beats, WINDOW));
    check(w_beats >= WINDOW, $sformatf("write throughput %0.2f GB/s (%0d W beats in %0d cycles)",
                                       write_gbps, w_beats, WINDOW));
    flush_and_check("workload");
  endtask

  // ==========================================================================
  // Run: core reset alone
  // ==========================================================================
  task automatic run_reset_core();
    real         assert_phase  [4] = '{0.0, 0.3, 0.55, 0.8};
    real         release_phase [4] = '{0.7, 0.0, 0.45, 0.2};
    traffic_t    profile;
    logic [31:0] value;
    int          reads_before;
    int          writes_before;
    int          waited;
    int          ticket;

    watchdog_cycles = 16000;
    ideal_back_end();
    u_backend.read_latency_min = 4;
    u_backend.read_latency_max = 20;
    quiet_master();
    make_pool(40, 8);
    profile = default_traffic();
    profile.fresh_percent = 50;

    reg_write(REG_QOS, 32'h0000_050A);
    reg_write(REG_URGENT, 32'h0064_0006);
    reg_write(REG_STARVE, 32'h0000_012C);
    reg_write(REG_HASH, 32'h0000_0002);
    reg_write(REG_WATERMARK, watermark(8, 2));

    for (int round = 0; round < 4; round++) begin
      traffic(300, profile);
      u_backend.wd_budget = 1;
      u_backend.read_hold = 1'b1;
      traffic(200, profile);

      // A drain and a read must be open at the back end
      waited = 0;
      while ((u_backend.write_data_waiting() == 0 || u_backend.reads_waiting() == 0) &&
             waited < 400) begin
        if (u_backend.write_data_waiting() == 0 && waited % 50 == 10)
          for (int i = 0; i < 4; i++)
            write_fresh(random_burst(), '1);
        if (u_backend.reads_waiting() == 0 && waited % 50 == 10)
          read_plain(random_burst(), 2);
        cycles(1);
        waited++;
      end
      check(u_backend.write_data_waiting() > 0 && u_backend.reads_waiting() > 0,
            $sformatf("round %0d: no drain (%0d) or read (%0d) open at the back end", round,
                      u_backend.write_data_waiting(), u_backend.reads_waiting()));

      // Reset in mid-traffic
      to_phase(assert_phase[round]);
      core_rst_n = 1'b0;
      note($sformatf("core reset asserted, round %0d", round));
      cycles(3);
      ideal_back_end();
      u_backend.read_latency_min = 4;
      u_backend.read_latency_max = 20;
      expect_register(REG_QOS, 32'h0000_050A, '1, "register kept over core reset");
      expect_register(REG_HASH, 32'h0000_0002, '1, "register kept over core reset");
      expect_register(REG_WATERMARK, watermark(8, 2), '1, "register kept over core reset");
      expect_register(REG_STATUS, 32'h0, MASK_STATUS, "STATUS during core reset");
      cycles(4);

      // An access on every port in the first cycle after release
      reads_before  = u_scoreboard.reads_completed;
      writes_before = u_scoreboard.writes_completed;
      read_plain(random_burst(), 15);
      write_fresh(pool[round], '1);
      ticket = u_lite.submit_read(REG_URGENT);
      to_phase(release_phase[round]);
      core_rst_n = 1'b1;
      wait_reads(reads_before + 1, 400, "first read after core reset");
      wait_writes(writes_before + 1, 400, "first write after core reset");
      wait (u_lite.reads_finished > ticket);
      check(u_lite.read_data[ticket] == 32'h0064_0006,
            $sformatf("URGENT reads %08h after core reset", u_lite.read_data[ticket]));
      read_plain(pool[round], 1);
      wait_quiet(1000, "after core reset");
    end

    traffic(600, profile);
    flush_and_check("reset_core");
    check(u_scoreboard.core_resets == 5, $sformatf("%0d core resets seen",
                                                   u_scoreboard.core_resets));
  endtask

  // ==========================================================================
  // Run: register reset alone
  // ==========================================================================
  task automatic program_registers();
    reg_write(REG_QOS, 32'h0000_0208);
    reg_write(REG_WATERMARK, watermark(16, 4));
    reg_write(REG_STARVE, 32'h0000_0032);
    reg_write(REG_HASH, 32'h0000_0003);
    reg_write(REG_URGENT, 32'h0020_0002);
  endtask

  task automatic run_reset_csr();
    real         assert_phase  [3] = '{0.0, 1.35, 1.0};
    real         release_phase [3] = '{0.6, 1.0, 0.0};
    traffic_t    profile;
    logic [31:0] value;
    int          ticket;

    watchdog_cycles = 12000;
    ideal_back_end();
    u_backend.read_latency_min = 3;
    u_backend.read_latency_max = 12;
    quiet_master();
    make_pool(40, 6);
    profile = default_traffic();
    program_registers();

    traffic_profile = profile;
    traffic_on      = 1'b1;
    for (int round = 0; round < 3; round++) begin
      cycles(200);

      // A write is accepted and its B held back
      u_lite.b_hold = 1'b1;
      ticket = u_lite.submit_write(REG_QOS, 32'h0000_0305, 4'hF);
      wait (s_axil_bvalid === 1'b1);
      cycles(3);

      // Assert at a phase of the register clock
      @(posedge csr_clk);
      if (assert_phase[round] > 0.0)
        #(period_ns * assert_phase[round]);
      csr_rst_n = 1'b0;
      note($sformatf("register reset asserted, round %0d", round));
      wait (u_lite.writes_finished > ticket);
      check(!u_lite.write_completed[ticket], "register write completed across its reset");
      u_lite.b_hold = 1'b0;
      cycles(16);

      // An access in the first register cycle after release
      @(posedge csr_clk);
      if (release_phase[round] > 0.0)
        #(period_ns * release_phase[round]);
      csr_rst_n = 1'b1;
      reg_read(REG_WATERMARK, value);
      check(value == DEFAULT_WATERMARK, $sformatf("WATERMARK reads %08h after reset", value));
      expect_register(REG_QOS, DEFAULT_QOS, '1, "default after register reset");
      expect_register(REG_URGENT, DEFAULT_URGENT, '1, "default after register reset");
      expect_register(REG_HASH, DEFAULT_HASH, '1, "default after register reset");
      expect_register(REG_STARVE, DEFAULT_STARVE, '1, "default after register reset");
      expect_register(REG_EVENTS, 32'h0, 32'h0000_000C, "events after register reset");
      cycles(300);
      program_registers();
    end
    traffic_on = 1'b0;
    flush_and_check("reset_csr");
  endtask

  // ==========================================================================
  // Run: forwarding
  // ==========================================================================
  task automatic forwarded_read(bit [27:0] burst, int qos, bit wrap, bit upper, string what);
    int reads_before;
    int be_before;
    cycles(12);
    reads_before = u_scoreboard.reads_completed;
    be_before    = u_scoreboard.be_reads;
    send_read(burst, next_id, qos, wrap, upper);
    next_id = (next_id + 1) % 1024;
    wait_reads(reads_before + 1, 200, what);
    check(u_scoreboard.last_read_latency <= 5,
          $sformatf("%s: first R beat %0d cycles after AR", what, u_scoreboard.last_read_latency));
    check(u_scoreboard.be_reads == be_before,
          $sformatf("%s: read of a fully written burst went to the back end", what));
  endtask

  // Three entries of one burst in each bank, each closed by a read while the
  // back end holds its commands. A full write then takes the oldest entry's
  // slot, so over the rounds the oldest entry visits slots 0 to 28.
  task automatic three_entry_sweep();
    bit [27:0]   bursts [4];
    burst_list_t one;
    int          writes_before;
    int          reads_before;
    int          bad_bank;

    reg_write(REG_WATERMARK, watermark(200, 0));
    for (int slot = 0; slot < 29; slot++) begin
      for (int bank = 0; bank < 4; bank++) begin
        one = bank_bursts(1, bank, 2'd1);
        bursts[bank] = one[0];
      end
      start_log();
      u_backend.cmd_hold = 1'b1;
      u_backend.wd_hold  = 1'b1;
      writes_before = u_scoreboard.writes_completed;
      reads_before  = u_scoreboard.reads_completed;
      for (int i = 0; i < 3; i++) begin
        for (int bank = 0; bank < 4; bank++)
          write_fresh(bursts[bank], 64'h0000_FFFF_0000_FFFF << (8 * i));
        wait_writes(writes_before + 4 * (i + 1), 200, "three entries of one burst");
        for (int bank = 0; bank < 4; bank++)
          read_plain(bursts[bank], 4 * i + bank);
        cycles(10);
      end
      u_backend.cmd_hold = 1'b0;
      u_backend.wd_hold  = 1'b0;
      wait_reads(reads_before + 12, 600, "reads behind three drains");

      bad_bank = -1;
      for (int bank = 0; bank < 4; bank++)
        if (log_count_burst(1'b1, bursts[bank]) != 3 ||
            log_last(1'b0, bursts[bank]) < log_last(1'b1, bursts[bank]))
          bad_bank = bank;
      check(bad_bank < 0,
            $sformatf("three entries from slot %0d: bank %0d has %0d drains", slot, bad_bank,
                      bad_bank < 0 ? 3 : log_count_burst(1'b1, bursts[bad_bank])));

      writes_before = u_scoreboard.writes_completed;
      for (int bank = 0; bank < 4; bank++) begin
        one = bank_bursts(1, bank, 2'd1);
        write_fresh(one[0], '1);
      end
      wait_writes(writes_before + 4, 200, "slot filler");
    end
    flush_and_check("three entries");
  endtask

  // A merge waits for the write before it into the same entry, so the B
  // responses of back-to-back writes to one burst are at least three cycles
  // apart. The pairs allocate every slot of every bank.
  task automatic merge_sweep();
    bit [27:0] bursts [4][$];
    longint    b_cycle [$];
    int        writes_before;
    int        seen;
    int        waited;
    int        closest;
    int        closest_pair;

    reg_write(REG_WATERMARK, watermark(200, 0));
    for (int bank = 0; bank < 4; bank++)
      bursts[bank] = bank_bursts(32, bank, 2'd1);
    writes_before = u_scoreboard.writes_completed;
    for (int slot = 0; slot < 32; slot++) begin
      for (int bank = 0; bank < 4; bank++) begin
        write_fresh(bursts[bank][slot], 64'h0000_FFFF_FFFF_0000);
        write_fresh(bursts[bank][slot], 64'hFFFF_0000_0000_FFFF);
      end
    end
    seen   = writes_before;
    waited = 0;
    while (seen < writes_before + 256 && waited < 4000) begin
      cycles(1);
      waited++;
      while (seen < u_scoreboard.writes_completed) begin
        b_cycle.push_back(core_cycle);
        seen++;
      end
    end
    closest      = 1000;
    closest_pair = -1;
    for (int pair = 0; 2 * pair + 1 < b_cycle.size(); pair++) begin
      if (b_cycle[2 * pair + 1] - b_cycle[2 * pair] < closest) begin
        closest      = int'(b_cycle[2 * pair + 1] - b_cycle[2 * pair]);
        closest_pair = pair;
      end
    end
    check(closest >= 3,
          $sformatf("merge into slot %0d of bank %0d: B %0d cycles after the write before it",
                    closest_pair / 4, closest_pair % 4, closest));
    flush_and_check("merge pairs");
  endtask

  // Forwards of fully written entries keep a bank's read port busy in every
  // cycle. A partial hit in that bank must still get its drain data out,
  // because a drain read refused twice takes the next cycle.
  task automatic drain_beside_forwards(int bank);
    bit [27:0] bursts [$];
    int        writes_before;
    int        beats_before;
    int        sent;
    bit        missed;
    longint    partial_cycle;
    longint    drained_cycle;

    bursts = bank_bursts(9, bank, 2'd1);
    reg_write(REG_WATERMARK, watermark(200, 0));
    writes_before = u_scoreboard.writes_completed;
    for (int i = 0; i < 8; i++)
      write_fresh(bursts[i], '1);
    write_fresh(bursts[8], 64'h0000_0000_FFFF_FFFF);
    wait_writes(writes_before + 9, 200, "entries beside a forward stream");

    start_log();
    beats_before  = u_scoreboard.be_write_beats;
    partial_cycle = 0;
    drained_cycle = 0;
    sent          = 0;
    while (sent < 200) begin
      if (u_master.ar_queue.size() < 2) begin
        if (sent == 60) begin
          read_plain(bursts[8], 15);
          partial_cycle = core_cycle;
        end else begin
          read_plain(bursts[sent % 8], 0);
        end
        sent++;
      end
      if (drained_cycle == 0 && u_scoreboard.be_write_beats >= beats_before + 2)
        drained_cycle = core_cycle;
      cycles(1);
    end
    while (drained_cycle == 0 && core_cycle < partial_cycle + 1000) begin
      if (u_scoreboard.be_write_beats >= beats_before + 2)
        drained_cycle = core_cycle;
      cycles(1);
    end
    check(drained_cycle != 0 && drained_cycle < partial_cycle + 80,
          $sformatf("bank %0d: drain data of a partial hit %0d cycles after its read",
                    bank, drained_cycle - partial_cycle));
    wait_quiet(1000, "forward stream");
    missed = 1'b0;
    for (int i = 0; i < 8; i++)
      missed |= log_position(1'b0, bursts[i]) >= 0;
    check(!missed, $sformatf("bank %0d: a read of the forward stream went to the back end", bank));
  endtask

  // Forwards that wait for a return token hold their entries, so a batch must
  // drain every other entry of the bank and leave these alone. R is held so
  // that the misses ahead of them use up every token. Each round covers half
  // of the bank's slots.
  task automatic pending_round(int bank, int first_slot);
    bit [27:0] bursts [$];
    int        writes_before;
    int        reads_before;
    int        be_before;
    int        count;
    bit        drained;
    bit        missed;

    bursts = bank_bursts(32, bank, 2'd1);
    reg_write(REG_WATERMARK, watermark(200, 0));
    reg_write(REG_URGENT, 32'hFFFF_00FF);
    u_master.r_hold = 1'b1;
    for (int i = 0; i < 70; i++)
      read_plain(random_burst(), 8);
    be_before = -1;
    while (be_before != u_scoreboard.be_reads) begin
      be_before = u_scoreboard.be_reads;
      cycles(50);
    end

    // Slots 0 to 30, then forwards of the round's half
    writes_before = u_scoreboard.writes_completed;
    for (int slot = 0; slot < 31; slot++)
      write_fresh(bursts[slot], '1);
    wait_writes(writes_before + 31, 400, "entries for pending forwards");
    start_log();
    reads_before = u_scoreboard.reads_accepted;
    for (int slot = first_slot; slot < first_slot + 16 && slot < 31; slot++)
      read_plain(bursts[slot], slot % 2 ? 15 : 0);
    wait (u_scoreboard.reads_accepted >= reads_before + (first_slot == 0 ? 16 : 15));
    cycles(10);

    // Slot 31 fills the bank, and its forward comes before the forced batch
    // reaches the youngest entry.
    write_fresh(bursts[31], '1);
    wait_writes(writes_before + 32, 100, "last slot of the bank");
    if (first_slot != 0)
      read_plain(bursts[31], 0);
    reg_write(REG_WATERMARK, watermark(1, 0));
    cycles(150);
    occupancy(count);
    check(count == 16, $sformatf("bank %0d slots %0d+: occupancy %0d with 16 forwards pending",
                                 bank, first_slot, count));
    drained = 1'b0;
    for (int slot = first_slot; slot < first_slot + 16; slot++)
      drained |= log_position(1'b1, bursts[slot]) >= 0;
    check(!drained, $sformatf("bank %0d slots %0d+: entry drained with a forward pending", bank,
                              first_slot));

    u_master.r_hold = 1'b0;
    wait_quiet(2000, "pending forwards");
    missed = 1'b0;
    for (int slot = first_slot; slot < first_slot + 16; slot++)
      missed |= log_position(1'b0, bursts[slot]) >= 0;
    check(!missed, $sformatf("bank %0d slots %0d+: read of a full entry went to the back end",
                             bank, first_slot));
    flush_and_check("pending forwards");
    reg_write(REG_URGENT, DEFAULT_URGENT);
  endtask

  // R data is undefined between beats, but the design leaves the bank's last
  // read on the pins. Writes that merge into and allocate in the bank must not
  // move it, because a data macro read outside the bank's grants shows there.
  task automatic idle_r_beside_writes(int bank);
    bit [27:0]    bursts [$];
    logic [255:0] last_beat;
    int           writes_before;
    int           waited;
    int           moved;
    longint       first_move;

    bursts = bank_bursts(2, bank, 2'd1);
    reg_write(REG_WATERMARK, watermark(200, 0));
    writes_before = u_scoreboard.writes_completed;
    write_fresh(bursts[0], '1);
    wait_writes(writes_before + 1, 100, "entry before an idle R");
    forwarded_read(bursts[0], 0, 1'b0, 1'b0, "forward before an idle R");
    last_beat = last_written[bursts[0]][511:256];

    // Merge, then allocation, with R idle
    write_fresh(bursts[0], '1);
    write_fresh(bursts[1], '1);
    waited     = 0;
    moved      = 0;
    first_move = 0;
    while (u_scoreboard.writes_completed < writes_before + 3 && waited < 200) begin
      cycles(1);
      waited++;
      if (!s_axi_rvalid && s_axi_rdata != last_beat) begin
        if (moved == 0)
          first_move = core_cycle;
        moved++;
      end
    end
    check(moved == 0, $sformatf("bank %0d: idle R data moved in %0d cycles from cycle %0d",
                                bank, moved, first_move));
    wait_writes(writes_before + 3, 10, "writes beside an idle R");
  endtask

  task automatic run_forward();
    bit [27:0]   burst;
    bit [27:0]   other;
    logic [63:0] strobe;
    int          writes_before;
    int          reads_before;
    int          be_writes_before;
    int          be_reads_before;

    watchdog_cycles = 30000;
    ideal_back_end();
    quiet_master();

    // Full writes, then reads with nothing competing
    for (int i = 0; i < 6; i++) begin
      burst = random_burst();
      writes_before = u_scoreboard.writes_completed;
      send_write(burst, fresh_data(burst), '1, next_id, i >= 3, i % 2);
      wait_writes(writes_before + 1, 100, "full write");
      forwarded_read(burst, 3 * i, i >= 2, i % 2 == 1, $sformatf("forwarded read %0d", i));
    end

    // Two halves merged into one fully written entry
    burst = random_burst();
    writes_before = u_scoreboard.writes_completed;
    strobe = 64'h0000_FFFF_FFFF_0000;
    write_fresh(burst, strobe);
    write_fresh(burst, ~strobe);
    wait_writes(writes_before + 2, 100, "merged writes");
    forwarded_read(burst, 15, 1'b1, 1'b1, "read of a merged entry");

    // Partial hit: the entry drains before the read goes to DRAM
    for (int i = 0; i < 3; i++) begin
      burst = random_burst();
      writes_before = u_scoreboard.writes_completed;
      write_fresh(burst, dmc_line::random_strobe());
      wait_writes(writes_before + 1, 100, "partial write");
      cycles(5);
      start_log();
      reads_before = u_scoreboard.reads_completed;
      send_read(burst, next_id, 4 * i, i == 2, 1'b1);
      next_id++;
      wait_reads(reads_before + 1, 300, "partial hit");
      check(log_position(1'b1, burst) == 0 && log_count(1'b1) == 1,
            $sformatf("partial hit %0d: %0d write commands, burst at %0d", i, log_count(1'b1),
                      log_position(1'b1, burst)));
      check(log_position(1'b0, burst) == 0, "partial hit: read command for the burst missing");
      if (log_position(1'b0, burst) == 0 && log_position(1'b1, burst) == 0)
        check(command_log[0].write, "partial hit: read command before its drain");
    end

    // Older entry draining, younger full entry serves the read
    burst = random_burst();
    writes_before = u_scoreboard.writes_completed;
    write_fresh(burst, 64'h0000_0000_FFFF_FFFF);
    wait_writes(writes_before + 1, 100, "first entry");
    u_backend.cmd_hold = 1'b1;
    reads_before = u_scoreboard.reads_completed;
    read_plain(burst, 14);
    cycles(10);
    write_fresh(burst, '1);
    wait_writes(writes_before + 2, 200, "younger entry beside a draining one");
    forwarded_read(burst, 13, 1'b0, 1'b0, "read served by the younger entry");
    u_backend.cmd_hold = 1'b0;
    wait_quiet(300, "older and younger entry");

    // Older entry draining, younger partial entry: both drain, oldest first.
    // The second round moves the burst to another bank between the entries.
    for (int round = 0; round < 2; round++) begin
      burst = random_burst();
      other = random_burst();
      writes_before = u_scoreboard.writes_completed;
      write_fresh(other, 64'h0000_0000_FFFF_FFFF);
      write_fresh(burst, 64'h0000_FFFF_0000_FFFF);
      wait_writes(writes_before + 2, 100, "first partial entry");
      start_log();
      u_backend.cmd_hold = 1'b1;
      u_backend.wd_hold  = 1'b1;
      read_plain(random_burst(), 1);
      read_plain(other, 1);
      cycles(4);
      read_plain(burst, 2);
      cycles(10);
      if (round == 1)
        reg_write(REG_HASH, 32'h2);
      write_fresh(burst, 64'h00FF_FF00_00FF_FF00);
      wait_writes(writes_before + 3, 200, "second partial entry");
      reads_before = u_scoreboard.reads_completed;
      read_plain(burst, 15);
      cycles(10);
      u_backend.cmd_hold = 1'b0;
      u_backend.wd_hold  = 1'b0;
      wait_reads(reads_before + 4, 300, "read behind two drains");
      wait_quiet(300, "two partial entries");
      check(log_count(1'b1) == 3 && log_last(1'b0, burst) > log_last(1'b1, burst),
            $sformatf("two partial entries: %0d drains, last read at %0d, last drain at %0d",
                      log_count(1'b1), log_last(1'b0, burst), log_last(1'b1, burst)));
    end
    reg_write(REG_HASH, DEFAULT_HASH);

    // W lags AW by ten cycles while a read hits the older entry
    burst = random_burst();
    writes_before = u_scoreboard.writes_completed;
    write_fresh(burst, 64'h0000_FFFF_0000_FFFF);
    wait_writes(writes_before + 1, 100, "entry before a late write");
    begin
      axi_request_t request;
      axi_beat_t    beat;
      logic [511:0] data;
      request = make_request(burst, next_id, 0, 1'b0, 1'b0);
      next_id++;
      data = fresh_data(burst);
      u_master.push_address(request);
      cycles(1);
      read_plain(burst, 12);
      cycles(10);
      for (int i = 0; i < 2; i++) begin
        beat.data = data[256*i +: 256];
        beat.strb = 32'hFFFF_0000;
        beat.last = (i == 1);
        u_master.push_beat(beat);
      end
      last_written[burst] = data;
    end
    wait_quiet(400, "W ten cycles behind AW");

    // A fresh write whose W lags by ten cycles, then a forwarded read
    burst = random_burst();
    writes_before = u_scoreboard.writes_completed;
    begin
      axi_request_t request;
      axi_beat_t    beat;
      logic [511:0] data;
      request = make_request(burst, next_id, 0, 1'b0, 1'b0);
      next_id++;
      data = fresh_data(burst);
      u_master.push_address(request);
      cycles(10);
      for (int i = 0; i < 2; i++) begin
        beat.data = data[256*i +: 256];
        beat.strb = '1;
        beat.last = (i == 1);
        u_master.push_beat(beat);
      end
      last_written[burst] = data;
    end
    wait_writes(writes_before + 1, 100, "late W");
    forwarded_read(burst, 6, 1'b0, 1'b0, "read after a late W");

    // AW, then AR of the same burst, with W only after R completes
    for (int i = 0; i < 2; i++) begin
      axi_request_t request;
      axi_beat_t    beat;
      logic [511:0] data;
      burst = random_burst();
      if (i == 1) begin
        writes_before = u_scoreboard.writes_completed;
        write_fresh(burst, '1);
        wait_writes(writes_before + 1, 100, "entry before a held write");
      end
      writes_before = u_scoreboard.writes_completed;
      reads_before  = u_scoreboard.reads_completed;
      request = make_request(burst, next_id, 0, 1'b0, 1'b0);
      next_id++;
      u_master.push_address(request);
      cycles(2);
      read_plain(burst, 7);
      wait_reads(reads_before + 1, 300, "read while an AW waits for its W");
      data = fresh_data(burst);
      for (int j = 0; j < 2; j++) begin
        beat.data = data[256*j +: 256];
        beat.strb = '1;
        beat.last = (j == 1);
        u_master.push_beat(beat);
      end
      last_written[burst] = data;
      wait_writes(writes_before + 1, 300, "write whose W followed the read");
    end

    // WRAP from either half, served from the buffer and from DRAM
    for (int i = 0; i < 4; i++) begin
      burst = random_burst();
      other = random_burst();
      writes_before = u_scoreboard.writes_completed;
      send_write(burst, fresh_data(burst), '1, next_id, 1'b1, i % 2);
      send_write(other, fresh_data(other), dmc_line::random_strobe(), next_id + 1, 1'b1, i / 2);
      next_id += 2;
      wait_writes(writes_before + 2, 100, "WRAP writes");
      forwarded_read(burst, 15, 1'b1, i / 2, "WRAP read from the buffer");
      forwarded_read(burst, 0, 1'b0, 1'b0, "INCR read of a WRAP write");
      send_read(other, next_id, 9, 1'b1, i % 2);
      next_id++;
      wait_quiet(300, "WRAP read of a partial entry");
    end

    // Back-to-back merges and three entries of one burst, in every slot
    flush_and_check("before the slot sweeps");
    merge_sweep();
    three_entry_sweep();

    // Drains beside a stream of forwards
    for (int bank = 0; bank < 4; bank++)
      drain_beside_forwards(bank);
    flush_and_check("forward");

    // Forwards pending in every entry
    for (int round = 0; round < 8; round++)
      pending_round(round / 2, 16 * (round % 2));

    // The same bursts from DRAM
    foreach (last_written[b]) begin
      send_read(b, next_id, 8, next_id % 3 == 0, next_id % 2);
      next_id = (next_id + 1) % 1024;
    end
    wait_quiet(2000, "reads from DRAM");

    // Idle R beside writes in the same bank
    for (int bank = 0; bank < 4; bank++)
      idle_r_beside_writes(bank);

    run_forward_limit();
    run_entry_limits();
    run_drain_rate();
  endtask

  // ==========================================================================
  // Run: full bank and full buffer
  // ==========================================================================
  task automatic run_full();
    bit [27:0]   bursts [$];
    logic [31:0] value;
    int          count;
    int          writes_before;
    int          be_writes_before;

    watchdog_cycles = 20000;
    ideal_back_end();
    quiet_master();

    for (int hash = 0; hash < 4; hash++) begin
      reg_write(REG_HASH, 32'(hash));
      reg_write(REG_WATERMARK, watermark(200, 0));
      reg_write(REG_EVENTS, MASK_EVENTS);
      bursts = bank_bursts(40, hash, 2'(hash));

      // One short of a full bank: nothing drains
      writes_before    = u_scoreboard.writes_completed;
      be_writes_before = u_scoreboard.be_writes;
      for (int i = 0; i < 31; i++)
        write_fresh(bursts[i], '1);
      wait_writes(writes_before + 31, 400, "bank filling");
      cycles(40);
      check(u_scoreboard.be_writes == be_writes_before,
            $sformatf("hash %0d: drain before the bank was full", hash));
      occupancy(count);
      check(count == 31, $sformatf("hash %0d: occupancy %0d with 31 entries", hash, count));

      // The 32nd entry fills the bank and forces a batch
      u_backend.cmd_hold = 1'b1;
      u_backend.wd_hold  = 1'b1;
      start_log();
      write_fresh(bursts[31], '1);
      wait_writes(writes_before + 32, 100, "last entry of the bank");

      // Further writes to the full bank wait with AWREADY low
      for (int i = 32; i < 40; i++)
        write_fresh(bursts[i], '1);
      cycles(150);
      check(u_scoreboard.writes_completed - writes_before <= 34,
            $sformatf("hash %0d: %0d writes accepted into a bank of 32 with the back end stopped",
                      hash, u_scoreboard.writes_completed - writes_before));
      check(!s_axi_awready && s_axi_awvalid, $sformatf("hash %0d: AWREADY high with the bank full",
                                                       hash));
      reg_read(REG_STATUS, value);
      check(value[9], $sformatf("hash %0d: STATUS %08h shows no forced batch", hash, value));
      expect_register(REG_EVENTS, BANK_FULL, BANK_FULL, "bank full event");
      u_backend.cmd_hold = 1'b0;
      u_backend.wd_hold  = 1'b0;
      wait_quiet(2000, "full bank");
      check(log_count(1'b1) > 0 && command_log[0].addr == bursts[0],
            $sformatf("hash %0d: first forced drain is %07h, oldest entry is %07h", hash,
                      log_count(1'b1) > 0 ? command_log[0].addr : 28'h0, bursts[0]));
      flush_and_check($sformatf("full bank, hash %0d", hash));
    end

    // Full buffer: 32 entries in every bank, filled in turn
    reg_write(REG_HASH, 32'h1);
    reg_write(REG_WATERMARK, watermark(200, 0));
    begin
      bit [27:0] bank_lists [4][$];
      for (int bank = 0; bank < 4; bank++)
        bank_lists[bank] = bank_bursts(34, bank, 2'd1);
      writes_before    = u_scoreboard.writes_completed;
      be_writes_before = u_scoreboard.be_writes;
      for (int i = 0; i < 31; i++)
        for (int bank = 0; bank < 4; bank++)
          write_fresh(bank_lists[bank][i], '1);
      wait_writes(writes_before + 124, 1000, "buffer filling");
      cycles(40);
      check(u_scoreboard.be_writes == be_writes_before, "drain before any bank was full");
      occupancy(count);
      check(count == 124, $sformatf("occupancy %0d with 124 entries", count));

      u_backend.cmd_hold = 1'b1;
      u_backend.wd_hold  = 1'b1;
      for (int bank = 0; bank < 4; bank++)
        write_fresh(bank_lists[bank][31], '1);
      wait_writes(writes_before + 128, 200, "last entries of the buffer");
      occupancy(count);
      check(count >= 126 && count <= 128, $sformatf("occupancy %0d with a full buffer", count));
      for (int i = 32; i < 34; i++)
        for (int bank = 0; bank < 4; bank++)
          write_fresh(bank_lists[bank][i], '1);
      cycles(150);
      check(u_scoreboard.writes_completed - writes_before <= 130,
            $sformatf("%0d writes accepted into a full buffer with the back end stopped",
                      u_scoreboard.writes_completed - writes_before));
      u_backend.cmd_hold = 1'b0;
      u_backend.wd_hold  = 1'b0;
      wait_quiet(3000, "full buffer");
    end
    flush_and_check("full buffer");
  endtask

  // ==========================================================================
  // Run: urgent pause
  // ==========================================================================
  // The back end holds its commands until the running batch has filled the
  // command port, so display reads sent afterwards cannot issue and wait in
  // their queue.
  task automatic hold_batch_start(string what);
    int writes_before;
    int waited;
    writes_before = u_scoreboard.writes_completed;
    u_backend.cmd_hold = 1'b1;
    start_log();
    for (int i = 0; i < 32; i++)
      write_fresh(random_burst(), '1);
    wait_writes(writes_before + 32, 400, {what, ": batch writes"});
    waited = 0;
    while (!(be_cmd_valid && be_cmd_write) && waited < 200) begin
      cycles(1);
      waited++;
    end
    check(be_cmd_valid && be_cmd_write, {what, ": no drain offered with the batch running"});
    cycles(20);
    expect_register(REG_STATUS, 32'h100, 32'h700, {what, ": batch before the display reads"});
  endtask

  task automatic display_reads(int reads, int wait_cycles);
    int reads_before;
    reads_before = u_scoreboard.reads_accepted;
    for (int i = 0; i < reads; i++)
      read_plain(random_burst(), 15);
    wait (u_scoreboard.reads_accepted >= reads_before + reads);
    cycles(wait_cycles);
  endtask

  // Position of the first read command in the log, -1 without one
  function automatic int first_read_command();
    foreach (command_log[i])
      if (!command_log[i].write)
        return i;
    return -1;
  endfunction

  task automatic batch_with_display_reads(int reads, output bit paused_seen);
    logic [31:0] value;
    int          drains_before;
    drains_before = u_scoreboard.be_writes;
    hold_batch_start("display reads");
    display_reads(reads, 30);
    reg_read(REG_STATUS, value);
    paused_seen = value[10];

    // Back end takes a quarter of the commands
    u_backend.cmd_ready_percent = 25;
    u_backend.cmd_hold          = 1'b0;
    for (int poll = 0; poll < 4; poll++) begin
      reg_read(REG_STATUS, value);
      paused_seen |= value[10];
    end
    wait_quiet(3000, "batch with display reads");
    wait_drains(drains_before + 32, 3000, "batch with display reads");
    u_backend.cmd_ready_percent = 100;
  endtask

  task automatic pause_by_age(int age);
    int read_position;
    hold_batch_start("pause by age");
    display_reads(1, age + 24);
    expect_register(REG_STATUS, 32'h500, 32'h700, "pause by age: batch paused");
    u_backend.cmd_hold = 1'b0;
    wait_quiet(3000, "pause by age");

    // Only drains chosen before the pause may go ahead of the read
    read_position = first_read_command();
    check(read_position >= 0 && read_position <= BATCH_OVERRUN,
          $sformatf("pause by age: display read is command %0d after the release", read_position));
    expect_register(REG_EVENTS, URGENT_PAUSE, URGENT_PAUSE, "urgent pause event by age");
  endtask

  task automatic run_urgent();
    bit          paused_seen;
    int          before_last_drain;
    int          last_drain;
    int          reads_before;
    bit [27:0]   bursts [$];

    watchdog_cycles = 16000;
    ideal_back_end();
    quiet_master();

    // Pause by count
    reg_write(REG_URGENT, 32'hFFFF_0002);
    reg_write(REG_WATERMARK, watermark(32, 0));
    reg_write(REG_EVENTS, MASK_EVENTS);
    batch_with_display_reads(8, paused_seen);
    last_drain = -1;
    foreach (command_log[i])
      if (command_log[i].write)
        last_drain = i;
    before_last_drain = 0;
    foreach (command_log[i])
      if (!command_log[i].write && command_log[i].class_code == 2'd0 && i < last_drain)
        before_last_drain++;
    check(before_last_drain >= 5,
          $sformatf("pause by count: only %0d of 8 display reads went before the batch ended",
                    before_last_drain));
    check(paused_seen, "pause by count: STATUS never showed batch_paused");
    expect_register(REG_EVENTS, URGENT_PAUSE, URGENT_PAUSE, "urgent pause event");
    flush_and_check("pause by count");

    // No pause at the largest count and age
    reg_write(REG_URGENT, 32'hFFFF_00FF);
    reg_write(REG_WATERMARK, watermark(32, 0));
    reg_write(REG_EVENTS, MASK_EVENTS);
    batch_with_display_reads(8, paused_seen);
    check(!paused_seen, "no pause expected: STATUS showed batch_paused");
    expect_register(REG_EVENTS, 32'h0, URGENT_PAUSE, "no urgent pause event");
    flush_and_check("no pause");

    // Pause by age
    reg_write(REG_URGENT, 32'h0008_00FF);
    reg_write(REG_WATERMARK, watermark(32, 0));
    reg_write(REG_EVENTS, MASK_EVENTS);
    pause_by_age(8);
    flush_and_check("pause by age");

    // Tiny age with display reads waiting on draining entries
    reg_write(REG_URGENT, 32'h0001_00FF);
    reg_write(REG_WATERMARK, watermark(8, 0));
    u_backend.cmd_hold = 1'b1;
    bursts.delete();
    for (int i = 0; i < 8; i++) begin
      bursts.push_back(random_burst());
      write_fresh(bursts[i], i % 2 ? '1 : 64'h0000_FFFF_FFFF_FFFF);
    end
    wait_writes(u_scoreboard.writes_accepted, 300, "entries for draining reads");
    cycles(10);
    reads_before = u_scoreboard.reads_completed;
    for (int i = 0; i < 4; i++)
      read_plain(bursts[i], 15);
    cycles(30);
    u_backend.cmd_hold = 1'b0;
    wait_reads(reads_before + 4, 400, "display reads on draining entries");
    flush_and_check("tiny urgent age");
  endtask

  // ==========================================================================
  // Run: same-ID order
  // ==========================================================================
  task automatic run_same_id();
    bit [27:0] burst;
    bit [27:0] buffered;
    traffic_t  profile;
    int        reads_before;
    int        writes_before;
    int        be_before;

    watchdog_cycles = 16000;
    ideal_back_end();
    quiet_master();

    // Best effort then display with one ID
    u_backend.read_latency_min = 20;
    u_backend.read_latency_max = 40;
    for (int i = 0; i < 8; i++) begin
      buffered = random_burst();
      write_fresh(buffered, '1);
      send_read(random_burst(), 100 + i, 0, 1'b0, 1'b0);
      send_read(i % 2 ? buffered : random_burst(), 100 + i, 15, i % 3 == 0, 1'b1);
    end
    wait_quiet(1000, "best effort then display");

    // Mixed QoS with few IDs under load
    make_pool(24, 6);
    profile = default_traffic();
    profile.id_count        = 3;
    profile.read_percent    = 60;
    profile.write_percent   = 40;
    profile.fresh_percent   = 30;
    u_backend.read_latency_min = 2;
    u_backend.read_latency_max = 30;
    u_backend.cmd_ready_percent = 70;
    traffic(2500, profile);
    wait_quiet(2000, "mixed QoS");
    flush_and_check("mixed QoS");

    // Two reads of one burst and ID around a drain and a newer entry
    reg_write(REG_STARVE, 32'h0);
    reg_write(REG_WATERMARK, watermark(200, 0));
    ideal_back_end();
    u_master.r_hold = 1'b1;
    // More fillers than tokens: the return tracker and the R buffer fill up
    for (int i = 0; i < 72; i++)
      send_read(random_burst(), 200 + i, 8, 1'b0, 1'b0);
    be_before = -1;
    while (be_before != u_scoreboard.be_reads) begin
      be_before = u_scoreboard.be_reads;
      cycles(50);
    end
    burst = random_burst();
    send_read(burst, 5, 0, 1'b0, 1'b0);
    cycles(10);
    writes_before = u_scoreboard.writes_completed;
    write_fresh(burst, '1);
    wait_writes(writes_before + 1, 200, "first write of the burst");
    send_read(burst, 5, 0, 1'b0, 1'b0);
    cycles(10);
    reg_write(REG_WATERMARK, watermark(1, 0));
    cycles(40);
    write_fresh(burst, '1);
    wait_writes(writes_before + 2, 300, "second write of the burst");
    cycles(100);
    u_master.r_hold = 1'b0;
    wait_quiet(2000, "reads around a newer entry");
    flush_and_check("same_id");
  endtask

  // ==========================================================================
  // Run: back pressure
  // ==========================================================================
  task automatic run_backpressure();
    traffic_t profile;

    watchdog_cycles = 20000;
    u_backend.cmd_ready_percent = 50;
    u_backend.wd_ready_percent  = 50;
    u_backend.read_latency_min  = 10;
    u_backend.read_latency_max  = 60;
    u_backend.rd_gap_percent    = 30;
    u_master.ar_idle_percent    = 20;
    u_master.aw_idle_percent    = 20;
    u_master.w_idle_percent     = 30;
    u_master.r_stall_percent    = 40;
    u_master.b_stall_percent    = 50;
    u_lite.b_stall_percent      = 50;
    u_lite.r_stall_percent      = 50;
    u_lite.w_offset             = 2;
    make_pool(32, 8);
    reg_write(REG_WATERMARK, watermark(24, 8));
    u_lite.w_offset = -1;
    reg_write(REG_URGENT, 32'h0020_0003);
    profile = default_traffic();
    profile.id_count = 8;

    polling = 1'b1;
    traffic(6000, profile);
    polling = 1'b0;
    flush_and_check("backpressure");
  endtask

  // ==========================================================================
  // Run: watermark, threshold and register extremes
  // ==========================================================================
  task automatic starvation_order(int limit, output int position);
    bit [27:0] best_effort;
    position = -1;
    reg_write(REG_STARVE, 32'(limit));
    u_backend.cmd_hold = 1'b1;
    start_log();
    for (int i = 0; i < 6; i++)
      read_plain(random_burst(), 15);
    best_effort = random_burst();
    read_plain(best_effort, 0);
    for (int i = 0; i < 10; i++)
      read_plain(random_burst(), 15);
    cycles(40);
    u_backend.cmd_hold          = 1'b0;
    u_backend.cmd_ready_percent = 25;
    wait_quiet(1000, "starvation order");
    u_backend.cmd_ready_percent = 100;
    position = log_position(1'b0, best_effort);
  endtask

  task automatic event_crossing(int index, int offset, bit clear);
    logic [31:0] value;
    int          ticket;
    if (clear)
      ticket = u_lite.submit_write(REG_EVENTS, 32'(1) << index, 4'hF);
    else
      ticket = u_lite.submit_read(REG_EVENTS);
    if (offset > 0)
      cycles(offset);
    if (index == EVENT_ILLEGAL_READ) begin
      axi_request_t request;
      request       = make_request(random_burst(), 77, 3, 1'b0, 1'b0);
      request.burst = BURST_FIXED;
      u_master.push_read(request);
    end else begin
      axi_request_t request;
      request      = make_request(random_burst(), 78, 0, 1'b0, 1'b0);
      request.size = 3'd4;
      send_raw_write(request);
    end
    if (clear)
      wait (u_lite.writes_finished > ticket);
    else
      wait (u_lite.reads_finished > ticket);
    wait_quiet(200, "event crossing");
    cycles(24);
    reg_read(REG_EVENTS, value);
    if (!clear)
      check(value[index], $sformatf("EVENTS bit %0d lost at offset %0d", index, offset));
    reg_write(REG_EVENTS, 32'(1) << index);
    cycles(4);
    reg_read(REG_EVENTS, value);
  endtask

  task automatic run_extremes();
    logic [31:0] value;
    int          count;
    int          be_writes_before;
    int          position;
    bit [27:0]   bursts [$];

    watchdog_cycles = 30000;
    ideal_back_end();
    quiet_master();

    // Defaults and read-back
    expect_register(REG_WATERMARK, DEFAULT_WATERMARK, '1, "default");
    expect_register(REG_URGENT, DEFAULT_URGENT, '1, "default");
    expect_register(REG_HASH, DEFAULT_HASH, '1, "default");
    expect_register(REG_QOS, DEFAULT_QOS, '1, "default");
    expect_register(REG_STARVE, DEFAULT_STARVE, '1, "default");
    expect_register(REG_STATUS, 32'h0, '1, "idle status");
    expect_register(REG_EVENTS, 32'h0, '1, "default");
    for (int address = 12'h000; address <= 12'h018; address += 4) begin
      reg_write(12'(address), 32'hFFFF_FFFF);
      reg_read(12'(address), value);
    end
    reg_write(REG_EVENTS, 32'h0);
    reg_write(REG_WATERMARK, 32'h1122_3344, 4'b0100);
    expect_register(REG_WATERMARK, 32'h0022_00FF, '1, "byte strobe");
    reg_write(REG_URGENT, 32'h5566_7788, 4'b1001);
    expect_register(REG_URGENT, 32'h55FF_0088, '1, "byte strobes");
    reg_write(REG_QOS, 32'h0000_0A0B, 4'b0010);
    expect_register(REG_QOS, 32'h0000_0A0F, '1, "byte strobe");
    reg_write(REG_WATERMARK, 32'h5566_7788, 4'b0001);
    expect_register(REG_WATERMARK, 32'h0022_0088, '1, "byte strobe");
    reg_write(REG_URGENT, 32'h1234_5678, 4'b0100);
    expect_register(REG_URGENT, 32'h5534_0088, '1, "byte strobe");
    reg_write(REG_QOS, 32'h0000_0C0D, 4'b0001);
    expect_register(REG_QOS, 32'h0000_0A0D, '1, "byte strobe");
    reg_write(REG_STARVE, 32'h0000_1234, 4'b0000);
    expect_register(REG_STARVE, 32'h0000_FFFF, '1, "no strobe");
    reg_write(12'h01C, 32'hDEAD_BEEF);
    reg_write(12'h800, 32'hDEAD_BEEF);
    reg_read(12'h01C, value);
    reg_read(12'h100, value);
    reg_read(12'h800, value);
    reg_read(12'hFFC, value);
    reg_write(REG_WATERMARK, DEFAULT_WATERMARK);
    reg_write(REG_URGENT, DEFAULT_URGENT);
    reg_write(REG_HASH, DEFAULT_HASH);
    reg_write(REG_QOS, DEFAULT_QOS);
    reg_write(REG_STARVE, DEFAULT_STARVE);

    // High watermark 0 drains continuously
    reg_write(REG_WATERMARK, watermark(0, 0));
    for (int i = 0; i < 20; i++)
      write_fresh(random_burst(), '1);
    wait_quiet(400, "high watermark 0");
    wait_occupancy(0, 400, "high watermark 0");
    expect_register(REG_STATUS, 32'h100, 32'h100, "batch active at high watermark 0");

    // High watermark above 128 never starts a batch
    reg_write(REG_WATERMARK, watermark(200, 10));
    be_writes_before = u_scoreboard.be_writes;
    for (int i = 0; i < 100; i++)
      write_fresh(28'h200_0000 + 28'(i), '1);
    wait_quiet(1000, "high watermark 200");
    cycles(40);
    check(u_scoreboard.be_writes == be_writes_before, "high watermark 200: a batch drained");
    occupancy(count);
    check(count == 100, $sformatf("high watermark 200: occupancy %0d with 100 entries", count));
    flush_and_check("high watermark 200");

    // Low watermark at or above the high one
    reg_write(REG_WATERMARK, watermark(40, 100));
    be_writes_before = u_scoreboard.be_writes;
    for (int i = 0; i < 40; i++)
      write_fresh(28'h300_0000 + 28'(i), '1);
    wait_quiet(1000, "low above high");
    cycles(100);
    occupancy(count);
    check(u_scoreboard.be_writes - be_writes_before >= 1 &&
          u_scoreboard.be_writes - be_writes_before <= 1 + BATCH_OVERRUN,
          $sformatf("low above high: %0d drains", u_scoreboard.be_writes - be_writes_before));
    check(count >= 39 - BATCH_OVERRUN && count <= 39,
          $sformatf("low above high: occupancy %0d", count));
    flush_and_check("low above high");

    // Ordinary batch from 48 down to 16
    reg_write(REG_WATERMARK, watermark(48, 16));
    be_writes_before = u_scoreboard.be_writes;
    for (int i = 0; i < 48; i++)
      write_fresh(28'h400_0000 + 28'(i), '1);
    wait_quiet(1000, "batch 48 to 16");
    cycles(100);
    occupancy(count);
    check(count >= 16 - BATCH_OVERRUN && count <= 16,
          $sformatf("batch 48 to 16: occupancy %0d", count));
    check(u_scoreboard.be_writes - be_writes_before == 48 - count,
          $sformatf("batch 48 to 16: %0d drains for occupancy %0d",
                    u_scoreboard.be_writes - be_writes_before, count));
    flush_and_check("batch 48 to 16");

    // Urgent count 0 pauses on one display read, 255 with the largest age never
    reg_write(REG_URGENT, 32'hFFFF_0000);
    reg_write(REG_WATERMARK, watermark(16, 0));
    reg_write(REG_EVENTS, MASK_EVENTS);
    u_backend.cmd_ready_percent = 25;
    be_writes_before = u_scoreboard.be_writes;
    for (int i = 0; i < 16; i++)
      write_fresh(random_burst(), '1);
    wait_drains(be_writes_before + 1, 300, "urgent count 0 batch");
    read_plain(random_burst(), 15);
    wait_quiet(1000, "urgent count 0");
    u_backend.cmd_ready_percent = 100;
    expect_register(REG_EVENTS, URGENT_PAUSE, URGENT_PAUSE, "urgent count 0");
    flush_and_check("urgent count 0");
    reg_write(REG_URGENT, 32'hFFFF_00FF);
    reg_write(REG_WATERMARK, watermark(16, 0));
    reg_write(REG_EVENTS, MASK_EVENTS);
    u_backend.cmd_ready_percent = 25;
    be_writes_before = u_scoreboard.be_writes;
    for (int i = 0; i < 16; i++)
      write_fresh(random_burst(), '1);
    wait_drains(be_writes_before + 1, 300, "urgent count 255 batch");
    for (int i = 0; i < 3; i++)
      read_plain(random_burst(), 15);
    wait_quiet(1000, "urgent count 255");
    u_backend.cmd_ready_percent = 100;
    expect_register(REG_EVENTS, 32'h0, URGENT_PAUSE, "urgent count 255");
    flush_and_check("urgent count 255");
    reg_write(REG_URGENT, 32'h0000_00FF);
    reg_write(REG_WATERMARK, watermark(16, 0));
    reg_write(REG_EVENTS, MASK_EVENTS);
    u_backend.cmd_ready_percent = 25;
    be_writes_before = u_scoreboard.be_writes;
    for (int i = 0; i < 16; i++)
      write_fresh(random_burst(), '1);
    wait_drains(be_writes_before + 1, 300, "urgent age 0 batch");
    read_plain(random_burst(), 15);
    wait_quiet(1000, "urgent age 0");
    u_backend.cmd_ready_percent = 100;
    expect_register(REG_EVENTS, URGENT_PAUSE, URGENT_PAUSE, "urgent age 0");
    flush_and_check("urgent age 0");
    reg_write(REG_URGENT, DEFAULT_URGENT);
    reg_write(REG_WATERMARK, DEFAULT_WATERMARK);

    // Starvation limit 0 disables, 1 grants almost at once
    reg_write(REG_EVENTS, STARVED_GRANT);
    starvation_order(0, position);
    check(position == 16, $sformatf("starvation limit 0: best-effort read issued %0d of 17",
                                    position));
    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, "starved grant at starvation limit 0");
    starvation_order(1, position);
    check(position >= 0 && position <= 6,
          $sformatf("starvation limit 1: best-effort read issued %0d of 17", position));
    expect_register(REG_EVENTS, STARVED_GRANT, STARVED_GRANT,
                    "starved grant at starvation limit 1");
    reg_write(REG_STARVE, DEFAULT_STARVE);

    // QoS thresholds at 0 and 15
    for (int setting = 0; setting < 4; setting++) begin
      logic [31:0] thresholds;
      thresholds = setting == 0 ? 32'h0000_0000 :
                   setting == 1 ? 32'h0000_0F0F :
                   setting == 2 ? 32'h0000_000F : 32'h0000_0F00;
      reg_write(REG_QOS, thresholds);
      start_log();
      for (int qos = 0; qos < 16; qos++)
        read_plain(random_burst(), qos);
      wait_quiet(600, "QoS thresholds");
      check(log_count(1'b0) == 16, $sformatf("QoS thresholds %08h: %0d read commands", thresholds,
                                             log_count(1'b0)));
    end
    reg_write(REG_QOS, DEFAULT_QOS);

    // Core events against EVENTS reads and clears
    for (int offset = 0; offset < 10; offset++) begin
      event_crossing(EVENT_ILLEGAL_READ, offset, 1'b0);
      event_crossing(EVENT_ILLEGAL_WRITE, offset, 1'b1);
      event_crossing(EVENT_ILLEGAL_READ, offset, 1'b1);
    end
    flush_and_check("extremes");
    run_starved_grant();
    run_forced_end();
  endtask

  // ==========================================================================
  // Run: illegal bursts
  // ==========================================================================
  task automatic run_illegal();
    axi_request_t requests [$];
    axi_request_t request;
    bit [27:0]    burst;

    watchdog_cycles = 12000;
    ideal_back_end();
    quiet_master();

    // One request of every kind
    burst = random_burst();
    request = make_request(burst, 7, 5, 1'b0, 1'b0);
    request.burst = BURST_FIXED;         requests.push_back(request);
    request = make_request(burst, 7, 5, 1'b0, 1'b0);
    request.burst = BURST_RESERVED;      requests.push_back(request);
    for (int size = 0; size < 8; size++) begin
      if (size == 5)
        continue;
      request = make_request(burst, 7, 5, 1'b0, 1'b0);
      request.size = 3'(size);
      requests.push_back(request);
    end
    for (int length = 0; length < 6; length++) begin
      request = make_request(burst, 7, 5, length % 2 == 1, 1'b0);
      request.len = length == 0 ? 8'd0 : length == 1 ? 8'd3 : length == 2 ? 8'd2 :
                    length == 3 ? 8'd7 : length == 4 ? 8'd15 : 8'd255;
      requests.push_back(request);
    end
    request = make_request(burst, 7, 5, 1'b0, 1'b0);
    request.addr[5:0] = 6'h20;           requests.push_back(request);
    request = make_request(burst, 7, 5, 1'b0, 1'b0);
    request.addr[5:0] = 6'h04;           requests.push_back(request);
    request = make_request(burst, 7, 5, 1'b1, 1'b0);
    request.addr[5:0] = 6'h10;           requests.push_back(request);
    request = make_request(burst, 7, 5, 1'b1, 1'b0);
    request.addr[5:0] = 6'h28;           requests.push_back(request);

    // Reads, each between legal reads of the same ID
    u_master.r_stall_percent = 30;
    write_fresh(burst, '1);
    foreach (requests[i]) begin
      send_read(random_burst(), 7, 12, 1'b0, 1'b0);
      u_master.push_read(requests[i]);
      send_read(burst, 7, 0, 1'b1, 1'b1);
    end
    wait_quiet(3000, "illegal reads");

    // Writes, between legal writes, then reads of the bursts they named
    u_master.b_stall_percent = 30;
    foreach (requests[i]) begin
      axi_request_t write_request;
      write_request    = requests[i];
      write_request.id = 10'(i);
      write_fresh(random_burst(), '1);
      send_raw_write(write_request);
    end
    wait_quiet(3000, "illegal writes");
    read_plain(burst, 3);
    send_read(burst, 9, 3, 1'b1, 1'b1);
    wait_quiet(300, "reads after illegal writes");
    check(u_scoreboard.illegal_reads == requests.size() &&
          u_scoreboard.illegal_writes == requests.size(),
          $sformatf("%0d illegal reads and %0d illegal writes seen", u_scoreboard.illegal_reads,
                    u_scoreboard.illegal_writes));
    expect_register(REG_EVENTS, 32'h3, 32'h3, "illegal burst events");
    reg_write(REG_EVENTS, 32'h3);
    expect_register(REG_EVENTS, 32'h0, 32'h3, "illegal burst events cleared");

    // Mixed with legal traffic of the same IDs
    begin
      traffic_t profile;
      make_pool(16, 4);
      profile = default_traffic();
      profile.illegal_percent = 15;
      profile.id_count        = 4;
      traffic(1500, profile);
    end
    flush_and_check("illegal");
  endtask

  // ==========================================================================
  // Run: sequences from the buffer models
  // ==========================================================================
  localparam logic [63:0] UPPER_ONLY = 64'hFFFF_FFFF_0000_0000;
  localparam logic [63:0] LOWER_ONLY = 64'h0000_0000_FFFF_FFFF;

  bit [27:0] model_next_burst;

  // Each sequence starts on a burst that nothing has touched
  function automatic bit [27:0] model_burst();
    bit [27:0] burst;
    burst            = model_next_burst;
    model_next_burst = model_next_burst + 28'h10;
    return burst;
  endfunction

  function automatic void write_id(bit [27:0] burst, logic [63:0] strobe, int id);
    send_write(burst, fresh_data(burst), strobe, id, 1'b0, 1'b0);
  endfunction

  function automatic void read_id(bit [27:0] burst, int id);
    send_read(burst, id, 0, 1'b0, 1'b0);
  endfunction

  task automatic write_and_wait(bit [27:0] burst, logic [63:0] strobe, int id, string what);
    int writes_before;
    writes_before = u_scoreboard.writes_completed;
    write_id(burst, strobe, id);
    wait_writes(writes_before + 1, 300, what);
  endtask

  task automatic read_and_wait(bit [27:0] burst, int id, string what);
    int reads_before;
    reads_before = u_scoreboard.reads_completed;
    read_id(burst, id);
    wait_reads(reads_before + 1, 300, what);
  endtask

  // W held back until a read of the burst returns
  task automatic model_held_w();
    bit [27:0]    burst;
    axi_request_t request;
    int           writes_before;

    burst = model_burst();
    write_and_wait(burst, UPPER_ONLY, 1, "held W: first write");
    start_log();
    request = make_request(burst, 2, 0, 1'b0, 1'b0);
    u_master.push_address(request);
    cycles(4);
    read_and_wait(burst, 3, "held W: read while a W is held");
    check(log_count_burst(1'b1, burst) == 1 && log_last(1'b0, burst) > log_last(1'b1, burst),
          "held W: read command not behind the drain of the partial entry");
    writes_before = u_scoreboard.writes_completed;
    send_beats(request, fresh_data(burst), UPPER_ONLY);
    wait_writes(writes_before + 1, 300, "held W: held write");
    read_and_wait(burst, 3, "held W: read after the held write");
  endtask

  // A write that starts k cycles after a read has closed the entry
  task automatic model_merge_after_drain(int k);
    bit [27:0] burst;
    int        reads_before;

    burst = model_burst();
    write_and_wait(burst, UPPER_ONLY, 1, "merge after drain: first write");
    u_backend.cmd_hold = 1'b1;
    reads_before = u_scoreboard.reads_accepted;
    read_id(burst, 2);
    wait (u_scoreboard.reads_accepted > reads_before);
    cycles(k);
    write_and_wait(burst, UPPER_ONLY, 1, "merge after drain: second write");
    u_backend.cmd_hold = 1'b0;
    wait_quiet(300, "merge after drain");
    read_and_wait(burst, 2, "merge after drain: last read");
  endtask

  // A read decided by the youngest of two entries, drains oldest first
  task automatic model_youngest_match();
    bit [27:0] burst;
    int        reads_before;

    burst = model_burst();
    start_log();
    u_backend.cmd_hold = 1'b1;
    reads_before = u_scoreboard.reads_completed;
    write_and_wait(burst, UPPER_ONLY, 1, "youngest match: first write");
    read_id(burst, 4);
    cycles(10);
    write_and_wait(burst, UPPER_ONLY, 1, "youngest match: second write");
    read_id(burst, 5);
    cycles(10);
    u_backend.cmd_hold = 1'b0;
    wait_reads(reads_before + 2, 300, "youngest match");
    check(log_count_burst(1'b1, burst) == 2 && log_last(1'b0, burst) > log_last(1'b1, burst),
          $sformatf("youngest match: %0d drains, last read command at %0d, last drain at %0d",
                    log_count_burst(1'b1, burst), log_last(1'b0, burst), log_last(1'b1, burst)));
    read_and_wait(burst, 6, "youngest match: later read");
  endtask

  // A forward waits behind misses of its ID while the bank's entries cycle
  task automatic model_forward_reuse();
    bit [27:0]   burst;
    burst_list_t others;

    reg_write(REG_HASH, 32'h0);
    burst = model_burst();
    write_and_wait(burst, '1, 1, "forward reuse: write");
    u_backend.cmd_hold = 1'b1;
    for (int i = 0; i < 3; i++)
      read_id(random_burst(), 6);
    read_id(burst, 6);
    cycles(20);
    reg_write(REG_WATERMARK, watermark(0, 0));
    u_backend.cmd_hold = 1'b0;
    others = bank_bursts(40, bank_of(burst, 2'd0), 2'd0);
    foreach (others[i])
      write_fresh(others[i], '1);
    wait_quiet(2000, "forward reuse");
    reg_write(REG_WATERMARK, watermark(200, 0));
    reg_write(REG_HASH, DEFAULT_HASH);
  endtask

  // A forward from a younger entry waits behind a read of the older one
  task automatic model_older_forwards();
    bit [27:0] burst;

    burst = model_burst();
    reg_write(REG_WATERMARK, watermark(0, 0));
    u_backend.cmd_hold = 1'b1;
    write_and_wait(burst, UPPER_ONLY, 1, "older forwards: first write");
    read_id(burst, 7);
    cycles(10);
    write_and_wait(burst, '1, 1, "older forwards: second write");
    read_id(burst, 7);
    cycles(10);
    write_and_wait(burst, LOWER_ONLY, 1, "older forwards: third write");
    u_backend.cmd_hold = 1'b0;
    wait_quiet(500, "older forwards");
    reg_write(REG_WATERMARK, watermark(200, 0));
  endtask

  // Two forwards of one ID with a merge k cycles after the first
  task automatic model_forward_order(int k);
    bit [27:0] burst;

    burst = model_burst();
    write_and_wait(burst, '1, 1, "forward order: write");
    read_id(burst, 8);
    read_id(burst, 8);
    cycles(k);
    write_id(burst, UPPER_ONLY, 1);
    wait_quiet(300, "forward order");
  endtask

  // Two misses of one ID and a later write while the back end holds returns
  task automatic model_read_write_order();
    bit [27:0] burst;

    burst = model_burst();
    reg_write(REG_WATERMARK, watermark(0, 0));
    u_backend.read_hold = 1'b1;
    read_id(burst, 9);
    read_id(burst, 9);
    write_id(burst, '1, 1);
    cycles(20);
    u_backend.read_hold = 1'b0;
    wait_quiet(300, "read and later write");
    reg_write(REG_WATERMARK, watermark(200, 0));
  endtask

  // A read right after the B of the first of two back-to-back writes
  task automatic model_filling_commit();
    bit [27:0] burst;
    int        writes_before;
    int        waited;

    burst = model_burst();
    writes_before = u_scoreboard.writes_completed;
    write_id(burst, LOWER_ONLY, 1);
    write_id(burst, UPPER_ONLY, 2);
    waited = 0;
    while (u_scoreboard.writes_completed == writes_before && waited < 100) begin
      cycles(1);
      waited++;
    end
    read_id(burst, 10);
    wait_quiet(300, "filling entry");
  endtask

  // The held drain command is taken j cycles after the AR of a second read
  task automatic model_lost_wakeup(int j);
    bit [27:0] burst;
    int        reads_before;

    burst = model_burst();
    u_backend.cmd_hold = 1'b1;
    write_and_wait(burst, UPPER_ONLY, 1, "drain taken at lookup: write");
    read_id(burst, 11);
    cycles(10);
    reads_before = u_scoreboard.reads_accepted;
    read_id(burst, 12);
    if (j >= 0) begin
      wait (u_scoreboard.reads_accepted > reads_before);
      cycles(j);
    end
    u_backend.cmd_hold = 1'b0;
    wait_quiet(300, "drain taken at lookup");
  endtask

  // A read waiting on a drain keeps a later forward of its ID behind it
  task automatic model_same_id_link();
    bit [27:0] burst;
    bit [27:0] other;

    burst = model_burst();
    other = model_burst();
    u_backend.cmd_hold = 1'b1;
    write_and_wait(burst, UPPER_ONLY, 1, "same-ID link: partial write");
    read_id(burst, 13);
    cycles(10);
    write_and_wait(other, '1, 1, "same-ID link: full write");
    read_id(other, 13);
    cycles(20);
    u_backend.cmd_hold = 1'b0;
    wait_quiet(300, "same-ID link");
  endtask

  // A forward and a merge into the same rows, the AR k cycles after the AW
  task automatic model_row_collision(int k);
    bit [27:0] burst;

    burst = model_burst();
    write_and_wait(burst, '1, 1, "row collision: write");
    write_id(burst, LOWER_ONLY, 1);
    cycles(k);
    read_id(burst, 14);
    wait_quiet(300, "row collision");
  endtask

  task automatic run_model();
    watchdog_cycles = 12000;
    ideal_back_end();
    quiet_master();
    model_next_burst = 28'h40;
    reg_write(REG_WATERMARK, watermark(200, 0));

    model_held_w();
    for (int k = 0; k <= 8; k++)
      model_merge_after_drain(k);
    model_youngest_match();
    model_forward_reuse();
    model_older_forwards();
    for (int k = 0; k <= 6; k++)
      model_forward_order(k);
    model_read_write_order();
    model_filling_commit();
    for (int j = -1; j <= 4; j++)
      model_lost_wakeup(j);
    model_same_id_link();
    for (int k = 0; k <= 6; k++)
      model_row_collision(k);
    flush_and_check("model");
  endtask

  // ==========================================================================
  // Run: starved grants
  // ==========================================================================
  localparam int STARVE_TEST_LIMIT = 24;

  bit          display_stream;
  bit          cpu_stream;
  int          cpu_reads_open;
  bit          csr_edge_next;
  longint      monitor_edge;
  bit          lite_aw_seen;
  bit          lite_w_seen;
  logic [11:0] lite_aw_address;
  logic [31:0] lite_w_value;
  longint      events_clear_edge;
  longint      lower_set_edge;
  int          lower_commands;
  longint      waiting_display_edge;
  longint      last_register_edge;
  bit          tracking;
  logic [27:0] tracked_burst;
  longint      tracked_ar_edge;
  longint      tracked_command_edge;
  longint      tracked_oldest [2];
  longint      cpu_command_edge;
  bit          csr_pin_high;
  longint      csr_low_edge;
  longint      csr_high_edge;

  typedef struct {
    logic [9:0]  id;
    logic [27:0] burst;
    logic [1:0]  class_code;
    bit          issued;
    longint      accepted_edge;
  } open_read_t;

  open_read_t open_reads [$];

  // Display or CPU reads that keep their queue full. With both streams on,
  // two CPU reads are kept open and display reads fill the rest.
  initial begin
    forever begin
      @(negedge core_clk);
      csr_edge_next = !csr_clk;
      if (bench_rst_n && u_master.ar_queue.size() < 2) begin
        if (display_stream && cpu_stream && cpu_reads_open < 2) begin
          read_plain(random_burst(), 8);
          cpu_reads_open++;
        end else if (display_stream)
          read_plain(random_burst(), 15);
        else if (cpu_stream)
          read_plain(random_burst(), 8);
      end
    end
  end

  // Edges of EVENTS clears and of lower-class grants
  // Read commands leave in grant order, so a display read with no command yet
  // when a lower-class command is taken was still queued at that grant. A read
  // command is registered at the end of its grant cycle and, with the back end
  // always ready, is taken in the cycle after. Its event is due at the first
  // register edge after the grant cycle ends.
  always @(posedge core_clk) begin
    monitor_edge++;
    if (csr_edge_next)
      last_register_edge = monitor_edge;

    // AR handshake and first offer of one read's command, also in a reset
    if (tracking && tracked_ar_edge < 0 && s_axi_arvalid && s_axi_arready &&
        s_axi_araddr[33:6] == tracked_burst)
      tracked_ar_edge = monitor_edge;
    if (tracking && tracked_command_edge < 0 && be_cmd_valid && !be_cmd_write &&
        be_cmd_addr == tracked_burst) begin
      tracked_command_edge = monitor_edge;
      tracked_oldest       = '{-1, -1};
      foreach (open_reads[i])
        if (open_reads[i].class_code < 2 && !open_reads[i].issued &&
            tracked_oldest[open_reads[i].class_code] < 0)
          tracked_oldest[open_reads[i].class_code] = open_reads[i].accepted_edge;
    end

    // Edge 1 of each assertion and release of the register reset
    if (csr_edge_next) begin
      if (!csr_rst_n && csr_pin_high)
        csr_low_edge = monitor_edge;
      if (csr_rst_n && !csr_pin_high)
        csr_high_edge = monitor_edge;
      csr_pin_high = csr_rst_n;
    end

    if (!csr_rst_n) begin
      lite_aw_seen = 1'b0;
      lite_w_seen  = 1'b0;
    end else if (csr_edge_next) begin
      if (s_axil_awvalid && s_axil_awready) begin
        lite_aw_seen    = 1'b1;
        lite_aw_address = s_axil_awaddr;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        lite_w_seen  = 1'b1;
        lite_w_value = s_axil_wdata & {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}},
                                       {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};
      end
      if (lite_aw_seen && lite_w_seen) begin
        if (lite_aw_address[11:2] == REG_EVENTS[11:2] && lite_w_value[EVENT_STARVED_GRANT])
          events_clear_edge = monitor_edge;
        lite_aw_seen = 1'b0;
        lite_w_seen  = 1'b0;
      end
    end

    // Open reads
    // Earlier steps of a run change the QoS thresholds and serve some reads
    // without a command, so a read is matched to its command by burst and
    // closed by the last R beat of its ID rather than counted.
    if (!core_rst_n)
      open_reads.delete();
    if (core_rst_n && s_axi_arvalid && s_axi_arready)
      open_reads.push_back('{id: s_axi_arid, burst: s_axi_araddr[33:6],
                             class_code: class_of(s_axi_arqos, DEFAULT_QOS), issued: 1'b0,
                             accepted_edge: monitor_edge});
    if (core_rst_n && be_cmd_valid && be_cmd_ready && !be_cmd_write) begin
      if (be_cmd_class == 2'd1) begin
        cpu_command_edge = monitor_edge;
        if (cpu_reads_open > 0)
          cpu_reads_open--;
      end
      if (be_cmd_class != 2'd0) begin
        lower_commands++;
        waiting_display_edge = monitor_edge;
        foreach (open_reads[i])
          if (open_reads[i].class_code == 2'd0 && !open_reads[i].issued) begin
            waiting_display_edge = open_reads[i].accepted_edge;
            break;
          end
        lower_set_edge = csr_edge_next ? monitor_edge : monitor_edge + 1;
      end
      foreach (open_reads[i])
        if (!open_reads[i].issued && open_reads[i].burst == be_cmd_addr) begin
          open_reads[i].issued = 1'b1;
          break;
        end
    end
    if (core_rst_n && s_axi_rvalid && s_axi_rready && s_axi_rlast)
      foreach (open_reads[i])
        if (open_reads[i].id == s_axi_rid) begin
          open_reads.delete(i);
          break;
        end
  end

  // One best-effort read against the display stream, with an EVENTS clear
  // sent a chosen number of cycles after it (none if negative). The result
  // is the clear edge minus the edge that the event is due at.
  task automatic starved_round(int clear_after, string what, output longint distance);
    logic [31:0] value;
    int          commands_before;
    longint      sent_edge;
    bit          expected;

    distance = 0;
    reg_write(REG_EVENTS, STARVED_GRANT);
    cycles(6);
    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, {what, ": set by display grants"});

    commands_before = lower_commands;
    sent_edge       = monitor_edge;
    read_plain(random_burst(), 0);
    if (clear_after >= 0) begin
      cycles(clear_after);
      reg_write(REG_EVENTS, STARVED_GRANT);
    end
    while (lower_commands == commands_before && monitor_edge < sent_edge + 600)
      cycles(1);
    check(lower_commands == commands_before + 1,
          $sformatf("%s: %0d best-effort read commands", what, lower_commands - commands_before));

    // A display read accepted before the best-effort one was still waiting
    check(waiting_display_edge + 8 <= lower_set_edge,
          $sformatf("%s: no display read accepted 8 cycles before the best-effort grant waits",
                    what));
    if (clear_after < 0 || events_clear_edge <= lower_set_edge)
      u_scoreboard.model.event_begin(EVENT_STARVED_GRANT, u_scoreboard.cycle);
    u_scoreboard.model.event_end(EVENT_STARVED_GRANT, u_scoreboard.cycle);

    cycles(20);
    reg_read(REG_EVENTS, value);
    if (clear_after < 0) begin
      distance = lower_set_edge - sent_edge;
      check(value[EVENT_STARVED_GRANT],
            $sformatf("%s: EVENTS %08h misses the starved grant due at edge %0d", what, value,
                      lower_set_edge));
    end else begin
      distance = events_clear_edge - lower_set_edge;
      expected = events_clear_edge <= lower_set_edge;
      check(value[EVENT_STARVED_GRANT] == expected,
            $sformatf("%s: EVENTS %08h with the clear at edge %0d and the grant due at edge %0d",
                      what, value, events_clear_edge, lower_set_edge));
    end
  endtask

  // Best-effort and CPU reads held at the back end for longer than the
  // starvation limit, with display reads of the best-effort ID behind them
  task automatic held_lower_reads(int best_effort, int linked_display, int cpu, string what,
                                  bit expected);
    cycles(10);
    reg_write(REG_EVENTS, STARVED_GRANT);
    u_backend.cmd_hold = 1'b1;
    for (int i = 0; i < 4; i++)
      read_plain(random_burst(), 0);
    cycles(12);
    for (int i = 0; i < best_effort; i++)
      send_read(random_burst(), 900 + i, 0, 1'b0, 1'b0);
    for (int i = 0; i < linked_display; i++)
      send_read(random_burst(), 900 + i, 15, 1'b0, 1'b0);
    for (int i = 0; i < cpu; i++)
      send_read(random_burst(), 910 + i, 8, 1'b0, 1'b0);
    cycles(3 * STARVE_TEST_LIMIT);
    u_backend.cmd_hold = 1'b0;
    wait_quiet(600, what);
    cycles(10);
    expect_register(REG_EVENTS, expected ? STARVED_GRANT : 32'h0, STARVED_GRANT, what);
  endtask

  // Display, CPU and best-effort reads held at the back end and released at
  // starvation limit 1. The lower classes are queued first, so that both are
  // starved when the display reads arrive.
  task automatic limit_one_round(int display, int cpu, int best_effort, string what);
    localparam int FILLERS = 4;
    int     remaining [3];
    int     previous;
    int     early;
    int     repeated;
    longint released;
    longint first_starved;
    longint last_starved;
    string  order;

    reg_write(REG_STARVE, 32'h1);
    cycles(10);
    reg_write(REG_EVENTS, STARVED_GRANT);
    start_log();

    // Best-effort fillers take the held command port
    u_backend.cmd_hold = 1'b1;
    for (int i = 0; i < FILLERS; i++)
      read_plain(random_burst(), 0);
    cycles(12);

    // Queued reads, all eligible at the release
    for (int i = 0; i < cpu; i++)
      read_plain(random_burst(), 8);
    for (int i = 0; i < best_effort; i++)
      read_plain(random_burst(), 0);
    cycles(8);
    for (int i = 0; i < display; i++)
      read_plain(random_burst(), 15);
    cycles(display + 16);
    check(u_master.ar_queue.size() == 0 && !s_axi_arvalid,
          $sformatf("%s: reads still waiting at AR at the release", what));
    released = core_cycle;
    u_backend.cmd_hold = 1'b0;
    wait_quiet(600, what);

    // Read commands in grant order, the fillers counted as best-effort reads
    remaining     = '{display, cpu, best_effort + FILLERS};
    previous      = -1;
    early         = 0;
    repeated      = 0;
    first_starved = -1;
    last_starved  = -1;
    order         = "";
    foreach (command_log[i]) begin
      int class_code;
      bit one_lower;
      if (command_log[i].write)
        continue;
      class_code = int'(command_log[i].class_code);
      order      = {order, $sformatf("%0d", class_code)};
      one_lower  = remaining[0] > 0 && (remaining[1] > 0) != (remaining[2] > 0);
      early     += class_code == 0 && remaining[1] > 0 && remaining[2] > 0;
      repeated  += one_lower && class_code == previous;
      if (class_code != 0 && remaining[0] > 0 && command_log[i].cycle > released) begin
        if (first_starved < 0)
          first_starved = command_log[i].cycle;
        last_starved = command_log[i].cycle;
      end
      remaining[class_code]--;
      previous = class_code;
    end
    note($sformatf("%s: read command classes %s", what, order));
    check(remaining[0] == 0 && remaining[1] == 0 && remaining[2] == 0,
          $sformatf("%s: %0d display, %0d CPU and %0d best-effort reads without a command", what,
                    remaining[0], remaining[1], remaining[2]));
    check(early == 0, $sformatf("%s: %0d display commands while both lower classes had reads (%s)",
                                what, early, order));
    check(repeated == 0,
          $sformatf("%s: %0d grants repeat a class while class 0 and one lower class have reads (%s)",
                    what, repeated, order));

    // Every lower-class grant after the release is a starved grant
    check(first_starved > 0, $sformatf("%s: no lower-class grant beside display reads", what));
    u_scoreboard.model.event_begin(EVENT_STARVED_GRANT,
                                   u_scoreboard.cycle - (core_cycle - first_starved));
    u_scoreboard.model.event_end(EVENT_STARVED_GRANT,
                                 u_scoreboard.cycle - (core_cycle - last_starved));
    cycles(20);
    expect_register(REG_EVENTS, STARVED_GRANT, STARVED_GRANT, what);
    reg_write(REG_STARVE, 32'(STARVE_TEST_LIMIT));
  endtask

  function automatic bit register_edge(longint number);
    return ((number - last_register_edge) & 1) == 0;
  endfunction

  task automatic after_edge(longint number, real fraction, string what);
    check(number > monitor_edge, $sformatf("%s: edge %0d already passed at edge %0d", what, number,
                                           monitor_edge));
    wait (monitor_edge >= number);
    #(period_ns * fraction);
  endtask

  // Release a core reset eight or more edges after its edge 1, with the first
  // edge that samples the pin high on a register edge or not
  task automatic release_core(longint first_edge, bit on_register_edge, string what);
    longint release_edge;
    release_edge = (monitor_edge > first_edge + 8 ? monitor_edge : first_edge + 8) + 1;
    if (register_edge(release_edge + 1) != on_register_edge)
      release_edge++;
    after_edge(release_edge, 0.6, what);
    ideal_back_end();
    core_rst_n = 1'b1;
    late_reset = 1'b0;
  endtask

  // A core reset away from any grant, to move the display stream by a cycle
  task automatic restart_core(bit on_register_edge);
    to_phase(0.3);
    core_rst_n = 1'b0;
    release_core(monitor_edge + 1, on_register_edge, "restart");
    cycles(150);
  endtask

  // A best-effort read against the display stream. With grant_edge 0 there is
  // no reset, and the result is the number of edges from the read's AR
  // handshake to the end of its grant cycle. Otherwise a core reset is placed
  // so that the grant cycle that distance predicts ends at edge grant_edge.
  task automatic reset_grant_round(int grant_edge, longint distance, bit release_parity,
                                   output longint measured, output bit register_after);
    string       what;
    longint      grant;
    int          commands_before;
    int          waited;
    bit          expected;
    logic [31:0] value;

    what = grant_edge == 0 ? "grant without reset" :
                             $sformatf("grant at core reset edge %0d", grant_edge);
    reg_write(REG_EVENTS, STARVED_GRANT);
    cycles(6);
    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, {what, ": set by display grants"});

    // Best-effort read
    commands_before      = lower_commands;
    tracked_burst        = random_burst();
    tracked_ar_edge      = -1;
    tracked_command_edge = -1;
    tracking             = 1'b1;
    read_plain(tracked_burst, 0);
    waited = 0;
    while (tracked_ar_edge < 0 && waited < 200) begin
      cycles(1);
      waited++;
    end
    check(tracked_ar_edge >= 0, {what, ": best-effort read not accepted"});

    // Calibration or a reset with edge 1 at grant - grant_edge + 1
    if (grant_edge == 0) begin
      waited = 0;
      while (tracked_command_edge < 0 && waited < 600) begin
        cycles(1);
        waited++;
      end
      grant = tracked_command_edge - 1;
    end else begin
      // The bridge and back end run on to edge 3, so that the tokens and
      // command slots of the reset's first cycles are those of the calibration.
      grant      = tracked_ar_edge + distance;
      late_reset = 1'b1;
      after_edge(grant - grant_edge, 0.3, what);
      core_rst_n = 1'b0;
      release_core(grant - grant_edge + 1, release_parity, what);
      cycles(150);
    end
    tracking       = 1'b0;
    measured       = tracked_command_edge < 0 ? -1 : tracked_command_edge - 1 - tracked_ar_edge;
    register_after = register_edge(grant + 1);
    what = $sformatf("%s, edge %0d %s", what, grant + 1,
                     register_after ? "a register edge" : "no register edge");

    // Command at the port
    if (grant_edge == 0) begin
      check(lower_commands == commands_before + 1 && tracked_command_edge >= 0,
            $sformatf("%s: %0d best-effort read commands", what, lower_commands - commands_before));
      check(waiting_display_edge + 8 <= lower_set_edge,
            $sformatf("%s: no display read accepted 8 cycles before the best-effort grant waits",
                      what));
    end else if (grant_edge <= 2) begin
      check(tracked_command_edge == grant + 1,
            $sformatf("%s: best-effort command at edge %0d, predicted at %0d", what,
                      tracked_command_edge, grant + 1));
    end else begin
      check(tracked_command_edge < 0,
            $sformatf("%s: best-effort command at edge %0d, none expected at the port", what,
                      tracked_command_edge));
    end

    // EVENTS by the edge that ends the grant cycle
    expected = grant_edge <= 2 || (grant_edge == 3 && register_after);
    if (expected) begin
      u_scoreboard.model.event_begin(EVENT_STARVED_GRANT,
                                     u_scoreboard.cycle - (monitor_edge - grant));
      u_scoreboard.model.event_end(EVENT_STARVED_GRANT,
                                   u_scoreboard.cycle - (monitor_edge - grant));
    end
    cycles(20);
    reg_read(REG_EVENTS, value);
    note($sformatf("%s: AR at edge %0d, command at %0d, EVENTS %08h", what, tracked_ar_edge,
                   tracked_command_edge, value));
    check(value[EVENT_STARVED_GRANT] == expected,
          $sformatf("%s: EVENTS %08h, expected bit 4 %0d", what, value, expected));
  endtask

  task automatic grants_at_core_reset();
    longint distance [2];
    bit     phase [2];
    longint measured;
    bit     register_after;
    bit     release_parity;
    bit     seen [2];

    // Calibration in both register phases
    release_parity = 1'b0;
    reset_grant_round(0, 0, release_parity, distance[0], phase[0]);
    for (int attempt = 0; attempt < 4; attempt++) begin
      release_parity = !release_parity;
      restart_core(release_parity);
      reset_grant_round(0, 0, release_parity, distance[1], phase[1]);
      if (phase[1] != phase[0])
        break;
    end
    check(phase[0] != phase[1], "calibration grants in one register phase only");
    check(distance[0] == distance[1] && distance[0] > 0,
          $sformatf("grants %0d and %0d edges after the AR handshake", distance[0], distance[1]));

    // Edges 1 to 5 of a reset, each in both register phases
    for (int grant_edge = 1; grant_edge <= 5; grant_edge++) begin
      seen = '{1'b0, 1'b0};
      for (int attempt = 0; attempt < 4 && !(seen[0] && seen[1]); attempt++) begin
        release_parity = !release_parity;
        reset_grant_round(grant_edge, distance[0], release_parity, measured, register_after);
        seen[register_after] = 1'b1;
      end
      check(seen[0] && seen[1],
            $sformatf("grants at core reset edge %0d in one register phase only", grant_edge));
    end
  endtask

  // A best-effort read whose AR handshake and command the monitor records
  task automatic send_tracked(string what);
    int waited;
    tracked_burst        = random_burst();
    tracked_ar_edge      = -1;
    tracked_command_edge = -1;
    tracking             = 1'b1;
    read_plain(tracked_burst, 0);
    waited = 0;
    while (tracked_ar_edge < 0 && waited < 200) begin
      cycles(1);
      waited++;
    end
    check(tracked_ar_edge >= 0, {what, ": best-effort read not accepted"});
  endtask

  task automatic wait_tracked_command(int limit);
    int waited;
    waited = 0;
    while (tracked_command_edge < 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    tracking = 1'b0;
  endtask

  // First register edge after the grant cycle of the tracked read
  function automatic longint tracked_event_edge();
    return register_edge(tracked_command_edge) ? tracked_command_edge : tracked_command_edge + 1;
  endfunction

  function automatic void report_tracked_grant();
    longint grant;
    grant = tracked_command_edge - 1;
    u_scoreboard.model.event_begin(EVENT_STARVED_GRANT, u_scoreboard.cycle - (monitor_edge - grant));
    u_scoreboard.model.event_end(EVENT_STARVED_GRANT, u_scoreboard.cycle - (monitor_edge - grant));
  endfunction

  // A best-effort read starved beside a CPU stream, with class 0 idle
  task automatic cpu_stream_round();
    string       what;
    logic [31:0] value;
    longint      grant;

    what = "best effort over CPU reads";
    cpu_stream = 1'b1;
    cycles(200);
    reg_write(REG_EVENTS, STARVED_GRANT);
    cycles(6);
    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, {what, ": set by CPU grants"});

    send_tracked(what);
    wait_tracked_command(600);
    check(tracked_command_edge >= 0, {what, ": no best-effort command"});
    grant = tracked_command_edge - 1;
    note($sformatf("%s: AR at edge %0d, grant cycle ends at edge %0d", what, tracked_ar_edge,
                   grant));

    // Class 1 eligible and granted within the limit, class 0 empty
    check(tracked_oldest[1] >= 0 && tracked_oldest[1] + 8 <= grant,
          $sformatf("%s: no CPU read accepted 8 cycles before the grant waits", what));
    check(cpu_command_edge >= grant - STARVE_TEST_LIMIT,
          $sformatf("%s: no CPU command from edge %0d to the grant at %0d", what,
                    grant - STARVE_TEST_LIMIT, grant));
    check(tracked_oldest[0] < 0,
          $sformatf("%s: display read accepted at edge %0d open at the grant", what,
                    tracked_oldest[0]));

    report_tracked_grant();
    cycles(20);
    reg_read(REG_EVENTS, value);
    check(value[EVENT_STARVED_GRANT],
          $sformatf("%s: EVENTS %08h misses the starved grant due at edge %0d", what, value,
                    tracked_event_edge()));
    cpu_stream = 1'b0;
    wait_quiet(1500, what);
  endtask

  task automatic wait_cpu_command(int limit, string what);
    longint previous;
    longint start;
    previous = cpu_command_edge;
    start    = monitor_edge;
    while (cpu_command_edge == previous && monitor_edge < start + limit)
      cycles(1);
    check(cpu_command_edge != previous,
          $sformatf("%s: no CPU command in %0d cycles from edge %0d", what, limit, start));
  endtask

  // A best-effort read starved beside both streams. Class 1 is granted here
  // only by starvation, and each CPU grant sets EVENTS itself. The bit is
  // therefore cleared after one CPU grant, and the best-effort grant and the
  // read-back must both come before the next.
  task automatic display_and_cpu_round();
    localparam int LIMIT = 64;
    string       what;
    logic [31:0] value;
    longint      cpu_grant;
    longint      grant;
    int          commands_at_grant;

    what = "best effort over display and CPU reads";
    reg_write(REG_STARVE, 32'(LIMIT));
    reg_write(REG_EVENTS, STARVED_GRANT);
    cpu_reads_open = 0;
    display_stream = 1'b1;
    cpu_stream     = 1'b1;
    cycles(300);

    // CPU grants beside display reads are starved grants
    wait_cpu_command(3 * LIMIT, what);
    cpu_grant = cpu_command_edge - 1;
    cycles(6);
    expect_register(REG_EVENTS, STARVED_GRANT, STARVED_GRANT, {what, ": set by CPU grants"});

    // Best-effort grant about 40 cycles after the next CPU grant
    wait (monitor_edge >= cpu_grant + LIMIT / 2);
    send_tracked(what);
    wait_cpu_command(3 * LIMIT, what);
    cpu_grant = cpu_command_edge - 1;
    cycles(6);
    reg_write(REG_EVENTS, STARVED_GRANT);
    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, {what, ": after the clear"});
    check(tracked_command_edge < 0,
          $sformatf("%s: best-effort command at edge %0d before the clear was read back", what,
                    tracked_command_edge));

    wait_tracked_command(3 * LIMIT);
    check(tracked_command_edge >= 0, {what, ": no best-effort command"});
    grant             = tracked_command_edge - 1;
    commands_at_grant = lower_commands;

    // Both higher classes eligible, class 1 not starved
    check(tracked_oldest[0] >= 0 && tracked_oldest[0] + 8 <= grant,
          $sformatf("%s: no display read accepted 8 cycles before the grant waits", what));
    check(tracked_oldest[1] >= 0 && tracked_oldest[1] + 8 <= grant,
          $sformatf("%s: no CPU read accepted 8 cycles before the grant waits", what));
    check(cpu_command_edge - 1 == cpu_grant && grant - cpu_grant < LIMIT,
          $sformatf("%s: last CPU grant at edge %0d, %0d edges before the grant at %0d, limit %0d",
                    what, cpu_command_edge - 1, grant - (cpu_command_edge - 1), grant, LIMIT));

    // Clear after the CPU event and before the best-effort one
    check(events_clear_edge > cpu_grant + 4 && events_clear_edge <= grant,
          $sformatf("%s: clear at edge %0d, CPU grant at %0d, best-effort grant at %0d", what,
                    events_clear_edge, cpu_grant, grant));

    // Read back before the next CPU grant can set the bit
    report_tracked_grant();
    cycles(6);
    reg_read(REG_EVENTS, value);
    note($sformatf("%s: AR at edge %0d, CPU grant at %0d, clear at %0d, grant at %0d, %s %0d",
                   what, tracked_ar_edge, cpu_grant, events_clear_edge, grant, "read back by",
                   monitor_edge));
    check(lower_commands == commands_at_grant,
          $sformatf("%s: CPU command at edge %0d before EVENTS was read back", what,
                    cpu_command_edge));
    check(value[EVENT_STARVED_GRANT],
          $sformatf("%s: EVENTS %08h misses the starved grant due at edge %0d", what, value,
                    tracked_event_edge()));

    display_stream = 1'b0;
    cpu_stream     = 1'b0;
    wait_quiet(1500, what);
    reg_write(REG_STARVE, 32'(STARVE_TEST_LIMIT));
  endtask

  // A starved grant well inside a register reset, beside the display stream.
  // The limit is at its reset value, so that the reset leaves the grant where
  // it was.
  task automatic grant_in_register_reset();
    string       what;
    logic [31:0] value;
    longint      due;
    longint      low_edges;
    longint      high_edges;

    what = "starved grant in a register reset";
    reg_write(REG_STARVE, DEFAULT_STARVE);
    reg_write(REG_EVENTS, STARVED_GRANT);
    cycles(6);
    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, {what, ": set by display grants"});

    @(posedge csr_clk);
    #(period_ns * 0.4);
    csr_rst_n = 1'b0;
    note("register reset asserted");
    cycles(12);
    send_tracked(what);
    wait_tracked_command(600);
    cycles(40);
    @(posedge csr_clk);
    #(period_ns * 0.2);
    csr_rst_n = 1'b1;
    cycles(4);

    // Register edges from edge 1 of the reset to the event, and from the
    // event to edge 1 of the release
    check(tracked_command_edge >= 0, {what, ": no best-effort command"});
    due        = tracked_event_edge();
    low_edges  = (due - csr_low_edge) / 2 + 1;
    high_edges = (csr_high_edge - due) / 2;
    note($sformatf("%s: event at register edge %0d of the reset, %0d edges before the release",
                   what, low_edges, high_edges));
    check(low_edges >= 8 && high_edges >= 8,
          $sformatf("%s: event at register edge %0d of the reset and %0d before the release",
                    what, low_edges, high_edges));
    check(tracked_oldest[0] >= 0 && tracked_oldest[0] + 8 <= tracked_command_edge - 1,
          $sformatf("%s: no display read accepted 8 cycles before the grant waits", what));

    reg_read(REG_EVENTS, value);
    check(!value[EVENT_STARVED_GRANT],
          $sformatf("%s: EVENTS reads %08h after the release", what, value));
    cycles(20);
    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, {what, ": after the release"});
  endtask

  // Starvation counts after a core reset in mid-traffic. A best-effort read
  // has waited half the limit when the reset comes, and a new one after the
  // release must wait the whole limit.
  task automatic counts_after_core_reset();
    string       what;
    logic [31:0] value;
    longint      grant;
    longint      early_edge;
    int          polls;

    what = "counts after a core reset";
    reg_write(REG_EVENTS, STARVED_GRANT);
    cycles(6);
    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, {what, ": set by display grants"});

    send_tracked(what);
    cycles(STARVE_TEST_LIMIT / 2);
    to_phase(0.3);
    core_rst_n = 1'b0;
    note("core reset asserted");
    cycles(8);
    ideal_back_end();
    to_phase(0.6);
    core_rst_n = 1'b1;
    tracking = 1'b0;
    check(tracked_command_edge < 0,
          $sformatf("%s: read waiting at the reset has a command at edge %0d", what,
                    tracked_command_edge));
    cycles(150);
    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, {what, ": before the new read"});

    // No starved grant and no bit before the limit
    send_tracked(what);
    early_edge = -1;
    polls      = 0;
    while (monitor_edge < tracked_ar_edge + STARVE_TEST_LIMIT) begin
      reg_read(REG_EVENTS, value);
      if (monitor_edge <= tracked_ar_edge + STARVE_TEST_LIMIT) begin
        polls++;
        if (value[EVENT_STARVED_GRANT] && early_edge < 0)
          early_edge = monitor_edge;
      end
    end
    check(early_edge < 0,
          $sformatf("%s: EVENTS bit 4 read set at edge %0d, %0d edges after the AR handshake",
                    what, early_edge, early_edge - tracked_ar_edge));
    wait_tracked_command(600);
    check(tracked_command_edge >= 0, {what, ": no best-effort command"});
    grant = tracked_command_edge - 1;
    note($sformatf("%s: grant cycle ends %0d edges after the AR handshake, %0d EVENTS reads before",
                   what, grant - tracked_ar_edge, polls));
    check(polls > 0, $sformatf("%s: no EVENTS read within the limit", what));
    check(grant - tracked_ar_edge >= STARVE_TEST_LIMIT,
          $sformatf("%s: best-effort grant %0d edges after its AR handshake, limit %0d", what,
                    grant - tracked_ar_edge, STARVE_TEST_LIMIT));
    check(tracked_oldest[0] >= 0 && tracked_oldest[0] + 8 <= grant,
          $sformatf("%s: no display read accepted 8 cycles before the grant waits", what));

    report_tracked_grant();
    cycles(20);
    reg_read(REG_EVENTS, value);
    check(value[EVENT_STARVED_GRANT],
          $sformatf("%s: EVENTS %08h misses the starved grant due at edge %0d", what, value,
                    tracked_event_edge()));
  endtask

  task automatic run_starved_grant();
    logic [31:0] value;
    longint      due;
    longint      distance;
    int          boundary_set;
    int          boundary_clear;
    int          commands_before;
    int          ticket;

    ideal_back_end();
    quiet_master();
    reg_write(REG_STARVE, 32'(STARVE_TEST_LIMIT));
    reg_write(REG_EVENTS, MASK_EVENTS);
    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, "before starved grants");

    // Starved queues with no eligible read of a higher class
    held_lower_reads(3, 0, 0, "best-effort reads alone", 1'b0);
    held_lower_reads(2, 0, 1, "CPU over best effort", 1'b0);
    held_lower_reads(2, 1, 1, "CPU over best effort raised by a display read", 1'b0);
    limit_one_round(8, 4, 6, "limit 1, both lower classes waiting");

    // Best effort against CPU reads
    cpu_stream_round();
    display_and_cpu_round();

    // Grants against the display stream
    display_stream = 1'b1;
    cycles(200);
    starved_round(-1, "starved grant", due);
    note($sformatf("starved grant due %0d edges after the best-effort read is sent", due));

    // Clears around the edge that the event is due at
    boundary_set   = 0;
    boundary_clear = 0;
    for (int offset = -9; offset <= 4; offset++) begin
      starved_round(int'(due) + offset < 0 ? 0 : int'(due) + offset,
                    $sformatf("clear at offset %0d", offset), distance);
      boundary_set   += distance == 0;
      boundary_clear += distance == 2;
    end
    check(boundary_set > 0 && boundary_clear > 0,
          $sformatf("clears met the event edge %0d times and the edge after it %0d times",
                    boundary_set, boundary_clear));

    // Limit 0: strict priority and no event
    reg_write(REG_STARVE, 32'h0);
    reg_write(REG_EVENTS, STARVED_GRANT);
    commands_before = lower_commands;
    read_plain(random_burst(), 0);
    cycles(300);
    check(lower_commands == commands_before,
          "starvation limit 0: best-effort read issued beside waiting display reads");
    display_stream = 1'b0;
    wait_quiet(1500, "starvation limit 0");
    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, "starvation limit 0");
    reg_write(REG_STARVE, 32'(STARVE_TEST_LIMIT));

    // Core reset alone keeps the bit
    display_stream = 1'b1;
    cycles(150);
    starved_round(-1, "before core reset", due);
    for (int i = 0; i < 4; i++)
      write_fresh(random_burst(), '1);
    cycles(5);
    to_phase(0.3);
    core_rst_n = 1'b0;
    note("core reset asserted");
    cycles(3);
    ideal_back_end();
    expect_register(REG_EVENTS, STARVED_GRANT, STARVED_GRANT, "during core reset");
    cycles(4);
    ticket = u_lite.submit_read(REG_EVENTS);
    to_phase(0.6);
    core_rst_n = 1'b1;
    wait (u_lite.reads_finished > ticket);
    check(u_lite.read_data[ticket][EVENT_STARVED_GRANT],
          $sformatf("EVENTS reads %08h in the first cycle after a core reset",
                    u_lite.read_data[ticket]));
    cycles(150);
    expect_register(REG_EVENTS, STARVED_GRANT, STARVED_GRANT, "after core reset");
    starved_round(-1, "after core reset", due);
    counts_after_core_reset();

    // Grants at the edges of a core reset
    grants_at_core_reset();

    // Register reset alone clears the bit
    cycles(5);
    @(posedge csr_clk);
    #(period_ns * 0.4);
    csr_rst_n = 1'b0;
    note("register reset asserted");
    cycles(16);
    @(posedge csr_clk);
    #(period_ns * 0.2);
    csr_rst_n = 1'b1;
    reg_read(REG_EVENTS, value);
    check(!value[EVENT_STARVED_GRANT],
          $sformatf("EVENTS reads %08h in the first cycle after a register reset", value));
    expect_register(REG_STARVE, DEFAULT_STARVE, '1, "after register reset");
    cycles(100);
    expect_register(REG_EVENTS, 32'h0, STARVED_GRANT, "after register reset");

    // Starved grant lost in a register reset, and set again after it
    cycles(150);
    grant_in_register_reset();
    starved_round(-1, "after a lost starved grant", due);

    display_stream = 1'b0;
    flush_and_check("starved_grant");
  endtask

  // ==========================================================================
  // Run: constrained random
  // ==========================================================================
  task automatic run_random();
    traffic_t profile;

    watchdog_cycles = 30000;
    make_pool(48, 12);
    profile = default_traffic();
    profile.illegal_percent = 3;
    profile.id_count        = 8;
    traffic_profile = profile;
    traffic_on      = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      longint phase_end;
      u_backend.cmd_ready_percent = 50 + $urandom_range(50);
      u_backend.wd_ready_percent  = 50 + $urandom_range(50);
      u_backend.read_latency_min  = 2 + $urandom_range(8);
      u_backend.read_latency_max  = u_backend.read_latency_min + $urandom_range(40);
      u_backend.rd_gap_percent    = $urandom_range(40);
      u_master.ar_idle_percent    = $urandom_range(50);
      u_master.aw_idle_percent    = $urandom_range(50);
      u_master.w_idle_percent     = $urandom_range(50);
      u_master.r_stall_percent    = $urandom_range(50);
      u_master.b_stall_percent    = $urandom_range(50);
      traffic_profile.partial_percent = $urandom_range(60);
      traffic_profile.fresh_percent   = $urandom_range(40);
      traffic_profile.read_percent    = 20 + $urandom_range(60);
      traffic_profile.write_percent   = 20 + $urandom_range(60);

      // Register changes while the traffic runs
      phase_end = core_cycle + 1800;
      while (core_cycle < phase_end) begin
        int high;
        cycles(150 + $urandom_range(300));
        high = $urandom_range(5) == 0 ? 0 : $urandom_range(140);
        case ($urandom_range(5))
          0: reg_write(REG_WATERMARK, watermark(high, $urandom_range(140)));
          1: reg_write(REG_URGENT, {16'($urandom_range(200)), 8'd0, 8'($urandom_range(12))});
          2: reg_write(REG_HASH, 32'($urandom_range(3)));
          3: reg_write(REG_QOS, {20'd0, 4'($urandom_range(15)), 4'd0, 4'($urandom_range(15))});
          4: reg_write(REG_STARVE, 32'($urandom_range(400)));
          default: begin
            logic [31:0] value;
            reg_read(12'($urandom_range(7) * 4), value);
          end
        endcase
      end
    end
    traffic_on = 1'b0;
    quiet_master();
    ideal_back_end();
    flush_and_check("random");
  endtask

  // ==========================================================================
  // Run: forward limit
  // ==========================================================================
  localparam int FORWARD_LIMIT = 15;

  // Index in the whole log of the first command of this kind for the burst
  function automatic int log_first(bit write, bit [27:0] addr);
    foreach (command_log[i])
      if (command_log[i].write == write && command_log[i].addr == addr)
        return i;
    return -1;
  endfunction

  // Registers, back end and master at a known point with the buffer empty
  task automatic clean_start(string what);
    ideal_back_end();
    quiet_master();
    flush_and_check(what);
    reg_write(REG_WATERMARK, DEFAULT_WATERMARK);
    reg_write(REG_URGENT, DEFAULT_URGENT);
    reg_write(REG_HASH, DEFAULT_HASH);
    reg_write(REG_QOS, DEFAULT_QOS);
    reg_write(REG_STARVE, DEFAULT_STARVE);
  endtask

  // Twenty reads of one full entry in slot 0 of bank 0, one AR a cycle, with
  // R held and a later full write in the same bank. The buffer must be empty
  // and HASH 0.
  task automatic forward_limit_pass(bit [27:0] burst, bit [27:0] later_burst, bit miss_ahead,
                                    int limit, string what);
    localparam bit [27:0] MISS_BURST = 28'h300;
    localparam int        READS      = 20;
    localparam int        FIRST_ID   = 'h010;
    int     writes_before;
    int     reads_before;
    int     forwarded;
    int     drain;
    int     first_read;
    longint release_cycle;

    // Full entry
    reg_write(REG_WATERMARK, watermark(200, 32));
    writes_before = u_scoreboard.writes_completed;
    write_fresh(burst, '1);
    wait_writes(writes_before + 1, 100, {what, ": entry"});
    cycles(10);

    // R is held. With miss_ahead a miss whose return is held goes ahead of
    // the reads, and because forwards are fetched in token order behind it, no
    // forward leaves the bank while the reads are decided.
    start_log();
    u_master.r_hold     = 1'b1;
    u_backend.read_hold = miss_ahead;
    reads_before = u_scoreboard.reads_accepted;
    if (miss_ahead) begin
      send_read(MISS_BURST, FIRST_ID - 1, 0, 1'b0, 1'b0);
      cycles(2);
    end

    // Reads of the entry, one AR a cycle
    for (int i = 0; i < READS; i++)
      send_read(burst, FIRST_ID + i, 0, 1'b0, 1'b0);
    wait (u_scoreboard.reads_accepted >= reads_before + READS + int'(miss_ahead));
    cycles(80);

    // A later full write in the same bank
    writes_before = u_scoreboard.writes_completed;
    write_fresh(later_burst, '1);
    wait_writes(writes_before + 1, 200, {what, ": later write"});
    cycles(20);

    // Pending forwards hold the entry
    drain = log_first(1'b1, burst);
    check(drain < 0,
          $sformatf("%s: burst %07h drained at cycle %0d, forwards still pending", what, burst,
                    drain < 0 ? 0 : command_log[drain].cycle));

    // R and the back end's returns released
    release_cycle       = core_cycle;
    u_master.r_hold     = 1'b0;
    u_backend.read_hold = 1'b0;
    wait_quiet(1500, what);

    // Forwards, drain and read commands of the burst
    forwarded = READS - log_count_burst(1'b0, burst);
    note($sformatf("%s: %0d of %0d reads of burst %07h forwarded", what, forwarded, READS,
                   burst));
    check(forwarded <= limit,
          $sformatf("%s: %0d of %0d reads of burst %07h forwarded, limit %0d", what, forwarded,
                    READS, burst, limit));
    drain      = log_first(1'b1, burst);
    first_read = log_first(1'b0, burst);
    check(log_count_burst(1'b1, burst) == 1 && drain >= 0 &&
          command_log[drain].cycle >= release_cycle,
          $sformatf("%s: %0d drains of burst %07h, first at cycle %0d, R released at %0d", what,
                    log_count_burst(1'b1, burst), burst, drain < 0 ? 0 : command_log[drain].cycle,
                    release_cycle));
    check(first_read < 0 || first_read > drain,
          $sformatf("%s: read command for burst %07h at cycle %0d ahead of its drain", what,
                    burst, first_read < 0 ? 0 : command_log[first_read].cycle));
    flush_and_check(what);
  endtask

  task automatic run_forward_limit();
    watchdog_cycles = core_cycle + 8000;
    clean_start("forward limit: start");
    reg_write(REG_HASH, 32'h0);

    // A miss ahead keeps every forward in the bank
    forward_limit_pass(28'h100, 28'h200, 1'b1, FORWARD_LIMIT, "forward limit, miss ahead");

    // With nothing ahead, the first forward's two beats can leave the bank for
    // the two-beat R buffer while R is held. That ends its pending count, so
    // one read more than the limit can be forwarded.
    forward_limit_pass(28'h400, 28'h500, 1'b0, FORWARD_LIMIT + 1, "forward limit, no miss");
    reg_write(REG_HASH, DEFAULT_HASH);
  endtask

  // ==========================================================================
  // Run: forward limit of every entry
  // ==========================================================================
  // Three entries a batch keep the reads and the held miss within the 64
  // tokens even if every read took one.
  localparam int LIMIT_READS = FORWARD_LIMIT + 1;
  localparam int LIMIT_BATCH = 3;
  localparam int LIMIT_SLOTS = 31;
  localparam int LIMIT_BANKS = 4;

  // Reads of full entries, one AR a cycle, with R held behind a miss whose
  // return is held. Each entry must be the only one of its burst.
  task automatic entry_limit_batch(burst_list_t entries, bit [27:0] miss_burst, string what);
    int     reads;
    int     reads_before;
    int     completed_before;
    int     forwarded;
    int     drain;
    int     first_read;
    longint release_cycle;

    // Miss ahead
    start_log();
    u_master.r_hold     = 1'b1;
    u_backend.read_hold = 1'b1;
    reads            = entries.size() * LIMIT_READS + 1;
    reads_before     = u_scoreboard.reads_accepted;
    completed_before = u_scoreboard.reads_completed;
    read_plain(miss_burst, 0);
    while (log_count(1'b0) == 0)
      @(negedge core_clk);

    // Reads of the entries
    foreach (entries[i])
      for (int j = 0; j < LIMIT_READS; j++)
        read_plain(entries[i], 0);
    wait (u_scoreboard.reads_accepted >= reads_before + reads);
    cycles(40);

    // Pending forwards hold the entries
    foreach (entries[i]) begin
      drain = log_first(1'b1, entries[i]);
      check(drain < 0,
            $sformatf("%s: burst %07h drained at cycle %0d, forwards still pending", what,
                      entries[i], drain < 0 ? 0 : command_log[drain].cycle));
    end

    // R and the back end's returns released
    release_cycle       = core_cycle;
    u_master.r_hold     = 1'b0;
    u_backend.read_hold = 1'b0;
    wait_quiet(1500, what);
    check(u_scoreboard.reads_completed == completed_before + reads,
          $sformatf("%s: %0d of %0d reads complete", what,
                    u_scoreboard.reads_completed - completed_before, reads));

    // No forward can leave the bank while the reads are decided, so every
    // entry must take exactly the limit. Fewer is a fault as well.
    foreach (entries[i]) begin
      forwarded  = LIMIT_READS - log_count_burst(1'b0, entries[i]);
      drain      = log_first(1'b1, entries[i]);
      first_read = log_first(1'b0, entries[i]);
      check(forwarded == FORWARD_LIMIT,
            $sformatf("%s: %0d of %0d reads of burst %07h forwarded, limit %0d", what, forwarded,
                      LIMIT_READS, entries[i], FORWARD_LIMIT));
      check(log_count_burst(1'b1, entries[i]) == 1 && drain >= 0 &&
            command_log[drain].cycle >= release_cycle,
            $sformatf("%s: %0d drains of burst %07h, first at cycle %0d, R released at %0d",
                      what, log_count_burst(1'b1, entries[i]), entries[i],
                      drain < 0 ? 0 : command_log[drain].cycle, release_cycle));
      check(first_read < 0 || first_read > drain,
            $sformatf("%s: read command for burst %07h at cycle %0d ahead of its drain", what,
                      entries[i], first_read < 0 ? 0 : command_log[first_read].cycle));
    end
  endtask

  task automatic entry_limit_batches(burst_list_t entries, bit [27:0] miss_burst, string what);
    burst_list_t batch;
    for (int first = 0; first < entries.size(); first += LIMIT_BATCH) begin
      batch.delete();
      for (int i = first; i < first + LIMIT_BATCH && i < entries.size(); i++)
        batch.push_back(entries[i]);
      entry_limit_batch(batch, miss_burst, $sformatf("%s, batch %0d", what, first / LIMIT_BATCH));
    end
  endtask

  // HASH 0 and an empty buffer put the n-th write of a bank in slot n. Slot
  // 31 is reached only by filling the bank, which starts a forced batch. That
  // batch drains the bank's oldest entries and ends at the first free slot, so
  // the youngest entry stays.
  task automatic run_entry_limits();
    burst_list_t bursts [LIMIT_BANKS];
    burst_list_t entries;
    bit [27:0]   miss_burst;
    int          writes_before;
    int          count;
    int          occupied;

    watchdog_cycles = core_cycle + 20000;
    clean_start("entry limits: start");
    reg_write(REG_HASH, 32'h0);
    reg_write(REG_WATERMARK, watermark(200, 32));

    // Slots 0 to 30, then 31 and its fillers, and a burst that stays a miss
    for (int bank = 0; bank < LIMIT_BANKS; bank++)
      bursts[bank] = bank_bursts(2 * LIMIT_SLOTS + 2, bank, 2'd0);
    miss_burst = bursts[0][2 * LIMIT_SLOTS + 1];

    // Slots 0 to 30 of every bank
    writes_before = u_scoreboard.writes_completed;
    for (int slot = 0; slot < LIMIT_SLOTS; slot++)
      for (int bank = 0; bank < LIMIT_BANKS; bank++) begin
        write_fresh(bursts[bank][slot], '1);
        entries.push_back(bursts[bank][slot]);
      end
    wait_writes(writes_before + entries.size(), 1000, "entry limits: slots 0 to 30");
    occupancy(count);
    check(count == entries.size(),
          $sformatf("entry limits: occupancy %0d after %0d writes", count, entries.size()));
    entry_limit_batches(entries, miss_burst, "entry limits, slots 0 to 30");
    flush_and_check("entry limits, slots 0 to 30");
    reg_write(REG_WATERMARK, watermark(200, 32));

    // Slot 31 of each bank behind 31 fillers
    entries.delete();
    for (int bank = 0; bank < LIMIT_BANKS; bank++) begin
      occupancy(occupied);
      writes_before = u_scoreboard.writes_completed;
      for (int slot = LIMIT_SLOTS + 1; slot <= 2 * LIMIT_SLOTS; slot++)
        write_fresh(bursts[bank][slot], '1);
      wait_writes(writes_before + LIMIT_SLOTS, 300, "entry limits: fillers");
      occupancy(count);
      check(count == occupied + LIMIT_SLOTS,
            $sformatf("entry limits: bank %0d fillers, occupancy %0d, expected %0d", bank, count,
                      occupied + LIMIT_SLOTS));
      write_fresh(bursts[bank][LIMIT_SLOTS], '1);
      wait_writes(writes_before + LIMIT_SLOTS + 1, 100, "entry limits: slot 31");
      entries.push_back(bursts[bank][LIMIT_SLOTS]);
      cycles(50);
    end
    entry_limit_batches(entries, miss_burst, "entry limits, slot 31");
    flush_and_check("entry limits, slot 31");
    reg_write(REG_HASH, DEFAULT_HASH);
    reg_write(REG_WATERMARK, DEFAULT_WATERMARK);
  endtask

  // ==========================================================================
  // Run: drain rate with forwards
  // ==========================================================================
  bit        rate_on;
  bit [27:0] rate_written [$];
  int        rate_writes_before;
  int        rate_reads;
  int        rate_writes;

  // A quarter of the reads go to one of the last eight bursts with B
  function automatic void rate_read();
    bit [27:0] burst;
    int        acknowledged;
    acknowledged = u_scoreboard.writes_completed - rate_writes_before;
    if (rate_reads % 4 == 3 && acknowledged >= 8)
      burst = rate_written[acknowledged - 1 - $urandom_range(7)];
    else
      burst = 28'h700_0000 + 28'(rate_reads);
    send_read(burst, rate_reads % 1024, $urandom_range(15), 1'b0, 1'b0);
    rate_reads++;
  endfunction

  function automatic void rate_write();
    bit [27:0] burst;
    burst = 28'h780_0000 + 28'(rate_writes);
    send_write(burst, fresh_data(burst), '1, rate_writes % 1024, 1'b0, 1'b0);
    rate_written.push_back(burst);
    rate_writes++;
  endfunction

  initial begin
    forever begin
      @(negedge core_clk);
      if (rate_on) begin
        if (u_master.ar_queue.size() < 2)
          rate_read();
        if (u_master.aw_queue.size() < 2)
          rate_write();
      end
    end
  end

  task automatic run_drain_rate();
    localparam int  WARM_UP    = 4000;
    localparam int  WINDOW     = 20000;
    localparam int  EDGE_BEATS = WINDOW / 1000;
    localparam real BEAT_BYTES = 32.0;
    int  r_start;
    int  w_start;
    int  r_beats;
    int  w_beats;
    real read_gbps;
    real write_gbps;

    watchdog_cycles = core_cycle + 32000;
    clean_start("drain rate: start");
    u_backend.read_latency_min = 40;
    u_backend.read_latency_max = 40;

    rate_writes_before = u_scoreboard.writes_completed;
    rate_on            = 1'b1;
    cycles(WARM_UP);
    r_start = u_scoreboard.r_beats;
    w_start = u_scoreboard.w_beats_total;
    cycles(WINDOW);
    r_beats = u_scoreboard.r_beats - r_start;
    w_beats = u_scoreboard.w_beats_total - w_start;
    rate_on = 1'b0;

    read_gbps  = (BEAT_BYTES * r_beats) / (WINDOW * period_ns);
    write_gbps = (BEAT_BYTES * w_beats) / (WINDOW * period_ns);
    note($sformatf("W %0d beats (%0.2f GB/s), R %0d beats (%0.2f GB/s) in %0d cycles", w_beats,
                   write_gbps, r_beats, read_gbps, WINDOW));
    check(w_beats >= WINDOW - EDGE_BEATS,
          $sformatf("drain rate: W %0d beats in %0d cycles (%0.2f GB/s), at least %0d needed",
                    w_beats, WINDOW, write_gbps, WINDOW - EDGE_BEATS));
    check(r_beats >= WINDOW - EDGE_BEATS,
          $sformatf("drain rate: R %0d beats in %0d cycles (%0.2f GB/s), at least %0d needed",
                    r_beats, WINDOW, read_gbps, WINDOW - EDGE_BEATS));
    flush_and_check("drain rate");
  endtask

  // ==========================================================================
  // Run: forced batch end at high watermark 0
  // ==========================================================================
  task automatic run_forced_end();
    localparam int BANK_WRITES = 33;
    localparam int TOKENS      = 64;
    bit [27:0]   bursts [$];
    logic [31:0] value;
    int          writes_before;
    int          be_reads_before;
    int          reads_before;
    int          waited;

    watchdog_cycles = core_cycle + 6000;
    clean_start("forced end: start");
    reg_write(REG_HASH, 32'h0);
    reg_write(REG_WATERMARK, watermark(0, 0));
    reg_write(REG_URGENT, 32'h0000_0000);

    // Bank 3 full with the back end stopped
    bursts = bank_bursts(BANK_WRITES, 3, 2'd0);
    writes_before      = u_scoreboard.writes_completed;
    u_backend.cmd_hold = 1'b1;
    foreach (bursts[i])
      write_fresh(bursts[i], '1);
    cycles(400);
    reg_read(REG_STATUS, value);
    check(value[9:8] == 2'b11 && u_scoreboard.writes_completed - writes_before < BANK_WRITES,
          $sformatf("forced end: STATUS %08h and %0d B with bank 3 full, a forced batch expected",
                    value, u_scoreboard.writes_completed - writes_before));

    // Back end released, buffer empty
    u_backend.cmd_hold = 1'b0;
    wait_quiet(2000, "forced end: bank drain");
    wait_occupancy(0, 1000, "forced end: bank drain");

    // Every token taken by reads whose returns are held
    u_backend.read_hold = 1'b1;
    be_reads_before = u_scoreboard.be_reads;
    for (int i = 0; i < TOKENS; i++)
      read_plain(random_burst(), 8);
    waited = 0;
    while (u_scoreboard.be_reads < be_reads_before + TOKENS && waited < 600) begin
      cycles(1);
      waited++;
    end
    check(u_scoreboard.be_reads == be_reads_before + TOKENS,
          $sformatf("forced end: %0d read commands for %0d reads with returns held",
                    u_scoreboard.be_reads - be_reads_before, TOKENS));

    // A display read waits for a token
    reads_before = u_scoreboard.reads_accepted;
    read_plain(random_burst(), 15);
    wait (u_scoreboard.reads_accepted > reads_before);
    cycles(60);
    expect_register(REG_STATUS, 32'h500, MASK_STATUS,
                    "forced end: watermark batch paused by a waiting display read, no bank full");

    u_backend.read_hold = 1'b0;
    wait_quiet(1000, "forced end: reads");
    flush_and_check("forced end");
    reg_write(REG_URGENT, DEFAULT_URGENT);
    reg_write(REG_HASH, DEFAULT_HASH);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  task automatic end_run();
    cycles(20);
    finish_run();
  endtask

  function automatic void finish_run();
    u_scoreboard.final_check();
    $display("SUMMARY %s: %0d checks, %0d errors, %0d reads, %0d writes, %0d core cycles",
             test_name, check_count, error_count, u_scoreboard.reads_completed,
             u_scoreboard.writes_completed, core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  typedef enum {
    RUN_NONE,
    RUN_WORKLOAD,
    RUN_RESET_CORE,
    RUN_RESET_CSR,
    RUN_FORWARD,
    RUN_FULL,
    RUN_URGENT,
    RUN_SAME_ID,
    RUN_BACKPRESSURE,
    RUN_EXTREMES,
    RUN_ILLEGAL,
    RUN_RANDOM,
    RUN_MODEL,
    RUN_STARVED_GRANT,
    RUN_FORWARD_LIMIT,
    RUN_DRAIN_RATE,
    RUN_FORCED_END
  } run_t;

  run_t selected;

  initial begin
    string test;
    int    seed;

    selected        = RUN_NONE;
    core_rst_n      = 1'b0;
    csr_rst_n       = 1'b0;
    scan_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    watchdog_cycles = 20000;
    traffic_on      = 1'b0;
    polling         = 1'b0;
    display_stream  = 1'b0;
    cpu_stream      = 1'b0;
    cpu_reads_open  = 0;
    late_reset      = 1'b0;
    tracking        = 1'b0;
    monitor_edge    = 0;
    lower_commands  = 0;
    workload_on     = 1'b0;
    workload_reads  = 0;
    workload_writes = 0;
    rate_on         = 1'b0;
    rate_reads      = 0;
    rate_writes     = 0;
    logging         = 1'b0;
    next_id         = 0;
    check_count     = 0;
    error_count     = 0;
    core_cycle      = 0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    test_name = test;

    start_up();
    case (test)
      "workload":     selected = RUN_WORKLOAD;
      "reset_core":   selected = RUN_RESET_CORE;
      "reset_csr":    selected = RUN_RESET_CSR;
      "forward":      selected = RUN_FORWARD;
      "full":         selected = RUN_FULL;
      "urgent":       selected = RUN_URGENT;
      "same_id":      selected = RUN_SAME_ID;
      "backpressure": selected = RUN_BACKPRESSURE;
      "extremes":     selected = RUN_EXTREMES;
      "illegal":      selected = RUN_ILLEGAL;
      "random":       selected = RUN_RANDOM;
      "model":        selected = RUN_MODEL;
      "starved_grant": selected = RUN_STARVED_GRANT;
      "forward_limit": selected = RUN_FORWARD_LIMIT;
      "drain_rate":    selected = RUN_DRAIN_RATE;
      "forced_end":    selected = RUN_FORCED_END;
      default: begin
        check(1'b0, $sformatf("unknown test %s", test));
        finish_run();
      end
    endcase
  end

  // One process per run keeps each run in a function of its own in the
  // simulator's generated code, which keeps compile time down.
  initial begin
    wait (selected == RUN_WORKLOAD);
    run_workload();
    end_run();
  end

  initial begin
    wait (selected == RUN_RESET_CORE);
    run_reset_core();
    end_run();
  end

  initial begin
    wait (selected == RUN_RESET_CSR);
    run_reset_csr();
    end_run();
  end

  initial begin
    wait (selected == RUN_FORWARD);
    run_forward();
    end_run();
  end

  initial begin
    wait (selected == RUN_FULL);
    run_full();
    end_run();
  end

  initial begin
    wait (selected == RUN_URGENT);
    run_urgent();
    end_run();
  end

  initial begin
    wait (selected == RUN_SAME_ID);
    run_same_id();
    end_run();
  end

  initial begin
    wait (selected == RUN_BACKPRESSURE);
    run_backpressure();
    end_run();
  end

  initial begin
    wait (selected == RUN_EXTREMES);
    run_extremes();
    end_run();
  end

  initial begin
    wait (selected == RUN_ILLEGAL);
    run_illegal();
    end_run();
  end

  initial begin
    wait (selected == RUN_RANDOM);
    run_random();
    end_run();
  end

  initial begin
    wait (selected == RUN_MODEL);
    run_model();
    end_run();
  end

  initial begin
    wait (selected == RUN_STARVED_GRANT);
    watchdog_cycles = 16000;
    run_starved_grant();
    end_run();
  end

  initial begin
    wait (selected == RUN_FORWARD_LIMIT);
    run_forward_limit();
    run_entry_limits();
    end_run();
  end

  initial begin
    wait (selected == RUN_DRAIN_RATE);
    run_drain_rate();
    end_run();
  end

  initial begin
    wait (selected == RUN_FORCED_END);
    run_forced_end();
    end_run();
  end

endmodule
