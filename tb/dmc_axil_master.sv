// ============================================================================
// dmc_axil_master.sv  AXI4-Lite master for the register file
// ============================================================================

module dmc_axil_master (
  input  logic        core_clk,
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [11:0] s_axil_awaddr,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  input  logic [1:0]  s_axil_bresp,
  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  output logic [11:0] s_axil_araddr,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp
);

  import dmc_tb_pkg::*;

  // Chance in percent that BREADY or RREADY is low for a cycle
  int b_stall_percent;
  int r_stall_percent;
  bit b_hold;

  // Register clock cycles between AW and W (negative: W goes first)
  int w_offset;

  // ==========================================================================
  // Requests
  // ==========================================================================
  // Tests queue accesses and wait on the finished counts. Writes and reads
  // are served by separate processes, so one of each can be outstanding.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } access_t;

  access_t     write_requests  [$];
  access_t     read_requests   [$];
  int          writes_submitted;
  int          writes_finished;
  int          reads_submitted;
  int          reads_finished;
  bit          write_completed [int];
  bit          read_completed  [int];
  logic [31:0] read_data       [int];

  function automatic int submit_write(logic [11:0] address, logic [31:0] data,
                                      logic [3:0] strobe);
    write_requests.push_back('{address: address, data: data, strobe: strobe});
    writes_submitted++;
    return writes_submitted - 1;
  endfunction

  function automatic int submit_read(logic [11:0] address);
    read_requests.push_back('{address: address, data: '0, strobe: '0});
    reads_submitted++;
    return reads_submitted - 1;
  endfunction

  function automatic bit go(int stall_percent);
    return stall_percent <= 0 || $urandom_range(99) >= stall_percent;
  endfunction

  // Inputs change at the core falling edge inside the first half of a
  // register clock cycle, away from the edges of both clocks.
  task automatic to_drive_point();
    do
      @(negedge core_clk);
    while (!csr_clk);
  endtask

  // The master is reset with the register file and drops its transaction
  always @(negedge csr_rst_n) begin
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
  end

  // ==========================================================================
  // Write
  // ==========================================================================
  task automatic write_register(access_t request, output bit completed);
    bit aw_done;
    bit w_done;
    int step;

    completed      = 1'b0;
    s_axil_awaddr  = request.address;
    s_axil_wdata   = request.data;
    s_axil_wstrb   = request.strobe;
    aw_done        = 1'b0;
    w_done         = 1'b0;
    step           = 0;

    // Address and data
    while (!(aw_done && w_done)) begin
      if (!aw_done)
        s_axil_awvalid = step >= (w_offset < 0 ? -w_offset : 0);
      if (!w_done)
        s_axil_wvalid = step >= (w_offset > 0 ? w_offset : 0);
      @(posedge csr_clk);
      if (!csr_rst_n)
        return;
      if (s_axil_awvalid && s_axil_awready)
        aw_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        w_done = 1'b1;
      to_drive_point();
      if (!csr_rst_n)
        return;
      if (aw_done)
        s_axil_awvalid = 1'b0;
      if (w_done)
        s_axil_wvalid = 1'b0;
      step++;
    end

    // Response
    forever begin
      s_axil_bready = !b_hold && go(b_stall_percent);
      @(posedge csr_clk);
      if (!csr_rst_n)
        return;
      if (s_axil_bvalid && s_axil_bready)
        break;
      to_drive_point();
      if (!csr_rst_n)
        return;
    end
    completed = 1'b1;
    to_drive_point();
    s_axil_bready = 1'b0;
  endtask

  initial begin
    forever begin
      access_t request;
      bit      completed;
      wait (writes_submitted > writes_finished && csr_rst_n);
      to_drive_point();
      if (!csr_rst_n)
        continue;
      request = write_requests.pop_front();
      write_register(request, completed);
      write_completed[writes_finished] = completed;
      writes_finished++;
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================
  task automatic read_register(access_t request, output logic [31:0] data,
                               output bit completed);
    completed      = 1'b0;
    data           = '0;
    s_axil_araddr  = request.address;
    s_axil_arvalid = 1'b1;
    forever begin
      @(posedge csr_clk);
      if (!csr_rst_n)
        return;
      if (s_axil_arready)
        break;
    end
    to_drive_point();
    s_axil_arvalid = 1'b0;
    forever begin
      if (!csr_rst_n)
        return;
      s_axil_rready = go(r_stall_percent);
      @(posedge csr_clk);
      if (!csr_rst_n)
        return;
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        break;
      end
      to_drive_point();
    end
    completed = 1'b1;
    to_drive_point();
    s_axil_rready = 1'b0;
  endtask

  initial begin
    forever begin
      access_t     request;
      logic [31:0] data;
      bit          completed;
      wait (reads_submitted > reads_finished && csr_rst_n);
      to_drive_point();
      if (!csr_rst_n)
        continue;
      request = read_requests.pop_front();
      read_register(request, data, completed);
      read_data[reads_finished]      = data;
      read_completed[reads_finished] = completed;
      reads_finished++;
    end
  end

  initial begin
    b_stall_percent  = 0;
    r_stall_percent  = 0;
    b_hold           = 1'b0;
    w_offset         = 0;
    writes_submitted = 0;
    writes_finished  = 0;
    reads_submitted  = 0;
    reads_finished   = 0;
    s_axil_awvalid   = 1'b0;
    s_axil_awaddr    = '0;
    s_axil_wvalid    = 1'b0;
    s_axil_wdata     = '0;
    s_axil_wstrb     = '0;
    s_axil_bready    = 1'b0;
    s_axil_arvalid   = 1'b0;
    s_axil_araddr    = '0;
    s_axil_rready    = 1'b0;
  end

endmodule
