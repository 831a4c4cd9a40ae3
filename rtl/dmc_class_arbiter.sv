// ============================================================================
// dmc_class_arbiter.sv  Class priority, starvation and urgent pause
// ============================================================================

module dmc_class_arbiter
  import dmc_pkg::*;
#(
  parameter int DEPTH     = 16,
  parameter int SLOT_BITS = $clog2(DEPTH),
  parameter int COUNT_W   = $clog2(DEPTH + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [15:0]          cfg_starvation_limit,
  input  logic [7:0]           cfg_urgent_count,
  input  logic [15:0]          cfg_urgent_age,

  // Queue picks
  input  logic [2:0]           pick_any,
  input  logic [1:0]           pick_level [3],
  input  logic [SLOT_BITS-1:0] pick_slot  [3],
  input  logic [1:0]           pick_kind  [3],
  input  logic [ID_W-1:0]      pick_id    [3],
  input  logic [BURST_W-1:0]   pick_info  [3],
  input  logic [2:0]           pick_upper_first,
  input  logic [STAMP_W-1:0]   urgent_stamp,
  input  logic [COUNT_W-1:0]   urgent_eligible,
  input  logic [STAMP_W-1:0]   now,

  // Intake blocked by a full queue
  input  logic                 blocked_valid,
  input  logic [1:0]           blocked_queue,
  input  logic [1:0]           blocked_level,

  // Resources
  input  logic                 token_available,
  input  logic                 command_allowed,

  // Issue
  output logic [2:0]           take,
  output logic                 issue_valid,
  output logic [LINK_W-1:0]    issue_link,
  output logic [1:0]           issue_class,
  output logic [1:0]           issue_kind,
  output logic [ID_W-1:0]      issue_id,
  output logic [BURST_W-1:0]   issue_info,
  output logic                 issue_upper_first,
  output logic                 issue_command,
  output logic                 issued_valid,
  output logic [LINK_W-1:0]    issued_link,

  output logic                 pause_request,

  output logic                 starved_grant
);

  // ----------------------------------------------------------------------------
  // Levels
  // ----------------------------------------------------------------------------
  logic [1:0] level [3];

  for (genvar queue = 0; queue < 3; queue++) begin : g_level
    logic boosted;
    assign boosted      = blocked_valid && (blocked_queue == 2'(queue)) && (blocked_level < pick_level[queue]);
    assign level[queue] = boosted ? blocked_level : pick_level[queue];
  end

  // ----------------------------------------------------------------------------
  // Starvation
  // ----------------------------------------------------------------------------
  logic [15:0] wait_cycles [1:2];
  logic [2:1]  starved;

  for (genvar queue = 1; queue < 3; queue++) begin : g_starve
    assign starved[queue] = pick_any[queue] && (cfg_starvation_limit != 16'd0) &&
                            (wait_cycles[queue] >= cfg_starvation_limit);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_cycles[queue] <= 16'd0;
      end else if (take[queue] || !pick_any[queue]) begin
        wait_cycles[queue] <= 16'd0;
      end else if (wait_cycles[queue] != 16'hffff) begin
        wait_cycles[queue] <= wait_cycles[queue] + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Queue choice
  // ----------------------------------------------------------------------------
  logic [1:0] chosen;
  logic       chosen_any;
  logic       ready;

  always_comb begin
    chosen     = 2'd0;
    chosen_any = |pick_any;
    if (starved[1]) begin
      chosen = 2'd1;
    end else if (starved[2]) begin
      chosen = 2'd2;
    end else if (pick_any[0] && (!pick_any[1] || (level[0] <= level[1])) &&
                 (!pick_any[2] || (level[0] <= level[2]))) begin
      chosen = 2'd0;
    end else if (pick_any[1] && (!pick_any[2] || (level[1] <= level[2]))) begin
      chosen = 2'd1;
    end else begin
      chosen = 2'd2;
    end
  end

  // Only a miss needs a command slot. Forwarded and illegal reads issue in
  // drain slots too, so they do not hold their entries longer.
  assign issue_kind    = pick_kind[chosen];
  assign issue_command = issue_kind == KIND_MISS;
  assign ready         = token_available && (!issue_command || command_allowed);
  assign issue_valid   = chosen_any && ready;
  assign issue_link    = {chosen, 5'(pick_slot[chosen])};
  assign issue_class   = chosen;
  assign issue_id      = pick_id[chosen];
  assign issue_info    = pick_info[chosen];
  assign issue_upper_first = pick_upper_first[chosen];

  for (genvar queue = 0; queue < 3; queue++) begin : g_take
    assign take[queue] = issue_valid && (chosen == 2'(queue));
  end

  // A starved queue granted while a higher class has an eligible read
  assign starved_grant = issue_valid && ((starved[1] && pick_any[0]) ||
                                         (!starved[1] && starved[2] && (pick_any[0] || pick_any[1])));

  // Issue seen again one cycle later by reads that linked in the issue cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      issued_link <= issue_link;
    end
  end

  // ----------------------------------------------------------------------------
  // Urgent pause
  // ----------------------------------------------------------------------------
  // Count and oldest stamp are registered first, so the pause follows the
  // queue by two cycles.
  logic [COUNT_W-1:0] urgent_count_seen;
  logic [STAMP_W-1:0] urgent_stamp_seen;
  logic               urgent_any_seen;
  logic [STAMP_W-1:0] urgent_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent_count_seen <= '0;
      urgent_any_seen   <= 1'b0;
    end else begin
      urgent_count_seen <= urgent_eligible;
      urgent_any_seen   <= pick_any[0];
    end
  end

  always_ff @(posedge clk) begin
    urgent_stamp_seen <= urgent_stamp;
  end

  assign urgent_age = now - urgent_stamp_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause_request <= 1'b0;
    end else begin
      pause_request <= (8'(urgent_count_seen) > cfg_urgent_count) ||
                       (urgent_any_seen && (urgent_age > cfg_urgent_age));
    end
  end

endmodule
