// ============================================================================
// secchiara_dmc_xprop_tb.sv  Known control outputs after reset
// ============================================================================

module secchiara_dmc_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 20;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic core_clk;
  logic csr_clk;
  logic core_rst_n = 1'b0;
  logic csr_rst_n  = 1'b0;

  // Rising edges aligned
  initial begin
    core_clk = 1'b0;
    forever #0.625 core_clk = ~core_clk;
  end

  initial begin
    csr_clk = 1'b0;
    forever #1.25 csr_clk = ~csr_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [15:0]  scan_out;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axi_arready;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_rvalid;
  logic [9:0]   s_axi_rid;
  logic [255:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_bvalid;
  logic [9:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         be_cmd_valid;
  logic         be_cmd_write;
  logic [27:0]  be_cmd_addr;
  logic [5:0]   be_cmd_tag;
  logic [1:0]   be_cmd_class;
  logic         be_wd_valid;
  logic [255:0] be_wd_data;
  logic [31:0]  be_wd_strb;
  logic         be_wd_last;
  logic         be_rd_ready;

  // Every input but the clocks and resets idles at 0
  secchiara_dmc dut (
    .core_clk       (core_clk),
    .csr_clk        (csr_clk),
    .scan_clk       (1'b0),
    .core_rst_n     (core_rst_n),
    .csr_rst_n      (csr_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'h0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_arid     (10'h0),
    .s_axi_araddr   (34'h0),
    .s_axi_arlen    (8'h0),
    .s_axi_arsize   (3'h0),
    .s_axi_arburst  (2'h0),
    .s_axi_arqos    (4'h0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awid     (10'h0),
    .s_axi_awaddr   (34'h0),
    .s_axi_awlen    (8'h0),
    .s_axi_awsize   (3'h0),
    .s_axi_awburst  (2'h0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (256'h0),
    .s_axi_wstrb    (32'h0),
    .s_axi_wlast    (1'b0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .s_axi_rid      (s_axi_rid),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rlast    (s_axi_rlast),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_bid      (s_axi_bid),
    .s_axi_bresp    (s_axi_bresp),
    .be_cmd_valid   (be_cmd_valid),
    .be_cmd_ready   (1'b0),
    .be_cmd_write   (be_cmd_write),
    .be_cmd_addr    (be_cmd_addr),
    .be_cmd_tag     (be_cmd_tag),
    .be_cmd_class   (be_cmd_class),
    .be_wd_valid    (be_wd_valid),
    .be_wd_ready    (1'b0),
    .be_wd_data     (be_wd_data),
    .be_wd_strb     (be_wd_strb),
    .be_wd_last     (be_wd_last),
    .be_rd_valid    (1'b0),
    .be_rd_ready    (be_rd_ready),
    .be_rd_data     (256'h0),
    .be_rd_tag      (6'h0),
    .be_rd_last     (1'b0)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int sample_count  = 0;
  int unknown_count = 0;
  bit reported [string];

  // Each unknown output is reported once, at its first sample
  task automatic check_known(input string name, input logic [31:0] value);
    sample_count++;
    if ($isunknown(value)) begin
      unknown_count++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $error("XPROP %s = %0b at %0t", name, value, $realtime);
      end
    end
  endtask

  task automatic check_controls();
    check_known("s_axil_awready", 32'(s_axil_awready));
    check_known("s_axil_wready", 32'(s_axil_wready));
    check_known("s_axil_bvalid", 32'(s_axil_bvalid));
    check_known("s_axil_bresp", 32'(s_axil_bresp));
    check_known("s_axil_arready", 32'(s_axil_arready));
    check_known("s_axil_rvalid", 32'(s_axil_rvalid));
    check_known("s_axil_rdata", s_axil_rdata);
    check_known("s_axil_rresp", 32'(s_axil_rresp));
    check_known("s_axi_arready", 32'(s_axi_arready));
    check_known("s_axi_awready", 32'(s_axi_awready));
    check_known("s_axi_wready", 32'(s_axi_wready));
    check_known("s_axi_rvalid", 32'(s_axi_rvalid));
    check_known("s_axi_rresp", 32'(s_axi_rresp));
    check_known("s_axi_rlast", 32'(s_axi_rlast));
    check_known("s_axi_bvalid", 32'(s_axi_bvalid));
    check_known("s_axi_bresp", 32'(s_axi_bresp));
    check_known("be_cmd_valid", 32'(be_cmd_valid));
    check_known("be_cmd_write", 32'(be_cmd_write));
    check_known("be_wd_valid", 32'(be_wd_valid));
    check_known("be_wd_last", 32'(be_wd_last));
    check_known("be_rd_ready", 32'(be_rd_ready));
  endtask

  // Each reset is held for eight cycles of its own clock and released between
  // edges. The outputs are checked from the later release on, on the falling
  // edge of core_clk, when every register has settled.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge csr_clk);
    @(negedge csr_clk);
    csr_rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      check_controls();
      @(negedge core_clk);
    end
    if (unknown_count == 0) begin
      $display("XPROP PASS %0d samples known in %0d cycles", sample_count, CHECK_CYCLES);
    end else begin
      $display("XPROP FAIL %0d of %0d samples unknown", unknown_count, sample_count);
    end
    $finish;
  end

endmodule
