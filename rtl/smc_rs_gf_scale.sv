// ============================================================================
// smc_rs_gf_scale.sv : GF(64) multiplication by a constant power of alpha
// ============================================================================
module smc_rs_gf_scale #(
  parameter int EXPONENT = 1
) (
  input  logic [5:0] value,
  output logic [5:0] product
);

  // repeated multiplication by alpha
  always_comb begin
    product = value;
    for (int step = 0; step < EXPONENT; step++) begin
      product = {product[4:0], 1'b0} ^ {4'b0, product[5], product[5]};
    end
  end

endmodule
