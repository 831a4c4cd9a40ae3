// ============================================================================
// dmc_read_queue.sv  One read class queue with its age matrix
// ============================================================================

module dmc_read_queue
  import dmc_pkg::*;
#(
  parameter int         DEPTH     = 16,
  parameter logic [1:0] CLASS     = 2'd0,
  parameter bit         HAS_STAMP = 1'b0,
  parameter int         SLOT_BITS = $clog2(DEPTH),
  parameter int         COUNT_W   = $clog2(DEPTH + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Enqueue
  input  logic                 enqueue_valid,
  input  logic [ID_W-1:0]      enqueue_id,
  input  logic [1:0]           enqueue_kind,
  input  logic [BURST_W-1:0]   enqueue_info,
  input  logic                 enqueue_upper_first,
  input  logic                 enqueue_waiting,
  input  logic [INDEX_W-1:0]   enqueue_wait_index,
  input  logic                 enqueue_linked,
  input  logic [LINK_W-1:0]    enqueue_link,
  input  logic [STAMP_W-1:0]   enqueue_stamp,
  output logic [SLOT_BITS-1:0] free_slot,
  output logic [COUNT_W-1:0]   free_count,

  // Same-ID chain
  input  logic [ID_W-1:0]      compare_id,
  output logic [DEPTH-1:0]     same_id,
  output logic [DEPTH-1:0]     same_id_tail,
  input  logic                 boost_valid,
  input  logic [1:0]           boost_class,
  input  logic [DEPTH-1:0]     boost_mask,
  input  logic                 tail_clear_valid,
  input  logic [SLOT_BITS-1:0] tail_clear_slot,

  // Broadcasts
  input  logic                 issue_valid,
  input  logic [LINK_W-1:0]    issue_link,
  input  logic                 issued_valid,
  input  logic [LINK_W-1:0]    issued_link,
  input  logic                 free_valid,
  input  logic [INDEX_W-1:0]   free_index,

  // Pick
  input  logic                 pick_take,
  output logic                 pick_any,
  output logic [1:0]           pick_level,
  output logic [SLOT_BITS-1:0] pick_slot,
  output logic [ID_W-1:0]      pick_id,
  output logic [1:0]           pick_kind,
  output logic [BURST_W-1:0]   pick_info,
  output logic                 pick_upper_first,
  output logic [STAMP_W-1:0]   pick_stamp,
  output logic [COUNT_W-1:0]   eligible_count
);

  logic [DEPTH-1:0]     valid;
  logic [DEPTH-1:0]     waiting;
  logic [DEPTH-1:0]     linked;
  logic [DEPTH-1:0]     tail;
  logic [DEPTH-1:0]     upper_first;
  logic [ID_W-1:0]      read_id     [DEPTH];
  logic [1:0]           kind        [DEPTH];
  logic [BURST_W-1:0]   info        [DEPTH];
  logic [INDEX_W-1:0]   wait_index  [DEPTH];
  logic [LINK_W-1:0]    link        [DEPTH];
  logic [1:0]           level       [DEPTH];

  logic [DEPTH-1:0]     eligible;
  logic [DEPTH-1:0]     eligible_urgent;
  logic [DEPTH-1:0]     eligible_cpu;
  logic [DEPTH-1:0]     pick_eligible;
  logic [DEPTH-1:0]     pick_onehot;
  logic [DEPTH-1:0]     enqueue_onehot;
  logic                 enqueue_linked_now;
  logic                 enqueue_waiting_now;
  logic [DEPTH-1:0]     valid_next;
  logic [DEPTH-1:0]     linked_next;
  logic [DEPTH-1:0]     waiting_next;
  logic [1:0]           level_next [DEPTH];
  logic [DEPTH-1:0]     eligible_next;
  logic [DEPTH-1:0]     urgent_next;
  logic [DEPTH-1:0]     cpu_next;
  logic                 any_urgent;
  logic                 any_cpu;
  logic                 any_eligible;
  logic                 unused_age_any;

  // ----------------------------------------------------------------------------
  // Free slots
  // ----------------------------------------------------------------------------
  assign free_slot = SLOT_BITS'(encode_32(first_one(32'(~valid))));

  assign enqueue_onehot = DEPTH'(1) << free_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_W'(DEPTH);
    end else begin
      free_count <= free_count - COUNT_W'(enqueue_valid) + COUNT_W'(pick_take);
    end
  end

  // A link that ends in the enqueue cycle or the cycle before, or a wait that
  // ends in the enqueue cycle, is never stored. The lookup takes its link one
  // cycle before the enqueue, so it cannot see the older issue.
  assign enqueue_linked_now  = enqueue_linked &&
                               !(issue_valid && (issue_link == enqueue_link)) &&
                               !(issued_valid && (issued_link == enqueue_link));
  assign enqueue_waiting_now = enqueue_waiting && !(free_valid && (free_index == enqueue_wait_index));

  // ----------------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------------
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic load;
    logic take;

    assign load = enqueue_valid && enqueue_onehot[slot];
    assign take = pick_take && pick_onehot[slot];

    assign same_id[slot]         = valid[slot] && (read_id[slot] == compare_id);
    assign same_id_tail[slot]    = same_id[slot] && tail[slot];
    assign eligible[slot]        = valid[slot] && !linked[slot] && !waiting[slot];
    assign eligible_urgent[slot] = eligible[slot] && (level[slot] == 2'd0);
    assign eligible_cpu[slot]    = eligible[slot] && (level[slot] <= 2'd1);

    // Next state
    always_comb begin
      valid_next[slot]   = valid[slot];
      linked_next[slot]  = linked[slot];
      waiting_next[slot] = waiting[slot];
      level_next[slot]   = level[slot];
      if (load) begin
        valid_next[slot]   = 1'b1;
        linked_next[slot]  = enqueue_linked_now;
        waiting_next[slot] = enqueue_waiting_now;
        level_next[slot]   = CLASS;
      end else if (take) begin
        valid_next[slot]   = 1'b0;
      end else begin
        if (free_valid && (wait_index[slot] == free_index)) begin
          waiting_next[slot] = 1'b0;
        end
        if (issue_valid && (link[slot] == issue_link)) begin
          linked_next[slot] = 1'b0;
        end
        if (boost_valid && boost_mask[slot] && (boost_class < level[slot])) begin
          level_next[slot] = boost_class;
        end
      end
    end

    assign eligible_next[slot] = valid_next[slot] && !linked_next[slot] && !waiting_next[slot];
    assign urgent_next[slot]   = eligible_next[slot] && (level_next[slot] == 2'd0);
    assign cpu_next[slot]      = eligible_next[slot] && (level_next[slot] <= 2'd1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[slot]   <= 1'b0;
        waiting[slot] <= 1'b0;
        linked[slot]  <= 1'b0;
        level[slot]   <= CLASS;
      end else begin
        valid[slot]   <= valid_next[slot];
        waiting[slot] <= waiting_next[slot];
        linked[slot]  <= linked_next[slot];
        level[slot]   <= level_next[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail[slot] <= 1'b0;
      end else if (load) begin
        tail[slot] <= 1'b1;
      end else if (tail_clear_valid && (tail_clear_slot == SLOT_BITS'(slot))) begin
        tail[slot] <= 1'b0;
      end
    end

    logic               payload_clk;
    logic [ID_W-1:0]    slot_id;
    logic [1:0]         slot_kind;
    logic [BURST_W-1:0] slot_info;
    logic               slot_upper_first;
    logic [INDEX_W-1:0] slot_wait_index;
    logic [LINK_W-1:0]  slot_link;

    assign read_id[slot]     = slot_id;
    assign kind[slot]        = slot_kind;
    assign info[slot]        = slot_info;
    assign upper_first[slot] = slot_upper_first;
    assign wait_index[slot]  = slot_wait_index;
    assign link[slot]        = slot_link;

    dmc_clock_gate u_payload_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      slot_id          <= enqueue_id;
      slot_kind        <= enqueue_kind;
      slot_info        <= enqueue_info;
      slot_upper_first <= enqueue_upper_first;
      slot_wait_index  <= enqueue_wait_index;
      slot_link        <= enqueue_link;
    end
  end

  // ----------------------------------------------------------------------------
  // Oldest eligible at the best level
  // ----------------------------------------------------------------------------
  // The level flags are registered from the next state, so the arbiter decides
  // from flops while the age matrix picks the entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_urgent   <= 1'b0;
      any_cpu      <= 1'b0;
      any_eligible <= 1'b0;
    end else begin
      any_urgent   <= |urgent_next;
      any_cpu      <= |cpu_next;
      any_eligible <= |eligible_next;
    end
  end

  always_comb begin
    if (any_urgent) begin
      pick_level    = 2'd0;
      pick_eligible = eligible_urgent;
    end else if (any_cpu) begin
      pick_level    = 2'd1;
      pick_eligible = eligible_cpu;
    end else begin
      pick_level    = 2'd2;
      pick_eligible = eligible;
    end
  end

  dmc_age_matrix #(
    .N (DEPTH)
  ) u_age (
    .clk          (clk),
    .rst_n        (rst_n),
    .alloc_valid  (enqueue_valid),
    .alloc_onehot (enqueue_onehot),
    .eligible     (pick_eligible),
    .oldest       (pick_onehot),
    .any_eligible (unused_age_any)
  );

  assign pick_any = any_eligible;

  always_comb begin
    pick_slot        = '0;
    pick_id          = '0;
    pick_kind        = '0;
    pick_info        = '0;
    pick_upper_first = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (pick_onehot[slot]) begin
        pick_slot        = pick_slot | SLOT_BITS'(slot);
        pick_id          = pick_id | read_id[slot];
        pick_kind        = pick_kind | kind[slot];
        pick_info        = pick_info | info[slot];
        pick_upper_first = pick_upper_first | upper_first[slot];
      end
    end
  end

  always_comb begin
    eligible_count = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      eligible_count = eligible_count + COUNT_W'(eligible[slot]);
    end
  end

  // ----------------------------------------------------------------------------
  // Arrival stamps, urgent class only
  // ----------------------------------------------------------------------------
  if (HAS_STAMP) begin : g_stamp
    logic [STAMP_W-1:0] stamp [DEPTH];

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      always_ff @(posedge clk) begin
        if (enqueue_valid && enqueue_onehot[slot]) begin
          stamp[slot] <= enqueue_stamp;
        end
      end
    end

    always_comb begin
      pick_stamp = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (pick_onehot[slot]) begin
          pick_stamp = pick_stamp | stamp[slot];
        end
      end
    end
  end else begin : g_no_stamp
    logic unused_stamp;
    assign unused_stamp = ^enqueue_stamp;
    assign pick_stamp   = '0;
  end

endmodule
