// Hot-page promoter reference model

package hpp_ref_model;

  import hpp_tb_pkg::*;

  localparam int HOT_ENTRIES = 16;

  // configuration as last written
  logic [31:0] cfg_ctrl;
  logic [5:0]  cfg_region;
  logic [16:0] cfg_base;
  logic [15:0] cfg_threshold;
  logic [31:0] cfg_aging;
  logic [31:0] cfg_sketch_select;
  logic [4:0]  cfg_hot_select;

  function automatic void config_reset();
    cfg_ctrl          = 32'h0000_0002;
    cfg_region        = 6'h20;
    cfg_base          = 17'd0;
    cfg_threshold     = 16'h0040;
    cfg_aging         = 32'h0010_0000;
    cfg_sketch_select = 32'd0;
    cfg_hot_select    = 5'd0;
  endfunction

  // reset value and writable bits of each register
  function automatic logic [31:0] reset_value(logic [11:0] offset);
    case (offset)
      REG_ID:            return ID_VALUE;
      REG_CTRL:          return 32'h0000_0002;
      REG_PMEM_REGION:   return 32'h0000_0020;
      REG_HOT_THRESHOLD: return 32'h0000_0040;
      REG_AGING_PERIOD:  return 32'h0010_0000;
      REG_CONFIG:        return HOT_ENTRIES;
      default:           return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] write_mask(logic [11:0] offset);
    case (offset)
      REG_CTRL:          return 32'h0000_0003;
      REG_PMEM_REGION:   return 32'h0000_003F;
      REG_PROMO_BASE:    return 32'h0001_FFFF;
      REG_HOT_THRESHOLD: return 32'h0000_FFFF;
      REG_AGING_PERIOD:  return 32'hFFFF_FFFF;
      REG_SKETCH_SELECT: return 32'h0000_07FF;
      REG_HOT_SELECT:    return 32'h0000_001F;
      default:           return 32'd0;
    endcase
  endfunction

  // address map
  function automatic bit is_pmem(logic [45:0] addr);
    return addr[45:40] == cfg_region;
  endfunction

  function automatic key_t line_key(logic [45:0] addr);
    return {is_pmem(addr), addr[39:6]};
  endfunction

  function automatic logic [33:0] page_of(logic [45:0] addr);
    return addr[45:12];
  endfunction

  function automatic logic [45:0] page_line_addr(logic [33:0] page, int line);
    return {page, line[5:0], 6'd0};
  endfunction

  function automatic logic [33:0] frame_line(logic [8:0] set, logic [1:0] way, logic [5:0] line);
    return {cfg_base, set, way, line};
  endfunction

  // host-visible contents, keyed like the DIMMs
  line_t host_mem [key_t];

  function automatic line_t host_read(key_t key);
    if (host_mem.exists(key))
      return host_mem[key];
    return init_line(key);
  endfunction

  function automatic void host_write(key_t key, line_t value);
    host_mem[key] = value;
  endfunction

  // a core reset loses what the DIMMs have not taken
  function automatic void resync_from_dimm();
    host_mem = dimm_mem;
  endfunction

  // sketch hash
  localparam logic [15:0] HASH_C [4] = '{16'h02D5, 16'h01B3, 16'h03A7, 16'h00CB};

  logic [8:0]  hash_mask [4][34];
  logic [15:0] sketch [4][512];

  function automatic void sketch_setup();
    logic [15:0] v;
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < 34; i++) begin
        v = 16'((i + 1) * HASH_C[r]);
        hash_mask[r][i] = 9'(v ^ (v >> 7));
      end
  endfunction

  function automatic logic [8:0] sketch_index(int row, logic [33:0] page);
    logic [8:0] index;
    index = 9'd0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 34; i++)
      if (page[i])
        index ^= hash_mask[row][i];
    return index;
  endfunction

  // hot list, compared as a set
  logic [33:0] hot_page  [HOT_ENTRIES];
  logic [15:0] hot_est   [HOT_ENTRIES];
  bit          hot_valid [HOT_ENTRIES];
  bit          hot_tie;

  function automatic void hot_clear();
    for (int e = 0; e < HOT_ENTRIES; e++) begin
      hot_valid[e] = 1'b0;
      hot_page[e]  = '0;
      hot_est[e]   = '0;
    end
    hot_tie = 1'b0;
  endfunction

  function automatic void hot_offer(logic [33:0] page, logic [15:0] estimate);
    int free_entry;
    int low_entry;
    int low_count;
    free_entry = -1;
    low_entry  = -1;
    low_count  = 0;
    /*verilator unroll_disable*/
    for (int e = 0; e < HOT_ENTRIES; e++)
      if (hot_valid[e] && hot_page[e] == page) begin
        hot_est[e] = estimate;
        return;
      end
    /*verilator unroll_disable*/
    for (int e = 0; e < HOT_ENTRIES; e++) begin
      if (!hot_valid[e]) begin
        if (free_entry < 0)
          free_entry = e;
      end else if (low_entry < 0 || hot_est[e] < hot_est[low_entry]) begin
        low_entry = e;
        low_count = 1;
      end else if (hot_est[e] == hot_est[low_entry]) begin
        low_count++;
      end
    end
    if (free_entry >= 0) begin
      hot_valid[free_entry] = 1'b1;
      hot_page[free_entry]  = page;
      hot_est[free_entry]   = estimate;
    end else if (hot_est[low_entry] < estimate) begin
      if (low_count > 1)
        hot_tie = 1'b1;
      hot_page[low_entry] = page;
      hot_est[low_entry]  = estimate;
    end
  endfunction

  // one update: four counters, then the hot list
  function automatic void sketch_update(logic [33:0] page);
    logic [8:0]  index;
    logic [15:0] estimate;
    estimate = 16'hFFFF;
    /*verilator unroll_disable*/
    for (int r = 0; r < 4; r++) begin
      index = sketch_index(r, page);
      if (sketch[r][index] != 16'hFFFF)
        sketch[r][index]++;
      if (sketch[r][index] < estimate)
        estimate = sketch[r][index];
    end
    if (estimate >= cfg_threshold)
      hot_offer(page, estimate);
  endfunction

  function automatic void sketch_clear();
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 512; c++)
        sketch[r][c] = 16'd0;
  endfunction

  // everything that a core reset clears
  function automatic void core_reset();
    config_reset();
    sketch_clear();
    hot_clear();
    resync_from_dimm();
  endfunction

endpackage
