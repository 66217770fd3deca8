// Testbench shared state

package hpp_tb_pkg;

  typedef logic [575:0] line_t;
  typedef logic [34:0]  key_t;

  // register offsets
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_PMEM_REGION   = 12'h00C;
  localparam logic [11:0] REG_PROMO_BASE    = 12'h010;
  localparam logic [11:0] REG_HOT_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_AGING_PERIOD  = 12'h018;
  localparam logic [11:0] REG_CONFIG        = 12'h01C;
  localparam logic [11:0] REG_REQUESTS      = 12'h040;
  localparam logic [11:0] REG_HITS          = 12'h044;
  localparam logic [11:0] REG_PROMOTIONS    = 12'h048;
  localparam logic [11:0] REG_DEMOTIONS     = 12'h04C;
  localparam logic [11:0] REG_DIR_WRITES    = 12'h050;
  localparam logic [11:0] REG_SKETCH_DROPS  = 12'h054;
  localparam logic [11:0] REG_COPY_LINES    = 12'h058;
  localparam logic [11:0] REG_SKETCH_SELECT = 12'h060;
  localparam logic [11:0] REG_SKETCH_VALUE  = 12'h064;
  localparam logic [11:0] REG_HOT_SELECT    = 12'h068;
  localparam logic [11:0] REG_HOT_PAGE      = 12'h06C;
  localparam logic [11:0] REG_HOT_STATE     = 12'h070;

  localparam logic [31:0] ID_VALUE = 32'h4B48_5050;

  // CTRL and STATUS bits
  localparam int CTRL_SKETCH_EN    = 1;
  localparam int STATUS_CLEAR_BUSY = 0;
  localparam int STATUS_FLUSH_BUSY = 1;
  localparam int STATUS_FLUSH_DONE = 2;
  localparam int STATUS_SWEEP_BUSY = 3;

  // AHB transfer results
  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_TIMEOUT = 3;

  // run state
  int unsigned     errors = 0;
  string           first_error = "";
  longint unsigned cycle = 0;
  longint unsigned hclk_edge = 0;
  realtime         core_rise_time = 0;

  // scheduler model settings
  int unsigned sched_ready_pct  = 100;
  int unsigned read_latency_min = 8;
  int unsigned read_latency_max = 8;
  bit          hold_reads       = 1'b0;
  bit          reset_garbage    = 1'b1;

  // scheduler holds
  bit              hold_armed      = 1'b0;
  logic [35:0]     hold_mask       = '0;
  logic [35:0]     hold_value      = '0;
  int unsigned     hold_skip       = 0;
  int unsigned     hold_length     = 0;
  longint signed   hold_first      = -1;
  longint signed   hold_last       = -2;
  logic [35:0]     hold_fields     = '0;

  // ready-low bursts, started at a rate per 1,000 edges
  int unsigned     burst_rate      = 0;
  int unsigned     burst_max       = 0;

  // scheduler model counts
  longint unsigned cmd_reads      = 0;
  longint unsigned cmd_writes     = 0;
  longint unsigned lane_lines [2] = '{0, 0};
  longint unsigned lines_together = 0;
  int unsigned     reads_pending  = 0;
  int unsigned     reads_open [2] = '{0, 0};
  int unsigned     reads_open_max [2] = '{0, 0};

  // outstanding reads a subchannel
  localparam int READ_LIMIT = 32;
  int          due_read_sub   = -1;
  longint unsigned due_read_edge = 0;

  // report a failed check
  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 30)
      $display("[%0t] MISMATCH %s", $realtime, message);
  endfunction

  // physical DIMM contents, keyed by {pmem, DIMM line}
  line_t           dimm_mem [key_t];
  logic [63:0]     salt = 64'h5EED_0000_0000_0001;

  // Keep the line helpers out of line, since Verilator otherwise copies their
  // unrolled bodies into every caller.
  function automatic logic [63:0] mix64(logic [63:0] value);
    /*verilator no_inline_task*/
    logic [63:0] z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // contents of a line that was never written
  function automatic line_t seeded_line(key_t key, logic [63:0] seed);
    /*verilator no_inline_task*/
    line_t       value;
    logic [63:0] state;
    state = {29'd0, key} ^ seed;
    /*verilator unroll_disable*/
    for (int i = 0; i < 9; i++) begin
      state = mix64(state + 64'h9E37_79B9_7F4A_7C15);
      value[i*64 +: 64] = state;
    end
    return value;
  endfunction

  function automatic line_t init_line(key_t key);
    return seeded_line(key, salt);
  endfunction

  function automatic line_t dimm_read(key_t key);
    if (dimm_mem.exists(key))
      return dimm_mem[key];
    return init_line(key);
  endfunction

  function automatic line_t random_line();
    /*verilator no_inline_task*/
    line_t value;
    /*verilator unroll_disable*/
    for (int i = 0; i < 18; i++)
      value[i*32 +: 32] = $urandom;
    return value;
  endfunction

  function automatic string hex_diff(line_t got, line_t want);
    /*verilator no_inline_task*/
    /*verilator unroll_disable*/
    for (int i = 0; i < 18; i++)
      if (got[i*32 +: 32] !== want[i*32 +: 32])
        return $sformatf("bits [%0d:%0d] %08h, expected %08h", i*32 + 31, i*32,
                         got[i*32 +: 32], want[i*32 +: 32]);
    return "equal";
  endfunction

endpackage
