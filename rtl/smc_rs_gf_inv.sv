// ============================================================================
// smc_rs_gf_inv.sv : GF(64) inverse table
// ============================================================================
module smc_rs_gf_inv (
  input  logic [5:0] value,
  output logic [5:0] inverse
);

  // alpha^e against alpha^-e for every e, a constant table after
  // elaboration. Zero has no inverse and gives zero.
  logic [5:0] forward;
  logic [5:0] backward;

  always_comb begin
    inverse  = '0;
    forward  = 6'd1;
    backward = 6'd1;
    for (int e = 0; e < 63; e++) begin
      if (value == forward) begin
        inverse = backward;
      end
      forward  = {forward[4:0], 1'b0} ^ {4'b0, forward[5], forward[5]};
      backward = backward[0] ? {1'b1, backward[5:1] ^ 5'b00001} : {1'b0, backward[5:1]};
    end
  end

endmodule
