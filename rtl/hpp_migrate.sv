// Copy slots and copy buffer

module hpp_migrate
  import hpp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Configuration and status
  input  logic              promote_enable,
  input  logic              flush_start,
  input  logic [16:0]       promo_base,
  output logic              flush_busy,
  output logic              flush_done,

  // Hot list
  input  logic              candidate_valid,
  input  logic [33:0]       candidate_page,
  output logic              candidate_take,
  output logic              candidate_discard,
  output logic              candidate_defer,
  output logic              candidate_retry,
  output logic [3:0]        hot_busy,
  output logic [3:0][33:0]  hot_page,
  output logic              hot_flush,

  // Slot state for the lookup
  output logic [3:0]        slot_active,
  output logic [3:0][8:0]   slot_set,
  output logic [3:0][1:0]   slot_way,
  output logic [3:0]        slot_hot_valid,
  output logic [3:0][24:0]  slot_hot_tag,
  output logic [3:0]        slot_victim_valid,
  output logic [3:0][24:0]  slot_victim_tag,
  output logic [3:0]        slot_release,

  // Demand route
  input  logic [3:0]        route_slot,
  input  logic              route_hot,
  input  logic [5:0]        route_line,
  input  logic [63:0]       route_line_select,
  input  logic              route_write,
  input  logic              route_hit,
  output logic              route_persistent,
  input  logic              demand_take,
  input  logic [3:0]        inflight_next,

  // Directory changes
  output logic              change_valid,
  output change_kind_t      change_kind,
  output logic [8:0]        change_set,
  output logic [1:0]        change_way,
  output logic [24:0]       change_tag,
  output logic              change_dirty,
  input  logic              change_accept,
  input  logic              mark_valid,
  input  logic [8:0]        mark_set,
  input  logic [1:0]        mark_way,

  // Set reads
  output logic              set_read_request,
  output logic [8:0]        set_read_set,
  output logic [24:0]       set_read_tag,
  input  logic              set_read_done,
  input  logic [3:0]        set_entry_valid,
  input  logic [3:0]        set_entry_dirty,
  input  logic [3:0][24:0]  set_entry_tag,
  input  logic [3:0]        set_entry_match,

  // Copy command
  output logic              copy_valid,
  output logic              copy_write,
  output logic              copy_pmem,
  output logic [33:0]       copy_addr,
  output logic              copy_sub,
  output logic [7:0]        copy_id,
  input  logic              copy_take,

  // Copy read returns, by subchannel
  input  logic [1:0]        return_valid_next,
  input  logic [1:0]        return_last_next,
  input  logic [1:0][7:0]   return_id,
  input  logic [1:0][287:0] return_data,

  // Copy write beats
  input  logic [3:0]        copy_beat_half,
  output logic [287:0]      copy_beat_data,
  input  logic              copy_write_done,

  // Events
  output logic              event_demotion
);

  typedef enum logic [3:0] {
    PHASE_FREE,
    PHASE_CHOICE_DRAIN,
    PHASE_DEMOTE,
    PHASE_INVALIDATE,
    PHASE_INVALIDATE_DRAIN,
    PHASE_PROMOTE,
    PHASE_FILL,
    PHASE_FILL_DRAIN,
    PHASE_MARK
  } phase_t;

  typedef enum logic [1:0] {
    CHOOSE_IDLE,
    CHOOSE_READ,
    CHOOSE_DECIDE
  } choose_t;

  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_READ,
    STAGE_FULL,
    STAGE_SENT
  } stage_t;

  localparam logic [6:0] PAGE_LINES = 7'd64;

  // First set bit at or after start, wrapping
  function automatic logic [1:0] rotate_pick(input logic [3:0] request, input logic [1:0] start);
    logic [1:0] pick;
    pick = start;
    for (int offset = 3; offset >= 0; offset--) begin
      if (request[2'(start + 2'(offset))]) begin
        pick = 2'(start + 2'(offset));
      end
    end
    return pick;
  endfunction

  // Buffer row of a slot line
  function automatic logic [6:0] buffer_row(input logic [1:0] slot, input logic [4:0] line);
    return {line[0], slot, line[4:1]};
  endfunction

  // Slot registers
  phase_t      phase_q [4];
  logic [3:0]  hot_valid_q;
  logic [24:0] hot_tag_q [4];
  logic [8:0]  set_q [4];
  logic [1:0]  way_q [4];
  logic [3:0]  victim_valid_q;
  logic [24:0] victim_tag_q [4];
  logic [3:0]  victim_dirty_q;
  logic [6:0]  read_line_q [4];
  logic [6:0]  write_line_q [4];
  logic [63:0] superseded_q [4];
  logic [5:0]  outstanding_q [4];
  logic [3:0]  dest_written_q;
  logic [3:0]  late_mark_q;
  logic [3:0]  drain_q [4];

  // Show the slot state to the lookup and the hot list
  logic [3:0] slot_free;
  logic [3:0] copying;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_free[k] = (phase_q[k] == PHASE_FREE);
      copying[k] = (phase_q[k] == PHASE_DEMOTE) | (phase_q[k] == PHASE_PROMOTE);
      slot_active[k] = !slot_free[k];
      slot_set[k] = set_q[k];
      slot_way[k] = way_q[k];
      slot_hot_valid[k] = hot_valid_q[k];
      slot_hot_tag[k] = hot_tag_q[k];
      slot_victim_valid[k] = victim_valid_q[k];
      slot_victim_tag[k] = victim_tag_q[k];
      hot_busy[k] = !slot_free[k] & hot_valid_q[k];
      hot_page[k] = {hot_tag_q[k], set_q[k]};
    end
  end

  // Route a demand request to a page that a slot holds
  always_comb begin
    route_persistent = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (route_slot[k]) begin
        logic done;
        done = ({1'b0, route_line} < write_line_q[k]) | (|(superseded_q[k] & route_line_select));
        if (route_hot) begin
          case (phase_q[k])
            PHASE_PROMOTE: route_persistent = !(route_write | done);
            PHASE_FILL, PHASE_FILL_DRAIN, PHASE_MARK: route_persistent = 1'b0;
            default: route_persistent = 1'b1;
          endcase
        end else begin
          case (phase_q[k])
            PHASE_CHOICE_DRAIN, PHASE_DEMOTE: route_persistent = route_write | done;
            default: route_persistent = 1'b1;
          endcase
        end
      end
    end
  end

  // Find each slot's next read and write
  logic [3:0] read_ready;
  logic [3:0] read_skip;
  logic [3:0] write_skip;
  logic [3:0] stage_ready;
  logic [3:0] write_more;
  logic [127:0] present_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic read_more;
      logic [6:0] ahead;
      ahead = read_line_q[k] - write_line_q[k];
      read_more = copying[k] & (read_line_q[k] < PAGE_LINES);
      write_more[k] = copying[k] & (write_line_q[k] < read_line_q[k]);
      read_skip[k] = read_more & superseded_q[k][read_line_q[k][5:0]];
      read_ready[k] = read_more & !superseded_q[k][read_line_q[k][5:0]] & (ahead < 7'd32);
      write_skip[k] = write_more[k] & superseded_q[k][write_line_q[k][5:0]];
      stage_ready[k] = write_more[k] & !superseded_q[k][write_line_q[k][5:0]]
                     & present_q[buffer_row(2'(k), write_line_q[k][4:0])];
    end
  end

  // Staging register
  stage_t       stage_state_q;
  logic [1:0]   stage_slot_q;
  logic [5:0]   stage_line_q;
  logic [1:0]   stage_issued_q;
  logic [1:0]   stage_capture_q;
  logic [1:0]   stage_captured_q;
  logic         stage_check_capture_q;
  logic [255:0] stage_data_q [2];
  logic [63:0]  stage_check_q;
  logic [1:0]   stage_turn_q;
  logic [1:0]   stage_pick;
  logic         stage_open;
  logic         stage_start;
  logic         stage_drop;
  logic         stage_write;
  logic [1:0]   bank_read;

  // Register the pick a cycle ahead, to keep it off the check-file read, and
  // check it against this cycle's ready slots
  logic [1:0] stage_pick_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_pick_q <= '0;
    end else begin
      stage_pick_q <= rotate_pick(stage_ready, stage_turn_q);
    end
  end

  assign stage_pick = stage_pick_q;

  // The next line may start while beat 0 of the previous one leaves. Its
  // bank reads follow a cycle later and land after beat 1 has left.
  assign stage_open = (stage_state_q == STAGE_IDLE)
                    | ((stage_state_q == STAGE_SENT) & (copy_write_done | !copy_beat_half[0]));
  assign stage_start = stage_open & stage_ready[stage_pick];
  assign stage_drop = ((stage_state_q == STAGE_READ) | (stage_state_q == STAGE_FULL))
                    & write_skip[stage_slot_q];
  assign stage_write = (stage_state_q == STAGE_FULL) & !superseded_q[stage_slot_q][stage_line_q];

  // Form each slot's next read and the staged write. Demotion reads the
  // frame and writes the victim page. Promotion reads the hot page and
  // writes the frame.
  logic [3:0][33:0] read_addr;
  logic [3:0]       read_pmem;
  logic             write_demote;
  logic [33:0]      write_addr;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_pmem[k] = (phase_q[k] != PHASE_DEMOTE);
      if (read_pmem[k]) begin
        read_addr[k] = {hot_tag_q[k][18:0], set_q[k], read_line_q[k][5:0]};
      end else begin
        read_addr[k] = {promo_base, set_q[k], way_q[k], read_line_q[k][5:0]};
      end
    end
  end

  assign write_demote = (phase_q[stage_slot_q] == PHASE_DEMOTE);
  assign write_addr = write_demote ? {victim_tag_q[stage_slot_q][18:0], set_q[stage_slot_q], stage_line_q}
                                   : {promo_base, set_q[stage_slot_q], way_q[stage_slot_q], stage_line_q};

  // Copy command offer
  logic        offer_valid_q;
  logic        offer_write_q;
  logic [1:0]  offer_slot_q;
  logic [5:0]  offer_line_q;
  logic        offer_pmem_q;
  logic [33:0] offer_addr_q;
  logic        take_write;
  logic        take_read;

  // Pick a slot to read from last cycle's ready slots, then check the
  // pick against this cycle's. The pick is held one-hot, and is formed for
  // both outcomes of the read turn so that the copy take only selects.
  logic [1:0] read_turn_q;
  logic [3:0] read_pick_q;
  logic [3:0] read_pick_addr_q;
  logic [1:0] read_pick;
  logic [1:0] pick_after_take;
  logic [1:0] pick_after_hold;
  logic       pick_valid;

  assign pick_after_take = rotate_pick(read_ready, offer_slot_q + 2'd1);
  assign pick_after_hold = rotate_pick(read_ready, read_turn_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pick_q <= 4'b0001;
    end else begin
      read_pick_q <= 4'b0001 << (take_read ? pick_after_take : pick_after_hold);
    end
  end

  // Keep a second copy of the pick for the address multiplexer, apart from
  // the first by the keep attribute
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pick_addr_q <= 4'b0001;
    end else begin
      read_pick_addr_q <= 4'b0001 << (take_read ? pick_after_take : pick_after_hold);
    end
  end

  assign read_pick = {read_pick_q[3] | read_pick_q[2], read_pick_q[3] | read_pick_q[1]};
  assign pick_valid = stage_write | (|(read_ready & read_pick_q));

  // Read the picked slot's line and addresses through the one-hot pick
  logic [5:0]  picked_line;
  logic        picked_pmem;
  logic [33:0] picked_addr;
  logic [3:0]  picked_line_equal;

  always_comb begin
    picked_line = '0;
    picked_pmem = 1'b0;
    picked_addr = '0;
    for (int k = 0; k < 4; k++) begin
      picked_line = picked_line | ({6{read_pick_q[k]}} & read_line_q[k][5:0]);
      picked_pmem = picked_pmem | (read_pick_addr_q[k] & read_pmem[k]);
      picked_addr = picked_addr | ({34{read_pick_addr_q[k]}} & read_addr[k]);
      picked_line_equal[k] = (route_line == read_line_q[k][5:0]);
    end
  end

  // Register the offer, to keep the pick off the arbitration path. A taken
  // offer is not refreshed in the same edge, since the pick did not see it
  // leave, and neither is one whose line a demand write supersedes in that
  // edge.
  logic [1:0]  pick_slot;
  logic [5:0]  pick_line;
  logic        pick_superseded;
  logic        stage_hit;
  logic        read_hit;

  assign pick_slot = stage_write ? stage_slot_q : read_pick;
  assign pick_line = stage_write ? stage_line_q : picked_line;
  assign stage_hit = route_slot[stage_slot_q] & (route_line == stage_line_q);
  assign read_hit = |(read_pick_q & route_slot & picked_line_equal);
  assign pick_superseded = demand_take & route_write & (stage_write ? stage_hit : read_hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q <= 1'b0;
    end else begin
      offer_valid_q <= pick_valid & !copy_take & !pick_superseded;
    end
  end

  always_ff @(posedge clk) begin
    offer_write_q <= stage_write;
    offer_slot_q <= pick_slot;
    offer_line_q <= pick_line;
    offer_pmem_q <= stage_write ? write_demote : picked_pmem;
    offer_addr_q <= stage_write ? write_addr : picked_addr;
  end

  assign copy_valid = offer_valid_q;
  assign copy_write = offer_write_q;
  assign copy_pmem = offer_pmem_q;
  assign copy_addr = offer_addr_q;
  assign copy_id = {offer_slot_q, offer_line_q};
  assign take_write = copy_take & offer_write_q;
  assign take_read = copy_take & !offer_write_q;

  // Give the arbiter its own copy of the offer's subchannel. The keep
  // attribute stops synthesis from merging it with the address.
  logic offer_sub_q;

  (* keep *)
  always_ff @(posedge clk) begin
    offer_sub_q <= stage_write ? write_addr[0] : picked_addr[0];
  end

  assign copy_sub = offer_sub_q;

  // Hold a copy write from its take until its beat 1 leaves the lane. The
  // take only moves it into the command arbiter, which may hold it for the
  // scheduler for any number of cycles, so the copy ends on the beat.
  logic       sent_valid_q;
  logic [1:0] sent_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid_q <= 1'b0;
    end else if (take_write) begin
      sent_valid_q <= 1'b1;
    end else if (copy_write_done) begin
      sent_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_write) begin
      sent_slot_q <= stage_slot_q;
    end
  end

  // Register the steering of the read beats here, beside the copy buffer
  logic [1:0] return_valid;
  logic [1:0] return_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_last <= '0;
    end else begin
      return_valid <= return_valid_next;
      return_last <= return_last_next;
    end
  end

  // Keep the check bits of beat 0, per lane
  logic [1:0][63:0] lane_check;
  logic [1:0][1:0]  lane_slot;

  for (genvar s = 0; s < 2; s++) begin : g_lane
    logic [31:0] check_low_q;

    always_ff @(posedge clk) begin
      if (return_valid[s] & !return_last[s]) begin
        check_low_q <= return_data[s][287:256];
      end
    end

    assign lane_check[s] = {return_data[s][287:256], check_low_q};
    assign lane_slot[s] = return_id[s][7:6];
  end

  // Write the check-bit file, one lane a cycle later on a clash
  logic        hold_valid_q;
  logic [7:0]  hold_id_q;
  logic        hold_lane_q;
  logic [63:0] hold_data_q;
  logic        check_turn_q;
  logic        check_write;
  logic        check_lane;
  logic [7:0]  check_id;
  logic [63:0] check_data;
  logic [1:0]  line_end;
  logic        clash;

  assign line_end = return_valid & return_last;
  assign clash = line_end[0] & line_end[1];

  always_comb begin
    check_write = 1'b1;
    check_lane = 1'b0;
    if (hold_valid_q) begin
      check_lane = hold_lane_q;
    end else if (clash) begin
      check_lane = check_turn_q;
    end else if (line_end[1]) begin
      check_lane = 1'b1;
    end else if (!line_end[0]) begin
      check_write = 1'b0;
    end
    if (hold_valid_q) begin
      check_id = hold_id_q;
      check_data = hold_data_q;
    end else if (check_lane) begin
      check_id = return_id[1];
      check_data = lane_check[1];
    end else begin
      check_id = return_id[0];
      check_data = lane_check[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      check_turn_q <= 1'b0;
    end else begin
      hold_valid_q <= clash & !hold_valid_q;
      if (clash) begin
        check_turn_q <= !check_turn_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clash) begin
      hold_lane_q <= !check_turn_q;
      hold_id_q <= check_turn_q ? return_id[0] : return_id[1];
      hold_data_q <= check_turn_q ? lane_check[0] : lane_check[1];
    end
  end

  // A line is kept only while its copy still needs it. The row is marked
  // present a cycle after its check bits are written, to keep the id off
  // the superseded lookup.
  logic        written_q;
  logic [5:0]  written_line_q;
  logic [3:0]  written_slot_select_q;
  logic [63:0] written_line_select_q;
  logic [3:0]  check_needed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= 1'b0;
    end else begin
      written_q <= check_write;
    end
  end

  // Hold the slot and line one-hot as well, because they select among the
  // 256 superseded bits and the 128 presence bits
  always_ff @(posedge clk) begin
    written_line_q <= check_id[5:0];
    written_slot_select_q <= 4'b0001 << check_id[7:6];
    written_line_select_q <= 64'd1 << check_id[5:0];
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      check_needed[k] = written_q & written_slot_select_q[k] & copying[k]
                      & ({1'b0, written_line_q} >= write_line_q[k])
                      & !(|(superseded_q[k] & written_line_select_q));
    end
  end

  // Copy buffer banks, bank 2s+h holding half h of subchannel s
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][5:0]   bank_addr;
  logic [3:0][255:0] bank_wdata;
  logic [3:0][255:0] bank_rdata;
  logic [63:0]       check_rdata;
  logic              stage_sub;

  assign stage_sub = stage_line_q[0];

  // Read beats always win the bank, and staging reads take the other cycles
  logic [3:0] bank_read_request;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic lane_write;

    assign lane_write = return_valid[b / 2] & (return_last[b / 2] == 1'(b % 2));
    assign bank_read_request[b] = !lane_write & (stage_state_q == STAGE_READ) & (stage_sub == 1'(b / 2))
                                & !stage_issued_q[b % 2];
    assign bank_ce[b] = lane_write | bank_read_request[b];
    assign bank_we[b] = lane_write;
    assign bank_addr[b] = lane_write ? {return_id[b / 2][7:6], return_id[b / 2][4:1]}
                                     : {stage_slot_q, stage_line_q[4:1]};
    assign bank_wdata[b] = return_data[b / 2][255:0];

    hpp_sram_64x256 u_copy_ram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  assign bank_read = stage_sub ? bank_read_request[3:2] : bank_read_request[1:0];

  // Read the check bits whenever the stage is open, to keep the ready check
  // off the read enable. Only the read of a started line is captured.
  hpp_sram_rf128x64 u_check_ram (
    .rclk  (clk),
    .ren   (stage_open),
    .raddr (buffer_row(stage_pick, write_line_q[stage_pick][4:0])),
    .rdata (check_rdata),
    .wclk  (clk),
    .wen   (check_write),
    .waddr (buffer_row(check_id[7:6], check_id[4:0])),
    .wdata (check_data),
    .wmask ('1)
  );

  // Step the staging sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_state_q <= STAGE_IDLE;
      stage_turn_q <= '0;
      stage_issued_q <= '0;
      stage_capture_q <= '0;
      stage_captured_q <= '0;
      stage_check_capture_q <= 1'b0;
    end else begin
      stage_capture_q <= bank_read;
      stage_check_capture_q <= stage_start;
      if (stage_start) begin
        stage_state_q <= STAGE_READ;
        stage_turn_q <= stage_pick + 2'd1;
        stage_issued_q <= '0;
        stage_captured_q <= '0;
      end else if (stage_state_q == STAGE_READ) begin
        stage_issued_q <= stage_issued_q | bank_read;
        stage_captured_q <= stage_captured_q | stage_capture_q;
        if (stage_drop) begin
          stage_state_q <= STAGE_IDLE;
        end else if ((stage_captured_q | stage_capture_q) == 2'b11) begin
          stage_state_q <= STAGE_FULL;
        end
      end else if (stage_state_q == STAGE_FULL) begin
        if (stage_drop) begin
          stage_state_q <= STAGE_IDLE;
        end else if (take_write) begin
          stage_state_q <= STAGE_SENT;
        end
      end else if ((stage_state_q == STAGE_SENT) & copy_write_done) begin
        stage_state_q <= STAGE_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_start) begin
      stage_slot_q <= stage_pick;
      stage_line_q <= write_line_q[stage_pick][5:0];
    end
  end

  // Clock each staged half only when it is captured
  for (genvar h = 0; h < 2; h++) begin : g_stage
    logic stage_clk;

    hpp_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_capture_q[h]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    logic [255:0] half_q;

    always_ff @(posedge stage_clk) begin
      half_q <= bank_rdata[2 * stage_sub + h];
    end

    assign stage_data_q[h] = half_q;
  end

  logic check_clk;

  hpp_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (stage_check_capture_q),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    stage_check_q <= check_rdata;
  end

  // Each 72-bit slice has its own copy of the half select
  logic [287:0] stage_upper;
  logic [287:0] stage_lower;

  assign stage_upper = {stage_check_q[63:32], stage_data_q[1]};
  assign stage_lower = {stage_check_q[31:0], stage_data_q[0]};

  for (genvar slice = 0; slice < 4; slice++) begin : g_beat_slice
    assign copy_beat_data[72 * slice +: 72] = copy_beat_half[slice] ? stage_upper[72 * slice +: 72]
                                                                    : stage_lower[72 * slice +: 72];
  end

  // Track the presence of each buffer row. A row is cleared when the read
  // that reuses it is issued, which is before the writer can look at it,
  // and set when its line's check bits are written and still needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_q <= '0;
    end else begin
      if (take_read) begin
        present_q[buffer_row(offer_slot_q, offer_line_q[4:0])] <= 1'b0;
      end
      for (int k = 0; k < 4; k++) begin
        for (int line = 0; line < 32; line++) begin
          if (check_needed[k] & (written_line_select_q[line] | written_line_select_q[line + 32])) begin
            present_q[buffer_row(2'(k), 5'(line))] <= 1'b1;
          end
        end
      end
    end
  end

  // Chooser
  choose_t     choose_state_q;
  logic        choose_flush_q;
  logic [24:0] choose_tag_q;
  logic [8:0]  choose_set_q;
  logic [3:0]  victim_entry_valid_q;
  logic [3:0]  victim_entry_dirty_q;
  logic [3:0]  victim_entry_match_q;
  logic [24:0] victim_entry_tag_q [4];
  logic [1:0]  rotate_q;

  // Flush walk
  logic        flush_pending_q;
  logic        flush_walk_q;
  logic        walk_done_q;
  logic [8:0]  walk_set_q;
  logic        flush_done_q;

  // Find the lowest free slot, leaving out one being assigned
  logic       any_free;
  logic [1:0] free_slot;
  logic       assign_valid_q;
  logic [1:0] assign_slot_q;
  logic [3:0] open_slot;
  logic [3:0] assigned;

  always_comb begin
    free_slot = '0;
    for (int k = 3; k >= 0; k--) begin
      open_slot[k] = slot_free[k] & !(assign_valid_q & (assign_slot_q == 2'(k)));
      if (open_slot[k]) begin
        free_slot = 2'(k);
      end
    end
  end

  assign any_free = |open_slot;

  // Find ways and pages already held by a slot. The masks are registered to
  // keep the slot compare off the decision, so a decision is dropped when a
  // slot was freed since.
  logic [3:0] held_way;
  logic       held_victim;
  logic       released_q;

  always_ff @(posedge clk) begin
    held_way <= '0;
    held_victim <= 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (!slot_free[k] & (set_q[k] == choose_set_q)) begin
        held_way[way_q[k]] <= 1'b1;
        if (victim_valid_q[k] & (victim_tag_q[k] == choose_tag_q)) begin
          held_victim <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_q <= 1'b0;
    end else begin
      released_q <= |slot_release;
    end
  end

  // Choose the victim: invalid, then clean, then dirty, each from the rotating pointer
  logic [3:0] class_invalid;
  logic [3:0] class_clean;
  logic [3:0] class_dirty;
  logic       victim_found;
  logic [1:0] victim_way;
  logic       flush_found;
  logic [1:0] flush_way;

  assign class_invalid = ~victim_entry_valid_q & ~held_way;
  assign class_clean = victim_entry_valid_q & ~victim_entry_dirty_q & ~held_way;
  assign class_dirty = victim_entry_valid_q & victim_entry_dirty_q & ~held_way;

  always_comb begin
    victim_found = 1'b1;
    if (|class_invalid) begin
      victim_way = rotate_pick(class_invalid, rotate_q);
    end else if (|class_clean) begin
      victim_way = rotate_pick(class_clean, rotate_q);
    end else begin
      victim_way = rotate_pick(class_dirty, rotate_q);
      victim_found = |class_dirty;
    end
  end

  assign flush_found = |(victim_entry_valid_q & ~held_way);
  assign flush_way = rotate_pick(victim_entry_valid_q & ~held_way, 2'd0);

  // Decide on the set just read
  logic deciding;
  logic abort;
  logic duplicate;
  logic take_slot;
  logic [1:0] take_way;

  assign deciding = (choose_state_q == CHOOSE_DECIDE) & !released_q;
  assign abort = !choose_flush_q
               & (!candidate_valid | (candidate_page != {choose_tag_q, choose_set_q})
                  | !promote_enable | flush_pending_q);
  assign duplicate = |(victim_entry_valid_q & victim_entry_match_q);

  assign candidate_take = deciding & !choose_flush_q & !abort & !duplicate & !held_victim & victim_found;
  assign candidate_discard = deciding & !choose_flush_q & !abort & duplicate;
  assign candidate_defer = deciding & !choose_flush_q & !abort & !duplicate & (held_victim | !victim_found);
  assign take_slot = candidate_take | (deciding & choose_flush_q & flush_found);
  assign take_way = choose_flush_q ? flush_way : victim_way;

  // Start a choice when a slot is free
  logic start_flush_read;
  logic start_promote_read;

  assign start_flush_read = flush_walk_q & !walk_done_q & any_free;
  assign start_promote_read = !flush_pending_q & promote_enable & candidate_valid & any_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choose_state_q <= CHOOSE_IDLE;
      rotate_q <= '0;
    end else begin
      case (choose_state_q)
        CHOOSE_IDLE: begin
          if (start_flush_read | start_promote_read) begin
            choose_state_q <= CHOOSE_READ;
          end
        end
        CHOOSE_READ: begin
          if (set_read_done) begin
            choose_state_q <= CHOOSE_DECIDE;
          end
        end
        default: begin
          choose_state_q <= CHOOSE_IDLE;
          if (candidate_take) begin
            rotate_q <= victim_way + 2'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (choose_state_q == CHOOSE_IDLE) begin
      choose_flush_q <= start_flush_read;
      choose_tag_q <= candidate_page[33:9];
      choose_set_q <= start_flush_read ? walk_set_q : candidate_page[8:0];
    end
  end

  assign set_read_request = (choose_state_q == CHOOSE_READ);
  assign set_read_set = choose_set_q;
  assign set_read_tag = choose_tag_q;

  // Keep the set read current with dirty marks. Changes from the slots need
  // no update here: they touch only ways that a slot holds, which the choice
  // leaves out, and a choice is dropped when a slot was freed meanwhile.
  logic change_taken;

  assign change_taken = change_valid & change_accept;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      logic        entry_valid;
      logic        entry_dirty;
      logic        entry_match;
      logic [24:0] entry_tag;
      if (set_read_done) begin
        entry_valid = set_entry_valid[w];
        entry_dirty = set_entry_dirty[w];
        entry_match = set_entry_match[w];
        entry_tag = set_entry_tag[w];
      end else begin
        entry_valid = victim_entry_valid_q[w];
        entry_dirty = victim_entry_dirty_q[w];
        entry_match = victim_entry_match_q[w];
        entry_tag = victim_entry_tag_q[w];
      end
      if (mark_valid & (mark_set == choose_set_q) & (mark_way == 2'(w))) begin
        entry_dirty = 1'b1;
      end
      victim_entry_valid_q[w] <= entry_valid;
      victim_entry_dirty_q[w] <= entry_dirty;
      victim_entry_match_q[w] <= entry_match;
      victim_entry_tag_q[w] <= entry_tag;
    end
  end

  // Run the flush
  logic all_free;
  logic choose_idle;
  logic walk_step;

  assign all_free = (&slot_free) & !assign_valid_q;
  assign choose_idle = (choose_state_q == CHOOSE_IDLE);
  assign walk_step = deciding & choose_flush_q & !flush_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending_q <= 1'b0;
      flush_walk_q <= 1'b0;
      walk_done_q <= 1'b0;
      walk_set_q <= '0;
      flush_done_q <= 1'b0;
    end else begin
      if (flush_start & !flush_pending_q) begin
        flush_pending_q <= 1'b1;
        flush_done_q <= 1'b0;
      end else if (flush_pending_q & !flush_walk_q & all_free & choose_idle) begin
        flush_walk_q <= 1'b1;
        walk_done_q <= 1'b0;
        walk_set_q <= '0;
      end else if (flush_walk_q & walk_done_q & all_free & choose_idle) begin
        flush_pending_q <= 1'b0;
        flush_walk_q <= 1'b0;
        flush_done_q <= 1'b1;
      end
      if (walk_step) begin
        walk_set_q <= walk_set_q + 9'd1;
        walk_done_q <= (walk_set_q == 9'd511);
      end
    end
  end

  assign flush_busy = flush_pending_q;
  assign flush_done = flush_done_q;
  assign hot_flush = flush_pending_q;

  // Request directory changes, lowest slot first
  logic [3:0] change_request;
  logic [1:0] change_slot;

  always_comb begin
    change_slot = '0;
    for (int k = 3; k >= 0; k--) begin
      change_request[k] = (phase_q[k] == PHASE_INVALIDATE) | (phase_q[k] == PHASE_FILL)
                        | (phase_q[k] == PHASE_MARK);
      if (change_request[k]) begin
        change_slot = 2'(k);
      end
    end
  end

  assign change_valid = |change_request;
  assign change_set = set_q[change_slot];
  assign change_way = way_q[change_slot];
  assign change_tag = hot_tag_q[change_slot];
  assign change_dirty = dest_written_q[change_slot];

  always_comb begin
    case (phase_q[change_slot])
      PHASE_FILL: change_kind = CHANGE_FILL;
      PHASE_MARK: change_kind = CHANGE_MARK;
      default: change_kind = CHANGE_INVALIDATE;
    endcase
  end

  // Match returning copy reads to slots
  logic [1:0] return_end [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 2; s++) begin
        return_end[k][s] = line_end[s] & (lane_slot[s] == 2'(k));
      end
    end
  end

  // Step each slot
  logic [3:0] copy_end;
  logic [3:0] drained;
  logic [3:0] change_granted;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      copy_end[k] = copying[k] & (write_line_q[k] == PAGE_LINES) & (outstanding_q[k] == 6'd0)
                  & !(sent_valid_q & (sent_slot_q == 2'(k)));
      drained[k] = (drain_q[k] == 4'd0);
      change_granted[k] = change_taken & (change_slot == 2'(k));
      slot_release[k] = ((phase_q[k] == PHASE_INVALIDATE_DRAIN) & drained[k] & !hot_valid_q[k])
                      | ((phase_q[k] == PHASE_FILL_DRAIN) & drained[k] & !(late_mark_q[k] & !dest_written_q[k]))
                      | ((phase_q[k] == PHASE_MARK) & change_granted[k]);
    end
  end

  assign event_demotion = |(copy_end & {phase_q[3] == PHASE_DEMOTE, phase_q[2] == PHASE_DEMOTE,
                                        phase_q[1] == PHASE_DEMOTE, phase_q[0] == PHASE_DEMOTE});
  assign candidate_retry = |slot_release;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        phase_q[k] <= PHASE_FREE;
      end else if (assigned[k]) begin
        phase_q[k] <= PHASE_CHOICE_DRAIN;
      end else begin
        case (phase_q[k])
          PHASE_CHOICE_DRAIN: begin
            if (drained[k]) begin
              if (!victim_valid_q[k]) begin
                phase_q[k] <= PHASE_PROMOTE;
              end else if (victim_dirty_q[k]) begin
                phase_q[k] <= PHASE_DEMOTE;
              end else begin
                phase_q[k] <= PHASE_INVALIDATE;
              end
            end
          end
          PHASE_DEMOTE: begin
            if (copy_end[k]) begin
              phase_q[k] <= PHASE_INVALIDATE;
            end
          end
          PHASE_INVALIDATE: begin
            if (change_granted[k]) begin
              phase_q[k] <= PHASE_INVALIDATE_DRAIN;
            end
          end
          PHASE_INVALIDATE_DRAIN: begin
            if (drained[k] & hot_valid_q[k]) begin
              phase_q[k] <= PHASE_PROMOTE;
            end else if (drained[k]) begin
              phase_q[k] <= PHASE_FREE;
            end
          end
          PHASE_PROMOTE: begin
            if (copy_end[k]) begin
              phase_q[k] <= PHASE_FILL;
            end
          end
          PHASE_FILL: begin
            if (change_granted[k]) begin
              phase_q[k] <= PHASE_FILL_DRAIN;
            end
          end
          PHASE_FILL_DRAIN: begin
            if (slot_release[k]) begin
              phase_q[k] <= PHASE_FREE;
            end else if (drained[k]) begin
              phase_q[k] <= PHASE_MARK;
            end
          end
          PHASE_MARK: begin
            if (change_granted[k]) begin
              phase_q[k] <= PHASE_FREE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Fix page, way and victim at the choice. The slot takes them a cycle
  // after the decision, to keep the slot registers off the hot-list compare.
  // Requests that compare in between are counted in the choice drain.
  logic        assign_hot_valid_q;
  logic [24:0] assign_hot_tag_q;
  logic [8:0]  assign_set_q;
  logic [1:0]  assign_way_q;
  logic        assign_victim_valid_q;
  logic [24:0] assign_victim_tag_q;
  logic        assign_victim_dirty_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assign_valid_q <= 1'b0;
    end else begin
      assign_valid_q <= take_slot;
    end
  end

  always_ff @(posedge clk) begin
    assign_slot_q <= free_slot;
    assign_hot_valid_q <= !choose_flush_q;
    assign_hot_tag_q <= choose_tag_q;
    assign_set_q <= choose_set_q;
    assign_way_q <= take_way;
    assign_victim_valid_q <= victim_entry_valid_q[take_way];
    assign_victim_tag_q <= victim_entry_tag_q[take_way];
    assign_victim_dirty_q <= victim_entry_dirty_q[take_way]
                           | (mark_valid & (mark_set == choose_set_q) & (mark_way == take_way));
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      assigned[k] = assign_valid_q & (assign_slot_q == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (assigned[k]) begin
        hot_valid_q[k] <= assign_hot_valid_q;
        hot_tag_q[k] <= assign_hot_tag_q;
        set_q[k] <= assign_set_q;
        way_q[k] <= assign_way_q;
        victim_valid_q[k] <= assign_victim_valid_q;
        victim_tag_q[k] <= assign_victim_tag_q;
      end
    end
  end

  // Track the victim's dirty state, including marks that land during the choice drain
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (assigned[k]) begin
        victim_dirty_q[k] <= assign_victim_dirty_q
                           | (mark_valid & (mark_set == assign_set_q) & (mark_way == assign_way_q));
      end else if (mark_valid & (mark_set == set_q[k]) & (mark_way == way_q[k])) begin
        victim_dirty_q[k] <= 1'b1;
      end
    end
  end

  // Count the requests in flight at each drain event
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (assigned[k] | change_granted[k]) begin
        drain_q[k] <= inflight_next;
      end else if (demand_take & !drained[k]) begin
        drain_q[k] <= drain_q[k] - 4'd1;
      end
    end
  end

  // Advance the copy, mark superseded lines and set the dirty flags. A free
  // slot holds its copy state cleared, so a take need not reach it.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic start_copy;
      logic routed;
      logic rule_write;
      logic [1:0] returned;
      logic [5:0] remaining;
      start_copy = slot_free[k] | ((phase_q[k] == PHASE_INVALIDATE_DRAIN) & drained[k]);
      routed = demand_take & route_slot[k];
      rule_write = route_write & (route_hot ? (phase_q[k] == PHASE_PROMOTE)
                                            : ((phase_q[k] == PHASE_CHOICE_DRAIN) | (phase_q[k] == PHASE_DEMOTE)));
      returned = return_end[k];

      if (start_copy) begin
        read_line_q[k] <= '0;
        write_line_q[k] <= '0;
        superseded_q[k] <= '0;
        outstanding_q[k] <= '0;
        dest_written_q[k] <= 1'b0;
        late_mark_q[k] <= 1'b0;
      end else begin
        // Demote a clean victim with zero lines
        if ((phase_q[k] == PHASE_CHOICE_DRAIN) & drained[k] & victim_valid_q[k] & !victim_dirty_q[k]) begin
          read_line_q[k] <= PAGE_LINES;
          write_line_q[k] <= PAGE_LINES;
        end else begin
          if (read_skip[k] | (take_read & (offer_slot_q == 2'(k)))) begin
            read_line_q[k] <= read_line_q[k] + 7'd1;
          end
          if (write_skip[k] | (take_write & (stage_slot_q == 2'(k)))) begin
            write_line_q[k] <= write_line_q[k] + 7'd1;
          end
        end
        // Count the returns first and let the late take select
        remaining = outstanding_q[k] - 6'(returned[0]) - 6'(returned[1]);
        if (take_read & (offer_slot_q == 2'(k))) begin
          outstanding_q[k] <= remaining + 6'd1;
        end else begin
          outstanding_q[k] <= remaining;
        end
        if (routed & rule_write) begin
          superseded_q[k] <= superseded_q[k] | route_line_select;
        end
        if (routed & route_write & route_hot & (phase_q[k] == PHASE_PROMOTE)) begin
          dest_written_q[k] <= 1'b1;
        end
        if (routed & route_write & route_hot & !route_hit
            & ((phase_q[k] == PHASE_FILL) | (phase_q[k] == PHASE_FILL_DRAIN) | (phase_q[k] == PHASE_MARK))) begin
          late_mark_q[k] <= 1'b1;
        end
      end
    end
  end

  // Rotate the read turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn_q <= '0;
    end else if (take_read) begin
      read_turn_q <= offer_slot_q + 2'd1;
    end
  end

  // Check invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(hold_valid_q & (|line_end)));
      assert (!(((stage_state_q == STAGE_READ) | (stage_state_q == STAGE_FULL))
                & ({1'b0, stage_line_q} != write_line_q[stage_slot_q])));
      assert (!(take_slot & !any_free));
      assert (!(take_write & sent_valid_q));
      assert (!(copy_write_done & !sent_valid_q));
    end
  end

endmodule
