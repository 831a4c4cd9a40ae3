// ============================================================================
// dmc_drain_engine.sv  Drain batches, entry choice and write data out
// ============================================================================

module dmc_drain_engine
  import dmc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_port_n,
  input  logic                   rst_logic_n,
  input  logic                   scan_en,

  input  logic [7:0]             cfg_wm_high,
  input  logic [7:0]             cfg_wm_low,
  input  logic                   pause_request,

  // Tag array
  input  logic [TAG_ENTRIES-1:0] tag_alive,
  input  logic [TAG_ENTRIES-1:0] tag_closed,
  input  logic [TAG_ENTRIES-1:0] tag_urgent,
  input  logic [TAG_ENTRIES-1:0] tag_drain_ready,
  input  logic [TAG_ENTRIES-1:0] merge_target,
  input  logic [TAG_ENTRIES-1:0] read_target,
  input  logic                   alloc_valid,
  input  logic [INDEX_W-1:0]     alloc_index,
  output logic                   choose_valid,
  output logic [INDEX_W-1:0]     choose_index,
  output logic [INDEX_W-1:0]     lookup_index,
  input  logic [BURST_W-1:0]     lookup_addr,

  // Buffer banks
  output logic [BANKS-1:0]       bank_drain_valid,
  output logic [5:0]             bank_drain_row [BANKS],
  output logic [BANKS-1:0]       bank_drain_strobe,
  input  logic [BANKS-1:0]       bank_drain_grant,
  input  logic [DATA_W-1:0]      bank_read_data [BANKS],
  input  logic [63:0]            bank_strobe_data [BANKS],

  // Command port
  output logic                   command_valid,
  output logic [BURST_W-1:0]     command_addr,
  output logic [INDEX_W-1:0]     command_index,
  output logic                   command_high,
  input  logic                   command_accept,

  // Back-end write data
  output logic                   be_wd_valid,
  input  logic                   be_wd_ready,
  output logic [DATA_W-1:0]      be_wd_data,
  output logic [STRB_W-1:0]      be_wd_strb,
  output logic                   be_wd_last,

  // Status
  output logic [7:0]             status_occupancy,
  output logic                   status_batch_active,
  output logic                   status_batch_forced,
  output logic                   status_batch_paused,
  output logic                   event_urgent_pause
);

  // ----------------------------------------------------------------------------
  // Occupancy and batch control
  // ----------------------------------------------------------------------------
  logic              watermark_batch;
  logic              forced_batch;
  logic [BANKS-1:0]  bank_full;
  logic              any_bank_full;
  logic signed [8:0] high_minus_one;
  logic signed [8:0] low_effective;
  logic              batch_start;
  logic              batch_stop;
  logic              at_high;
  logic              batch_paused;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_full
    assign bank_full[bank] = &tag_alive[32*bank +: 32];
  end

  assign any_bank_full  = |bank_full;
  assign high_minus_one = $signed({1'b0, cfg_wm_high}) - 9'sd1;
  assign low_effective  = ($signed({1'b0, cfg_wm_low}) < high_minus_one) ?
                          $signed({1'b0, cfg_wm_low}) : high_minus_one;
  assign at_high        = status_occupancy >= cfg_wm_high;
  assign batch_start    = at_high;
  assign batch_stop     = $signed({1'b0, status_occupancy}) <= low_effective;
  assign batch_paused   = watermark_batch && !forced_batch && pause_request;

  // An entry leaves the count when the command port takes its write command,
  // although its tag stays alive until the back end has taken that command.
  // At high = 0 occupancy never falls below high, so a forced batch ends once
  // every bank has a free entry.
  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      status_occupancy <= 8'd0;
      watermark_batch  <= 1'b0;
      forced_batch     <= 1'b0;
    end else begin
      status_occupancy <= status_occupancy + 8'(alloc_valid) - 8'(command_accept);
      watermark_batch  <= watermark_batch ? !batch_stop : batch_start;
      forced_batch     <= any_bank_full || (forced_batch && at_high && (cfg_wm_high != 8'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      status_batch_active <= 1'b0;
      status_batch_forced <= 1'b0;
      status_batch_paused <= 1'b0;
    end else begin
      status_batch_active <= watermark_batch || forced_batch;
      status_batch_forced <= forced_batch;
      status_batch_paused <= batch_paused;
    end
  end

  assign event_urgent_pause = batch_paused && !status_batch_paused;

  // ----------------------------------------------------------------------------
  // Candidates
  // ----------------------------------------------------------------------------
  logic [TAG_ENTRIES-1:0] candidate;
  logic [TAG_ENTRIES-1:0] urgent_candidate;
  logic [TAG_ENTRIES-1:0] batch_candidate;
  logic [TAG_ENTRIES-1:0] full_bank_candidate;
  logic [TAG_ENTRIES-1:0] eligible;
  logic [TAG_ENTRIES-1:0] drain_eligible;
  logic [TAG_ENTRIES-1:0] choose_onehot;

  assign candidate        = tag_drain_ready & ~merge_target & ~read_target;
  assign urgent_candidate = candidate & tag_closed;
  assign batch_candidate  = candidate & ~tag_closed;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_full_bank
    assign full_bank_candidate[32*bank +: 32] = batch_candidate[32*bank +: 32] & {32{bank_full[bank]}};
  end

  // Entries closed by a read come first, then the full bank of a forced batch,
  // then any open entry while a batch runs unpaused.
  always_comb begin
    if (|urgent_candidate) begin
      eligible = urgent_candidate;
    end else if (forced_batch && (|full_bank_candidate)) begin
      eligible = full_bank_candidate;
    end else if (forced_batch || (watermark_batch && !pause_request)) begin
      eligible = batch_candidate;
    end else begin
      eligible = '0;
    end
  end

  // The age matrices pick from last cycle's candidates, which keeps the choice
  // within one cycle. The pick is checked against this cycle's state and the
  // entry chosen now is taken out of the next set.
  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      drain_eligible <= '0;
    end else begin
      drain_eligible <= eligible & ~choose_onehot;
    end
  end

  // ----------------------------------------------------------------------------
  // Oldest first in each bank, banks in turn
  // ----------------------------------------------------------------------------
  logic [31:0]      oldest [BANKS];
  logic [BANKS-1:0] bank_any;
  logic [1:0]       turn;
  logic [1:0]       chosen_bank;
  logic             chosen_any;
  logic [SLOT_W-1:0] chosen_slot;
  logic [2:0]       meta_count;
  logic             meta_space;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_age
    logic [31:0] alloc_onehot;
    assign alloc_onehot = 32'(1) << alloc_index[4:0];

    dmc_age_matrix #(
      .N (BANK_ENTRIES)
    ) u_age (
      .clk          (clk),
      .rst_n        (rst_logic_n),
      .alloc_valid  (alloc_valid && (alloc_index[6:5] == 2'(bank))),
      .alloc_onehot (alloc_onehot),
      .eligible     (drain_eligible[32*bank +: 32]),
      .oldest       (oldest[bank]),
      .any_eligible (bank_any[bank])
    );
  end

  always_comb begin
    chosen_bank = turn;
    chosen_any  = 1'b0;
    for (int step = BANKS - 1; step >= 0; step--) begin
      if (bank_any[2'(turn + 2'(step))]) begin
        chosen_bank = 2'(turn + 2'(step));
        chosen_any  = 1'b1;
      end
    end
  end

  assign chosen_slot = encode_32(oldest[chosen_bank]);

  logic [TAG_ENTRIES-1:0] picked_onehot;
  logic                   picked_ok;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_picked
    assign picked_onehot[32*bank +: 32] = (chosen_bank == 2'(bank)) ? oldest[bank] : '0;
  end

  assign picked_ok     = |(picked_onehot & candidate);
  assign meta_space    = meta_count != 3'd4;
  assign choose_valid  = chosen_any && picked_ok && meta_space;
  assign choose_index  = {chosen_bank, chosen_slot};
  assign choose_onehot = choose_valid ? picked_onehot : '0;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      turn <= 2'd0;
    end else if (choose_valid) begin
      turn <= chosen_bank + 2'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Chosen entries in command order
  // ----------------------------------------------------------------------------
  // Every entry of the ring has a data position of its own. Reader m[0] reads
  // entry m, so two entries can be read from two banks at once, up to three
  // entries ahead of the one whose beats leave.
  logic [3:0]         meta_valid;
  logic [INDEX_W-1:0] meta_index [4];
  logic [BURST_W-1:0] meta_addr  [4];
  logic [1:0]         meta_read  [4];
  logic [1:0]         meta_head;
  logic [1:0]         meta_tail;
  logic               addr_pending;
  logic [1:0]         addr_slot;
  logic [1:0]         read_slot [2];
  logic               head_ready;
  logic [2:0]         commands_ahead;

  assign lookup_index  = meta_index[addr_slot];
  assign head_ready    = meta_valid[meta_head] && (meta_read[meta_head] == 2'b11);
  assign command_valid = head_ready;
  assign command_addr  = meta_addr[meta_head];
  assign command_high  = watermark_batch || forced_batch || (|tag_urgent);
  assign command_index = meta_index[meta_head];

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      meta_head      <= 2'd0;
      meta_tail      <= 2'd0;
      meta_count     <= 3'd0;
      addr_pending   <= 1'b0;
      addr_slot      <= 2'd0;
    end else begin
      meta_head      <= meta_head + 2'(command_accept);
      meta_tail      <= meta_tail + 2'(choose_valid);
      meta_count     <= meta_count + 3'(choose_valid) - 3'(command_accept);
      addr_pending   <= choose_valid;
      addr_slot      <= meta_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (addr_pending) begin
      meta_addr[addr_slot] <= lookup_addr;
    end
  end

  // ----------------------------------------------------------------------------
  // Bank reads into the data FIFO
  // ----------------------------------------------------------------------------
  logic [1:0]        slot_valid [4];
  logic [1:0]        slot_pending [4];
  logic [1:0]        capture_bank [2];
  logic [2:0]        output_pos_beat;
  logic              output_fire;
  logic [1:0]        reader_request;
  logic [1:0]        reader_beat;
  logic [1:0]        reader_bank [2];
  logic [1:0]        reader_grant;
  logic              older_reader;

  // Position 1 reads first when its entry is nearer the head
  assign older_reader = 2'(read_slot[1] - meta_head) < 2'(read_slot[0] - meta_head);

  for (genvar reader = 0; reader < 2; reader++) begin : g_reader
    logic [1:0] entry;
    logic       beat;
    logic       slot_free;

    assign entry     = read_slot[reader];
    assign beat      = meta_read[entry][0];
    assign slot_free = !slot_valid[entry][beat] ||
                       (output_fire && (output_pos_beat == {entry, beat}));

    assign reader_beat[reader]    = beat;
    assign reader_bank[reader]    = meta_index[entry][6:5];
    assign reader_request[reader] = meta_valid[entry] && (meta_read[entry] != 2'b11) &&
                                    !slot_pending[entry][beat] && slot_free;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_drain_request
    logic use_one;
    logic want_zero;
    logic want_one;

    assign want_zero = reader_request[0] && (reader_bank[0] == 2'(bank));
    assign want_one  = reader_request[1] && (reader_bank[1] == 2'(bank));
    assign use_one   = want_one && (!want_zero || older_reader);

    assign bank_drain_valid[bank]  = want_zero || want_one;
    assign bank_drain_strobe[bank] = use_one ? !reader_beat[1] : !reader_beat[0];
    assign bank_drain_row[bank]    = use_one ?
                                     {meta_index[read_slot[1]][4:0], reader_beat[1]} :
                                     {meta_index[read_slot[0]][4:0], reader_beat[0]};
  end

  always_comb begin
    reader_grant = 2'b00;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_drain_grant[bank]) begin
        if (reader_request[1] && (reader_bank[1] == 2'(bank)) &&
            (!(reader_request[0] && (reader_bank[0] == 2'(bank))) || older_reader)) begin
          reader_grant[1] = 1'b1;
        end else begin
          reader_grant[0] = 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Ring state
  // ----------------------------------------------------------------------------
  for (genvar slot = 0; slot < 4; slot++) begin : g_meta
    logic chosen_here;
    logic freed_here;
    logic read_here;

    assign chosen_here = choose_valid && (meta_tail == 2'(slot));
    assign freed_here  = command_accept && (meta_head == 2'(slot));
    assign read_here   = reader_grant[slot % 2] && (read_slot[slot % 2] == 2'(slot));

    always_ff @(posedge clk) begin
      if (!rst_logic_n) begin
        meta_valid[slot] <= 1'b0;
        meta_read[slot]  <= 2'b00;
      end else if (chosen_here) begin
        meta_valid[slot] <= 1'b1;
        meta_read[slot]  <= 2'b00;
      end else if (freed_here) begin
        meta_valid[slot] <= 1'b0;
      end else if (read_here) begin
        meta_read[slot]  <= {meta_read[slot][0], 1'b1};
      end
    end

    always_ff @(posedge clk) begin
      if (chosen_here) begin
        meta_index[slot] <= choose_index;
      end
    end
  end

  for (genvar pos = 0; pos < 2; pos++) begin : g_read_slot
    always_ff @(posedge clk) begin
      if (!rst_logic_n) begin
        read_slot[pos] <= 2'(pos);
      end else if (reader_grant[pos] && reader_beat[pos]) begin
        read_slot[pos] <= read_slot[pos] + 2'd2;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Data FIFO, eight beats
  // ----------------------------------------------------------------------------
  logic [DATA_W-1:0] slot_data [4][2];
  logic [STRB_W-1:0] slot_strb [4][2];
  logic [STRB_W-1:0] upper_strobes [2];

  for (genvar pos = 0; pos < 4; pos++) begin : g_pos
    localparam int READER = pos % 2;

    for (genvar beat = 0; beat < 2; beat++) begin : g_beat
      logic              issue;
      logic              capture;
      logic              drain;
      logic              data_clk;
      logic [DATA_W-1:0] beat_data;
      logic [STRB_W-1:0] beat_strb;

      assign slot_data[pos][beat] = beat_data;
      assign slot_strb[pos][beat] = beat_strb;

      assign issue   = reader_grant[READER] && (read_slot[READER] == 2'(pos)) &&
                       (reader_beat[READER] == 1'(beat));
      assign capture = slot_pending[pos][beat];
      assign drain   = output_fire && (output_pos_beat == {2'(pos), 1'(beat)});

      always_ff @(posedge clk) begin
        if (!rst_logic_n) begin
          slot_pending[pos][beat] <= 1'b0;
          slot_valid[pos][beat]   <= 1'b0;
        end else begin
          slot_pending[pos][beat] <= issue;
          if (capture) begin
            slot_valid[pos][beat] <= 1'b1;
          end else if (drain) begin
            slot_valid[pos][beat] <= 1'b0;
          end
        end
      end

      dmc_clock_gate u_gate (
        .clk     (clk),
        .enable  (capture),
        .scan_en (scan_en),
        .gclk    (data_clk)
      );

      always_ff @(posedge data_clk) begin
        beat_data <= bank_read_data[capture_bank[READER]];
        if (beat == 0) begin
          beat_strb <= bank_strobe_data[capture_bank[READER]][31:0];
        end else begin
          beat_strb <= upper_strobes[READER];
        end
      end
    end
  end

  // A reader reads both beats of an entry before the next, so beat 1 strobes
  // wait here from the strobe read done with beat 0.
  for (genvar reader = 0; reader < 2; reader++) begin : g_capture
    logic strobe_pending;

    always_ff @(posedge clk) begin
      if (!rst_logic_n) begin
        strobe_pending <= 1'b0;
      end else begin
        strobe_pending <= reader_grant[reader] && !reader_beat[reader];
      end
    end

    always_ff @(posedge clk) begin
      if (strobe_pending) begin
        upper_strobes[reader] <= bank_strobe_data[capture_bank[reader]][63:32];
      end
    end

    always_ff @(posedge clk) begin
      if (reader_grant[reader]) begin
        capture_bank[reader] <= reader_bank[reader];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Write data out, after its command
  // ----------------------------------------------------------------------------
  logic output_available;
  logic wd_in_ready;

  assign output_available = slot_valid[output_pos_beat[2:1]][output_pos_beat[0]] &&
                            (commands_ahead != 3'd0);
  assign output_fire      = output_available && wd_in_ready;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      output_pos_beat <= 3'd0;
      commands_ahead  <= 3'd0;
    end else begin
      output_pos_beat <= output_pos_beat + 3'(output_fire);
      commands_ahead  <= commands_ahead + 3'(command_accept) -
                         3'(output_fire && output_pos_beat[0]);
    end
  end

  dmc_skid_buffer #(
    .WIDTH (DATA_W + STRB_W + 1),
    .GATED (1'b1)
  ) u_wd_port (
    .clk         (clk),
    .rst_port_n  (rst_port_n),
    .rst_logic_n (rst_logic_n),
    .scan_en     (scan_en),
    .in_valid    (output_available),
    .in_ready    (wd_in_ready),
    .in_data     ({output_pos_beat[0],
                   slot_strb[output_pos_beat[2:1]][output_pos_beat[0]],
                   slot_data[output_pos_beat[2:1]][output_pos_beat[0]]}),
    .out_valid   (be_wd_valid),
    .out_ready   (be_wd_ready),
    .out_data    ({be_wd_last, be_wd_strb, be_wd_data})
  );

endmodule
