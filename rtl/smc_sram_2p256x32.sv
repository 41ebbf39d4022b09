// ============================================================================
// smc_sram_2p256x32.sv : LLR bank wrapper with registered inputs and collar
// ============================================================================
module smc_sram_2p256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // port A
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  output logic [31:0] a_dout,
  // port B
  input  logic        b_men,
  input  logic        b_wen,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  output logic [31:0] b_dout,
  // collar
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic [7:0]  bist_a_addr,
  input  logic        bist_a_data,
  input  logic        bist_a_check,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic [7:0]  bist_b_addr,
  input  logic        bist_b_data,
  input  logic        bist_b_check,
  output logic        bist_fail
);

  // input registers
  logic        a_men_q;
  logic        a_wen_q;
  logic [7:0]  a_addr_q;
  logic [31:0] a_din_q;
  logic [31:0] a_bm_q;
  logic        b_men_q;
  logic        b_wen_q;
  logic [7:0]  b_addr_q;
  logic [31:0] b_din_q;
  logic [31:0] b_bm_q;
  logic        bist_en_q;
  logic        bist_a_men_q;
  logic        bist_a_wen_q;
  logic [7:0]  bist_a_addr_q;
  logic        bist_a_data_q;
  logic        bist_b_men_q;
  logic        bist_b_wen_q;
  logic [7:0]  bist_b_addr_q;
  logic        bist_b_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men_q       <= 1'b0;
      a_wen_q       <= 1'b0;
      a_addr_q      <= '0;
      a_din_q       <= '0;
      a_bm_q        <= '0;
      b_men_q       <= 1'b0;
      b_wen_q       <= 1'b0;
      b_addr_q      <= '0;
      b_din_q       <= '0;
      b_bm_q        <= '0;
      bist_en_q     <= 1'b0;
      bist_a_men_q  <= 1'b0;
      bist_a_wen_q  <= 1'b0;
      bist_a_addr_q <= '0;
      bist_a_data_q <= 1'b0;
      bist_b_men_q  <= 1'b0;
      bist_b_wen_q  <= 1'b0;
      bist_b_addr_q <= '0;
      bist_b_data_q <= 1'b0;
    end else begin
      a_men_q       <= a_men;
      a_wen_q       <= a_wen;
      a_addr_q      <= a_addr;
      a_din_q       <= a_din;
      a_bm_q        <= a_bm;
      b_men_q       <= b_men;
      b_wen_q       <= b_wen;
      b_addr_q      <= b_addr;
      b_din_q       <= b_din;
      b_bm_q        <= b_bm;
      bist_en_q     <= bist_en;
      bist_a_men_q  <= bist_a_men;
      bist_a_wen_q  <= bist_a_wen;
      bist_a_addr_q <= bist_a_addr;
      bist_a_data_q <= bist_a_data;
      bist_b_men_q  <= bist_b_men;
      bist_b_wen_q  <= bist_b_wen;
      bist_b_addr_q <= bist_b_addr;
      bist_b_data_q <= bist_b_data;
    end
  end

  // macro
  logic [31:0] a_q;
  logic [31:0] b_q;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men_q & ~test_mode),
    .A_WEN       (a_wen_q),
    .A_REN       (~a_wen_q),
    .A_ADDR      (a_addr_q),
    .A_DIN       (a_din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (a_q),
    .A_BM        (a_bm_q),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_a_men_q & ~test_mode),
    .A_BIST_WEN  (bist_a_wen_q),
    .A_BIST_REN  (~bist_a_wen_q),
    .A_BIST_ADDR (bist_a_addr_q),
    .A_BIST_DIN  ({32{bist_a_data_q}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men_q & ~test_mode),
    .B_WEN       (b_wen_q),
    .B_REN       (~b_wen_q),
    .B_ADDR      (b_addr_q),
    .B_DIN       (b_din_q),
    .B_DLY       (1'b1),
    .B_DOUT      (b_q),
    .B_BM        (b_bm_q),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_q),
    .B_BIST_MEN  (bist_b_men_q & ~test_mode),
    .B_BIST_WEN  (bist_b_wen_q),
    .B_BIST_REN  (~bist_b_wen_q),
    .B_BIST_ADDR (bist_b_addr_q),
    .B_BIST_DIN  ({32{bist_b_data_q}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // read capture, straight from the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_dout <= '0;
      b_dout <= '0;
    end else begin
      a_dout <= a_q;
      b_dout <= b_q;
    end
  end

  // collar compare, one cycle after capture
  logic [2:0] a_check_pipe;
  logic [2:0] b_check_pipe;
  logic [2:0] a_expect_pipe;
  logic [2:0] b_expect_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_check_pipe  <= '0;
      b_check_pipe  <= '0;
      a_expect_pipe <= '0;
      b_expect_pipe <= '0;
      bist_fail     <= 1'b0;
    end else begin
      a_check_pipe  <= {a_check_pipe[1:0], bist_a_check};
      b_check_pipe  <= {b_check_pipe[1:0], bist_b_check};
      a_expect_pipe <= {a_expect_pipe[1:0], bist_a_data};
      b_expect_pipe <= {b_expect_pipe[1:0], bist_b_data};
      bist_fail     <= (a_check_pipe[2] && (a_dout != {32{a_expect_pipe[2]}}))
                    || (b_check_pipe[2] && (b_dout != {32{b_expect_pipe[2]}}));
    end
  end

endmodule
