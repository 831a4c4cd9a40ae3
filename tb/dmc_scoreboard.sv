// ============================================================================
// dmc_scoreboard.sv  Port monitors, protocol checks and data checks
// ============================================================================

module dmc_scoreboard (
  input logic         core_clk,
  input logic         csr_clk,
  input logic         core_rst_n,
  input logic         csr_rst_n,
  input logic         s_axil_awvalid,
  input logic         s_axil_awready,
  input logic [11:0]  s_axil_awaddr,
  input logic         s_axil_wvalid,
  input logic         s_axil_wready,
  input logic [31:0]  s_axil_wdata,
  input logic [3:0]   s_axil_wstrb,
  input logic         s_axil_bvalid,
  input logic         s_axil_bready,
  input logic [1:0]   s_axil_bresp,
  input logic         s_axil_arvalid,
  input logic         s_axil_arready,
  input logic [11:0]  s_axil_araddr,
  input logic         s_axil_rvalid,
  input logic         s_axil_rready,
  input logic [31:0]  s_axil_rdata,
  input logic [1:0]   s_axil_rresp,
  input logic         s_axi_arvalid,
  input logic         s_axi_arready,
  input logic [9:0]   s_axi_arid,
  input logic [33:0]  s_axi_araddr,
  input logic [7:0]   s_axi_arlen,
  input logic [2:0]   s_axi_arsize,
  input logic [1:0]   s_axi_arburst,
  input logic [3:0]   s_axi_arqos,
  input logic         s_axi_awvalid,
  input logic         s_axi_awready,
  input logic [9:0]   s_axi_awid,
  input logic [33:0]  s_axi_awaddr,
  input logic [7:0]   s_axi_awlen,
  input logic [2:0]   s_axi_awsize,
  input logic [1:0]   s_axi_awburst,
  input logic         s_axi_wvalid,
  input logic         s_axi_wready,
  input logic [255:0] s_axi_wdata,
  input logic [31:0]  s_axi_wstrb,
  input logic         s_axi_wlast,
  input logic         s_axi_rvalid,
  input logic         s_axi_rready,
  input logic [9:0]   s_axi_rid,
  input logic [255:0] s_axi_rdata,
  input logic [1:0]   s_axi_rresp,
  input logic         s_axi_rlast,
  input logic         s_axi_bvalid,
  input logic         s_axi_bready,
  input logic [9:0]   s_axi_bid,
  input logic [1:0]   s_axi_bresp,
  input logic         be_cmd_valid,
  input logic         be_cmd_ready,
  input logic         be_cmd_write,
  input logic [27:0]  be_cmd_addr,
  input logic [5:0]   be_cmd_tag,
  input logic [1:0]   be_cmd_class,
  input logic         be_wd_valid,
  input logic         be_wd_ready,
  input logic [255:0] be_wd_data,
  input logic [31:0]  be_wd_strb,
  input logic         be_wd_last,
  input logic         be_rd_valid,
  input logic         be_rd_ready,
  input logic [255:0] be_rd_data,
  input logic [5:0]   be_rd_tag,
  input logic         be_rd_last
);

  import dmc_tb_pkg::*;

  dmc_ref_model_pkg::dmc_ref_model model;

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  typedef struct {
    axi_request_t request;
    bit           legal;
    longint       ar_cycle;
    int           beats_done;
    logic [2:0]   class_mask;
  } read_t;

  typedef struct {
    axi_request_t request;
    bit           legal;
    int           order;
    longint       aw_cycle;
    bit           complete;
  } write_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
    longint       cycle;
  } beat_t;

  longint    cycle;
  bit        trace;
  bit        in_core_reset;
  int        core_reset_edges;
  bit        in_csr_reset;
  int        csr_reset_edges;

  read_t      reads       [int];
  int         id_queue    [1024][$];
  int         open_reads  [bit [27:0]][$];
  logic [1:0] commands    [bit [27:0]][$];
  int         read_number;

  write_t    writes       [int];
  int        aw_waiting   [$];
  int        b_order      [$];
  beat_t     w_beats      [$];
  int        write_number;

  bit [27:0] drain_queue  [$];
  beat_t     wd_beats     [$];
  int        wd_parity;
  bit        tag_busy     [64];

  // Counters read by the tests
  int        reads_accepted;
  int        reads_completed;
  int        writes_accepted;
  int        writes_completed;
  int        r_beats;
  int        w_beats_total;
  int        be_reads;
  int        be_writes;
  int        be_write_beats;
  int        illegal_reads;
  int        illegal_writes;
  int        last_read_latency;
  int        core_resets;

  // ==========================================================================
  // Core clock side
  // ==========================================================================
  logic         previous_rvalid;
  logic         previous_rready;
  logic [268:0] previous_r;
  logic         previous_bvalid;
  logic         previous_bready;
  logic [11:0]  previous_b;
  logic         previous_cmd_valid;
  logic         previous_cmd_ready;
  logic [37:0]  previous_cmd;
  logic         previous_wd_valid;
  logic         previous_wd_ready;
  logic [288:0] previous_wd;

  // Transactions open at a core reset are dropped with the bridge's state
  function automatic void clear_core_state();
    reads_accepted  -= reads.size();
    writes_accepted -= writes.size();
    reads.delete();
    for (int i = 0; i < 1024; i++)
      id_queue[i].delete();
    open_reads.delete();
    commands.delete();
    writes.delete();
    aw_waiting.delete();
    b_order.delete();
    w_beats.delete();
    drain_queue.delete();
    wd_beats.delete();
    wd_parity        = 0;
    for (int t = 0; t < 64; t++)
      tag_busy[t] = 1'b0;
    previous_rvalid    = 1'b0;
    previous_bvalid    = 1'b0;
    previous_cmd_valid = 1'b0;
    previous_wd_valid  = 1'b0;
  endfunction

  function automatic string describe(axi_request_t request);
    return $sformatf("id %0d addr %09h len %0d size %0d burst %0d", request.id, request.addr,
                     request.len, request.size, request.burst);
  endfunction

  // Outputs while the core logic is held in reset
  function automatic void check_core_outputs_idle();
    check(!s_axi_arready && !s_axi_awready && !s_axi_wready && !s_axi_rvalid && !s_axi_bvalid &&
          !be_cmd_valid && !be_wd_valid && !be_rd_ready,
          $sformatf("core port active in reset: arready %b awready %b wready %b rvalid %b bvalid %b cmd_valid %b wd_valid %b rd_ready %b",
                    s_axi_arready, s_axi_awready, s_axi_wready, s_axi_rvalid, s_axi_bvalid,
                    be_cmd_valid, be_wd_valid, be_rd_ready));
  endfunction

  // --------------------------------------------------------------------------
  // AR
  // --------------------------------------------------------------------------
  function automatic void take_ar();
    read_t read;
    read.request    = '{id: s_axi_arid, addr: s_axi_araddr, len: s_axi_arlen, size: s_axi_arsize,
                        burst: s_axi_arburst, qos: s_axi_arqos};
    read.legal      = burst_legal(read.request);
    read.ar_cycle   = cycle;
    read.beats_done = 0;
    read.class_mask = model.class_mask(s_axi_arqos, cycle);
    reads[read_number] = read;
    if (trace)
      $display("%0d   read %0d accepted, class mask %03b", cycle, read_number, read.class_mask);
    id_queue[s_axi_arid].push_back(read_number);
    if (read.legal) begin
      open_reads[s_axi_araddr[33:6]].push_back(read_number);
    end else begin
      illegal_reads++;
      model.event_begin(EVENT_ILLEGAL_READ, cycle);
    end
    read_number++;
    reads_accepted++;
  endfunction

  // Reads of one burst can be issued in any order across IDs, and a read may
  // fit more than one class, so read commands are not bound to single reads.
  // The commands of a burst must instead be shared out among its open reads,
  // one each and in a class that the read allows. With three classes that
  // holds when every set of classes has at least as many open reads allowing
  // one of them as commands carrying one of them.
  function automatic bit feasible(logic [1:0] taken [$], int waiting [$]);
    for (int classes = 1; classes < 8; classes++) begin
      int demand;
      int supply;
      demand = 0;
      supply = 0;
      foreach (taken[i])
        demand += classes[taken[i]];
      foreach (waiting[i])
        supply += (reads[waiting[i]].class_mask & 3'(classes)) != 0;
      if (demand > supply)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit commands_fit(bit [27:0] burst, logic [1:0] extra);
    logic [1:0] taken [$];
    int         waiting [$];
    if (commands.exists(burst))
      taken = commands[burst];
    taken.push_back(extra);
    if (open_reads.exists(burst))
      waiting = open_reads[burst];
    return feasible(taken, waiting);
  endfunction

  // A completing read gives up one fitting command, if the commands left
  // still fit the reads left. Without such a command it was served from the
  // buffer.
  function automatic void close_read(bit [27:0] burst, int number);
    logic [1:0] taken [$];
    logic [1:0] rest [$];
    int         waiting [$];
    waiting = open_reads[burst];
    foreach (waiting[i]) begin
      if (waiting[i] == number) begin
        waiting.delete(i);
        break;
      end
    end
    open_reads[burst] = waiting;
    if (!commands.exists(burst))
      return;
    taken = commands[burst];
    foreach (taken[i]) begin
      if (!reads[number].class_mask[taken[i]])
        continue;
      rest = taken;
      rest.delete(i);
      if (feasible(rest, waiting)) begin
        commands[burst] = rest;
        return;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // R
  // --------------------------------------------------------------------------
  function automatic void take_r();
    int    number;
    int    total;
    int    half;
    read_t read;

    r_beats++;
    if (id_queue[s_axi_rid].size() == 0) begin
      check(1'b0, $sformatf("R beat with ID %0d and no read outstanding", s_axi_rid));
      return;
    end
    number = id_queue[s_axi_rid][0];
    read   = reads[number];
    total  = read.legal ? 2 : int'(read.request.len) + 1;

    if (s_axi_rresp != (read.legal ? RESP_OKAY : RESP_SLVERR) ||
        s_axi_rlast != (read.beats_done == total - 1))
      fail($sformatf("read %0d (%s) beat %0d of %0d has RRESP %0d and RLAST %b", number,
                     describe(read.request), read.beats_done, total, s_axi_rresp, s_axi_rlast));
    else
      pass();
    if (!read.legal) begin
      if (s_axi_rdata != '0)
        fail($sformatf("illegal read %0d (%s) returns data", number, describe(read.request)));
      else
        pass();
    end else begin
      half = first_beat(read.request) ^ read.beats_done;
      model.check_read_beat(int'(s_axi_rid), read.request.addr[33:6], half, s_axi_rdata,
                            read.ar_cycle, cycle, number);
    end

    if (read.beats_done == 0) begin
      last_read_latency = int'(cycle - read.ar_cycle);
      if (!read.legal)
        model.event_end(EVENT_ILLEGAL_READ, cycle);
    end
    read.beats_done++;
    reads[number] = read;
    if (read.beats_done >= total || s_axi_rlast) begin
      void'(id_queue[s_axi_rid].pop_front());
      if (read.legal)
        close_read(read.request.addr[33:6], number);
      if (trace)
        $display("%0d   read %0d complete", cycle, number);
      reads.delete(number);
      reads_completed++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // AW and W
  // --------------------------------------------------------------------------
  function automatic void take_aw();
    write_t write;
    write.request  = '{id: s_axi_awid, addr: s_axi_awaddr, len: s_axi_awlen, size: s_axi_awsize,
                       burst: s_axi_awburst, qos: 4'd0};
    write.legal    = burst_legal(write.request);
    write.order = write_number;
    write.aw_cycle = cycle;
    write.complete = 1'b0;
    writes[write_number] = write;
    aw_waiting.push_back(write_number);
    b_order.push_back(write_number);
    if (!write.legal) begin
      illegal_writes++;
      model.event_begin(EVENT_ILLEGAL_WRITE, cycle);
    end
    write_number++;
    writes_accepted++;
  endfunction

  function automatic void take_w();
    beat_t beat;
    beat.data  = s_axi_wdata;
    beat.strb  = s_axi_wstrb;
    beat.last  = s_axi_wlast;
    beat.cycle = cycle;
    w_beats.push_back(beat);
    w_beats_total++;
  endfunction

  // W beats belong to the AWs in order
  function automatic void pair_writes();
    while (aw_waiting.size() > 0) begin
      int           number;
      int           needed;
      write_t       write;
      logic [511:0] data;
      logic [63:0]  strobe;
      number = aw_waiting[0];
      write  = writes[number];
      needed = int'(write.request.len) + 1;
      if (w_beats.size() < needed)
        break;
      data   = '0;
      strobe = '0;
      for (int i = 0; i < needed; i++) begin
        beat_t beat;
        beat = w_beats.pop_front();
        if (beat.last != (i == needed - 1))
          fail($sformatf("write %0d (%s) beat %0d has WLAST %b", number, describe(write.request),
                         i, beat.last));
        if (write.legal) begin
          int half;
          half = first_beat(write.request) ^ i;
          data[256*half +: 256] = beat.data;
          strobe[32*half +: 32] = beat.strb;
        end
      end
      void'(aw_waiting.pop_front());
      write.complete  = 1'b1;
      writes[number]  = write;
      if (write.legal)
        model.add_version(number, write.request.addr[33:6], data, strobe, cycle);
    end
  endfunction

  // --------------------------------------------------------------------------
  // B
  // --------------------------------------------------------------------------
  function automatic void take_b();
    int     number;
    write_t write;
    if (b_order.size() == 0) begin
      check(1'b0, $sformatf("B with ID %0d and no write outstanding", s_axi_bid));
      return;
    end
    number = b_order.pop_front();
    write  = writes[number];
    if (s_axi_bid != write.request.id || !write.complete ||
        s_axi_bresp != (write.legal ? RESP_OKAY : RESP_SLVERR))
      fail($sformatf("B has ID %0d and BRESP %0d, oldest write %0d (%s) expects ID %0d and BRESP %0d, W beats in %0d",
                     s_axi_bid, s_axi_bresp, number, describe(write.request), write.request.id,
                     write.legal ? RESP_OKAY : RESP_SLVERR, write.complete));
    else
      pass();
    if (write.legal)
      model.ack_version(number, write.request.addr[33:6], cycle);
    else
      model.event_end(EVENT_ILLEGAL_WRITE, cycle);
    writes.delete(number);
    writes_completed++;
  endfunction

  // --------------------------------------------------------------------------
  // Back-end command, write data and read return
  // --------------------------------------------------------------------------
  function automatic void take_command();
    if (be_cmd_write) begin
      be_writes++;
      if (be_cmd_class != 2'd3 || be_cmd_tag != 6'd0 || !model.has_versions(be_cmd_addr))
        fail($sformatf("write command for burst %07h has class %0d and tag %0d, buffered writes %0d",
                       be_cmd_addr, be_cmd_class, be_cmd_tag, model.has_versions(be_cmd_addr)));
      else
        pass();
      drain_queue.push_back(be_cmd_addr);
      return;
    end

    be_reads++;
    if (be_cmd_class == 2'd3 || tag_busy[be_cmd_tag])
      fail($sformatf("read command for burst %07h has class %0d and tag %0d, tag in use %0d",
                     be_cmd_addr, be_cmd_class, be_cmd_tag, tag_busy[be_cmd_tag]));
    else
      pass();
    tag_busy[be_cmd_tag] = 1'b1;
    if (commands_fit(be_cmd_addr, be_cmd_class)) begin
      pass();
      commands[be_cmd_addr].push_back(be_cmd_class);
    end else begin
      int    waiting [$];
      string listing;
      listing = "";
      if (open_reads.exists(be_cmd_addr))
        waiting = open_reads[be_cmd_addr];
      foreach (waiting[i])
        listing = {listing, $sformatf(" read %0d allows %03b", waiting[i],
                                      reads[waiting[i]].class_mask)};
      fail($sformatf("read command for burst %07h in class %0d fits no open read:%s, commands open %p",
                     be_cmd_addr, be_cmd_class, listing == "" ? " none" : listing,
                     commands[be_cmd_addr]));
    end
  endfunction

  function automatic void take_write_data();
    beat_t beat;
    beat.data  = be_wd_data;
    beat.strb  = be_wd_strb;
    beat.last  = be_wd_last;
    beat.cycle = cycle;
    if (be_wd_last != (wd_parity == 1))
      fail($sformatf("write data beat %0d of its burst has last %b", wd_parity, be_wd_last));
    else
      pass();
    wd_parity ^= 1;
    be_write_beats++;
    wd_beats.push_back(beat);
  endfunction

  // Write data follows the write commands in order
  function automatic void pair_drains();
    while (drain_queue.size() > 0 && wd_beats.size() >= 2) begin
      bit [27:0] burst;
      beat_t     low;
      beat_t     high;
      burst = drain_queue.pop_front();
      low   = wd_beats.pop_front();
      high  = wd_beats.pop_front();
      model.apply_drain(burst, {high.data, low.data}, {high.strb, low.strb}, low.cycle,
                        high.cycle, be_writes);
    end
  endfunction

  function automatic void take_return();
    if (be_rd_last)
      tag_busy[be_rd_tag] = 1'b0;
  endfunction

  // A read takes its class where it leaves the AR intake, which can be well
  // after its AR handshake, so a threshold change may reach reads still open.
  function automatic void widen_classes();
    foreach (reads[number])
      reads[number].class_mask |= 3'b001 << class_of(reads[number].request.qos, model.registers[3]);
  endfunction

  // --------------------------------------------------------------------------
  // Port trace
  // --------------------------------------------------------------------------
  function automatic void trace_ports();
    if (s_axi_arvalid && s_axi_arready)
      $display("%0d AR id %0d addr %09h len %0d size %0d burst %0d qos %0d", cycle, s_axi_arid,
               s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_arqos);
    if (s_axi_awvalid && s_axi_awready)
      $display("%0d AW id %0d addr %09h len %0d size %0d burst %0d", cycle, s_axi_awid,
               s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst);
    if (s_axi_wvalid && s_axi_wready)
      $display("%0d W strb %08h last %b", cycle, s_axi_wstrb, s_axi_wlast);
    if (s_axi_rvalid && s_axi_rready)
      $display("%0d R id %0d resp %0d last %b", cycle, s_axi_rid, s_axi_rresp, s_axi_rlast);
    if (s_axi_bvalid && s_axi_bready)
      $display("%0d B id %0d resp %0d", cycle, s_axi_bid, s_axi_bresp);
    if (be_cmd_valid && !(previous_cmd_valid && !previous_cmd_ready))
      $display("%0d CMD offered write %b addr %07h tag %0d class %0d", cycle, be_cmd_write,
               be_cmd_addr, be_cmd_tag, be_cmd_class);
    if (be_cmd_valid && be_cmd_ready)
      $display("%0d CMD taken", cycle);
    if (be_wd_valid && !(previous_wd_valid && !previous_wd_ready))
      $display("%0d WD offered strb %08h last %b", cycle, be_wd_strb, be_wd_last);
    if (be_wd_valid && be_wd_ready)
      $display("%0d WD taken", cycle);
    if (be_rd_valid && be_rd_ready)
      $display("%0d RD tag %0d last %b", cycle, be_rd_tag, be_rd_last);
  endfunction

  // --------------------------------------------------------------------------
  // Handshake order within one edge
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      if (!in_core_reset) begin
        in_core_reset    = 1'b1;
        core_reset_edges = 0;
        core_resets++;
        clear_core_state();
        model.reset_core(write_number);
      end
      core_reset_edges++;
      if (core_reset_edges >= 4)
        check_core_outputs_idle();
    end else begin
      in_core_reset = 1'b0;
      if (trace)
        trace_ports();

      // Output stability
      if (previous_rvalid && !previous_rready)
        check(s_axi_rvalid && {s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast} == previous_r,
              "R dropped or changed before RREADY");
      if (previous_bvalid && !previous_bready)
        check(s_axi_bvalid && {s_axi_bid, s_axi_bresp} == previous_b,
              "B dropped or changed before BREADY");
      if (previous_cmd_valid && !previous_cmd_ready)
        check(be_cmd_valid && {be_cmd_write, be_cmd_addr, be_cmd_tag, be_cmd_class} == previous_cmd,
              "back-end command dropped or changed before be_cmd_ready");
      // Bytes without a strobe come from unwritten macro words and read X in
      // four-state runs, so the held beat is compared with ===
      if (previous_wd_valid && !previous_wd_ready)
        check(be_wd_valid && {be_wd_data, be_wd_strb, be_wd_last} === previous_wd,
              "back-end write data dropped or changed before be_wd_ready");

      if (s_axi_arvalid && s_axi_arready)
        take_ar();
      if (s_axi_awvalid && s_axi_awready)
        take_aw();
      if (s_axi_wvalid && s_axi_wready)
        take_w();
      pair_writes();
      if (s_axi_bvalid && s_axi_bready)
        take_b();
      if (s_axi_rvalid && s_axi_rready)
        take_r();

      if (be_cmd_valid && be_cmd_ready)
        take_command();
      if (be_wd_valid && be_wd_ready)
        take_write_data();
      pair_drains();
      if (be_rd_valid && be_rd_ready)
        take_return();

      previous_rvalid    = s_axi_rvalid;
      previous_rready    = s_axi_rready;
      previous_r         = {s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast};
      previous_bvalid    = s_axi_bvalid;
      previous_bready    = s_axi_bready;
      previous_b         = {s_axi_bid, s_axi_bresp};
      previous_cmd_valid = be_cmd_valid;
      previous_cmd_ready = be_cmd_ready;
      previous_cmd       = {be_cmd_write, be_cmd_addr, be_cmd_tag, be_cmd_class};
      previous_wd_valid  = be_wd_valid;
      previous_wd_ready  = be_wd_ready;
      previous_wd        = {be_wd_data, be_wd_strb, be_wd_last};
    end
  end

  // ==========================================================================
  // Register clock side
  // ==========================================================================
  bit          lite_aw_taken;
  bit          lite_w_taken;
  bit          lite_b_expected;
  logic [11:0] lite_aw_addr;
  logic [31:0] lite_w_data;
  logic [3:0]  lite_w_strb;
  bit          lite_ar_taken;
  logic [11:0] lite_ar_addr;
  longint      lite_ar_cycle;
  logic        previous_lite_bvalid;
  logic        previous_lite_bready;
  logic [1:0]  previous_lite_b;
  logic        previous_lite_rvalid;
  logic        previous_lite_rready;
  logic [33:0] previous_lite_r;
  int          register_reads;
  bit          lite_b_due;
  bit          lite_r_due;

  function automatic void clear_csr_state();
    lite_aw_taken        = 1'b0;
    lite_w_taken         = 1'b0;
    lite_b_expected      = 1'b0;
    lite_ar_taken        = 1'b0;
    lite_b_due           = 1'b0;
    lite_r_due           = 1'b0;
    previous_lite_bvalid = 1'b0;
    previous_lite_rvalid = 1'b0;
  endfunction

  always @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      if (!in_csr_reset) begin
        in_csr_reset    = 1'b1;
        csr_reset_edges = 0;
        clear_csr_state();
        model.reset_csr_begin(cycle);
        widen_classes();
      end
      csr_reset_edges++;
      if (csr_reset_edges >= 4)
        check(!s_axil_awready && !s_axil_wready && !s_axil_bvalid && !s_axil_arready &&
              !s_axil_rvalid, "register port active in reset");
    end else begin
      if (in_csr_reset)
        model.reset_csr_end(cycle);
      in_csr_reset = 1'b0;

      // B and R one cycle after the write is performed or the read accepted
      if (lite_b_due)
        check(s_axil_bvalid, "AXI4-Lite B not valid in the cycle after its write");
      if (lite_r_due)
        check(s_axil_rvalid, "AXI4-Lite R not valid in the cycle after its AR");
      lite_b_due = 1'b0;
      lite_r_due = 1'b0;

      if (previous_lite_bvalid && !previous_lite_bready)
        check(s_axil_bvalid && s_axil_bresp == previous_lite_b,
              "AXI4-Lite B dropped or changed before BREADY");
      if (previous_lite_rvalid && !previous_lite_rready)
        check(s_axil_rvalid && {s_axil_rdata, s_axil_rresp} == previous_lite_r,
              "AXI4-Lite R dropped or changed before RREADY");

      if (s_axil_awvalid && s_axil_awready) begin
        check(!lite_aw_taken, "second AXI4-Lite write address accepted");
        lite_aw_taken = 1'b1;
        lite_aw_addr  = s_axil_awaddr;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        check(!lite_w_taken, "second AXI4-Lite write data accepted");
        lite_w_taken = 1'b1;
        lite_w_data  = s_axil_wdata;
        lite_w_strb  = s_axil_wstrb;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        check(lite_b_expected, "AXI4-Lite B without a write");
        check(s_axil_bresp == RESP_OKAY, $sformatf("AXI4-Lite BRESP %0d", s_axil_bresp));
        lite_b_expected = 1'b0;
      end
      if (lite_aw_taken && lite_w_taken && !lite_b_expected) begin
        model.register_write(lite_aw_addr, lite_w_data, lite_w_strb, cycle);
        if (lite_aw_addr[11:2] == REG_QOS[11:2])
          widen_classes();
        lite_b_due      = 1'b1;
        lite_aw_taken   = 1'b0;
        lite_w_taken    = 1'b0;
        lite_b_expected = 1'b1;
      end

      if (s_axil_rvalid && s_axil_rready) begin
        check(lite_ar_taken, "AXI4-Lite R without a read");
        check(s_axil_rresp == RESP_OKAY, $sformatf("AXI4-Lite RRESP %0d", s_axil_rresp));
        if (lite_ar_taken)
          model.check_register_read(lite_ar_addr, s_axil_rdata, lite_ar_cycle,
                                      $sformatf("register read %0d", register_reads));
        register_reads++;
        lite_ar_taken = 1'b0;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        check(!lite_ar_taken, "second AXI4-Lite read accepted");
        lite_ar_taken = 1'b1;
        lite_ar_addr  = s_axil_araddr;
        lite_ar_cycle = cycle;
        lite_r_due    = 1'b1;
      end

      previous_lite_bvalid = s_axil_bvalid;
      previous_lite_bready = s_axil_bready;
      previous_lite_b      = s_axil_bresp;
      previous_lite_rvalid = s_axil_rvalid;
      previous_lite_rready = s_axil_rready;
      previous_lite_r      = {s_axil_rdata, s_axil_rresp};
    end
  end

  // ==========================================================================
  // Queries for the tests
  // ==========================================================================
  function automatic int reads_outstanding();
    return reads_accepted - reads_completed;
  endfunction

  function automatic int writes_outstanding();
    return writes_accepted - writes_completed;
  endfunction

  function automatic bit core_idle();
    return reads.size() == 0 && writes.size() == 0 && w_beats.size() == 0 &&
           drain_queue.size() == 0 && wd_beats.size() == 0;
  endfunction

  function automatic void final_check();
    int busy;
    busy = 0;
    for (int t = 0; t < 64; t++)
      busy += tag_busy[t];
    check(reads.size() == 0, $sformatf("%0d reads never completed", reads.size()));
    check(writes.size() == 0, $sformatf("%0d writes never got B", writes.size()));
    check(w_beats.size() == 0, $sformatf("%0d W beats with no write", w_beats.size()));
    check(drain_queue.size() == 0 && wd_beats.size() == 0,
          $sformatf("%0d write commands and %0d write data beats unpaired", drain_queue.size(),
                    wd_beats.size()));
    check(busy == 0, $sformatf("%0d read tags never returned", busy));
    check(!lite_aw_taken && !lite_w_taken && !lite_b_expected && !lite_ar_taken,
          "AXI4-Lite transaction left open");
  endfunction

  initial begin
    model            = new();
    trace            = $test$plusargs("trace");
    cycle            = 0;
    in_core_reset    = 1'b0;
    core_reset_edges = 0;
    in_csr_reset     = 1'b0;
    csr_reset_edges  = 0;
    read_number      = 0;
    write_number     = 0;
    reads_accepted   = 0;
    reads_completed  = 0;
    writes_accepted  = 0;
    writes_completed = 0;
    r_beats          = 0;
    w_beats_total    = 0;
    be_reads         = 0;
    be_writes        = 0;
    be_write_beats   = 0;
    illegal_reads    = 0;
    illegal_writes   = 0;
    last_read_latency = 0;
    core_resets      = 0;
    register_reads   = 0;
    reads.delete();
    writes.delete();
    clear_core_state();
    clear_csr_state();
  end

endmodule
