// Command arbitration and lane steering

module hpp_cmd (
  input  logic              clk,
  input  logic              rst_n,

  // Demand command
  input  logic              demand_valid,
  input  logic              demand_write,
  input  logic              demand_pmem,
  input  logic [33:0]       demand_addr,
  input  logic [7:0]        demand_tag,
  output logic              demand_take,

  // Copy command
  input  logic              copy_valid,
  input  logic              copy_write,
  input  logic              copy_pmem,
  input  logic [33:0]       copy_addr,
  input  logic [7:0]        copy_id,
  output logic              copy_take,

  // Scheduler command link
  output logic              sched_cmd_valid,
  input  logic              sched_cmd_ready,
  output logic              sched_cmd_write,
  output logic              sched_cmd_pmem,
  output logic              sched_cmd_sub,
  output logic [33:0]       sched_cmd_addr,

  // Read beats, by subchannel
  input  logic [1:0]        read_beat_valid,
  input  logic [1:0]        read_beat_last,
  output logic [1:0]        demand_return_valid,
  output logic [1:0]        copy_return_valid,
  output logic [1:0][7:0]   return_id,

  // Write beats, by subchannel
  output logic [1:0]        write_beat_valid,
  output logic [1:0][287:0] write_beat_data,
  input  logic [287:0]      demand_lower_beat,
  input  logic [287:0]      demand_upper_beat,
  output logic [2:0]        demand_lower_index,
  output logic [2:0]        demand_upper_index,
  output logic              demand_write_pop,
  output logic              demand_write_pop_next,
  input  logic [287:0]      copy_write_data,
  output logic              copy_write_half,
  output logic              copy_write_done,
  output logic              tck_enable,

  // Write completions
  output logic              completion_push,
  output logic [7:0]        completion_tag
);

  localparam int RETURN_DEPTH = 32;
  localparam int LOSS_LIMIT = 8;

  // Command register, which drives the link, and a spare behind it. A new
  // command is taken whenever the spare is free, so the take does not wait
  // for sched_cmd_ready, which only moves the queue.
  logic        cmd_valid_q;
  logic        cmd_write_q;
  logic        cmd_pmem_q;
  logic        cmd_sub_q;
  logic [33:0] cmd_addr_q;
  logic        cmd_copy_q;
  logic [7:0]  cmd_id_q;
  logic        spare_valid_q;
  logic        spare_write_q;
  logic        spare_pmem_q;
  logic [33:0] spare_addr_q;
  logic        spare_copy_q;
  logic [7:0]  spare_id_q;
  logic        room;
  logic        accepted;
  logic        head_free;

  assign room = !spare_valid_q;
  assign accepted = cmd_valid_q & sched_cmd_ready;
  assign head_free = !cmd_valid_q | sched_cmd_ready;

  // Return-id queue state
  logic [1:0][5:0] return_count;
  logic [1:0]      read_room;
  logic [1:0]      write_blocked;

  // A write to a subchannel is never offered at the edge after another
  // write to it, so its beats cannot overlap on the lane. The spare is empty
  // whenever a command is taken, so only the register is checked.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic read_held;
      read_held = cmd_valid_q & !cmd_write_q & (cmd_sub_q == 1'(s));
      read_room[s] = (return_count[s] + 6'(read_held)) < 6'(RETURN_DEPTH);
      write_blocked[s] = cmd_valid_q & cmd_write_q & (cmd_sub_q == 1'(s));
    end
  end

  // Give demand the link, but let a copy that lost eight times in a row go next
  logic       demand_ok;
  logic       copy_ok;
  logic [3:0] loss_q;

  assign demand_ok = demand_valid & (demand_write ? !write_blocked[demand_addr[0]] : read_room[demand_addr[0]]);
  assign copy_ok = copy_valid & (copy_write ? !write_blocked[copy_addr[0]] : read_room[copy_addr[0]]);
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
  logic [7:0]  new_id;

  assign new_valid = demand_take | copy_take;
  assign new_write = copy_take ? copy_write : demand_write;
  assign new_pmem = copy_take ? copy_pmem : demand_pmem;
  assign new_addr = copy_take ? copy_addr : demand_addr;
  assign new_copy = copy_take;
  assign new_id = copy_take ? copy_id : demand_tag;

  // Move the queue: the register takes the spare, else the new command.
  // The link fields are reset, so that they are never unknown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      cmd_write_q <= 1'b0;
      cmd_pmem_q <= 1'b0;
      cmd_sub_q <= 1'b0;
      cmd_addr_q <= '0;
      spare_valid_q <= 1'b0;
    end else begin
      if (head_free) begin
        cmd_valid_q <= spare_valid_q | new_valid;
        spare_valid_q <= 1'b0;
      end else begin
        spare_valid_q <= spare_valid_q | new_valid;
      end
      if (head_free & spare_valid_q) begin
        cmd_write_q <= spare_write_q;
        cmd_pmem_q <= spare_pmem_q;
        cmd_sub_q <= spare_addr_q[0];
        cmd_addr_q <= spare_addr_q;
      end else if (head_free & new_valid) begin
        cmd_write_q <= new_write;
        cmd_pmem_q <= new_pmem;
        cmd_sub_q <= new_addr[0];
        cmd_addr_q <= new_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      cmd_copy_q <= spare_valid_q ? spare_copy_q : new_copy;
      cmd_id_q <= spare_valid_q ? spare_id_q : new_id;
    end
    if (new_valid) begin
      spare_write_q <= new_write;
      spare_pmem_q <= new_pmem;
      spare_addr_q <= new_addr;
      spare_copy_q <= new_copy;
      spare_id_q <= new_id;
    end
  end

  assign sched_cmd_valid = cmd_valid_q;
  assign sched_cmd_write = cmd_write_q;
  assign sched_cmd_pmem = cmd_pmem_q;
  assign sched_cmd_sub = cmd_sub_q;
  assign sched_cmd_addr = cmd_addr_q;

  // Track, per subchannel, the return ids of accepted reads and the write
  // beats at t+2 and t+3 of a write accepted at edge t
  logic [2:0] write_issue_q;
  logic [1:0] beat0_valid;
  logic [1:0] beat0_copy;
  logic [1:0] beat1_valid;
  logic [1:0] beat1_copy;
  logic [1:0][2:0] beat0_index;
  logic [1:0][2:0] beat1_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_issue_q <= '0;
    end else if (accepted & cmd_write_q & !cmd_copy_q) begin
      write_issue_q <= write_issue_q + 3'd1;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_sub
    logic [8:0] queue_q [RETURN_DEPTH];
    logic [4:0] head_q;
    logic [4:0] tail_q;
    logic [5:0] count_q;
    logic       push;
    logic       pop;
    logic [8:0] head;
    logic       known;

    // Record each accepted read for its lane
    assign push = accepted & !cmd_write_q & (cmd_sub_q == 1'(s));
    assign pop = read_beat_valid[s] & read_beat_last[s] & (count_q != 6'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q <= '0;
        tail_q <= '0;
        count_q <= '0;
      end else begin
        head_q <= head_q + 5'(pop);
        tail_q <= tail_q + 5'(push);
        // Let the acceptance, which comes late, select the count
        count_q <= push ? (count_q - 6'(pop) + 6'd1) : (count_q - 6'(pop));
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        queue_q[tail_q] <= {cmd_copy_q, cmd_id_q};
      end
    end

    assign return_count[s] = count_q;

    // Steer each beat by the oldest read of its lane. A beat with no read
    // recorded is dropped.
    assign head = queue_q[head_q];
    assign known = read_beat_valid[s] & (count_q != 6'd0);
    assign demand_return_valid[s] = known & !head[8];
    assign copy_return_valid[s] = known & head[8];
    assign return_id[s] = head[7:0];

    // Step the write beats
    logic       issue_valid_q;
    logic       issue_copy_q;
    logic [2:0] issue_index_q;
    logic       beat0_valid_q;
    logic       beat0_copy_q;
    logic [2:0] beat0_index_q;
    logic       beat1_valid_q;
    logic       beat1_copy_q;
    logic [2:0] beat1_index_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_valid_q <= 1'b0;
        beat0_valid_q <= 1'b0;
        beat1_valid_q <= 1'b0;
      end else begin
        issue_valid_q <= accepted & cmd_write_q & (cmd_sub_q == 1'(s));
        beat0_valid_q <= issue_valid_q;
        beat1_valid_q <= beat0_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      issue_copy_q <= cmd_copy_q;
      issue_index_q <= write_issue_q;
      beat0_copy_q <= issue_copy_q;
      beat0_index_q <= issue_index_q;
      beat1_copy_q <= beat0_copy_q;
      beat1_index_q <= beat0_index_q;
    end

    assign beat0_valid[s] = beat0_valid_q;
    assign beat0_copy[s] = beat0_copy_q;
    assign beat0_index[s] = beat0_index_q;
    assign beat1_valid[s] = beat1_valid_q;
    assign beat1_copy[s] = beat1_copy_q;
    assign beat1_index[s] = beat1_index_q;

    // Take beat data from the write or copy staging
    always_comb begin
      write_beat_valid[s] = beat0_valid_q | beat1_valid_q;
      if (beat0_valid_q ? beat0_copy_q : beat1_copy_q) begin
        write_beat_data[s] = copy_write_data;
      end else if (beat0_valid_q) begin
        write_beat_data[s] = demand_lower_beat;
      end else begin
        write_beat_data[s] = demand_upper_beat;
      end
    end
  end

  // Only one write can be in each beat, and only one copy write at a time
  assign demand_lower_index = beat0_valid[1] ? beat0_index[1] : beat0_index[0];
  assign demand_upper_index = beat1_valid[1] ? beat1_index[1] : beat1_index[0];
  assign copy_write_half = !(|(beat0_valid & beat0_copy));
  assign demand_write_pop = |(beat1_valid & ~beat1_copy);
  assign demand_write_pop_next = |(beat0_valid & ~beat0_copy);
  assign copy_write_done = |(beat1_valid & beat1_copy);

  // Complete a write once the scheduler has it
  assign completion_push = accepted & cmd_write_q & !cmd_copy_q;
  assign completion_tag = cmd_id_q;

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
