// ============================================================================
// dmc_skid_buffer.sv  Output port register with one skid entry
// ============================================================================

module dmc_skid_buffer #(
  parameter int WIDTH = 8,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_port_n,
  input  logic             rst_logic_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_load;
  logic             skid_load;
  logic             in_fire;

  // The ready pin reaches only out_load, the output register's enable.
  assign out_load  = !out_valid || out_ready;
  assign skid_load = !skid_valid;
  assign in_ready  = !skid_valid;
  assign in_fire   = in_valid && in_ready;

  // ----------------------------------------------------------------------------
  // Valid flags
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid || in_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !out_load && (skid_valid || in_fire);
    end
  end

  // ----------------------------------------------------------------------------
  // Data registers
  // ----------------------------------------------------------------------------
  if (GATED) begin : g_gated
    logic out_clk;
    logic skid_clk;

    dmc_clock_gate u_out_gate (
      .clk     (clk),
      .enable  (out_load),
      .scan_en (scan_en),
      .gclk    (out_clk)
    );

    dmc_clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (skid_load),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= skid_valid ? skid_data : in_data;
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= in_data;
    end
  end else begin : g_plain
    logic unused_scan_en;
    assign unused_scan_en = scan_en;

    always_ff @(posedge clk) begin
      if (out_load) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
    end

    always_ff @(posedge clk) begin
      if (skid_load) begin
        skid_data <= in_data;
      end
    end
  end

endmodule
