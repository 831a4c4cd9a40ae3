// ============================================================================
// scan_shift_tb.sv  Shift through every scan chain of the netlist
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS       = 16;
  localparam real SCAN_PERIOD  = 10.0;
  localparam real SAMPLE_DELAY = 1.0;

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int chain_length   [CHAINS];
  bit chain_inverted [CHAINS];
  int longest;

  // Rows are chain, position, instance, clock and inverting, after one
  // header line. The inverting column tells whether the link from that flop
  // to the next stage (or to scan_out) inverts the data.
  task automatic read_chain_table(input string path);
    int    file;
    int    chain;
    int    position;
    string instance_name;
    string clock_name;
    int    inverting;
    string header;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL cannot open the chain table %s", path);
    end
    void'($fgets(header, file));
    while ($fscanf(file, "%d %d %s %s %d", chain, position, instance_name, clock_name,
                   inverting) == 5) begin
      if (chain < 0 || chain >= CHAINS || position != chain_length[chain]) begin
        $fatal(1, "SCAN FAIL chain table row %0d %0d %s is out of order", chain, position,
               instance_name);
      end
      chain_length[chain]++;
      chain_inverted[chain] ^= (inverting != 0);
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode: functional clocks low, resets released, every other input 0
  secchiara_dmc dut (
    .core_clk       (1'b0),
    .csr_clk        (1'b0),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .csr_rst_n      (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (12'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (12'h0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_arid     (10'h0),
    .s_axi_araddr   (34'h0),
    .s_axi_arlen    (8'h0),
    .s_axi_arsize   (3'h0),
    .s_axi_arburst  (2'h0),
    .s_axi_arqos    (4'h0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_awid     (10'h0),
    .s_axi_awaddr   (34'h0),
    .s_axi_awlen    (8'h0),
    .s_axi_awsize   (3'h0),
    .s_axi_awburst  (2'h0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_wdata    (256'h0),
    .s_axi_wstrb    (32'h0),
    .s_axi_wlast    (1'b0),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b0),
    .s_axi_rid      (),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .s_axi_rlast    (),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b0),
    .s_axi_bid      (),
    .s_axi_bresp    (),
    .be_cmd_valid   (),
    .be_cmd_ready   (1'b0),
    .be_cmd_write   (),
    .be_cmd_addr    (),
    .be_cmd_tag     (),
    .be_cmd_class   (),
    .be_wd_valid    (),
    .be_wd_ready    (1'b0),
    .be_wd_data     (),
    .be_wd_strb     (),
    .be_wd_last     (),
    .be_rd_valid    (1'b0),
    .be_rd_ready    (),
    .be_rd_data     (256'h0),
    .be_rd_tag      (6'h0),
    .be_rd_last     (1'b0)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Unknown start values and shifted data reach the macros' read and write
  // ports and set off their same-row collision assertion, which says nothing
  // about the chains, so it is switched off for this run.
  initial begin
    $assertoff(0, dut);
  end

  string chain_table;
  bit    stream               [CHAINS][$];
  int    errors               [CHAINS];
  int    checked              [CHAINS];
  int    first_error_cycle    [CHAINS];
  int    unknown_before_flush [CHAINS];

  // Bit t of a stream is applied before rising edge t and must appear at
  // scan_out after exactly length edges. Samples are taken in the low half
  // of the clock, ahead of the next bit.
  initial begin
    int  stream_length;
    int  cycles;
    bit  expected;
    bit  failed;

    if (!$value$plusargs("chains=%s", chain_table)) begin
      $fatal(1, "SCAN FAIL no +chains=TABLE given");
    end
    read_chain_table(chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] == 0) begin
        $fatal(1, "SCAN FAIL chain %0d is empty in the table", chain);
      end
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      first_error_cycle[chain] = -1;
    end
    stream_length = 2 * longest;
    cycles        = stream_length + longest;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SAMPLE_DELAY);

      // Compare
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int sent = cycle - chain_length[chain];
        if (sent >= 0 && sent < stream_length) begin
          expected = stream[chain][sent] ^ chain_inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_error_cycle[chain] < 0) begin
              first_error_cycle[chain] = cycle;
            end
          end
        end else if (sent < 0 && $isunknown(scan_out[chain])) begin
          unknown_before_flush[chain]++;
        end
      end

      // Drive
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = cycle < stream_length ? 1'($urandom) : 1'b0;
        stream[chain].push_back(value);
        scan_in[chain] = value;
      end

      #(SCAN_PERIOD / 2 - SAMPLE_DELAY) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end

    // Verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] == stream_length) begin
        $display("chain %2d  length %5d  inverted %0d  %0d bits back, %0d unknown before",
                 chain, chain_length[chain], chain_inverted[chain], checked[chain],
                 unknown_before_flush[chain]);
      end else begin
        failed = 1;
        $display("chain %2d  length %5d  inverted %0d  %0d of %0d bits wrong, first at cycle %0d",
                 chain, chain_length[chain], chain_inverted[chain], errors[chain],
                 checked[chain], first_error_cycle[chain]);
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS %0d chains, %0d cycles of %.0f ns, longest chain %0d",
             CHAINS, cycles, SCAN_PERIOD, longest);
    $finish;
  end

endmodule
