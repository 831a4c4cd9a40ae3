// ============================================================================
// dmc_age_matrix.sv  Age order and oldest-eligible pick of a queue
// ============================================================================

module dmc_age_matrix #(
  parameter int N = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         alloc_valid,
  input  logic [N-1:0] alloc_onehot,
  input  logic [N-1:0] eligible,
  output logic [N-1:0] oldest,
  output logic         any_eligible
);

  localparam int PAIRS = N * (N - 1) / 2;

  // Bit of the pair (row, col) with row < col
  function automatic int pair_index(input int row, input int col);
    return row * N - row * (row + 1) / 2 + col - row - 1;
  endfunction

  logic [N-1:0]     allocate;
  logic [PAIRS-1:0] row_older;
  logic [PAIRS-1:0] row_older_next;
  logic [N-1:0]     older_entries [N];

  assign allocate = alloc_valid ? alloc_onehot : '0;

  // Pair update
  // Only one pair bit exists for each two entries (row older than col). The
  // allocated entry becomes younger than every other entry.
  for (genvar row = 0; row < N; row++) begin : g_update_row
    for (genvar col = row + 1; col < N; col++) begin : g_update_col
      assign row_older_next[pair_index(row, col)] = allocate[col] | (row_older[pair_index(row, col)] & ~allocate[row]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_older <= '0;
    end else begin
      row_older <= row_older_next;
    end
  end

  // Full matrix view
  // older_entries[entry][other] is set when other is older than entry.
  for (genvar entry = 0; entry < N; entry++) begin : g_view_entry
    for (genvar other = 0; other < N; other++) begin : g_view_other
      if (other < entry) begin : g_lower
        assign older_entries[entry][other] = row_older[pair_index(other, entry)];
      end else if (other > entry) begin : g_upper
        assign older_entries[entry][other] = ~row_older[pair_index(entry, other)];
      end else begin : g_self
        assign older_entries[entry][other] = 1'b0;
      end
    end
  end

  // Oldest eligible pick
  for (genvar entry = 0; entry < N; entry++) begin : g_pick
    assign oldest[entry] = eligible[entry] & ~|(older_entries[entry] & eligible);
  end

  assign any_eligible = |eligible;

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

  // Allocation is one-hot
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && alloc_valid) begin
      alloc_onehot_check : assert ((alloc_onehot != '0) && ((alloc_onehot & (alloc_onehot - 1'b1)) == '0))
        else $error("%m: alloc_onehot %b is not one-hot", alloc_onehot);
    end
  end
`endif

endmodule
