// Reset synchronizer

module hpp_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Pass assertion and release alike through the chain, because the scan
  // flops have no asynchronous clear
  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], rst_n_in};
  end

  assign rst_n_out = stage_q[STAGES-1];

endmodule
