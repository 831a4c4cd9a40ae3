// ============================================================================
// dmc_regfile.sv  AXI4-Lite slave and configuration registers
// ============================================================================

module dmc_regfile (
  input  logic        csr_clk,
  input  logic        rst_port_n,
  input  logic        rst_logic_n,

  // AXI4-Lite slave
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // Configuration
  output logic [7:0]  cfg_wm_high,
  output logic [7:0]  cfg_wm_low,
  output logic [7:0]  cfg_urgent_count,
  output logic [15:0] cfg_urgent_age,
  output logic [1:0]  cfg_hash_select,
  output logic [3:0]  cfg_qos_display,
  output logic [3:0]  cfg_qos_cpu,
  output logic [15:0] cfg_starvation_limit,

  // Status and events from core_clk flops
  input  logic [7:0]  status_occupancy,
  input  logic        status_batch_active,
  input  logic        status_batch_forced,
  input  logic        status_batch_paused,
  input  logic        event_illegal_read,
  input  logic        event_illegal_write,
  input  logic        event_bank_full,
  input  logic        event_urgent_pause,
  input  logic        event_starved_grant
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  // Word addresses. Byte address bits 1:0 are ignored and the byte lanes
  // follow wstrb alone, so an unaligned address reaches the word holding it.
  localparam logic [9:0] WATERMARK_WORD = 10'h000;
  localparam logic [9:0] URGENT_WORD    = 10'h001;
  localparam logic [9:0] HASH_WORD      = 10'h002;
  localparam logic [9:0] QOS_WORD       = 10'h003;
  localparam logic [9:0] STARVE_WORD    = 10'h004;
  localparam logic [9:0] STATUS_WORD    = 10'h005;
  localparam logic [9:0] EVENTS_WORD    = 10'h006;

  localparam logic [1:0] RESP_OKAY = 2'b00;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic        aw_accept;
  logic        w_accept;
  logic        aw_pending;
  logic        aw_pending_next;
  logic        w_pending;
  logic        w_pending_next;
  logic        aw_present;
  logic        w_present;
  logic        write_commit;
  logic [9:0]  held_word;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign aw_accept = s_axil_awvalid & s_axil_awready;
  assign w_accept  = s_axil_wvalid & s_axil_wready;

  // A half is present from its handshake cycle on, so a write is performed in
  // the cycle of the later handshake unless a B response is still waiting.
  assign aw_present   = aw_pending | aw_accept;
  assign w_present    = w_pending | w_accept;
  assign write_commit = aw_present & w_present & ~s_axil_bvalid;

  assign aw_pending_next = aw_present & ~write_commit;
  assign w_pending_next  = w_present & ~write_commit;

  assign write_word   = aw_pending ? held_word : s_axil_awaddr[11:2];
  assign write_data   = w_pending ? held_data : s_axil_wdata;
  assign write_strobe = w_pending ? held_strobe : s_axil_wstrb;

  // Holding
  always_ff @(posedge csr_clk) begin
    if (!rst_logic_n) begin
      aw_pending <= 1'b0;
      w_pending  <= 1'b0;
    end else begin
      aw_pending <= aw_pending_next;
      w_pending  <= w_pending_next;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (!rst_logic_n) begin
      held_word <= '0;
    end else if (aw_accept) begin
      held_word <= s_axil_awaddr[11:2];
    end
  end

  always_ff @(posedge csr_clk) begin
    if (!rst_logic_n) begin
      held_data   <= '0;
      held_strobe <= '0;
    end else if (w_accept) begin
      held_data   <= s_axil_wdata;
      held_strobe <= s_axil_wstrb;
    end
  end

  // Port handshakes
  // Each ready register mirrors the holding flag of the next cycle, which
  // keeps a transfer from arriving while its flag is still set.
  always_ff @(posedge csr_clk) begin
    if (!rst_port_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
    end else begin
      s_axil_awready <= ~aw_pending_next;
      s_axil_wready  <= ~w_pending_next;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (!rst_port_n) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_commit) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  assign s_axil_bresp = RESP_OKAY;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic write_watermark;
  logic write_urgent;
  logic write_hash;
  logic write_qos;
  logic write_starve;
  logic write_events;

  assign write_watermark = write_commit & (write_word == WATERMARK_WORD);
  assign write_urgent    = write_commit & (write_word == URGENT_WORD);
  assign write_hash      = write_commit & (write_word == HASH_WORD);
  assign write_qos       = write_commit & (write_word == QOS_WORD);
  assign write_starve    = write_commit & (write_word == STARVE_WORD);
  assign write_events    = write_commit & (write_word == EVENTS_WORD);

  // WATERMARK
  always_ff @(posedge csr_clk) begin
    if (!rst_logic_n) begin
      cfg_wm_high <= 8'd96;
      cfg_wm_low  <= 8'd32;
    end else if (write_watermark) begin
      if (write_strobe[0]) begin
        cfg_wm_high <= write_data[7:0];
      end
      if (write_strobe[2]) begin
        cfg_wm_low <= write_data[23:16];
      end
    end
  end

  // URGENT
  always_ff @(posedge csr_clk) begin
    if (!rst_logic_n) begin
      cfg_urgent_count <= 8'd4;
      cfg_urgent_age   <= 16'd64;
    end else if (write_urgent) begin
      if (write_strobe[0]) begin
        cfg_urgent_count <= write_data[7:0];
      end
      if (write_strobe[2]) begin
        cfg_urgent_age[7:0] <= write_data[23:16];
      end
      if (write_strobe[3]) begin
        cfg_urgent_age[15:8] <= write_data[31:24];
      end
    end
  end

  // HASH
  always_ff @(posedge csr_clk) begin
    if (!rst_logic_n) begin
      cfg_hash_select <= 2'd1;
    end else if (write_hash && write_strobe[0]) begin
      cfg_hash_select <= write_data[1:0];
    end
  end

  // QOS
  always_ff @(posedge csr_clk) begin
    if (!rst_logic_n) begin
      cfg_qos_display <= 4'd12;
      cfg_qos_cpu     <= 4'd4;
    end else if (write_qos) begin
      if (write_strobe[0]) begin
        cfg_qos_display <= write_data[3:0];
      end
      if (write_strobe[1]) begin
        cfg_qos_cpu <= write_data[11:8];
      end
    end
  end

  // STARVE
  always_ff @(posedge csr_clk) begin
    if (!rst_logic_n) begin
      cfg_starvation_limit <= 16'd256;
    end else if (write_starve) begin
      if (write_strobe[0]) begin
        cfg_starvation_limit[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        cfg_starvation_limit[15:8] <= write_data[15:8];
      end
    end
  end

  // EVENTS
  // An event wins over a clear of the same bit in the same cycle, so no event
  // is lost to a write-one-to-clear.
  logic [4:0] events;
  logic [4:0] event_set;
  logic [4:0] event_clear;

  assign event_set   = {event_starved_grant, event_urgent_pause, event_bank_full, event_illegal_write,
                        event_illegal_read};
  assign event_clear = (write_events && write_strobe[0]) ? write_data[4:0] : 5'b00000;

  always_ff @(posedge csr_clk) begin
    if (!rst_logic_n) begin
      events <= 5'b00000;
    end else begin
      events <= event_set | (events & ~event_clear);
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        ar_accept;
  logic        rvalid_next;
  logic [31:0] read_value;

  assign ar_accept   = s_axil_arvalid & s_axil_arready;
  assign rvalid_next = ar_accept | (s_axil_rvalid & ~s_axil_rready);

  // Read data mux
  // Status inputs come from core_clk flops and are sampled directly because
  // the 2:1 crossing is timed.
  always_comb begin
    case (s_axil_araddr[11:2])
      WATERMARK_WORD: read_value = {8'h00, cfg_wm_low, 8'h00, cfg_wm_high};
      URGENT_WORD:    read_value = {cfg_urgent_age, 8'h00, cfg_urgent_count};
      HASH_WORD:      read_value = {30'h0, cfg_hash_select};
      QOS_WORD:       read_value = {20'h0, cfg_qos_cpu, 4'h0, cfg_qos_display};
      STARVE_WORD:    read_value = {16'h0, cfg_starvation_limit};
      STATUS_WORD:    read_value = {21'h0, status_batch_paused, status_batch_forced, status_batch_active, status_occupancy};
      EVENTS_WORD:    read_value = {27'h0, events};
      default:        read_value = 32'h0;
    endcase
  end

  always_ff @(posedge csr_clk) begin
    if (!rst_logic_n) begin
      s_axil_rdata <= '0;
    end else if (ar_accept) begin
      s_axil_rdata <= read_value;
    end
  end

  // Port handshakes
  always_ff @(posedge csr_clk) begin
    if (!rst_port_n) begin
      s_axil_rvalid  <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_rvalid  <= rvalid_next;
      s_axil_arready <= ~rvalid_next;
    end
  end

  assign s_axil_rresp = RESP_OKAY;

endmodule
