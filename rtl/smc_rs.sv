// ============================================================================
// smc_rs.sv : RS(63,55) decoder and byte output
// ============================================================================
module smc_rs
  import smc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  // from the Viterbi decoder
  input  logic             rs_valid,
  output logic             rs_ready,
  input  block_t           rs_blk,
  input  logic             bit_valid,
  output logic             bit_ready,
  input  logic             bit_data,
  input  logic             bit_last,
  // byte port
  output logic             byte_valid,
  input  logic             byte_ready,
  output logic [7:0]       byte_data,
  output logic             byte_last,
  output logic             byte_error,
  // events and status
  output logic             ev_frame_done,
  output logic             ev_frame_error,
  output logic [2:0]       ev_corrected,
  output logic             ev_failed,
  output logic             busy,
  // codeword buffer collars
  input  logic             bist_en,
  input  bist_port_t [1:0] bist,
  output logic [1:0]       bist_fail
);
endmodule
