// ============================================================================
// smc_comb.sv : chain and repeat combiner with the circular LLR buffer
// ============================================================================
module smc_comb
  import smc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  // chain 0
  input  logic              llr0_valid,
  input  logic signed [3:0] llr0_sys,
  input  logic signed [3:0] llr0_par,
  input  logic              llr0_first,
  input  logic              llr0_last,
  input  logic              llr0_ks_err,
  // chain 1
  input  logic              llr1_valid,
  input  logic signed [3:0] llr1_sys,
  input  logic signed [3:0] llr1_par,
  input  logic              llr1_first,
  input  logic              llr1_last,
  input  logic              llr1_ks_err,
  input  frame_cfg_t        act_cfg,
  // block hand-over
  output logic              blk_valid,
  input  logic              blk_ready,
  output block_t            blk,
  output logic              pair_valid,
  input  logic              pair_ready,
  output logic signed [7:0] pair_sys,
  output logic signed [7:0] pair_par,
  output logic              pair_last,
  // events and status
  output logic              ev_dropped,
  output logic              busy,
  // LLR bank collars
  input  logic              bist_en,
  input  bist_port_t [7:0]  bist_a,
  input  bist_port_t [7:0]  bist_b,
  output logic [7:0]        bist_fail
);
endmodule
