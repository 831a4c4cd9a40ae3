// ============================================================================
// dmc_axi_master.sv  AXI4 master with one agent per channel
// ============================================================================

module dmc_axi_master (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         s_axi_arvalid,
  input  logic         s_axi_arready,
  output logic [9:0]   s_axi_arid,
  output logic [33:0]  s_axi_araddr,
  output logic [7:0]   s_axi_arlen,
  output logic [2:0]   s_axi_arsize,
  output logic [1:0]   s_axi_arburst,
  output logic [3:0]   s_axi_arqos,
  output logic         s_axi_awvalid,
  input  logic         s_axi_awready,
  output logic [9:0]   s_axi_awid,
  output logic [33:0]  s_axi_awaddr,
  output logic [7:0]   s_axi_awlen,
  output logic [2:0]   s_axi_awsize,
  output logic [1:0]   s_axi_awburst,
  output logic         s_axi_wvalid,
  input  logic         s_axi_wready,
  output logic [255:0] s_axi_wdata,
  output logic [31:0]  s_axi_wstrb,
  output logic         s_axi_wlast,
  input  logic         s_axi_rvalid,
  output logic         s_axi_rready,
  input  logic         s_axi_bvalid,
  output logic         s_axi_bready
);

  import dmc_tb_pkg::*;

  // ==========================================================================
  // Queues and knobs
  // ==========================================================================
  axi_request_t ar_queue [$];
  axi_request_t aw_queue [$];
  axi_beat_t    w_queue  [$];

  // Chance in percent that a channel with work stays idle for a cycle
  int ar_idle_percent;
  int aw_idle_percent;
  int w_idle_percent;

  // Chance in percent that RREADY or BREADY is low for a cycle
  int r_stall_percent;
  int b_stall_percent;
  bit r_hold;
  bit b_hold;

  bit ar_fire;
  bit aw_fire;
  bit w_fire;

  function automatic void push_read(axi_request_t request);
    ar_queue.push_back(request);
  endfunction

  function automatic void push_address(axi_request_t request);
    aw_queue.push_back(request);
  endfunction

  function automatic void push_beat(axi_beat_t beat);
    w_queue.push_back(beat);
  endfunction

  function automatic bit drained();
    return ar_queue.size() == 0 && aw_queue.size() == 0 && w_queue.size() == 0 &&
           !s_axi_arvalid && !s_axi_awvalid && !s_axi_wvalid;
  endfunction

  function automatic bit go(int idle_percent);
    return idle_percent <= 0 || $urandom_range(99) >= idle_percent;
  endfunction

  // ==========================================================================
  // Agents
  // ==========================================================================
  always @(posedge core_clk) begin
    ar_fire = s_axi_arvalid && s_axi_arready;
    aw_fire = s_axi_awvalid && s_axi_awready;
    w_fire  = s_axi_wvalid && s_axi_wready;
  end

  // The bridge is reset with the core, so queued work is dropped at once
  always @(negedge core_rst_n) begin
    ar_queue.delete();
    aw_queue.delete();
    w_queue.delete();
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_rready  = 1'b0;
    s_axi_bready  = 1'b0;
    ar_fire       = 1'b0;
    aw_fire       = 1'b0;
    w_fire        = 1'b0;
  end

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      s_axi_arvalid = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_rready  = 1'b0;
      s_axi_bready  = 1'b0;
    end else begin

      // AR
      if (ar_fire)
        s_axi_arvalid = 1'b0;
      if (!s_axi_arvalid && ar_queue.size() > 0 && go(ar_idle_percent)) begin
        axi_request_t request;
        request       = ar_queue.pop_front();
        s_axi_arid    = request.id;
        s_axi_araddr  = request.addr;
        s_axi_arlen   = request.len;
        s_axi_arsize  = request.size;
        s_axi_arburst = request.burst;
        s_axi_arqos   = request.qos;
        s_axi_arvalid = 1'b1;
      end

      // AW
      if (aw_fire)
        s_axi_awvalid = 1'b0;
      if (!s_axi_awvalid && aw_queue.size() > 0 && go(aw_idle_percent)) begin
        axi_request_t request;
        request       = aw_queue.pop_front();
        s_axi_awid    = request.id;
        s_axi_awaddr  = request.addr;
        s_axi_awlen   = request.len;
        s_axi_awsize  = request.size;
        s_axi_awburst = request.burst;
        s_axi_awvalid = 1'b1;
      end

      // W
      if (w_fire)
        s_axi_wvalid = 1'b0;
      if (!s_axi_wvalid && w_queue.size() > 0 && go(w_idle_percent)) begin
        axi_beat_t beat;
        beat         = w_queue.pop_front();
        s_axi_wdata  = beat.data;
        s_axi_wstrb  = beat.strb;
        s_axi_wlast  = beat.last;
        s_axi_wvalid = 1'b1;
      end

      // R and B
      s_axi_rready = !r_hold && go(r_stall_percent);
      s_axi_bready = !b_hold && go(b_stall_percent);
    end
    ar_fire = 1'b0;
    aw_fire = 1'b0;
    w_fire  = 1'b0;
  end

  initial begin
    ar_idle_percent = 0;
    aw_idle_percent = 0;
    w_idle_percent  = 0;
    r_stall_percent = 0;
    b_stall_percent = 0;
    r_hold          = 1'b0;
    b_hold          = 1'b0;
    ar_fire         = 1'b0;
    aw_fire         = 1'b0;
    w_fire          = 1'b0;
    s_axi_arvalid   = 1'b0;
    s_axi_arid      = '0;
    s_axi_araddr    = '0;
    s_axi_arlen     = '0;
    s_axi_arsize    = '0;
    s_axi_arburst   = '0;
    s_axi_arqos     = '0;
    s_axi_awvalid   = 1'b0;
    s_axi_awid      = '0;
    s_axi_awaddr    = '0;
    s_axi_awlen     = '0;
    s_axi_awsize    = '0;
    s_axi_awburst   = '0;
    s_axi_wvalid    = 1'b0;
    s_axi_wdata     = '0;
    s_axi_wstrb     = '0;
    s_axi_wlast     = 1'b0;
    s_axi_rready    = 1'b0;
    s_axi_bready    = 1'b0;
  end

endmodule
