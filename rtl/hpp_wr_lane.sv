// PHY write lane

module hpp_wr_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [287:0] beat_data,
  input  logic         tck_enable,
  output logic         tck,
  output logic         phy_valid,
  output logic [287:0] phy_data
);

  // Launch register
  // The flops drive the pins through one buffer each, matching the tck
  // branch, so no logic may be placed between them and the ports.
  logic         launch_valid;
  logic [287:0] launch_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      launch_data <= beat_data;
    end
  end

  assign phy_valid = launch_valid;
  assign phy_data = launch_data;

  // Forwarded clock
  hpp_clock_gate u_tck_gate (
    .clk         (clk),
    .enable      (tck_enable),
    .test_enable (scan_en),
    .gated_clk   (tck)
  );

endmodule
