// Control and status registers

module hpp_regs #(
  parameter int HOT_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // Register access
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Configuration
  output logic        promote_enable,
  output logic        sketch_enable,
  output logic        flush_start,
  output logic [5:0]  pmem_region,
  output logic [16:0] promo_base,
  output logic [15:0] hot_threshold,
  output logic [31:0] aging_period,

  // Status
  input  logic        clear_busy,
  input  logic        flush_busy,
  input  logic        flush_done,
  input  logic        sweep_busy,
  input  logic [3:0]  slot_active,

  // Events
  input  logic        event_request,
  input  logic        event_hit,
  input  logic        event_promotion,
  input  logic        event_demotion,
  input  logic        event_dir_write,
  input  logic        event_sketch_drop,
  input  logic        event_copy_line,

  // Sketch debug read
  output logic        sketch_debug_req,
  output logic [10:0] sketch_debug_select,
  input  logic        sketch_debug_ack,
  input  logic [15:0] sketch_debug_value,

  // Hot-list debug read
  output logic [4:0]  hot_debug_index,
  input  logic        hot_debug_valid,
  input  logic [33:0] hot_debug_page,
  input  logic [15:0] hot_debug_count
);

  // Word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_STATUS        = 10'h002;
  localparam logic [9:0] ADDR_PMEM_REGION   = 10'h003;
  localparam logic [9:0] ADDR_PROMO_BASE    = 10'h004;
  localparam logic [9:0] ADDR_HOT_THRESHOLD = 10'h005;
  localparam logic [9:0] ADDR_AGING_PERIOD  = 10'h006;
  localparam logic [9:0] ADDR_CONFIG        = 10'h007;
  localparam logic [9:0] ADDR_COUNTER_FIRST = 10'h010;
  localparam logic [9:0] ADDR_SKETCH_SELECT = 10'h018;
  localparam logic [9:0] ADDR_SKETCH_VALUE  = 10'h019;
  localparam logic [9:0] ADDR_HOT_SELECT    = 10'h01A;
  localparam logic [9:0] ADDR_HOT_PAGE      = 10'h01B;
  localparam logic [9:0] ADDR_HOT_STATE     = 10'h01C;

  localparam logic [31:0] BLOCK_ID = 32'h4B48_5050;
  localparam int COUNTERS = 7;

  // Access strobes
  logic write_strobe;
  logic read_strobe;
  logic sketch_read;

  assign write_strobe = reg_req & reg_write;
  assign read_strobe = reg_req & !reg_write;
  assign sketch_read = read_strobe & (reg_addr == ADDR_SKETCH_VALUE);

  // Configuration registers
  logic [10:0] sketch_select;
  logic [4:0]  hot_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      promote_enable <= 1'b0;
      sketch_enable <= 1'b1;
      pmem_region <= 6'h20;
      promo_base <= '0;
      hot_threshold <= 16'h0040;
      aging_period <= 32'h0010_0000;
      sketch_select <= '0;
      hot_select <= '0;
    end else if (write_strobe) begin
      case (reg_addr)
        ADDR_CTRL: begin
          promote_enable <= reg_wdata[0];
          sketch_enable <= reg_wdata[1];
        end
        ADDR_PMEM_REGION: pmem_region <= reg_wdata[5:0];
        ADDR_PROMO_BASE: promo_base <= reg_wdata[16:0];
        ADDR_HOT_THRESHOLD: hot_threshold <= reg_wdata[15:0];
        ADDR_AGING_PERIOD: aging_period <= reg_wdata;
        ADDR_SKETCH_SELECT: sketch_select <= reg_wdata[10:0];
        ADDR_HOT_SELECT: hot_select <= reg_wdata[4:0];
        default: ;
      endcase
    end
  end

  assign sketch_debug_select = sketch_select;
  assign hot_debug_index = hot_select;

  // Flush start and done. FLUSH_DONE is set on the rising edge of flush_done,
  // so the input may be a pulse or a level that falls when the next flush
  // starts. A FLUSH write in the same cycle wins.
  logic flush_write;
  logic flush_done_last;
  logic flush_done_flag;

  assign flush_write = write_strobe & (reg_addr == ADDR_CTRL) & reg_wdata[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_start <= 1'b0;
      flush_done_last <= 1'b0;
      flush_done_flag <= 1'b0;
    end else begin
      flush_start <= flush_write;
      flush_done_last <= flush_done;
      if (flush_write) begin
        flush_done_flag <= 1'b0;
      end else if (flush_done & !flush_done_last) begin
        flush_done_flag <= 1'b1;
      end
    end
  end

  // Event counters. A write clears its counter, and an event in the same
  // cycle is not counted.
  // Register the events first, because several arrive late from the host
  // port and the command arbiter. The write that clears a counter also drops
  // the event registered in its own cycle, and a read adds the registered
  // event, so every read returns the same value as an unregistered count.
  logic [COUNTERS-1:0] event_pulse;
  logic [COUNTERS-1:0] event_q;
  logic [COUNTERS-1:0] clear;
  logic [COUNTERS-1:0] clear_q;

  assign event_pulse = {event_copy_line, event_sketch_drop, event_dir_write, event_demotion,
                        event_promotion, event_hit, event_request};

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      clear[i] = write_strobe & (reg_addr == ADDR_COUNTER_FIRST + 10'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
      clear_q <= '0;
    end else begin
      event_q <= event_pulse;
      clear_q <= clear;
    end
  end

  // Split each counter into two 16-bit halves. The upper half takes the
  // carry a cycle after the lower half wraps, and a read in between adds it.
  // Both increments are formed from flops alone, and the registered event
  // and carry only select, to keep the adders off the read path.
  logic [COUNTERS-1:0][31:0] counter;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        count;
    logic        carry_now;
    logic [15:0] low_q;
    logic [15:0] low_next;
    logic [15:0] high_q;
    logic        low_full_q;
    logic        carry_q;

    // Form the increments from four-bit groups, so that synthesis builds
    // them with lookahead rather than as a ripple chain
    (* keep *) logic [3:0]  low_group_full;
    (* keep *) logic [3:0]  high_group_full;
    (* keep *) logic [15:0] low_plus_one;
    (* keep *) logic [15:0] high_plus_one;

    for (genvar group = 0; group < 4; group++) begin : g_group
      assign low_group_full[group] = &low_q[4 * group +: 4];
      assign high_group_full[group] = &high_q[4 * group +: 4];
    end

    for (genvar position = 0; position < 16; position++) begin : g_bit
      localparam logic [3:0] GROUPS_BELOW = 4'((1 << (position / 4)) - 1);
      localparam logic [3:0] BITS_BELOW = 4'((1 << (position % 4)) - 1);

      logic low_carry;
      logic high_carry;

      assign low_carry = (&(low_group_full | ~GROUPS_BELOW)) & (&(low_q[4 * (position / 4) +: 4] | ~BITS_BELOW));
      assign high_carry = (&(high_group_full | ~GROUPS_BELOW)) & (&(high_q[4 * (position / 4) +: 4] | ~BITS_BELOW));
      assign low_plus_one[position] = low_q[position] ^ low_carry;
      assign high_plus_one[position] = high_q[position] ^ high_carry;
    end

    assign count = event_q[i] & !clear_q[i];
    assign low_next = count ? low_plus_one : low_q;
    assign carry_now = carry_q | (count & low_full_q);

    always_ff @(posedge clk) begin
      if (!rst_n | clear[i]) begin
        low_q <= '0;
        high_q <= '0;
        low_full_q <= 1'b0;
        carry_q <= 1'b0;
      end else begin
        low_q <= low_next;
        if (carry_q) begin
          high_q <= high_plus_one;
        end
        low_full_q <= (low_next == 16'hFFFF);
        carry_q <= count & low_full_q;
      end
    end

    assign counter[i] = {carry_now ? high_plus_one : high_q, low_next};
  end

  // Register the hot-list entry, to keep the hot list's own multiplexer off
  // the read path. HOT_SELECT is written at least one transfer before it is
  // read through.
  logic        hot_valid_q;
  logic [33:0] hot_page_q;
  logic [15:0] hot_count_q;

  always_ff @(posedge clk) begin
    hot_valid_q <= hot_debug_valid;
    hot_page_q <= hot_debug_page;
    hot_count_q <= hot_debug_count;
  end

  // Read multiplexer
  logic        hot_in_range;
  logic [31:0] status_value;
  logic [31:0] hot_page_value;
  logic [31:0] hot_state_value;
  logic [31:0] read_value;

  assign hot_in_range = {1'b0, hot_select} < 6'(HOT_ENTRIES);
  assign status_value = {24'b0, slot_active, sweep_busy, flush_done_flag, flush_busy, clear_busy};
  assign hot_page_value = hot_in_range ? hot_page_q[31:0] : '0;
  assign hot_state_value = hot_in_range ? {hot_valid_q, 13'b0, hot_page_q[33:32], hot_count_q} : '0;

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CTRL: read_value = {30'b0, sketch_enable, promote_enable};
      ADDR_STATUS: read_value = status_value;
      ADDR_PMEM_REGION: read_value = {26'b0, pmem_region};
      ADDR_PROMO_BASE: read_value = {15'b0, promo_base};
      ADDR_HOT_THRESHOLD: read_value = {16'b0, hot_threshold};
      ADDR_AGING_PERIOD: read_value = aging_period;
      ADDR_CONFIG: read_value = 32'(HOT_ENTRIES);
      ADDR_SKETCH_SELECT: read_value = {21'b0, sketch_select};
      ADDR_HOT_SELECT: read_value = {27'b0, hot_select};
      ADDR_HOT_PAGE: read_value = hot_page_value;
      ADDR_HOT_STATE: read_value = hot_state_value;
      default: begin
        if (reg_addr[9:3] == ADDR_COUNTER_FIRST[9:3] && reg_addr[2:0] != 3'd7) begin
          read_value = counter[reg_addr[2:0]];
        end
      end
    endcase
  end

  // Sketch debug handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sketch_debug_req <= 1'b0;
    end else if (sketch_read) begin
      sketch_debug_req <= 1'b1;
    end else if (sketch_debug_ack) begin
      sketch_debug_req <= 1'b0;
    end
  end

  // Answer. SKETCH_VALUE answers with the sketch, and every other access one
  // cycle after the request.
  logic sketch_answer;

  assign sketch_answer = sketch_debug_req & sketch_debug_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= (reg_req & !sketch_read) | sketch_answer;
      if (sketch_answer) begin
        reg_rdata <= {16'b0, sketch_debug_value};
      end else if (read_strobe) begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
