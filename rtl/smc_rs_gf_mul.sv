// ============================================================================
// smc_rs_gf_mul.sv : GF(64) multiplier
// ============================================================================
module smc_rs_gf_mul (
  input  logic [5:0] a,
  input  logic [5:0] b,
  output logic [5:0] product
);

  // carry-less product
  logic [10:0] full;

  always_comb begin
    full = '0;
    for (int i = 0; i < 6; i++) begin
      full = full ^ ({5'b0, a & {6{b[i]}}} << i);
    end
  end

  // reduction by x^6 = x + 1
  assign product = full[5:0] ^ {full[10:6], 1'b0} ^ {1'b0, full[10:6]};

endmodule
