// ============================================================================
// secchiara_dmc.sv  Write-drain-aware QoS front end of one channel
// ============================================================================

module secchiara_dmc #(
  parameter int RQ_DEPTH = 12
) (
  // clocks, resets, test (west edge)
  input  logic         core_clk,
  input  logic         csr_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         csr_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,          // tied low in RTL until the chains are stitched
  // AXI4-Lite slave, csr_clk (west edge)
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  // AXI4 read address (north, order 1)
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [9:0]   s_axi_arid,
  input  logic [33:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic [3:0]   s_axi_arqos,
  // AXI4 write address (north, order 2)
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [9:0]   s_axi_awid,
  input  logic [33:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  // AXI4 write data (north, order 3)
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [255:0] s_axi_wdata,
  input  logic [31:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  // AXI4 read data (north, order 4)
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [9:0]   s_axi_rid,
  output logic [255:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  // AXI4 write response (north, order 5)
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [9:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  // back-end command (north, order 6)
  output logic         be_cmd_valid,
  input  logic         be_cmd_ready,
  output logic         be_cmd_write,
  output logic [27:0]  be_cmd_addr,
  output logic [5:0]   be_cmd_tag,
  output logic [1:0]   be_cmd_class,
  // back-end write data (north, order 7)
  output logic         be_wd_valid,
  input  logic         be_wd_ready,
  output logic [255:0] be_wd_data,
  output logic [31:0]  be_wd_strb,
  output logic         be_wd_last,
  // back-end read return (north, order 8)
  input  logic         be_rd_valid,
  output logic         be_rd_ready,
  input  logic [255:0] be_rd_data,
  input  logic [5:0]   be_rd_tag,
  input  logic         be_rd_last
);

  import dmc_pkg::*;

  localparam int SLOT_BITS = $clog2(RQ_DEPTH);
  localparam int COUNT_W   = $clog2(RQ_DEPTH + 1);

  // ============================================================================
  // Clocks and resets
  // ============================================================================
  logic clk;
  logic csr_tree_clk;
  logic rst_port_n;
  logic rst_logic_n;
  logic csr_port_n;
  logic csr_logic_n;

  dmc_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (clk)
  );

  dmc_clock_mux u_csr_clock_mux (
    .func_clk  (csr_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (csr_tree_clk)
  );

  dmc_reset_sync u_core_reset (
    .clk         (clk),
    .rst_in_n    (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_port_n  (rst_port_n),
    .rst_logic_n (rst_logic_n)
  );

  dmc_reset_sync u_csr_reset (
    .clk         (csr_tree_clk),
    .rst_in_n    (csr_rst_n),
    .scan_mode   (scan_mode),
    .rst_port_n  (csr_port_n),
    .rst_logic_n (csr_logic_n)
  );

  // Chains are stitched by the flow
  assign scan_out = 16'd0;

  // ============================================================================
  // Register file
  // ============================================================================
  logic [7:0]  cfg_wm_high;
  logic [7:0]  cfg_wm_low;
  logic [7:0]  cfg_urgent_count;
  logic [15:0] cfg_urgent_age;
  logic [1:0]  cfg_hash_select;
  logic [3:0]  cfg_qos_display;
  logic [3:0]  cfg_qos_cpu;
  logic [15:0] cfg_starvation_limit;
  logic [7:0]  status_occupancy;
  logic        status_batch_active;
  logic        status_batch_forced;
  logic        status_batch_paused;
  logic        illegal_read_pulse;
  logic        illegal_write_pulse;
  logic        bank_full_pulse;
  logic        urgent_pause_pulse;
  logic        starved_grant_pulse;
  logic        illegal_read_held;
  logic        illegal_write_held;
  logic        bank_full_held;
  logic        urgent_pause_held;
  logic        starved_grant_held;

  dmc_regfile u_regfile (
    .csr_clk              (csr_tree_clk),
    .rst_port_n           (csr_port_n),
    .rst_logic_n          (csr_logic_n),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .cfg_wm_high          (cfg_wm_high),
    .cfg_wm_low           (cfg_wm_low),
    .cfg_urgent_count     (cfg_urgent_count),
    .cfg_urgent_age       (cfg_urgent_age),
    .cfg_hash_select      (cfg_hash_select),
    .cfg_qos_display      (cfg_qos_display),
    .cfg_qos_cpu          (cfg_qos_cpu),
    .cfg_starvation_limit (cfg_starvation_limit),
    .status_occupancy     (status_occupancy),
    .status_batch_active  (status_batch_active),
    .status_batch_forced  (status_batch_forced),
    .status_batch_paused  (status_batch_paused),
    .event_illegal_read   (illegal_read_held),
    .event_illegal_write  (illegal_write_held),
    .event_bank_full      (bank_full_held),
    .event_urgent_pause   (urgent_pause_held),
    .event_starved_grant  (starved_grant_held)
  );

  dmc_event_hold u_illegal_read_hold (
    .clk       (clk),
    .rst_n     (rst_logic_n),
    .event_in  (illegal_read_pulse),
    .event_out (illegal_read_held)
  );

  dmc_event_hold u_illegal_write_hold (
    .clk       (clk),
    .rst_n     (rst_logic_n),
    .event_in  (illegal_write_pulse),
    .event_out (illegal_write_held)
  );

  dmc_event_hold u_bank_full_hold (
    .clk       (clk),
    .rst_n     (rst_logic_n),
    .event_in  (bank_full_pulse),
    .event_out (bank_full_held)
  );

  dmc_event_hold u_urgent_pause_hold (
    .clk       (clk),
    .rst_n     (rst_logic_n),
    .event_in  (urgent_pause_pulse),
    .event_out (urgent_pause_held)
  );

  dmc_event_hold u_starved_grant_hold (
    .clk       (clk),
    .rst_n     (rst_logic_n),
    .event_in  (starved_grant_pulse),
    .event_out (starved_grant_held)
  );

  // ============================================================================
  // Tag array
  // ============================================================================
  logic [BURST_W-1:0]     tag_read_addr;
  logic [TAG_ENTRIES-1:0] tag_read_match;
  logic [TAG_ENTRIES-1:0] tag_read_youngest;
  logic                   tag_read_forward_ok;
  logic [BURST_W-1:0]     tag_write_addr;
  logic [TAG_ENTRIES-1:0] tag_write_match;
  logic [TAG_ENTRIES-1:0] tag_alive;
  logic [TAG_ENTRIES-1:0] tag_closed;
  logic [TAG_ENTRIES-1:0] tag_busy;
  logic [TAG_ENTRIES-1:0] tag_urgent;
  logic [TAG_ENTRIES-1:0] tag_drain_ready;
  logic [INDEX_W-1:0]     tag_lookup_index;
  logic [BURST_W-1:0]     tag_lookup_addr;
  logic                   alloc_valid;
  logic [INDEX_W-1:0]     alloc_index;
  logic [BURST_W-1:0]     alloc_addr;
  logic [TAG_ENTRIES-1:0] alloc_match;
  logic                   merge_valid;
  logic [INDEX_W-1:0]     merge_index;
  logic                   done_valid;
  logic [INDEX_W-1:0]     done_index;
  logic [1:0]             done_full;
  logic [TAG_ENTRIES-1:0] merge_target;
  logic                   close_valid;
  logic [INDEX_W-1:0]     close_index;
  logic                   urgent_valid;
  logic [TAG_ENTRIES-1:0] urgent_mask;
  logic [TAG_ENTRIES-1:0] read_target;
  logic                   choose_valid;
  logic [INDEX_W-1:0]     choose_index;
  logic                   free_valid;
  logic [INDEX_W-1:0]     free_index;
  logic                   increment_valid;
  logic [INDEX_W-1:0]     increment_index;
  logic                   decrement_valid;
  logic [INDEX_W-1:0]     decrement_index;

  dmc_tag_array u_tag_array (
    .clk             (clk),
    .rst_n           (rst_logic_n),
    .scan_en         (scan_en),
    .read_addr       (tag_read_addr),
    .read_match      (tag_read_match),
    .read_youngest   (tag_read_youngest),
    .read_forward_ok (tag_read_forward_ok),
    .write_addr      (tag_write_addr),
    .write_match     (tag_write_match),
    .alive           (tag_alive),
    .closed          (tag_closed),
    .busy            (tag_busy),
    .urgent          (tag_urgent),
    .drain_ready     (tag_drain_ready),
    .lookup_index    (tag_lookup_index),
    .lookup_addr     (tag_lookup_addr),
    .alloc_valid     (alloc_valid),
    .alloc_index     (alloc_index),
    .alloc_addr      (alloc_addr),
    .alloc_match     (alloc_match),
    .merge_valid     (merge_valid),
    .merge_index     (merge_index),
    .done_valid      (done_valid),
    .done_index      (done_index),
    .done_full       (done_full),
    .close_valid     (close_valid),
    .close_index     (close_index),
    .urgent_valid    (urgent_valid),
    .urgent_mask     (urgent_mask),
    .choose_valid    (choose_valid),
    .choose_index    (choose_index),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .increment_valid (increment_valid),
    .increment_index (increment_index),
    .decrement_valid (decrement_valid),
    .decrement_index (decrement_index)
  );

  // ============================================================================
  // Buffer banks
  // ============================================================================
  logic [BANKS-1:0]  bank_write_valid;
  logic [5:0]        bank_write_row;
  logic [DATA_W-1:0] bank_write_data;
  logic [STRB_W-1:0] bank_write_strb;
  logic [BANKS-1:0]  bank_strobe_write_valid;
  logic [SLOT_W-1:0] bank_strobe_write_slot;
  logic [63:0]       bank_strobe_write_data;
  logic [63:0]       bank_strobe_write_mask;
  logic [BANKS-1:0]  bank_merge_read_valid;
  logic [SLOT_W-1:0] bank_merge_read_slot;
  logic [BANKS-1:0]  bank_forward_valid;
  logic [5:0]        bank_forward_row;
  logic [BANKS-1:0]  bank_forward_grant;
  logic [BANKS-1:0]  bank_drain_valid;
  logic [5:0]        bank_drain_row [BANKS];
  logic [BANKS-1:0]  bank_drain_strobe;
  logic [BANKS-1:0]  bank_drain_grant;
  logic [DATA_W-1:0] bank_read_data [BANKS];
  logic [63:0]       bank_strobe_data [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    dmc_buffer_bank u_bank (
      .clk                (clk),
      .rst_n              (rst_logic_n),
      .write_valid        (bank_write_valid[bank]),
      .write_row          (bank_write_row),
      .write_data         (bank_write_data),
      .write_strb         (bank_write_strb),
      .strobe_write_valid (bank_strobe_write_valid[bank]),
      .strobe_write_slot  (bank_strobe_write_slot),
      .strobe_write_data  (bank_strobe_write_data),
      .strobe_write_mask  (bank_strobe_write_mask),
      .merge_read_valid   (bank_merge_read_valid[bank]),
      .merge_read_slot    (bank_merge_read_slot),
      .forward_valid      (bank_forward_valid[bank]),
      .forward_row        (bank_forward_row),
      .forward_grant      (bank_forward_grant[bank]),
      .drain_valid        (bank_drain_valid[bank]),
      .drain_row          (bank_drain_row[bank]),
      .drain_strobe       (bank_drain_strobe[bank]),
      .drain_grant        (bank_drain_grant[bank]),
      .read_data          (bank_read_data[bank]),
      .strobe_data        (bank_strobe_data[bank])
    );
  end

  // ============================================================================
  // Write side
  // ============================================================================
  dmc_write_intake u_write_intake (
    .clk                     (clk),
    .rst_port_n              (rst_port_n),
    .rst_logic_n             (rst_logic_n),
    .scan_en                 (scan_en),
    .s_axi_awvalid           (s_axi_awvalid),
    .s_axi_awready           (s_axi_awready),
    .s_axi_awid              (s_axi_awid),
    .s_axi_awaddr            (s_axi_awaddr),
    .s_axi_awlen             (s_axi_awlen),
    .s_axi_awsize            (s_axi_awsize),
    .s_axi_awburst           (s_axi_awburst),
    .s_axi_wvalid            (s_axi_wvalid),
    .s_axi_wready            (s_axi_wready),
    .s_axi_wdata             (s_axi_wdata),
    .s_axi_wstrb             (s_axi_wstrb),
    .s_axi_bvalid            (s_axi_bvalid),
    .s_axi_bready            (s_axi_bready),
    .s_axi_bid               (s_axi_bid),
    .s_axi_bresp             (s_axi_bresp),
    .cfg_hash_select         (cfg_hash_select),
    .tag_write_addr          (tag_write_addr),
    .tag_write_match         (tag_write_match),
    .tag_alive               (tag_alive),
    .tag_closed              (tag_closed),
    .tag_busy                (tag_busy),
    .alloc_valid             (alloc_valid),
    .alloc_index             (alloc_index),
    .alloc_addr              (alloc_addr),
    .alloc_match             (alloc_match),
    .merge_valid             (merge_valid),
    .merge_index             (merge_index),
    .done_valid              (done_valid),
    .done_index              (done_index),
    .done_full               (done_full),
    .merge_target            (merge_target),
    .bank_write_valid        (bank_write_valid),
    .bank_write_row          (bank_write_row),
    .bank_write_data         (bank_write_data),
    .bank_write_strb         (bank_write_strb),
    .bank_strobe_write_valid (bank_strobe_write_valid),
    .bank_strobe_write_slot  (bank_strobe_write_slot),
    .bank_strobe_write_data  (bank_strobe_write_data),
    .bank_strobe_write_mask  (bank_strobe_write_mask),
    .bank_merge_read_valid   (bank_merge_read_valid),
    .bank_merge_read_slot    (bank_merge_read_slot),
    .bank_strobe_data        (bank_strobe_data),
    .event_illegal_write     (illegal_write_pulse),
    .event_bank_full         (bank_full_pulse)
  );

  logic               pause_request;
  logic               drain_command_valid;
  logic [BURST_W-1:0] drain_command_addr;
  logic [INDEX_W-1:0] drain_command_index;
  logic               drain_command_high;
  logic               drain_command_accept;

  dmc_drain_engine u_drain_engine (
    .clk                 (clk),
    .rst_port_n          (rst_port_n),
    .rst_logic_n         (rst_logic_n),
    .scan_en             (scan_en),
    .cfg_wm_high         (cfg_wm_high),
    .cfg_wm_low          (cfg_wm_low),
    .pause_request       (pause_request),
    .tag_alive           (tag_alive),
    .tag_closed          (tag_closed),
    .tag_urgent          (tag_urgent),
    .tag_drain_ready     (tag_drain_ready),
    .merge_target        (merge_target),
    .read_target         (read_target),
    .alloc_valid         (alloc_valid),
    .alloc_index         (alloc_index),
    .choose_valid        (choose_valid),
    .choose_index        (choose_index),
    .lookup_index        (tag_lookup_index),
    .lookup_addr         (tag_lookup_addr),
    .bank_drain_valid    (bank_drain_valid),
    .bank_drain_row      (bank_drain_row),
    .bank_drain_strobe   (bank_drain_strobe),
    .bank_drain_grant    (bank_drain_grant),
    .bank_read_data      (bank_read_data),
    .bank_strobe_data    (bank_strobe_data),
    .command_valid       (drain_command_valid),
    .command_addr        (drain_command_addr),
    .command_index       (drain_command_index),
    .command_high        (drain_command_high),
    .command_accept      (drain_command_accept),
    .be_wd_valid         (be_wd_valid),
    .be_wd_ready         (be_wd_ready),
    .be_wd_data          (be_wd_data),
    .be_wd_strb          (be_wd_strb),
    .be_wd_last          (be_wd_last),
    .status_occupancy    (status_occupancy),
    .status_batch_active (status_batch_active),
    .status_batch_forced (status_batch_forced),
    .status_batch_paused (status_batch_paused),
    .event_urgent_pause  (urgent_pause_pulse)
  );

  // ============================================================================
  // Read side
  // ============================================================================
  logic [STAMP_W-1:0] now;
  logic               head_valid;
  logic [ID_W-1:0]    head_id;
  logic [BURST_W-1:0] head_burst;
  logic [7:0]         head_len;
  logic               head_legal;
  logic               head_upper_first;
  logic [1:0]         head_class;
  logic [STAMP_W-1:0] head_stamp;
  logic               second_valid;
  logic [1:0]         second_class;
  logic               head_pop;

  dmc_ar_intake u_ar_intake (
    .clk              (clk),
    .rst_port_n       (rst_port_n),
    .rst_logic_n      (rst_logic_n),
    .scan_en          (scan_en),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_arid       (s_axi_arid),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arlen      (s_axi_arlen),
    .s_axi_arsize     (s_axi_arsize),
    .s_axi_arburst    (s_axi_arburst),
    .s_axi_arqos      (s_axi_arqos),
    .cfg_qos_display  (cfg_qos_display),
    .cfg_qos_cpu      (cfg_qos_cpu),
    .now              (now),
    .head_valid       (head_valid),
    .head_id          (head_id),
    .head_burst       (head_burst),
    .head_len         (head_len),
    .head_legal       (head_legal),
    .head_upper_first (head_upper_first),
    .head_class       (head_class),
    .head_stamp       (head_stamp),
    .second_valid     (second_valid),
    .second_class     (second_class),
    .pop              (head_pop)
  );

  logic [COUNT_W-1:0]   queue_free_count [3];
  logic [SLOT_BITS-1:0] queue_free_slot  [3];
  logic [RQ_DEPTH-1:0]  queue_same_id    [3];
  logic [RQ_DEPTH-1:0]  queue_same_tail  [3];
  logic [2:0]           enqueue_valid;
  logic [ID_W-1:0]      enqueue_id;
  logic [1:0]           enqueue_kind;
  logic [BURST_W-1:0]   enqueue_info;
  logic                 enqueue_upper_first;
  logic                 enqueue_waiting;
  logic [INDEX_W-1:0]   enqueue_wait_index;
  logic                 enqueue_linked;
  logic [LINK_W-1:0]    enqueue_link;
  logic [STAMP_W-1:0]   enqueue_stamp;
  logic                 boost_valid;
  logic [1:0]           boost_class;
  logic [RQ_DEPTH-1:0]  boost_mask [3];
  logic [2:0]           tail_clear_valid;
  logic [SLOT_BITS-1:0] tail_clear_slot;
  logic                 blocked_valid;
  logic [1:0]           blocked_queue;
  logic [1:0]           blocked_level;
  logic                 tokens_for_direct;
  logic                 token_available;
  logic                 direct_valid;
  logic [1:0]           direct_kind;
  logic [ID_W-1:0]      direct_id;
  logic                 direct_upper_first;
  logic [7:0]           direct_info;

  dmc_read_lookup #(
    .DEPTH (RQ_DEPTH)
  ) u_read_lookup (
    .clk                 (clk),
    .rst_n               (rst_logic_n),
    .head_valid          (head_valid),
    .head_id             (head_id),
    .head_burst          (head_burst),
    .head_len            (head_len),
    .head_legal          (head_legal),
    .head_upper_first    (head_upper_first),
    .head_class          (head_class),
    .head_stamp          (head_stamp),
    .second_valid        (second_valid),
    .second_class        (second_class),
    .head_pop            (head_pop),
    .tag_read_addr       (tag_read_addr),
    .tag_read_match      (tag_read_match),
    .tag_read_youngest   (tag_read_youngest),
    .tag_read_forward_ok (tag_read_forward_ok),
    .tag_alive           (tag_alive),
    .tag_closed          (tag_closed),
    .close_valid         (close_valid),
    .close_index         (close_index),
    .urgent_valid        (urgent_valid),
    .urgent_mask         (urgent_mask),
    .increment_valid     (increment_valid),
    .increment_index     (increment_index),
    .read_target         (read_target),
    .queue_free_count    (queue_free_count),
    .queue_free_slot     (queue_free_slot),
    .queue_same_id       (queue_same_id),
    .queue_same_tail     (queue_same_tail),
    .enqueue_valid       (enqueue_valid),
    .enqueue_id          (enqueue_id),
    .enqueue_kind        (enqueue_kind),
    .enqueue_info        (enqueue_info),
    .enqueue_upper_first (enqueue_upper_first),
    .enqueue_waiting     (enqueue_waiting),
    .enqueue_wait_index  (enqueue_wait_index),
    .enqueue_linked      (enqueue_linked),
    .enqueue_link        (enqueue_link),
    .enqueue_stamp       (enqueue_stamp),
    .boost_valid         (boost_valid),
    .boost_class         (boost_class),
    .boost_mask          (boost_mask),
    .tail_clear_valid    (tail_clear_valid),
    .tail_clear_slot     (tail_clear_slot),
    .blocked_valid       (blocked_valid),
    .blocked_queue       (blocked_queue),
    .blocked_level       (blocked_level),
    .tokens_for_direct   (tokens_for_direct),
    .direct_valid        (direct_valid),
    .direct_kind         (direct_kind),
    .direct_id           (direct_id),
    .direct_upper_first  (direct_upper_first),
    .direct_info         (direct_info),
    .event_illegal_read  (illegal_read_pulse)
  );

  logic [2:0]           pick_any;
  logic [1:0]           pick_level [3];
  logic [SLOT_BITS-1:0] pick_slot  [3];
  logic [1:0]           pick_kind  [3];
  logic [ID_W-1:0]      pick_id    [3];
  logic [BURST_W-1:0]   pick_info  [3];
  logic [2:0]           pick_upper_first;
  logic [STAMP_W-1:0]   pick_stamp [3];
  logic [COUNT_W-1:0]   eligible_count [3];
  logic [2:0]           take;
  logic                 issue_valid;
  logic [LINK_W-1:0]    issue_link;
  logic                 issued_valid;
  logic [LINK_W-1:0]    issued_link;
  logic [1:0]           issue_class;
  logic [1:0]           issue_kind;
  logic [ID_W-1:0]      issue_id;
  logic [BURST_W-1:0]   issue_info;
  logic                 issue_upper_first;
  logic                 issue_command;

  for (genvar queue = 0; queue < 3; queue++) begin : g_queue
    dmc_read_queue #(
      .DEPTH     (RQ_DEPTH),
      .CLASS     (2'(queue)),
      .HAS_STAMP (queue == 0)
    ) u_queue (
      .clk                 (clk),
      .rst_n               (rst_logic_n),
      .scan_en             (scan_en),
      .enqueue_valid       (enqueue_valid[queue]),
      .enqueue_id          (enqueue_id),
      .enqueue_kind        (enqueue_kind),
      .enqueue_info        (enqueue_info),
      .enqueue_upper_first (enqueue_upper_first),
      .enqueue_waiting     (enqueue_waiting),
      .enqueue_wait_index  (enqueue_wait_index),
      .enqueue_linked      (enqueue_linked),
      .enqueue_link        (enqueue_link),
      .enqueue_stamp       (enqueue_stamp),
      .free_slot           (queue_free_slot[queue]),
      .free_count          (queue_free_count[queue]),
      .compare_id          (head_id),
      .same_id             (queue_same_id[queue]),
      .same_id_tail        (queue_same_tail[queue]),
      .boost_valid         (boost_valid),
      .boost_class         (boost_class),
      .boost_mask          (boost_mask[queue]),
      .tail_clear_valid    (tail_clear_valid[queue]),
      .tail_clear_slot     (tail_clear_slot),
      .issue_valid         (issue_valid),
      .issue_link          (issue_link),
      .issued_valid        (issued_valid),
      .issued_link         (issued_link),
      .free_valid          (free_valid),
      .free_index          (free_index),
      .pick_take           (take[queue]),
      .pick_any            (pick_any[queue]),
      .pick_level          (pick_level[queue]),
      .pick_slot           (pick_slot[queue]),
      .pick_id             (pick_id[queue]),
      .pick_kind           (pick_kind[queue]),
      .pick_info           (pick_info[queue]),
      .pick_upper_first    (pick_upper_first[queue]),
      .pick_stamp          (pick_stamp[queue]),
      .eligible_count      (eligible_count[queue])
    );
  end

  logic read_command_allowed;

  dmc_class_arbiter #(
    .DEPTH (RQ_DEPTH)
  ) u_class_arbiter (
    .clk                  (clk),
    .rst_n                (rst_logic_n),
    .cfg_starvation_limit (cfg_starvation_limit),
    .cfg_urgent_count     (cfg_urgent_count),
    .cfg_urgent_age       (cfg_urgent_age),
    .pick_any             (pick_any),
    .pick_level           (pick_level),
    .pick_slot            (pick_slot),
    .pick_kind            (pick_kind),
    .pick_id              (pick_id),
    .pick_info            (pick_info),
    .pick_upper_first     (pick_upper_first),
    .urgent_stamp         (pick_stamp[0]),
    .urgent_eligible      (eligible_count[0]),
    .now                  (now),
    .blocked_valid        (blocked_valid),
    .blocked_queue        (blocked_queue),
    .blocked_level        (blocked_level),
    .token_available      (token_available),
    .command_allowed      (read_command_allowed),
    .take                 (take),
    .issue_valid          (issue_valid),
    .issue_link           (issue_link),
    .issue_class          (issue_class),
    .issue_kind           (issue_kind),
    .issue_id             (issue_id),
    .issue_info           (issue_info),
    .issue_upper_first    (issue_upper_first),
    .issue_command        (issue_command),
    .issued_valid         (issued_valid),
    .issued_link          (issued_link),
    .pause_request        (pause_request),
    .starved_grant        (starved_grant_pulse)
  );

  // ============================================================================
  // Command port
  // ============================================================================
  logic [TOKEN_W-1:0] issue_token;

  dmc_command_port u_command_port (
    .clk          (clk),
    .rst_port_n   (rst_port_n),
    .rst_logic_n  (rst_logic_n),
    .scan_en      (scan_en),
    .read_allowed (read_command_allowed),
    .read_valid   (issue_valid && issue_command),
    .read_addr    (issue_info),
    .read_class   (issue_class),
    .read_token   (issue_token),
    .drain_valid  (drain_command_valid),
    .drain_high   (drain_command_high),
    .drain_addr   (drain_command_addr),
    .drain_index  (drain_command_index),
    .drain_accept (drain_command_accept),
    .free_valid   (free_valid),
    .free_index   (free_index),
    .be_cmd_valid (be_cmd_valid),
    .be_cmd_ready (be_cmd_ready),
    .be_cmd_write (be_cmd_write),
    .be_cmd_addr  (be_cmd_addr),
    .be_cmd_tag   (be_cmd_tag),
    .be_cmd_class (be_cmd_class)
  );

  // ============================================================================
  // Return path
  // ============================================================================
  dmc_return_path u_return_path (
    .clk                (clk),
    .rst_port_n         (rst_port_n),
    .rst_logic_n        (rst_logic_n),
    .scan_en            (scan_en),
    .queue_valid        (issue_valid),
    .queue_kind         (issue_kind),
    .queue_id           (issue_id),
    .queue_upper_first  (issue_upper_first),
    .queue_info         (issue_info[7:0]),
    .queue_token        (issue_token),
    .direct_valid       (direct_valid),
    .direct_kind        (direct_kind),
    .direct_id          (direct_id),
    .direct_upper_first (direct_upper_first),
    .direct_info        (direct_info),
    .token_available    (token_available),
    .tokens_for_direct  (tokens_for_direct),
    .bank_forward_valid (bank_forward_valid),
    .bank_forward_row   (bank_forward_row),
    .bank_forward_grant (bank_forward_grant),
    .bank_read_data     (bank_read_data),
    .decrement_valid    (decrement_valid),
    .decrement_index    (decrement_index),
    .be_rd_valid        (be_rd_valid),
    .be_rd_ready        (be_rd_ready),
    .be_rd_data         (be_rd_data),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rid          (s_axi_rid),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rlast        (s_axi_rlast)
  );

  // ============================================================================
  // Inputs that no logic reads
  // ============================================================================
  logic unused_inputs;
  assign unused_inputs = ^{scan_in, s_axi_wlast, be_rd_tag, be_rd_last,
                           pick_stamp[1], pick_stamp[2], eligible_count[1], eligible_count[2]};

endmodule
