// ============================================================================
// dmc_write_intake.sv  AW and W intake, merge or allocate, B queue
// ============================================================================

module dmc_write_intake
  import dmc_pkg::*;
#(
  parameter int W_DEPTH = 5
) (
  input  logic                   clk,
  input  logic                   rst_port_n,
  input  logic                   rst_logic_n,
  input  logic                   scan_en,

  // AXI4 write address, data and response
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [ID_W-1:0]        s_axi_awid,
  input  logic [ADDR_W-1:0]      s_axi_awaddr,
  input  logic [7:0]             s_axi_awlen,
  input  logic [2:0]             s_axi_awsize,
  input  logic [1:0]             s_axi_awburst,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [DATA_W-1:0]      s_axi_wdata,
  input  logic [STRB_W-1:0]      s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [ID_W-1:0]        s_axi_bid,
  output logic [1:0]             s_axi_bresp,

  input  logic [1:0]             cfg_hash_select,

  // Tag array
  output logic [BURST_W-1:0]     tag_write_addr,
  input  logic [TAG_ENTRIES-1:0] tag_write_match,
  input  logic [TAG_ENTRIES-1:0] tag_alive,
  input  logic [TAG_ENTRIES-1:0] tag_closed,
  input  logic [TAG_ENTRIES-1:0] tag_busy,
  output logic                   alloc_valid,
  output logic [INDEX_W-1:0]     alloc_index,
  output logic [BURST_W-1:0]     alloc_addr,
  output logic [TAG_ENTRIES-1:0] alloc_match,
  output logic                   merge_valid,
  output logic [INDEX_W-1:0]     merge_index,
  output logic                   done_valid,
  output logic [INDEX_W-1:0]     done_index,
  output logic [1:0]             done_full,
  output logic [TAG_ENTRIES-1:0] merge_target,

  // Buffer banks
  output logic [BANKS-1:0]       bank_write_valid,
  output logic [5:0]             bank_write_row,
  output logic [DATA_W-1:0]      bank_write_data,
  output logic [STRB_W-1:0]      bank_write_strb,
  output logic [BANKS-1:0]       bank_strobe_write_valid,
  output logic [SLOT_W-1:0]      bank_strobe_write_slot,
  output logic [63:0]            bank_strobe_write_data,
  output logic [63:0]            bank_strobe_write_mask,
  output logic [BANKS-1:0]       bank_merge_read_valid,
  output logic [SLOT_W-1:0]      bank_merge_read_slot,
  input  logic [63:0]            bank_strobe_data [BANKS],

  // Events
  output logic                   event_illegal_write,
  output logic                   event_bank_full
);

  localparam int AW_WIDTH = ID_W + ADDR_W + 8 + 3 + 2;
  localparam int W_WIDTH  = DATA_W + STRB_W;
  localparam int W_COUNT  = $clog2(W_DEPTH + 1);
  localparam int B_DEPTH  = 4;

  // ----------------------------------------------------------------------------
  // Port landing
  // ----------------------------------------------------------------------------
  logic [1:0]          aw_count;
  logic [AW_WIDTH-1:0] aw_head;
  logic [AW_WIDTH-1:0] aw_second;
  logic                aw_pop;

  dmc_input_fifo #(
    .WIDTH (AW_WIDTH),
    .DEPTH (2)
  ) u_aw_fifo (
    .clk         (clk),
    .rst_port_n  (rst_port_n),
    .rst_logic_n (rst_logic_n),
    .scan_en     (scan_en),
    .in_valid    (s_axi_awvalid),
    .in_ready    (s_axi_awready),
    .in_data     ({s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst}),
    .count       (aw_count),
    .head_data   (aw_head),
    .second_data (aw_second),
    .pop_count   ({1'b0, aw_pop})
  );

  logic [W_COUNT-1:0] w_count;
  logic [W_WIDTH-1:0] w_head;
  logic [W_WIDTH-1:0] w_second;
  logic [1:0]         w_pop;

  dmc_input_fifo #(
    .WIDTH (W_WIDTH),
    .DEPTH (W_DEPTH),
    .GATED (1'b1)
  ) u_w_staging (
    .clk         (clk),
    .rst_port_n  (rst_port_n),
    .rst_logic_n (rst_logic_n),
    .scan_en     (scan_en),
    .in_valid    (s_axi_wvalid),
    .in_ready    (s_axi_wready),
    .in_data     ({s_axi_wstrb, s_axi_wdata}),
    .count       (w_count),
    .head_data   (w_head),
    .second_data (w_second),
    .pop_count   (w_pop)
  );

  logic [ID_W-1:0]    head_id;
  logic [ADDR_W-1:0]  head_addr;
  logic [7:0]         head_len;
  logic [2:0]         head_size;
  logic [1:0]         head_burst;
  logic               head_valid;
  logic [BURST_W-1:0] head_burst_addr;
  logic [STRB_W-1:0]  head_strb;
  logic [STRB_W-1:0]  second_strb;

  assign {head_id, head_addr, head_len, head_size, head_burst} = aw_head;
  assign head_valid      = aw_count != 2'd0;
  assign head_burst_addr = head_addr[ADDR_W-1:6];
  assign head_strb       = w_head[DATA_W +: STRB_W];
  assign second_strb     = w_second[DATA_W +: STRB_W];
  assign tag_write_addr  = head_burst_addr;

  // ----------------------------------------------------------------------------
  // Decision stage
  // ----------------------------------------------------------------------------
  logic                   decide_valid;
  logic [ID_W-1:0]        decide_id;
  logic [BURST_W-1:0]     decide_burst;
  logic                   decide_legal;
  logic                   decide_upper_first;
  logic [1:0]             decide_bank;
  logic [8:0]             decide_remaining;
  logic [TAG_ENTRIES-1:0] decide_match;

  logic                   seq1_valid;
  logic                   seq1_merge;
  logic                   seq1_upper_first;
  logic [INDEX_W-1:0]     seq1_index;
  logic [ID_W-1:0]        seq1_id;
  logic                   seq2_valid;
  logic                   seq2_merge;
  logic                   seq2_upper_first;
  logic [INDEX_W-1:0]     seq2_index;
  logic [ID_W-1:0]        seq2_id;
  logic [1:0]             seq2_full;
  logic                   seq3_valid;
  logic                   seq3_merge;
  logic [INDEX_W-1:0]     seq3_index;
  logic [ID_W-1:0]        seq3_id;
  logic [1:0]             seq3_full;
  logic                   error_b_valid;
  logic [ID_W-1:0]        error_b_id;

  logic [2:0]             b_count;
  logic [2:0]             b_inflight;
  logic                   b_space;

  logic [TAG_ENTRIES-1:0] open_entries;
  logic                   open_any;
  logic                   open_busy;
  logic [31:0]            bank_free;
  logic                   bank_has_free;
  logic [SLOT_W-1:0]      free_slot;
  logic                   beats_ready;
  logic                   legal_go;
  logic                   decide_merge;
  logic                   decide_alloc;
  logic                   illegal_pop;
  logic                   illegal_last;
  logic                   decide_finish;
  logic                   decide_load;
  logic                   head_same_burst;

  assign open_entries  = decide_match & tag_alive & ~tag_closed;
  assign open_any      = |open_entries;
  assign open_busy     = |(open_entries & tag_busy);
  assign bank_free     = ~tag_alive[32*decide_bank +: 32];
  assign bank_has_free = |bank_free;
  assign merge_target  = decide_valid ? open_entries : '0;

  assign free_slot = encode_32(first_one(bank_free));

  // The sequencer's second stage pops the previous write's last beat this cycle
  assign b_inflight  = 3'(seq1_valid) + 3'(seq2_valid) + 3'(seq3_valid) + 3'(error_b_valid);
  assign b_space     = (b_count + b_inflight) < 3'(B_DEPTH);
  assign beats_ready = w_count >= (W_COUNT'(2) + W_COUNT'(seq2_valid));

  assign legal_go     = decide_valid && decide_legal && !seq1_valid && beats_ready && b_space;
  assign decide_merge = legal_go && open_any && !open_busy;
  assign decide_alloc = legal_go && !open_any && bank_has_free;

  assign illegal_pop   = decide_valid && !decide_legal && !seq1_valid && !seq2_valid &&
                         (w_count != '0) && b_space;
  assign illegal_last  = illegal_pop && (decide_remaining == 9'd1);
  assign decide_finish = decide_merge || decide_alloc || illegal_last;
  assign decide_load   = head_valid && (!decide_valid || decide_finish);
  assign aw_pop        = decide_load;

  // A write that enters behind an allocation of its own burst would miss the new
  // entry in the compare, so the allocation is added to its match vector.
  assign head_same_burst = head_burst_addr == decide_burst;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      decide_valid <= 1'b0;
    end else if (decide_load) begin
      decide_valid <= 1'b1;
    end else if (decide_finish) begin
      decide_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_load) begin
      decide_id          <= head_id;
      decide_burst       <= head_burst_addr;
      decide_legal       <= burst_legal(head_addr[5:0], head_len, head_size, head_burst);
      decide_upper_first <= (head_burst == BURST_WRAP) && head_addr[5];
      decide_bank        <= bank_hash(head_burst_addr[7:0], head_burst_addr[13:12], cfg_hash_select);
      decide_match       <= tag_write_match |
                            ((decide_alloc && head_same_burst) ? (TAG_ENTRIES'(1) << alloc_index) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (decide_load) begin
      decide_remaining <= {1'b0, head_len} + 9'd1;
    end else if (illegal_pop) begin
      decide_remaining <= decide_remaining - 9'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Tag updates
  // ----------------------------------------------------------------------------
  logic [INDEX_W-1:0] open_index;

  // At most one entry of a burst is open
  assign open_index = encode_128(open_entries);

  assign alloc_valid = decide_alloc;
  assign alloc_index = {decide_bank, free_slot};
  assign alloc_addr  = decide_burst;
  assign alloc_match = decide_match;
  assign merge_valid = decide_merge;
  assign merge_index = open_index;

  // ----------------------------------------------------------------------------
  // Write sequencer
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      seq1_valid    <= 1'b0;
      seq2_valid    <= 1'b0;
      seq3_valid    <= 1'b0;
      error_b_valid <= 1'b0;
    end else begin
      seq1_valid    <= decide_merge || decide_alloc;
      seq2_valid    <= seq1_valid;
      seq3_valid    <= seq2_valid;
      error_b_valid <= illegal_last;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_merge || decide_alloc) begin
      seq1_merge       <= decide_merge;
      seq1_upper_first <= decide_upper_first;
      seq1_index       <= decide_merge ? open_index : alloc_index;
      seq1_id          <= decide_id;
    end
  end

  always_ff @(posedge clk) begin
    if (illegal_last) begin
      error_b_id <= decide_id;
    end
  end

  logic [STRB_W-1:0] beat0_strb;
  logic [STRB_W-1:0] beat1_strb;

  assign beat0_strb = seq1_upper_first ? second_strb : head_strb;
  assign beat1_strb = seq1_upper_first ? head_strb : second_strb;

  always_ff @(posedge clk) begin
    if (seq1_valid) begin
      seq2_merge       <= seq1_merge;
      seq2_upper_first <= seq1_upper_first;
      seq2_index       <= seq1_index;
      seq2_id          <= seq1_id;
      seq2_full        <= {&beat1_strb, &beat0_strb};
    end
  end

  always_ff @(posedge clk) begin
    if (seq2_valid) begin
      seq3_merge <= seq2_merge;
      seq3_index <= seq2_index;
      seq3_id    <= seq2_id;
      seq3_full  <= seq2_full;
    end
  end

  // First beat and strobes in stage 1, second beat and the merge's strobe read
  // in stage 2, full flags and B in stage 3
  logic [1:0]  write_bank;
  logic [63:0] merged_strobes;

  assign write_bank      = seq1_valid ? seq1_index[6:5] : seq2_index[6:5];
  assign w_pop           = 2'(seq1_valid) + 2'(seq2_valid) + 2'(illegal_pop);
  assign bank_write_row  = seq1_valid ? {seq1_index[4:0], seq1_upper_first} :
                                        {seq2_index[4:0], !seq2_upper_first};
  assign bank_write_data = w_head[DATA_W-1:0];
  assign bank_write_strb = head_strb;

  assign bank_strobe_write_slot = seq1_index[4:0];
  assign bank_strobe_write_data = seq1_merge ? '1 : {beat1_strb, beat0_strb};
  assign bank_strobe_write_mask = seq1_merge ? {beat1_strb, beat0_strb} : '1;
  assign bank_merge_read_slot   = seq2_index[4:0];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_write_valid[bank]        = (seq1_valid || seq2_valid) && (write_bank == 2'(bank));
    assign bank_strobe_write_valid[bank] = seq1_valid && (seq1_index[6:5] == 2'(bank));
    assign bank_merge_read_valid[bank]   = seq2_valid && seq2_merge && (seq2_index[6:5] == 2'(bank));
  end

  assign merged_strobes = bank_strobe_data[seq3_index[6:5]];
  assign done_valid     = seq3_valid;
  assign done_index     = seq3_index;
  assign done_full      = seq3_merge ? {&merged_strobes[63:32], &merged_strobes[31:0]} : seq3_full;

  // ----------------------------------------------------------------------------
  // B queue in AW order
  // ----------------------------------------------------------------------------
  logic [ID_W+1:0] b_entry [B_DEPTH];
  logic [1:0]      b_write_ptr;
  logic [1:0]      b_read_ptr;
  logic            b_push;
  logic [ID_W+1:0] b_push_data;
  logic            b_pop;
  logic            b_out_ready;
  logic [ID_W+1:0] b_head;

  assign b_push      = seq3_valid || error_b_valid;
  assign b_push_data = seq3_valid ? {seq3_id, RESP_OKAY} : {error_b_id, RESP_SLVERR};
  assign b_pop       = (b_count != 3'd0) && b_out_ready;

  // An empty queue offers OKAY, so BRESP is known after reset
  assign b_head      = {b_entry[b_read_ptr][ID_W+1:2],
                        (b_count != 3'd0) ? b_entry[b_read_ptr][1:0] : RESP_OKAY};

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      b_count     <= 3'd0;
      b_write_ptr <= 2'd0;
      b_read_ptr  <= 2'd0;
    end else begin
      b_count     <= b_count + 3'(b_push) - 3'(b_pop);
      b_write_ptr <= b_write_ptr + 2'(b_push);
      b_read_ptr  <= b_read_ptr + 2'(b_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (b_push) begin
      b_entry[b_write_ptr] <= b_push_data;
    end
  end

  dmc_skid_buffer #(
    .WIDTH (ID_W + 2)
  ) u_b_port (
    .clk         (clk),
    .rst_port_n  (rst_port_n),
    .rst_logic_n (rst_logic_n),
    .scan_en     (scan_en),
    .in_valid    (b_count != 3'd0),
    .in_ready    (b_out_ready),
    .in_data     (b_head),
    .out_valid   (s_axi_bvalid),
    .out_ready   (s_axi_bready),
    .out_data    ({s_axi_bid, s_axi_bresp})
  );

  // ----------------------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------------------
  assign event_illegal_write = error_b_valid;
  assign event_bank_full     = legal_go && !open_any && !bank_has_free;

  logic unused_second;
  assign unused_second = ^{aw_second, w_second[DATA_W-1:0]};

endmodule
