// ============================================================================
// smc_rs_syndrome.sv : RS syndromes S1 to S8 by Horner's rule
// ============================================================================
module smc_rs_syndrome (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,
  input  logic            first,
  input  logic [5:0]      symbol,
  output logic [7:0][5:0] syndrome
);

  for (genvar i = 0; i < 8; i++) begin : g_root
    logic [5:0] scaled;

    smc_rs_gf_scale #(
      .EXPONENT (i + 1)
    ) u_scale (
      .value   (syndrome[i]),
      .product (scaled)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        syndrome[i] <= '0;
      end else if (enable) begin
        syndrome[i] <= (first ? 6'd0 : scaled) ^ symbol;
      end
    end
  end

endmodule
