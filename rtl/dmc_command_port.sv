// ============================================================================
// dmc_command_port.sv  Back-end command choice and output register
// ============================================================================

module dmc_command_port
  import dmc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_port_n,
  input  logic               rst_logic_n,
  input  logic               scan_en,

  // Reads from the class arbiter
  output logic               read_allowed,
  input  logic               read_valid,
  input  logic [BURST_W-1:0] read_addr,
  input  logic [1:0]         read_class,
  input  logic [TOKEN_W-1:0] read_token,

  // Drains
  input  logic               drain_valid,
  input  logic               drain_high,
  input  logic [BURST_W-1:0] drain_addr,
  input  logic [INDEX_W-1:0] drain_index,
  output logic               drain_accept,

  // Drained entry to free
  output logic               free_valid,
  output logic [INDEX_W-1:0] free_index,

  output logic               be_cmd_valid,
  input  logic               be_cmd_ready,
  output logic               be_cmd_write,
  output logic [BURST_W-1:0] be_cmd_addr,
  output logic [TOKEN_W-1:0] be_cmd_tag,
  output logic [1:0]         be_cmd_class
);

  localparam int CMD_WIDTH = 1 + BURST_W + TOKEN_W + 2;

  logic                 in_ready;
  logic                 push;
  logic [CMD_WIDTH-1:0] command;
  logic [INDEX_W-1:0]   out_index;

  // A drain at high priority takes the slot, a low-priority one only a free slot
  assign read_allowed = in_ready && !(drain_valid && drain_high);
  assign drain_accept = in_ready && drain_valid && (drain_high || !read_valid);
  assign push         = (read_valid && read_allowed) || drain_accept;
  assign command      = drain_accept ? {1'b1, drain_addr, TOKEN_W'(0), CLASS_WRITE} :
                                       {1'b0, read_addr, read_token, read_class};

  // The tag index travels with a write command but never reaches the pins
  dmc_skid_buffer #(
    .WIDTH (CMD_WIDTH + INDEX_W)
  ) u_cmd_port (
    .clk         (clk),
    .rst_port_n  (rst_port_n),
    .rst_logic_n (rst_logic_n),
    .scan_en     (scan_en),
    .in_valid    (push),
    .in_ready    (in_ready),
    .in_data     ({command, drain_index}),
    .out_valid   (be_cmd_valid),
    .out_ready   (be_cmd_ready),
    .out_data    ({be_cmd_write, be_cmd_addr, be_cmd_tag, be_cmd_class, out_index})
  );

  // ----------------------------------------------------------------------------
  // Free after the back end takes the write
  // ----------------------------------------------------------------------------
  // A drained entry stays alive until its command has left the block, so a read
  // that waits on it holds no return token while the back end stalls commands.
  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= be_cmd_valid && be_cmd_ready && be_cmd_write;
    end
  end

  always_ff @(posedge clk) begin
    free_index <= out_index;
  end

`ifndef SYNTHESIS
  // Check enable
  // A random start leaves the reset synchronizer random, so rst_logic_n may
  // be high before any reset has acted. Checks start once rst_logic_n has
  // been low on three edges in a row, when every stage of the synchronizer
  // has held 0. The enable is cleared by an initial block, which runs after
  // the random start, so it is set in a plain always block.
  logic [1:0] reset_low_before;
  logic       checks_on;

  initial begin
    reset_low_before = 2'b00;
    checks_on        = 1'b0;
  end

  always @(posedge clk) begin
    reset_low_before <= {reset_low_before[0], !rst_logic_n};
    if (!rst_logic_n && (reset_low_before == 2'b11)) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic_n && checks_on) begin
      assert (!(read_valid && !read_allowed))
        else $error("read command offered without a slot");
    end
  end
`endif

endmodule
