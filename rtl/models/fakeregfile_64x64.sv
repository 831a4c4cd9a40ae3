// ============================================================================
// fakeregfile_64x64.sv  Behavioural model of the 64x64 1R1W macro
// ============================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  logic        collision;

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read and a write of one row in one cycle return the row inverted, so a
  // collision shows as wrong data. The banks assert against it out of reset;
  // the model cannot, because it never sees the reset. The test samples the
  // write port at the read clock's edge, which is exact only because rclk and
  // wclk are one net in the design.
  assign collision = ren_in && wen_in && (raddr_in == waddr_in);

  // Registered read
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (collision) begin
        rdata_out <= ~memory[raddr_in];
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
