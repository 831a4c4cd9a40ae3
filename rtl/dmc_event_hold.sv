// ============================================================================
// dmc_event_hold.sv  Stretches a core event to two cycles
// ============================================================================

module dmc_event_hold (
  input  logic clk,
  input  logic rst_n,
  input  logic event_in,
  output logic event_out
);

  logic event_delayed;

  // A one-cycle event is high for two core cycles at the output, so at
  // least one csr_clk edge samples it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_delayed <= 1'b0;
      event_out     <= 1'b0;
    end else begin
      event_delayed <= event_in;
      event_out     <= event_in | event_delayed;
    end
  end

endmodule
