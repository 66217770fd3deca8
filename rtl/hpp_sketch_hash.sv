// Sketch row hash

module hpp_sketch_hash #(
  parameter int ROW = 0
) (
  input  logic [33:0] page,
  output logic [8:0]  index
);

  // Multiplier C_r of this row
  function automatic int row_multiplier();
    case (ROW)
      0: return 32'h2D5;
      1: return 32'h1B3;
      2: return 32'h3A7;
      default: return 32'h0CB;
    endcase
  endfunction

  // Constant M_r[i] for page bit i
  function automatic logic [8:0] page_bit_constant(input int bit_number);
    logic [15:0] product;
    product = 16'((bit_number + 1) * row_multiplier());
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
