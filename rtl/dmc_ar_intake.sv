// ============================================================================
// dmc_ar_intake.sv  AR landing, burst check and class from ARQOS
// ============================================================================

module dmc_ar_intake
  import dmc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_port_n,
  input  logic               rst_logic_n,
  input  logic               scan_en,

  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  input  logic [ID_W-1:0]    s_axi_arid,
  input  logic [ADDR_W-1:0]  s_axi_araddr,
  input  logic [7:0]         s_axi_arlen,
  input  logic [2:0]         s_axi_arsize,
  input  logic [1:0]         s_axi_arburst,
  input  logic [3:0]         s_axi_arqos,

  input  logic [3:0]         cfg_qos_display,
  input  logic [3:0]         cfg_qos_cpu,

  output logic [STAMP_W-1:0] now,
  output logic               head_valid,
  output logic [ID_W-1:0]    head_id,
  output logic [BURST_W-1:0] head_burst,
  output logic [7:0]         head_len,
  output logic               head_legal,
  output logic               head_upper_first,
  output logic [1:0]         head_class,
  output logic [STAMP_W-1:0] head_stamp,
  output logic               second_valid,
  output logic [1:0]         second_class,
  input  logic               pop
);

  localparam int AR_WIDTH = ID_W + ADDR_W + 8 + 3 + 2 + 4 + STAMP_W;

  function automatic logic [1:0] qos_class(input logic [3:0] qos,
                                           input logic [3:0] display,
                                           input logic [3:0] cpu);
    logic [1:0] read_class;
    if (qos >= display) begin
      read_class = 2'd0;
    end else if (qos >= cpu) begin
      read_class = 2'd1;
    end else begin
      read_class = 2'd2;
    end
    return read_class;
  endfunction

  // ----------------------------------------------------------------------------
  // Cycle stamp for the urgent age
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Port landing
  // ----------------------------------------------------------------------------
  logic [1:0]          count;
  logic [AR_WIDTH-1:0] head;
  logic [AR_WIDTH-1:0] second;

  dmc_input_fifo #(
    .WIDTH (AR_WIDTH),
    .DEPTH (2)
  ) u_ar_fifo (
    .clk         (clk),
    .rst_port_n  (rst_port_n),
    .rst_logic_n (rst_logic_n),
    .scan_en     (scan_en),
    .in_valid    (s_axi_arvalid),
    .in_ready    (s_axi_arready),
    .in_data     ({s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst,
                   s_axi_arqos, now}),
    .count       (count),
    .head_data   (head),
    .second_data (second),
    .pop_count   ({1'b0, pop})
  );

  // ----------------------------------------------------------------------------
  // Head fields
  // ----------------------------------------------------------------------------
  logic [ADDR_W-1:0] head_addr;
  logic [2:0]        head_size;
  logic [1:0]        head_burst_type;
  logic [3:0]        head_qos;
  logic [3:0]        second_qos;
  logic [AR_WIDTH-STAMP_W-5:0] unused_second;

  assign {head_id, head_addr, head_len, head_size, head_burst_type, head_qos, head_stamp} = head;
  assign {unused_second, second_qos} = second[AR_WIDTH-1:STAMP_W];

  assign head_valid       = count != 2'd0;
  assign second_valid     = count == 2'd2;
  assign head_burst       = head_addr[ADDR_W-1:6];
  assign head_legal       = burst_legal(head_addr[5:0], head_len, head_size, head_burst_type);
  assign head_upper_first = (head_burst_type == BURST_WRAP) && head_addr[5];
  assign head_class       = qos_class(head_qos, cfg_qos_display, cfg_qos_cpu);
  assign second_class     = qos_class(second_qos, cfg_qos_display, cfg_qos_cpu);

  logic unused_tail;
  assign unused_tail = ^{unused_second, second[STAMP_W-1:0]};

endmodule
