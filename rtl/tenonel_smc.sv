// ============================================================================
// tenonel_smc.sv : Tenonel-SMC top level
// ============================================================================
module tenonel_smc
  import smc_pkg::*;
#(
  parameter int FINGERS     = 4,
  parameter int SCAN_CHAINS = 21
) (
  // clocks and resets
  input  logic                   clk_core,
  input  logic                   clk_axi,
  input  logic                   rst_core_n,
  input  logic                   rst_axi_n,
  // soft chips
  input  logic                   rx_valid,
  input  logic                   rx_start,
  input  logic [31:0]            rx0_i,
  input  logic [31:0]            rx0_q,
  input  logic [31:0]            rx1_i,
  input  logic [31:0]            rx1_q,
  // keystream
  input  logic                   ks_valid,
  input  logic [3:0]             ks_bits,
  // decoded bytes
  output logic                   byte_valid,
  output logic [7:0]             byte_data,
  output logic                   byte_last,
  output logic                   byte_error,
  input  logic                   byte_ready,
  // registers
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [11:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [11:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,
  output logic                   irq,
  // JTAG
  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  input  logic                   trst_n,
  // scan
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ------------------------------------------------------------------ resets
  logic core_rst_n;
  logic axi_rst_n;

  smc_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  smc_reset_sync u_axi_reset (
    .clk       (clk_axi),
    .rst_n_pin (rst_axi_n),
    .test_mode (test_mode),
    .rst_n     (axi_rst_n)
  );

  // Chains are stitched after placement; the ports stand here so that the
  // RTL and the layout share one port list.
  assign scan_out = '0;

  // ------------------------------------------------------------------ control
  frame_cfg_t     shadow_cfg;
  finger_t [15:0] shadow_fingers0;
  finger_t [15:0] shadow_fingers1;
  logic           enable;
  logic           commit_pending;
  logic           commit_taken;
  logic           armed;
  logic           mbist_busy;
  logic           mbist_done;
  logic [14:0]    mbist_fail;
  logic           datapath_idle;

  assign armed = enable & ~mbist_busy;

  // ------------------------------------------------------------------ chip fronts
  logic [LINE_BITS-1:0] line0;
  logic [LINE_BITS-1:0] line1;
  logic                 proc_valid0;
  logic                 proc_valid1;
  logic [3:0]           win_lane0;
  logic [3:0]           win_lane1;
  logic [3:0]           win_neg0;
  logic [3:0]           win_neg1;
  logic                 win_half0;
  logic                 win_half1;
  logic                 win_end0;
  logic                 win_end1;
  logic                 sym_first0;
  logic                 sym_first1;
  logic                 sym_last0;
  logic                 sym_last1;
  logic                 sym_ks_err0;
  logic                 sym_ks_err1;
  logic                 frame_begin0;
  logic                 frame_begin1;
  logic                 cfg_load0;
  logic                 cfg_load1;
  frame_cfg_t           act_cfg0;
  frame_cfg_t           act_cfg1;
  logic                 ev_accept;
  logic                 ev_start_ignored;
  logic                 ev_beat_dropped;
  logic                 ev_ks_underrun;
  logic                 front_busy0;
  logic                 front_busy1;

  smc_front u_front0 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .rx_valid         (rx_valid),
    .rx_start         (rx_start),
    .rx_i             (rx0_i),
    .rx_q             (rx0_q),
    .ks_valid         (ks_valid),
    .ks_bits          (ks_bits),
    .armed            (armed),
    .commit_pending   (commit_pending),
    .shadow_cfg       (shadow_cfg),
    .line             (line0),
    .proc_valid       (proc_valid0),
    .win_lane         (win_lane0),
    .win_neg          (win_neg0),
    .win_half         (win_half0),
    .win_end          (win_end0),
    .sym_first        (sym_first0),
    .sym_last         (sym_last0),
    .sym_ks_err       (sym_ks_err0),
    .frame_begin      (frame_begin0),
    .cfg_load         (cfg_load0),
    .act_cfg          (act_cfg0),
    .ev_accept        (ev_accept),
    .ev_start_ignored (ev_start_ignored),
    .ev_beat_dropped  (ev_beat_dropped),
    .ev_ks_underrun   (ev_ks_underrun),
    .busy             (front_busy0)
  );

  // The second front repeats the frame timing of the first from the same
  // pins; its events are left unused.
  smc_front u_front1 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .rx_valid         (rx_valid),
    .rx_start         (rx_start),
    .rx_i             (rx1_i),
    .rx_q             (rx1_q),
    .ks_valid         (ks_valid),
    .ks_bits          (ks_bits),
    .armed            (armed),
    .commit_pending   (commit_pending),
    .shadow_cfg       (shadow_cfg),
    .line             (line1),
    .proc_valid       (proc_valid1),
    .win_lane         (win_lane1),
    .win_neg          (win_neg1),
    .win_half         (win_half1),
    .win_end          (win_end1),
    .sym_first        (sym_first1),
    .sym_last         (sym_last1),
    .sym_ks_err       (sym_ks_err1),
    .frame_begin      (frame_begin1),
    .cfg_load         (cfg_load1),
    .act_cfg          (act_cfg1),
    .ev_accept        (),
    .ev_start_ignored (),
    .ev_beat_dropped  (),
    .ev_ks_underrun   (),
    .busy             (front_busy1)
  );

  // ------------------------------------------------------------------ rakes
  logic               met_valid0;
  logic               met_valid1;
  logic signed [19:0] met_sys0;
  logic signed [19:0] met_sys1;
  logic signed [18:0] met_par0;
  logic signed [18:0] met_par1;
  logic [18:0]        met_off0;
  logic [18:0]        met_off1;
  logic               met_first0;
  logic               met_first1;
  logic               met_last0;
  logic               met_last1;
  logic               met_ks_err0;
  logic               met_ks_err1;
  logic               rake_busy0;
  logic               rake_busy1;

  smc_rake #(
    .FINGERS (FINGERS)
  ) u_rake0 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .line           (line0),
    .proc_valid     (proc_valid0),
    .win_lane       (win_lane0),
    .win_neg        (win_neg0),
    .win_half       (win_half0),
    .win_end        (win_end0),
    .sym_first      (sym_first0),
    .sym_last       (sym_last0),
    .sym_ks_err     (sym_ks_err0),
    .frame_begin    (frame_begin0),
    .cfg_load       (cfg_load0),
    .commit_taken   (commit_taken),
    .act_cfg        (act_cfg0),
    .shadow_fingers (shadow_fingers0),
    .met_valid      (met_valid0),
    .met_sys        (met_sys0),
    .met_par        (met_par0),
    .met_off        (met_off0),
    .met_first      (met_first0),
    .met_last       (met_last0),
    .met_ks_err     (met_ks_err0),
    .busy           (rake_busy0)
  );

  smc_rake #(
    .FINGERS (FINGERS)
  ) u_rake1 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .line           (line1),
    .proc_valid     (proc_valid1),
    .win_lane       (win_lane1),
    .win_neg        (win_neg1),
    .win_half       (win_half1),
    .win_end        (win_end1),
    .sym_first      (sym_first1),
    .sym_last       (sym_last1),
    .sym_ks_err     (sym_ks_err1),
    .frame_begin    (frame_begin1),
    .cfg_load       (cfg_load1),
    .commit_taken   (commit_taken),
    .act_cfg        (act_cfg1),
    .shadow_fingers (shadow_fingers1),
    .met_valid      (met_valid1),
    .met_sys        (met_sys1),
    .met_par        (met_par1),
    .met_off        (met_off1),
    .met_first      (met_first1),
    .met_last       (met_last1),
    .met_ks_err     (met_ks_err1),
    .busy           (rake_busy1)
  );

  // ------------------------------------------------------------------ noise floor
  logic              bist_en;
  bist_port_t [7:0]  bist_llr_a;
  bist_port_t [7:0]  bist_llr_b;
  bist_port_t [2:0]  bist_surv;
  bist_port_t [1:0]  bist_noise;
  bist_port_t [1:0]  bist_cw;
  logic [14:0]       bist_fail;

  logic              llr_valid0;
  logic              llr_valid1;
  logic signed [3:0] llr_sys0;
  logic signed [3:0] llr_sys1;
  logic signed [3:0] llr_par0;
  logic signed [3:0] llr_par1;
  logic              llr_first0;
  logic              llr_first1;
  logic              llr_last0;
  logic              llr_last1;
  logic              llr_ks_err0;
  logic              llr_ks_err1;
  logic [5:0]        floor0;
  logic [5:0]        floor1;
  logic              noise_busy0;
  logic              noise_busy1;

  smc_noise u_noise0 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .met_valid  (met_valid0),
    .met_sys    (met_sys0),
    .met_par    (met_par0),
    .met_off    (met_off0),
    .met_first  (met_first0),
    .met_last   (met_last0),
    .met_ks_err (met_ks_err0),
    .act_cfg    (act_cfg0),
    .llr_valid  (llr_valid0),
    .llr_sys    (llr_sys0),
    .llr_par    (llr_par0),
    .llr_first  (llr_first0),
    .llr_last   (llr_last0),
    .llr_ks_err (llr_ks_err0),
    .floor_bin  (floor0),
    .busy       (noise_busy0),
    .bist_en    (bist_en),
    .bist       (bist_noise[0]),
    .bist_fail  (bist_fail[11])
  );

  smc_noise u_noise1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .met_valid  (met_valid1),
    .met_sys    (met_sys1),
    .met_par    (met_par1),
    .met_off    (met_off1),
    .met_first  (met_first1),
    .met_last   (met_last1),
    .met_ks_err (met_ks_err1),
    .act_cfg    (act_cfg1),
    .llr_valid  (llr_valid1),
    .llr_sys    (llr_sys1),
    .llr_par    (llr_par1),
    .llr_first  (llr_first1),
    .llr_last   (llr_last1),
    .llr_ks_err (llr_ks_err1),
    .floor_bin  (floor1),
    .busy       (noise_busy1),
    .bist_en    (bist_en),
    .bist       (bist_noise[1]),
    .bist_fail  (bist_fail[12])
  );

  // ------------------------------------------------------------------ combiner
  logic              blk_valid;
  logic              blk_ready;
  block_t            blk;
  logic              pair_valid;
  logic              pair_ready;
  logic signed [7:0] pair_sys;
  logic signed [7:0] pair_par;
  logic              pair_last;
  logic              ev_dropped;
  logic              comb_busy;

  smc_comb u_comb (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .llr0_valid  (llr_valid0),
    .llr0_sys    (llr_sys0),
    .llr0_par    (llr_par0),
    .llr0_first  (llr_first0),
    .llr0_last   (llr_last0),
    .llr0_ks_err (llr_ks_err0),
    .llr1_valid  (llr_valid1),
    .llr1_sys    (llr_sys1),
    .llr1_par    (llr_par1),
    .llr1_first  (llr_first1),
    .llr1_last   (llr_last1),
    .llr1_ks_err (llr_ks_err1),
    .act_cfg     (act_cfg0),
    .blk_valid   (blk_valid),
    .blk_ready   (blk_ready),
    .blk         (blk),
    .pair_valid  (pair_valid),
    .pair_ready  (pair_ready),
    .pair_sys    (pair_sys),
    .pair_par    (pair_par),
    .pair_last   (pair_last),
    .ev_dropped  (ev_dropped),
    .busy        (comb_busy),
    .bist_en     (bist_en),
    .bist_a      (bist_llr_a),
    .bist_b      (bist_llr_b),
    .bist_fail   (bist_fail[7:0])
  );

  // ------------------------------------------------------------------ Viterbi decoder
  logic   rs_valid;
  logic   rs_ready;
  block_t rs_blk;
  logic   bit_valid;
  logic   bit_ready;
  logic   bit_data;
  logic   bit_last;
  logic   vit_busy;

  smc_vit u_vit (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .blk_valid  (blk_valid),
    .blk_ready  (blk_ready),
    .blk        (blk),
    .pair_valid (pair_valid),
    .pair_ready (pair_ready),
    .pair_sys   (pair_sys),
    .pair_par   (pair_par),
    .pair_last  (pair_last),
    .rs_valid   (rs_valid),
    .rs_ready   (rs_ready),
    .rs_blk     (rs_blk),
    .bit_valid  (bit_valid),
    .bit_ready  (bit_ready),
    .bit_data   (bit_data),
    .bit_last   (bit_last),
    .busy       (vit_busy),
    .bist_en    (bist_en),
    .bist       (bist_surv),
    .bist_fail  (bist_fail[10:8])
  );

  // ------------------------------------------------------------------ RS decoder
  logic       ev_frame_done;
  logic       ev_frame_error;
  logic [2:0] ev_corrected;
  logic       ev_failed;
  logic       rs_busy;

  smc_rs u_rs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .rs_valid       (rs_valid),
    .rs_ready       (rs_ready),
    .rs_blk         (rs_blk),
    .bit_valid      (bit_valid),
    .bit_ready      (bit_ready),
    .bit_data       (bit_data),
    .bit_last       (bit_last),
    .byte_valid     (byte_valid),
    .byte_ready     (byte_ready),
    .byte_data      (byte_data),
    .byte_last      (byte_last),
    .byte_error     (byte_error),
    .ev_frame_done  (ev_frame_done),
    .ev_frame_error (ev_frame_error),
    .ev_corrected   (ev_corrected),
    .ev_failed      (ev_failed),
    .busy           (rs_busy),
    .bist_en        (bist_en),
    .bist           (bist_cw),
    .bist_fail      (bist_fail[14:13])
  );

  assign datapath_idle = ~(front_busy0 | front_busy1 | rake_busy0 | rake_busy1
                         | noise_busy0 | noise_busy1 | comb_busy | vit_busy | rs_busy);

  // ------------------------------------------------------------------ register file
  smc_regs #(
    .FINGERS (FINGERS)
  ) u_regs (
    .clk_axi          (clk_axi),
    .rst_axi_n        (axi_rst_n),
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .irq              (irq),
    .shadow_cfg       (shadow_cfg),
    .shadow_fingers0  (shadow_fingers0),
    .shadow_fingers1  (shadow_fingers1),
    .enable           (enable),
    .commit_pending   (commit_pending),
    .commit_taken     (commit_taken),
    .ev_accept        (ev_accept),
    .ev_cfg_load      (cfg_load0),
    .ev_start_ignored (ev_start_ignored),
    .ev_beat_dropped  (ev_beat_dropped),
    .ev_ks_underrun   (ev_ks_underrun),
    .ev_dropped       (ev_dropped),
    .ev_frame_done    (ev_frame_done),
    .ev_frame_error   (ev_frame_error),
    .ev_corrected     (ev_corrected),
    .ev_failed        (ev_failed),
    .rx_busy          (front_busy0),
    .dec_busy         (comb_busy | vit_busy | rs_busy),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .floor0           (floor0),
    .floor1           (floor1)
  );

  // ------------------------------------------------------------------ memory BIST
  logic mbist_request;
  logic mbist_ack;

  smc_mbist u_mbist (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .request       (mbist_request),
    .ack           (mbist_ack),
    .datapath_idle (datapath_idle),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .bist_en       (bist_en),
    .llr_a         (bist_llr_a),
    .llr_b         (bist_llr_b),
    .surv          (bist_surv),
    .noise         (bist_noise),
    .cw            (bist_cw),
    .bist_fail     (bist_fail)
  );

  // ------------------------------------------------------------------ test access port
  smc_tap u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .mbist_request      (mbist_request),
    .mbist_ack          (mbist_ack),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

endmodule
