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
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_cfg_t         act_cfg,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // ------------------------------------------------------------------ frame settings
  logic [7:0] pctl;
  logic [3:0] bin_shift;
  logic [5:0] floor_init;
  logic [4:0] scale_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pctl        <= '0;
      bin_shift   <= '0;
      floor_init  <= '0;
      scale_shift <= '0;
    end else if (met_valid && met_first) begin
      pctl        <= act_cfg.pctl;
      bin_shift   <= act_cfg.bin_shift;
      floor_init  <= act_cfg.floor_init;
      scale_shift <= act_cfg.scale_shift;
    end
  end

  // The first sample of a frame arrives with its settings, before the
  // registers above hold them.
  logic [7:0]  sample_pctl;
  logic [3:0]  sample_shift;
  logic [18:0] shifted_off;
  logic [5:0]  new_bin;

  assign sample_pctl  = met_first ? act_cfg.pctl : pctl;
  assign sample_shift = met_first ? act_cfg.bin_shift : bin_shift;
  assign shifted_off  = met_off >> sample_shift;
  assign new_bin      = (|shifted_off[18:6]) ? 6'd63 : shifted_off[5:0];

  // ------------------------------------------------------------------ window position and rank
  // rank_sum is PCTL times the sample count, so its upper byte is the rank.
  logic [8:0]  sample_count;
  logic [7:0]  write_pointer;
  logic [15:0] rank_sum;
  logic [15:0] rank_sum_next;
  logic        window_full;

  assign window_full = sample_count[8];

  always_comb begin
    if (met_first) begin
      rank_sum_next = {8'd0, sample_pctl};
    end else if (window_full) begin
      rank_sum_next = rank_sum;
    end else begin
      rank_sum_next = rank_sum + {8'd0, sample_pctl};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count  <= '0;
      write_pointer <= '0;
      rank_sum      <= '0;
    end else if (met_valid) begin
      rank_sum <= rank_sum_next;
      if (met_first) begin
        sample_count  <= 9'd1;
        write_pointer <= 8'd1;
      end else begin
        if (!window_full) begin
          sample_count <= sample_count + 9'd1;
        end
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------ sample register
  // Loaded once per sample and read until the histogram update, 3 cycles on.
  logic [3:1] stage;
  logic [5:0] sample_bin;
  logic [7:0] sample_address;
  logic       sample_leave;
  logic       sample_first;
  logic [7:0] sample_rank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage          <= '0;
      sample_bin     <= '0;
      sample_address <= '0;
      sample_leave   <= 1'b0;
      sample_first   <= 1'b0;
      sample_rank    <= '0;
    end else begin
      stage <= {stage[2:1], met_valid};
      if (met_valid) begin
        sample_bin     <= new_bin;
        sample_address <= met_first ? 8'd0 : write_pointer;
        sample_leave   <= !met_first && window_full;
        sample_first   <= met_first;
        sample_rank    <= rank_sum_next[15:8];
      end
    end
  end

  // ------------------------------------------------------------------ window SRAM
  // The leaving sample is read as its successor arrives, and the new one is
  // written into its place in the next cycle.
  logic        window_read;
  logic        window_men;
  logic        window_wen;
  logic [7:0]  window_address;
  logic [15:0] window_din;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] window_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  assign window_read    = met_valid && !met_first && window_full;
  assign window_men     = window_read || stage[1];
  assign window_wen     = stage[1];
  assign window_address = stage[1] ? sample_address : write_pointer;
  assign window_din     = {10'd0, sample_bin};

  smc_sram_1p #(
    .ADDR_BITS (8),
    .DATA_BITS (16)
  ) u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .men        (window_men),
    .wen        (window_wen),
    .addr       (window_address),
    .din        (window_din),
    .dout       (window_dout),
    .bist_en    (bist_en),
    .bist_men   (bist.men),
    .bist_wen   (bist.wen),
    .bist_addr  (bist.addr),
    .bist_data  (bist.data),
    .bist_check (bist.check),
    .bist_fail  (bist_fail)
  );

  // ------------------------------------------------------------------ histogram and percentile
  logic [15:0] held_tag;
  logic [15:0] floor_tag;
  logic        hist_busy;

  smc_noise_hist u_hist (
    .clk        (clk),
    .rst_n      (rst_n),
    .update     (stage[3]),
    .clear      (sample_first),
    .add_bin    (sample_bin),
    .remove     (sample_leave),
    .remove_bin (window_dout[5:0]),
    .rank       (sample_rank),
    .tag        (held_tag),
    .floor_bin  (floor_bin),
    .floor_tag  (floor_tag),
    .busy       (hist_busy)
  );

  // ------------------------------------------------------------------ scaling
  logic lookup;
  logic scale_busy;

  smc_noise_scale u_scale (
    .clk           (clk),
    .rst_n         (rst_n),
    .symbol_valid  (met_valid),
    .symbol_sys    (met_sys),
    .symbol_par    (met_par),
    .symbol_first  (met_first),
    .symbol_last   (met_last),
    .symbol_ks_err (met_ks_err),
    .floor_bin     (floor_bin),
    .floor_init    (floor_init),
    .scale_shift   (scale_shift),
    .lookup        (lookup),
    .llr_valid     (llr_valid),
    .llr_sys       (llr_sys),
    .llr_par       (llr_par),
    .llr_first     (llr_first),
    .llr_last      (llr_last),
    .llr_ks_err    (llr_ks_err),
    .busy          (scale_busy)
  );

  // ------------------------------------------------------------------ status
  assign busy = (|stage) || hist_busy || scale_busy;

  // ------------------------------------------------------------------ assertions
  // Every sample carries a sequence number. The floor register carries the
  // number of the last sample that it includes, and the arrival numbers of
  // the last 20 cycles are kept, to check the latency bound and which floor
  // scaled which symbol.
  logic        checking;
  logic [15:0] sample_tag;
  logic [20:1] recent_valid;
  logic [15:0] recent_tag [1:20];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking     <= 1'b0;
      sample_tag   <= '0;
      held_tag     <= '0;
      recent_valid <= '0;
      for (int i = 1; i <= 20; i++) begin
        recent_tag[i] <= '0;
      end
    end else begin
      checking     <= 1'b1;
      recent_valid <= {recent_valid[19:1], met_valid};
      recent_tag[1] <= sample_tag + 16'd1;
      for (int i = 2; i <= 20; i++) begin
        recent_tag[i] <= recent_tag[i-1];
      end
      if (met_valid) begin
        sample_tag <= sample_tag + 16'd1;
        held_tag   <= sample_tag + 16'd1;
      end
    end
  end

  symbol_spacing: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !met_valid || (recent_valid[3:1] == 3'b000));

  floor_in_time: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !recent_valid[20] || ((floor_tag - recent_tag[20]) < 16'h8000));

  floor_of_previous_sample: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !lookup || sample_first || (floor_tag == held_tag - 16'd1));

  window_port_single: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !(window_read && stage[1]));

endmodule
