// Host request and response links

module hpp_host_if (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Host request link
  input  logic              host_req_valid,
  output logic              host_req_ready,
  input  logic              host_req_write,
  // The byte offset in host_req_addr[5:0] is ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [45:0]       host_req_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]        host_req_tag,
  input  logic [575:0]      host_req_wdata,

  // Host response link
  output logic              host_rsp_valid,
  output logic              host_rsp_write,
  output logic [7:0]        host_rsp_tag,
  output logic [575:0]      host_rsp_rdata,

  // Request register
  input  logic              pipeline_room_idle,
  input  logic              pipeline_room_accept,
  output logic              accept,
  output logic              request_valid,
  output logic              request_write,
  output logic [7:0]        request_tag,
  output logic [45:6]       request_addr,

  // Write data, one port per half, with one-hot entry selects by slice
  input  logic [3:0][7:0]   lower_select,
  input  logic [3:0][7:0]   upper_select,
  output logic [287:0]      lower_beat,
  output logic [287:0]      upper_beat,
  input  logic              write_pop,
  input  logic              write_pop_next,

  // Read data, by subchannel
  input  logic [1:0]        read_valid_next,
  input  logic [1:0]        read_last_next,
  input  logic [1:0][7:0]   read_tag,
  input  logic [1:0][287:0] read_data,

  // Write completions
  input  logic              completion_offer,
  input  logic              completion_push,
  input  logic [7:0]        completion_tag
);

  localparam int WRITE_DEPTH = 8;
  localparam int COMPLETION_DEPTH = 64;

  // Register the request
  logic ready_q;

  assign host_req_ready = ready_q;
  assign accept = host_req_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= host_req_write;
    request_tag <= host_req_tag;
    request_addr <= host_req_addr[45:6];
  end

  // Keep write data in acceptance order until its second beat leaves.
  // Every count that a write changes is formed for both outcomes, and the
  // request port selects last. The keep attributes stop synthesis from
  // folding host_req_valid, which arrives late, back into the sums.
  logic       write_push;
  logic [2:0] write_tail_q;
  logic [3:0] write_count_q;

  (* keep *) logic [2:0] write_tail_pushed;
  (* keep *) logic [3:0] write_count_held;
  (* keep *) logic [3:0] write_count_pushed;

  assign write_push = accept & host_req_write;
  assign write_tail_pushed = write_tail_q + 3'd1;
  assign write_count_held = write_count_q - 4'(write_pop);
  assign write_count_pushed = write_count_q - 4'(write_pop) + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_tail_q <= '0;
      write_count_q <= '0;
    end else begin
      write_tail_q <= write_push ? write_tail_pushed : write_tail_q;
      write_count_q <= write_push ? write_count_pushed : write_count_held;
    end
  end

  // A full buffer can still take a write at an edge that frees its head
  logic write_room_held;
  logic write_room_pushed;

  assign write_room_held = (write_count_held < 4'(WRITE_DEPTH))
                         | ((write_count_held == 4'(WRITE_DEPTH)) & write_pop_next);
  assign write_room_pushed = (write_count_pushed < 4'(WRITE_DEPTH))
                           | ((write_count_pushed == 4'(WRITE_DEPTH)) & write_pop_next);

  // Entries are split by beat. Only one lane can be in beat 0 and one in
  // beat 1 in any cycle, so each half needs a single read port.
  logic [WRITE_DEPTH-1:0][287:0] lower_q;
  logic [WRITE_DEPTH-1:0][287:0] upper_q;

  for (genvar i = 0; i < WRITE_DEPTH; i++) begin : g_write
    logic entry_clk;

    hpp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_push & (write_tail_q == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [287:0] entry_lower_q;
    logic [287:0] entry_upper_q;

    always_ff @(posedge entry_clk) begin
      entry_lower_q <= {host_req_wdata[543:512], host_req_wdata[255:0]};
      entry_upper_q <= {host_req_wdata[575:544], host_req_wdata[511:256]};
    end

    assign lower_q[i] = entry_lower_q;
    assign upper_q[i] = entry_upper_q;
  end

  // Read each half through one-hot selects, one copy for each 72-bit slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_read_slice
    logic [WRITE_DEPTH-1:0][71:0] lower_term;
    logic [WRITE_DEPTH-1:0][71:0] upper_term;

    for (genvar i = 0; i < WRITE_DEPTH; i++) begin : g_term
      assign lower_term[i] = lower_select[slice][i] ? lower_q[i][72 * slice +: 72] : '0;
      assign upper_term[i] = upper_select[slice][i] ? upper_q[i][72 * slice +: 72] : '0;
    end

    always_comb begin
      lower_beat[72 * slice +: 72] = '0;
      upper_beat[72 * slice +: 72] = '0;
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        lower_beat[72 * slice +: 72] = lower_beat[72 * slice +: 72] | lower_term[i];
        upper_beat[72 * slice +: 72] = upper_beat[72 * slice +: 72] | upper_term[i];
      end
    end
  end

  // Reserve a completion entry for every write accepted
  localparam int COMPLETION_BITS = $clog2(COMPLETION_DEPTH);
  localparam int COUNT_BITS = COMPLETION_BITS + 1;

  logic [COMPLETION_DEPTH-1:0][7:0] completion_q;
  logic [COMPLETION_BITS-1:0]       completion_head_q;
  logic [COMPLETION_BITS-1:0]       completion_tail_q;
  logic [COUNT_BITS-1:0]            completion_count_q;
  logic [COUNT_BITS-1:0]            reserved_q;
  logic                             completion_sent;

  (* keep *) logic [COUNT_BITS-1:0] reserved_held;
  (* keep *) logic [COUNT_BITS-1:0] reserved_pushed;

  assign reserved_held = reserved_q - COUNT_BITS'(completion_sent);
  assign reserved_pushed = reserved_q - COUNT_BITS'(completion_sent) + COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= write_push ? reserved_pushed : reserved_held;
    end
  end

  // Write the tag of a held demand write into the tail entry on every
  // cycle, so that the scheduler's acceptance, which comes late, moves only
  // the pointers. The entry is free, because the held write has reserved it.
  (* keep *) logic [COMPLETION_BITS-1:0] completion_tail_pushed;
  (* keep *) logic [COUNT_BITS-1:0]      completion_count_held;
  (* keep *) logic [COUNT_BITS-1:0]      completion_count_pushed;

  assign completion_tail_pushed = completion_tail_q + COMPLETION_BITS'(1);
  assign completion_count_held = completion_count_q - COUNT_BITS'(completion_sent);
  assign completion_count_pushed = completion_count_q - COUNT_BITS'(completion_sent) + COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_head_q <= '0;
      completion_tail_q <= '0;
      completion_count_q <= '0;
    end else begin
      completion_tail_q <= completion_push ? completion_tail_pushed : completion_tail_q;
      completion_head_q <= completion_head_q + COMPLETION_BITS'(completion_sent);
      completion_count_q <= completion_push ? completion_count_pushed : completion_count_held;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_offer) begin
      completion_q[completion_tail_q] <= completion_tag;
    end
  end

  // Decide ready for the next edge: with no request taken, a read taken or a
  // write taken
  (* keep *) logic ready_idle;
  (* keep *) logic ready_read;
  (* keep *) logic ready_write;

  assign ready_idle = pipeline_room_idle & write_room_held & (reserved_held < COUNT_BITS'(COMPLETION_DEPTH));
  assign ready_read = pipeline_room_accept & write_room_held & (reserved_held < COUNT_BITS'(COMPLETION_DEPTH));
  assign ready_write = pipeline_room_accept & write_room_pushed & (reserved_pushed < COUNT_BITS'(COMPLETION_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (accept) begin
      ready_q <= host_req_write ? ready_write : ready_read;
    end else begin
      ready_q <= ready_idle;
    end
  end

  // Register the steering of the read beats here, beside the response
  // register that the beats select into
  logic [1:0] read_valid;
  logic [1:0] read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_last <= '0;
    end else begin
      read_valid <= read_valid_next;
      read_last <= read_last_next;
    end
  end

  // Hold the first beat of each lane's line
  logic [1:0][287:0] first_beat_q;

  for (genvar s = 0; s < 2; s++) begin : g_first
    logic first_clk;

    hpp_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (read_valid[s] & !read_last[s]),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    logic [287:0] beat_q;

    always_ff @(posedge first_clk) begin
      beat_q <= read_data[s];
    end

    assign first_beat_q[s] = beat_q;
  end

  // When both lanes finish a line together, the loser's second beat waits
  // one cycle. Its first beat is still in place then, since a lane cannot
  // finish two lines in consecutive cycles.
  logic [1:0]   line_end;
  logic         clash;
  logic         turn_q;
  logic         held_valid_q;
  logic         held_lane_q;
  logic [7:0]   held_tag_q;
  logic [287:0] held_beat_q;

  assign line_end = read_valid & read_last;
  assign clash = line_end[0] & line_end[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= 1'b0;
      held_valid_q <= 1'b0;
    end else begin
      held_valid_q <= clash;
      if (clash) begin
        turn_q <= !turn_q;
      end
    end
  end

  logic held_clk;

  hpp_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (clash),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_lane_q <= !turn_q;
    held_tag_q <= read_tag[!turn_q];
    held_beat_q <= read_data[!turn_q];
  end

  // Send the held line, then a lane, then a completion
  logic         send_line;
  logic         send_lane;
  logic [287:0] second_beat;
  logic [287:0] first_beat;
  logic [7:0]   line_tag;

  always_comb begin
    send_line = held_valid_q | (|line_end);
    if (held_valid_q) begin
      send_lane = held_lane_q;
    end else if (clash) begin
      send_lane = turn_q;
    end else begin
      send_lane = line_end[1];
    end
    second_beat = held_valid_q ? held_beat_q : read_data[send_lane];
    first_beat = first_beat_q[send_lane];
    line_tag = held_valid_q ? held_tag_q : read_tag[send_lane];
  end

  assign completion_sent = !send_line & (completion_count_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rsp_valid <= 1'b0;
      host_rsp_write <= 1'b0;
      host_rsp_tag <= '0;
    end else begin
      host_rsp_valid <= send_line | completion_sent;
      host_rsp_write <= completion_sent;
      if (send_line) begin
        host_rsp_tag <= line_tag;
      end else if (completion_sent) begin
        host_rsp_tag <= completion_q[completion_head_q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_line) begin
      host_rsp_rdata <= {second_beat[287:256], first_beat[287:256], second_beat[255:0], first_beat[255:0]};
    end else begin
      host_rsp_rdata <= '0;
    end
  end

  // Check invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(held_valid_q & (|line_end)));
      assert (!(completion_push & (completion_count_q == COUNT_BITS'(COMPLETION_DEPTH))));
    end
  end

endmodule
