// ============================================================================
// dmc_backend_model.sv  Channel back end with its DRAM image
// ============================================================================

module dmc_backend_model (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         be_cmd_valid,
  output logic         be_cmd_ready,
  input  logic         be_cmd_write,
  input  logic [27:0]  be_cmd_addr,
  input  logic [5:0]   be_cmd_tag,
  input  logic [1:0]   be_cmd_class,
  input  logic         be_wd_valid,
  output logic         be_wd_ready,
  input  logic [255:0] be_wd_data,
  input  logic [31:0]  be_wd_strb,
  input  logic         be_wd_last,
  output logic         be_rd_valid,
  input  logic         be_rd_ready,
  output logic [255:0] be_rd_data,
  output logic [5:0]   be_rd_tag,
  output logic         be_rd_last
);

  import dmc_tb_pkg::*;

  // ==========================================================================
  // Knobs
  // ==========================================================================
  int cmd_ready_percent;
  int wd_ready_percent;
  bit cmd_hold;
  bit wd_hold;
  int wd_budget;
  int read_latency_min;
  int read_latency_max;
  int rd_gap_percent;
  bit read_hold;

  // ==========================================================================
  // State
  // ==========================================================================
  typedef struct {
    bit           write;
    bit [27:0]    addr;
    bit [5:0]     tag;
    longint       ready_cycle;
    int           beats;
    logic [511:0] data;
    logic [63:0]  strobe;
    bit           captured;
  } operation_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
  } data_beat_t;

  logic [511:0] memory   [bit [27:0]];
  operation_t   pending  [$];
  data_beat_t   early    [$];
  longint       cycle;
  bit           returning;
  int           return_beat;

  bit cmd_fire;
  bit wd_fire;
  bit rd_fire;

  function automatic logic [511:0] line_of(bit [27:0] addr);
    if (memory.exists(addr))
      return memory[addr];
    return dmc_line::initial_data(addr);
  endfunction

  function automatic bit go(int ready_percent);
    return ready_percent >= 100 || $urandom_range(99) < ready_percent;
  endfunction

  function automatic int write_data_waiting();
    int count;
    count = early.size();
    foreach (pending[i])
      if (pending[i].write && pending[i].beats < 2)
        count++;
    return count;
  endfunction

  function automatic int reads_waiting();
    int count;
    count = 0;
    foreach (pending[i])
      if (!pending[i].write)
        count++;
    return count;
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && early.size() == 0 && !be_rd_valid;
  endfunction

  // Attach write data to the oldest write command still short of beats
  function automatic void attach_beat(data_beat_t beat);
    foreach (pending[i]) begin
      if (pending[i].write && pending[i].beats < 2) begin
        pending[i].data[256*pending[i].beats +: 256]  = beat.data;
        pending[i].strobe[32*pending[i].beats +: 32]  = beat.strb;
        pending[i].beats++;
        return;
      end
    end
    early.push_back(beat);
  endfunction

  // A write or read may pass work for other bursts, never work for its own
  function automatic void perform();
    bit blocked [bit [27:0]];
    int i;
    i = 0;
    while (i < pending.size()) begin
      operation_t operation;
      operation = pending[i];
      if (operation.write) begin
        if (operation.beats == 2 && !blocked.exists(operation.addr)) begin
          logic [511:0] line;
          line = line_of(operation.addr);
          for (int k = 0; k < 64; k++)
            if (operation.strobe[k])
              line[8*k +: 8] = operation.data[8*k +: 8];
          memory[operation.addr] = line;
          pending.delete(i);
          continue;
        end
        blocked[operation.addr] = 1'b1;
      end else if (!operation.captured) begin
        if (!blocked.exists(operation.addr) && cycle >= operation.ready_cycle) begin
          pending[i].data     = line_of(operation.addr);
          pending[i].captured = 1'b1;
        end else begin
          blocked[operation.addr] = 1'b1;
        end
      end
      i++;
    end
  endfunction

  function automatic int oldest_read();
    foreach (pending[i])
      if (!pending[i].write)
        return i;
    return -1;
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================
  always @(posedge core_clk) begin
    cycle++;
    cmd_fire = core_rst_n && be_cmd_valid && be_cmd_ready;
    wd_fire  = core_rst_n && be_wd_valid && be_wd_ready;
    rd_fire  = core_rst_n && be_rd_valid && be_rd_ready;
    if (core_rst_n) begin
      if (cmd_fire) begin
        operation_t operation;
        operation.write       = be_cmd_write;
        operation.addr        = be_cmd_addr;
        operation.tag         = be_cmd_tag;
        operation.ready_cycle = cycle + $urandom_range(read_latency_max, read_latency_min);
        operation.beats       = 0;
        operation.data        = '0;
        operation.strobe      = '0;
        operation.captured    = 1'b0;
        if (be_cmd_write) begin
          while (early.size() > 0 && operation.beats < 2) begin
            data_beat_t beat;
            beat = early.pop_front();
            operation.data[256*operation.beats +: 256] = beat.data;
            operation.strobe[32*operation.beats +: 32] = beat.strb;
            operation.beats++;
          end
        end
        pending.push_back(operation);
      end
      if (wd_fire) begin
        data_beat_t beat;
        beat.data = be_wd_data;
        beat.strb = be_wd_strb;
        attach_beat(beat);
        if (wd_budget > 0)
          wd_budget--;
      end
      perform();
    end
  end

  // The back end is reset with the core and forgets all it holds
  always @(negedge core_rst_n) begin
    pending.delete();
    early.delete();
    returning    = 1'b0;
    return_beat  = 0;
    be_cmd_ready = 1'b0;
    be_wd_ready  = 1'b0;
    be_rd_valid  = 1'b0;
    be_rd_last   = 1'b0;
    rd_fire      = 1'b0;
  end

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      be_cmd_ready = 1'b0;
      be_wd_ready  = 1'b0;
      be_rd_valid  = 1'b0;
      be_rd_last   = 1'b0;
      returning    = 1'b0;
    end else begin
      be_cmd_ready = !cmd_hold && go(cmd_ready_percent);
      be_wd_ready  = !wd_hold && wd_budget != 0 && go(wd_ready_percent);

      // Read return, two consecutive beats
      if (rd_fire) begin
        int index;
        index = oldest_read();
        if (return_beat == 0) begin
          return_beat = 1;
          be_rd_data  = pending[index].data[511:256];
          be_rd_last  = 1'b1;
        end else begin
          pending.delete(index);
          returning   = 1'b0;
          return_beat = 0;
          be_rd_valid = 1'b0;
          be_rd_last  = 1'b0;
        end
      end
      if (!returning && !read_hold) begin
        int index;
        index = oldest_read();
        if (index >= 0 && pending[index].captured && go(100 - rd_gap_percent)) begin
          returning   = 1'b1;
          return_beat = 0;
          be_rd_valid = 1'b1;
          be_rd_data  = pending[index].data[255:0];
          be_rd_tag   = pending[index].tag;
          be_rd_last  = 1'b0;
        end
      end
    end
    rd_fire = 1'b0;
  end

  initial begin
    cmd_ready_percent = 100;
    wd_ready_percent  = 100;
    cmd_hold          = 1'b0;
    wd_hold           = 1'b0;
    wd_budget         = -1;
    read_latency_min  = 2;
    read_latency_max  = 2;
    rd_gap_percent    = 0;
    read_hold         = 1'b0;
    cycle             = 0;
    returning         = 1'b0;
    return_beat       = 0;
    cmd_fire          = 1'b0;
    wd_fire           = 1'b0;
    rd_fire           = 1'b0;
    be_cmd_ready      = 1'b0;
    be_wd_ready       = 1'b0;
    be_rd_valid       = 1'b0;
    be_rd_data        = '0;
    be_rd_tag         = '0;
    be_rd_last        = 1'b0;
  end

endmodule
