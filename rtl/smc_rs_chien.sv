// ============================================================================
// smc_rs_chien.sv : Chien search and Forney error values
// ============================================================================
module smc_rs_chien (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [4:0][5:0] locator,
  input  logic [3:0][5:0] evaluator,
  input  logic [6:0]      last_index,
  output logic            root_valid,
  output logic [6:0]      root_index,
  output logic [5:0]      root_value,
  output logic            done
);

  // Position j is tried in cycle j, at x = alpha^-j, and reported as the
  // symbol index n-1-j counted in arrival order. Only the n positions of the
  // shortened codeword are tried.

  // ------------------------------------------------------------------ stepped terms
  logic            running;
  logic [6:0]      index;
  logic [4:0][5:0] term;
  logic [3:0][5:0] weight;
  logic [4:0][5:0] next_term;
  logic [3:0][5:0] next_weight;

  assign next_term[0] = term[0];

  for (genvar i = 1; i < 5; i++) begin : g_term
    smc_rs_gf_scale #(
      .EXPONENT (63 - i)
    ) u_scale (
      .value   (term[i]),
      .product (next_term[i])
    );
  end

  // weight m carries Omega_m x^(m+1), the numerator times x
  for (genvar m = 0; m < 4; m++) begin : g_weight
    smc_rs_gf_scale #(
      .EXPONENT (62 - m)
    ) u_scale (
      .value   (weight[m]),
      .product (next_weight[m])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      index   <= '0;
      term    <= '0;
      weight  <= '0;
    end else if (start) begin
      running <= 1'b1;
      index   <= last_index;
      term    <= locator;
      weight  <= evaluator;
    end else if (running) begin
      running <= (index != 7'd0);
      index   <= index - 7'd1;
      term    <= next_term;
      weight  <= next_weight;
    end
  end

  // ------------------------------------------------------------------ root test
  logic       test_valid;
  logic       test_found;
  logic       test_end;
  logic [6:0] test_index;
  logic [5:0] test_numerator;
  logic [5:0] test_denominator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid       <= 1'b0;
      test_found       <= 1'b0;
      test_end         <= 1'b0;
      test_index       <= '0;
      test_numerator   <= '0;
      test_denominator <= '0;
    end else begin
      test_valid       <= running;
      test_found       <= running & ((term[0] ^ term[1] ^ term[2] ^ term[3] ^ term[4]) == 6'd0);
      test_end         <= running & (index == 7'd0);
      test_index       <= index;
      test_numerator   <= weight[0] ^ weight[1] ^ weight[2] ^ weight[3];
      test_denominator <= term[1] ^ term[3];
    end
  end

  // ------------------------------------------------------------------ Forney
  logic [5:0] inverse;

  smc_rs_gf_inv u_inv (
    .value   (test_denominator),
    .inverse (inverse)
  );

  logic       divide_found;
  logic       divide_end;
  logic [6:0] divide_index;
  logic [5:0] divide_numerator;
  logic [5:0] divide_inverse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_found     <= 1'b0;
      divide_end       <= 1'b0;
      divide_index     <= '0;
      divide_numerator <= '0;
      divide_inverse   <= '0;
    end else begin
      divide_found     <= test_valid & test_found;
      divide_end       <= test_valid & test_end;
      divide_index     <= test_index;
      divide_numerator <= test_numerator;
      divide_inverse   <= inverse;
    end
  end

  logic [5:0] value;

  smc_rs_gf_mul u_mul (
    .a       (divide_numerator),
    .b       (divide_inverse),
    .product (value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
      root_index <= '0;
      root_value <= '0;
      done       <= 1'b0;
    end else begin
      root_valid <= divide_found;
      root_index <= divide_index;
      root_value <= value;
      done       <= divide_end;
    end
  end

endmodule
