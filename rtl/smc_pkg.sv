// ============================================================================
// smc_pkg.sv : shared types and constants of Tenonel-SMC
// ============================================================================
package smc_pkg;

  // delay line
  localparam int LINE_CHIPS = 68;
  localparam int LINE_BITS  = LINE_CHIPS * 16;

  // MBIST macro count
  localparam int MACROS = 15;

  // frame configuration, one copy per frame
  typedef struct packed {
    logic [1:0]  sym_code;
    logic        k7;
    logic [2:0]  repeats_m1;
    logic [7:0]  secure_mask;
    logic [11:0] n_m1;
    logic [14:0] seed;
    logic [3:0]  z_shift;
    logic [7:0]  pctl;
    logic [3:0]  bin_shift;
    logic [5:0]  floor_init;
    logic [4:0]  scale_shift;
    logic [8:0]  bytes;
    logic [3:0]  codewords;
    logic [5:0]  k_last;
  } frame_cfg_t;

  // one rake finger
  typedef struct packed {
    logic [5:0] delay;
    logic [5:0] weight_i;
    logic [5:0] weight_q;
  } finger_t;

  // block settings handed from the combiner to the decoders
  typedef struct packed {
    logic        k7;
    logic [12:0] n;
    logic [8:0]  bytes;
    logic [3:0]  codewords;
    logic [5:0]  k_last;
    logic        dropped;
    logic        error;
  } block_t;

  // block settings as the combiner's queue keeps them
  typedef struct packed {
    logic        k7;
    logic [11:0] n_m1;
    logic [8:0]  bytes;
    logic [3:0]  codewords;
    logic [5:0]  k_last;
    logic        error;
  } queued_block_t;

  // SRAM collar controls, one port
  typedef struct packed {
    logic       men;
    logic       wen;
    logic [7:0] addr;
    logic       data;
    logic       check;
  } bist_port_t;

endpackage
