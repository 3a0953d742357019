//------------------------------------------------------------------------------
// plrx_gf_multiply.sv
// GF(256) multiplier for the RS decoder
//------------------------------------------------------------------------------
module plrx_gf_multiply (
  input  logic [7:0] multiplicand,
  input  logic [7:0] multiplier,
  output logic [7:0] product
);

  // Field polynomial x^8 + x^4 + x^3 + x^2 + 1
  localparam logic [7:0] REDUCTION = 8'h1D;

  // Shift and add, reducing at every shift
  always_comb begin
    logic [7:0] term;
    term = multiplicand;
    product = '0;
    for (int n = 0; n < 8; n++) begin
      product = product ^ ({8{multiplier[n]}} & term);
      term = {term[6:0], 1'b0} ^ ({8{term[7]}} & REDUCTION);
    end
  end

endmodule
