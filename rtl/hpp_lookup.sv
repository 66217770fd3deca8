// Directory lookup pipeline

module hpp_lookup
  import hpp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Configuration and clear sweep
  input  logic [5:0]        pmem_region,
  input  logic [16:0]       promo_base,
  input  logic              sketch_clear_busy,
  output logic              clear_busy,

  // Request register
  input  logic              accept,
  input  logic              request_valid,
  input  logic              request_write,
  input  logic [7:0]        request_tag,
  input  logic [45:6]       request_addr,
  output logic              pipeline_room_idle,
  output logic              pipeline_room_accept,

  // Sketch update
  output logic              sketch_update_valid,
  output logic [33:0]       sketch_update_page,

  // Demand command
  output logic              demand_valid,
  output logic              demand_write,
  output logic              demand_pmem,
  output logic [33:0]       demand_addr,
  output logic              demand_sub,
  output logic [7:0]        demand_tag,
  output logic              demand_hit,
  input  logic              demand_take,

  // Copy slots
  input  logic [3:0]        slot_active,
  input  logic [3:0][8:0]   slot_set,
  input  logic [3:0][1:0]   slot_way,
  input  logic [3:0]        slot_hot_valid,
  input  logic [3:0][24:0]  slot_hot_tag,
  input  logic [3:0]        slot_victim_valid,
  input  logic [3:0][24:0]  slot_victim_tag,
  input  logic [3:0]        slot_release,
  output logic [3:0]        route_slot,
  output logic              route_hot,
  output logic [5:0]        route_line,
  output logic [63:0]       route_line_select,
  output logic              route_write,
  output logic              route_hit,
  input  logic              route_persistent,
  output logic [3:0]        inflight_next,

  // Directory changes
  input  logic              change_valid,
  input  change_kind_t      change_kind,
  input  logic [8:0]        change_set,
  input  logic [1:0]        change_way,
  input  logic [24:0]       change_tag,
  input  logic              change_dirty,
  output logic              change_accept,
  output logic              mark_valid,
  output logic [8:0]        mark_set,
  output logic [1:0]        mark_way,

  // Set reads
  input  logic              set_read_request,
  input  logic [8:0]        set_read_set,
  input  logic [24:0]       set_read_tag,
  output logic              set_read_done,
  output logic [3:0]        set_entry_valid,
  output logic [3:0]        set_entry_dirty,
  output logic [3:0][24:0]  set_entry_tag,
  output logic [3:0]        set_entry_match,

  // Events
  output logic              event_promotion,
  output logic              event_dir_write
);

  localparam int ROUTE_DEPTH = 5;
  localparam int MARK_DEPTH = 4;

  typedef struct packed {
    logic        write;
    logic [7:0]  tag;
    logic [33:0] addr;
    logic        persistent;
    logic        hit;
    logic [1:0]  way;
    logic [3:0]  slot;
    logic        hot;
  } route_t;

  // Clear the directory after reset
  logic       clear_active_q;
  logic [7:0] clear_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active_q <= 1'b1;
      clear_row_q <= '0;
    end else if (clear_active_q) begin
      clear_active_q <= (clear_row_q != 8'd255);
      clear_row_q <= clear_row_q + 8'd1;
    end
  end

  assign clear_busy = clear_active_q;

  // Register the request for the lookup
  logic        s1_valid_q;
  logic        s1_write_q;
  logic        s1_persistent_q;
  logic [7:0]  s1_tag_q;
  logic [45:6] s1_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_write_q <= request_write;
    s1_tag_q <= request_tag;
    s1_addr_q <= request_addr;
    s1_persistent_q <= (request_addr[45:40] == pmem_region);
  end

  // Change register
  logic         op_valid_q;
  change_kind_t op_kind_q;
  logic [8:0]   op_set_q;
  logic [1:0]   op_way_q;
  logic [24:0]  op_tag_q;
  logic         op_dirty_q;
  logic [2:0]   op_marks_before_q;

  // Dirty marks, oldest at index 0
  logic [MARK_DEPTH-1:0][8:0] mark_set_q;
  logic [MARK_DEPTH-1:0][1:0] mark_way_q;
  logic [2:0]                 mark_count_q;
  logic [2:0]                 mark_count_next;
  logic                       mark_push;
  logic                       mark_pop;
  logic                       mark_new;
  logic                       new_valid_q;
  logic [8:0]                 new_set_q;
  logic [1:0]                 new_way_q;

  // Row write in flight
  logic         rmw_valid_q;
  change_kind_t rmw_kind_q;
  logic [8:0]   rmw_set_q;
  logic [1:0]   rmw_way_q;
  logic [24:0]  rmw_tag_q;
  logic         rmw_dirty_q;

  // Port schedule
  logic rmw_gap_q;
  logic port_rmw_read_q;
  logic port_rmw_write_q;
  logic rmw_start;
  logic rmw_take_op;
  logic port_set_read_q;
  logic set_read_cycle_q;
  logic set_read_go;
  logic [8:0]  set_read_set_q;
  logic [24:0] set_read_tag_q;

  // Start a row write two cycles ahead of its read. Requests accepted in
  // those two cycles would need the port, so ready is low for both.
  assign rmw_start = !clear_active_q & (op_valid_q | (mark_count_q != 3'd0) | new_valid_q) & !rmw_gap_q;
  assign rmw_take_op = op_valid_q & (op_marks_before_q == 3'd0);
  assign mark_pop = rmw_gap_q & !rmw_take_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_gap_q <= 1'b0;
      port_rmw_read_q <= 1'b0;
      port_rmw_write_q <= 1'b0;
      rmw_valid_q <= 1'b0;
    end else begin
      rmw_gap_q <= rmw_start;
      port_rmw_read_q <= rmw_gap_q;
      port_rmw_write_q <= port_rmw_read_q;
      if (rmw_gap_q) begin
        rmw_valid_q <= 1'b1;
      end else if (port_rmw_write_q) begin
        rmw_valid_q <= 1'b0;
      end
    end
  end

  // Move the oldest change into the write path
  always_ff @(posedge clk) begin
    if (rmw_gap_q) begin
      if (rmw_take_op) begin
        rmw_kind_q <= op_kind_q;
        rmw_set_q <= op_set_q;
        rmw_way_q <= op_way_q;
        rmw_tag_q <= op_tag_q;
        rmw_dirty_q <= op_dirty_q;
      end else begin
        rmw_kind_q <= CHANGE_MARK;
        rmw_set_q <= mark_set_q[0];
        rmw_way_q <= mark_way_q[0];
      end
    end
  end

  // Accept a change from the slots when the register is free
  assign change_accept = change_valid & !op_valid_q & !clear_active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
      op_marks_before_q <= '0;
    end else if (change_accept) begin
      op_valid_q <= 1'b1;
      op_marks_before_q <= mark_count_next;
    end else begin
      if (rmw_gap_q & rmw_take_op) begin
        op_valid_q <= 1'b0;
      end
      if (mark_pop & (op_marks_before_q != 3'd0)) begin
        op_marks_before_q <= op_marks_before_q - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (change_accept) begin
      op_kind_q <= change_kind;
      op_set_q <= change_set;
      op_way_q <= change_way;
      op_tag_q <= change_tag;
      op_dirty_q <= change_dirty;
    end
  end

  // Set reads take a free port cycle, or make one by dropping ready once
  assign set_read_go = set_read_request & !port_set_read_q & !set_read_cycle_q & !accept
                     & !rmw_gap_q & !port_rmw_read_q & !clear_active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_set_read_q <= 1'b0;
      set_read_cycle_q <= 1'b0;
    end else begin
      port_set_read_q <= set_read_go;
      set_read_cycle_q <= port_set_read_q;
    end
  end

  // The chooser holds set and tag while it waits, so they are taken on
  // every cycle rather than on the go, which depends on the request port
  always_ff @(posedge clk) begin
    set_read_set_q <= set_read_set;
    set_read_tag_q <= set_read_tag;
  end

  // Directory ways
  logic [3:0]        ram_ce;
  logic [3:0]        ram_we;
  logic [7:0]        ram_addr;
  logic [127:0]      ram_wdata;
  logic [3:0][127:0] ram_rdata;

  for (genvar w = 0; w < 4; w++) begin : g_way
    hpp_sram_256x128 u_dir_ram (
      .clk   (clk),
      .ce    (ram_ce[w]),
      .we    (ram_we[w]),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata[w])
    );
  end

  // Keep four copies of the row half and of the one-hot way for the merge,
  // one for each 32 bits of the entry and of the row. The keep attribute
  // holds them apart.
  logic [3:0]      rmw_half_q;
  logic [3:0][3:0] rmw_way_select_q;

  for (genvar copy = 0; copy < 4; copy++) begin : g_rmw_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rmw_gap_q) begin
        rmw_half_q[copy] <= rmw_take_op ? op_set_q[0] : mark_set_q[0][0];
        rmw_way_select_q[copy] <= 4'b0001 << (rmw_take_op ? op_way_q : mark_way_q[0]);
      end
    end
  end

  // Merge the change into the row read a cycle earlier
  logic [127:0] rmw_old_row;
  logic [63:0]  rmw_old_entry;
  logic [63:0]  rmw_new_entry;
  logic [127:0] rmw_row;

  for (genvar slice = 0; slice < 4; slice++) begin : g_rmw_slice
    assign rmw_old_row[32 * slice +: 32] = ({32{rmw_way_select_q[slice][0]}} & ram_rdata[0][32 * slice +: 32])
                                         | ({32{rmw_way_select_q[slice][1]}} & ram_rdata[1][32 * slice +: 32])
                                         | ({32{rmw_way_select_q[slice][2]}} & ram_rdata[2][32 * slice +: 32])
                                         | ({32{rmw_way_select_q[slice][3]}} & ram_rdata[3][32 * slice +: 32]);
  end
  assign rmw_old_entry[31:0] = rmw_half_q[0] ? rmw_old_row[95:64] : rmw_old_row[31:0];
  assign rmw_old_entry[63:32] = rmw_half_q[1] ? rmw_old_row[127:96] : rmw_old_row[63:32];

  always_comb begin
    rmw_new_entry = '0;
    case (rmw_kind_q)
      CHANGE_FILL: begin
        rmw_new_entry[ENTRY_VALID] = 1'b1;
        rmw_new_entry[ENTRY_DIRTY] = rmw_dirty_q;
        rmw_new_entry[ENTRY_TAG_HIGH:ENTRY_TAG_LOW] = rmw_tag_q;
      end
      CHANGE_MARK: begin
        rmw_new_entry = rmw_old_entry;
        rmw_new_entry[ENTRY_DIRTY] = 1'b1;
      end
      default: begin
        rmw_new_entry = '0;
      end
    endcase
  end

  assign rmw_row[63:0] = rmw_half_q[2] ? rmw_old_row[63:0] : rmw_new_entry;
  assign rmw_row[127:64] = rmw_half_q[3] ? rmw_new_entry : rmw_old_row[127:64];

  // Drive the port: clear, row write, row read, set read, then demand
  always_comb begin
    ram_ce = '0;
    ram_we = '0;
    ram_addr = request_addr[20:13];
    ram_wdata = rmw_row;
    if (clear_active_q) begin
      ram_ce = '1;
      ram_we = '1;
      ram_addr = clear_row_q;
      ram_wdata = '0;
    end else if (port_rmw_write_q) begin
      ram_ce[rmw_way_q] = 1'b1;
      ram_we[rmw_way_q] = 1'b1;
      ram_addr = rmw_set_q[8:1];
    end else if (port_rmw_read_q) begin
      ram_ce[rmw_way_q] = 1'b1;
      ram_addr = rmw_set_q[8:1];
    end else if (port_set_read_q) begin
      ram_ce = '1;
      ram_addr = set_read_set_q[8:1];
    end else begin
      ram_ce = {4{request_valid}};
    end
  end

  // Register the set and tag read at each port edge, so the compare starts
  // from flops. Each way has its own copy of the half select, placed by its
  // SRAM, and the keep attribute holds the copies apart.
  logic [8:0]  compare_set;
  logic [24:0] compare_tag;
  logic [3:0]  compare_half_q;

  always_ff @(posedge clk) begin
    compare_set <= port_set_read_q ? set_read_set_q : request_addr[20:12];
    compare_tag <= port_set_read_q ? set_read_tag_q : request_addr[45:21];
  end

  for (genvar w = 0; w < 4; w++) begin : g_half
    (* keep *)
    always_ff @(posedge clk) begin
      compare_half_q[w] <= port_set_read_q ? set_read_set_q[0] : request_addr[12];
    end
  end

  // Match pending changes against the compared set
  logic [3:0] rmw_match;
  logic [3:0] op_match;
  logic [3:0] mark_any;
  logic [3:0] mark_young;
  logic       rmw_tag_equal;
  logic       op_tag_equal;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      rmw_match[w] = rmw_valid_q & (rmw_set_q == compare_set) & (rmw_way_q == 2'(w));
      op_match[w] = op_valid_q & (op_set_q == compare_set) & (op_way_q == 2'(w));
      mark_any[w] = new_valid_q & (new_set_q == compare_set) & (new_way_q == 2'(w));
      mark_young[w] = mark_any[w];
      for (int j = 0; j < MARK_DEPTH; j++) begin
        if ((3'(j) < mark_count_q) & (mark_set_q[j] == compare_set) & (mark_way_q[j] == 2'(w))) begin
          mark_any[w] = 1'b1;
          if (3'(j) >= op_marks_before_q) begin
            mark_young[w] = 1'b1;
          end
        end
      end
    end
  end

  assign rmw_tag_equal = (rmw_tag_q == compare_tag);
  assign op_tag_equal = (op_tag_q == compare_tag);

  // Select each way's entry and compare its tag in five groups of five
  // bits. The keep attribute holds the groups apart, so that synthesis builds
  // a tree behind the SRAM rather than a chain.
  logic [3:0][63:0] raw_entry;

  (* keep *) logic [3:0][4:0] tag_group_equal;

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign raw_entry[w] = compare_half_q[w] ? ram_rdata[w][127:64] : ram_rdata[w][63:0];

    for (genvar group = 0; group < 5; group++) begin : g_group
      assign tag_group_equal[w][group] = (raw_entry[w][ENTRY_TAG_LOW + 5 * group +: 5] == compare_tag[5 * group +: 5]);
    end
  end

  // Forward pending changes over the entries read
  logic [3:0]       entry_valid;
  logic [3:0]       entry_dirty;
  logic [3:0][24:0] entry_tag;
  logic [3:0]       entry_match;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [63:0] raw;
      logic        op_over;
      logic        rmw_over;
      logic        op_dirty_mark;
      logic        rmw_dirty_mark;

      raw = raw_entry[w];
      op_over = op_match[w] & (op_kind_q != CHANGE_MARK);
      rmw_over = rmw_match[w] & (rmw_kind_q != CHANGE_MARK);
      op_dirty_mark = op_match[w] & (op_kind_q == CHANGE_MARK);
      rmw_dirty_mark = rmw_match[w] & (rmw_kind_q == CHANGE_MARK);

      if (op_over) begin
        entry_valid[w] = (op_kind_q == CHANGE_FILL);
        entry_dirty[w] = ((op_kind_q == CHANGE_FILL) & op_dirty_q) | mark_young[w];
        entry_tag[w] = op_tag_q;
        entry_match[w] = (op_kind_q == CHANGE_FILL) & op_tag_equal;
      end else if (rmw_over) begin
        entry_valid[w] = (rmw_kind_q == CHANGE_FILL);
        entry_dirty[w] = ((rmw_kind_q == CHANGE_FILL) & rmw_dirty_q) | op_dirty_mark | mark_any[w];
        entry_tag[w] = rmw_tag_q;
        entry_match[w] = (rmw_kind_q == CHANGE_FILL) & rmw_tag_equal;
      end else begin
        entry_valid[w] = raw[ENTRY_VALID];
        entry_dirty[w] = raw[ENTRY_DIRTY] | rmw_dirty_mark | op_dirty_mark | mark_any[w];
        entry_tag[w] = raw[ENTRY_TAG_HIGH:ENTRY_TAG_LOW];
        entry_match[w] = raw[ENTRY_VALID] & (&tag_group_equal[w]);
      end
    end
  end

  assign set_read_done = set_read_cycle_q;
  assign set_entry_valid = entry_valid;
  assign set_entry_dirty = entry_dirty;
  assign set_entry_tag = entry_tag;
  assign set_entry_match = entry_match;

  // Select the hit way
  logic [3:0] hit_onehot;
  logic       hit;
  logic       hit_dirty;
  logic [1:0] hit_way;

  assign hit_onehot = entry_match & {4{s1_persistent_q}};
  assign hit = |hit_onehot;
  assign hit_dirty = |(hit_onehot & entry_dirty);
  assign hit_way = {hit_onehot[3] | hit_onehot[2], hit_onehot[3] | hit_onehot[1]};

  // Compare the page with the slots
  logic [3:0] hot_match;
  logic [3:0] victim_match;
  logic [3:0] slot_match;
  logic [1:0] slot_match_way;

  always_comb begin
    slot_match_way = '0;
    for (int k = 0; k < 4; k++) begin
      logic set_equal;
      set_equal = slot_active[k] & s1_persistent_q & (slot_set[k] == s1_addr_q[20:12]);
      hot_match[k] = set_equal & slot_hot_valid[k] & (slot_hot_tag[k] == s1_addr_q[45:21]);
      victim_match[k] = set_equal & slot_victim_valid[k] & (slot_victim_tag[k] == s1_addr_q[45:21]);
      if (hot_match[k] | victim_match[k]) begin
        slot_match_way = slot_way[k];
      end
    end
  end

  assign slot_match = hot_match | victim_match;

  // Mark a clean promoted page dirty on its first write. Writes to a victim
  // held by a slot go to its persistent page and leave the frame alone.
  assign mark_new = s1_valid_q & s1_write_q & hit & !hit_dirty & !(|victim_match);

  // Hold a new mark a cycle before it joins the queue, to keep the queue
  // off the compare path. It is forwarded from here like a queued one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid_q <= 1'b0;
    end else begin
      new_valid_q <= mark_new;
    end
  end

  always_ff @(posedge clk) begin
    new_set_q <= s1_addr_q[20:12];
    new_way_q <= hit_way;
  end

  assign mark_push = new_valid_q;
  assign mark_valid = new_valid_q;
  assign mark_set = new_set_q;
  assign mark_way = new_way_q;

  always_comb begin
    mark_count_next = mark_count_q;
    if (mark_push & !mark_pop) begin
      mark_count_next = mark_count_q + 3'd1;
    end else if (mark_pop & !mark_push) begin
      mark_count_next = mark_count_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_count_q <= '0;
    end else begin
      mark_count_q <= mark_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < MARK_DEPTH; j++) begin
      if (mark_push & (3'(j) == mark_count_q - 3'(mark_pop))) begin
        mark_set_q[j] <= new_set_q;
        mark_way_q[j] <= new_way_q;
      end else if (mark_pop & (j < MARK_DEPTH - 1)) begin
        mark_set_q[j] <= mark_set_q[(j + 1) % MARK_DEPTH];
        mark_way_q[j] <= mark_way_q[(j + 1) % MARK_DEPTH];
      end
    end
  end

  // Count pages neither promoted nor held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sketch_update_valid <= 1'b0;
    end else begin
      sketch_update_valid <= s1_valid_q & s1_persistent_q & !hit & !(|slot_match);
    end
  end

  always_ff @(posedge clk) begin
    sketch_update_page <= s1_addr_q[45:12];
  end

  // Register the lookup result
  logic        s2_valid_q;
  logic        s2_write_q;
  logic [7:0]  s2_tag_q;
  logic [33:0] s2_addr_q;
  logic        s2_persistent_q;
  logic        s2_hit_q;
  logic [1:0]  s2_way_q;
  logic [3:0]  s2_slot_q;
  logic        s2_hot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s2_write_q <= s1_write_q;
    s2_tag_q <= s1_tag_q;
    s2_addr_q <= s1_addr_q[39:6];
    s2_persistent_q <= s1_persistent_q;
    s2_hit_q <= hit;
    s2_way_q <= hit ? hit_way : slot_match_way;
    s2_slot_q <= slot_match & ~slot_release;
    s2_hot_q <= |hot_match;
  end

  // Route register queue: the oldest entry in its own register, the others
  // behind it in a ring. Formation reads the head straight from flops.
  localparam int RING_DEPTH = ROUTE_DEPTH - 1;

  route_t                  head_q;
  logic                    head_valid_q;
  route_t [RING_DEPTH-1:0] ring_q;
  logic [1:0]              ring_head_q;
  logic [1:0]              ring_tail_q;
  logic [2:0]              ring_count_q;
  logic [2:0]              route_count;
  route_t                  route_push;
  logic                    ring_empty;
  logic                    push_to_head;
  logic                    push_to_ring;
  logic                    pop_from_ring;

  assign route_push.write = s2_write_q;
  assign route_push.tag = s2_tag_q;
  assign route_push.addr = s2_addr_q;
  assign route_push.persistent = s2_persistent_q;
  assign route_push.hit = s2_hit_q;
  assign route_push.way = s2_way_q;
  assign route_push.slot = s2_slot_q & ~slot_release;
  assign route_push.hot = s2_hot_q;

  assign ring_empty = (ring_count_q == 3'd0);
  assign push_to_head = s2_valid_q & ring_empty & (!head_valid_q | demand_take);
  assign push_to_ring = s2_valid_q & !push_to_head;
  assign pop_from_ring = demand_take & !ring_empty;
  assign route_count = 3'(head_valid_q) + ring_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      ring_head_q <= '0;
      ring_tail_q <= '0;
      ring_count_q <= '0;
    end else begin
      head_valid_q <= push_to_head | pop_from_ring | (head_valid_q & !demand_take);
      ring_head_q <= ring_head_q + 2'(pop_from_ring);
      ring_tail_q <= ring_tail_q + 2'(push_to_ring);
      ring_count_q <= ring_count_q + 3'(push_to_ring) - 3'(pop_from_ring);
    end
  end

  // A freed slot drops out of every queued entry
  route_t                  head_next;
  route_t [RING_DEPTH-1:0] ring_next;

  always_comb begin
    if (push_to_head) begin
      head_next = route_push;
    end else if (pop_from_ring) begin
      head_next = ring_q[ring_head_q];
    end else begin
      head_next = head_q;
    end
    head_next.slot = head_next.slot & ~slot_release;
    // Write the tail slot on every push, so the ring data does not wait for
    // the take. The tail moves only when the entry stays in the ring.
    for (int i = 0; i < RING_DEPTH; i++) begin
      route_t entry;
      if (s2_valid_q & (ring_tail_q == 2'(i))) begin
        entry = route_push;
      end else begin
        entry = ring_q[i];
      end
      entry.slot = entry.slot & ~slot_release;
      ring_next[i] = entry;
    end
  end

  always_ff @(posedge clk) begin
    head_q <= head_next;
    ring_q <= ring_next;
  end

  // Hold the head's line one-hot and its subchannel in flops of their own.
  // The line selects among the 256 superseded bits of the slots, and the
  // subchannel steers the command arbiter. Both are formed for either
  // outcome of the take, which arrives late from the arbiter and only
  // selects. The keep attributes hold the alternatives and the subchannel
  // flop apart from the head.
  logic [5:0]  line_after_take;
  logic [5:0]  line_after_hold;
  logic [63:0] route_line_select_q;
  logic        demand_sub_q;

  (* keep *) logic [63:0] select_after_take;
  (* keep *) logic [63:0] select_after_hold;

  assign line_after_take = !ring_empty ? ring_q[ring_head_q].addr[5:0]
                         : s2_valid_q ? route_push.addr[5:0] : head_q.addr[5:0];
  assign line_after_hold = (s2_valid_q & ring_empty & !head_valid_q) ? route_push.addr[5:0] : head_q.addr[5:0];
  assign select_after_take = 64'd1 << line_after_take;
  assign select_after_hold = 64'd1 << line_after_hold;

  always_ff @(posedge clk) begin
    route_line_select_q <= demand_take ? select_after_take : select_after_hold;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    demand_sub_q <= demand_take ? line_after_take[0] : line_after_hold[0];
  end

  // Form the demand command from the queue head
  route_t head;
  logic   persistent_route;
  logic   use_frame;

  assign head = head_q;
  assign demand_valid = head_valid_q;
  assign route_slot = head.slot;
  assign route_hot = head.hot;
  assign route_line = head.addr[5:0];
  assign route_line_select = route_line_select_q;
  assign route_write = head.write;
  assign route_hit = head.hit;

  assign persistent_route = (|head.slot) ? route_persistent : (head.persistent & !head.hit);
  assign use_frame = head.persistent & !persistent_route;

  assign demand_write = head.write;
  assign demand_pmem = persistent_route;
  assign demand_tag = head.tag;
  assign demand_hit = use_frame;
  assign demand_addr = use_frame ? {promo_base, head.addr[14:6], head.way, head.addr[5:0]} : head.addr;
  assign demand_sub = demand_sub_q;

  // Count requests accepted and not yet offered. Accept and take arrive
  // late in the cycle, so the sum is formed without them and they select.
  // The keep attributes stop synthesis from folding the accept, which comes
  // from the request port, back into the sums.
  logic [3:0] inflight_base;

  (* keep *) logic [3:0] inflight_idle;
  (* keep *) logic [3:0] inflight_accept;

  assign inflight_base = 4'(request_valid) + 4'(s1_valid_q) + 4'(s2_valid_q) + 4'(route_count);
  assign inflight_idle = demand_take ? inflight_base - 4'd1 : inflight_base;
  assign inflight_accept = demand_take ? inflight_base : inflight_base + 4'd1;
  assign inflight_next = accept ? inflight_accept : inflight_idle;

  // Leave room for one more request behind everything in flight, for both
  // outcomes of the request port. A set read waiting for its port cycle
  // makes a bubble whenever a request is taken.
  logic room_base;
  logic set_read_waiting;

  assign set_read_waiting = set_read_request & !port_set_read_q & !set_read_cycle_q;
  assign room_base = !clear_active_q & !sketch_clear_busy & !rmw_start & !rmw_gap_q;
  assign pipeline_room_idle = room_base & !(set_read_waiting & port_rmw_read_q)
                            & (inflight_base <= (demand_take ? 4'(ROUTE_DEPTH) : 4'(ROUTE_DEPTH - 1)));
  assign pipeline_room_accept = room_base & !set_read_waiting
                              & (inflight_base <= (demand_take ? 4'(ROUTE_DEPTH - 1) : 4'(ROUTE_DEPTH - 2)));

  // Report events
  assign event_dir_write = port_rmw_write_q & !clear_active_q;
  assign event_promotion = event_dir_write & (rmw_kind_q == CHANGE_FILL);

  // Check invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (mark_count_q <= 3'(MARK_DEPTH));
      assert (ring_count_q <= 3'(RING_DEPTH));
      assert (!(request_valid & (port_rmw_read_q | port_rmw_write_q | port_set_read_q)));
      assert (!(demand_take & !demand_valid));
    end
  end

endmodule
