// ============================================================================
// dmc_reset_sync.sv  Three-stage reset synchronizer with scan bypass
// ============================================================================

module dmc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_port_n,
  output logic rst_logic_n
);

  logic stage_1;
  logic stage_2;
  logic stage_3;
  logic func_select;

  // The raw reset is only sampled, so assertion and release are both
  // synchronous. These flops must stay plain (no scan) and unmerged.
  always_ff @(posedge clk) begin
    stage_1 <= rst_in_n;
    stage_2 <= stage_1;
    stage_3 <= stage_2;
  end

  // Scan bypass
  // Kit AND-OR cells select the reset. A written multiplexer is rebuilt by
  // synthesis with a consensus term that carries rst_in_n past the stages even
  // with scan_mode held low.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_port_select (
    .A1 (rst_in_n),
    .A2 (scan_mode),
    .B1 (stage_2),
    .B2 (func_select),
    .Y  (rst_port_n)
  );

  AO22x2_ASAP7_75t_R u_logic_select (
    .A1 (rst_in_n),
    .A2 (scan_mode),
    .B1 (stage_3),
    .B2 (func_select),
    .Y  (rst_logic_n)
  );

endmodule
