// ============================================================================
// smc_mbist.sv : March C- controller for all 15 SRAMs
// ============================================================================
module smc_mbist
  import smc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  // from the TAP, tck domain
  input  logic             start_toggle,
  input  logic             datapath_idle,
  // status
  output logic             busy,
  output logic             done,
  output logic [14:0]      fail,
  // collars
  output logic             bist_en,
  output bist_port_t [7:0] llr_a,
  output bist_port_t [7:0] llr_b,
  output bist_port_t [2:0] surv,
  output bist_port_t [1:0] noise,
  output bist_port_t [1:0] cw,
  input  logic [14:0]      bist_fail
);
endmodule
