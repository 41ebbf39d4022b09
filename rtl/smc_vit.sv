// ============================================================================
// smc_vit.sv : Viterbi decoder for K=3 and K=7, rate 1/2
// ============================================================================
module smc_vit
  import smc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  // from the combiner
  input  logic              blk_valid,
  output logic              blk_ready,
  input  block_t            blk,
  input  logic              pair_valid,
  output logic              pair_ready,
  input  logic signed [7:0] pair_sys,
  input  logic signed [7:0] pair_par,
  input  logic              pair_last,
  // to the RS decoder
  output logic              rs_valid,
  input  logic              rs_ready,
  output block_t            rs_blk,
  output logic              bit_valid,
  input  logic              bit_ready,
  output logic              bit_data,
  output logic              bit_last,
  output logic              busy,
  // survivor bank collars
  input  logic              bist_en,
  input  bist_port_t [2:0]  bist,
  output logic [2:0]        bist_fail
);
endmodule
