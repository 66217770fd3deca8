// 64x256 single-port SRAM, simulation model

module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // Write the whole word, or read it into rd_out. A write cycle leaves rd_out
  // unknown, so that a caller that reads it shows X in simulation.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {256{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
