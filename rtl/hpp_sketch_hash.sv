// Sketch row hash

module hpp_sketch_hash #(
  parameter int ROW = 0
) (
  input  logic [33:0] page,
  output logic [8:0]  index
);

  localparam logic [15:0] MULTIPLIER [4] = '{16'h02D5, 16'h01B3, 16'h03A7, 16'h00CB};

  // Constant M_r[i] for page bit i
  function automatic logic [8:0] page_bit_constant(input int bit_number);
    logic [15:0] product;
    product = 16'((bit_number + 1) * int'(MULTIPLIER[ROW]));
    return product[8:0] ^ product[15:7];
  endfunction

  // Fold in the constant of every set page bit
  always_comb begin
    index = 9'd0;
    for (int i = 0; i < 34; i++) begin
      index = index ^ ({9{page[i]}} & page_bit_constant(i));
    end
  end

endmodule
