// ============================================================================
// dmc_tag_array.sv  128-entry write-buffer tag array
// ============================================================================

module dmc_tag_array
  import dmc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Read lookup
  input  logic [BURST_W-1:0]     read_addr,
  output logic [TAG_ENTRIES-1:0] read_match,
  output logic [TAG_ENTRIES-1:0] read_youngest,
  output logic                   read_forward_ok,

  // Write merge lookup
  input  logic [BURST_W-1:0]     write_addr,
  output logic [TAG_ENTRIES-1:0] write_match,

  // Entry state
  output logic [TAG_ENTRIES-1:0] alive,
  output logic [TAG_ENTRIES-1:0] closed,
  output logic [TAG_ENTRIES-1:0] busy,
  output logic [TAG_ENTRIES-1:0] urgent,
  output logic [TAG_ENTRIES-1:0] drain_ready,
  input  logic [INDEX_W-1:0]     lookup_index,
  output logic [BURST_W-1:0]     lookup_addr,

  // Allocation and merge
  input  logic                   alloc_valid,
  input  logic [INDEX_W-1:0]     alloc_index,
  input  logic [BURST_W-1:0]     alloc_addr,
  input  logic [TAG_ENTRIES-1:0] alloc_match,
  input  logic                   merge_valid,
  input  logic [INDEX_W-1:0]     merge_index,
  input  logic                   done_valid,
  input  logic [INDEX_W-1:0]     done_index,
  input  logic [1:0]             done_full,

  // Drain requests
  input  logic                   close_valid,
  input  logic [INDEX_W-1:0]     close_index,
  input  logic                   urgent_valid,
  input  logic [TAG_ENTRIES-1:0] urgent_mask,
  input  logic                   choose_valid,
  input  logic [INDEX_W-1:0]     choose_index,
  input  logic                   free_valid,
  input  logic [INDEX_W-1:0]     free_index,

  // Pending forwards
  input  logic                   increment_valid,
  input  logic [INDEX_W-1:0]     increment_index,
  input  logic                   decrement_valid,
  input  logic [INDEX_W-1:0]     decrement_index
);

  localparam logic [PENDING_W-1:0] PENDING_MAX = '1;

  logic [BURST_W-1:0]     tag_addr      [TAG_ENTRIES];
  logic [PENDING_W-1:0]   pending       [TAG_ENTRIES];
  logic [INDEX_W-1:0]     younger_index [TAG_ENTRIES];
  logic [TAG_ENTRIES-1:0] committed;
  logic [TAG_ENTRIES-1:0] chosen;
  logic [TAG_ENTRIES-1:0] full_low;
  logic [TAG_ENTRIES-1:0] full_high;
  logic [TAG_ENTRIES-1:0] has_younger;
  logic [TAG_ENTRIES-1:0] has_older;
  logic [TAG_ENTRIES-1:0] forward_ok;

  // ----------------------------------------------------------------------------
  // Freed entry releases the next one of its burst
  // ----------------------------------------------------------------------------
  logic                   release_valid;
  logic [INDEX_W-1:0]     release_index;
  logic [TAG_ENTRIES-1:0] free_onehot;
  logic [TAG_ENTRIES-1:0] alloc_older;
  logic                   alloc_has_older;

  assign release_valid   = free_valid && has_younger[free_index];
  assign release_index   = younger_index[free_index];

  // An entry freed in the allocation cycle cannot release the new one later,
  // so it must not count as older.
  assign alloc_older     = alloc_match & alive & ~free_onehot;
  assign alloc_has_older = |alloc_older;
  assign lookup_addr     = tag_addr[lookup_index];

  // ----------------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------------
  for (genvar entry = 0; entry < TAG_ENTRIES; entry++) begin : g_entry
    localparam logic [INDEX_W-1:0] ME = INDEX_W'(entry);

    logic allocate;
    logic merge;
    logic done;
    logic close;
    logic choose;
    logic free;
    logic increment;
    logic decrement;
    logic release_older;
    logic pending_zero;

    assign allocate      = alloc_valid && (alloc_index == ME);
    assign merge         = merge_valid && (merge_index == ME);
    assign done          = done_valid && (done_index == ME);
    assign close         = close_valid && (close_index == ME);
    assign choose        = choose_valid && (choose_index == ME);
    assign free          = free_valid && (free_index == ME);
    assign free_onehot[entry] = free;
    assign increment     = increment_valid && (increment_index == ME);
    assign decrement     = decrement_valid && (decrement_index == ME);
    assign release_older = release_valid && (release_index == ME);
    assign pending_zero  = pending[entry] == '0;

    // Compare ports
    assign read_match[entry]    = alive[entry] && (tag_addr[entry] == read_addr);
    assign read_youngest[entry] = read_match[entry] && !has_younger[entry];
    assign write_match[entry]   = alive[entry] && (tag_addr[entry] == write_addr);

    // The read ahead adds its forward at the end of this cycle, after the
    // compare, so the count that the limit sees includes it.
    logic pending_full;

    assign pending_full = (pending[entry] == PENDING_MAX) ||
                          (increment && !decrement && (pending[entry] == PENDING_MAX - 1'b1));

    // Derived state
    assign forward_ok[entry]  = alive[entry] && committed[entry] && !closed[entry] &&
                                full_low[entry] && full_high[entry] && !pending_full;
    assign drain_ready[entry] = alive[entry] && committed[entry] && !busy[entry] &&
                                pending_zero && !has_older[entry] && !chosen[entry];

    logic               addr_clk;
    logic [BURST_W-1:0] entry_addr;

    assign tag_addr[entry] = entry_addr;

    dmc_clock_gate u_addr_gate (
      .clk     (clk),
      .enable  (allocate),
      .scan_en (scan_en),
      .gclk    (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      entry_addr <= alloc_addr;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        alive[entry]       <= 1'b0;
        committed[entry]   <= 1'b0;
        busy[entry]        <= 1'b0;
        closed[entry]      <= 1'b0;
        chosen[entry]      <= 1'b0;
        urgent[entry]      <= 1'b0;
        full_low[entry]    <= 1'b0;
        full_high[entry]   <= 1'b0;
        has_younger[entry] <= 1'b0;
        has_older[entry]   <= 1'b0;
      end else if (allocate) begin
        alive[entry]       <= 1'b1;
        committed[entry]   <= 1'b0;
        busy[entry]        <= 1'b1;
        closed[entry]      <= 1'b0;
        chosen[entry]      <= 1'b0;
        urgent[entry]      <= 1'b0;
        full_low[entry]    <= 1'b0;
        full_high[entry]   <= 1'b0;
        has_younger[entry] <= 1'b0;
        has_older[entry]   <= alloc_has_older;
      end else if (free) begin
        alive[entry]       <= 1'b0;
        closed[entry]      <= 1'b0;
        chosen[entry]      <= 1'b0;
        urgent[entry]      <= 1'b0;
      end else begin
        if (merge) begin
          busy[entry] <= 1'b1;
        end
        if (done) begin
          busy[entry]      <= 1'b0;
          committed[entry] <= 1'b1;
          full_low[entry]  <= done_full[0];
          full_high[entry] <= done_full[1];
        end
        if (close || choose) begin
          closed[entry] <= 1'b1;
        end
        if (choose) begin
          chosen[entry] <= 1'b1;
        end
        if (urgent_valid && urgent_mask[entry]) begin
          urgent[entry] <= 1'b1;
        end
        if (alloc_valid && alloc_older[entry]) begin
          has_younger[entry] <= 1'b1;
        end
        if (release_older) begin
          has_older[entry] <= 1'b0;
        end
      end
    end

    // The entry that was youngest of its burst learns who follows it
    always_ff @(posedge clk) begin
      if (alloc_valid && alloc_older[entry] && !has_younger[entry]) begin
        younger_index[entry] <= alloc_index;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[entry] <= '0;
      end else if (increment && !decrement) begin
        pending[entry] <= pending[entry] + 1'b1;
      end else if (decrement && !increment) begin
        pending[entry] <= pending[entry] - 1'b1;
      end
    end
  end

  assign read_forward_ok = |(read_youngest & forward_ok);

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------
`ifndef SYNTHESIS
  // Check enable
  // A random start leaves the reset synchronizer random, so rst_n may be high
  // before any reset has acted. Checks start once rst_n has been low on three
  // edges in a row, when every stage of the synchronizer has held 0. The
  // enable is cleared by an initial block, which runs after the random start,
  // so it is set in a plain always block.
  logic [1:0] reset_low_before;
  logic       checks_on;

  initial begin
    reset_low_before = 2'b00;
    checks_on        = 1'b0;
  end

  always @(posedge clk) begin
    reset_low_before <= {reset_low_before[0], !rst_n};
    if (!rst_n && (reset_low_before == 2'b11)) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!alloc_valid || !alive[alloc_index])
        else $error("allocation of a live tag entry %0d", alloc_index);
      assert (!merge_valid || (alive[merge_index] && !busy[merge_index] && !closed[merge_index]))
        else $error("merge into entry %0d that is not open", merge_index);
      assert (!free_valid || (alive[free_index] && chosen[free_index]))
        else $error("free of entry %0d that was not chosen", free_index);
      assert (!decrement_valid || (pending[decrement_index] != '0))
        else $error("pending-forward underflow on entry %0d", decrement_index);
    end
  end
`endif

endmodule
