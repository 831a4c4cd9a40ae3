// ============================================================================
// dmc_tb_pkg.sv  Testbench types, register map and checks
// ============================================================================

package dmc_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_WATERMARK = 12'h000;
  localparam logic [11:0] REG_URGENT    = 12'h004;
  localparam logic [11:0] REG_HASH      = 12'h008;
  localparam logic [11:0] REG_QOS       = 12'h00C;
  localparam logic [11:0] REG_STARVE    = 12'h010;
  localparam logic [11:0] REG_STATUS    = 12'h014;
  localparam logic [11:0] REG_EVENTS    = 12'h018;

  localparam logic [31:0] DEFAULT_WATERMARK = 32'h0020_0060;
  localparam logic [31:0] DEFAULT_URGENT    = 32'h0040_0004;
  localparam logic [31:0] DEFAULT_HASH      = 32'h0000_0001;
  localparam logic [31:0] DEFAULT_QOS       = 32'h0000_040C;
  localparam logic [31:0] DEFAULT_STARVE    = 32'h0000_0100;

  localparam logic [31:0] MASK_WATERMARK = 32'h00FF_00FF;
  localparam logic [31:0] MASK_URGENT    = 32'hFFFF_00FF;
  localparam logic [31:0] MASK_HASH      = 32'h0000_0003;
  localparam logic [31:0] MASK_QOS       = 32'h0000_0F0F;
  localparam logic [31:0] MASK_STARVE    = 32'h0000_FFFF;
  localparam logic [31:0] MASK_STATUS    = 32'h0000_07FF;
  localparam logic [31:0] MASK_EVENTS    = 32'h0000_001F;

  localparam int EVENT_ILLEGAL_READ  = 0;
  localparam int EVENT_ILLEGAL_WRITE = 1;
  localparam int EVENT_BANK_FULL     = 2;
  localparam int EVENT_URGENT_PAUSE  = 3;
  localparam int EVENT_STARVED_GRANT = 4;

  localparam logic [31:0] BANK_FULL    = 32'h1 << EVENT_BANK_FULL;
  localparam logic [31:0] URGENT_PAUSE  = 32'h1 << EVENT_URGENT_PAUSE;
  localparam logic [31:0] STARVED_GRANT = 32'h1 << EVENT_STARVED_GRANT;

  // --------------------------------------------------------------------------
  // AXI encodings
  // --------------------------------------------------------------------------
  localparam logic [1:0] BURST_FIXED    = 2'd0;
  localparam logic [1:0] BURST_INCR     = 2'd1;
  localparam logic [1:0] BURST_WRAP     = 2'd2;
  localparam logic [1:0] BURST_RESERVED = 2'd3;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Transactions
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [9:0]  id;
    logic [33:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [3:0]  qos;
  } axi_request_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } axi_beat_t;

  // --------------------------------------------------------------------------
  // Visible rules
  // --------------------------------------------------------------------------
  function automatic bit burst_legal(axi_request_t request);
    if (request.size != 3'd5 || request.len != 8'd1)
      return 1'b0;
    if (request.burst == BURST_INCR)
      return request.addr[5:0] == 6'd0;
    if (request.burst == BURST_WRAP)
      return request.addr[4:0] == 5'd0;
    return 1'b0;
  endfunction

  // Beat of the burst that travels first on R or W
  function automatic int first_beat(axi_request_t request);
    return (request.burst == BURST_WRAP && request.addr[5]) ? 1 : 0;
  endfunction

  function automatic logic [1:0] class_of(logic [3:0] qos, logic [31:0] qos_register);
    if (qos >= qos_register[3:0])
      return 2'd0;
    if (qos >= qos_register[11:8])
      return 2'd1;
    return 2'd2;
  endfunction

  function automatic logic [1:0] bank_of(logic [27:0] burst, logic [1:0] hash_select);
    case (hash_select)
      2'd0:    return burst[1:0];
      2'd1:    return burst[1:0] ^ burst[3:2];
      2'd2:    return burst[1:0] ^ burst[13:12];
      default: return burst[1:0] ^ burst[3:2] ^ burst[5:4] ^ burst[7:6];
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Burst data
  // --------------------------------------------------------------------------
  // Static methods keep one copy of these loops in the simulator's code
  // instead of one at every call.
  class dmc_line;

    static function logic [31:0] mix32(logic [31:0] value);
      logic [31:0] x;
      x = value ^ 32'h9E37_79B9;
      x = x ^ (x >> 16);
      x = x * 32'h7FEB_352D;
      x = x ^ (x >> 15);
      x = x * 32'h846C_A68B;
      x = x ^ (x >> 16);
      return x;
    endfunction

    // DRAM contents before any write
    static function logic [511:0] initial_data(logic [27:0] burst);
      logic [511:0] line;
      for (int word = 0; word < 16; word++)
        line[32*word +: 32] = mix32({burst, word[3:0]});
      return line;
    endfunction

    static function logic [511:0] strobe_mask(logic [63:0] strobe);
      logic [511:0] mask;
      for (int k = 0; k < 64; k++)
        mask[8*k +: 8] = {8{strobe[k]}};
      return mask;
    endfunction

    static function logic [511:0] merge(logic [511:0] line, logic [511:0] data,
                                        logic [63:0] strobe);
      logic [511:0] mask;
      mask = strobe_mask(strobe);
      return (line & ~mask) | (data & mask);
    endfunction

    // Random data that differs in every byte from both given lines
    static function logic [511:0] fresh(logic [511:0] previous, logic [511:0] initial_line);
      logic [511:0] data;
      for (int word = 0; word < 16; word++)
        data[32*word +: 32] = $urandom();
      for (int k = 0; k < 64; k++) begin
        while (data[8*k +: 8] == previous[8*k +: 8] || data[8*k +: 8] == initial_line[8*k +: 8])
          data[8*k +: 8] = data[8*k +: 8] + 8'd37;
      end
      return data;
    endfunction

    static function logic [63:0] random_strobe();
      case ($urandom_range(3))
        0:       return {$urandom(), $urandom()};
        1:       return 64'h0000_FFFF_0000_FFFF << ($urandom_range(1) * 16);
        2:       return 64'hFFFF_FFFF_0000_0000 >> ($urandom_range(1) * 32);
        default: return 64'h0F0F_0F0F_0F0F_0F0F << $urandom_range(4);
      endcase
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Check bookkeeping
  // --------------------------------------------------------------------------
  string       test_name     = "";
  int unsigned check_count   = 0;
  int unsigned error_count   = 0;
  longint      core_cycle    = 0;

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition) begin
      error_count++;
      $error("%s cycle %0d: %s", test_name, core_cycle, message);
    end
  endfunction

  // For frequent checks whose message costs time to build
  function automatic void pass();
    check_count++;
  endfunction

  function automatic void fail(string message);
    check(1'b0, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s cycle %0d: %s", $time, test_name, core_cycle, message);
  endfunction

endpackage
