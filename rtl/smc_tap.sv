// ============================================================================
// smc_tap.sv : IEEE 1149.1 test access port
// ============================================================================
module smc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  // MBIST, clk_core domain
  output logic        mbist_start_toggle,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [14:0] mbist_fail
);
endmodule
