// ============================================================================
// smc_noise.sv : noise-floor tracker and LLR scaling of one chain
// ============================================================================
module smc_noise
  import smc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  // symbol metrics
  input  logic               met_valid,
  input  logic signed [19:0] met_sys,
  input  logic signed [18:0] met_par,
  input  logic [18:0]        met_off,
  input  logic               met_first,
  input  logic               met_last,
  input  logic               met_ks_err,
  input  frame_cfg_t         act_cfg,
  // scaled LLRs
  output logic               llr_valid,
  output logic signed [3:0]  llr_sys,
  output logic signed [3:0]  llr_par,
  output logic               llr_first,
  output logic               llr_last,
  output logic               llr_ks_err,
  output logic [5:0]         floor_bin,
  output logic               busy,
  // window SRAM collar
  input  logic               bist_en,
  input  bist_port_t         bist,
  output logic               bist_fail
);
endmodule
