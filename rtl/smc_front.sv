// ============================================================================
// smc_front.sv : chip front of one receive chain
// ============================================================================
module smc_front
  import smc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  // pins, registered here
  input  logic                 rx_valid,
  input  logic                 rx_start,
  input  logic [31:0]          rx_i,
  input  logic [31:0]          rx_q,
  input  logic                 ks_valid,
  input  logic [3:0]           ks_bits,
  // control
  input  logic                 armed,
  input  logic                 commit_pending,
  input  frame_cfg_t           shadow_cfg,
  // processing side
  output logic [LINE_BITS-1:0] line,
  output logic                 proc_valid,
  output logic [3:0]           win_lane,
  output logic [3:0]           win_neg,
  output logic                 win_half,
  output logic                 win_end,
  output logic                 sym_first,
  output logic                 sym_last,
  output logic                 sym_ks_err,
  output logic                 frame_begin,
  output logic                 cfg_load,
  output frame_cfg_t           act_cfg,
  // events and status
  output logic                 ev_accept,
  output logic                 ev_start_ignored,
  output logic                 ev_beat_dropped,
  output logic                 ev_ks_underrun,
  output logic                 busy
);
endmodule
