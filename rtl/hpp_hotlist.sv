// Hot-page list

module hpp_hotlist #(
  parameter int HOT_ENTRIES = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              estimate_valid,
  input  logic [33:0]       estimate_page,
  input  logic [15:0]       estimate_count,
  input  logic [15:0]       hot_threshold,
  output logic              candidate_valid,
  output logic [33:0]       candidate_page,
  input  logic              candidate_take,
  input  logic              candidate_discard,
  input  logic              candidate_defer,
  input  logic              candidate_retry,
  input  logic [3:0]        slot_busy,
  input  logic [3:0][33:0]  slot_page,
  input  logic              flush,
  input  logic [4:0]        hot_debug_index,
  output logic              hot_debug_valid,
  output logic [33:0]       hot_debug_page,
  output logic [15:0]       hot_debug_count
);

  localparam int PAIRS = HOT_ENTRIES * (HOT_ENTRIES - 1) / 2;

  // Bit of pair (first, second), first below second
  function automatic int pair(input int first, input int second);
    return first * (2 * HOT_ENTRIES - first - 1) / 2 + second - first - 1;
  endfunction

  // Entries
  logic [HOT_ENTRIES-1:0]        entry_valid_q;
  logic [HOT_ENTRIES-1:0]        entry_skip_q;
  logic [HOT_ENTRIES-1:0]        entry_held_q;
  logic [HOT_ENTRIES-1:0][33:0]  entry_page_q;
  logic [HOT_ENTRIES-1:0][15:0]  entry_count_q;

  // Pair (i, j) with i below j is set when entry i counts at least as much as
  // entry j. The flops lag one edge and the last write is folded in on use.
  logic [PAIRS-1:0]              order_q;
  logic [PAIRS-1:0]              order;
  logic [HOT_ENTRIES-1:0]        order_above_q;
  logic [HOT_ENTRIES-1:0]        order_not_below_q;

  // Offer stage
  logic                          offer_valid_q;
  logic [33:0]                   offer_page_q;
  logic [15:0]                   offer_count_q;
  logic                          offer_hot_q;
  logic                          offer_held_q;
  logic [HOT_ENTRIES-1:0]        offer_match_q;
  logic [HOT_ENTRIES-1:0]        offer_above_q;
  logic [HOT_ENTRIES-1:0]        offer_equal_q;
  logic                          offer_repeat_q;
  logic                          offer_above_last_q;
  logic                          offer_equal_last_q;
  logic                          offer_listed_q;
  logic                          offer_on_lowest_q;
  logic                          offer_on_candidate_q;
  logic                          estimate_held;
  logic [HOT_ENTRIES-1:0]        estimate_match;

  // Insertion
  logic [HOT_ENTRIES-1:0]        wrote_page_q;
  logic [HOT_ENTRIES-1:0]        wrote_count_q;
  logic                          wrote_new_q;
  logic                          replaced_q;
  logic                          removed_q;
  logic                          accept;
  logic [HOT_ENTRIES-1:0]        match;
  logic [HOT_ENTRIES-1:0]        count_above;
  logic [HOT_ENTRIES-1:0]        count_equal;
  logic [HOT_ENTRIES-1:0]        first_free;
  logic [HOT_ENTRIES-1:0]        lowest;
  logic                          listed;
  logic                          any_free;
  logic                          beats_lowest;
  logic                          replacing;
  logic [HOT_ENTRIES-1:0]        write_page;
  logic [HOT_ENTRIES-1:0]        write_count;

  // Candidate
  logic [HOT_ENTRIES-1:0]        eligible;
  logic [HOT_ENTRIES-1:0]        winner;
  logic                          choice_valid_q;
  logic [HOT_ENTRIES-1:0]        choice_select_q;
  logic [33:0]                   choice_page;
  logic                          candidate_valid_q;
  logic [HOT_ENTRIES-1:0]        candidate_select_q;
  logic [33:0]                   candidate_page_q;
  logic                          candidate_held;
  logic                          candidate_acted;
  logic                          candidate_blocked;
  logic [HOT_ENTRIES-1:0]        remove;
  logic [HOT_ENTRIES-1:0]        defer_mark;
  logic [3:0]                    slot_busy_q;
  logic                          slot_freed;

  // Check a new estimate against the slots and the page being taken
  always_comb begin
    estimate_held = candidate_take & candidate_valid & (estimate_page == candidate_page_q);
    for (int s = 0; s < 4; s++) begin
      estimate_held = estimate_held | (slot_busy[s] & (slot_page[s] == estimate_page));
    end
  end

  // Compare a new estimate with every entry and with the offer ahead of it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q <= 1'b0;
    end else begin
      offer_valid_q <= estimate_valid;
    end
  end

  always_ff @(posedge clk) begin
    offer_page_q <= estimate_page;
    offer_count_q <= estimate_count;
    offer_hot_q <= (estimate_count >= hot_threshold);
    offer_held_q <= estimate_held;
    offer_repeat_q <= (estimate_page == offer_page_q);
    offer_above_last_q <= (estimate_count > offer_count_q);
    offer_equal_last_q <= (estimate_count == offer_count_q);
    offer_match_q <= estimate_match;
    offer_listed_q <= |(estimate_match & entry_valid_q);
    offer_on_lowest_q <= |(estimate_match & entry_valid_q & lowest);
    offer_on_candidate_q <= |(estimate_match & entry_valid_q & candidate_select_q);
    for (int i = 0; i < HOT_ENTRIES; i++) begin
      offer_above_q[i] <= (estimate_count > entry_count_q[i]);
      offer_equal_q[i] <= (estimate_count == entry_count_q[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < HOT_ENTRIES; i++) begin
      estimate_match[i] = (estimate_page == entry_page_q[i]);
    end
  end

  // Correct the compares for the entry written at the last edge
  always_comb begin
    for (int i = 0; i < HOT_ENTRIES; i++) begin
      match[i] = entry_valid_q[i] & (wrote_page_q[i] ? offer_repeat_q : offer_match_q[i]);
      count_above[i] = wrote_count_q[i] ? offer_above_last_q : offer_above_q[i];
      count_equal[i] = wrote_count_q[i] ? offer_equal_last_q : offer_equal_q[i];
    end
  end

  assign accept = offer_valid_q & offer_hot_q & !offer_held_q;

  // Find the lowest free entry
  always_comb begin
    first_free = '0;
    for (int i = HOT_ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid_q[i]) begin
        first_free = '0;
        first_free[i] = 1'b1;
      end
    end
  end

  // Find the lowest estimate, ties to the highest index
  always_comb begin
    for (int i = 0; i < HOT_ENTRIES; i++) begin
      lowest[i] = 1'b1;
      for (int j = 0; j < HOT_ENTRIES; j++) begin
        if (j < i) begin
          lowest[i] = lowest[i] & order[pair(j, i)];
        end else if (j > i) begin
          lowest[i] = lowest[i] & !order[pair(i, j)];
        end
      end
    end
  end

  // Update a listed page, else fill a free entry, else replace a lower one.
  // Listing comes from the offer stage, and only a replacement or a removal at
  // the last edge can change it. An offer beats the lowest entry exactly when
  // it beats some entry, so the late lowest-entry vector only steers the write.
  assign listed = (offer_listed_q & !(offer_on_lowest_q & replaced_q) & !(offer_on_candidate_q & removed_q)) | (offer_repeat_q & wrote_new_q);
  assign any_free = |first_free;
  assign beats_lowest = |count_above;
  assign replacing = offer_valid_q & !any_free;

  always_comb begin
    write_page = '0;
    write_count = '0;
    if (accept & listed) begin
      write_count = match;
    end else if (accept & any_free) begin
      write_page = first_free;
      write_count = first_free;
    end else if (accept & beats_lowest) begin
      write_page = lowest;
      write_count = lowest;
    end
  end

  // Refresh the order bits of the entry written at the last edge. Doing it a
  // cycle late keeps the write decision off the wide order-bit fanout.
  always_comb begin
    order = order_q;
    for (int i = 0; i < HOT_ENTRIES; i++) begin
      for (int j = i + 1; j < HOT_ENTRIES; j++) begin
        if (wrote_count_q[i]) begin
          order[pair(i, j)] = order_not_below_q[j];
        end else if (wrote_count_q[j]) begin
          order[pair(i, j)] = !order_above_q[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    order_q <= order;
    order_above_q <= count_above;
    order_not_below_q <= count_above | count_equal;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HOT_ENTRIES; i++) begin
      if (write_page[i]) begin
        entry_page_q[i] <= offer_page_q;
      end
      if (write_count[i]) begin
        entry_count_q[i] <= offer_count_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrote_page_q <= '0;
      wrote_count_q <= '0;
      wrote_new_q <= 1'b0;
      replaced_q <= 1'b0;
      removed_q <= 1'b0;
    end else begin
      wrote_page_q <= write_page;
      wrote_count_q <= write_count;
      wrote_new_q <= |write_page;
      replaced_q <= accept & !listed & !any_free & beats_lowest;
      removed_q <= |remove;
    end
  end

  // Act on the shown candidate
  always_comb begin
    candidate_held = 1'b0;
    for (int s = 0; s < 4; s++) begin
      candidate_held = candidate_held | (slot_busy[s] & (slot_page[s] == candidate_page_q));
    end
  end

  assign candidate_valid = candidate_valid_q & !candidate_held & !flush;
  assign candidate_page = candidate_page_q;
  assign candidate_acted = candidate_valid & (candidate_take | candidate_discard | candidate_defer);
  assign candidate_blocked = candidate_acted | (candidate_valid_q & candidate_held);
  assign remove = (candidate_valid & (candidate_take | candidate_discard)) ? candidate_select_q : '0;
  assign defer_mark = (candidate_valid & candidate_defer) ? candidate_select_q : '0;
  assign slot_freed = |(slot_busy_q & ~slot_busy);

  // Update entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      entry_skip_q <= '0;
      entry_held_q <= '0;
      slot_busy_q <= '0;
    end else begin
      entry_valid_q <= write_page | (entry_valid_q & ~remove);
      slot_busy_q <= slot_busy;
      if (candidate_retry) begin
        entry_skip_q <= '0;
      end else begin
        entry_skip_q <= (entry_skip_q | defer_mark) & ~write_page;
      end

      // Park a held entry until some slot frees
      if (slot_freed) begin
        entry_held_q <= '0;
      end else if (candidate_valid_q & candidate_held) begin
        entry_held_q <= (entry_held_q | candidate_select_q) & ~write_page;
      end else begin
        entry_held_q <= entry_held_q & ~write_page;
      end
    end
  end

  // Pick the highest estimate, ties to the lowest index
  assign eligible = entry_valid_q & ~entry_skip_q & ~entry_held_q;

  always_comb begin
    for (int i = 0; i < HOT_ENTRIES; i++) begin
      winner[i] = eligible[i];
      for (int j = 0; j < HOT_ENTRIES; j++) begin
        if (j < i) begin
          winner[i] = winner[i] & (!eligible[j] | !order[pair(j, i)]);
        end else if (j > i) begin
          winner[i] = winner[i] & (!eligible[j] | order[pair(i, j)]);
        end
      end
    end
  end

  // Register the choice, then its page, two cycles in all. An action on the
  // candidate, or a replacement that may hit the chosen entry, voids both stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid_q <= 1'b0;
      candidate_valid_q <= 1'b0;
    end else begin
      choice_valid_q <= (|eligible) & !candidate_blocked & !(replacing & (|(winner & lowest)));
      candidate_valid_q <= choice_valid_q & !candidate_blocked & !(replacing & (|(choice_select_q & lowest)));
    end
  end

  always_comb begin
    choice_page = '0;
    for (int i = 0; i < HOT_ENTRIES; i++) begin
      choice_page = choice_page | ({34{choice_select_q[i]}} & entry_page_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    choice_select_q <= winner;
    candidate_select_q <= choice_select_q;
    candidate_page_q <= choice_page;
  end

  // Read an entry for the registers
  always_comb begin
    hot_debug_valid = 1'b0;
    hot_debug_page = '0;
    hot_debug_count = '0;
    for (int i = 0; i < HOT_ENTRIES; i++) begin
      if (hot_debug_index == 5'(i)) begin
        hot_debug_valid = entry_valid_q[i];
        hot_debug_page = entry_page_q[i];
        hot_debug_count = entry_count_q[i];
      end
    end
  end

endmodule
