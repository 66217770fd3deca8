// Hot-page promoter, one channel

module hpp #(
  parameter int HOT_ENTRIES = 16
) (
  // core clock, reset and scan
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // host request
  input  logic          host_req_valid,
  output logic          host_req_ready,
  input  logic          host_req_write,
  input  logic [45:0]   host_req_addr,
  input  logic [7:0]    host_req_tag,
  input  logic [575:0]  host_req_wdata,

  // host response
  output logic          host_rsp_valid,
  output logic          host_rsp_write,
  output logic [7:0]    host_rsp_tag,
  output logic [575:0]  host_rsp_rdata,

  // scheduler command
  output logic          sched_cmd_valid,
  input  logic          sched_cmd_ready,
  output logic          sched_cmd_write,
  output logic          sched_cmd_pmem,
  output logic          sched_cmd_sub,
  output logic [33:0]   sched_cmd_addr,

  // read lane 0
  input  logic          rck0,
  input  logic          phy_rd0_valid,
  input  logic [287:0]  phy_rd0_data,

  // read lane 1
  input  logic          rck1,
  input  logic          phy_rd1_valid,
  input  logic [287:0]  phy_rd1_data,

  // write lane 0
  output logic          tck0,
  output logic          phy_wr0_valid,
  output logic [287:0]  phy_wr0_data,

  // write lane 1
  output logic          tck1,
  output logic          phy_wr1_valid,
  output logic [287:0]  phy_wr1_data,

  // AHB-Lite slave
  input  logic          hclk,
  input  logic          ahb_hresetn,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic          ahb_hready,
  input  logic [31:0]   ahb_hwdata,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp
);

  // Synchronize the core reset
  logic rst_n;

  hpp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  // Give each large unit its own copy of the reset, one stage behind the
  // synchronizer, so that no reset net spans the block. The read lanes keep
  // the synchronizer output, so that their read side is in reset before the
  // rck side moves the write pointer. The keep attribute holds the copies
  // apart.
  localparam int RESET_HOST = 0;
  localparam int RESET_LOOKUP = 1;
  localparam int RESET_SKETCH = 2;
  localparam int RESET_HOTLIST = 3;
  localparam int RESET_MIGRATE = 4;
  localparam int RESET_CMD = 5;
  localparam int RESET_LANE0 = 6;
  localparam int RESET_LANE1 = 7;
  localparam int RESET_CONTROL = 8;

  logic [8:0] unit_rst_n;

  for (genvar unit = 0; unit < 9; unit++) begin : g_unit_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      unit_rst_n[unit] <= rst_n;
    end
  end

  // Scan chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] scan_in_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_in_unused = scan_in;
  assign scan_out = '0;

  // Configuration and status
  logic        promote_enable;
  logic        sketch_enable;
  logic        flush_start;
  logic [5:0]  pmem_region;
  logic [16:0] promo_base;
  logic [15:0] hot_threshold;
  logic [31:0] aging_period;
  logic        directory_clear_busy;
  logic        sketch_clear_busy;
  logic        flush_busy;
  logic        flush_done;
  logic        sweep_busy;
  logic [3:0]  slot_active;

  // Events
  logic event_request;
  logic event_hit;
  logic event_promotion;
  logic event_demotion;
  logic event_dir_write;
  logic event_sketch_drop;
  logic event_copy_line;

  // Request register to lookup
  logic        pipeline_room_idle;
  logic        pipeline_room_accept;
  logic        accept;
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_tag;
  logic [45:6] request_addr;

  assign event_request = accept;

  // Read lanes
  logic [1:0]        read_beat_pop;
  logic [1:0]        read_beat_pop_last;
  logic [1:0][287:0] read_beat_data;
  logic [1:0]        demand_return_next;
  logic [1:0]        copy_return_next;
  logic [1:0]        return_last_next;
  logic [1:0][7:0]   return_id;

  // Write lanes
  logic [1:0]        write_beat_valid;
  logic [1:0][287:0] write_beat_data;
  logic [287:0]      demand_lower_beat;
  logic [287:0]      demand_upper_beat;
  logic [3:0][7:0]   demand_lower_select;
  logic [3:0][7:0]   demand_upper_select;
  logic              demand_write_pop;
  logic              demand_write_pop_next;
  logic [287:0]      copy_write_data;
  logic [3:0]        copy_write_half;
  logic              copy_write_done;
  logic              tck_enable;

  // Write completions
  logic       completion_offer;
  logic       completion_push;
  logic [7:0] completion_tag;

  // Host links
  hpp_host_if u_host_if (
    .clk                  (core_clk),
    .rst_n                (unit_rst_n[RESET_HOST]),
    .scan_en              (scan_en),
    .host_req_valid       (host_req_valid),
    .host_req_ready       (host_req_ready),
    .host_req_write       (host_req_write),
    .host_req_addr        (host_req_addr),
    .host_req_tag         (host_req_tag),
    .host_req_wdata       (host_req_wdata),
    .host_rsp_valid       (host_rsp_valid),
    .host_rsp_write       (host_rsp_write),
    .host_rsp_tag         (host_rsp_tag),
    .host_rsp_rdata       (host_rsp_rdata),
    .pipeline_room_idle   (pipeline_room_idle),
    .pipeline_room_accept (pipeline_room_accept),
    .accept               (accept),
    .request_valid        (request_valid),
    .request_write        (request_write),
    .request_tag          (request_tag),
    .request_addr         (request_addr),
    .lower_select         (demand_lower_select),
    .upper_select         (demand_upper_select),
    .lower_beat           (demand_lower_beat),
    .upper_beat           (demand_upper_beat),
    .write_pop            (demand_write_pop),
    .write_pop_next       (demand_write_pop_next),
    .read_valid_next      (demand_return_next),
    .read_last_next       (return_last_next),
    .read_tag             (return_id),
    .read_data            (read_beat_data),
    .completion_offer     (completion_offer),
    .completion_push      (completion_push),
    .completion_tag       (completion_tag)
  );

  // Lookup to sketch
  logic        sketch_update_valid;
  logic [33:0] sketch_update_page;

  // Demand command
  logic        demand_valid;
  logic        demand_write;
  logic        demand_pmem;
  logic [33:0] demand_addr;
  logic        demand_sub;
  logic [7:0]  demand_tag;
  logic        demand_hit;
  logic        demand_take;

  // Copy slots
  logic [3:0][8:0]  slot_set;
  logic [3:0][1:0]  slot_way;
  logic [3:0]       slot_hot_valid;
  logic [3:0][24:0] slot_hot_tag;
  logic [3:0]       slot_victim_valid;
  logic [3:0][24:0] slot_victim_tag;
  logic [3:0]       slot_release;
  logic [3:0]       route_slot;
  logic             route_hot;
  logic [5:0]       route_line;
  logic [63:0]      route_line_select;
  logic             route_write;
  logic             route_hit;
  logic             route_persistent;
  logic [3:0]       inflight_next;

  // Directory changes and set reads
  logic                  change_valid;
  hpp_pkg::change_kind_t change_kind;
  logic [8:0]            change_set;
  logic [1:0]            change_way;
  logic [24:0]           change_tag;
  logic                  change_dirty;
  logic                  change_accept;
  logic                  mark_valid;
  logic [8:0]            mark_set;
  logic [1:0]            mark_way;
  logic                  set_read_request;
  logic [8:0]            set_read_set;
  logic [24:0]           set_read_tag;
  logic                  set_read_done;
  logic [3:0]            set_entry_valid;
  logic [3:0]            set_entry_dirty;
  logic [3:0][24:0]      set_entry_tag;
  logic [3:0]            set_entry_match;

  // Directory lookup
  hpp_lookup u_lookup (
    .clk                  (core_clk),
    .rst_n                (unit_rst_n[RESET_LOOKUP]),
    .pmem_region          (pmem_region),
    .promo_base           (promo_base),
    .sketch_clear_busy    (sketch_clear_busy),
    .clear_busy           (directory_clear_busy),
    .accept               (accept),
    .request_valid        (request_valid),
    .request_write        (request_write),
    .request_tag          (request_tag),
    .request_addr         (request_addr),
    .pipeline_room_idle   (pipeline_room_idle),
    .pipeline_room_accept (pipeline_room_accept),
    .sketch_update_valid  (sketch_update_valid),
    .sketch_update_page   (sketch_update_page),
    .demand_valid         (demand_valid),
    .demand_write         (demand_write),
    .demand_pmem          (demand_pmem),
    .demand_addr          (demand_addr),
    .demand_sub           (demand_sub),
    .demand_tag           (demand_tag),
    .demand_hit           (demand_hit),
    .demand_take          (demand_take),
    .slot_active          (slot_active),
    .slot_set             (slot_set),
    .slot_way             (slot_way),
    .slot_hot_valid       (slot_hot_valid),
    .slot_hot_tag         (slot_hot_tag),
    .slot_victim_valid    (slot_victim_valid),
    .slot_victim_tag      (slot_victim_tag),
    .slot_release         (slot_release),
    .route_slot           (route_slot),
    .route_hot            (route_hot),
    .route_line           (route_line),
    .route_line_select    (route_line_select),
    .route_write          (route_write),
    .route_hit            (route_hit),
    .route_persistent     (route_persistent),
    .inflight_next        (inflight_next),
    .change_valid         (change_valid),
    .change_kind          (change_kind),
    .change_set           (change_set),
    .change_way           (change_way),
    .change_tag           (change_tag),
    .change_dirty         (change_dirty),
    .change_accept        (change_accept),
    .mark_valid           (mark_valid),
    .mark_set             (mark_set),
    .mark_way             (mark_way),
    .set_read_request     (set_read_request),
    .set_read_set         (set_read_set),
    .set_read_tag         (set_read_tag),
    .set_read_done        (set_read_done),
    .set_entry_valid      (set_entry_valid),
    .set_entry_dirty      (set_entry_dirty),
    .set_entry_tag        (set_entry_tag),
    .set_entry_match      (set_entry_match),
    .event_promotion      (event_promotion),
    .event_dir_write      (event_dir_write)
  );

  // Access sketch
  logic        estimate_valid;
  logic [33:0] estimate_page;
  logic [15:0] estimate_count;
  logic        sketch_debug_req;
  logic [10:0] sketch_debug_select;
  logic        sketch_debug_ack;
  logic [15:0] sketch_debug_value;

  hpp_sketch u_sketch (
    .clk                 (core_clk),
    .rst_n               (unit_rst_n[RESET_SKETCH]),
    .sketch_enable       (sketch_enable),
    .update_valid        (sketch_update_valid),
    .update_page         (sketch_update_page),
    .estimate_valid      (estimate_valid),
    .estimate_page       (estimate_page),
    .estimate_count      (estimate_count),
    .update_dropped      (event_sketch_drop),
    .aging_period        (aging_period),
    .sweep_busy          (sweep_busy),
    .clear_busy          (sketch_clear_busy),
    .sketch_debug_req    (sketch_debug_req),
    .sketch_debug_select (sketch_debug_select),
    .sketch_debug_ack    (sketch_debug_ack),
    .sketch_debug_value  (sketch_debug_value)
  );

  // Hot list
  logic             candidate_valid;
  logic [33:0]      candidate_page;
  logic             candidate_take;
  logic             candidate_discard;
  logic             candidate_defer;
  logic             candidate_retry;
  logic [3:0]       hot_busy;
  logic [3:0][33:0] hot_page;
  logic             hot_flush;
  logic [4:0]       hot_debug_index;
  logic             hot_debug_valid;
  logic [33:0]      hot_debug_page;
  logic [15:0]      hot_debug_count;

  hpp_hotlist #(
    .HOT_ENTRIES (HOT_ENTRIES)
  ) u_hotlist (
    .clk               (core_clk),
    .rst_n             (unit_rst_n[RESET_HOTLIST]),
    .estimate_valid    (estimate_valid),
    .estimate_page     (estimate_page),
    .estimate_count    (estimate_count),
    .hot_threshold     (hot_threshold),
    .candidate_valid   (candidate_valid),
    .candidate_page    (candidate_page),
    .candidate_take    (candidate_take),
    .candidate_discard (candidate_discard),
    .candidate_defer   (candidate_defer),
    .candidate_retry   (candidate_retry),
    .slot_busy         (hot_busy),
    .slot_page         (hot_page),
    .flush             (hot_flush),
    .hot_debug_index   (hot_debug_index),
    .hot_debug_valid   (hot_debug_valid),
    .hot_debug_page    (hot_debug_page),
    .hot_debug_count   (hot_debug_count)
  );

  // Copy command
  logic        copy_valid;
  logic        copy_write;
  logic        copy_pmem;
  logic [33:0] copy_addr;
  logic        copy_sub;
  logic [7:0]  copy_id;
  logic        copy_take;

  // Migration engine
  hpp_migrate u_migrate (
    .clk               (core_clk),
    .rst_n             (unit_rst_n[RESET_MIGRATE]),
    .scan_en           (scan_en),
    .promote_enable    (promote_enable),
    .flush_start       (flush_start),
    .promo_base        (promo_base),
    .flush_busy        (flush_busy),
    .flush_done        (flush_done),
    .candidate_valid   (candidate_valid),
    .candidate_page    (candidate_page),
    .candidate_take    (candidate_take),
    .candidate_discard (candidate_discard),
    .candidate_defer   (candidate_defer),
    .candidate_retry   (candidate_retry),
    .hot_busy          (hot_busy),
    .hot_page          (hot_page),
    .hot_flush         (hot_flush),
    .slot_active       (slot_active),
    .slot_set          (slot_set),
    .slot_way          (slot_way),
    .slot_hot_valid    (slot_hot_valid),
    .slot_hot_tag      (slot_hot_tag),
    .slot_victim_valid (slot_victim_valid),
    .slot_victim_tag   (slot_victim_tag),
    .slot_release      (slot_release),
    .route_slot        (route_slot),
    .route_hot         (route_hot),
    .route_line        (route_line),
    .route_line_select (route_line_select),
    .route_write       (route_write),
    .route_hit         (route_hit),
    .route_persistent  (route_persistent),
    .demand_take       (demand_take),
    .inflight_next     (inflight_next),
    .change_valid      (change_valid),
    .change_kind       (change_kind),
    .change_set        (change_set),
    .change_way        (change_way),
    .change_tag        (change_tag),
    .change_dirty      (change_dirty),
    .change_accept     (change_accept),
    .mark_valid        (mark_valid),
    .mark_set          (mark_set),
    .mark_way          (mark_way),
    .set_read_request  (set_read_request),
    .set_read_set      (set_read_set),
    .set_read_tag      (set_read_tag),
    .set_read_done     (set_read_done),
    .set_entry_valid   (set_entry_valid),
    .set_entry_dirty   (set_entry_dirty),
    .set_entry_tag     (set_entry_tag),
    .set_entry_match   (set_entry_match),
    .copy_valid        (copy_valid),
    .copy_write        (copy_write),
    .copy_pmem         (copy_pmem),
    .copy_addr         (copy_addr),
    .copy_sub          (copy_sub),
    .copy_id           (copy_id),
    .copy_take         (copy_take),
    .return_valid_next (copy_return_next),
    .return_last_next  (return_last_next),
    .return_id         (return_id),
    .return_data       (read_beat_data),
    .copy_beat_half    (copy_write_half),
    .copy_beat_data    (copy_write_data),
    .copy_write_done   (copy_write_done),
    .event_demotion    (event_demotion)
  );

  // Commands and lane steering
  hpp_cmd u_cmd (
    .clk                   (core_clk),
    .rst_n                 (unit_rst_n[RESET_CMD]),
    .demand_valid          (demand_valid),
    .demand_write          (demand_write),
    .demand_pmem           (demand_pmem),
    .demand_addr           (demand_addr),
    .demand_sub            (demand_sub),
    .demand_tag            (demand_tag),
    .demand_hit            (demand_hit),
    .demand_take           (demand_take),
    .copy_valid            (copy_valid),
    .copy_write            (copy_write),
    .copy_pmem             (copy_pmem),
    .copy_addr             (copy_addr),
    .copy_sub              (copy_sub),
    .copy_id               (copy_id),
    .copy_take             (copy_take),
    .sched_cmd_valid       (sched_cmd_valid),
    .sched_cmd_ready       (sched_cmd_ready),
    .sched_cmd_write       (sched_cmd_write),
    .sched_cmd_pmem        (sched_cmd_pmem),
    .sched_cmd_sub         (sched_cmd_sub),
    .sched_cmd_addr        (sched_cmd_addr),
    .beat_pop              (read_beat_pop),
    .beat_pop_last         (read_beat_pop_last),
    .demand_return_next    (demand_return_next),
    .copy_return_next      (copy_return_next),
    .return_last_next      (return_last_next),
    .return_id             (return_id),
    .write_beat_valid      (write_beat_valid),
    .write_beat_data       (write_beat_data),
    .demand_lower_beat     (demand_lower_beat),
    .demand_upper_beat     (demand_upper_beat),
    .demand_lower_select   (demand_lower_select),
    .demand_upper_select   (demand_upper_select),
    .demand_write_pop      (demand_write_pop),
    .demand_write_pop_next (demand_write_pop_next),
    .copy_write_data       (copy_write_data),
    .copy_write_half       (copy_write_half),
    .copy_write_done       (copy_write_done),
    .tck_enable            (tck_enable),
    .completion_offer      (completion_offer),
    .completion_push       (completion_push),
    .completion_tag        (completion_tag),
    .event_hit             (event_hit),
    .event_copy_line       (event_copy_line)
  );

  // Read lanes
  hpp_rd_lane u_rd_lane0 (
    .rck           (rck0),
    .phy_valid     (phy_rd0_valid),
    .phy_data      (phy_rd0_data),
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_pop      (read_beat_pop[0]),
    .beat_pop_last (read_beat_pop_last[0]),
    .beat_data     (read_beat_data[0])
  );

  hpp_rd_lane u_rd_lane1 (
    .rck           (rck1),
    .phy_valid     (phy_rd1_valid),
    .phy_data      (phy_rd1_data),
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_pop      (read_beat_pop[1]),
    .beat_pop_last (read_beat_pop_last[1]),
    .beat_data     (read_beat_data[1])
  );

  // Write lanes
  hpp_wr_lane u_wr_lane0 (
    .clk        (core_clk),
    .rst_n      (unit_rst_n[RESET_LANE0]),
    .scan_en    (scan_en),
    .beat_valid (write_beat_valid[0]),
    .beat_data  (write_beat_data[0]),
    .tck_enable (tck_enable),
    .tck        (tck0),
    .phy_valid  (phy_wr0_valid),
    .phy_data   (phy_wr0_data)
  );

  hpp_wr_lane u_wr_lane1 (
    .clk        (core_clk),
    .rst_n      (unit_rst_n[RESET_LANE1]),
    .scan_en    (scan_en),
    .beat_valid (write_beat_valid[1]),
    .beat_data  (write_beat_data[1]),
    .tck_enable (tck_enable),
    .tck        (tck1),
    .phy_valid  (phy_wr1_valid),
    .phy_data   (phy_wr1_data)
  );

  // Control port
  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  hpp_ahb u_ahb (
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_rst_n    (core_rst_n),
    .clk           (core_clk),
    .rst_n         (unit_rst_n[RESET_CONTROL]),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  hpp_regs #(
    .HOT_ENTRIES (HOT_ENTRIES)
  ) u_regs (
    .clk                 (core_clk),
    .rst_n               (unit_rst_n[RESET_CONTROL]),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .promote_enable      (promote_enable),
    .sketch_enable       (sketch_enable),
    .flush_start         (flush_start),
    .pmem_region         (pmem_region),
    .promo_base          (promo_base),
    .hot_threshold       (hot_threshold),
    .aging_period        (aging_period),
    .clear_busy          (directory_clear_busy | sketch_clear_busy),
    .flush_busy          (flush_busy),
    .flush_done          (flush_done),
    .sweep_busy          (sweep_busy),
    .slot_active         (slot_active),
    .event_request       (event_request),
    .event_hit           (event_hit),
    .event_promotion     (event_promotion),
    .event_demotion      (event_demotion),
    .event_dir_write     (event_dir_write),
    .event_sketch_drop   (event_sketch_drop),
    .event_copy_line     (event_copy_line),
    .sketch_debug_req    (sketch_debug_req),
    .sketch_debug_select (sketch_debug_select),
    .sketch_debug_ack    (sketch_debug_ack),
    .sketch_debug_value  (sketch_debug_value),
    .hot_debug_index     (hot_debug_index),
    .hot_debug_valid     (hot_debug_valid),
    .hot_debug_page      (hot_debug_page),
    .hot_debug_count     (hot_debug_count)
  );

endmodule
