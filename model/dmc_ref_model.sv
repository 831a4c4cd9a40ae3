// ============================================================================
// dmc_ref_model.sv  Transaction model of the visible rules
// ============================================================================

package dmc_ref_model_pkg;

import dmc_tb_pkg::*;

localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

// Slack in core cycles for a register write or reset to reach the core
localparam int SETTLE_CYCLES = 16;

// Cycles within which a core event must be seen in EVENTS
localparam int EVENT_CYCLES = 16;

localparam int EVENT_BITS = 5;

class dmc_ref_model;

  // ==========================================================================
  // Write history
  // ==========================================================================
  // Every legal write that has its address and both data beats becomes a
  // version of its burst. Versions are numbered in AW order, which is the
  // order in which the design merges and drains them.
  typedef struct {
    int           order;
    logic [511:0] data;
    logic [63:0]  strobe;
    longint       done_cycle;
    longint       ack_cycle;
  } version_t;

  version_t     history        [bit [27:0]][$];
  logic [511:0] base_data      [bit [27:0]];
  int           base_order     [bit [27:0]];
  logic [511:0] dram           [bit [27:0]];
  int           same_id_floor  [bit [37:0]][];
  int           dram_floor     [bit [27:0]][];

  function logic [511:0] base_of(bit [27:0] burst);
    if (base_data.exists(burst))
      return base_data[burst];
    return dmc_line::initial_data(burst);
  endfunction

  function int base_order_of(bit [27:0] burst);
    if (base_order.exists(burst))
      return base_order[burst];
    return -1;
  endfunction

  function logic [511:0] dram_of(bit [27:0] burst);
    if (dram.exists(burst))
      return dram[burst];
    return dmc_line::initial_data(burst);
  endfunction

  function void add_version(int order, bit [27:0] burst, logic [511:0] data,
                            logic [63:0] strobe, longint cycle);
    version_t version;
    version.order   = order;
    version.data       = data;
    version.strobe     = strobe;
    version.done_cycle = cycle;
    version.ack_cycle  = NEVER;
    history[burst].push_back(version);
  endfunction

  function void ack_version(int order, bit [27:0] burst, longint cycle);
    if (!history.exists(burst))
      return;
    for (int i = history[burst].size() - 1; i >= 0; i--) begin
      if (history[burst][i].order == order) begin
        history[burst][i].ack_cycle = cycle;
        return;
      end
    end
  endfunction

  function bit has_versions(bit [27:0] burst);
    return history.exists(burst) && history[burst].size() > 0;
  endfunction

  // Newest data of a burst as the design must hold it after all drains
  function logic [511:0] newest_data(bit [27:0] burst);
    logic [511:0] line;
    logic [63:0]  done;
    line = base_of(burst);
    done = '0;
    if (history.exists(burst)) begin
      for (int i = history[burst].size() - 1; i >= 0; i--) begin
        for (int k = 0; k < 64; k++) begin
          if (!done[k] && history[burst][i].strobe[k]) begin
            line[8*k +: 8] = history[burst][i].data[8*k +: 8];
            done[k] = 1'b1;
          end
        end
      end
    end
    return line;
  endfunction

  // ==========================================================================
  // Read data
  // ==========================================================================
  // A byte may show any version from the newest one acknowledged before the
  // read's AR handshake up to the newest one complete before the R beat.
  function void check_read_beat(int id, bit [27:0] burst, int half,
                                logic [255:0] value, longint ar_cycle,
                                longint r_cycle, int number);
    bit           found    [32];
    bit           floored  [32];
    int           lowest   [32];
    int           highest  [32];
    int           open_bytes;
    int           bad_byte;
    int           late_byte;
    string        seen;
    version_t     version;
    logic [511:0] base;
    int           base_version;
    bit [37:0]    key;
    int           floors   [];

    open_bytes = 32;
    for (int j = 0; j < 32; j++) begin
      found[j]   = 1'b0;
      floored[j] = 1'b0;
      lowest[j]  = 0;
      highest[j] = 0;
    end

    // Versions, newest first
    if (history.exists(burst)) begin
      for (int i = history[burst].size() - 1; i >= 0 && open_bytes > 0; i--) begin
        version = history[burst][i];
        for (int j = 0; j < 32; j++) begin
          int k;
          k = 32*half + j;
          if (floored[j] || !version.strobe[k])
            continue;
          if (version.done_cycle < r_cycle && version.data[8*k +: 8] == value[8*j +: 8]) begin
            if (!found[j])
              highest[j] = version.order;
            found[j]  = 1'b1;
            lowest[j] = version.order;
          end
          if (version.ack_cycle < ar_cycle) begin
            floored[j] = 1'b1;
            open_bytes--;
          end
        end
      end
    end

    // Data from before every version
    base         = base_of(burst);
    base_version = base_order_of(burst);
    for (int j = 0; j < 32; j++) begin
      int k;
      k = 32*half + j;
      if (!floored[j] && base[8*k +: 8] == value[8*j +: 8]) begin
        if (!found[j])
          highest[j] = base_version;
        found[j]  = 1'b1;
        lowest[j] = base_version;
      end
    end

    bad_byte = -1;
    for (int j = 0; j < 32; j++) begin
      if (!found[j] && bad_byte < 0)
        bad_byte = j;
    end
    if (bad_byte >= 0) begin
      seen = "";
      if (history.exists(burst)) begin
        for (int i = 0; i < history[burst].size(); i++) begin
          version = history[burst][i];
          if (version.strobe[32*half + bad_byte])
            seen = {seen, $sformatf(" w%0d=%02h(done %0d, B %0d)", version.order,
                    version.data[8*(32*half + bad_byte) +: 8], version.done_cycle,
                    version.ack_cycle == NEVER ? -1 : version.ack_cycle)};
        end
      end
      fail($sformatf("read %0d (ID %0d) burst %07h beat %0d byte %0d is %02h, AR cycle %0d: %s",
                     number, id, burst, half, bad_byte, value[8*bad_byte +: 8], ar_cycle,
                     $sformatf("allowed are initial %02h and writes%s",
                               base[8*(32*half + bad_byte) +: 8], seen)));
      return;
    end
    pass();

    // Same-ID reads of one burst never go from new to old
    key = {id[9:0], burst};
    if (same_id_floor.exists(key)) begin
      floors = same_id_floor[key];
    end else begin
      floors = new[64];
      for (int k = 0; k < 64; k++)
        floors[k] = -2;
    end
    late_byte = -1;
    for (int j = 0; j < 32; j++) begin
      int k;
      k = 32*half + j;
      if (highest[j] < floors[k] && late_byte < 0)
        late_byte = j;
      if (lowest[j] > floors[k])
        floors[k] = lowest[j];
    end
    same_id_floor[key] = floors;
    check(late_byte < 0,
          late_byte < 0 ? "" :
          $sformatf("read %0d burst %07h beat %0d byte %0d shows write %0d after an older read of ID %0d saw a newer one",
                    number, burst, half, late_byte, highest[late_byte], id));
  endfunction

  // ==========================================================================
  // Drains
  // ==========================================================================
  // Each drained byte holds a complete version, and the versions of one
  // byte reach the back end in their own order.
  function void apply_drain(bit [27:0] burst, logic [511:0] data, logic [63:0] strobe,
                            longint first_cycle, longint second_cycle, int number);
    bit       found   [64];
    int       lowest  [64];
    int       highest [64];
    int       bad_byte;
    int       late_byte;
    int       floors  [];
    version_t version;

    for (int k = 0; k < 64; k++) begin
      found[k]   = 1'b0;
      lowest[k]  = 0;
      highest[k] = 0;
    end

    // Versions complete before the beat that carries the byte, newest first
    if (history.exists(burst)) begin
      for (int i = history[burst].size() - 1; i >= 0; i--) begin
        version = history[burst][i];
        for (int k = 0; k < 64; k++) begin
          if (strobe[k] && version.strobe[k] &&
              version.done_cycle < (k < 32 ? first_cycle : second_cycle) &&
              version.data[8*k +: 8] == data[8*k +: 8]) begin
            if (!found[k])
              highest[k] = version.order;
            found[k]  = 1'b1;
            lowest[k] = version.order;
          end
        end
      end
    end

    if (dram_floor.exists(burst)) begin
      floors = dram_floor[burst];
    end else begin
      floors = new[64];
      for (int k = 0; k < 64; k++)
        floors[k] = -2;
    end
    bad_byte  = -1;
    late_byte = -1;
    for (int k = 0; k < 64; k++) begin
      if (!strobe[k])
        continue;
      if (!found[k]) begin
        if (bad_byte < 0)
          bad_byte = k;
        continue;
      end
      if (highest[k] < floors[k] && late_byte < 0)
        late_byte = k;
      if (lowest[k] > floors[k])
        floors[k] = lowest[k];
    end
    dram_floor[burst] = floors;
    check(bad_byte < 0,
          bad_byte < 0 ? "" :
          $sformatf("write command %0d for burst %07h: byte %0d carries %02h, which no complete write holds",
                    number, burst, bad_byte, data[8*bad_byte +: 8]));
    check(late_byte < 0,
          late_byte < 0 ? "" :
          $sformatf("write command %0d for burst %07h: byte %0d is older than an earlier drain of that byte",
                    number, burst, late_byte));

    dram[burst] = dmc_line::merge(dram_of(burst), data, strobe);
  endfunction

  // The back end must end with the newest data of every burst
  function int check_image();
    int mismatches;
    mismatches = 0;
    foreach (history[burst]) begin
      logic [511:0] expected;
      logic [511:0] actual;
      expected = newest_data(burst);
      actual   = dram_of(burst);
      if (expected != actual) begin
        mismatches++;
        if (mismatches <= 4)
          check(1'b0, $sformatf("DRAM burst %07h holds %0h, newest write is %0h",
                                burst, actual, expected));
      end
    end
    check(mismatches == 0, $sformatf("%0d bursts differ from the newest writes", mismatches));
    return mismatches;
  endfunction

  // Core reset discards buffered writes, so reads start again from DRAM
  function void reset_core(int next_order);
    foreach (history[burst]) begin
      base_data[burst]     = dram_of(burst);
      base_order[burst] = next_order;
    end
    history.delete();
    same_id_floor.delete();
    dram_floor.delete();
  endfunction

  // ==========================================================================
  // Register file
  // ==========================================================================
  logic [31:0] registers         [7];
  logic [31:0] register_previous [7];
  longint      register_cycle    [7];
  longint      qos_settle_cycle;
  logic [31:0] qos_previous;
  longint      event_early       [EVENT_BITS];
  longint      event_late        [EVENT_BITS];
  longint      clear_cycle       [EVENT_BITS];

  function logic [31:0] field_mask(int index);
    case (index)
      0:       return MASK_WATERMARK;
      1:       return MASK_URGENT;
      2:       return MASK_HASH;
      3:       return MASK_QOS;
      4:       return MASK_STARVE;
      5:       return MASK_STATUS;
      6:       return MASK_EVENTS;
      default: return 32'h0;
    endcase
  endfunction

  function void load_defaults(longint cycle);
    registers[0] = DEFAULT_WATERMARK;
    registers[1] = DEFAULT_URGENT;
    registers[2] = DEFAULT_HASH;
    registers[3] = DEFAULT_QOS;
    registers[4] = DEFAULT_STARVE;
    registers[5] = '0;
    registers[6] = '0;
    for (int i = 0; i < 7; i++) begin
      register_previous[i] = registers[i];
      register_cycle[i]    = -1000;
    end
    for (int b = 0; b < EVENT_BITS; b++)
      clear_cycle[b] = cycle;
  endfunction

  function void reset_csr_begin(longint cycle);
    qos_previous     = registers[3];
    qos_settle_cycle = NEVER;
    load_defaults(cycle);
  endfunction

  function void reset_csr_end(longint cycle);
    qos_settle_cycle = cycle + SETTLE_CYCLES;
    for (int b = 0; b < EVENT_BITS; b++)
      clear_cycle[b] = cycle + 4;
  endfunction

  function void register_write(logic [11:0] address, logic [31:0] data,
                               logic [3:0] strobe, longint cycle);
    int          index;
    logic [31:0] byte_mask;
    byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    if (address[11:2] > 10'd6)
      return;
    index = int'(address[11:2]);
    if (index <= 4) begin
      register_previous[index] = registers[index];
      register_cycle[index]    = cycle;
      registers[index] = ((registers[index] & ~byte_mask) | (data & byte_mask)) & field_mask(index);
      if (index == 3) begin
        qos_previous     = register_previous[3];
        qos_settle_cycle = cycle + SETTLE_CYCLES;
      end
    end else if (index == 6) begin
      for (int b = 0; b < EVENT_BITS; b++)
        if (data[b] && byte_mask[b])
          clear_cycle[b] = cycle;
    end
  endfunction

  // Classes that a read accepted in this cycle may be given
  function logic [2:0] class_mask(logic [3:0] qos, longint cycle);
    logic [2:0] mask;
    mask = 3'b001 << class_of(qos, registers[3]);
    if (cycle < qos_settle_cycle)
      mask |= 3'b001 << class_of(qos, qos_previous);
    return mask;
  endfunction

  function void event_begin(int index, longint cycle);
    event_early[index] = cycle;
    event_late[index]  = NEVER;
  endfunction

  function void event_end(int index, longint cycle);
    event_late[index] = cycle;
  endfunction

  function void check_register_read(logic [11:0] address, logic [31:0] value,
                                    longint ar_cycle, string label);
    int index;
    if (address[11:2] > 10'd6) begin
      check(value == 32'h0, $sformatf("%s unlisted address %03h reads %08h, expected 0",
                                      label, address, value));
      return;
    end
    index = int'(address[11:2]);
    if (index <= 4) begin
      if (ar_cycle < register_cycle[index] + 8)
        check(value == registers[index] || value == register_previous[index],
              $sformatf("%s register %03h reads %08h, expected %08h or %08h",
                        label, address, value, registers[index], register_previous[index]));
      else
        check(value == registers[index],
              $sformatf("%s register %03h reads %08h, expected %08h",
                        label, address, value, registers[index]));
    end else if (index == 5) begin
      check((value & ~MASK_STATUS) == 0 && value[7:0] <= 8'd128,
            $sformatf("%s STATUS reads %08h", label, value));
    end else begin
      check((value & ~MASK_EVENTS) == 0, $sformatf("%s EVENTS reads %08h", label, value));
      // Starved grants are reported only where the bench can tell them from
      // priority grants, so their bit is checked for being set only.
      for (int b = EVENT_ILLEGAL_READ; b < EVENT_BITS; b++) begin
        bit must_set;
        bit must_clear;
        if (b > EVENT_ILLEGAL_WRITE && b != EVENT_STARVED_GRANT)
          continue;
        must_set   = event_early[b] > clear_cycle[b] + 4 && event_late[b] + EVENT_CYCLES <= ar_cycle;
        must_clear = event_late[b] + EVENT_CYCLES < clear_cycle[b] && clear_cycle[b] + 4 < ar_cycle &&
                     b != EVENT_STARVED_GRANT;
        if (must_set)
          check(value[b], $sformatf("%s EVENTS bit %0d clear although its event came at cycle %0d",
                                    label, b, event_early[b]));
        if (must_clear)
          check(!value[b], $sformatf("%s EVENTS bit %0d set with no event since its clear at cycle %0d",
                                     label, b, clear_cycle[b]));
      end
    end
  endfunction

  function new();
    load_defaults(0);
    qos_previous     = DEFAULT_QOS;
    qos_settle_cycle = 0;
    for (int b = 0; b < EVENT_BITS; b++) begin
      event_early[b] = -1000;
      event_late[b]  = -1000;
    end
  endfunction

endclass

endpackage
