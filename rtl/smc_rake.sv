// ============================================================================
// smc_rake.sv : rake of one receive chain
// ============================================================================
module smc_rake
  import smc_pkg::*;
#(
  parameter int FINGERS = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  // from the chip front
  input  logic [LINE_BITS-1:0] line,
  input  logic                 proc_valid,
  input  logic [3:0]           win_lane,
  input  logic [3:0]           win_neg,
  input  logic                 win_half,
  input  logic                 win_end,
  input  logic                 sym_first,
  input  logic                 sym_last,
  input  logic                 sym_ks_err,
  input  logic                 frame_begin,
  input  logic                 cfg_load,
  input  frame_cfg_t           act_cfg,
  input  finger_t [15:0]       shadow_fingers,
  // symbol metrics
  output logic                 met_valid,
  output logic signed [19:0]   met_sys,
  output logic signed [18:0]   met_par,
  output logic [18:0]          met_off,
  output logic                 met_first,
  output logic                 met_last,
  output logic                 met_ks_err,
  output logic                 busy
);
endmodule
