// PHY read lane

module hpp_rd_lane (
  input  logic         rck,
  input  logic         phy_valid,
  input  logic [287:0] phy_data,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         beat_pop,
  output logic         beat_pop_last,
  output logic [287:0] beat_data
);

  // Reset the rck side from the core_clk copy of the reset, not from the pin.
  // The read side is then in reset before the write pointer jumps back to
  // zero, and cannot pop the stale entries that the jump would show.
  logic rck_rst_n;

  hpp_reset_sync u_rck_reset (
    .clk       (rck),
    .rst_n_in  (rst_n),
    .rst_n_out (rck_rst_n)
  );

  // Capture register
  logic         capture_valid;
  logic [287:0] capture_data;

  always_ff @(posedge rck) begin
    if (!rck_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= phy_valid;
    end
  end

  always_ff @(posedge rck) begin
    capture_data <= phy_data;
  end

  // Write side
  logic [2:0]        write_pointer;
  logic [2:0]        write_next;
  logic [2:0]        write_gray;
  logic [3:0][287:0] storage;

  assign write_next = write_pointer + 3'd1;

  always_ff @(posedge rck) begin
    if (!rck_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (capture_valid) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Clock one entry per beat through its own gate rather than hold the other
  // three through multiplexers
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic entry_clk;

    hpp_clock_gate u_entry_gate (
      .clk         (rck),
      .enable      (capture_valid & (write_pointer[1:0] == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [287:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= capture_data;
    end

    assign storage[entry] = entry_q;
  end

  // Write pointer into core_clk
  logic [2:0] write_gray_sync;

  hpp_sync #(
    .WIDTH (3)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // Read side
  // A beat written at rck edge W is popped by about W + 3: up to one cycle of
  // phase, two synchronizer stages, and the pop. Its entry is written again at
  // W + 4, so four entries take a beat every cycle with a cycle to spare for a
  // late synchronizer. The PHY cannot be held, so there is no full check.
  // The pop leaves the lane unregistered, so that each user keeps its own
  // beat valid flop beside its logic rather than one flop in the lane band.
  logic [2:0] read_pointer;
  logic [2:0] read_gray;
  logic       pop;

  assign read_gray = read_pointer ^ (read_pointer >> 1);
  assign pop = write_gray_sync != read_gray;
  assign beat_pop = pop;
  assign beat_pop_last = read_pointer[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  // Output register
  logic beat_clk;

  hpp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= storage[read_pointer[1:0]];
  end

endmodule
