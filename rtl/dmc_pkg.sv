// ============================================================================
// dmc_pkg.sv  Shared sizes, codes and helpers
// ============================================================================

package dmc_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int TAG_ENTRIES  = 128;
  localparam int INDEX_W      = 7;
  localparam int BANKS        = 4;
  localparam int BANK_ENTRIES = 32;
  localparam int SLOT_W       = 5;
  localparam int BURST_W      = 28;
  localparam int ADDR_W       = 34;
  localparam int ID_W         = 10;
  localparam int DATA_W       = 256;
  localparam int STRB_W       = 32;
  localparam int TOKENS       = 64;
  localparam int TOKEN_W      = 6;
  localparam int PENDING_W    = 4;
  localparam int STAMP_W      = 16;
  localparam int LINK_W       = 7;

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------
  localparam logic [1:0] KIND_MISS    = 2'd0;
  localparam logic [1:0] KIND_FORWARD = 2'd1;
  localparam logic [1:0] KIND_ERROR   = 2'd2;

  localparam logic [1:0] RESP_OKAY    = 2'b00;
  localparam logic [1:0] RESP_SLVERR  = 2'b10;

  localparam logic [1:0] BURST_INCR   = 2'd1;
  localparam logic [1:0] BURST_WRAP   = 2'd2;

  localparam logic [1:0] CLASS_WRITE  = 2'd3;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  // Takes burst address bits 7:0 and 13:12
  function automatic logic [1:0] bank_hash(input logic [7:0] low,
                                           input logic [1:0] high,
                                           input logic [1:0] select);
    logic [1:0] bank;
    unique case (select)
      2'd0:    bank = low[1:0];
      2'd1:    bank = low[1:0] ^ low[3:2];
      2'd2:    bank = low[1:0] ^ high;
      default: bank = low[1:0] ^ low[3:2] ^ low[5:4] ^ low[7:6];
    endcase
    return bank;
  endfunction

  // Lowest set bit as one-hot, with a log-depth prefix OR
  function automatic logic [31:0] first_one(input logic [31:0] bits);
    logic [31:0] below;
    below = bits << 1;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  function automatic logic [4:0] encode_32(input logic [31:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (onehot[bit_index]) begin
        index = index | 5'(bit_index);
      end
    end
    return index;
  endfunction

  function automatic logic [6:0] encode_128(input logic [127:0] onehot);
    logic [6:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      if (onehot[bit_index]) begin
        index = index | 7'(bit_index);
      end
    end
    return index;
  endfunction

  // Takes byte address bits 5:0
  function automatic logic burst_legal(input logic [5:0] addr,
                                       input logic [7:0] len,
                                       input logic [2:0] size,
                                       input logic [1:0] burst);
    logic shape;
    logic aligned;
    shape   = (size == 3'd5) && (len == 8'd1);
    aligned = ((burst == BURST_INCR) && (addr[5:0] == 6'd0)) ||
              ((burst == BURST_WRAP) && (addr[4:0] == 5'd0));
    return shape && aligned;
  endfunction

endpackage
