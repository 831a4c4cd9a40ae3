// ============================================================================
// dmc_buffer_bank.sv  One buffer bank: four data and one strobe macro
// ============================================================================

module dmc_buffer_bank
  import dmc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Write port
  input  logic              write_valid,
  input  logic [5:0]        write_row,
  input  logic [DATA_W-1:0] write_data,
  input  logic [STRB_W-1:0] write_strb,
  input  logic              strobe_write_valid,
  input  logic [SLOT_W-1:0] strobe_write_slot,
  input  logic [63:0]       strobe_write_data,
  input  logic [63:0]       strobe_write_mask,

  // Read requests
  input  logic              merge_read_valid,
  input  logic [SLOT_W-1:0] merge_read_slot,
  input  logic              forward_valid,
  input  logic [5:0]        forward_row,
  output logic              forward_grant,
  input  logic              drain_valid,
  input  logic [5:0]        drain_row,
  input  logic              drain_strobe,
  output logic              drain_grant,

  // Read data, valid the cycle after the grant
  output logic [DATA_W-1:0] read_data,
  output logic [63:0]       strobe_data
);

  // ----------------------------------------------------------------------------
  // Read port arbitration
  // ----------------------------------------------------------------------------
  // Forwarding wins the data read port because R has no slack, while the drain
  // FIFO runs up to three entries ahead. A drain refused four times in a row,
  // the length of two forwards, takes the next cycle, so that a bank that
  // keeps forwarding still drains.
  localparam logic [2:0] DRAIN_WAIT = 3'd4;

  logic       forward_blocked;
  logic       drain_blocked;
  logic       forward_can;
  logic       drain_can;
  logic [2:0] drain_refused;
  logic       drain_first;

  assign forward_blocked = write_valid && (write_row == forward_row);
  assign drain_blocked   = (write_valid && (write_row == drain_row)) ||
                           (drain_strobe && merge_read_valid) ||
                           (drain_strobe && strobe_write_valid && (strobe_write_slot == drain_row[5:1]));
  assign forward_can     = forward_valid && !forward_blocked;
  assign drain_can       = drain_valid && !drain_blocked;
  assign drain_first     = drain_refused == DRAIN_WAIT;
  assign forward_grant   = forward_can && !(drain_can && drain_first);
  assign drain_grant     = drain_can && !forward_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_refused <= 3'd0;
    end else if (drain_can && !drain_grant) begin
      drain_refused <= drain_refused + 3'd1;
    end else begin
      drain_refused <= 3'd0;
    end
  end

  // ----------------------------------------------------------------------------
  // Data macros, row 2*entry+beat
  // ----------------------------------------------------------------------------
  logic              data_read_enable;
  logic [5:0]        data_read_row;
  logic [DATA_W-1:0] write_mask;

  assign data_read_enable = forward_grant || drain_grant;
  assign data_read_row    = forward_grant ? forward_row : drain_row;

  for (genvar byte_lane = 0; byte_lane < STRB_W; byte_lane++) begin : g_mask
    assign write_mask[8*byte_lane +: 8] = {8{write_strb[byte_lane]}};
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_data
    dmc_sram_64x64 u_macro (
      .clk   (clk),
      .ren   (data_read_enable),
      .raddr (data_read_row),
      .rdata (read_data[64*macro +: 64]),
      .wen   (write_valid),
      .waddr (write_row),
      .wdata (write_data[64*macro +: 64]),
      .wmask (write_mask[64*macro +: 64])
    );
  end

  // ----------------------------------------------------------------------------
  // Strobe macro, row entry (rows 32 to 63 unused)
  // ----------------------------------------------------------------------------
  logic              strobe_read_enable;
  logic [SLOT_W-1:0] strobe_read_slot;

  assign strobe_read_enable = merge_read_valid || (drain_grant && drain_strobe);
  assign strobe_read_slot   = merge_read_valid ? merge_read_slot : drain_row[5:1];

  dmc_sram_64x64 u_strobe (
    .clk   (clk),
    .ren   (strobe_read_enable),
    .raddr ({1'b0, strobe_read_slot}),
    .rdata (strobe_data),
    .wen   (strobe_write_valid),
    .waddr ({1'b0, strobe_write_slot}),
    .wdata (strobe_write_data),
    .wmask (strobe_write_mask)
  );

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

  // Out of reset no macro row may be read and written in one cycle, because
  // the macro gives no defined read data then.
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(data_read_enable && write_valid && (data_read_row == write_row)))
        else $error("data row %0d read and written in one cycle", write_row);
      assert (!(strobe_read_enable && strobe_write_valid && (strobe_write_slot == strobe_read_slot)))
        else $error("strobe row %0d read and written in one cycle", strobe_read_slot);
    end
  end
`endif

endmodule
