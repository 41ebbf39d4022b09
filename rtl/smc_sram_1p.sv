// ============================================================================
// smc_sram_1p.sv : single-port SRAM wrapper with registered inputs and collar
// ============================================================================
module smc_sram_1p #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  // functional port
  input  logic                 men,
  input  logic                 wen,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [DATA_BITS-1:0] din,
  output logic [DATA_BITS-1:0] dout,
  // collar
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_check,
  output logic                 bist_fail
);

  // input registers
  logic                 men_q;
  logic                 wen_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [DATA_BITS-1:0] din_q;
  logic                 bist_en_q;
  logic                 bist_men_q;
  logic                 bist_wen_q;
  logic [ADDR_BITS-1:0] bist_addr_q;
  logic                 bist_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q       <= 1'b0;
      wen_q       <= 1'b0;
      addr_q      <= '0;
      din_q       <= '0;
      bist_en_q   <= 1'b0;
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
    end else begin
      men_q       <= men;
      wen_q       <= wen;
      addr_q      <= addr;
      din_q       <= din;
      bist_en_q   <= bist_en;
      bist_men_q  <= bist_men;
      bist_wen_q  <= bist_wen;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
    end
  end

  // macro
  logic [DATA_BITS-1:0] macro_q;
  logic                 macro_men;
  logic                 macro_bist_men;

  assign macro_men      = men_q & ~test_mode;
  assign macro_bist_men = bist_men_q & ~test_mode;

  if (ADDR_BITS == 6 && DATA_BITS == 64) begin : g_64x64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen_q),
      .A_REN       (~wen_q),
      .A_ADDR      (addr_q),
      .A_DIN       (din_q),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_q),
      .A_BM        ({DATA_BITS{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_q),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (~bist_wen_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  ({DATA_BITS{bist_data_q}}),
      .A_BIST_BM   ({DATA_BITS{1'b1}})
    );
  end else begin : g_256x16
    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen_q),
      .A_REN       (~wen_q),
      .A_ADDR      (addr_q),
      .A_DIN       (din_q),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_q),
      .A_BM        ({DATA_BITS{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_q),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (~bist_wen_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  ({DATA_BITS{bist_data_q}}),
      .A_BIST_BM   ({DATA_BITS{1'b1}})
    );
  end

  // read capture, straight from the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= macro_q;
    end
  end

  // collar compare, one cycle after capture
  logic [2:0] check_pipe;
  logic [2:0] expect_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe  <= '0;
      expect_pipe <= '0;
      bist_fail   <= 1'b0;
    end else begin
      check_pipe  <= {check_pipe[1:0], bist_check};
      expect_pipe <= {expect_pipe[1:0], bist_data};
      bist_fail   <= check_pipe[2] && (dout != {DATA_BITS{expect_pipe[2]}});
    end
  end

endmodule
