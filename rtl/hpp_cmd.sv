// Command arbitration and lane steering

module hpp_cmd (
  input  logic              clk,
  input  logic              rst_n,

  // Demand command
  input  logic              demand_valid,
  input  logic              demand_write,
  input  logic              demand_pmem,
  input  logic [33:0]       demand_addr,
  input  logic              demand_sub,
  input  logic [7:0]        demand_tag,
  input  logic              demand_hit,
  output logic              demand_take,

  // Copy command
  input  logic              copy_valid,
  input  logic              copy_write,
  input  logic              copy_pmem,
  input  logic [33:0]       copy_addr,
  input  logic              copy_sub,
  input  logic [7:0]        copy_id,
  output logic              copy_take,

  // Scheduler command link
  output logic              sched_cmd_valid,
  input  logic              sched_cmd_ready,
  output logic              sched_cmd_write,
  output logic              sched_cmd_pmem,
  output logic              sched_cmd_sub,
  output logic [33:0]       sched_cmd_addr,

  // Read beats, by subchannel. The steering decision leaves a cycle ahead,
  // to be registered by each user.
  input  logic [1:0]        beat_pop,
  input  logic [1:0]        beat_pop_last,
  output logic [1:0]        demand_return_next,
  output logic [1:0]        copy_return_next,
  output logic [1:0]        return_last_next,
  output logic [1:0][7:0]   return_id,

  // Write beats, by subchannel
  output logic [1:0]        write_beat_valid,
  output logic [1:0][287:0] write_beat_data,
  input  logic [287:0]      demand_lower_beat,
  input  logic [287:0]      demand_upper_beat,
  output logic [3:0][7:0]   demand_lower_select,
  output logic [3:0][7:0]   demand_upper_select,
  output logic              demand_write_pop,
  output logic              demand_write_pop_next,
  input  logic [287:0]      copy_write_data,
  output logic [3:0]        copy_write_half,
  output logic              copy_write_done,
  output logic              tck_enable,

  // Write completions
  output logic              completion_offer,
  output logic              completion_push,
  output logic [7:0]        completion_tag,

  // Events at the scheduler's acceptance
  output logic              event_hit,
  output logic              event_copy_line
);

  localparam int RETURN_DEPTH = 32;
  localparam int LOSS_LIMIT = 8;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        pmem;
    logic        copy;
    logic        hit;
    logic [7:0]  id;
    logic [33:0] addr;
  } command_t;

  // Command register, which drives the link, and a spare behind it. A new
  // command is taken whenever the spare is free, so the take does not wait
  // for sched_cmd_ready, which only moves the queue.
  command_t    cmd_q;
  logic        spare_valid_q;
  logic        spare_write_q;
  logic        spare_pmem_q;
  logic [33:0] spare_addr_q;
  logic        spare_copy_q;
  logic        spare_hit_q;
  logic [7:0]  spare_id_q;
  logic        room;
  logic        accepted;
  logic        head_free;

  assign room = !spare_valid_q;
  assign accepted = cmd_q.valid & sched_cmd_ready;
  assign head_free = !cmd_q.valid | sched_cmd_ready;

  // Room for a read or a write on each subchannel, from flops
  logic [1:0] read_room;
  logic [1:0] write_held_q;

  // Give demand the link, but let a copy that lost eight times in a row go next
  logic       demand_ok;
  logic       copy_ok;
  logic [3:0] loss_q;

  assign demand_ok = demand_valid & (demand_write ? !write_held_q[demand_sub] : read_room[demand_sub]);
  assign copy_ok = copy_valid & (copy_write ? !write_held_q[copy_sub] : read_room[copy_sub]);
  assign copy_take = room & copy_ok & ((loss_q == 4'(LOSS_LIMIT)) | !demand_ok);
  assign demand_take = room & demand_ok & !copy_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_q <= '0;
    end else if (copy_take) begin
      loss_q <= '0;
    end else if (demand_take & copy_ok) begin
      loss_q <= loss_q + 4'd1;
    end
  end

  // Select the command taken
  logic        new_valid;
  logic        new_write;
  logic        new_pmem;
  logic [33:0] new_addr;
  logic        new_copy;
  logic        new_hit;
  logic [7:0]  new_id;

  assign new_valid = demand_take | copy_take;
  assign new_write = copy_take ? copy_write : demand_write;
  assign new_pmem = copy_take ? copy_pmem : demand_pmem;
  assign new_addr = copy_take ? copy_addr : demand_addr;
  assign new_copy = copy_take;
  assign new_hit = !copy_take & demand_hit;
  assign new_id = copy_take ? copy_id : demand_tag;

  // Form the command that a free register loads: the spare, else the new one
  command_t load;

  assign load.valid = spare_valid_q | new_valid;
  assign load.write = spare_valid_q ? spare_write_q : new_write;
  assign load.pmem = spare_valid_q ? spare_pmem_q : new_pmem;
  assign load.copy = spare_valid_q ? spare_copy_q : new_copy;
  assign load.hit = spare_valid_q ? spare_hit_q : new_hit;
  assign load.id = spare_valid_q ? spare_id_q : new_id;
  assign load.addr = spare_valid_q ? spare_addr_q : new_addr;

  // Form the register's next value for both outcomes of sched_cmd_ready,
  // with the reset folded in, so that the port, which arrives late from the
  // west edge, drives a single multiplexer. The keep attributes stop
  // synthesis from merging the port back into the selection. The link
  // fields are reset, so that they are never unknown.
  (* keep *) command_t cmd_after_accept;
  (* keep *) command_t cmd_after_hold;
  (* keep *) logic     spare_after_hold;

  always_comb begin
    cmd_after_accept = load.valid ? load : cmd_q;
    cmd_after_accept.valid = load.valid;
    cmd_after_hold = cmd_q.valid ? cmd_q : cmd_after_accept;
    spare_after_hold = cmd_q.valid & (spare_valid_q | new_valid);
    if (!rst_n) begin
      cmd_after_accept = '0;
      cmd_after_hold = '0;
      spare_after_hold = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    cmd_q <= sched_cmd_ready ? cmd_after_accept : cmd_after_hold;
    spare_valid_q <= !sched_cmd_ready & spare_after_hold;
  end

  always_ff @(posedge clk) begin
    if (new_valid) begin
      spare_write_q <= new_write;
      spare_pmem_q <= new_pmem;
      spare_addr_q <= new_addr;
      spare_copy_q <= new_copy;
      spare_hit_q <= new_hit;
      spare_id_q <= new_id;
    end
  end

  assign sched_cmd_valid = cmd_q.valid;
  assign sched_cmd_write = cmd_q.write;
  assign sched_cmd_pmem = cmd_q.pmem;
  assign sched_cmd_sub = cmd_q.addr[0];
  assign sched_cmd_addr = cmd_q.addr;

  // Track the write held in the register, per subchannel. A write to a
  // subchannel is never offered at the edge after another write to it, so
  // its beats cannot overlap on the lane. The spare is empty whenever a
  // command is taken, so only the register is checked.
  (* keep *) logic [1:0] write_load;

  assign write_load = {2{load.valid & load.write}} & {load.addr[0], !load.addr[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_held_q <= '0;
    end else if (head_free) begin
      write_held_q <= write_load;
    end
  end

  // Count the demand writes issued, to index the write data
  logic [2:0] write_issue_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_issue_q <= '0;
    end else if (accepted & cmd_q.write & !cmd_q.copy) begin
      write_issue_q <= write_issue_q + 3'd1;
    end
  end

  // Track, per subchannel, the return ids of accepted reads and the write
  // beats at t+2 and t+3 of a write accepted at edge t
  logic [1:0]      issue_valid;
  logic [1:0]      issue_copy;
  logic [1:0][2:0] issue_index;
  logic [1:0]      beat0_valid;
  logic [1:0]      beat0_copy;
  logic [1:0][2:0] beat0_index;
  logic [1:0]      beat1_valid;
  logic [1:0]      beat1_copy;

  for (genvar s = 0; s < 2; s++) begin : g_sub
    logic [8:0] queue_q [RETURN_DEPTH];
    logic [4:0] head_q;
    logic [4:0] tail_q;
    logic [5:0] count_q;
    logic [5:0] total_q;
    logic       held_read;
    logic       push;
    logic       pop;
    logic [8:0] head_entry_q;
    logic [8:0] head_entry_next;
    logic [8:0] entry_after_head;
    logic [4:0] head_plus_one;
    logic       beat_valid_q;
    logic       beat_last_q;
    logic       beat_last_next;

    // Hold the lane's beat valid here
    assign beat_last_next = beat_pop[s] ? beat_pop_last[s] : beat_last_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_valid_q <= 1'b0;
        beat_last_q <= 1'b0;
      end else begin
        beat_valid_q <= beat_pop[s];
        beat_last_q <= beat_last_next;
      end
    end

    // Write the held read's id into the tail entry on every cycle, so that
    // sched_cmd_ready moves only the pointers. The entry is free, because the
    // held read counts against the 32 that a subchannel may have.
    assign held_read = cmd_q.valid & !cmd_q.write & (cmd_q.addr[0] == 1'(s));
    assign push = accepted & held_read;
    assign pop = beat_valid_q & beat_last_q & (count_q != 6'd0);

    always_ff @(posedge clk) begin
      if (held_read) begin
        queue_q[tail_q] <= {cmd_q.copy, cmd_q.id};
      end
    end

    // Move the pointers, with the late acceptance selecting last
    (* keep *) logic [4:0] tail_plus_one;
    (* keep *) logic [5:0] count_popped;
    (* keep *) logic [5:0] count_pushed;

    assign tail_plus_one = tail_q + 5'd1;
    assign count_popped = count_q - 6'(pop);
    assign count_pushed = count_q - 6'(pop) + 6'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q <= '0;
        tail_q <= '0;
        count_q <= '0;
      end else begin
        head_q <= head_q + 5'(pop);
        tail_q <= push ? tail_plus_one : tail_q;
        count_q <= push ? count_pushed : count_popped;
      end
    end

    // Keep a copy of the head entry in its own register, so that the beat
    // steering reads the id straight from a flop
    assign head_plus_one = head_q + 5'd1;
    assign entry_after_head = (held_read & (tail_q == head_plus_one)) ? {cmd_q.copy, cmd_q.id}
                                                                      : queue_q[head_plus_one];

    always_comb begin
      if (pop) begin
        head_entry_next = entry_after_head;
      end else if (held_read & (tail_q == head_q)) begin
        head_entry_next = {cmd_q.copy, cmd_q.id};
      end else begin
        head_entry_next = head_entry_q;
      end
    end

    always_ff @(posedge clk) begin
      head_entry_q <= head_entry_next;
    end

    // Count the reads outstanding plus the one held in the register. A
    // read adds one when it enters the register, and acceptance does not
    // change the sum.
    logic read_load;

    (* keep *) logic [5:0] total_popped;
    (* keep *) logic [5:0] total_loaded;

    assign read_load = load.valid & !load.write & (load.addr[0] == 1'(s));
    assign total_popped = total_q - 6'(pop);
    assign total_loaded = total_q - 6'(pop) + 6'(read_load);

    // Keep the room flag in a flop of its own, so the arbiter starts from it
    logic read_room_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        total_q <= '0;
        read_room_q <= 1'b1;
      end else begin
        total_q <= head_free ? total_loaded : total_popped;
        read_room_q <= head_free ? (total_loaded < 6'(RETURN_DEPTH)) : (total_popped < 6'(RETURN_DEPTH));
      end
    end

    assign read_room[s] = read_room_q;

    // Steer each beat by the oldest read of its lane, deciding a cycle
    // ahead from the next count and head. A beat with no read recorded is
    // dropped.
    logic known_next;

    assign known_next = beat_pop[s] & (push | (count_popped != 6'd0));
    assign demand_return_next[s] = known_next & !head_entry_next[8];
    assign copy_return_next[s] = known_next & head_entry_next[8];
    assign return_last_next[s] = beat_last_next;
    assign return_id[s] = head_entry_q[7:0];

    // Step the write beats
    logic       issue_valid_q;
    logic       issue_copy_q;
    logic [2:0] issue_index_q;
    logic       beat0_valid_q;
    logic       beat0_copy_q;
    logic [2:0] beat0_index_q;
    logic       beat1_valid_q;
    logic       beat1_copy_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_valid_q <= 1'b0;
        beat0_valid_q <= 1'b0;
        beat1_valid_q <= 1'b0;
      end else begin
        issue_valid_q <= accepted & cmd_q.write & (cmd_q.addr[0] == 1'(s));
        beat0_valid_q <= issue_valid_q;
        beat1_valid_q <= beat0_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      issue_copy_q <= cmd_q.copy;
      issue_index_q <= write_issue_q;
      beat0_copy_q <= issue_copy_q;
      beat0_index_q <= issue_index_q;
      beat1_copy_q <= beat0_copy_q;
    end

    assign issue_valid[s] = issue_valid_q;
    assign issue_copy[s] = issue_copy_q;
    assign issue_index[s] = issue_index_q;
    assign beat0_valid[s] = beat0_valid_q;
    assign beat0_copy[s] = beat0_copy_q;
    assign beat0_index[s] = beat0_index_q;
    assign beat1_valid[s] = beat1_valid_q;
    assign beat1_copy[s] = beat1_copy_q;

    // Decode the beat source a cycle ahead, one copy of the selects for each
    // 72-bit slice. The keep attributes hold the copies apart.
    logic [3:0] copy_select_q;
    logic [3:0] lower_select_q;
    logic [3:0] upper_select_q;

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      (* keep *)
      always_ff @(posedge clk) begin
        copy_select_q[slice] <= issue_valid_q ? issue_copy_q : beat0_copy_q;
        lower_select_q[slice] <= issue_valid_q & !issue_copy_q;
        upper_select_q[slice] <= !issue_valid_q & !beat0_copy_q;
      end

      assign write_beat_data[s][72 * slice +: 72] = ({72{copy_select_q[slice]}} & copy_write_data[72 * slice +: 72])
                                                  | ({72{lower_select_q[slice]}} & demand_lower_beat[72 * slice +: 72])
                                                  | ({72{upper_select_q[slice]}} & demand_upper_beat[72 * slice +: 72]);
    end

    assign write_beat_valid[s] = beat0_valid_q | beat1_valid_q;
  end

  // Select the write-data entries a cycle ahead, one-hot, with one copy for
  // each 72-bit slice. Only one write can be in each beat.
  logic [2:0] lower_index_next;
  logic [2:0] upper_index_next;

  assign lower_index_next = issue_valid[1] ? issue_index[1] : issue_index[0];
  assign upper_index_next = beat0_valid[1] ? beat0_index[1] : beat0_index[0];

  for (genvar slice = 0; slice < 4; slice++) begin : g_entry_select
    (* keep *)
    always_ff @(posedge clk) begin
      demand_lower_select[slice] <= 8'b1 << lower_index_next;
      demand_upper_select[slice] <= 8'b1 << upper_index_next;
      copy_write_half[slice] <= !(|(issue_valid & issue_copy));
    end
  end

  // Free the write-data entry and the copy stage as the beats leave
  assign demand_write_pop = |(beat1_valid & ~beat1_copy);
  assign demand_write_pop_next = |(beat0_valid & ~beat0_copy);
  assign copy_write_done = |(beat1_valid & beat1_copy);

  // Complete a write once the scheduler has it. The tag is written on every
  // cycle that a demand write is held, and the acceptance only counts it.
  assign completion_offer = cmd_q.valid & cmd_q.write & !cmd_q.copy;
  assign completion_push = accepted & cmd_q.write & !cmd_q.copy;
  assign completion_tag = cmd_q.id;

  // Count hits on the frame and copy writes only as the scheduler accepts them
  assign event_hit = accepted & cmd_q.hit;
  assign event_copy_line = accepted & cmd_q.copy & cmd_q.write;

  // Forwarded clocks run from the first cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tck_enable <= 1'b0;
    end else begin
      tck_enable <= 1'b1;
    end
  end

  // Check invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat0_valid[0] & beat1_valid[0]));
      assert (!(beat0_valid[1] & beat1_valid[1]));
      assert (!(beat0_valid[0] & beat0_valid[1]));
      assert (!(beat1_valid[0] & beat1_valid[1]));
    end
  end

endmodule
