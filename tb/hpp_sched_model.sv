// Channel scheduler, DIMM and PHY model

module hpp_sched_model
  import hpp_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rck0,
  input  logic         rck1,

  input  logic         sched_cmd_valid,
  output logic         sched_cmd_ready,
  input  logic         sched_cmd_write,
  input  logic         sched_cmd_pmem,
  input  logic         sched_cmd_sub,
  input  logic [33:0]  sched_cmd_addr,

  output logic         phy_rd0_valid,
  output logic [287:0] phy_rd0_data,
  output logic         phy_rd1_valid,
  output logic [287:0] phy_rd1_data,

  input  logic         phy_wr0_valid,
  input  logic [287:0] phy_wr0_data,
  input  logic         phy_wr1_valid,
  input  logic [287:0] phy_wr1_data
);

  typedef struct {
    key_t            key;
    longint unsigned accepted;
    longint unsigned due;
    bit              taken;
    line_t           data;
  } read_t;

  typedef struct {
    key_t            key;
    longint unsigned accepted;
    logic [287:0]    beat0;
  } write_t;

  read_t  read_queue  [2][$];
  write_t write_queue [2][$];

  logic         lane_valid [2] = '{1'b0, 1'b0};
  logic [287:0] lane_data  [2] = '{288'd0, 288'd0};
  bit           beat1_due  [2] = '{1'b0, 1'b0};
  longint signed last_beat1 [2] = '{-1, -2};
  logic [287:0] beat1_data [2] = '{288'd0, 288'd0};
  bit           line_real  [2] = '{1'b0, 1'b0};
  int unsigned  open_last  [2] = '{0, 0};
  bit           beat1_sent [2] = '{1'b0, 1'b0};

  assign phy_rd0_valid = lane_valid[0];
  assign phy_rd0_data  = lane_data[0];
  assign phy_rd1_valid = lane_valid[1];
  assign phy_rd1_data  = lane_data[1];

  logic         wr_valid [2];
  logic [287:0] wr_data  [2];
  assign wr_valid[0] = phy_wr0_valid;
  assign wr_valid[1] = phy_wr1_valid;
  assign wr_data[0]  = phy_wr0_data;
  assign wr_data[1]  = phy_wr1_data;

  logic [287:0]    wr_data_last [2]  = '{288'd0, 288'd0};
  longint signed   last_write [2]    = '{-10, -10};
  bit              offer_held        = 1'b0;
  logic [37:0]     offer_fields      = '0;
  bit              reset_seen        = 1'b0;
  bit              ready_draw        = 1'b0;
  int unsigned     burst_left        = 0;
  initial sched_cmd_ready = 1'b0;

  // drop everything accepted before a core reset
  always @(negedge core_rst_n) begin
    for (int s = 0; s < 2; s++) begin
      read_queue[s].delete();
      write_queue[s].delete();
    end
    reads_pending = 0;
    reads_open    = '{0, 0};
    line_real     = '{1'b0, 1'b0};
    beat1_sent    = '{1'b0, 1'b0};
    offer_held    = 1'b0;
    hold_armed    = 1'b0;
    hold_first    = -1;
    hold_last     = -2;
    burst_left    = 0;
  end

  always @(posedge core_clk) begin
    logic [37:0] fields;
    bit          expect_beat;
    int          beat;
    line_t       line;

    reset_seen = reset_seen | !core_rst_n;

    // write beats at t+3 and t+4
    for (int s = 0; s < 2; s++) begin
      expect_beat = 1'b0;
      beat        = 0;
      while (write_queue[s].size() > 0 && write_queue[s][0].accepted + 4 < cycle)
        void'(write_queue[s].pop_front());
      if (write_queue[s].size() > 0) begin
        if (write_queue[s][0].accepted + 3 == cycle) begin
          expect_beat = 1'b1;
          beat        = 0;
        end else if (write_queue[s][0].accepted + 4 == cycle) begin
          expect_beat = 1'b1;
          beat        = 1;
        end
      end
      if (core_rst_n) begin
        if (wr_valid[s] && !expect_beat)
          fail($sformatf("write lane %0d: beat at edge %0d with no write due", s, cycle));
        if (!wr_valid[s] && expect_beat)
          fail($sformatf("write lane %0d: beat %0d of the write accepted at edge %0d missing at edge %0d",
                         s, beat, write_queue[s][0].accepted, cycle));
        if (!wr_valid[s] && wr_data[s] !== wr_data_last[s])
          fail($sformatf("write lane %0d: data changed at edge %0d without a beat", s, cycle));
      end
      if (expect_beat && beat == 0) begin
        write_queue[s][0].beat0 = wr_data[s];
      end else if (expect_beat) begin
        line[255:0]   = write_queue[s][0].beat0[255:0];
        line[511:256] = wr_data[s][255:0];
        line[543:512] = write_queue[s][0].beat0[287:256];
        line[575:544] = wr_data[s][287:256];
        if (core_rst_n && wr_valid[s])
          dimm_mem[write_queue[s][0].key] = line;
        void'(write_queue[s].pop_front());
      end
      wr_data_last[s] = wr_data[s];
    end

    // Take read data at t+4, once every write accepted before the read has landed.
    for (int s = 0; s < 2; s++)
      foreach (read_queue[s][i])
        if (!read_queue[s][i].taken && read_queue[s][i].accepted + 4 <= cycle) begin
          read_queue[s][i].data  = dimm_read(read_queue[s][i].key);
          read_queue[s][i].taken = 1'b1;
        end

    // command link rules
    fields = {sched_cmd_write, sched_cmd_pmem, sched_cmd_sub, sched_cmd_addr, 1'b0};
    if (core_rst_n) begin
      if (offer_held && !sched_cmd_valid)
        fail($sformatf("command withdrawn at edge %0d before it was accepted", cycle));
      if (offer_held && sched_cmd_valid && fields !== offer_fields)
        fail($sformatf("command changed at edge %0d before it was accepted", cycle));
      if (sched_cmd_valid && sched_cmd_sub !== sched_cmd_addr[0])
        fail($sformatf("sched_cmd_sub %0d does not match address %h at edge %0d",
                       sched_cmd_sub, sched_cmd_addr, cycle));
      if (sched_cmd_valid && sched_cmd_write && last_write[sched_cmd_addr[0]] + 1 == longint'(cycle))
        fail($sformatf("write to subchannel %0d offered at edge %0d, the edge after another write",
                       sched_cmd_addr[0], cycle));

      // A beat 1 taken at this very instant still counts, because the block
      // decided on the offer an edge earlier.
      if (sched_cmd_valid && !sched_cmd_write && reads_open[sched_cmd_addr[0]] >= READ_LIMIT)
        fail($sformatf("read to subchannel %0d offered at edge %0d with %0d reads outstanding",
                       sched_cmd_addr[0], cycle, reads_open[sched_cmd_addr[0]]));

      // a due read below the limit must be on the link
      if (due_read_sub >= 0 && due_read_edge == cycle && !sched_cmd_valid &&
          open_last[due_read_sub] < READ_LIMIT)
        fail($sformatf("read to subchannel %0d held off the link at edge %0d with %0d reads outstanding at the edge before",
                       due_read_sub, cycle, open_last[due_read_sub]));
    end

    // accept a command
    if (core_rst_n && sched_cmd_valid && sched_cmd_ready) begin
      if (sched_cmd_write) begin
        write_queue[sched_cmd_addr[0]].push_back('{key: {sched_cmd_pmem, sched_cmd_addr},
                                                   accepted: cycle, beat0: '0});
        last_write[sched_cmd_addr[0]] = longint'(cycle);
        cmd_writes++;
      end else begin
        read_queue[sched_cmd_addr[0]].push_back('{key: {sched_cmd_pmem, sched_cmd_addr},
                                                  accepted: cycle,
                                                  due: cycle + $urandom_range(read_latency_max, read_latency_min),
                                                  taken: 1'b0, data: '0});
        reads_pending++;
        reads_open[sched_cmd_addr[0]]++;
        if (reads_open[sched_cmd_addr[0]] > reads_open_max[sched_cmd_addr[0]])
          reads_open_max[sched_cmd_addr[0]] = reads_open[sched_cmd_addr[0]];
        cmd_reads++;
      end
    end
    offer_held   = core_rst_n && sched_cmd_valid && !sched_cmd_ready;
    open_last    = reads_open;
    offer_fields = fields;

    ready_draw = ($urandom_range(99) < sched_ready_pct);
    if (burst_left > 0) begin
      burst_left--;
      ready_draw = 1'b0;
    end else if (burst_rate > 0 && $urandom_range(999) < burst_rate) begin
      burst_left = $urandom_range(burst_max, 1) - 1;
      ready_draw = 1'b0;
    end
  end

  // The ready for edge c+1 is set in the cycle after edge c, once the
  // command of that cycle is on the link, so that a hold can start on a
  // command in the first cycle it is offered.
  always @(negedge core_clk) begin
    logic [35:0] fields;
    bit          held;
    fields = {sched_cmd_write, sched_cmd_pmem, sched_cmd_addr};
    if (hold_armed && core_rst_n && sched_cmd_valid && !offer_held && (fields & hold_mask) == hold_value) begin
      if (hold_skip > 0) begin
        hold_skip--;
      end else begin
        hold_armed  = 1'b0;
        hold_fields = fields;
        hold_first  = longint'(cycle) + 1;
        hold_last   = longint'(cycle) + longint'(hold_length);
      end
    end
    held = longint'(cycle) + 1 >= hold_first && longint'(cycle) + 1 <= hold_last;
    sched_cmd_ready = ready_draw && !held;
  end

  // drive read lanes at falling rck
  task automatic lane_drive(int s);
    read_t r;
    line_t noise;
    if (beat1_due[s]) begin
      lane_valid[s] = 1'b1;
      lane_data[s]  = beat1_data[s];
      beat1_due[s]  = 1'b0;
      beat1_sent[s] = line_real[s];
      line_real[s]  = 1'b0;
      last_beat1[s] = longint'(cycle);
      if (last_beat1[1 - s] == longint'(cycle))
        lines_together++;
    end else if (core_rst_n && !hold_reads && read_queue[s].size() > 0 &&
                 read_queue[s][0].taken && cycle >= read_queue[s][0].due) begin
      r = read_queue[s].pop_front();
      lane_valid[s] = 1'b1;
      lane_data[s]  = {r.data[543:512], r.data[255:0]};
      beat1_data[s] = {r.data[575:544], r.data[511:256]};
      beat1_due[s]  = 1'b1;
      line_real[s]  = 1'b1;
      reads_pending--;
      lane_lines[s]++;
    end else if (!core_rst_n && reset_garbage && reset_seen && $urandom_range(3) == 0) begin
      noise         = random_line();
      lane_valid[s] = 1'b1;
      lane_data[s]  = noise[287:0];
    end else begin
      lane_valid[s] = 1'b0;
      if ($urandom_range(7) == 0) begin
        noise        = random_line();
        lane_data[s] = noise[287:0];
      end
    end
  endtask

  always @(negedge rck0) lane_drive(0);
  always @(negedge rck1) lane_drive(1);

  // count beat 1 as taken at the rck edge
  task automatic lane_take(int s);
    if (beat1_sent[s] && reads_open[s] > 0)
      reads_open[s]--;
    beat1_sent[s] = 1'b0;
  endtask

  always @(posedge rck0) lane_take(0);
  always @(posedge rck1) lane_take(1);

endmodule
