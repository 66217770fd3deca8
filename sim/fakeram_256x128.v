// 256x128 single-port SRAM, simulation model

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // Write the whole word, or read it into rd_out. A write cycle leaves rd_out
  // unknown, so that a caller that reads it shows X in simulation.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {128{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
