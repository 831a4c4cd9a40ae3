// ============================================================================
// dmc_return_path.sv  Return tracker, read-return intake and R output
// ============================================================================

module dmc_return_path
  import dmc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_port_n,
  input  logic               rst_logic_n,
  input  logic               scan_en,

  // Token allocation: queue issue first, then the direct path
  input  logic               queue_valid,
  input  logic [1:0]         queue_kind,
  input  logic [ID_W-1:0]    queue_id,
  input  logic               queue_upper_first,
  input  logic [7:0]         queue_info,
  output logic [TOKEN_W-1:0] queue_token,
  input  logic               direct_valid,
  input  logic [1:0]         direct_kind,
  input  logic [ID_W-1:0]    direct_id,
  input  logic               direct_upper_first,
  input  logic [7:0]         direct_info,
  output logic               token_available,
  output logic               tokens_for_direct,

  // Buffer banks
  output logic [BANKS-1:0]   bank_forward_valid,
  output logic [5:0]         bank_forward_row,
  input  logic [BANKS-1:0]   bank_forward_grant,
  input  logic [DATA_W-1:0]  bank_read_data [BANKS],
  output logic               decrement_valid,
  output logic [INDEX_W-1:0] decrement_index,

  // Back-end read return
  input  logic               be_rd_valid,
  output logic               be_rd_ready,
  input  logic [DATA_W-1:0]  be_rd_data,

  // AXI4 read data
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,
  output logic [ID_W-1:0]    s_axi_rid,
  output logic [DATA_W-1:0]  s_axi_rdata,
  output logic [1:0]         s_axi_rresp,
  output logic               s_axi_rlast
);

  localparam int TRACK_W = 2 + ID_W + 1 + 8;
  localparam int R_WIDTH = ID_W + DATA_W + 2 + 1;

  // ----------------------------------------------------------------------------
  // Tracker, 64 tokens in issue order
  // ----------------------------------------------------------------------------
  // Tokens are numbered in the issue cycle and written one cycle later from
  // registers, so the wide pick and field muxes end at a flop.
  logic [TRACK_W-1:0]   tracker [TOKENS];
  logic [TOKEN_W-1:0]   tail;
  logic [TOKEN_W-1:0]   fetch_ptr;
  logic [TOKEN_W:0]     reserved;
  logic [TOKEN_W:0]     filled;
  logic                 token_done;

  logic                 write_queue;
  logic                 write_direct;
  logic [TOKEN_W-1:0]   write_token;
  logic [TRACK_W-1:0]   write_queue_entry;
  logic [TRACK_W-1:0]   write_direct_entry;
  logic [TOKEN_W-1:0]   write_direct_token;

  assign queue_token        = tail;
  assign token_available    = reserved <= (TOKEN_W+1)'(TOKENS - 1);
  assign tokens_for_direct  = reserved <= (TOKEN_W+1)'(TOKENS - 2);
  assign write_direct_token = write_token + TOKEN_W'(write_queue);

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      tail         <= '0;
      fetch_ptr    <= '0;
      reserved     <= '0;
      filled       <= '0;
      write_queue  <= 1'b0;
      write_direct <= 1'b0;
    end else begin
      tail         <= tail + TOKEN_W'(queue_valid) + TOKEN_W'(direct_valid);
      fetch_ptr    <= fetch_ptr + TOKEN_W'(token_done);
      reserved     <= reserved + (TOKEN_W+1)'(queue_valid) + (TOKEN_W+1)'(direct_valid) -
                      (TOKEN_W+1)'(token_done);
      filled       <= filled + (TOKEN_W+1)'(write_queue) + (TOKEN_W+1)'(write_direct) -
                      (TOKEN_W+1)'(token_done);
      write_queue  <= queue_valid;
      write_direct <= direct_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_token        <= tail;
    write_queue_entry  <= {queue_kind, queue_id, queue_upper_first, queue_info};
    write_direct_entry <= {direct_kind, direct_id, direct_upper_first, direct_info};
  end

  for (genvar token = 0; token < TOKENS; token++) begin : g_token
    logic               queue_here;
    logic               direct_here;
    logic               token_clk;
    logic [TRACK_W-1:0] token_data;

    assign queue_here     = write_queue && (write_token == TOKEN_W'(token));
    assign direct_here    = write_direct && (write_direct_token == TOKEN_W'(token));
    assign tracker[token] = token_data;

    dmc_clock_gate u_gate (
      .clk     (clk),
      .enable  (queue_here || direct_here),
      .scan_en (scan_en),
      .gclk    (token_clk)
    );

    always_ff @(posedge token_clk) begin
      if (queue_here) begin
        token_data <= write_queue_entry;
      end else begin
        token_data <= write_direct_entry;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Read-return landing
  // ----------------------------------------------------------------------------
  logic [2:0]        return_count;
  logic [DATA_W-1:0] return_head;
  logic [DATA_W-1:0] return_second;
  logic [1:0]        return_pop;

  // Four entries, because a WRAP read from the upper half takes both of its
  // beats at once and three left a gap in R behind every such read.
  dmc_input_fifo #(
    .WIDTH (DATA_W),
    .DEPTH (4),
    .GATED (1'b1)
  ) u_rd_fifo (
    .clk         (clk),
    .rst_port_n  (rst_port_n),
    .rst_logic_n (rst_logic_n),
    .scan_en     (scan_en),
    .in_valid    (be_rd_valid),
    .in_ready    (be_rd_ready),
    .in_data     (be_rd_data),
    .count       (return_count),
    .head_data   (return_head),
    .second_data (return_second),
    .pop_count   (return_pop)
  );

  // ----------------------------------------------------------------------------
  // Fetch, one beat per cycle in token order
  // ----------------------------------------------------------------------------
  localparam logic [2:0] SOURCE_HEAD   = 3'd4;
  localparam logic [2:0] SOURCE_SECOND = 3'd5;
  localparam logic [2:0] SOURCE_ZERO   = 3'd6;

  logic [1:0]        fetch_kind;
  logic [ID_W-1:0]   fetch_id;
  logic              fetch_upper_first;
  logic [7:0]        fetch_info;
  logic [7:0]        fetch_beat;
  logic              fetch_last;
  logic              fetch_fire;
  logic              credit;
  logic [1:0]        occupancy;
  logic [2:0]        available;
  logic              return_ok;
  logic              forward_row_beat;
  logic [2:0]        fetch_source;
  logic [1:0]        fetch_pop;

  logic              push_valid;
  logic [2:0]        push_source;
  logic [ID_W-1:0]   push_id;
  logic [1:0]        push_resp;
  logic              push_last;
  logic [1:0]        push_pop;

  // The entries at the fetch pointer and the one after it are kept in
  // registers, so the fetch decision does not wait for a 64-way read. A token
  // that is being written is taken from the write registers.
  logic [TRACK_W-1:0] head_entry;
  logic [TRACK_W-1:0] next_entry;
  logic [TRACK_W-1:0] head_entry_next;
  logic [TRACK_W-1:0] next_entry_next;
  logic [TRACK_W-1:0] fetch_entry;
  logic [TOKEN_W-1:0] fetch_ptr_1;
  logic [TOKEN_W-1:0] fetch_ptr_2;
  logic               fetch_valid;

  assign fetch_ptr_1 = fetch_ptr + TOKEN_W'(1);
  assign fetch_ptr_2 = fetch_ptr + TOKEN_W'(2);

  function automatic logic [TRACK_W-1:0] written_or(input logic [TOKEN_W-1:0] token,
                                                    input logic [TRACK_W-1:0] held);
    logic [TRACK_W-1:0] entry;
    entry = held;
    if (write_queue && (write_token == token)) begin
      entry = write_queue_entry;
    end
    if (write_direct && (write_direct_token == token)) begin
      entry = write_direct_entry;
    end
    return entry;
  endfunction

  always_comb begin
    if (token_done) begin
      head_entry_next = written_or(fetch_ptr_1, next_entry);
      next_entry_next = written_or(fetch_ptr_2, tracker[fetch_ptr_2]);
    end else begin
      head_entry_next = written_or(fetch_ptr, head_entry);
      next_entry_next = written_or(fetch_ptr_1, next_entry);
    end
  end

  always_ff @(posedge clk) begin
    head_entry <= head_entry_next;
    next_entry <= next_entry_next;
  end

  // With no written token the head is the one being written now
  assign fetch_valid = (filled != '0) || write_queue || write_direct;
  assign fetch_entry = (filled != '0) ? head_entry :
                       (write_queue ? write_queue_entry : write_direct_entry);

  assign {fetch_kind, fetch_id, fetch_upper_first, fetch_info} = fetch_entry;

  // The R side holds three beats, so a fetch is allowed while at most two are
  // held or arriving. The ready pin is not looked at.
  assign credit    = (3'(occupancy) + 3'(push_valid)) <= 3'd2;
  assign available = return_count - 3'(push_pop);

  always_comb begin
    unique case (fetch_kind)
      KIND_FORWARD: begin
        fetch_last = fetch_beat[0];
        return_ok  = |(bank_forward_grant);
      end
      KIND_ERROR: begin
        fetch_last = fetch_beat == fetch_info;
        return_ok  = 1'b1;
      end
      default: begin
        fetch_last = fetch_beat[0];
        if (fetch_upper_first && !fetch_beat[0]) begin
          return_ok = available >= 3'd2;
        end else begin
          return_ok = available >= 3'd1;
        end
      end
    endcase
  end

  assign fetch_fire       = fetch_valid && credit && return_ok;
  assign token_done       = fetch_fire && fetch_last;
  assign forward_row_beat = fetch_beat[0] ^ fetch_upper_first;
  assign bank_forward_row = {fetch_info[4:0], forward_row_beat};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_forward
    assign bank_forward_valid[bank] = fetch_valid && credit && (fetch_kind == KIND_FORWARD) &&
                                      (fetch_info[6:5] == 2'(bank));
  end

  assign decrement_valid = token_done && (fetch_kind == KIND_FORWARD);
  assign decrement_index = fetch_info[INDEX_W-1:0];

  // A read that wraps from the upper half returns beat 1 first, taken from the
  // second landing entry, then beat 0, when both leave together.
  always_comb begin
    fetch_source = SOURCE_ZERO;
    fetch_pop    = 2'd0;
    unique case (fetch_kind)
      KIND_FORWARD: begin
        fetch_source = {1'b0, fetch_info[6:5]};
      end
      KIND_ERROR: begin
        fetch_source = SOURCE_ZERO;
      end
      default: begin
        if (!fetch_upper_first) begin
          fetch_source = SOURCE_HEAD;
          fetch_pop    = 2'd1;
        end else if (!fetch_beat[0]) begin
          fetch_source = SOURCE_SECOND;
          fetch_pop    = 2'd0;
        end else begin
          fetch_source = SOURCE_HEAD;
          fetch_pop    = 2'd2;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      fetch_beat <= 8'd0;
      push_valid <= 1'b0;
      push_pop   <= 2'd0;
    end else begin
      if (token_done) begin
        fetch_beat <= 8'd0;
      end else if (fetch_fire) begin
        fetch_beat <= fetch_beat + 8'd1;
      end
      push_valid <= fetch_fire;
      push_pop   <= fetch_fire ? fetch_pop : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_fire) begin
      push_source <= fetch_source;
      push_id     <= fetch_id;
      push_resp   <= (fetch_kind == KIND_ERROR) ? RESP_SLVERR : RESP_OKAY;
      push_last   <= fetch_last;
    end
  end

  assign return_pop = push_pop;

  // ----------------------------------------------------------------------------
  // Bank merge
  // ----------------------------------------------------------------------------
  logic [DATA_W-1:0] push_data;

  always_comb begin
    unique case (push_source)
      3'd0:          push_data = bank_read_data[0];
      3'd1:          push_data = bank_read_data[1];
      3'd2:          push_data = bank_read_data[2];
      3'd3:          push_data = bank_read_data[3];
      SOURCE_HEAD:   push_data = return_head;
      SOURCE_SECOND: push_data = return_second;
      default:       push_data = '0;
    endcase
  end

  // ----------------------------------------------------------------------------
  // R buffer: one hold entry ahead of the output register and its skid
  // ----------------------------------------------------------------------------
  logic               hold_valid;
  logic [R_WIDTH-1:0] hold_data;
  logic [R_WIDTH-1:0] push_beat;
  logic               r_in_ready;
  logic               r_skid_full;
  logic               hold_load;
  logic               hold_clk;

  // Response bits read OKAY between beats, so RRESP and RLAST are known while
  // R is idle, also right after reset.
  assign push_beat = {push_id, push_data,
                      push_valid ? push_resp : RESP_OKAY,
                      push_valid && push_last};
  assign hold_load = push_valid && (hold_valid || !r_in_ready);

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      hold_valid <= 1'b0;
    end else if (r_in_ready) begin
      hold_valid <= hold_valid && push_valid;
    end else begin
      hold_valid <= hold_valid || push_valid;
    end
  end

  dmc_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= push_beat;
  end

  dmc_skid_buffer #(
    .WIDTH (R_WIDTH),
    .GATED (1'b1)
  ) u_r_port (
    .clk         (clk),
    .rst_port_n  (rst_port_n),
    .rst_logic_n (rst_logic_n),
    .scan_en     (scan_en),
    .in_valid    (hold_valid || push_valid),
    .in_ready    (r_in_ready),
    .in_data     (hold_valid ? hold_data : push_beat),
    .out_valid   (s_axi_rvalid),
    .out_ready   (s_axi_rready),
    .out_data    ({s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast})
  );

  // Held beats, from registered state only
  assign r_skid_full = !r_in_ready;
  assign occupancy   = 2'(hold_valid) + 2'(s_axi_rvalid) + 2'(r_skid_full);

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------
`ifndef SYNTHESIS
  // Check enable
  // A random start leaves the reset synchronizer random, so rst_logic_n may
  // be high before any reset has acted. Checks start once rst_logic_n has
  // been low on three edges in a row, when every stage of the synchronizer
  // has held 0. The enable is cleared by an initial block, which runs after
  // the random start, so it is set in a plain always block.
  logic [1:0] reset_low_before;
  logic       checks_on;

  initial begin
    reset_low_before = 2'b00;
    checks_on        = 1'b0;
  end

  always @(posedge clk) begin
    reset_low_before <= {reset_low_before[0], !rst_logic_n};
    if (!rst_logic_n && (reset_low_before == 2'b11)) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic_n && checks_on) begin
      assert (!(push_valid && hold_valid && !r_in_ready))
        else $error("R buffer overflow");
    end
  end
`endif

endmodule
