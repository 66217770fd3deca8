// Hot-page promoter testbench

`timescale 1ns/1ps

module hpp_tb;

  import hpp_tb_pkg::*;
  import hpp_ref_model::*;

  // clocks and resets
  logic core_clk    = 1'b0;
  logic hclk        = 1'b0;
  logic rck0        = 1'b0;
  logic rck1        = 1'b0;
  logic core_rst_n  = 1'b0;
  logic ahb_hresetn = 1'b0;

  // host links
  logic          host_req_valid = 1'b0;
  logic          host_req_ready;
  logic          host_req_write = 1'b0;
  logic [45:0]   host_req_addr  = '0;
  logic [7:0]    host_req_tag   = '0;
  logic [575:0]  host_req_wdata = '0;
  logic          host_rsp_valid;
  logic          host_rsp_write;
  logic [7:0]    host_rsp_tag;
  logic [575:0]  host_rsp_rdata;

  // scheduler and PHY
  logic          sched_cmd_valid;
  logic          sched_cmd_ready;
  logic          sched_cmd_write;
  logic          sched_cmd_pmem;
  logic          sched_cmd_sub;
  logic [33:0]   sched_cmd_addr;
  logic          phy_rd0_valid;
  logic [287:0]  phy_rd0_data;
  logic          phy_rd1_valid;
  logic [287:0]  phy_rd1_data;
  logic          tck0;
  logic          tck1;
  logic          phy_wr0_valid;
  logic [287:0]  phy_wr0_data;
  logic          phy_wr1_valid;
  logic [287:0]  phy_wr1_data;

  // AHB-Lite
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic          ahb_hready;
  logic [31:0]   ahb_hwdata;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;

  logic [15:0]   scan_out;

  hpp dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_write  (host_req_write),
    .host_req_addr   (host_req_addr),
    .host_req_tag    (host_req_tag),
    .host_req_wdata  (host_req_wdata),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_write  (host_rsp_write),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_rdata  (host_rsp_rdata),
    .sched_cmd_valid (sched_cmd_valid),
    .sched_cmd_ready (sched_cmd_ready),
    .sched_cmd_write (sched_cmd_write),
    .sched_cmd_pmem  (sched_cmd_pmem),
    .sched_cmd_sub   (sched_cmd_sub),
    .sched_cmd_addr  (sched_cmd_addr),
    .rck0            (rck0),
    .phy_rd0_valid   (phy_rd0_valid),
    .phy_rd0_data    (phy_rd0_data),
    .rck1            (rck1),
    .phy_rd1_valid   (phy_rd1_valid),
    .phy_rd1_data    (phy_rd1_data),
    .tck0            (tck0),
    .phy_wr0_valid   (phy_wr0_valid),
    .phy_wr0_data    (phy_wr0_data),
    .tck1            (tck1),
    .phy_wr1_valid   (phy_wr1_valid),
    .phy_wr1_data    (phy_wr1_data),
    .hclk            (hclk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hready      (ahb_hready),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp)
  );

  hpp_sched_model sched (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rck0            (rck0),
    .rck1            (rck1),
    .sched_cmd_valid (sched_cmd_valid),
    .sched_cmd_ready (sched_cmd_ready),
    .sched_cmd_write (sched_cmd_write),
    .sched_cmd_pmem  (sched_cmd_pmem),
    .sched_cmd_sub   (sched_cmd_sub),
    .sched_cmd_addr  (sched_cmd_addr),
    .phy_rd0_valid   (phy_rd0_valid),
    .phy_rd0_data    (phy_rd0_data),
    .phy_rd1_valid   (phy_rd1_valid),
    .phy_rd1_data    (phy_rd1_data),
    .phy_wr0_valid   (phy_wr0_valid),
    .phy_wr0_data    (phy_wr0_data),
    .phy_wr1_valid   (phy_wr1_valid),
    .phy_wr1_data    (phy_wr1_data)
  );

  hpp_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // feed HREADYOUT back as HREADY
  assign ahb_hready = ahb_hreadyout;

  // run options and clocks
  string       test_name     = "random";
  string       run_list [$];
  int unsigned seed          = 1;
  real         period_ns     = 0.937;
  int          period_ps     = 937;
  int          hclk_ps       = 2500;
  int          rck_ps [2]    = '{937, 937};
  int          rck_phase [2] = '{0, 0};
  int          hclk_phase    = 0;
  bit          options_done  = 1'b0;
  realtime     watchdog_ns   = 300_000.0;
  int          mix_cycles    = 20_000;
  int          mix_latency   = 50;
  realtime     hclk_rise_time = 0;

  // A run list names tests separated by commas, run in turn.
  function automatic void split_runs(string text);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        run_list.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  function automatic bit listed_run(string name);
    foreach (run_list[i])
      if (run_list[i] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    split_runs(test_name);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("mix_cycles=%d", mix_cycles));
    void'($value$plusargs("mix_latency=%d", mix_latency));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    void'($urandom(seed));
    salt = {$urandom, $urandom};
    rck_ps[0]    = period_ps;
    rck_ps[1]    = period_ps;
    rck_phase[0] = $urandom_range(period_ps - 1);
    rck_phase[1] = $urandom_range(period_ps - 1);
    hclk_phase   = $urandom_range(hclk_ps - 1);
    // In lanes both rck run slow by 1 and 2 ps, so that their phases sweep
    // past core_clk and past each other.
    if (listed_run("lanes")) begin
      rck_ps[0] = period_ps + 1;
      rck_ps[1] = period_ps + 2;
    end
    sketch_setup();
    config_reset();
    sketch_clear();
    hot_clear();
    $display("[%0t] test %0s seed %0d core_clk %0d ps rck0 %0d ps +%0d rck1 %0d ps +%0d hclk %0d ps +%0d",
             $realtime, test_name, seed, period_ps, rck_ps[0], rck_phase[0], rck_ps[1], rck_phase[1],
             hclk_ps, hclk_phase);
    options_done = 1'b1;
  end

  initial begin
    wait (options_done);
    forever begin
      cycle++;
      core_rise_time = $realtime;
      core_clk = 1'b1;
      #((period_ps / 2) * 1ps);
      core_clk = 1'b0;
      #((period_ps - period_ps / 2) * 1ps);
    end
  end

  initial begin
    wait (options_done);
    #(hclk_phase * 1ps);
    forever begin
      hclk_edge++;
      hclk_rise_time = $realtime;
      hclk = 1'b1;
      #((hclk_ps / 2) * 1ps);
      hclk = 1'b0;
      #((hclk_ps - hclk_ps / 2) * 1ps);
    end
  end

  initial begin
    wait (options_done);
    #(rck_phase[0] * 1ps);
    forever begin
      rck0 = 1'b1;
      #((rck_ps[0] / 2) * 1ps);
      rck0 = 1'b0;
      #((rck_ps[0] - rck_ps[0] / 2) * 1ps);
    end
  end

  initial begin
    wait (options_done);
    #(rck_phase[1] * 1ps);
    forever begin
      rck1 = 1'b1;
      #((rck_ps[1] / 2) * 1ps);
      rck1 = 1'b0;
      #((rck_ps[1] - rck_ps[1] / 2) * 1ps);
    end
  end

  function automatic void note(string message);
    $display("[%0t] edge %0d: %0s", $realtime, cycle, message);
  endfunction

  // host agent, scoreboard and command tracker
  typedef struct {
    bit          idle;
    bit          write;
    logic [45:0] addr;
    line_t       wdata;
    int unsigned seq;
  } host_item_t;

  typedef struct {
    bit              busy;
    bit              write;
    logic [45:0]     addr;
    key_t            key;
    line_t           expect_data;
    longint unsigned accepted;
    longint signed   command;
    int unsigned     seq;
  } tag_entry_t;

  typedef struct {
    bit              write;
    bit              pmem;
    logic [45:0]     addr;
    logic [7:0]      tag;
    longint unsigned accepted;
    int unsigned     seq;
  } demand_t;

  typedef struct {
    bit              pmem;
    logic [33:0]     addr;
  } route_t;

  host_item_t      host_queue [$];
  int unsigned     next_seq            = 1;
  bit              offered             = 1'b0;
  host_item_t      offered_item;
  int unsigned     tag_pointer         = 0;
  tag_entry_t      tag_table [256];
  int unsigned     outstanding         = 0;
  int unsigned     outstanding_writes  = 0;
  int unsigned     max_writes_open     = 0;
  longint unsigned requests_accepted   = 0;
  longint unsigned responses_checked   = 0;
  longint unsigned reads_checked       = 0;
  bit              sketch_tracking     = 1'b0;

  // reset and clear sweep
  bit              checks_live         = 1'b0;
  bit              ready_seen          = 1'b0;
  longint unsigned release_edge        = 0;
  longint unsigned ready_edge          = 0;
  int unsigned     core_resets         = 0;
  longint signed   tck_edge [2]        = '{-1, -1};
  longint unsigned reset_fall_edge     = 0;
  int unsigned     reset_active_edges  = 0;
  longint unsigned reset_active_last   = 0;
  longint unsigned reset_active_first  = 0;
  bit [4:0]        reset_active_mask   = 5'd0;

  // quiet-window tracker
  bit              quiet               = 1'b0;
  bit              exact_latency       = 1'b0;
  bit              contention          = 1'b0;
  demand_t         demand_fifo [$];
  longint signed   last_cmd_edge       = -100;
  longint signed   last_wr_edge [2]    = '{-100, -100};
  int unsigned     hits_seen           = 0;
  route_t          route_of [int unsigned];
  int              quiet_way [logic [33:0]];

  // watched promotion set and page
  int              watch_set           = -1;
  int unsigned     watch_count         = 0;
  longint signed   watch_full_edge     = -1;
  logic [33:0]     copy_watch_page     = '0;
  longint signed   copy_seen_edge      = 0;

  // host_req_ready accounting
  bit              ready_window        = 1'b0;
  int unsigned     ready_low_other     = 0;
  int unsigned     ready_low_queue     = 0;
  int unsigned     ready_low_full      = 0;
  int unsigned     accept_run          = 0;
  int unsigned     ready_low_run       = 0;
  int unsigned     ready_low_longest   = 0;
  bit              ready_count         = 1'b0;
  int unsigned     ready_low_total     = 0;
  bit              offer_watch         = 1'b0;
  int unsigned     offer_gaps          = 0;

  longint unsigned accepted_total      = 0;

  // commands counted at the port
  longint unsigned pmem_writes          = 0;
  longint signed   last_pmem_write_edge = -1;
  int              last_pmem_write_wait = 0;
  longint signed   offer_edge           = 0;
  bit              offer_waiting        = 1'b0;
  longint unsigned frame_writes         = 0;
  longint unsigned frame_reads          = 0;
  longint signed   last_frame_read_edge = -1;
  logic [33:0]     last_frame_read_addr = '0;

  // request whose acceptance starts a scheduler hold
  int unsigned     hold_seq             = 0;

  // edges logged for the directed model cases
  typedef struct {
    longint unsigned edge_number;
    bit              write;
    bit              pmem;
    logic [33:0]     addr;
  } command_t;

  bit              log_events          = 1'b0;
  longint unsigned ready_low_log [$];
  command_t        command_log [$];
  longint unsigned accept_log [int unsigned];

  // response wait limit
  bit              idle_wait           = 1'b0;
  int              idle_waited         = 0;
  int              idle_limit          = 0;

  initial begin
    for (int t = 0; t < 256; t++)
      tag_table[t] = '{busy: 1'b0, write: 1'b0, addr: '0, key: '0, expect_data: '0,
                       accepted: 0, command: -1, seq: 0};
    offered_item = '{idle: 1'b0, write: 1'b0, addr: '0, wdata: '0, seq: 0};
  end

  // record an output active in a core reset
  function automatic void reset_activity(bit [4:0] active);
    if (active == 5'd0)
      return;
    if (reset_active_last != cycle || reset_active_edges == 0) begin
      if (reset_active_edges == 0)
        reset_active_first = cycle;
      reset_active_edges++;
    end
    reset_active_last = cycle;
    reset_active_mask |= active;
  endfunction

  function automatic void on_accept();
    tag_entry_t entry;
    logic [7:0] tag;
    tag = host_req_tag;
    if (tag_table[tag].busy)
      fail($sformatf("bench reused tag %0d while it was outstanding", tag));
    entry.busy     = 1'b1;
    entry.write    = host_req_write;
    entry.addr     = host_req_addr;
    entry.key      = line_key(host_req_addr);
    entry.accepted = cycle;
    entry.command  = -1;
    entry.seq      = offered_item.seq;
    if (host_req_write) begin
      host_write(entry.key, host_req_wdata);
      entry.expect_data = '0;
      outstanding_writes++;
      if (outstanding_writes > max_writes_open)
        max_writes_open = outstanding_writes;
      // Allow 65, because a completion in the response register has left the
      // 64-entry queue.
      if (outstanding_writes > 65)
        fail($sformatf("%0d writes accepted without completions, the queue holds 64",
                       outstanding_writes));
    end else begin
      entry.expect_data = host_read(entry.key);
    end
    tag_table[tag] = entry;
    outstanding++;
    requests_accepted++;
    if (sketch_tracking && entry.key[34] && cfg_ctrl[CTRL_SKETCH_EN])
      sketch_update(page_of(host_req_addr));
    if (quiet)
      demand_fifo.push_back('{write: host_req_write, pmem: entry.key[34], addr: host_req_addr,
                              tag: tag, accepted: cycle, seq: entry.seq});
    if (log_events)
      accept_log[entry.seq] = cycle;
    if (hold_seq != 0 && entry.seq == hold_seq) begin
      hold_first = longint'(cycle) + 4;
      hold_last  = longint'(cycle) + 3 + longint'(hold_length);
      hold_seq   = 0;
    end
    accepted_total++;
  endfunction

  function automatic void on_response();
    tag_entry_t entry;
    entry = tag_table[host_rsp_tag];
    if (!entry.busy) begin
      fail($sformatf("response with tag %0d, which has no request outstanding", host_rsp_tag));
      return;
    end
    if (host_rsp_write !== entry.write) begin
      fail($sformatf("tag %0d: response write flag %b for a %0s of %h", host_rsp_tag, host_rsp_write,
                     entry.write ? "write" : "read", entry.addr));
    end else if (entry.write) begin
      if (host_rsp_rdata !== '0)
        fail($sformatf("tag %0d: write completion with nonzero data", host_rsp_tag));
      if (cycle < entry.accepted + 6)
        fail($sformatf("tag %0d: completion %0d edges after acceptance, before its command could be accepted",
                       host_rsp_tag, cycle - entry.accepted));
      if (quiet && entry.command < 0)
        fail($sformatf("tag %0d: completion of the write to %h before its command was accepted",
                       host_rsp_tag, entry.addr));
      outstanding_writes--;
    end else begin
      if (host_rsp_rdata !== entry.expect_data)
        fail($sformatf("tag %0d: read of %h accepted at edge %0d returned wrong data, %0s",
                       host_rsp_tag, entry.addr, entry.accepted,
                       hex_diff(host_rsp_rdata, entry.expect_data)));
      reads_checked++;
    end
    tag_table[host_rsp_tag].busy = 1'b0;
    outstanding--;
    responses_checked++;
  endfunction

  function automatic void on_command();
    demand_t       demand;
    longint signed expected;
    int            way;
    logic [33:0]   page;
    bit            sub;
    sub = sched_cmd_addr[0];
    if (log_events)
      command_log.push_back('{edge_number: cycle, write: sched_cmd_write, pmem: sched_cmd_pmem,
                              addr: sched_cmd_addr});

    // count commands at the port
    if (sched_cmd_pmem && sched_cmd_write) begin
      pmem_writes++;
      last_pmem_write_edge = longint'(cycle);
      last_pmem_write_wait = int'(longint'(cycle) - offer_edge);
    end
    if (!sched_cmd_pmem && sched_cmd_addr[33:17] == cfg_base) begin
      if (sched_cmd_write) begin
        frame_writes++;
      end else begin
        frame_reads++;
        last_frame_read_edge = longint'(cycle);
        last_frame_read_addr = sched_cmd_addr;
      end
    end

    // count writes into the watched set
    if (watch_set >= 0 && !sched_cmd_pmem && sched_cmd_write && sched_cmd_addr[33:17] == cfg_base &&
        sched_cmd_addr[16:8] == watch_set[8:0]) begin
      watch_count++;
      if (watch_count == 64)
        watch_full_edge = longint'(cycle);
    end

    // A read of a watched page beyond the lines that the host read is a copy.
    if (copy_seen_edge < 0 && sched_cmd_pmem && !sched_cmd_write &&
        sched_cmd_addr[33:6] == copy_watch_page[27:0] && sched_cmd_addr[5:0] >= 6'd4)
      copy_seen_edge = longint'(cycle);

    if (!quiet)
      return;
    if (demand_fifo.size() == 0) begin
      fail($sformatf("%0s command to %0s %h with no demand request waiting, while no copy may run",
                     sched_cmd_write ? "write" : "read", sched_cmd_pmem ? "pmem" : "DRAM", sched_cmd_addr));
      return;
    end
    demand = demand_fifo.pop_front();
    page   = demand.addr[45:12];
    way    = -1;

    // check route and address map
    if (sched_cmd_write !== demand.write)
      fail($sformatf("command write flag %b for a %0s of %h", sched_cmd_write,
                     demand.write ? "write" : "read", demand.addr));
    if (!demand.pmem) begin
      if (sched_cmd_pmem || sched_cmd_addr !== demand.addr[39:6])
        fail($sformatf("DRAM request %h sent to %0s %h", demand.addr,
                       sched_cmd_pmem ? "pmem" : "DRAM", sched_cmd_addr));
    end else if (sched_cmd_pmem) begin
      if (sched_cmd_addr !== demand.addr[39:6])
        fail($sformatf("persistent request %h sent to pmem %h", demand.addr, sched_cmd_addr));
    end else begin
      if (sched_cmd_addr[33:17] !== cfg_base || sched_cmd_addr[16:8] !== demand.addr[20:12] ||
          sched_cmd_addr[5:0] !== demand.addr[11:6])
        fail($sformatf("persistent request %h sent to DRAM %h, outside its set's frames (base %h)",
                       demand.addr, sched_cmd_addr, cfg_base));
      way = sched_cmd_addr[7:6];
      hits_seen++;
    end
    if (demand.pmem) begin
      if (quiet_way.exists(page) && quiet_way[page] != way)
        fail($sformatf("page %h routed to way %0d and then to way %0d with no copy running",
                       page, quiet_way[page], way));
      quiet_way[page] = way;
    end

    // check latency
    expected = longint'(demand.accepted) + 5;
    if (expected <= last_cmd_edge)
      expected = last_cmd_edge + 1;
    if (demand.write && last_wr_edge[sub] + 1 >= expected) begin
      contention = 1'b1;
      expected   = last_wr_edge[sub] + 2;
    end
    if (cycle < demand.accepted + 5)
      fail($sformatf("command for the request accepted at edge %0d offered after %0d edges",
                     demand.accepted, cycle - demand.accepted));
    else if (exact_latency && !contention && longint'(cycle) != expected)
      fail($sformatf("command for the request %h accepted at edge %0d taken at edge %0d, expected %0d",
                     demand.addr, demand.accepted, cycle, expected));
    last_cmd_edge = longint'(cycle);
    if (demand.write)
      last_wr_edge[sub] = longint'(cycle);
    if (demand_fifo.size() == 0)
      contention = 1'b0;
    if (tag_table[demand.tag].busy && tag_table[demand.tag].seq == demand.seq)
      tag_table[demand.tag].command = longint'(cycle);
    route_of[demand.seq] = '{pmem: sched_cmd_pmem, addr: sched_cmd_addr};
  endfunction

  // core_clk monitors and request driver
  always @(posedge core_clk) begin
    bit       accept;
    int       free_tag;

    // check outputs from the fifth edge of a core reset
    if (checks_live && !core_rst_n && cycle >= reset_fall_edge + 5)
      reset_activity({host_req_ready, host_rsp_valid, sched_cmd_valid, phy_wr0_valid | phy_wr1_valid, 1'b0});
    if (checks_live && core_rst_n && !ready_seen) begin
      if (host_rsp_valid || sched_cmd_valid || phy_wr0_valid || phy_wr1_valid)
        fail($sformatf("a valid output high at edge %0d during the clear sweep", cycle));
      if (host_req_ready) begin
        ready_seen = 1'b1;
        ready_edge = cycle;
        if (cycle < release_edge + 256 || cycle > release_edge + 272)
          fail($sformatf("host_req_ready rose %0d edges after core_rst_n, expected 256 for the clear sweep",
                         cycle - release_edge));
      end
    end

    // check forwarded clocks
    for (int s = 0; s < 2; s++)
      if (checks_live && core_rst_n && ready_seen && cycle > ready_edge + 1 &&
          tck_edge[s] != longint'(cycle) && tck_edge[s] != longint'(cycle) - 1)
        fail($sformatf("tck%0d missed the core_clk edge %0d", s, cycle - 1));

    // first edge of each command on the link
    if (core_rst_n && sched_cmd_valid && !offer_waiting)
      offer_edge = longint'(cycle);
    offer_waiting = core_rst_n && sched_cmd_valid && !sched_cmd_ready;

    accept = core_rst_n && host_req_valid && host_req_ready;
    if (accept)
      on_accept();
    if (host_req_ready)
      accept_run = accept ? accept_run + 1 : 0;
    if (core_rst_n && sched_cmd_valid && sched_cmd_ready)
      on_command();
    if (core_rst_n && host_rsp_valid)
      on_response();

    if (quiet && !host_req_ready && demand_fifo.size() > 0)
      contention = 1'b1;

    if (ready_count && core_rst_n && !host_req_ready)
      ready_low_total++;
    if (offer_watch && core_rst_n && !host_req_valid)
      offer_gaps++;
    if (log_events && core_rst_n && ready_seen && !host_req_ready)
      ready_low_log.push_back(cycle);

    // sort host_req_ready low cycles
    if (ready_window && core_rst_n && ready_seen) begin
      if (!host_req_ready && outstanding_writes >= 63) begin
        ready_low_queue++;
        ready_low_run = 0;
      end else if (!host_req_ready && accept_run >= 4) begin
        ready_low_full++;
        ready_low_run = 0;
      end else if (!host_req_ready) begin
        ready_low_other++;
        ready_low_run++;
        if (ready_low_run > ready_low_longest)
          ready_low_longest = ready_low_run;
      end else begin
        ready_low_run = 0;
      end
    end

    if (idle_wait) begin
      idle_waited++;
      if (idle_waited == idle_limit) begin
        fail($sformatf("%0d requests still without a response after %0d cycles (%0d queued)",
                       outstanding, idle_limit, host_queue.size()));
        /*verilator unroll_disable*/
        for (int t = 0; t < 256; t++)
          if (tag_table[t].busy) begin
            note($sformatf("waiting: tag %0d %0s %h accepted at edge %0d", t,
                           tag_table[t].write ? "write" : "read", tag_table[t].addr, tag_table[t].accepted));
            break;
          end
        finish_run();
      end
    end

    // offer the next request
    if (accept || !core_rst_n)
      offered = 1'b0;
    if (!offered && core_rst_n && host_queue.size() > 0) begin
      if (host_queue[0].idle) begin
        void'(host_queue.pop_front());
      end else begin
        free_tag = -1;
        /*verilator unroll_disable*/
        for (int i = 0; i < 256; i++)
          if (free_tag < 0 && !tag_table[(tag_pointer + i) % 256].busy)
            free_tag = (tag_pointer + i) % 256;
        if (free_tag >= 0) begin
          offered_item = host_queue.pop_front();
          offered      = 1'b1;
          tag_pointer  = (free_tag + 1) % 256;
          host_req_tag   <= free_tag[7:0];
          host_req_wdata <= offered_item.write ? offered_item.wdata : random_line();
        end
      end
    end
    host_req_valid <= offered;
    host_req_write <= offered_item.write;
    host_req_addr  <= offered_item.addr;
  end

  // host_req_ready moves only at edges
  always @(host_req_ready)
    if (checks_live && core_rst_n && $realtime != core_rise_time)
      fail($sformatf("host_req_ready changed between core_clk edges, after edge %0d", cycle));

  // mark the oldest demand read that is due on the link
  always @(negedge core_clk) begin
    due_read_sub = -1;
    if (quiet && core_rst_n && demand_fifo.size() > 0 && !demand_fifo[0].write &&
        demand_fifo[0].accepted + 5 <= cycle + 1) begin
      due_read_sub  = int'(demand_fifo[0].addr[6]);
      due_read_edge = cycle + 1;
    end
  end

  // withdraw requests while ready is low
  bit host_withdraw = 1'b0;

  always @(negedge core_clk)
    if (host_withdraw && offered && !host_req_ready && $urandom_range(3) == 0) begin
      host_req_valid = 1'b0;
      host_req_addr  = host_req_addr ^ 46'h3F_FFFF_FFC0;
      host_req_write = !host_req_write;
    end

  always @(posedge tck0) begin
    tck_edge[0] = longint'(cycle);
    if ($realtime != core_rise_time)
      fail("tck0 rose away from a core_clk edge");
    if (checks_live && !core_rst_n && cycle >= reset_fall_edge + 5)
      reset_activity(5'b00001);
  end

  always @(posedge tck1) begin
    tck_edge[1] = longint'(cycle);
    if ($realtime != core_rise_time)
      fail("tck1 rose away from a core_clk edge");
    if (checks_live && !core_rst_n && cycle >= reset_fall_edge + 5)
      reset_activity(5'b00001);
  end

  // tck is low whenever core_clk is
  always @(negedge core_clk) begin
    #1ps;
    if (checks_live && (tck0 !== 1'b0 || tck1 !== 1'b0))
      fail($sformatf("tck0 %b tck1 %b while core_clk is low after edge %0d", tck0, tck1, cycle));
  end

  // control port against the hclk copy of the core reset
  bit              ahb_open        = 1'b0;
  bit              ahb_open_legal  = 1'b0;
  bit              ahb_open_write  = 1'b0;
  logic [11:0]     ahb_open_addr   = '0;
  longint signed   ahb_open_edge   = 0;
  realtime         ahb_open_time   = 0;
  longint signed   hclk_fall_edge  = -1000;
  longint signed   hclk_rise_edge  = -2000;
  bit              hclk_fall_exact = 1'b1;
  bit              hclk_rise_exact = 1'b1;
  int unsigned     ahb_judged      = 0;

  always @(negedge core_rst_n) begin
    hclk_fall_edge  = longint'(hclk_edge);
    hclk_fall_exact = $realtime != hclk_rise_time;
  end

  always @(posedge core_rst_n) begin
    hclk_rise_edge  = longint'(hclk_edge);
    hclk_rise_exact = $realtime != hclk_rise_time;
  end

  // The copy is asserted from hclk edge F+3 and released by R+3, where F and
  // R are the last hclk edges before core_rst_n falls and rises.
  function automatic void judge_ahb(bit error);
    longint signed first;
    longint signed last;
    longint signed fall;
    longint signed rise;
    bit            rose;
    bit            must_error;
    bit            may_error;
    string         name;
    first = ahb_open_edge;
    last  = longint'(hclk_edge);
    fall  = hclk_fall_edge;
    rise  = hclk_rise_edge;
    rose  = rise > fall;
    name  = $sformatf("AHB %0s of %03h with its address at hclk edge %0d and its end at %0d",
                      ahb_open_write ? "write" : "read", ahb_open_addr, first, last);
    if (!ahb_open_legal) begin
      if (!error)
        fail({name, ": OKAY for a size or alignment that must get ERROR"});
      return;
    end
    must_error = (!rose || first <= rise) && last >= fall + 5;
    may_error  = rose && first >= rise + 1 && first <= rise + 3;

    // widen the bounds by an edge where a reset edge met an hclk edge
    if (!hclk_fall_exact && (last == fall + 4 || last == fall + 5 || last == fall + 6))
      return;
    if (!hclk_rise_exact && (first == rise || first == rise + 4))
      return;
    ahb_judged++;
    if (must_error && !error)
      fail($sformatf("%0s: OKAY, but core_rst_n fell after hclk edge %0d%0s, so ERROR is due from edge %0d",
                     name, fall, rose ? $sformatf(" and rose after %0d", rise) : "", fall + 5));
    else if (error && !must_error && !may_error)
      fail($sformatf("%0s: ERROR outside the core reset (last fall after hclk edge %0d, rise after %0d)",
                     name, fall, rise));
  endfunction

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_open = 1'b0;
    end else begin
      if (ahb_open && ahb_hreadyout === 1'b1) begin
        judge_ahb(ahb_hresp === 1'b1);
        ahb_open = 1'b0;
      end
      if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        ahb_open       = 1'b1;
        ahb_open_edge  = longint'(hclk_edge);
        ahb_open_time  = $realtime;
        ahb_open_write = ahb_hwrite;
        ahb_open_addr  = ahb_haddr;
        ahb_open_legal = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;
      end
    end
  end

  // drop requests at a core reset
  always @(negedge core_rst_n) begin
    if (checks_live) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < 256; t++)
        tag_table[t].busy = 1'b0;
      outstanding        = 0;
      outstanding_writes = 0;
      offered            = 1'b0;
      quiet              = 1'b0;
      demand_fifo.delete();
      hpp_ref_model::core_reset();
      requests_accepted  = 0;
      ready_seen         = 1'b0;
      reset_fall_edge    = cycle;
      reset_active_edges = 0;
      reset_active_mask  = 5'd0;
      core_resets++;
    end
  end

  always @(posedge core_rst_n) begin
    string names;
    names = "";
    if (reset_active_mask[4])
      names = {names, " host_req_ready"};
    if (reset_active_mask[3])
      names = {names, " host_rsp_valid"};
    if (reset_active_mask[2])
      names = {names, " sched_cmd_valid"};
    if (reset_active_mask[1])
      names = {names, " phy_wr_valid"};
    if (reset_active_mask[0])
      names = {names, " tck"};
    if (checks_live && reset_active_edges > 0)
      fail($sformatf("core_rst_n fell after edge %0d, and%0s stayed active at %0d edges from edge +%0d to +%0d, four are allowed",
                     reset_fall_edge, names, reset_active_edges, reset_active_first - reset_fall_edge,
                     reset_active_last - reset_fall_edge));
    release_edge = cycle;
    ready_seen   = 1'b0;
    checks_live  = 1'b1;
  end

  // host traffic helpers
  logic [5:0]  dram_region = 6'h01;
  logic [16:0] dram_high   = 17'h1_0000;

  function automatic logic [33:0] make_page(logic [8:0] set, logic [18:0] tag);
    return {cfg_region, tag, set};
  endfunction

  function automatic logic [45:0] dram_line(logic [16:0] line);
    return {dram_region, dram_high, line, 6'd0};
  endfunction

  task automatic push_read(logic [45:0] addr);
    host_queue.push_back('{idle: 1'b0, write: 1'b0, addr: addr, wdata: '0, seq: next_seq});
    next_seq++;
  endtask

  task automatic push_write(logic [45:0] addr);
    host_queue.push_back('{idle: 1'b0, write: 1'b1, addr: addr, wdata: random_line(), seq: next_seq});
    next_seq++;
  endtask

  task automatic push_idle(int count);
    repeat (count)
      host_queue.push_back('{idle: 1'b1, write: 1'b0, addr: '0, wdata: '0, seq: 0});
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_host_idle(int limit = 200_000);
    idle_limit  = limit;
    idle_waited = 0;
    idle_wait   = 1'b1;
    while (host_queue.size() > 0 || offered || outstanding > 0)
      @(posedge core_clk);
    idle_wait = 1'b0;
  endtask

  // queue reads one a cycle, a batch at a time
  task automatic stream_reads(logic [33:0] pages [$], int count);
    for (int n = 0; n < count; n++) begin
      push_read(page_line_addr(pages[n % pages.size()], (n / pages.size()) % 64));
      if (host_queue.size() >= 512)
        while (host_queue.size() > 128)
          @(posedge core_clk);
    end
  endtask

  // read a whole page
  task automatic push_page_reads(logic [33:0] page);
    for (int line = 0; line < 64; line++)
      push_read(page_line_addr(page, line));
  endtask

  task automatic heat(logic [33:0] page, int count);
    for (int i = 0; i < count; i++)
      push_read(page_line_addr(page, i % 64));
  endtask

  // control port helpers
  task automatic reg_write(logic [11:0] offset, logic [31:0] value);
    logic [31:0] rdata;
    int          status;
    ahb.transfer(1'b1, offset, value, 3'd2, rdata, status);
    if (status != AHB_OKAY) begin
      fail($sformatf("AHB write of %08h to %03h ended with status %0d", value, offset, status));
      return;
    end
    case (offset)
      REG_CTRL:          cfg_ctrl          = value & 32'h3;
      REG_PMEM_REGION:   cfg_region        = value[5:0];
      REG_PROMO_BASE:    cfg_base          = value[16:0];
      REG_HOT_THRESHOLD: cfg_threshold     = value[15:0];
      REG_AGING_PERIOD:  cfg_aging         = value;
      REG_SKETCH_SELECT: cfg_sketch_select = value & 32'h7FF;
      REG_HOT_SELECT:    cfg_hot_select    = value[4:0];
      default: ;
    endcase
  endtask

  task automatic reg_read(logic [11:0] offset, output logic [31:0] value);
    int status;
    ahb.transfer(1'b0, offset, 32'd0, 3'd2, value, status);
    if (status != AHB_OKAY)
      fail($sformatf("AHB read of %03h ended with status %0d", offset, status));
  endtask

  task automatic reg_expect(logic [11:0] offset, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(offset, value);
    if (value !== expected)
      fail($sformatf("%0s reads %08h, expected %08h", name, value, expected));
  endtask

  task automatic set_ctrl(bit promote, bit sketch_on);
    reg_write(REG_CTRL, {30'd0, sketch_on, promote});
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what, int limit = 100_000);
    logic [31:0]     status;
    longint unsigned start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == value)
        return;
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("STATUS %08h after %0d cycles waiting for %0s", status, limit, what));
        finish_run();
      end
      wait_cycles(16);
    end
  endtask

  // wait for free slots
  task automatic wait_slots_idle(int limit = 100_000);
    logic [31:0] status;
    longint unsigned start;
    int quiet_polls;
    start = cycle;
    quiet_polls = 0;
    while (quiet_polls < 2) begin
      reg_read(REG_STATUS, status);
      if (status[7:4] == 4'd0 && !status[STATUS_FLUSH_BUSY])
        quiet_polls++;
      else
        quiet_polls = 0;
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("copy slots still active (STATUS %08h) after %0d cycles", status, limit));
        finish_run();
      end
      wait_cycles(32);
    end
  endtask

  task automatic wait_counter(logic [11:0] offset, int unsigned target, string name, int limit = 100_000);
    logic [31:0] value;
    longint unsigned start;
    start = cycle;
    forever begin
      reg_read(offset, value);
      if (value >= target)
        return;
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%0s reached %0d of %0d after %0d cycles", name, value, target, limit));
        finish_run();
      end
      wait_cycles(32);
    end
  endtask

  task automatic read_counter(logic [11:0] offset, output int unsigned value);
    logic [31:0] data;
    reg_read(offset, data);
    value = data;
  endtask

  // stop copies, then map commands onto requests
  task automatic enter_quiet(bit sketch_on = 1'b0);
    wait_host_idle();
    set_ctrl(1'b0, sketch_on);
    wait_slots_idle();
    demand_fifo.delete();
    quiet_way.delete();
    contention    = 1'b0;
    last_cmd_edge = -100;
    last_wr_edge  = '{-100, -100};
    exact_latency = (sched_ready_pct == 100);
    quiet         = 1'b1;
  endtask

  task automatic leave_quiet(bit promote = 1'b1, bit sketch_on = 1'b1);
    wait_host_idle();
    quiet = 1'b0;
    demand_fifo.delete();
    set_ctrl(promote, sketch_on);
  endtask

  // route of one line
  task automatic probe(logic [45:0] addr, output bit pmem, output logic [33:0] target);
    int unsigned seq;
    seq = next_seq;
    push_read(addr);
    wait_host_idle();
    if (!route_of.exists(seq)) begin
      fail($sformatf("probe of %h saw no command", addr));
      pmem   = 1'b1;
      target = '0;
      return;
    end
    pmem   = route_of[seq].pmem;
    target = route_of[seq].addr;
  endtask

  // way of a page, or -1
  task automatic probe_way(logic [33:0] page, output int way);
    bit          pmem;
    logic [33:0] target;
    probe(page_line_addr(page, $urandom_range(63)), pmem, target);
    way = pmem ? -1 : int'(target[7:6]);
  endtask

  // compare a frame with its page
  task automatic check_frame(logic [33:0] page, int way);
    key_t  frame_key;
    key_t  page_key;
    int    bad;
    bad = 0;
    /*verilator unroll_disable*/
    for (int line = 0; line < 64; line++) begin
      frame_key = {1'b0, frame_line(page[8:0], way[1:0], line[5:0])};
      page_key  = {1'b1, page[27:0], line[5:0]};
      if (dimm_read(frame_key) !== host_read(page_key)) begin
        if (bad == 0)
          fail($sformatf("frame of page %h (set %0d way %0d) line %0d: %0s", page, page[8:0], way, line,
                         hex_diff(dimm_read(frame_key), host_read(page_key))));
        bad++;
      end
    end
  endtask

  // compare the persistent DIMM
  task automatic check_persistent_dimm();
    int bad;
    int lines;
    bad   = 0;
    lines = 0;
    foreach (host_mem[key])
      if (key[34]) begin
        lines++;
        if (dimm_read(key) !== host_mem[key]) begin
          if (bad == 0)
            fail($sformatf("persistent line %h holds stale data after the flush, %0s", key[33:0],
                           hex_diff(dimm_read(key), host_mem[key])));
          bad++;
        end
      end
    foreach (dimm_mem[key])
      if (key[34] && !host_mem.exists(key) && dimm_mem[key] !== init_line(key)) begin
        if (bad == 0)
          fail($sformatf("persistent line %h changed although the host never wrote it", key[33:0]));
        bad++;
      end
    note($sformatf("persistent DIMM: %0d written lines compared, %0d wrong", lines, bad));
  endtask

  task automatic flush(bit promote_after, bit sketch_on = 1'b1);
    logic [31:0] status;
    quiet = 1'b0;
    demand_fifo.delete();
    reg_write(REG_CTRL, {29'd0, 1'b1, sketch_on, promote_after});
    reg_read(REG_STATUS, status);
    if (status[STATUS_FLUSH_DONE] && status[STATUS_FLUSH_BUSY])
      fail($sformatf("STATUS %08h: FLUSH_DONE still high while the new flush runs", status));
    wait_status(32'h4, 32'h4, "FLUSH_DONE");
    reg_read(REG_STATUS, status);
    if (status[STATUS_FLUSH_BUSY] || (!promote_after && status[7:4] != 4'd0))
      fail($sformatf("STATUS %08h after FLUSH_DONE, expected no flush or slot active", status));
    reg_expect(REG_CTRL, {30'd0, sketch_on, promote_after}, "CTRL after a flush");
  endtask

  // sketch readback
  task automatic read_sketch(int row, logic [8:0] index, output logic [15:0] value);
    logic [31:0] data;
    reg_write(REG_SKETCH_SELECT, {21'd0, row[1:0], index});
    reg_read(REG_SKETCH_VALUE, data);
    value = data[15:0];
  endtask

  task automatic check_sketch_page(logic [33:0] page);
    logic [15:0] value;
    logic [8:0]  index;
    for (int r = 0; r < 4; r++) begin
      index = sketch_index(r, page);
      read_sketch(r, index, value);
      if (value !== sketch[r][index])
        fail($sformatf("sketch row %0d counter %0d (page %h) reads %0d, expected %0d",
                       r, index, page, value, sketch[r][index]));
    end
  endtask

  task automatic check_hot_list();
    logic [31:0] page_low;
    logic [31:0] state;
    logic [33:0] page;
    int          found;
    int          listed;
    bit          seen [HOT_ENTRIES];
    listed = 0;
    for (int e = 0; e < HOT_ENTRIES; e++)
      seen[e] = 1'b0;
    if (hot_tie)
      fail("hot-list check has two equal lowest estimates in its history, so its contents are not defined");
    for (int e = 0; e < 32; e++) begin
      reg_write(REG_HOT_SELECT, e);
      reg_read(REG_HOT_PAGE, page_low);
      reg_read(REG_HOT_STATE, state);
      if (e >= HOT_ENTRIES) begin
        if (state[31])
          fail($sformatf("HOT_SELECT %0d is beyond the list but reads as valid", e));
        continue;
      end
      if (!state[31])
        continue;
      listed++;
      page  = {state[17:16], page_low};
      found = -1;
      for (int m = 0; m < HOT_ENTRIES; m++)
        if (hot_valid[m] && hot_page[m] == page)
          found = m;
      if (found < 0) begin
        fail($sformatf("hot entry %0d holds page %h with estimate %0d, which the model does not list",
                       e, page, state[15:0]));
      end else begin
        if (seen[found])
          fail($sformatf("page %h listed twice", page));
        seen[found] = 1'b1;
        if (state[15:0] !== hot_est[found])
          fail($sformatf("hot entry for page %h has estimate %0d, expected %0d", page, state[15:0],
                         hot_est[found]));
      end
    end
    for (int m = 0; m < HOT_ENTRIES; m++)
      if (hot_valid[m] && !seen[m])
        fail($sformatf("hot list lacks page %h with estimate %0d", hot_page[m], hot_est[m]));
    note($sformatf("hot list: %0d entries compared", listed));
  endtask

  // resets
  // pulse the core reset now
  task automatic core_reset_pulse(int cycles = 64);
    core_rst_n = 1'b0;
    #((cycles * period_ps + 1) * 1ps);
    core_rst_n = 1'b1;
  endtask

  // pulse it between edges
  task automatic core_reset_at_random_phase(int cycles = 64);
    @(posedge core_clk);
    #(($urandom_range(period_ps - 2) + 1) * 1ps);
    core_reset_pulse(cycles);
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (!ready_seen) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("host_req_ready did not rise within %0d cycles of the core reset", limit));
        finish_run();
      end
    end
  endtask

  task automatic bring_up();
    note("reset");
    wait_cycles(8);
    @(posedge hclk);
    ahb_hresetn <= 1'b1;
    wait_cycles(72);
    #(($urandom_range(period_ps - 2) + 1) * 1ps);
    core_rst_n = 1'b1;
    wait_ready();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONFIG, HOT_ENTRIES, "CONFIG");
    note("block out of reset");
  endtask

  // check configuration registers
  task automatic check_config(string when);
    reg_expect(REG_CTRL, cfg_ctrl, {"CTRL ", when});
    reg_expect(REG_PMEM_REGION, {26'd0, cfg_region}, {"PMEM_REGION ", when});
    reg_expect(REG_PROMO_BASE, {15'd0, cfg_base}, {"PROMO_BASE ", when});
    reg_expect(REG_HOT_THRESHOLD, {16'd0, cfg_threshold}, {"HOT_THRESHOLD ", when});
    reg_expect(REG_AGING_PERIOD, cfg_aging, {"AGING_PERIOD ", when});
    reg_expect(REG_SKETCH_SELECT, cfg_sketch_select, {"SKETCH_SELECT ", when});
    reg_expect(REG_HOT_SELECT, {27'd0, cfg_hot_select}, {"HOT_SELECT ", when});
  endtask

  // end of run
  task automatic finish_run();
    note($sformatf("%0d requests accepted, %0d responses checked (%0d reads), %0d commands, lane lines %0d/%0d, %0d AHB transfers judged",
                   requests_accepted, responses_checked, reads_checked, cmd_reads + cmd_writes,
                   lane_lines[0], lane_lines[1], ahb_judged));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %0s", errors, first_error);
    end
    $finish;
  endtask

  // drain copies, then check the scheduler
  task automatic drain_run();
    wait_host_idle();
    set_ctrl(1'b0, cfg_ctrl[CTRL_SKETCH_EN]);
    wait_slots_idle();
    for (int w = 0; w < 4000 && reads_pending != 0; w++)
      @(posedge core_clk);
    if (reads_pending != 0)
      fail($sformatf("%0d reads accepted by the scheduler were never returned", reads_pending));
  endtask

  // Return the bench and the block to their state after power-up, with a
  // core reset, so that the next run of a list starts as if alone.
  task automatic restart_block();
    note("core reset before the next run of the list");
    host_withdraw    = 1'b0;
    hold_reads       = 1'b0;
    sketch_tracking  = 1'b0;
    quiet            = 1'b0;
    ready_window     = 1'b0;
    ready_count      = 1'b0;
    log_events       = 1'b0;
    watch_set        = -1;
    sched_ready_pct  = 100;
    read_latency_min = 8;
    read_latency_max = 8;
    dram_region      = 6'h01;
    dram_high        = 17'h1_0000;
    hold_seq         = 0;
    burst_rate       = 0;
    burst_max        = 0;
    core_reset_at_random_phase(64);
    wait_ready();
  endtask

  initial begin
    wait (options_done);
    #(watchdog_ns * run_list.size() * 1ns);
    fail($sformatf("watchdog: test %0s still running after %0t", test_name, $realtime));
    finish_run();
  end

  // shared test steps
  // page of its own set
  function automatic logic [33:0] spread_page(int index, int tag);
    return make_page(9'(index * 37 + 5), 19'(tag + index));
  endfunction

  // queue mixed traffic
  task automatic push_mixed(logic [33:0] pages [$], int count, int write_pct, int dram_pct, int idle_pct);
    logic [45:0] addr;
    for (int i = 0; i < count; i++) begin
      if (pages.size() == 0 || $urandom_range(99) < dram_pct)
        addr = dram_line(17'($urandom_range(2047)));
      else
        addr = page_line_addr(pages[$urandom_range(pages.size() - 1)], $urandom_range(63));
      if ($urandom_range(99) < write_pct)
        push_write(addr);
      else
        push_read(addr);
      if ($urandom_range(99) < idle_pct)
        push_idle($urandom_range(4, 1));
    end
  endtask

  // heat pages together
  task automatic heat_together(logic [33:0] pages [$], int count);
    for (int i = 0; i < count; i++)
      foreach (pages[p])
        push_read(page_line_addr(pages[p], i % 64));
  endtask

  task automatic promote_pages(logic [33:0] pages [$], int count_before);
    heat_together(pages, cfg_threshold + 1);
    wait_host_idle();
    wait_counter(REG_PROMOTIONS, count_before + pages.size(), "PROMOTIONS");
    wait_slots_idle();
  endtask

  task automatic read_back(logic [33:0] pages [$]);
    foreach (pages[p])
      push_page_reads(pages[p]);
    wait_host_idle();
  endtask

  task automatic expect_promoted(logic [33:0] page, output int way);
    probe_way(page, way);
    if (way < 0)
      fail($sformatf("page %h is not promoted", page));
    else
      check_frame(page, way);
  endtask

  task automatic expect_persistent(logic [33:0] page);
    int way;
    probe_way(page, way);
    if (way >= 0)
      fail($sformatf("page %h is still in way %0d", page, way));
  endtask

  // workload run

  // Offer one request a cycle to sequential lines, each a read or a write
  // and persistent or DRAM at random, and count acceptances over `cycles`
  // edges from the first.
  task automatic workload_mix(int cycles);
    logic [33:0]     line;
    logic [45:0]     addr;
    longint unsigned first;
    longint unsigned count;
    int unsigned     value;
    real             gbps;

    enter_quiet(1'b1);
    reg_write(REG_REQUESTS, 0);
    requests_accepted = 0;
    for (int i = 0; i < cycles + 256; i++) begin
      line = {dram_high, 17'(i)};
      addr = {$urandom_range(1) ? cfg_region : dram_region, line, 6'd0};
      if ($urandom_range(1))
        push_write(addr);
      else
        push_read(addr);
    end

    // count from the first acceptance
    first = accepted_total;
    while (accepted_total == first)
      @(negedge core_clk);
    first           = accepted_total - 1;
    ready_low_total = 0;
    offer_gaps      = 0;
    max_writes_open = outstanding_writes;
    ready_count     = 1'b1;
    offer_watch     = 1'b1;
    repeat (cycles - 1)
      @(negedge core_clk);
    ready_count = 1'b0;
    offer_watch = 1'b0;
    count       = accepted_total - first;
    host_queue.delete();

    gbps = 64.0 * count / (cycles * period_ps / 1000.0);
    note($sformatf("workload: %0d requests in %0d cycles, host_req_ready low %0d cycles, at most %0d writes awaiting completion",
                   count, cycles, ready_low_total, max_writes_open));
    $display("FIGURE host_gbps %0.2f", gbps);
    if (offer_gaps != 0)
      fail($sformatf("bench offered no request in %0d cycles of the throughput window", offer_gaps));
    if (gbps < 68.0)
      fail($sformatf("host throughput %0.2f GB/s with a random mix, below 68.0", gbps));
    wait_host_idle();
    read_counter(REG_REQUESTS, value);
    if (value != requests_accepted)
      fail($sformatf("REQUESTS reads %0d, %0d accepted", value, requests_accepted));
    leave_quiet(1'b0, 1'b1);
  endtask

  task automatic test_workload();
    logic [33:0]     hot  [$];
    logic [33:0]     cold [$];
    logic [33:0]     all  [$];
    logic [45:0]     addr;
    int              way;
    int unsigned     value;
    longint unsigned first;
    longint unsigned count;
    real             gbps;
    bit              role;
    bit              write;
    bit              sub;
    int              pick;

    // The default latency of 50 puts beat 1 of every read at the pin 52
    // cycles after its acceptance.
    note("workload: random mix of reads and writes at one request a cycle, promotion off");
    sched_ready_pct  = 100;
    read_latency_min = mix_latency;
    read_latency_max = mix_latency;
    workload_mix(mix_cycles);

    // Clear the sketch that the mix filled before the promotions below.
    note("workload: core reset after the mix");
    core_reset_at_random_phase(64);
    wait_ready();
    sched_ready_pct  = 100;
    read_latency_min = 12;
    read_latency_max = 12;

    note("workload: promote eight pages ahead of the window");
    reg_write(REG_HOT_THRESHOLD, 4);
    set_ctrl(1'b1, 1'b1);
    for (int i = 0; i < 8; i++)
      hot.push_back(spread_page(i, 100));
    for (int i = 0; i < 16; i++)
      cold.push_back(spread_page(i + 8, 200));
    promote_pages(hot, 0);

    // Dirty every promoted page now, so that no dirty mark falls in the window.
    foreach (hot[i])
      push_write(page_line_addr(hot[i], 1));
    wait_host_idle();

    enter_quiet(1'b1);
    foreach (hot[i])
      expect_promoted(hot[i], way);
    reg_write(REG_REQUESTS, 0);
    reg_write(REG_HITS, 0);
    requests_accepted = 0;
    hits_seen         = 0;

    note("workload: strict alternation of reads and writes, 4,096-cycle window at one request a cycle");
    for (int i = 0; i < 4096 + 512; i++) begin
      role  = (i / 512) % 2;
      write = i % 2;
      sub   = write ^ role;
      pick  = $urandom_range(9);
      if (pick < 4)
        addr = page_line_addr(hot[$urandom_range(7)], {5'($urandom_range(31)), sub});
      else if (pick < 7)
        addr = page_line_addr(cold[$urandom_range(15)], {5'($urandom_range(31)), sub});
      else
        addr = dram_line({16'($urandom_range(4095)), sub});
      if (write)
        push_write(addr);
      else
        push_read(addr);
    end

    // count acceptances over 4,096 edges
    while (requests_accepted < 200)
      @(negedge core_clk);
    first = accepted_total;
    repeat (4096)
      @(negedge core_clk);
    count = accepted_total - first;
    gbps  = 64.0 * count / (4096.0 * period_ps / 1000.0);
    note($sformatf("workload: strict alternation, %0d requests in 4,096 cycles, %0.2f GB/s", count, gbps));
    if (gbps < 68.0)
      fail($sformatf("host throughput %0.2f GB/s with strict alternation, below 68.0", gbps));
    wait_host_idle();

    read_counter(REG_REQUESTS, value);
    if (value != requests_accepted)
      fail($sformatf("REQUESTS reads %0d, %0d accepted", value, requests_accepted));
    read_counter(REG_HITS, value);
    if (value != hits_seen)
      fail($sformatf("HITS reads %0d, %0d requests went to a frame", value, hits_seen));

    note("workload: promotions after the window");
    leave_quiet(1'b1, 1'b1);
    all = hot;
    foreach (cold[i])
      all.push_back(cold[i]);
    push_mixed(all, 3000, 40, 20, 20);
    wait_host_idle();
    wait_counter(REG_PROMOTIONS, 24, "PROMOTIONS");
    wait_slots_idle();
    enter_quiet();
    foreach (all[i])
      expect_promoted(all[i], way);
    read_back(cold);
  endtask

  // random run

  task automatic test_random();
    logic [33:0] pages [$];
    logic [5:0]  region;
    int          way;
    int unsigned value;

    region      = 6'($urandom_range(63, 2));
    dram_region = region ^ 6'h11;
    reg_write(REG_PMEM_REGION, region);
    reg_write(REG_PROMO_BASE, $urandom_range(17'h1_FFFF));
    dram_high        = cfg_base ^ 17'h1_5555;
    sched_ready_pct  = $urandom_range(100, 60);
    read_latency_min = $urandom_range(10, 6);
    read_latency_max = $urandom_range(60, read_latency_min);
    reg_write(REG_HOT_THRESHOLD, $urandom_range(6, 3));
    host_withdraw = 1'b1;
    note($sformatf("random: region %h base %h threshold %0d ready %0d%% latency %0d-%0d",
                   cfg_region, cfg_base, cfg_threshold, sched_ready_pct, read_latency_min, read_latency_max));
    set_ctrl(1'b1, 1'b1);

    // crowd three sets
    for (int s = 0; s < 3; s++)
      for (int t = 0; t < 5; t++)
        pages.push_back(make_page(9'(60 + 130 * s), 19'(900 + 8 * s + t)));
    for (int i = 0; i < 5; i++)
      pages.push_back(spread_page(i + 40, 1000));

    for (int round = 0; round < 10; round++) begin
      note($sformatf("random: round %0d", round));
      push_mixed(pages, 2000, 40, 20, 20);
      wait_host_idle();
      if (round % 2 == 1) begin
        enter_quiet();
        foreach (pages[p]) begin
          probe_way(pages[p], way);
          if (way >= 0)
            check_frame(pages[p], way);
        end
        leave_quiet();
      end
      if (round == 3 || round == 7) begin
        note("random: flush with promotion kept on");
        push_mixed(pages, 300, 40, 20, 20);
        flush(1'b1);
        wait_host_idle();
      end
    end

    note("random: final flush");
    push_mixed(pages, 300, 40, 20, 20);
    flush(1'b0);
    wait_host_idle();
    check_persistent_dimm();
    enter_quiet();
    foreach (pages[p])
      expect_persistent(pages[p]);
    read_back(pages[0:4]);
    read_counter(REG_REQUESTS, value);
    if (value != requests_accepted)
      fail($sformatf("REQUESTS reads %0d, %0d accepted", value, requests_accepted));
  endtask

  // copy_window run

  // Pick a page with a counter at 0 that no other picked page reaches, so
  // that its estimate equals its own count.
  logic [33:0] exact_pages [$];
  int          exact_rows  [$];

  function automatic logic [33:0] exact_page(logic [8:0] set, int tag);
    logic [33:0] page;
    int          row;
    bit          clash;
    page = make_page(set, 19'(tag));
    for (int t = tag; t < tag + 4096; t++) begin
      page  = make_page(set, 19'(t));
      clash = 1'b0;
      foreach (exact_pages[i])
        if (exact_pages[i] == page ||
            sketch_index(exact_rows[i], page) == sketch_index(exact_rows[i], exact_pages[i]))
          clash = 1'b1;
      if (clash)
        continue;
      row = -1;
      for (int r = 0; r < 4; r++) begin
        clash = sketch[r][sketch_index(r, page)] != 16'd0;
        foreach (exact_pages[i])
          if (sketch_index(r, exact_pages[i]) == sketch_index(r, page))
            clash = 1'b1;
        if (row < 0 && !clash)
          row = r;
      end
      if (row >= 0) begin
        exact_pages.push_back(page);
        exact_rows.push_back(row);
        return page;
      end
    end
    fail($sformatf("no page of set %0d has a free sketch counter", set));
    return page;
  endfunction

  task automatic test_copy_window();
    logic [33:0] fill     [$];
    logic [33:0] hot      [$];
    logic [33:0] blockers [$];
    logic [33:0] all      [$];
    logic [33:0] page;
    int unsigned dir_before;
    int unsigned dir_after;
    int unsigned choices;
    int unsigned promotions;
    int unsigned value;
    logic [31:0] status;
    logic [8:0]  sets [4];
    logic [33:0] in_order [$];
    logic [3:0]  slots_expected;
    logic [33:0] late_pages [$];
    logic [31:0] page_low;
    logic [31:0] state;
    int          way;

    sched_ready_pct  = 100;
    read_latency_min = 10;
    read_latency_max = 30;
    host_withdraw    = 1'b1;
    sketch_tracking  = 1'b1;
    reg_write(REG_AGING_PERIOD, 0);
    reg_write(REG_HOT_THRESHOLD, 4);
    set_ctrl(1'b1, 1'b1);
    for (int k = 0; k < 4; k++)
      sets[k] = 9'(40 + 64 * k);

    // With every read held no copy can end, so each listed page keeps its
    // slot and the next page shows which slot is free.
    note("copy_window: slots taken lowest first, with every read held");
    hold_reads = 1'b1;
    slots_expected = 4'd0;
    for (int k = 0; k < 5; k++) begin
      page = make_page(9'(450 + k), 19'(260 + k));
      in_order.push_back(page);
      for (int i = 0; i < 4; i++)
        push_write(page_line_addr(page, 8 * i + k));
      wait_host_idle();
      if (k < 4)
        slots_expected[k] = 1'b1;
      status = '0;
      for (int poll = 0; poll < 16 && status[7:4] != slots_expected; poll++)
        reg_read(REG_STATUS, status);
      wait_cycles(64);
      reg_read(REG_STATUS, status);
      if (status[7:4] != slots_expected)
        fail($sformatf("SLOT_ACTIVE reads %b with %0d pages listed in turn, expected %b", status[7:4], k + 1,
                       slots_expected));
      else
        note($sformatf("copy_window: SLOT_ACTIVE %b with %0d pages listed", status[7:4], k + 1));
    end
    read_counter(REG_PROMOTIONS, value);
    if (value != 0)
      fail($sformatf("PROMOTIONS reads %0d while every copy read is held", value));
    hold_reads = 1'b0;
    wait_counter(REG_PROMOTIONS, 5, "PROMOTIONS");
    wait_slots_idle();

    // A page hammered while its slot takes it comes back as a late entry in
    // the lowest hot-list entry, and it must not keep a free slot from the
    // page listed behind it.
    note("copy_window: a page listed behind a late entry of a page in a slot, with every read held");
    hold_reads = 1'b1;
    late_pages = '{make_page(9'd440, 19'd290), make_page(9'd441, 19'd291)};
    for (int i = 0; i < 40; i++)
      push_read(page_line_addr(late_pages[0], i));
    while (host_queue.size() > 0 || offered)
      @(posedge core_clk);

    // Let the copy reads reach the limit of 32 a subchannel, so that no copy
    // command takes the link. Then keep a write offered every cycle, so that
    // each set read holds host_req_ready low for a cycle, and allow the one
    // choice of the page.
    wait_cycles(200);
    ready_low_total = 0;
    ready_count     = 1'b1;
    for (int i = 0; i < 4; i++)
      push_write(page_line_addr(late_pages[1], i));
    for (int i = 0; i < 100; i++)
      push_write(dram_line(17'(500 + i)));
    while (host_queue.size() > 0 || offered)
      @(posedge core_clk);
    ready_count = 1'b0;
    note($sformatf("copy_window: host_req_ready low %0d cycles while the second page was listed and chosen",
                   ready_low_total));
    if (ready_low_total > 1)
      fail($sformatf("host_req_ready low %0d cycles for the one choice of a page listed behind a page in a slot",
                     ready_low_total));
    reg_write(REG_HOT_SELECT, 0);
    reg_read(REG_HOT_PAGE, page_low);
    reg_read(REG_HOT_STATE, state);
    note($sformatf("copy_window: hot entry 0 %0s page %h", state[31] ? "lists" : "does not list",
                   {state[17:16], page_low}));
    status = '0;
    for (int poll = 0; poll < 16 && status[7:4] != 4'b0011; poll++)
      reg_read(REG_STATUS, status);
    if (status[7:4] != 4'b0011)
      fail($sformatf("SLOT_ACTIVE reads %b with a second page listed behind a page in slot 0, expected 0011",
                     status[7:4]));
    hold_reads = 1'b0;
    wait_host_idle();
    wait_counter(REG_PROMOTIONS, 7, "PROMOTIONS");
    wait_slots_idle();

    // the late entry is dropped at the next choice
    wait_cycles(64);
    for (int e = 0; e < HOT_ENTRIES; e++) begin
      reg_write(REG_HOT_SELECT, e);
      reg_read(REG_HOT_PAGE, page_low);
      reg_read(REG_HOT_STATE, state);
      if (state[31] && ({state[17:16], page_low} == late_pages[0] || {state[17:16], page_low} == late_pages[1]))
        fail($sformatf("hot entry %0d still lists promoted page %h", e, {state[17:16], page_low}));
    end
    read_counter(REG_PROMOTIONS, value);
    if (value != 7)
      fail($sformatf("PROMOTIONS reads %0d after seven pages were listed once each", value));
    reg_write(REG_HOT_SELECT, 0);

    enter_quiet(1'b1);
    foreach (in_order[i])
      expect_promoted(in_order[i], way);
    foreach (late_pages[i])
      expect_promoted(late_pages[i], way);
    read_back(in_order);
    read_back(late_pages);

    // The flush walk gives each dirty page to the lowest free slot as well.
    note("copy_window: a flush walk over three dirty pages and four clean ones, with every read held");
    for (int k = 0; k < 3; k++)
      push_write(page_line_addr(in_order[k], 40 + k));
    wait_host_idle();
    quiet = 1'b0;
    demand_fifo.delete();
    hold_reads = 1'b1;
    reg_write(REG_CTRL, 32'h6);
    status = '0;
    for (int poll = 0; poll < 120 && status[7:4] != 4'b0111; poll++)
      reg_read(REG_STATUS, status);
    wait_cycles(64);
    reg_read(REG_STATUS, status);
    if (status[7:4] != 4'b0111 || !status[STATUS_FLUSH_BUSY] || status[STATUS_FLUSH_DONE])
      fail($sformatf("STATUS %08h during a flush with three dirty pages held, expected SLOT_ACTIVE 0111 and FLUSH_BUSY",
                     status));
    else
      note($sformatf("copy_window: SLOT_ACTIVE %b while the flush waits for three demotions", status[7:4]));
    hold_reads = 1'b0;
    wait_status(32'h4, 32'h4, "FLUSH_DONE");
    check_persistent_dimm();
    set_ctrl(1'b1, 1'b1);
    foreach (in_order[i])
      all.push_back(in_order[i]);
    foreach (late_pages[i])
      all.push_back(late_pages[i]);

    note("copy_window: four full sets of clean pages");
    promotions = 7;
    for (int w = 0; w < 4; w++) begin
      fill.delete();
      for (int k = 0; k < 4; k++)
        fill.push_back(make_page(sets[k], 19'(300 + 4 * k + w)));
      promote_pages(fill, promotions);
      promotions += 4;
      foreach (fill[i])
        all.push_back(fill[i]);
    end

    // dirty two sets
    for (int k = 0; k < 2; k++)
      for (int w = 0; w < 4; w++)
        push_write(page_line_addr(make_page(sets[k], 19'(300 + 4 * k + w)), 3));
    wait_host_idle();

    for (int round = 0; round < 3; round++) begin
      note($sformatf("copy_window: round %0d, four hot pages queued behind four busy slots, demand traffic at half load",
                     round));
      set_ctrl(1'b1, 1'b1);
      exact_pages.delete();
      exact_rows.delete();
      blockers.delete();
      hot.delete();
      for (int k = 0; k < 4; k++)
        blockers.push_back(exact_page(9'(300 + 8 * round + 2 * k), 800 + 64 * round + 16 * k));
      for (int k = 0; k < 4; k++)
        hot.push_back(exact_page(sets[k], 400 + 64 * round + 16 * k));
      read_counter(REG_DIR_WRITES, dir_before);
      read_counter(REG_PROMOTIONS, value);
      status = '0;
      if (value != promotions)
        fail($sformatf("PROMOTIONS reads %0d before round %0d, expected %0d", value, round, promotions));
      ready_low_other   = 0;
      ready_low_queue   = 0;
      ready_low_full    = 0;
      ready_low_run     = 0;
      ready_low_longest = 0;
      ready_window      = 1'b1;

      // Stop the sketch once every page is listed, so that no late entry
      // adds a choice that the bench cannot see.
      heat_together(blockers, 4);
      heat_together(hot, 4);
      while (host_queue.size() > 0 || offered)
        @(posedge core_clk);
      set_ctrl(1'b1, 1'b0);

      // eight listed pages keep all four slots busy
      for (int poll = 0; poll < 4 && status[7:4] != 4'hF; poll++)
        reg_read(REG_STATUS, status);
      if (status[7:4] != 4'hF)
        fail($sformatf("round %0d: STATUS %08h with eight pages listed, expected every SLOT_ACTIVE bit set",
                       round, status));

      // traffic to the hot pages while the slots take them
      for (int i = 0; i < 1600; i++) begin
        page = hot[$urandom_range(3)];
        if ($urandom_range(1))
          push_write(page_line_addr(page, $urandom_range(63)));
        else
          push_read(page_line_addr(page, $urandom_range(63)));
        push_idle(1);
      end
      wait_host_idle();
      wait_counter(REG_PROMOTIONS, promotions + 8, "PROMOTIONS");
      wait_slots_idle();
      ready_window = 1'b0;
      read_counter(REG_DIR_WRITES, dir_after);
      read_counter(REG_PROMOTIONS, value);
      choices    = value - promotions;
      promotions = value;
      if (choices != 8)
        fail($sformatf("round %0d: %0d promotions for eight listed pages", round, choices));
      note($sformatf("copy_window: host_req_ready low %0d cycles (%0d with the completion queue full, %0d behind a full pipeline), %0d directory writes, %0d slot choices, longest run %0d",
                     ready_low_other + ready_low_queue + ready_low_full, ready_low_queue, ready_low_full,
                     dir_after - dir_before, choices, ready_low_longest));
      if (ready_low_other > 2 * (dir_after - dir_before) + choices)
        fail($sformatf("host_req_ready low %0d cycles during copies, %0d directory writes and %0d slot choices account for %0d",
                       ready_low_other, dir_after - dir_before, choices, 2 * (dir_after - dir_before) + choices));
      if (ready_low_longest > 8)
        fail($sformatf("host_req_ready low for %0d cycles in a row during copies", ready_low_longest));
      foreach (blockers[i])
        all.push_back(blockers[i]);
      foreach (hot[i])
        all.push_back(hot[i]);
    end
    sketch_tracking = 1'b0;

    note("copy_window: flush and read back every page");
    flush(1'b0);
    wait_host_idle();
    check_persistent_dimm();
    enter_quiet();
    read_back(all);
  endtask

  // same_set run

  task automatic test_same_set();
    logic [33:0] a [$];
    logic [33:0] b [$];
    logic [33:0] c [$];
    logic [33:0] group [$];
    logic [33:0] all [$];
    logic [33:0] late [$];
    logic [33:0] zero;
    logic [8:0]  set;
    int          way_a [4];
    int          way_b [2];
    int          way;
    int          evicted;
    int unsigned copies_before;
    int unsigned value;
    logic [31:0] state;
    logic [31:0] page_low;

    sched_ready_pct  = 80;
    read_latency_min = 8;
    read_latency_max = 40;
    reg_write(REG_HOT_THRESHOLD, 4);
    set_ctrl(1'b1, 1'b1);
    set = 9'($urandom_range(511));
    for (int k = 0; k < 4; k++)
      a.push_back(make_page(set, 19'(500 + k)));
    for (int k = 0; k < 2; k++) begin
      b.push_back(make_page(set, 19'(510 + k)));
      c.push_back(make_page(set, 19'(520 + k)));
    end

    note($sformatf("same_set: four hot pages of set %0d at once", set));
    promote_pages(a, 0);
    enter_quiet();
    for (int k = 0; k < 4; k++) begin
      expect_promoted(a[k], way_a[k]);
      for (int j = 0; j < k; j++)
        if (way_a[j] == way_a[k] && way_a[k] >= 0)
          fail($sformatf("pages %h and %h share way %0d of set %0d", a[j], a[k], way_a[k], set));
    end
    read_back(a);

    note("same_set: two more pages take the two clean ways");
    push_write(page_line_addr(a[0], 7));
    push_write(page_line_addr(a[1], 8));
    leave_quiet();
    promote_pages(b, 4);
    enter_quiet();
    for (int k = 0; k < 2; k++) begin
      expect_promoted(b[k], way_b[k]);
      if (way_b[k] != way_a[2] && way_b[k] != way_a[3])
        fail($sformatf("page %h took way %0d, the clean ways were %0d and %0d", b[k], way_b[k],
                       way_a[2], way_a[3]));
    end
    if (way_b[0] == way_b[1])
      fail($sformatf("pages %h and %h share way %0d", b[0], b[1], way_b[0]));
    for (int k = 0; k < 2; k++) begin
      probe_way(a[k], way);
      if (way != way_a[k])
        fail($sformatf("dirty page %h moved from way %0d to %0d", a[k], way_a[k], way));
      expect_persistent(a[k + 2]);
    end
    read_counter(REG_DEMOTIONS, value);
    if (value != 0)
      fail($sformatf("DEMOTIONS reads %0d after clean victims only", value));
    read_back(a);
    read_back(b);

    note("same_set: two dirty victims at once, with traffic in the copy windows");
    push_write(page_line_addr(b[0], 9));
    push_write(page_line_addr(b[1], 10));
    leave_quiet();
    heat_together(c, 5);
    for (int i = 0; i < 400; i++) begin
      if ($urandom_range(1))
        push_write(page_line_addr(c[$urandom_range(1)], $urandom_range(63)));
      else
        push_read(page_line_addr(c[$urandom_range(1)], $urandom_range(63)));
    end
    wait_host_idle();
    wait_counter(REG_PROMOTIONS, 8, "PROMOTIONS");
    wait_slots_idle();
    enter_quiet();
    expect_promoted(c[0], way_b[0]);
    expect_promoted(c[1], way_b[1]);
    if (way_b[0] == way_b[1])
      fail($sformatf("pages %h and %h share way %0d", c[0], c[1], way_b[0]));
    evicted = 0;
    group = '{a[0], a[1], b[0], b[1]};
    foreach (group[g]) begin
      probe_way(group[g], way);
      if (way < 0)
        evicted++;
      else
        check_frame(group[g], way);
    end
    if (evicted != 2)
      fail($sformatf("%0d of the four dirty pages were evicted for two new pages", evicted));
    read_counter(REG_DEMOTIONS, value);
    if (value != 2)
      fail($sformatf("DEMOTIONS reads %0d, expected 2", value));
    all = a;
    foreach (b[i])
      all.push_back(b[i]);
    foreach (c[i])
      all.push_back(c[i]);
    read_back(all);

    note("same_set: a page hammered while its slot takes it, and a second hot page beside it");
    late.push_back(make_page(9'(set ^ 9'h155), 19'(530)));
    late.push_back(make_page(9'(set ^ 9'h0AA), 19'(531)));
    read_counter(REG_COPY_LINES, copies_before);
    leave_quiet();
    watch_set       = late[0][8:0];
    watch_count     = 0;
    watch_full_edge = -1;
    copy_watch_page = late[1];
    copy_seen_edge  = -1;
    heat(late[0], 48);
    heat(late[1], 4);
    wait_host_idle();
    wait_counter(REG_PROMOTIONS, 10, "PROMOTIONS");
    wait_slots_idle();
    watch_set = -1;

    note($sformatf("same_set: second page first copied at edge %0d, first page's last copy write at edge %0d",
                   copy_seen_edge, watch_full_edge));

    // A late entry of the first page must not keep the free slots from the second.
    if (copy_seen_edge < 0 || watch_full_edge < 0 || copy_seen_edge > watch_full_edge)
      fail($sformatf("second hot page first copied at edge %0d, after the first page's last copy write at edge %0d",
                     copy_seen_edge, watch_full_edge));
    wait_cycles(500);
    wait_slots_idle();
    read_counter(REG_PROMOTIONS, value);
    if (value != 10)
      fail($sformatf("PROMOTIONS reads %0d, expected 10: a page was promoted twice", value));
    read_counter(REG_COPY_LINES, value);
    if (value - copies_before != 128)
      fail($sformatf("%0d copy writes for two promotions", value - copies_before));
    for (int e = 0; e < HOT_ENTRIES; e++) begin
      reg_write(REG_HOT_SELECT, e);
      reg_read(REG_HOT_PAGE, page_low);
      reg_read(REG_HOT_STATE, state);
      if (state[31] && ({state[17:16], page_low} == late[0] || {state[17:16], page_low} == late[1]))
        fail($sformatf("hot entry %0d still lists promoted page %h", e, {state[17:16], page_low}));
    end
    enter_quiet();
    expect_promoted(late[0], way);
    expect_promoted(late[1], way);
    read_back(late);

    note("same_set: flush");
    flush(1'b0);
    check_persistent_dimm();
    read_back(all);

    // With region 0 the page of tag 0 looks like the never-written entry of an
    // invalid way, so a slot that fills such a way must still leave it alone.
    note("same_set: a promoted page of tag 0 while the last slot fills an invalid way of its set");
    reg_write(REG_PMEM_REGION, 0);
    set_ctrl(1'b1, 1'b1);
    zero = make_page(9'(set ^ 9'h0F0), 19'd0);
    read_counter(REG_PROMOTIONS, value);
    promote_pages('{zero}, value);
    for (int line = 0; line < 64; line += 4)
      push_write(page_line_addr(zero, line));
    wait_host_idle();
    group.delete();
    for (int k = 0; k < 3; k++)
      group.push_back(make_page(9'(set ^ (9'h0F1 + 9'(k))), 19'(540 + k)));
    read_counter(REG_PROMOTIONS, value);
    heat_together(group, 5);
    heat(make_page(9'(set ^ 9'h0F0), 19'd1), 4);
    for (int i = 0; i < 300; i++) begin
      if ($urandom_range(1))
        push_write(page_line_addr(zero, $urandom_range(63)));
      else
        push_read(page_line_addr(zero, $urandom_range(63)));
      push_idle(1);
    end
    wait_host_idle();
    wait_counter(REG_PROMOTIONS, value + 4, "PROMOTIONS");
    wait_slots_idle();
    group.push_back(zero);
    group.push_back(make_page(9'(set ^ 9'h0F0), 19'd1));
    read_back(group);
    flush(1'b0);
    check_persistent_dimm();
    read_back(group);
  endtask

  // dir_row run

  task automatic test_dir_row();
    logic [33:0] low  [$];
    logic [33:0] high [$];
    logic [33:0] all  [$];
    logic [33:0] hot  [$];
    logic [33:0] by_way [2][4];
    logic [8:0]  set;
    int          way;
    int unsigned promotions;
    int          waited;
    int unsigned dir_before;
    int unsigned dir_after;
    int unsigned marks;
    int          side;
    bit          marked [2][4];
    int          burst_way  [5] = '{0, 0, 1, 2, 3};
    string       burst_text [5] = '{"0000", "1111", "010101", "001101", "011001"};

    sched_ready_pct  = 100;
    read_latency_min = 8;
    read_latency_max = 24;
    reg_write(REG_HOT_THRESHOLD, 4);
    set_ctrl(1'b1, 1'b1);
    promotions = 0;

    for (int pair = 0; pair < 2; pair++) begin
      set = 9'(2 * $urandom_range(60) + 128 * pair);
      note($sformatf("dir_row: first writes to sets %0d and %0d of each way, back to back", set, set + 1));
      low.delete();
      high.delete();
      for (int w = 0; w < 4; w++) begin
        low.push_back(make_page(set, 19'(600 + 16 * pair + w)));
        high.push_back(make_page(set + 1, 19'(608 + 16 * pair + w)));
      end
      promote_pages(low, promotions);
      promotions += 4;
      promote_pages(high, promotions);
      promotions += 4;
      enter_quiet();
      for (int w = 0; w < 4; w++) begin
        by_way[0][w] = low[w];
        by_way[1][w] = high[w];
      end
      for (int w = 0; w < 4; w++) begin
        expect_promoted(low[w], way);
        if (way >= 0)
          by_way[0][way] = low[w];
        expect_promoted(high[w], way);
        if (way >= 0)
          by_way[1][way] = high[w];
      end

      // Every clean page takes exactly one dirty mark, however closely its
      // later writes follow the first.
      marked = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
      foreach (burst_text[b]) begin
        way = burst_way[b];
        read_counter(REG_DIR_WRITES, dir_before);
        marks = 0;
        for (int i = 0; i < burst_text[b].len(); i++) begin
          side = burst_text[b][i] == "0" ? pair : 1 - pair;
          if (!marked[side][way])
            marks++;
          marked[side][way] = 1'b1;
          push_write(page_line_addr(by_way[side][way], 8 * i + way));
        end
        wait_host_idle();
        read_counter(REG_DIR_WRITES, dir_after);
        if (dir_after - dir_before != marks)
          fail($sformatf("DIR_WRITES rose by %0d for back-to-back writes %0s to pages %h and %h of way %0d, expected %0d",
                         dir_after - dir_before, burst_text[b], by_way[pair][way], by_way[1 - pair][way], way,
                         marks));
        else
          note($sformatf("dir_row: writes %0s to way %0d made %0d directory writes", burst_text[b], way, marks));
      end
      leave_quiet();
      foreach (low[i])
        all.push_back(low[i]);
      foreach (high[i])
        all.push_back(high[i]);
    end

    for (int m = 0; m < 6; m++) begin
      set = 9'(2 * (140 + 3 * m));
      note($sformatf("dir_row: dirty marks on set %0d while set %0d is filled, %0d cycles after its last copy write",
                     set + 1, set, 2 * m));
      high.delete();
      for (int w = 0; w < 4; w++)
        high.push_back(make_page(set + 1, 19'(700 + 8 * m + w)));
      promote_pages(high, promotions);
      promotions += 4;
      hot.delete();
      hot.push_back(make_page(set, 19'(760 + m)));
      watch_set   = set;
      watch_count = 0;
      heat(hot[0], 5);
      waited = 0;
      while (watch_count < 64 && waited < 20_000) begin
        @(posedge core_clk);
        waited++;
      end
      if (watch_count < 64)
        fail($sformatf("only %0d copy writes into set %0d", watch_count, set));
      wait_cycles(2 * m);
      foreach (high[i])
        push_write(page_line_addr(high[i], 10 + i));
      wait_host_idle();
      watch_set = -1;
      wait_counter(REG_PROMOTIONS, promotions + 1, "PROMOTIONS");
      promotions += 1;
      wait_slots_idle();
      foreach (high[i])
        all.push_back(high[i]);
      all.push_back(hot[0]);
    end

    enter_quiet();
    foreach (all[i])
      expect_promoted(all[i], way);
    leave_quiet();

    note("dir_row: flush, then every line from its persistent page");
    flush(1'b0);
    check_persistent_dimm();
    enter_quiet();
    read_back(all);
  endtask

  // victim_race run

  task automatic test_victim_race();
    logic [33:0] victims [$];
    logic [33:0] others  [$];
    logic [33:0] late    [$];
    logic [33:0] all     [$];
    logic [33:0] blockers [$];
    logic [33:0] hot;
    logic [8:0]  set;
    int unsigned promotions;
    int unsigned dir_before;
    int unsigned dir_after;
    int          waited;
    int          d;
    logic [33:0] page;
    logic [33:0] row_mate  [12];
    logic [33:0] row_other [12];
    int          way;
    int          clean_way;

    sched_ready_pct  = 90;
    read_latency_min = 8;
    read_latency_max = 30;
    reg_write(REG_HOT_THRESHOLD, 4);
    set_ctrl(1'b1, 1'b1);
    promotions = 0;

    // Fill the twelve sets in batches that each span four sets, so that the
    // slots hold different sets when a single slot later takes a hot page.
    note("victim_race: twelve sets of clean pages");
    for (int b = 0; b < 12; b++) begin
      victims.delete();
      for (int i = 0; i < 4; i++)
        victims.push_back(make_page(9'(100 + 8 * ((b + i) % 12)), 19'(1100 + 8 * ((b + i) % 12) + i)));
      promote_pages(victims, promotions);
      promotions += 4;
    end

    // Fill set 2k+1 beside each of them, and find the page that shares the
    // clean page's directory row and one that does not.
    note("victim_race: the sets beside them, for marks ahead of the clean page's");
    for (int b = 0; b < 12; b++) begin
      others.delete();
      for (int i = 0; i < 4; i++)
        others.push_back(make_page(9'(101 + 8 * ((b + i) % 12)), 19'(1160 + 8 * ((b + i) % 12) + i)));
      promote_pages(others, promotions);
      promotions += 4;
    end
    enter_quiet();
    for (int n = 0; n < 12; n++) begin
      probe_way(make_page(9'(100 + 8 * n), 19'(1100 + 8 * n)), clean_way);
      row_mate[n]  = make_page(9'(101 + 8 * n), 19'(1160 + 8 * n));
      row_other[n] = make_page(9'(101 + 8 * n), 19'(1161 + 8 * n));
      for (int i = 0; i < 4; i++) begin
        page = make_page(9'(101 + 8 * n), 19'(1160 + 8 * n + i));
        probe_way(page, way);
        if (way < 0 || clean_way < 0)
          fail($sformatf("page %h or the clean page of set %0d is not promoted", page, 100 + 8 * n));
        else if (way == clean_way)
          row_mate[n] = page;
        else
          row_other[n] = page;
        all.push_back(page);
      end
    end
    leave_quiet();

    // Dirty three pages of the set first, so that the slot must choose the
    // fourth, and keep three slots busy with pages of fresh sets, so that the
    // last slot takes the hot page. The offsets put the clean page's first
    // write on both sides of that choice.
    for (int n = 0; n < 12; n++) begin
      d   = 20 + n;
      set = 9'(100 + 8 * n);
      blockers.delete();
      for (int k = 0; k < 3; k++)
        blockers.push_back(make_page(9'(400 + 8 * n + k), 19'(1250 + 4 * n + k)));
      note($sformatf("victim_race: first write to the one clean page of set %0d, %0d cycles after the hot page's last access",
                     set, d));
      victims.delete();
      for (int w = 0; w < 4; w++)
        victims.push_back(make_page(set, 19'(1100 + 8 * n + w)));
      for (int w = 1; w < 4; w++)
        push_write(page_line_addr(victims[w], 20 + w));
      hot = make_page(set, 19'(1190 + n));
      heat(hot, 3);
      wait_host_idle();
      read_counter(REG_DIR_WRITES, dir_before);
      heat_together(blockers, 5);
      push_read(page_line_addr(hot, 3));
      push_idle(d);
      push_write(page_line_addr(row_other[n], 20));
      push_write(page_line_addr(row_mate[n], 20));
      push_write(page_line_addr(victims[0], 20));
      foreach (victims[i])
        push_read(page_line_addr(victims[i], 20 + i));
      for (int i = 0; i < 16; i++)
        push_read(page_line_addr(hot, i));
      wait_host_idle();
      wait_counter(REG_PROMOTIONS, promotions + 4, "PROMOTIONS");
      promotions += 4;
      wait_slots_idle();
      read_counter(REG_DIR_WRITES, dir_after);
      if (dir_after - dir_before > 8)
        fail($sformatf("%0d directory writes for three first writes, one invalidate and four fills",
                       dir_after - dir_before));
      foreach (victims[i])
        all.push_back(victims[i]);
      foreach (blockers[i])
        all.push_back(blockers[i]);
      all.push_back(hot);
    end

    // Copy writes come about seven cycles apart here, so counting from the
    // 63rd puts the writes from just before the last one to just after the fill.
    for (int d = 0; d < 8; d++) begin
      set = 9'(300 + 8 * d);
      note($sformatf("victim_race: writes to the page filled in set %0d, %0d cycles after its 63rd copy write",
                     set, d + 2));
      others.delete();
      for (int w = 0; w < 3; w++)
        others.push_back(make_page(set, 19'(1300 + 8 * d + w)));
      promote_pages(others, promotions);
      promotions += 3;
      foreach (others[i])
        push_write(page_line_addr(others[i], 30 + i));
      wait_host_idle();
      read_counter(REG_DIR_WRITES, dir_before);
      hot = make_page(set, 19'(1390 + d));
      watch_set   = set;
      watch_count = 0;
      heat(hot, 5);
      waited = 0;
      while (watch_count < 63 && waited < 20_000) begin
        @(posedge core_clk);
        waited++;
      end
      if (watch_count < 63)
        fail($sformatf("only %0d copy writes into set %0d", watch_count, set));
      wait_cycles(d + 2);
      for (int i = 0; i < 6; i++)
        push_write(page_line_addr(hot, 40 + i));
      wait_host_idle();
      watch_set = -1;
      wait_counter(REG_PROMOTIONS, promotions + 1, "PROMOTIONS");
      promotions += 1;
      wait_slots_idle();

      // one fill, and at most a mark from the slot and one from a lookup
      read_counter(REG_DIR_WRITES, dir_after);
      if (dir_after - dir_before < 1 || dir_after - dir_before > 3)
        fail($sformatf("%0d directory writes for a fill and the first writes to its page",
                       dir_after - dir_before));
      foreach (others[i])
        all.push_back(others[i]);
      all.push_back(hot);
      late.push_back(hot);
    end

    note("victim_race: evict the written pages through new promotions");
    for (int round = 0; round < 2; round++) begin
      others.delete();
      for (int d = 0; d < 8; d++)
        others.push_back(make_page(9'(300 + 8 * d), 19'(1500 + 8 * round + d)));
      promote_pages(others, promotions);
      promotions += 8;
      foreach (others[i])
        push_write(page_line_addr(others[i], 50));
      wait_host_idle();
      foreach (others[i])
        all.push_back(others[i]);
    end
    enter_quiet();
    read_back(late);
    leave_quiet();

    note("victim_race: flush and read back");
    flush(1'b0);
    check_persistent_dimm();
    enter_quiet();
    read_back(all);
  endtask

  // lanes run

  task automatic test_lanes();
    logic [33:0] batch [$];
    logic [33:0] done  [$];
    int          way;

    sched_ready_pct  = 100;
    read_latency_min = 8;
    read_latency_max = 10;
    reg_write(REG_HOT_THRESHOLD, 4);
    set_ctrl(1'b1, 1'b1);

    for (int n = 0; n < 10; n++) begin
      note($sformatf("lanes: batch %0d, four promotions beside demand reads", n));
      batch.delete();
      for (int i = 0; i < 4; i++)
        batch.push_back(spread_page(4 * n + i, 800));
      heat_together(batch, 5);
      if (done.size() > 0)
        for (int i = 0; i < 256; i++)
          push_read(page_line_addr(done[$urandom_range(done.size() - 1)], i % 64));
      wait_host_idle();
      wait_counter(REG_PROMOTIONS, 4 * (n + 1), "PROMOTIONS");
      wait_slots_idle();
      enter_quiet();
      foreach (batch[i])
        expect_promoted(batch[i], way);
      read_back(batch);
      leave_quiet();
      foreach (batch[i])
        done.push_back(batch[i]);
    end
    note($sformatf("lanes: %0d and %0d lines returned on lanes 0 and 1, %0d times both in one core cycle",
                   lane_lines[0], lane_lines[1], lines_together));
  endtask

  // flush run

  task automatic test_flush();
    logic [33:0] first  [$];
    logic [33:0] second [$];
    logic [33:0] all    [$];
    logic [31:0] status;
    int unsigned value;
    int unsigned dir_before;
    int unsigned walk_low;
    int          way;

    sched_ready_pct  = 90;
    read_latency_min = 8;
    read_latency_max = 30;
    reg_write(REG_HOT_THRESHOLD, 4);
    set_ctrl(1'b1, 1'b1);

    note("flush: six promoted pages, three of them dirty");
    for (int i = 0; i < 6; i++)
      first.push_back(spread_page(i, 1600));
    promote_pages(first, 0);
    for (int i = 0; i < 3; i++)
      push_write(page_line_addr(first[i], 5));
    wait_host_idle();

    note("flush: start while four pages are being copied and written");
    for (int i = 0; i < 4; i++)
      second.push_back(spread_page(i + 10, 1700));
    heat_together(second, 5);
    all = first;
    foreach (second[i])
      all.push_back(second[i]);
    push_mixed(all, 1200, 50, 0, 30);
    do
      reg_read(REG_STATUS, status);
    while (status[7:4] == 4'd0 && host_queue.size() > 0);
    if (status[7:4] == 4'd0)
      fail("no copy was running when the flush should start");
    note($sformatf("flush: STATUS %08h when the flush starts", status));
    flush(1'b0);
    wait_host_idle();
    check_persistent_dimm();
    enter_quiet();
    foreach (all[i])
      expect_persistent(all[i]);
    read_back(all);

    note("flush: promotion resumes after a flush");
    leave_quiet(1'b0, 1'b1);
    read_counter(REG_PROMOTIONS, value);
    heat(spread_page(20, 1800), 5);
    wait_host_idle();
    flush(1'b1);
    wait_counter(REG_PROMOTIONS, value + 1, "PROMOTIONS");
    wait_slots_idle();
    enter_quiet();
    expect_promoted(spread_page(20, 1800), way);
    read_back(all);

    note("flush: host_req_ready during a flush walk, with a read offered every cycle");
    leave_quiet(1'b0, 1'b0);
    flush(1'b0, 1'b0);
    sched_ready_pct  = 100;
    read_latency_min = 8;
    read_latency_max = 8;
    wait_cycles(4);
    read_counter(REG_DIR_WRITES, dir_before);
    for (int i = 0; i < 6000; i++)
      push_read(dram_line(17'(i)));
    while (requests_accepted == 0 || !offered)
      @(posedge core_clk);
    ready_low_total = 0;
    ready_count     = 1'b1;
    flush(1'b0, 1'b0);
    ready_count = 1'b0;
    walk_low    = ready_low_total;
    if (host_queue.size() == 0)
      fail("the reads ran out before the flush walk ended");
    host_queue.delete();
    wait_host_idle();
    read_counter(REG_DIR_WRITES, value);
    note($sformatf("flush: host_req_ready low %0d cycles during the walk, %0d directory writes", walk_low,
                   value - dir_before));
    if (walk_low > 512 + 2 * (value - dir_before))
      fail($sformatf("host_req_ready low %0d cycles during a flush of an empty directory, the walk reads 512 sets",
                     walk_low));
  endtask

  // core_reset run

  realtime fall_time;
  realtime rise_time;

  task automatic timed_core_reset(int hclk_delay);
    repeat (hclk_delay)
      @(posedge hclk);
    #(($urandom_range(hclk_ps - 2) + 1) * 1ps);
    fall_time = $realtime;
    core_reset_pulse(64);
    rise_time = $realtime;
  endtask

  // transfer k hclk cycles from now
  task automatic transfer_near_reset(int k, bit write, logic [11:0] offset, logic [31:0] wdata,
                                     output int status, output logic [31:0] rdata);
    repeat (k)
      @(posedge hclk);
    ahb.request(write, offset, wdata, 3'd2, 1'b1, 2'b10, rdata, status);
    if (ahb.result_start < fall_time && ahb.result_stop > rise_time && rise_time > fall_time)
      fail("AHB transfer started before core_rst_n fell and still waiting when it rose");
  endtask

  // AHB reset, then a first-cycle transfer
  task automatic ahb_reset_then(int cycles, bit write, logic [11:0] offset, logic [31:0] wdata,
                                output logic [31:0] rdata, output int status);
    @(posedge hclk);
    ahb_hresetn <= 1'b0;
    fork
      begin
        repeat (cycles)
          @(posedge hclk);
        ahb_hresetn <= 1'b1;
      end
      begin
        repeat (cycles - 1)
          @(posedge hclk);
        ahb.request(write, offset, wdata, 3'd2, 1'b1, 2'b10, rdata, status);
      end
    join
  endtask

  task automatic test_core_reset();
    logic [33:0] pages [$];
    logic [31:0] status;
    logic [31:0] rdata;
    logic [31:0] value;
    int          result;
    bit          clear_seen;

    sched_ready_pct  = 80;
    read_latency_min = 6;
    read_latency_max = 40;
    for (int i = 0; i < 10; i++)
      pages.push_back(spread_page(i, 2000));

    for (int n = 0; n < 3; n++) begin
      note($sformatf("core_reset: reset %0d in mid-traffic with copies running", n));
      reg_write(REG_HOT_THRESHOLD, 4);
      reg_write(REG_AGING_PERIOD, 32'h0001_2345);
      reg_write(REG_SKETCH_SELECT, 32'h0000_0123);
      set_ctrl(1'b1, 1'b1);
      push_mixed(pages, 400, 40, 20, 10);
      heat_together(pages[0:3], 5);
      push_mixed(pages, 2000, 40, 20, 10);
      do
        reg_read(REG_STATUS, status);
      while (status[7:4] == 4'd0 && host_queue.size() > 0);
      if (status[7:4] == 4'd0)
        fail("no copy was running when the core reset should start");
      host_queue.delete();
      fork
        core_reset_at_random_phase(64);
        begin
          wait (core_rst_n == 1'b0);
          push_read(page_line_addr(pages[n], 0));
          push_write(page_line_addr(pages[n + 1], 1));
        end
      join
      sketch_tracking = 1'b1;

      // watch the clear sweep
      clear_seen = 1'b0;
      while (!ready_seen) begin
        ahb.transfer(1'b0, REG_STATUS, 32'd0, 3'd2, rdata, result);
        if (result == AHB_OKAY && !ready_seen && rdata[STATUS_CLEAR_BUSY])
          clear_seen = 1'b1;
        if (result == AHB_OKAY && ready_seen && !rdata[STATUS_CLEAR_BUSY])
          break;
      end
      if (!clear_seen)
        fail("STATUS.CLEAR_BUSY never read high during the clear sweep");
      wait_ready();
      wait_host_idle();
      check_config("after the core reset");
      reg_expect(REG_STATUS, 32'd0, "STATUS after the core reset");
      read_counter(REG_REQUESTS, value);
      if (value != requests_accepted)
        fail($sformatf("REQUESTS reads %0d after the core reset, %0d accepted since", value, requests_accepted));
      reg_expect(REG_PROMOTIONS, 32'd0, "PROMOTIONS after the core reset");
      check_hot_list();
      check_sketch_page(pages[0]);
      check_sketch_page(pages[n]);
      enter_quiet(1'b1);
      foreach (pages[i])
        expect_persistent(pages[i]);
      read_back(pages[0:3]);
      leave_quiet(1'b0, 1'b1);
      for (int i = 0; i < 4; i++)
        check_sketch_page(pages[i]);
      sketch_tracking = 1'b0;
    end

    note("core_reset: control port transfers in each hclk cycle around the reset");
    for (int k = 0; k < 16; k++) begin
      reg_write(REG_HOT_THRESHOLD, 32'h1000 + k);
      push_mixed(pages, 200, 40, 20, 30);
      fork
        timed_core_reset(8);
        begin
          fall_time = 0;
          rise_time = 0;
          transfer_near_reset(k, k % 2 == 0, REG_HOT_THRESHOLD, 32'h2000 + k, result, rdata);
          if (k % 2 == 1 && result == AHB_OKAY && rdata !== 32'h1000 + k && rdata !== 32'h40)
            fail($sformatf("HOT_THRESHOLD read %08h near the core reset, expected %08h or the reset value",
                           rdata, 32'h1000 + k));
        end
      join
      host_queue.delete();
      wait_ready();
      note($sformatf("core_reset: %0s %0d hclk cycles from the reset ended with %0s", k % 2 == 0 ? "write" : "read",
                     k - 8, result == AHB_OKAY ? "OKAY" : result == AHB_ERROR ? "ERROR" : "no response"));
      reg_expect(REG_HOT_THRESHOLD, 32'h40, "HOT_THRESHOLD after a write near the core reset");

      // transfer around the release
      reg_write(REG_HOT_THRESHOLD, 32'h1000 + k);
      fork
        timed_core_reset(2);
        begin
          fall_time = 0;
          rise_time = 0;
          wait (core_rst_n == 1'b0);
          #((64 * period_ps - 8 * hclk_ps) * 1ps);
          transfer_near_reset(k, 1'b1, REG_HOT_THRESHOLD, 32'h3000 + k, result, rdata);
          wait (core_rst_n == 1'b1);
          wait_cycles(16);
          cfg_threshold = result == AHB_OKAY ? 16'(32'h3000 + k) : 16'h40;
          note($sformatf("core_reset: write %0d hclk cycles from the release ended with %0s", k - 8,
                         result == AHB_OKAY ? "OKAY" : result == AHB_ERROR ? "ERROR" : "no response"));
          reg_expect(REG_HOT_THRESHOLD, {16'd0, cfg_threshold},
                     $sformatf("HOT_THRESHOLD after a write %0d hclk cycles before the core reset ends", 8 - k));
          ahb.transfer(1'b0, REG_ID, 32'd0, 3'd2, rdata, result);
          if (result == AHB_OKAY && rdata !== ID_VALUE)
            fail($sformatf("ID read %08h after the core reset", rdata));
        end
      join
      wait_ready();
    end
    note("core_reset: traffic after the last reset");
    set_ctrl(1'b1, 1'b1);
    reg_write(REG_HOT_THRESHOLD, 4);
    push_mixed(pages, 1000, 40, 20, 10);
    wait_host_idle();
  endtask

  // ahb_reset run

  task automatic check_registers();
    logic [11:0] rw_regs [7];
    logic [11:0] ro_regs [6];
    logic [11:0] unmapped [8];
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] pattern;
    int          result;

    rw_regs  = '{REG_CTRL, REG_PMEM_REGION, REG_PROMO_BASE, REG_HOT_THRESHOLD, REG_AGING_PERIOD,
                 REG_SKETCH_SELECT, REG_HOT_SELECT};
    ro_regs  = '{REG_ID, REG_STATUS, REG_CONFIG, REG_SKETCH_VALUE, REG_HOT_PAGE, REG_HOT_STATE};
    unmapped = '{12'h020, 12'h024, 12'h038, 12'h03C, 12'h05C, 12'h074, 12'h100, 12'hFFC};

    note("registers: reset values");
    foreach (rw_regs[i])
      reg_expect(rw_regs[i], reset_value(rw_regs[i]), $sformatf("register %03h after reset", rw_regs[i]));
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_STATUS, 32'd0, "STATUS after reset");
    reg_expect(REG_CONFIG, HOT_ENTRIES, "CONFIG");
    for (logic [11:0] offset = REG_REQUESTS; offset <= REG_COPY_LINES; offset += 4)
      reg_expect(offset, 32'd0, $sformatf("counter %03h after reset", offset));
    reg_expect(REG_SKETCH_VALUE, 32'd0, "SKETCH_VALUE after reset");
    reg_read(REG_HOT_STATE, value);
    if (value[31])
      fail("HOT_STATE valid after reset");

    note("registers: writable bits");
    foreach (rw_regs[i]) begin
      if (rw_regs[i] == REG_CTRL)
        continue;
      reg_write(rw_regs[i], 32'hFFFF_FFFF);
      reg_expect(rw_regs[i], write_mask(rw_regs[i]), $sformatf("register %03h after writing ones", rw_regs[i]));
      pattern = $urandom;
      reg_write(rw_regs[i], pattern);
      reg_expect(rw_regs[i], pattern & write_mask(rw_regs[i]), $sformatf("register %03h", rw_regs[i]));
      reg_write(rw_regs[i], reset_value(rw_regs[i]));
    end
    reg_write(REG_CTRL, 32'hFFFF_FFFB);
    reg_expect(REG_CTRL, 32'h3, "CTRL after writing ones except FLUSH");
    reg_write(REG_CTRL, 32'h2);

    note("registers: read-only and unmapped offsets");
    foreach (ro_regs[i])
      reg_write(ro_regs[i], 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 32'd0, "STATUS after a write");
    reg_expect(REG_CONFIG, HOT_ENTRIES, "CONFIG after a write");
    reg_expect(REG_SKETCH_VALUE, 32'd0, "SKETCH_VALUE after a write");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'd0, $sformatf("unmapped offset %03h", unmapped[i]));
    end
    check_config("after writes to read-only and unmapped offsets");

    note("registers: sizes and alignments that get ERROR");
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb.transfer(1'b1, REG_PMEM_REGION, 32'h15, 3'(size), rdata, result);
      if (result != AHB_ERROR)
        fail($sformatf("write with hsize %0d ended with status %0d, expected ERROR", size, result));
      ahb.transfer(1'b0, REG_ID, 32'd0, 3'(size), rdata, result);
      if (result != AHB_ERROR)
        fail($sformatf("read with hsize %0d ended with status %0d, expected ERROR", size, result));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb.transfer(1'b1, REG_PMEM_REGION + 12'(offset), 32'h15, 3'd2, rdata, result);
      if (result != AHB_ERROR)
        fail($sformatf("write to %03h ended with status %0d, expected ERROR", REG_PMEM_REGION + offset, result));
    end
    check_config("after ERROR transfers");

    note("registers: IDLE, BUSY and an unselected transfer");
    ahb.request(1'b1, REG_CTRL, 32'hFFFF_FFFF, 3'd2, 1'b1, 2'b00, rdata, result);
    ahb.request(1'b1, REG_CTRL, 32'hFFFF_FFFF, 3'd2, 1'b1, 2'b01, rdata, result);
    ahb.request(1'b1, REG_PMEM_REGION, 32'h15, 3'd2, 1'b0, 2'b10, rdata, result);
    check_config("after IDLE, BUSY and unselected transfers");
    reg_expect(REG_STATUS, 32'd0, "STATUS after IDLE and BUSY");

    note("registers: counters");
    for (int i = 0; i < 100; i++)
      push_read(dram_line(17'(i)));
    wait_host_idle();
    reg_expect(REG_REQUESTS, 32'(requests_accepted), "REQUESTS");
    reg_write(REG_REQUESTS, 32'h1234_5678);
    requests_accepted = 0;
    reg_expect(REG_REQUESTS, 32'd0, "REQUESTS after it was written");
    for (int i = 0; i < 10; i++)
      push_write(dram_line(17'(i)));
    wait_host_idle();
    reg_expect(REG_REQUESTS, 32'd10, "REQUESTS after ten more");

    note("registers: FLUSH starts a flush and reads as 0");
    flush(1'b0, 1'b1);
    reg_write(REG_CTRL, 32'h2);
    reg_read(REG_STATUS, value);
    if (!value[STATUS_FLUSH_DONE])
      fail("FLUSH_DONE cleared by a CTRL write without FLUSH");
    flush(1'b0, 1'b1);
  endtask

  task automatic expect_count(logic [11:0] offset, longint unsigned expected, string name);
    int unsigned value;
    read_counter(offset, value);
    if (value != 32'(expected))
      fail($sformatf("%0s reads %0d, expected %0d", name, value, 32'(expected)));
  endtask

  // counts past 65,535
  task automatic check_counter_carry();
    logic [33:0] page;
    int          way;

    sched_ready_pct  = 100;
    read_latency_min = 8;
    read_latency_max = 12;

    note("counters: promote one page for HITS");
    reg_write(REG_HOT_THRESHOLD, 4);
    set_ctrl(1'b1, 1'b1);
    page = spread_page(30, 2100);
    promote_pages('{page}, 0);
    enter_quiet();
    expect_promoted(page, way);

    note("counters: REQUESTS and HITS across 65,536 at one read a cycle");
    reg_write(REG_REQUESTS, 0);
    reg_write(REG_HITS, 0);
    requests_accepted = 0;
    hits_seen         = 0;

    // Stop just short of 65,536 and then cross it at one read a cycle, so that
    // the carry out of the low 16 bits is taken under full load.
    stream_reads('{page}, 65_520);
    wait_host_idle();
    expect_count(REG_REQUESTS, 65_520, "REQUESTS below the carry");
    expect_count(REG_HITS, 65_520, "HITS below the carry");
    stream_reads('{page}, 48);
    wait_host_idle();
    expect_count(REG_REQUESTS, requests_accepted, "REQUESTS after 65,568 requests");
    expect_count(REG_HITS, hits_seen, "HITS after 65,568 frame reads");
    expect_count(REG_HITS, 65_568, "HITS after 65,568 frame reads");

    note("counters: a write clears both halves");
    reg_write(REG_REQUESTS, 32'hFFFF_FFFF);
    reg_write(REG_HITS, 32'h0001_0000);
    expect_count(REG_REQUESTS, 0, "REQUESTS after it was written");
    expect_count(REG_HITS, 0, "HITS after it was written");
    requests_accepted = 0;
    hits_seen         = 0;
    stream_reads('{page}, 10);
    wait_host_idle();
    expect_count(REG_REQUESTS, 10, "REQUESTS after ten more");
    expect_count(REG_HITS, 10, "HITS after ten more");
    leave_quiet(1'b0, 1'b1);
  endtask

  task automatic test_ahb_reset();
    logic [33:0] pages [$];
    logic [31:0] rdata;
    logic [31:0] pattern;
    int          result;
    int unsigned value;

    check_registers();
    check_counter_carry();

    note("ahb_reset: AHB reset alone in mid-traffic");
    sched_ready_pct  = 85;
    read_latency_min = 6;
    read_latency_max = 30;
    for (int i = 0; i < 10; i++)
      pages.push_back(spread_page(i, 2200));
    reg_write(REG_HOT_THRESHOLD, 4);
    set_ctrl(1'b1, 1'b1);
    push_mixed(pages, 6000, 40, 20, 30);
    for (int n = 0; n < 6; n++) begin
      reg_write(REG_HOT_THRESHOLD, 4 + n);
      reg_write(REG_AGING_PERIOD, 32'h0020_0000 + n);
      reg_write(REG_SKETCH_SELECT, $urandom_range(2047));
      wait_cycles($urandom_range(300, 50));
      pattern = $urandom_range(31);
      if (n % 2 == 0) begin
        ahb_reset_then(4, 1'b1, REG_HOT_SELECT, pattern, rdata, result);
        if (result != AHB_OKAY)
          fail($sformatf("write in the first cycle after the AHB reset ended with status %0d", result));
        else
          cfg_hot_select = pattern[4:0];
        reg_expect(REG_HOT_SELECT, pattern, "HOT_SELECT written in the first cycle after the AHB reset");
      end else begin
        ahb_reset_then(4, 1'b0, REG_HOT_THRESHOLD, 32'd0, rdata, result);
        if (result != AHB_OKAY || rdata !== 32'(4 + n))
          fail($sformatf("read in the first cycle after the AHB reset: status %0d data %08h, expected %08h",
                         result, rdata, 4 + n));
      end
      check_config("after the AHB reset");
    end
    wait_host_idle();
    read_counter(REG_REQUESTS, value);
    if (value != requests_accepted)
      fail($sformatf("REQUESTS reads %0d, %0d accepted across the AHB resets", value, requests_accepted));
  endtask

  // resets run

  task automatic restart_traffic(logic [33:0] pages [$]);
    reg_write(REG_HOT_THRESHOLD, 4);
    set_ctrl(1'b1, 1'b1);
    push_mixed(pages, 1500, 40, 20, 20);
  endtask

  task automatic test_resets();
    logic [33:0] pages [$];
    logic [31:0] rdata;
    logic [31:0] previous;
    int          result;
    int          length;
    int          offset;
    int          status;

    sched_ready_pct  = 85;
    read_latency_min = 6;
    read_latency_max = 30;
    for (int i = 0; i < 10; i++)
      pages.push_back(spread_page(i, 2400));
    restart_traffic(pages);

    // measure a write
    reg_write(REG_HOT_SELECT, 3);
    length = ahb.last_wait + 2;
    note($sformatf("resets: a register write takes %0d hclk cycles", length));

    for (int k = 0; k <= length; k++) begin
      note($sformatf("resets: AHB reset at cycle %0d of a write", k));
      previous = cfg_threshold;
      fork
        ahb.request(1'b1, REG_HOT_THRESHOLD, 32'h100 + k, 3'd2, 1'b1, 2'b10, rdata, status);
        begin
          @(negedge hclk);
          repeat (k)
            @(posedge hclk);
          ahb_reset_then(4, 1'b0, REG_HOT_THRESHOLD, 32'd0, rdata, result);
        end
      join
      if (result != AHB_OKAY)
        fail($sformatf("read in the first cycle after the AHB reset ended with status %0d", result));
      else if (rdata !== previous && rdata !== 32'h100 + k)
        fail($sformatf("HOT_THRESHOLD %08h after an AHB reset during its write, expected %08h or %08h",
                       rdata, previous, 32'h100 + k));
      cfg_threshold = rdata[15:0];
      reg_write(REG_HOT_SELECT, k);
      reg_expect(REG_HOT_SELECT, k, "HOT_SELECT after the AHB reset");
      check_config("after an AHB reset during a write");
    end

    for (int n = 0; n < 6; n++) begin
      note($sformatf("resets: core reset alone, start state %0d", n));
      wait_cycles($urandom_range(2000, 300));
      core_reset_at_random_phase(64);
      wait_ready();
      wait_host_idle();
      check_config("after the core reset");
      reg_expect(REG_STATUS, 32'd0, "STATUS after the core reset");
      restart_traffic(pages);
    end

    for (int n = 0; n < 6; n++) begin
      offset = n * period_ps / 6;
      note($sformatf("resets: core reset %0d ps after an rck0 edge, mid-traffic", offset));
      wait_cycles($urandom_range(800, 200));
      @(posedge rck0);
      #((offset + 1) * 1ps);
      core_reset_pulse(64);
      wait_ready();
      wait_host_idle();
      check_config("after the core reset");
      restart_traffic(pages);
    end

    for (int n = 0; n < 4; n++) begin
      note($sformatf("resets: both resets together, AHB reset %0d hclk cycles into the core reset", n * 9));
      wait_cycles($urandom_range(800, 200));
      fork
        core_reset_at_random_phase(64);
        begin
          repeat (n * 9)
            @(posedge hclk);
          ahb_reset_then(4, 1'b0, REG_ID, 32'd0, rdata, result);
          if (result == AHB_OKAY && rdata !== ID_VALUE)
            fail($sformatf("ID read %08h in the first cycle after both resets", rdata));
          if (result != AHB_OKAY && result != AHB_ERROR)
            fail($sformatf("read in the first cycle after both resets ended with status %0d", result));
        end
      join
      wait_ready();
      wait_host_idle();
      check_config("after both resets");
      restart_traffic(pages);
    end
    wait_host_idle();
  endtask

  // sketch run

  logic [33:0] perfect_page [512];

  function automatic int gf2_rank(logic [8:0] rows [9]);
    logic [8:0] m [9];
    int         rank;
    int         pivot;
    logic [8:0] tmp;
    m    = rows;
    rank = 0;
    for (int bit_index = 8; bit_index >= 0; bit_index--) begin
      pivot = -1;
      for (int r = rank; r < 9; r++)
        if (pivot < 0 && m[r][bit_index])
          pivot = r;
      if (pivot < 0)
        continue;
      tmp      = m[pivot];
      m[pivot] = m[rank];
      m[rank]  = tmp;
      for (int r = 0; r < 9; r++)
        if (r != rank && m[r][bit_index])
          m[r] ^= m[rank];
      rank++;
    end
    return rank;
  endfunction

  // The hash is linear, so a 9-bit page subspace on which every row's hash is
  // one to one gives 512 pages that reach every counter exactly once.
  task automatic build_perfect_set();
    int          bits [9];
    logic [8:0]  rows [9];
    bit          good;
    bit          used [28];
    logic [33:0] base;
    logic [33:0] page;
    int          tries;
    tries = 0;
    do begin
      tries++;
      foreach (used[i])
        used[i] = 1'b0;
      for (int k = 0; k < 9; k++) begin
        do
          bits[k] = $urandom_range(27);
        while (used[bits[k]]);
        used[bits[k]] = 1'b1;
      end
      good = 1'b1;
      for (int r = 0; r < 4; r++) begin
        for (int k = 0; k < 9; k++)
          rows[k] = hash_mask[r][bits[k]];
        if (gf2_rank(rows) != 9)
          good = 1'b0;
      end
    end while (!good && tries < 10_000);
    if (!good) begin
      fail("no page subspace maps onto every sketch counter");
      finish_run();
    end
    base = {cfg_region, 28'($urandom)};
    for (int k = 0; k < 9; k++)
      base[bits[k]] = 1'b0;
    for (int v = 0; v < 512; v++) begin
      page = base;
      for (int k = 0; k < 9; k++)
        if (v[k])
          page[bits[k]] = 1'b1;
      perfect_page[sketch_index(0, page)] = page;
    end
    note($sformatf("sketch: page set found after %0d tries", tries));
  endtask

  // the scheduler holds every read, so the block must stop at the limit
  task automatic wait_reads_held(longint unsigned first_read, int total, int open0, int open1);
    longint unsigned last;
    int              still;
    last  = cmd_reads;
    still = 0;
    while (still < 200) begin
      @(posedge core_clk);
      still = (cmd_reads == last) ? still + 1 : 0;
      last  = cmd_reads;
    end
    note($sformatf("sketch: %0d reads accepted and held, %0d and %0d open on the subchannels",
                   cmd_reads - first_read, reads_open[0], reads_open[1]));
    if (cmd_reads - first_read != longint'(total) || reads_open[0] != open0 || reads_open[1] != open1)
      fail($sformatf("with every read held, %0d reads were offered (%0d and %0d open), expected %0d and %0d",
                     cmd_reads - first_read, reads_open[0], reads_open[1], open0, open1));
  endtask

  task automatic test_sketch();
    logic [33:0]     pages [$];
    logic [33:0]     hammer;
    logic [33:0]     idle_page;
    logic [15:0]     value;
    logic [31:0]     status;
    int unsigned     drops;
    longint unsigned sweep_start;
    longint signed   start;
    int              sweep_period;
    int              index;
    int              stall;
    longint unsigned reads_before;
    longint unsigned requests_before;
    logic [33:0]     saturated;
    int unsigned     drops_after;
    logic [33:0]     owner [4][512];
    logic [33:0]     used  [$];
    logic [33:0]     mates [$];
    logic [33:0]     first;
    logic [33:0]     second;
    logic [8:0]      counter;

    sched_ready_pct  = 100;
    read_latency_min = 8;
    read_latency_max = 16;

    note("sketch: exact counts with aging stopped");
    reg_write(REG_AGING_PERIOD, 0);
    reg_write(REG_HOT_THRESHOLD, 20);
    set_ctrl(1'b0, 1'b1);
    sketch_tracking = 1'b1;
    build_perfect_set();
    for (int i = 0; i < 24; i++)
      pages.push_back(perfect_page[(i * 97 + 11) % 512]);
    foreach (pages[i])
      heat(pages[i], 21 + (i * 7) % 24);
    hammer = perfect_page[300];
    heat(hammer, 600);
    for (int i = 0; i < 8; i++)
      heat(make_page(9'($urandom_range(511)), 19'($urandom)), i % 5 + 1);
    wait_host_idle();
    set_ctrl(1'b0, 1'b0);
    idle_page = perfect_page[301];
    heat(idle_page, 10);
    wait_host_idle();
    read_counter(REG_SKETCH_DROPS, drops);
    if (drops != 0)
      fail($sformatf("SKETCH_DROPS reads %0d with aging stopped", drops));
    foreach (pages[i])
      check_sketch_page(pages[i]);
    check_sketch_page(hammer);
    check_sketch_page(idle_page);
    check_hot_list();

    // Pair a counter in lane 2 of its word with one in lane 0, for a word of
    // four consecutive counters and for one of four counters 128 apart. Each
    // page stays below the threshold, so the hot list is left alone.
    note("sketch: two counters of one word updated in alternate cycles");
    set_ctrl(1'b0, 1'b1);
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 512; c++)
        owner[r][sketch_index(r, perfect_page[c])] = perfect_page[c];
    used = pages;
    used.push_back(hammer);
    used.push_back(idle_page);
    used.push_back(perfect_page[302]);
    for (int r = 0; r < 4; r++)
      for (int layout = 0; layout < 2; layout++) begin
        do begin
          counter = layout == 0 ? {7'($urandom_range(127)), 2'd2} : {2'd2, 7'($urandom_range(127))};
          first   = owner[r][counter];
          second  = owner[r][layout == 0 ? counter ^ 9'd2 : counter ^ 9'd256];
        end while (first inside {used} || second inside {used});
        used.push_back(first);
        used.push_back(second);
        mates.push_back(first);
        mates.push_back(second);
        for (int i = 0; i < 12; i++) begin
          push_read(page_line_addr(first, i));
          push_read(page_line_addr(second, i));
        end
      end
    wait_host_idle();
    foreach (mates[i])
      check_sketch_page(mates[i]);

    note("sketch: one page updated past saturation");
    set_ctrl(1'b0, 1'b1);
    saturated = perfect_page[302];
    heat(saturated, 65_600);
    wait_host_idle();
    check_sketch_page(saturated);
    check_hot_list();

    note("sketch: one halving sweep with no updates");
    reg_write(REG_AGING_PERIOD, 1500);
    do
      reg_read(REG_STATUS, status);
    while (!status[STATUS_SWEEP_BUSY]);
    do
      reg_read(REG_STATUS, status);
    while (status[STATUS_SWEEP_BUSY]);
    reg_write(REG_AGING_PERIOD, 0);
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 512; c++)
        sketch[r][c] = sketch[r][c] >> 1;
    foreach (pages[i])
      check_sketch_page(pages[i]);
    check_sketch_page(hammer);
    check_sketch_page(saturated);
    check_hot_list();
    sketch_tracking = 1'b0;

    note("sketch: core reset clears the sketch and the hot list");
    core_reset_at_random_phase(64);
    wait_ready();
    check_sketch_page(hammer);
    check_hot_list();

    note("sketch: every counter set to 1");
    reg_write(REG_AGING_PERIOD, 0);
    reg_write(REG_HOT_THRESHOLD, 16'hFFFF);
    set_ctrl(1'b0, 1'b1);
    for (int c = 0; c < 512; c++)
      push_read(page_line_addr(perfect_page[c], c % 64));
    wait_host_idle();
    for (int r = 0; r < 4; r++) begin
      read_sketch(r, 9'($urandom_range(511)), value);
      if (value != 16'd1)
        fail($sformatf("sketch row %0d reads %0d after one update of every counter", r, value));
    end

    // Each counter takes one update between two halvings, so it stays at 1
    // whatever their order. Updates follow the counter index in one of two
    // orders, so that they pass each word close to its halving whether a word
    // holds four consecutive counters or four counters 128 apart.
    sweep_period = 1536;
    reg_write(REG_AGING_PERIOD, sweep_period);
    do
      reg_read(REG_STATUS, status);
    while (status[STATUS_SWEEP_BUSY]);
    do
      reg_read(REG_STATUS, status);
    while (!status[STATUS_SWEEP_BUSY]);
    sweep_start = cycle - 4;
    note($sformatf("sketch: halving sweep seen at edge %0d", sweep_start));
    for (int j = 0; j < 32; j++) begin
      start = longint'(sweep_start) + j * sweep_period + (j % 16) - 12;
      while (longint'(cycle) < start - 8)
        @(posedge core_clk);
      push_idle(int'(start - longint'(cycle)) - 2);
      for (int n = 0; n < 512; n++) begin
        index = (j < 16) ? n : {n[1:0], n[8:2]};
        push_read(page_line_addr(perfect_page[index], (n + j) % 64));
        push_idle(1);
      end
      while (host_queue.size() > 0)
        @(posedge core_clk);
      wait_cycles(48);
      if (j % 8 == 7)
        note($sformatf("sketch: sweep %0d, updates from edge %0d", j, start));
      for (int q = 0; q < 8; q++) begin
        index = (j * 37 + q * 67) % 512;
        read_sketch(q % 4, 9'(index), value);
        if (value != 16'd1)
          fail($sformatf("sweep %0d: row %0d counter %0d reads %0d, one update and one halving from 1 give 1",
                         j, q % 4, index, value));
      end
      stall = int'(longint'(cycle) - (longint'(sweep_start) + (j + 1) * sweep_period + ((j + 1) % 16) - 12));
      if (stall > -16)
        fail($sformatf("sweep %0d: counter reads ran %0d cycles into the next sweep's updates", j, stall + 16));
    end
    reg_write(REG_AGING_PERIOD, 0);
    read_counter(REG_SKETCH_DROPS, drops);
    if (drops != 0)
      fail($sformatf("SKETCH_DROPS reads %0d, with updates every other cycle", drops));
    for (int i = 0; i < 16; i++) begin
      index = $urandom_range(511);
      read_sketch(i % 4, 9'(index), value);
      if (value != 16'd1)
        fail($sformatf("row %0d counter %0d reads %0d after the sweeps", i % 4, index, value));
    end

    note("sketch: an update every cycle through one halving sweep");
    set_ctrl(1'b0, 1'b1);
    read_counter(REG_SKETCH_DROPS, drops);
    reg_write(REG_AGING_PERIOD, 2048);
    do
      reg_read(REG_STATUS, status);
    while (!status[STATUS_SWEEP_BUSY]);
    do
      reg_read(REG_STATUS, status);
    while (status[STATUS_SWEEP_BUSY]);
    for (int n = 0; n < 6000; n++)
      push_read(page_line_addr(perfect_page[n % 512], n % 64));
    while (requests_accepted == 0 || host_queue.size() > 5990)
      @(posedge core_clk);
    ready_low_total = 0;
    ready_count     = 1'b1;
    do
      reg_read(REG_STATUS, status);
    while (!status[STATUS_SWEEP_BUSY] && host_queue.size() > 0);
    do
      reg_read(REG_STATUS, status);
    while (status[STATUS_SWEEP_BUSY] && host_queue.size() > 0);
    ready_count = 1'b0;
    if (host_queue.size() == 0)
      fail("the updates ran out before the halving sweep ended");
    host_queue.delete();
    wait_host_idle();
    reg_write(REG_AGING_PERIOD, 0);
    read_counter(REG_SKETCH_DROPS, drops_after);
    note($sformatf("sketch: %0d updates dropped in one sweep, host_req_ready low %0d cycles",
                   drops_after - drops, ready_low_total));

    // The sweep takes 128 cycles. The two-entry queue absorbs two of them, or
    // one where every update waits a cycle in it.
    if (ready_low_total != 0)
      fail($sformatf("host_req_ready low %0d cycles while updates came every cycle", ready_low_total));
    else if (drops_after - drops < 126 || drops_after - drops > 127)
      fail($sformatf("SKETCH_DROPS rose by %0d over one sweep with an update every cycle, expected 126 or 127",
                     drops_after - drops));

    note("sketch: reads held by the scheduler stop at 32 a subchannel");
    set_ctrl(1'b0, 1'b0);
    hold_reads   = 1'b1;
    reads_before = cmd_reads;
    for (int i = 0; i < 200; i++)
      push_read(dram_line(17'(3000 + i)));
    wait_reads_held(reads_before, 2 * READ_LIMIT, READ_LIMIT, READ_LIMIT);
    hold_reads = 1'b0;
    wait_host_idle();

    note("sketch: reads at one a cycle with a 56-cycle read latency");
    enter_quiet();

    // Beat 1 of each read is taken by edge 58, the longest latency at which
    // the interface keeps the full rate, so no read may wait.
    read_latency_min = 56;
    read_latency_max = 56;
    reads_open_max   = '{0, 0};
    requests_before  = requests_accepted;
    for (int i = 0; i < 1600; i++)
      push_read(dram_line(17'(3400 + i)));
    while (requests_accepted < requests_before + 200)
      @(posedge core_clk);
    ready_low_total = 0;
    ready_count     = 1'b1;
    wait_cycles(1024);
    ready_count = 1'b0;
    note($sformatf("sketch: host_req_ready low %0d of 1,024 cycles, at most %0d and %0d reads open",
                   ready_low_total, reads_open_max[0], reads_open_max[1]));
    if (ready_low_total != 0)
      fail($sformatf("host_req_ready low %0d cycles for reads alone with every read open for at most 58 cycles",
                     ready_low_total));
    wait_host_idle();
    leave_quiet(1'b0, 1'b0);
    read_latency_min = 8;
    read_latency_max = 16;

    note("sketch: reads behind a subchannel at its limit wait in order");
    hold_reads   = 1'b1;
    reads_before = cmd_reads;
    for (int i = 0; i < 40; i++)
      push_read(dram_line(17'(3200 + 2 * i)));
    for (int i = 0; i < 40; i++)
      push_read(dram_line(17'(3201 + 2 * i)));
    wait_reads_held(reads_before, READ_LIMIT, READ_LIMIT, 0);
    hold_reads = 1'b0;
    wait_host_idle();

    note("sketch: a burst of returned reads while a write is accepted every cycle");
    hold_reads   = 1'b1;
    reads_before = cmd_reads;
    for (int i = 0; i < 64; i++)
      push_read(dram_line(17'(3000 + i)));
    for (int i = 0; i < 400; i++)
      push_write(dram_line(17'(4000 + i)));
    for (int i = 0; i < 200; i++) begin
      push_read(dram_line(17'(5000 + i)));
      push_write(dram_line(17'(6000 + i)));
    end
    for (int w = 0; w < 2000 && cmd_reads < reads_before + 64; w++)
      @(posedge core_clk);
    wait_cycles(40);
    hold_reads = 1'b0;
    wait_host_idle();
    note($sformatf("sketch: at most %0d writes waited for their completions", max_writes_open));
  endtask

  // directed model cases

  // first core_clk edge at or after a time
  function automatic longint unsigned edge_at(realtime when);
    longint unsigned ps;
    ps = longint'($rtoi(when * 1000.0 + 0.5));
    return (ps + longint'(period_ps) - 1) / longint'(period_ps) + 1;
  endfunction

  // first hclk rise at or after a time
  function automatic realtime hclk_rise_at(realtime when);
    longint signed ps;
    longint signed rises;
    ps    = longint'($rtoi(when * 1000.0 + 0.5));
    rises = (ps - hclk_phase + hclk_ps - 1) / hclk_ps;
    return (hclk_phase + rises * hclk_ps) / 1000.0;
  endfunction

  // The control port's crossing into core_clk takes a whole number of
  // core_clk edges that depends on where the hclk edge falls between them, so
  // timed writes use only hclk rises near the middle of a core_clk period.
  function automatic realtime hclk_rise_mid(realtime when);
    realtime rise;
    longint  offset;
    rise = hclk_rise_at(when);
    for (int tries = 0; tries < 1000; tries++) begin
      offset = longint'($rtoi(rise * 1000.0 + 0.5)) % period_ps;
      if (offset * 20 >= period_ps * 9 && offset * 20 < period_ps * 11)
        return rise;
      rise = rise + hclk_ps / 1000.0;
    end
    fail("bench: no hclk rise falls near the middle of a core_clk period");
    return rise;
  endfunction

  // Write a register with its address phase sampled at the hclk rise
  // `sample`. The master drives the address at the rise before, so the
  // request is posted ahead of the fall before that rise.
  task automatic reg_write_at(realtime sample, logic [11:0] offset, logic [31:0] value);
    logic [31:0] rdata;
    int          status;
    #(sample - 5.0 - $realtime);
    ahb.request(1'b1, offset, value, 3'd2, 1'b1, 2'b10, rdata, status);
    if (status != AHB_OKAY)
      fail($sformatf("AHB write of %08h to %03h ended with status %0d", value, offset, status));
    else if (offset == REG_CTRL)
      cfg_ctrl = value & 32'h3;
    if (ahb_open_time - sample > 0.001 || sample - ahb_open_time > 0.001)
      fail($sformatf("bench: address phase sampled at %0t, planned for %0t", ahb_open_time, sample));
  endtask

  // edges at which host_req_ready is low for two cycles in a row
  function automatic longint signed ready_pair_after(longint unsigned from);
    for (int i = 0; i + 1 < ready_low_log.size(); i++)
      if (ready_low_log[i] >= from && ready_low_log[i + 1] == ready_low_log[i] + 1)
        return longint'(ready_low_log[i]);
    return -1;
  endfunction

  function automatic longint signed ready_low_after(longint unsigned from);
    foreach (ready_low_log[i])
      if (ready_low_log[i] >= from)
        return longint'(ready_low_log[i]);
    return -1;
  endfunction

  // first persistent command of a page within a range of lines
  function automatic longint signed command_of(logic [33:0] page, bit write, int first_line, int last_line);
    foreach (command_log[i])
      if (command_log[i].pmem && command_log[i].write == write && command_log[i].addr[33:6] == page[27:0] &&
          command_log[i].addr[5:0] >= first_line && command_log[i].addr[5:0] <= last_line)
        return longint'(command_log[i].edge_number);
    return -1;
  endfunction

  // first write to one line of a set's frames
  function automatic longint signed frame_write_of(logic [8:0] set, int line);
    foreach (command_log[i])
      if (!command_log[i].pmem && command_log[i].write && command_log[i].addr[33:17] == cfg_base &&
          command_log[i].addr[16:8] == set && command_log[i].addr[5:0] == line)
        return longint'(command_log[i].edge_number);
    return -1;
  endfunction

  task automatic clear_logs();
    ready_low_log.delete();
    command_log.delete();
    accept_log.delete();
    log_events = 1'b1;
  endtask

  // core reset, then promotion on at threshold 4
  task automatic fresh_block();
    core_reset_at_random_phase(64);
    wait_ready();
    sched_ready_pct  = 100;
    read_latency_min = 8;
    read_latency_max = 8;
    reg_write(REG_HOT_THRESHOLD, 4);
    set_ctrl(1'b1, 1'b1);
  endtask

  // pm1 run

  int pm1_walk_delay;

  // Measure how many edges after the address phase of a FLUSH write the walk
  // of an empty directory first holds host_req_ready low.
  task automatic pm1_measure_walk();
    realtime         sample;
    longint unsigned sample_edge;
    longint signed   low;
    set_ctrl(1'b0, 1'b1);
    for (int i = 0; i < 4000; i++)
      push_read(dram_line(17'(i)));
    wait_cycles(40);
    clear_logs();
    sample      = hclk_rise_mid($realtime + 6.0);
    sample_edge = edge_at(sample);
    reg_write_at(sample, REG_CTRL, 32'h6);
    wait_status(32'h4, 32'h4, "FLUSH_DONE");
    log_events = 1'b0;
    if (host_queue.size() == 0)
      fail("pm1: the reads ran out before the flush walk ended");
    host_queue.delete();
    wait_host_idle();
    low = ready_low_after(sample_edge);
    if (low < 0) begin
      fail("pm1: host_req_ready never fell during a flush walk with a read offered every cycle");
      finish_run();
    end
    pm1_walk_delay = int'(low - longint'(sample_edge));
    note($sformatf("pm1: the walk first holds host_req_ready low %0d edges after the FLUSH address phase",
                   pm1_walk_delay));
  endtask

  // One flush requested near the choice for a page of set 0, which the walk
  // reads first. `lead` counts edges from the choice's first ready-low to the
  // walk's first ready-low had the block been idle.
  task automatic pm1_attempt(int lead, inout int choice_delay, output bit promoted);
    logic [33:0]     page;
    realtime         sample;
    longint unsigned sample_edge;
    longint unsigned start;
    longint signed   first_low;
    int unsigned     fourth;
    int unsigned     counts [4];
    int unsigned     later  [4];
    logic [11:0]     counters [4] = '{REG_PROMOTIONS, REG_DEMOTIONS, REG_DIR_WRITES, REG_COPY_LINES};
    logic [31:0]     status;
    int              way;
    bit              sent;

    fresh_block();
    page = make_page(9'd0, 19'd4242);

    // plan the FLUSH write, then the writes that make the page hot
    @(negedge core_clk);
    sample = hclk_rise_mid($realtime + 8.0);
    forever begin
      sample_edge = edge_at(sample);
      start       = sample_edge + pm1_walk_delay - lead - choice_delay;
      if (longint'(start) > longint'(cycle) + 2)
        break;
      sample = hclk_rise_mid(sample + 0.001);
    end
    sent = 1'b0;
    fork
      begin
        reg_write_at(sample, REG_CTRL, 32'h7);
        reg_write(REG_CTRL, 32'h2);
        sent = 1'b1;
      end
    join_none
    while (cycle < start)
      @(negedge core_clk);
    clear_logs();
    for (int i = 0; i < 4; i++)
      push_write(page_line_addr(page, i));
    fourth = next_seq - 1;
    for (int i = 0; i < 48; i++) begin
      push_read(dram_line(17'(i)));
      push_write(page_line_addr(page, 4 + i));
    end
    for (int i = 0; i < 1000; i++) begin
      push_write(page_line_addr(page, i % 64));
      push_idle(3);
    end
    wait (sent);
    wait_status(32'h4, 32'h4, "FLUSH_DONE");

    // nothing may move after FLUSH_DONE
    reg_read(REG_STATUS, status);
    if (status[7:4] != 4'd0 || status[STATUS_FLUSH_BUSY])
      fail($sformatf("pm1: STATUS %08h after FLUSH_DONE, expected no slot active", status));
    foreach (counters[i])
      read_counter(counters[i], counts[i]);
    host_queue.delete();
    wait_host_idle();
    log_events = 1'b0;
    wait_cycles(200);
    foreach (counters[i]) begin
      read_counter(counters[i], later[i]);
      if (later[i] != counts[i])
        fail($sformatf("pm1: counter %03h moved from %0d to %0d after FLUSH_DONE", counters[i], counts[i],
                       later[i]));
    end

    // A promoted page was written through its copy, so it must be demoted
    if (counts[0] != counts[1] || counts[0] > 1)
      fail($sformatf("pm1: FLUSH_DONE with %0d promotions and %0d demotions of page %h, which was written throughout",
                     counts[0], counts[1], page));
    promoted = counts[0] != 0;
    first_low = ready_low_after(accept_log[fourth]);
    note($sformatf("pm1: lead %0d, page %0s, first ready-low %0d edges after the traffic started (plan %0d)",
                   lead, promoted ? "promoted" : "not promoted", first_low - longint'(start), choice_delay));
    if (promoted && first_low >= 0)
      choice_delay = int'(first_low - longint'(start));

    // the page is persistent and holds its last writes
    enter_quiet();
    probe_way(page, way);
    if (way >= 0)
      fail($sformatf("pm1: page %h is in way %0d after FLUSH_DONE", page, way));
    read_back('{page});
  endtask

  task automatic test_pm1();
    int delay;
    int promoted_count;
    bit promoted;

    fresh_block();
    pm1_measure_walk();

    // A flush well after the choice fixes the choice's own delay.
    delay = 24;
    pm1_attempt(pm1_walk_delay + 60, delay, promoted);
    if (!promoted)
      fail("pm1: the page was not promoted with the flush 60 edges after its choice");

    promoted_count = 0;
    for (int lead = 0; lead <= pm1_walk_delay + 4; lead++) begin
      pm1_attempt(lead, delay, promoted);
      promoted_count += promoted;
    end
    note($sformatf("pm1: %0d of %0d flushes came after the choice had taken its slot", promoted_count,
                   pm1_walk_delay + 5));
  endtask

  // pm2 run

  // Fill a set with four clean pages, make a fifth page hot, and write its
  // line 0 `gap` cycles after the fourth access that made it hot. The first
  // copy read of line 1 and the victim's invalidate are returned as edges.
  task automatic pm2_attempt(int gap, output longint signed write_edge, output longint signed copy_edge,
                             output longint signed invalidate_edge, output longint signed fourth_edge);
    logic [33:0] victims [$];
    logic [33:0] page;
    logic [8:0]  set;
    int unsigned fourth;
    int unsigned written;
    int unsigned value;
    int          way;

    fresh_block();
    set = 9'd21;
    for (int w = 0; w < 4; w++)
      victims.push_back(make_page(set, 19'(50 + w)));
    page = make_page(set, 19'd60);
    heat_together(victims, 4);
    wait_host_idle();
    wait_counter(REG_PROMOTIONS, 4, "PROMOTIONS");
    wait_slots_idle();

    @(negedge core_clk);
    clear_logs();
    for (int i = 60; i < 64; i++)
      push_read(page_line_addr(page, i));
    fourth = next_seq - 1;
    push_idle(gap);
    written = next_seq;
    push_write(page_line_addr(page, 0));
    push_idle(2);
    push_read(page_line_addr(page, 0));
    wait_host_idle();
    wait_counter(REG_PROMOTIONS, 5, "PROMOTIONS");
    wait_slots_idle();
    log_events = 1'b0;

    fourth_edge     = longint'(accept_log[fourth]);
    write_edge      = longint'(accept_log[written]);
    copy_edge       = command_of(page, 1'b0, 1, 59);
    invalidate_edge = ready_pair_after(accept_log[fourth]);
    if (copy_edge < 0 || invalidate_edge < 0)
      fail($sformatf("pm2: no copy read (%0d) or no directory write (%0d) seen for page %h", copy_edge,
                     invalidate_edge, page));

    // a clean victim, then the page's frame holds every write
    read_counter(REG_DEMOTIONS, value);
    if (value != 0)
      fail($sformatf("pm2: DEMOTIONS reads %0d after a clean victim", value));
    push_read(page_line_addr(page, 0));
    wait_host_idle();
    enter_quiet();
    expect_promoted(page, way);
    read_back('{page});
  endtask

  // A write offered for an edge where host_req_ready is low is accepted at a
  // later edge, which another attempt covers.
  function automatic bit placed(string name, longint signed planned, longint signed accepted);
    bit low;
    low = 1'b0;
    foreach (ready_low_log[i])
      if (longint'(ready_low_log[i]) == planned)
        low = 1'b1;
    if (accepted != planned && !low)
      fail($sformatf("%0s: write planned for edge %0d accepted at %0d with host_req_ready high", name, planned,
                     accepted));
    return accepted == planned;
  endfunction

  task automatic test_pm2();
    longint signed write_edge;
    longint signed copy_edge;
    longint signed invalidate_edge;
    longint signed fourth_edge;
    int            copy_delay;
    int            invalidate_delay;
    int            missed;

    // An attempt without a nearby write fixes the undisturbed edges.
    pm2_attempt(400, write_edge, copy_edge, invalidate_edge, fourth_edge);
    copy_delay       = int'(copy_edge - fourth_edge);
    invalidate_delay = int'(invalidate_edge - fourth_edge);
    note($sformatf("pm2: invalidate %0d and first copy read %0d edges after the fourth access",
                   invalidate_delay, copy_delay));

    // writes from well before the invalidate to well after the copy starts
    missed = 0;
    for (int target = invalidate_delay - 12; target <= copy_delay + 10; target++) begin
      pm2_attempt(target - 1, write_edge, copy_edge, invalidate_edge, fourth_edge);
      if (!placed("pm2", fourth_edge + target, write_edge))
        missed++;
      note($sformatf("pm2: write to line 0 accepted %0d edges after the undisturbed first copy read (%0d after this attempt's)",
                     write_edge - fourth_edge - copy_delay, write_edge - copy_edge));
    end
    note($sformatf("pm2: %0d of %0d writes found host_req_ready low at their edge", missed,
                   copy_delay - invalidate_delay + 23));
  endtask

  // pm3 run

  // Promote a page into an empty set and write its line 7 `gap` cycles after
  // the fourth access that made it hot. Then three pages of the set take its
  // three free ways while every read is held, so that the next hot page of the
  // set must take the written page's way.
  task automatic pm3_attempt(int gap, output longint signed write_edge, output longint signed copy_end,
                             output longint signed fourth_edge);
    logic [33:0] page;
    logic [33:0] others [$];
    logic [33:0] hot;
    logic [8:0]  set;
    logic [31:0] status;
    int unsigned fourth;
    int unsigned written;
    int unsigned demotions;
    int unsigned value;
    int          way;

    fresh_block();
    set  = 9'd37;
    page = make_page(set, 19'd70);
    for (int k = 0; k < 3; k++)
      others.push_back(make_page(set, 19'(71 + k)));
    hot = make_page(set, 19'd75);

    @(negedge core_clk);
    clear_logs();
    for (int i = 60; i < 64; i++)
      push_read(page_line_addr(page, i));
    fourth = next_seq - 1;
    push_idle(gap);
    written = next_seq;
    push_write(page_line_addr(page, 7));
    push_idle(2);
    push_read(page_line_addr(page, 7));
    wait_host_idle();
    wait_counter(REG_PROMOTIONS, 1, "PROMOTIONS");
    wait_slots_idle();
    log_events = 1'b0;
    fourth_edge = longint'(accept_log[fourth]);
    write_edge  = longint'(accept_log[written]);
    copy_end    = frame_write_of(set, 63);
    if (copy_end < 0)
      fail($sformatf("pm3: no copy write of line 63 of page %h seen", page));

    // three busy slots on the free ways, then the written page as the victim
    read_counter(REG_DIR_WRITES, value);
    note($sformatf("pm3: %0d directory writes for the fill and the write", value));
    read_counter(REG_DEMOTIONS, demotions);
    hold_reads = 1'b1;
    for (int i = 0; i < 4; i++)
      foreach (others[k])
        push_write(page_line_addr(others[k], 8 + i));
    wait_host_idle();
    status = '0;
    for (int poll = 0; poll < 20 && status[7:4] != 4'b0111; poll++)
      reg_read(REG_STATUS, status);
    if (status[7:4] != 4'b0111)
      fail($sformatf("pm3: SLOT_ACTIVE %b with three pages of the set listed and every read held, expected 0111",
                     status[7:4]));
    for (int i = 0; i < 4; i++)
      push_write(page_line_addr(hot, 8 + i));
    wait_host_idle();
    for (int poll = 0; poll < 20 && status[7:4] != 4'b1111; poll++)
      reg_read(REG_STATUS, status);
    if (status[7:4] != 4'b1111)
      fail($sformatf("pm3: SLOT_ACTIVE %b with a fourth page of the set listed, expected 1111", status[7:4]));
    hold_reads = 1'b0;
    wait_counter(REG_PROMOTIONS, 5, "PROMOTIONS");
    wait_slots_idle();

    // the written page was dirty, so its frame went back
    read_counter(REG_DEMOTIONS, value);
    if (value != demotions + 1)
      fail($sformatf("pm3: DEMOTIONS rose by %0d when page %h, written %0d edges after its last copy write, was evicted",
                     value - demotions, page, write_edge - copy_end));
    enter_quiet();
    expect_persistent(page);
    expect_promoted(hot, way);
    read_back('{page});
  endtask

  // Promote three pages of a set and write one line of each, so that three
  // of its ways hold dirty pages
  task automatic promote_dirty(logic [8:0] set, int tag_base, ref logic [33:0] dirty [$]);
    for (int k = 0; k < 3; k++)
      dirty.push_back(make_page(set, 19'(tag_base + k)));
    heat_together(dirty, 4);
    wait_host_idle();
    wait_counter(REG_PROMOTIONS, 3, "PROMOTIONS");
    wait_slots_idle();
    foreach (dirty[k])
      push_write(page_line_addr(dirty[k], 9));
    wait_host_idle();
    wait_cycles(16);
  endtask

  // Fill three ways of a set with dirty pages and promote a fourth page into
  // the last way. Write it `write_delay` edges after its 63rd copy write, so
  // that its slot ends with a late dirty mark, and follow the write with
  // `extra` reads, which lengthen the fill's drain. A fifth page of the set,
  // accessed from `hot_delay` edges after the 62nd copy write, is chosen while
  // that mark may still be pending. Every way left to it is dirty.
  task automatic pm3_mark_attempt(int write_delay, int hot_delay, int extra, output longint signed hot_lead,
                                  output int dir_writes);
    logic [33:0] dirty [$];
    logic [33:0] page;
    logic [33:0] hot;
    logic [8:0]  set;
    int unsigned hot_fourth;
    int unsigned demotions;
    int unsigned value;

    fresh_block();
    set  = 9'd45;
    page = make_page(set, 19'd90);
    hot  = make_page(set, 19'd91);
    promote_dirty(set, 80, dirty);
    read_counter(REG_DIR_WRITES, dir_writes);

    clear_logs();
    watch_set   = set;
    watch_count = 0;
    for (int i = 60; i < 64; i++)
      push_read(page_line_addr(page, i));
    fork
      begin
        wait (watch_count >= 62);
        @(negedge core_clk);
        push_idle(hot_delay);
        for (int i = 60; i < 64; i++)
          push_read(page_line_addr(hot, i));
        hot_fourth = next_seq - 1;
      end
      begin
        wait (watch_count >= 63);
        @(negedge core_clk);
        push_idle(write_delay);
        push_write(page_line_addr(page, 7));
        for (int i = 0; i < extra; i++)
          push_read(dram_line(17'(i)));
      end
    join
    wait_host_idle();
    wait_counter(REG_PROMOTIONS, 5, "PROMOTIONS");
    wait_slots_idle();
    watch_set  = -1;
    log_events = 1'b0;
    hot_lead   = frame_write_of(set, 63) - longint'(accept_log[hot_fourth]);
    read_counter(REG_DIR_WRITES, value);
    dir_writes = value - dir_writes;

    // one dirty victim went back, and no write was lost
    read_counter(REG_DEMOTIONS, demotions);
    if (demotions != 1)
      fail($sformatf("pm3: DEMOTIONS reads %0d after a fifth page took a way of a set of dirty pages, its fourth access %0d edges before the fourth page's last copy write",
                     demotions, hot_lead));
    read_back('{page});
    read_back(dirty);
  endtask

  task automatic test_pm3();
    longint signed write_edge;
    longint signed copy_end;
    longint signed fourth_edge;
    longint signed hot_lead;
    int            dir_writes;
    int            end_delay;
    int            missed;

    // An attempt without a nearby write fixes the undisturbed copy end.
    pm3_attempt(500, write_edge, copy_end, fourth_edge);
    end_delay = int'(copy_end - fourth_edge);
    note($sformatf("pm3: last copy write %0d edges after the fourth access", end_delay));

    missed = 0;
    for (int target = end_delay - 10; target <= end_delay + 10; target++) begin
      pm3_attempt(target - 1, write_edge, copy_end, fourth_edge);
      if (!placed("pm3", fourth_edge + target, write_edge))
        missed++;
      note($sformatf("pm3: write to line 7 accepted %0d edges after the undisturbed last copy write (%0d after this attempt's)",
                     write_edge - fourth_edge - end_delay, write_edge - copy_end));
    end
    note($sformatf("pm3: %0d of 21 writes found host_req_ready low at their edge", missed));

    // the eviction chosen around the written page's late dirty mark
    for (int write_delay = 3; write_delay <= 4; write_delay++)
      for (int hot_delay = 1; hot_delay <= 2; hot_delay++)
        for (int extra = 0; extra <= 3; extra++) begin
          pm3_mark_attempt(write_delay, hot_delay, extra, hot_lead, dir_writes);
          note($sformatf("pm3: fifth page listed %0d edges before the last copy write, %0d directory writes",
                         hot_lead, dir_writes));
          if (dir_writes < 3 || dir_writes > 4)
            fail($sformatf("pm3: %0d directory writes for two fills, an invalidate and at most one dirty mark",
                           dir_writes));
        end
  endtask

  // victim_write run

  // first write command to a line of a page, to its persistent page or to a
  // frame of its set, at or after an edge
  function automatic longint signed write_command_of(logic [33:0] page, int line, longint unsigned from,
                                                     output bit pmem);
    pmem = 1'b0;
    foreach (command_log[i])
      if (command_log[i].edge_number >= from && command_log[i].write && command_log[i].addr[5:0] == line &&
          (command_log[i].pmem ? command_log[i].addr[33:6] == page[27:0]
                               : command_log[i].addr[33:17] == cfg_base && command_log[i].addr[16:8] == page[8:0])) begin
        pmem = command_log[i].pmem;
        return longint'(command_log[i].edge_number);
      end
    return -1;
  endfunction

  // Fill a set with three dirty pages and one clean page, keep the slots
  // below `slot` busy with pages of other sets, and make a fifth page of the
  // set hot, so that slot `slot` chooses the clean page as its victim. The
  // clean page gets its first write `gap` requests after the fourth access
  // to the hot page, in a stream of DRAM reads. `pmem` tells whether the
  // write went to the page's frame or to its persistent page.
  task automatic victim_write_attempt(int slot, int gap, output bit pmem);
    logic [33:0]   pages [$];
    logic [33:0]   spread [$];
    logic [33:0]   blockers [$];
    logic [33:0]   clean;
    logic [33:0]   hot;
    logic [8:0]    set;
    int unsigned   fourth;
    int unsigned   written;
    int unsigned   fills;
    int unsigned   dir_before;
    int unsigned   demotions_before;
    int unsigned   value;
    longint signed command_edge;

    fresh_block();
    set = 9'd150;
    for (int w = 0; w < 4; w++)
      pages.push_back(make_page(set, 19'(600 + w)));
    clean = pages[3];
    hot   = make_page(set, 19'd610);
    heat_together(pages, 4);
    wait_host_idle();
    wait_counter(REG_PROMOTIONS, 4, "PROMOTIONS");
    wait_slots_idle();
    for (int w = 0; w < 3; w++)
      push_write(page_line_addr(pages[w], 9));

    // Move every slot off the set, since a slot keeps its last set.
    for (int i = 0; i < 4; i++)
      spread.push_back(make_page(9'(160 + 10 * i), 19'(620 + i)));
    heat_together(spread, 4);
    wait_host_idle();
    wait_counter(REG_PROMOTIONS, 8, "PROMOTIONS");
    wait_slots_idle();
    fills = 8;
    read_counter(REG_DIR_WRITES, dir_before);
    read_counter(REG_DEMOTIONS, demotions_before);

    // busy slots, then the hot page and the write in a stream of DRAM reads
    @(negedge core_clk);
    clear_logs();
    for (int b = 0; b < slot; b++)
      blockers.push_back(make_page(9'(210 + 10 * b), 19'(630 + b)));
    if (slot > 0)
      heat_together(blockers, 4);
    for (int i = 0; i < 40; i++)
      push_read(dram_line(17'(i)));
    heat(hot, 4);
    fourth = next_seq - 1;
    for (int i = 0; i < 80; i++) begin
      if (i == gap) begin
        written = next_seq;
        push_write(page_line_addr(clean, 20));
      end
      push_read(dram_line(17'(40 + i)));
    end
    wait_host_idle();
    wait_counter(REG_PROMOTIONS, fills + slot + 1, "PROMOTIONS");
    wait_slots_idle();
    log_events = 1'b0;

    // A write that reached the frame makes the page dirty
    command_edge = write_command_of(clean, 20, accept_log[written], pmem);
    if (command_edge < 0)
      fail($sformatf("victim_write: no command for the write to page %h", clean));
    note($sformatf("victim_write: slot %0d, write accepted %0d edges after the hot page's fourth access, sent to the %0s",
                   slot, accept_log[written] - accept_log[fourth], pmem ? "persistent page" : "frame"));
    read_counter(REG_DEMOTIONS, value);
    if (value - demotions_before != (pmem ? 0 : 1))
      fail($sformatf("victim_write: DEMOTIONS rose by %0d with the write to page %h sent to its %0s",
                     value - demotions_before, clean, pmem ? "persistent page" : "frame"));
    read_counter(REG_DIR_WRITES, value);
    if (value - dir_before != slot + 2 + (pmem ? 0 : 1))
      fail($sformatf("victim_write: %0d directory writes for %0d fills, an invalidate and %0d dirty marks",
                     value - dir_before, slot + 1, pmem ? 0 : 1));

    // every line of the written page, then the dirty pages
    enter_quiet();
    if (pmem)
      expect_persistent(clean);
    read_back('{clean});
    void'(pages.pop_back());
    read_back(pages);
  endtask

  // The last write sent to the frame is the one whose lookup falls in the
  // cycle in which the slot takes the page as its victim. Each slot searches
  // for it from the gap found for the slot before.
  task automatic test_victim_write();
    int gap;
    int step;
    int tries;
    bit pmem;
    bit pmem_before;

    gap = 12;
    for (int slot = 0; slot < 4; slot++) begin
      victim_write_attempt(slot, gap, pmem);
      step = pmem ? -1 : 1;
      for (tries = 0; tries < 8; tries++) begin
        pmem_before = pmem;
        gap += step;
        victim_write_attempt(slot, gap, pmem);
        if (pmem != pmem_before)
          break;
      end
      if (tries == 8) begin
        fail($sformatf("victim_write: slot %0d, every write from gap %0d to %0d went to the %0s", slot,
                       gap - 8 * step, gap, pmem ? "persistent page" : "frame"));
        finish_run();
      end
      if (step > 0)
        gap--;
      note($sformatf("victim_write: slot %0d, a gap of %0d is the last one to reach the frame", slot, gap));
    end
  endtask

  // late_mark run

  // Fill three ways of a set with dirty pages and promote a fourth page into
  // the last way. Its line 7 is written `write_delay` edges after its 64th
  // copy write, late enough that the slot ends with a dirty mark of its own.
  // A fifth page of the set, read three times beforehand, gets its fourth
  // access `hot_delay` edges after the 62nd copy write, so that its choice
  // reads the set around that mark. Every way is dirty by then.
  task automatic late_mark_attempt(int write_delay, int hot_delay);
    logic [33:0]   dirty [$];
    logic [33:0]   page;
    logic [33:0]   hot;
    logic [8:0]    set;
    int unsigned   fourth;
    int unsigned   dir_before;
    int unsigned   dir_writes;
    int unsigned   demotions;
    longint signed copy_end;

    fresh_block();
    set  = 9'd330;
    page = make_page(set, 19'd703);
    hot  = make_page(set, 19'd704);
    promote_dirty(set, 700, dirty);
    read_counter(REG_DIR_WRITES, dir_before);

    // promote the fourth page, then time the write and the fifth page
    clear_logs();
    watch_set   = set;
    watch_count = 0;
    for (int i = 60; i < 64; i++)
      push_read(page_line_addr(page, i));
    for (int i = 60; i < 63; i++)
      push_read(page_line_addr(hot, i));
    fork
      begin
        wait (watch_count >= 64);
        @(negedge core_clk);
        push_idle(write_delay);
        push_write(page_line_addr(page, 7));
      end
      begin
        wait (watch_count >= 62);
        @(negedge core_clk);
        push_idle(hot_delay);
        fourth = next_seq;
        push_read(page_line_addr(hot, 63));
      end
    join
    wait_host_idle();
    wait_counter(REG_PROMOTIONS, 5, "PROMOTIONS");
    wait_slots_idle();
    watch_set  = -1;
    log_events = 1'b0;
    copy_end   = frame_write_of(set, 63);

    // one dirty victim went back, whichever way was chosen
    read_counter(REG_DIR_WRITES, dir_writes);
    dir_writes -= dir_before;
    read_counter(REG_DEMOTIONS, demotions);
    note($sformatf("late_mark: fifth page's fourth access %0d edges after the last copy write, %0d directory writes, DEMOTIONS %0d",
                   longint'(accept_log[fourth]) - copy_end, dir_writes, demotions));
    if (demotions != 1)
      fail($sformatf("late_mark: DEMOTIONS reads %0d after a fifth page took a way of a set whose four pages were written",
                     demotions));
    if (dir_writes < 3 || dir_writes > 4)
      fail($sformatf("late_mark: %0d directory writes for two fills, an invalidate and at most one dirty mark",
                     dir_writes));
    enter_quiet();
    read_back('{page});
    read_back(dirty);
  endtask

  task automatic test_late_mark();
    for (int write_delay = 0; write_delay <= 1; write_delay++)
      for (int hot_delay = 2; hot_delay <= 10; hot_delay++) begin
        note($sformatf("late_mark: write %0d edges after the last copy write, fifth page %0d edges after the 62nd",
                       write_delay, hot_delay));
        late_mark_attempt(write_delay, hot_delay);
      end
  endtask

  // flush_hold and flush_stall runs

  // wait for a scheduler hold to start
  task automatic wait_hold_start(string what, int limit = 50_000);
    int waited;
    waited = 0;
    while (hold_first < 0) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%0s: the scheduler hold never started", what));
        finish_run();
      end
    end
  endtask

  // Promote two pages and write every line of both, so that a flush demotes
  // 128 lines. Leaves promotion off.
  task automatic dirty_pair(logic [33:0] pages [$]);
    int unsigned promotions;
    int          way;

    reg_write(REG_HOT_THRESHOLD, 2);
    reg_write(REG_AGING_PERIOD, 0);
    set_ctrl(1'b1, 1'b1);
    read_counter(REG_PROMOTIONS, promotions);
    foreach (pages[p]) begin
      push_read(page_line_addr(pages[p], 0));
      push_read(page_line_addr(pages[p], 1));
    end
    wait_host_idle();
    wait_counter(REG_PROMOTIONS, promotions + pages.size(), "PROMOTIONS");
    wait_slots_idle();

    enter_quiet(1'b1);
    foreach (pages[p])
      expect_promoted(pages[p], way);
    foreach (pages[p])
      for (int line = 0; line < 64; line++)
        push_write(page_line_addr(pages[p], line));
    wait_host_idle();
    quiet = 1'b0;
    demand_fifo.delete();
  endtask

  // Flush two dirty pages, poll STATUS back to back until FLUSH_DONE, and
  // then reset the core at once. Every line must survive in its persistent
  // page. The scheduler holds the last demotion write for `hold` edges from
  // its first cycle on the link.
  task automatic flush_then_reset(logic [33:0] pages [$], int hold, string name);
    key_t            keys  [$];
    line_t           saved [$];
    logic [31:0]     status;
    longint unsigned writes_before;
    longint unsigned writes;
    longint unsigned start;
    int              polls;
    int              held_polls;
    int              lost;
    bit              landed;

    dirty_pair(pages);

    // keep the data last written
    foreach (pages[p])
      for (int line = 0; line < 64; line++) begin
        keys.push_back({1'b1, pages[p][27:0], 6'(line)});
        saved.push_back(host_read({1'b1, pages[p][27:0], 6'(line)}));
      end

    writes_before = pmem_writes;
    if (hold > 0) begin
      hold_mask   = {1'b1, 1'b1, 34'd0};
      hold_value  = {1'b1, 1'b1, 34'd0};
      hold_skip   = 2 * 64 - 1;
      hold_length = hold;
      hold_armed  = 1'b1;
    end
    note($sformatf("%0s: flush of two dirty pages", name));
    reg_write(REG_CTRL, 32'h6);

    // poll STATUS until FLUSH_DONE
    start      = cycle;
    polls      = 0;
    held_polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      polls++;
      writes = pmem_writes - writes_before;
      landed = writes >= 128 && longint'(cycle) >= last_pmem_write_edge + 4;
      if (hold > 0 && hold_first >= 0 && longint'(cycle) <= hold_last) begin
        held_polls++;
        if (writes != 127)
          fail($sformatf("%0s: %0d persistent writes accepted while the 128th is held", name, writes));
      end
      if (status[STATUS_FLUSH_DONE]) begin
        if (writes < 128)
          fail($sformatf("%0s: FLUSH_DONE read at edge %0d with %0d of 128 demotion writes accepted",
                         name, cycle, writes));
        else if (!landed)
          fail($sformatf("%0s: FLUSH_DONE read at edge %0d, before beat 1 of the last demotion write (accepted at edge %0d) left the lane",
                         name, cycle, last_pmem_write_edge));
        break;
      end
      if (cycle - start > 200_000) begin
        fail($sformatf("%0s: STATUS %08h, no FLUSH_DONE after 200,000 cycles", name, status));
        finish_run();
      end
    end
    note($sformatf("%0s: FLUSH_DONE after %0d STATUS reads, %0d demotion writes, the last accepted at edge %0d after %0d edges on the link",
                   name, polls, pmem_writes - writes_before, last_pmem_write_edge, last_pmem_write_wait + 1));
    if (hold > 0)
      note($sformatf("%0s: held %0s to %0s %h (line %0d) at edges %0d to %0d, %0d STATUS reads ended meanwhile",
                     name, hold_fields[35] ? "write" : "read", hold_fields[34] ? "pmem" : "DRAM", hold_fields[33:0],
                     hold_fields[5:0], hold_first, hold_last, held_polls));
    if (hold >= 1000 && held_polls < 10)
      fail($sformatf("%0s: only %0d STATUS reads ended during the hold", name, held_polls));

    // reset at the minimum length right after FLUSH_DONE
    core_reset_pulse(64);
    if (pmem_writes - writes_before != 128)
      fail($sformatf("%0s: %0d persistent writes for two dirty pages", name, pmem_writes - writes_before));
    lost = 0;
    foreach (keys[i])
      if (dimm_read(keys[i]) !== saved[i]) begin
        if (lost == 0)
          fail($sformatf("%0s: persistent line %h lost by the core reset after FLUSH_DONE, %0s", name,
                         keys[i][33:0], hex_diff(dimm_read(keys[i]), saved[i])));
        lost++;
      end
    note($sformatf("%0s: %0d of 128 lines lost by the core reset", name, lost));

    // read back against the data last written
    foreach (keys[i])
      host_write(keys[i], saved[i]);
    wait_ready();
    enter_quiet(1'b1);
    read_back(pages);
    leave_quiet(1'b0, 1'b1);
  endtask

  task automatic test_flush_hold();
    sched_ready_pct  = 100;
    read_latency_min = 20;
    read_latency_max = 20;
    flush_then_reset('{make_page(9'd37, 19'd3000), make_page(9'd470, 19'd3001)}, 2000, "flush_hold");
  endtask

  // Bursts alone seldom catch the last write on the link, so each round also
  // holds it for a random number of edges.
  task automatic test_flush_stall();
    int hold;
    for (int round = 0; round < 6; round++) begin
      sched_ready_pct  = $urandom_range(90, 50);
      burst_rate       = $urandom_range(20, 5);
      burst_max        = $urandom_range(400, 50);
      read_latency_min = 20;
      read_latency_max = 20;
      hold             = $urandom_range(400, 1);
      note($sformatf("flush_stall: round %0d, ready %0d%%, bursts of up to %0d cycles at %0d per 1,000 edges, last demotion write held %0d edges",
                     round, sched_ready_pct, burst_max, burst_rate, hold));
      flush_then_reset('{make_page(9'(50 + 97 * round), 19'(3100 + round)),
                         make_page(9'(400 + 19 * round), 19'(3200 + round))}, hold, "flush_stall");
    end
    burst_rate = 0;
  endtask

  // hits_hold run

  task automatic test_hits_hold();
    logic [33:0]     page;
    int unsigned     hits_before;
    int unsigned     value;
    longint unsigned reads_before;

    sched_ready_pct  = 100;
    read_latency_min = 20;
    read_latency_max = 20;
    reg_write(REG_HOT_THRESHOLD, 2);
    reg_write(REG_AGING_PERIOD, 0);
    set_ctrl(1'b1, 1'b1);

    note("hits_hold: promote one page");
    page = make_page(9'd211, 19'd3300);
    push_read(page_line_addr(page, 0));
    push_read(page_line_addr(page, 1));
    wait_host_idle();
    wait_counter(REG_PROMOTIONS, 1, "PROMOTIONS");
    wait_slots_idle();

    // Hold the link from the cycle before the read of line 7 is due on it.
    note("hits_hold: read line 7 of the page with the scheduler holding");
    read_counter(REG_HITS, hits_before);
    reads_before = frame_reads;
    hold_length  = 200;
    hold_seq     = next_seq;
    push_read(page_line_addr(page, 7));
    wait_hold_start("hits_hold");
    while (longint'(cycle) < hold_first + 30)
      @(posedge core_clk);
    read_counter(REG_HITS, value);
    if (longint'(cycle) > hold_last || frame_reads != reads_before)
      fail($sformatf("hits_hold: HITS read ended at edge %0d, after the hold (edges %0d to %0d) or after the read was accepted",
                     cycle, hold_first, hold_last));
    if (!sched_cmd_valid || sched_cmd_write || sched_cmd_pmem || sched_cmd_addr[33:17] != cfg_base ||
        sched_cmd_addr[16:8] != page[8:0] || sched_cmd_addr[5:0] != 6'd7)
      fail($sformatf("hits_hold: the link holds %0s %0s %h during the hold, expected the read of line 7 of the frame",
                     sched_cmd_write ? "write" : "read", sched_cmd_pmem ? "pmem" : "DRAM", sched_cmd_addr));
    note($sformatf("hits_hold: HITS reads %0d during the hold, %0d before the read was offered", value, hits_before));
    if (value != hits_before)
      fail($sformatf("hits_hold: HITS reads %0d while the frame read is held on the link, %0d before it was offered",
                     value, hits_before));

    // one more after the release
    wait_host_idle();
    if (frame_reads != reads_before + 1 || last_frame_read_edge <= hold_last ||
        last_frame_read_addr[16:8] != page[8:0] || last_frame_read_addr[5:0] != 6'd7)
      fail($sformatf("hits_hold: %0d frame reads, the last %h at edge %0d, expected line 7 of set %0d after edge %0d",
                     frame_reads - reads_before, last_frame_read_addr, last_frame_read_edge, page[8:0], hold_last));
    read_counter(REG_HITS, value);
    note($sformatf("hits_hold: HITS reads %0d after the release", value));
    if (value != hits_before + 1)
      fail($sformatf("hits_hold: HITS reads %0d after the frame read was accepted, expected %0d", value,
                     hits_before + 1));
  endtask

  // copy_hold run

  task automatic test_copy_hold();
    logic [33:0]     page;
    int unsigned     value;
    longint unsigned writes_before;
    longint unsigned accepted;

    sched_ready_pct  = 100;
    read_latency_min = 20;
    read_latency_max = 20;
    reg_write(REG_HOT_THRESHOLD, 2);
    reg_write(REG_AGING_PERIOD, 0);
    set_ctrl(1'b1, 1'b1);
    reg_write(REG_COPY_LINES, 0);
    read_counter(REG_PROMOTIONS, value);
    if (value != 0)
      fail($sformatf("copy_hold: PROMOTIONS reads %0d before the first promotion", value));

    // hold the tenth copy write into the page's frame
    note("copy_hold: promote one page, holding its tenth copy write on the link");
    page          = make_page(9'd333, 19'd3400);
    writes_before = frame_writes;
    hold_mask     = {1'b1, 1'b1, 17'h1_FFFF, 9'h1FF, 8'd0};
    hold_value    = {1'b1, 1'b0, cfg_base, page[8:0], 8'd0};
    hold_skip     = 9;
    hold_length   = 200;
    hold_armed    = 1'b1;
    push_read(page_line_addr(page, 0));
    push_read(page_line_addr(page, 1));
    wait_hold_start("copy_hold");
    while (longint'(cycle) < hold_first + 20)
      @(posedge core_clk);
    read_counter(REG_COPY_LINES, value);
    accepted = frame_writes - writes_before;
    if (longint'(cycle) > hold_last || accepted != 9)
      fail($sformatf("copy_hold: COPY_LINES read ended at edge %0d with %0d copy writes accepted, expected 9 within the hold (edges %0d to %0d)",
                     cycle, accepted, hold_first, hold_last));
    note($sformatf("copy_hold: COPY_LINES reads %0d with %0d copy writes accepted and the next on the link",
                   value, accepted));
    if (value != accepted)
      fail($sformatf("copy_hold: COPY_LINES reads %0d while a copy write is held, %0d accepted at the port", value,
                     accepted));

    // whole page after the release
    wait_host_idle();
    wait_counter(REG_PROMOTIONS, 1, "PROMOTIONS");
    wait_slots_idle();
    read_counter(REG_COPY_LINES, value);
    accepted = frame_writes - writes_before;
    note($sformatf("copy_hold: COPY_LINES reads %0d after the promotion, %0d copy writes accepted", value, accepted));
    if (value != accepted || accepted != 64)
      fail($sformatf("copy_hold: COPY_LINES reads %0d after one promotion, %0d copy writes accepted, expected 64",
                     value, accepted));
    enter_quiet(1'b1);
    read_back('{page});
  endtask

  // Give each test its own process. Verilator copies every task into its
  // caller, and a single process holding all tests takes twenty minutes to build.
  string run_names [21] = '{"workload", "random", "copy_window", "same_set", "dir_row", "victim_race",
                            "lanes", "flush", "core_reset", "ahb_reset", "resets", "sketch", "pm1", "pm2",
                            "pm3", "flush_hold", "flush_stall", "hits_hold", "copy_hold", "victim_write",
                            "late_mark"};
  int    run_now        = -1;
  bit    run_done       = 1'b0;

  function automatic int run_code(string name);
    foreach (run_names[i])
      if (run_names[i] == name)
        return i;
    return -1;
  endfunction

  initial begin
    wait (options_done);
    foreach (run_list[i]) begin
      if (run_code(run_list[i]) < 0) begin
        fail($sformatf("unknown test %0s", run_list[i]));
        finish_run();
      end
      for (int j = 0; j < i; j++)
        if (run_list[j] == run_list[i]) begin
          fail($sformatf("test %0s listed twice", run_list[i]));
          finish_run();
        end
    end
    bring_up();
    foreach (run_list[i]) begin
      if (i > 0)
        restart_block();
      note($sformatf("run %0s", run_list[i]));
      run_done = 1'b0;
      run_now  = run_code(run_list[i]);
      wait (run_done);
      run_now = -1;
    end
    finish_run();
  end

  initial begin
    int code;
    code = run_code("workload");
    wait (run_now == code);
    test_workload();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("random");
    wait (run_now == code);
    test_random();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("copy_window");
    wait (run_now == code);
    test_copy_window();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("same_set");
    wait (run_now == code);
    test_same_set();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("dir_row");
    wait (run_now == code);
    test_dir_row();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("victim_race");
    wait (run_now == code);
    test_victim_race();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("lanes");
    wait (run_now == code);
    test_lanes();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("flush");
    wait (run_now == code);
    test_flush();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("core_reset");
    wait (run_now == code);
    test_core_reset();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("ahb_reset");
    wait (run_now == code);
    test_ahb_reset();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("resets");
    wait (run_now == code);
    test_resets();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("sketch");
    wait (run_now == code);
    test_sketch();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("pm1");
    wait (run_now == code);
    test_pm1();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("pm2");
    wait (run_now == code);
    test_pm2();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("pm3");
    wait (run_now == code);
    test_pm3();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("flush_hold");
    wait (run_now == code);
    test_flush_hold();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("flush_stall");
    wait (run_now == code);
    test_flush_stall();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("hits_hold");
    wait (run_now == code);
    test_hits_hold();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("copy_hold");
    wait (run_now == code);
    test_copy_hold();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("victim_write");
    wait (run_now == code);
    test_victim_write();
    drain_run();
    run_done = 1'b1;
  end

  initial begin
    int code;
    code = run_code("late_mark");
    wait (run_now == code);
    test_late_mark();
    drain_run();
    run_done = 1'b1;
  end

endmodule
