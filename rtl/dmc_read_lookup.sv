// ============================================================================
// dmc_read_lookup.sv  Read tag lookup, hit kind and same-ID link
// ============================================================================

module dmc_read_lookup
  import dmc_pkg::*;
#(
  parameter int DEPTH     = 16,
  parameter int SLOT_BITS = $clog2(DEPTH),
  parameter int COUNT_W   = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // AR intake head, compared in its own cycle
  input  logic                   head_valid,
  input  logic [ID_W-1:0]        head_id,
  input  logic [BURST_W-1:0]     head_burst,
  input  logic [7:0]             head_len,
  input  logic                   head_legal,
  input  logic                   head_upper_first,
  input  logic [1:0]             head_class,
  input  logic [STAMP_W-1:0]     head_stamp,
  input  logic                   second_valid,
  input  logic [1:0]             second_class,
  output logic                   head_pop,

  // Tag array
  output logic [BURST_W-1:0]     tag_read_addr,
  input  logic [TAG_ENTRIES-1:0] tag_read_match,
  input  logic [TAG_ENTRIES-1:0] tag_read_youngest,
  input  logic                   tag_read_forward_ok,
  input  logic [TAG_ENTRIES-1:0] tag_alive,
  input  logic [TAG_ENTRIES-1:0] tag_closed,
  output logic                   close_valid,
  output logic [INDEX_W-1:0]     close_index,
  output logic                   urgent_valid,
  output logic [TAG_ENTRIES-1:0] urgent_mask,
  output logic                   increment_valid,
  output logic [INDEX_W-1:0]     increment_index,
  output logic [TAG_ENTRIES-1:0] read_target,

  // Class queues
  input  logic [COUNT_W-1:0]     queue_free_count [3],
  input  logic [SLOT_BITS-1:0]   queue_free_slot  [3],
  input  logic [DEPTH-1:0]       queue_same_id    [3],
  input  logic [DEPTH-1:0]       queue_same_tail  [3],
  output logic [2:0]             enqueue_valid,
  output logic [ID_W-1:0]        enqueue_id,
  output logic [1:0]             enqueue_kind,
  output logic [BURST_W-1:0]     enqueue_info,
  output logic                   enqueue_upper_first,
  output logic                   enqueue_waiting,
  output logic [INDEX_W-1:0]     enqueue_wait_index,
  output logic                   enqueue_linked,
  output logic [LINK_W-1:0]      enqueue_link,
  output logic [STAMP_W-1:0]     enqueue_stamp,
  output logic                   boost_valid,
  output logic [1:0]             boost_class,
  output logic [DEPTH-1:0]       boost_mask [3],
  output logic [2:0]             tail_clear_valid,
  output logic [SLOT_BITS-1:0]   tail_clear_slot,

  // Intake blocked by a full queue
  output logic                   blocked_valid,
  output logic [1:0]             blocked_queue,
  output logic [1:0]             blocked_level,

  // Direct issue of forwarded and illegal reads
  input  logic                   tokens_for_direct,
  output logic                   direct_valid,
  output logic [1:0]             direct_kind,
  output logic [ID_W-1:0]        direct_id,
  output logic                   direct_upper_first,
  output logic [7:0]             direct_info,

  output logic                   event_illegal_read
);

  // ----------------------------------------------------------------------------
  // Decision stage registers
  // ----------------------------------------------------------------------------
  logic                   decide_valid;
  logic [ID_W-1:0]        decide_id;
  logic [BURST_W-1:0]     decide_burst;
  logic [7:0]             decide_len;
  logic                   decide_legal;
  logic                   decide_upper_first;
  logic [1:0]             decide_class;
  logic [STAMP_W-1:0]     decide_stamp;
  logic [TAG_ENTRIES-1:0] decide_match;
  logic [TAG_ENTRIES-1:0] decide_youngest;
  logic [INDEX_W-1:0]     decide_youngest_index;
  logic                   decide_forward_ok;
  logic                   decide_linked;
  logic [LINK_W-1:0]      decide_link;
  logic [DEPTH-1:0]       decide_same_id [3];
  logic                   decide_enqueue;
  logic [SLOT_BITS-1:0]   decide_slot;

  // ----------------------------------------------------------------------------
  // Lookup cycle
  // ----------------------------------------------------------------------------
  logic                 space;
  logic [COUNT_W-1:0]   needed;
  logic                 decide_same_id_now;
  logic                 tail_found;
  logic [LINK_W-1:0]    tail_link;
  logic                 link_to_decide;
  logic                 link_to_tail;
  logic [INDEX_W-1:0]   youngest_index;

  assign tag_read_addr = head_burst;

  // The read ahead will take a slot of its own class at the end of this cycle
  logic [COUNT_W-1:0]   head_free_count;

  always_comb begin
    unique case (head_class)
      2'd0:    head_free_count = queue_free_count[0];
      2'd1:    head_free_count = queue_free_count[1];
      default: head_free_count = queue_free_count[2];
    endcase
  end

  assign needed   = (decide_valid && (decide_class == head_class)) ? COUNT_W'(2) : COUNT_W'(1);
  assign space    = head_free_count >= needed;
  assign head_pop = head_valid && space;

  always_comb begin
    tail_found = 1'b0;
    tail_link  = '0;
    for (int queue = 0; queue < 3; queue++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (queue_same_tail[queue][slot]) begin
          tail_found = 1'b1;
          tail_link  = tail_link | {2'(queue), 5'(slot)};
        end
      end
    end
  end

  assign youngest_index = encode_128(tag_read_youngest);

  assign decide_same_id_now = decide_valid && (decide_id == head_id);
  assign link_to_decide     = decide_same_id_now && decide_enqueue;
  assign link_to_tail       = tail_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= head_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      decide_id             <= head_id;
      decide_burst          <= head_burst;
      decide_len            <= head_len;
      decide_legal          <= head_legal;
      decide_upper_first    <= head_upper_first;
      decide_class          <= head_class;
      decide_stamp          <= head_stamp;
      decide_match          <= tag_read_match;
      decide_youngest       <= tag_read_youngest;
      decide_youngest_index <= youngest_index;
      decide_forward_ok     <= tag_read_forward_ok;
      decide_linked         <= link_to_decide || link_to_tail;
      decide_link           <= link_to_decide ? {decide_class, 5'(decide_slot)} : tail_link;
      decide_same_id        <= queue_same_id;
    end
  end

  // ----------------------------------------------------------------------------
  // Decision cycle
  // ----------------------------------------------------------------------------
  // State can change in the cycle between compare and decision: an entry may be
  // closed by a drain choice or freed by its command, so both are checked again.
  // A link or wait that ends around the enqueue is cleared by the queue itself.
  logic youngest_alive;
  logic youngest_closed;
  logic hit;
  logic forward;
  logic wait_drain;
  logic [1:0] kind;
  logic direct;

  assign youngest_alive   = |(decide_youngest & tag_alive);
  assign youngest_closed  = |(decide_youngest & tag_closed);
  assign hit              = decide_legal && youngest_alive;
  assign forward          = hit && decide_forward_ok && !youngest_closed;
  assign wait_drain       = hit && !forward;

  always_comb begin
    if (!decide_legal) begin
      kind = KIND_ERROR;
    end else if (forward) begin
      kind = KIND_FORWARD;
    end else begin
      kind = KIND_MISS;
    end
  end

  assign direct         = decide_valid && (!decide_legal || forward) && !decide_linked && tokens_for_direct;
  assign decide_enqueue = decide_valid && !direct;
  always_comb begin
    unique case (decide_class)
      2'd0:    decide_slot = queue_free_slot[0];
      2'd1:    decide_slot = queue_free_slot[1];
      default: decide_slot = queue_free_slot[2];
    endcase
  end

  // Tag updates
  assign close_valid     = decide_valid && wait_drain;
  assign close_index     = decide_youngest_index;
  assign urgent_valid    = decide_valid && wait_drain;
  assign urgent_mask     = decide_match & tag_alive;
  assign increment_valid = decide_valid && forward;
  assign increment_index = decide_youngest_index;
  assign read_target     = decide_valid ? decide_youngest : '0;

  // Direct issue
  assign direct_valid       = direct;
  assign direct_kind        = kind;
  assign direct_id          = decide_id;
  assign direct_upper_first = decide_upper_first;
  assign direct_info        = decide_legal ? {1'b0, decide_youngest_index} : decide_len;

  // Enqueue
  for (genvar queue = 0; queue < 3; queue++) begin : g_queue
    logic [DEPTH-1:0] link_onehot;

    assign enqueue_valid[queue]    = decide_enqueue && (decide_class == 2'(queue));
    assign tail_clear_valid[queue] = decide_enqueue && decide_linked && (decide_link[6:5] == 2'(queue));
    assign link_onehot             = (decide_link[6:5] == 2'(queue)) ? (DEPTH'(1) << decide_link[4:0]) : '0;
    assign boost_mask[queue]       = decide_same_id[queue] | link_onehot;
  end

  always_comb begin
    if (!decide_legal) begin
      enqueue_info = BURST_W'(decide_len);
    end else if (forward) begin
      enqueue_info = BURST_W'(decide_youngest_index);
    end else begin
      enqueue_info = decide_burst;
    end
  end

  assign enqueue_id          = decide_id;
  assign enqueue_kind        = kind;
  assign enqueue_upper_first = decide_upper_first;
  assign enqueue_waiting     = wait_drain;
  assign enqueue_wait_index  = decide_youngest_index;
  assign enqueue_linked      = decide_linked;
  assign enqueue_link        = decide_link;
  assign enqueue_stamp       = decide_stamp;
  assign boost_valid         = decide_enqueue && decide_linked;
  assign boost_class         = decide_class;
  assign tail_clear_slot     = SLOT_BITS'(decide_link[4:0]);

  // ----------------------------------------------------------------------------
  // Blocked intake
  // ----------------------------------------------------------------------------
  // Registered, as a priority hint may come one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_valid <= 1'b0;
    end else begin
      blocked_valid <= head_valid && !space;
    end
  end

  always_ff @(posedge clk) begin
    blocked_queue <= head_class;
    blocked_level <= (second_valid && (second_class < head_class)) ? second_class : head_class;
  end

  assign event_illegal_read = decide_valid && !decide_legal;

endmodule
