// ============================================================================
// dmc_input_fifo.sv  Input port landing FIFO with registered ready
// ============================================================================

module dmc_input_fifo #(
  parameter int WIDTH   = 8,
  parameter int DEPTH   = 2,
  parameter bit GATED   = 1'b0,
  parameter int COUNT_W = $clog2(DEPTH + 1),
  parameter int PTR_W   = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic               clk,
  input  logic               rst_port_n,
  input  logic               rst_logic_n,
  input  logic               scan_en,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [WIDTH-1:0]   in_data,
  output logic [COUNT_W-1:0] count,
  output logic [WIDTH-1:0]   head_data,
  output logic [WIDTH-1:0]   second_data,
  input  logic [1:0]         pop_count
);

  logic [WIDTH-1:0]   storage [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   second_ptr;
  logic [COUNT_W-1:0] count_next;
  logic               push;

  assign push       = in_valid && in_ready;
  assign count_next = count + COUNT_W'(push) - COUNT_W'(pop_count);

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr,
                                               input logic [1:0]       step);
    logic [PTR_W:0] sum;
    sum = {1'b0, ptr} + (PTR_W+1)'(step);
    if (sum >= (PTR_W+1)'(DEPTH)) begin
      sum = sum - (PTR_W+1)'(DEPTH);
    end
    return sum[PTR_W-1:0];
  endfunction

  // ----------------------------------------------------------------------------
  // Ready and pointers
  // ----------------------------------------------------------------------------
  // Ready is registered, so it is granted only while one more entry stays free
  // after this cycle's push.
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= count_next < COUNT_W'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      count     <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      count     <= count_next;
      write_ptr <= advance(write_ptr, {1'b0, push});
      read_ptr  <= advance(read_ptr, pop_count);
    end
  end

  assign second_ptr = advance(read_ptr, 2'd1);

  always_comb begin
    head_data   = storage[0];
    second_data = storage[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (read_ptr == PTR_W'(entry)) begin
        head_data = storage[entry];
      end
      if (second_ptr == PTR_W'(entry)) begin
        second_data = storage[entry];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------------------
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic load;
    assign load = push && (write_ptr == PTR_W'(entry));

    logic [WIDTH-1:0] entry_data;

    assign storage[entry] = entry_data;

    if (GATED) begin : g_gated
      logic entry_clk;

      dmc_clock_gate u_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= in_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (load) begin
          entry_data <= in_data;
        end
      end
    end
  end

  if (!GATED) begin : g_scan_unused
    logic unused_scan_en;
    assign unused_scan_en = scan_en;
  end

endmodule
