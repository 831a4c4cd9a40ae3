// ============================================================================
// dmc_clock_mux.sv  Test clock selection ahead of a clock tree
// ============================================================================

module dmc_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  logic func_select;

  // The kit has no multiplexer, so an AND-OR cell selects the clock. Both
  // clocks stay on positive-unate arcs that the timer can follow, and the
  // inverter sits on the static select alone. RVT is used because the kit
  // ships simulation models for that flavour only.
  //
  // Change scan_mode only with both clocks stopped low, because the two
  // select paths can pulse the output.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_clock_select (
    .A1 (scan_clk),
    .A2 (scan_mode),
    .B1 (func_clk),
    .B2 (func_select),
    .Y  (clk)
  );

endmodule
