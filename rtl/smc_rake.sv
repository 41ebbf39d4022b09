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
  input  logic                 commit_taken,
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

  // The line register is built twice, and fingers below SPLIT read copy 0.
  localparam int SPLIT = (FINGERS + 1) / 2;
  localparam int PAIRS = (FINGERS + 1) / 2;
  localparam int QUADS = (PAIRS + 3) / 4;

  // event pipeline taps, in cycles after the accumulator
  localparam int AT_PRODUCT = 0;
  localparam int AT_PAIR    = 1;
  localparam int AT_SQUARE  = 6;
  localparam int AT_ENERGY  = 7;
  localparam int AT_METRIC  = 8;

  // The weights switch this many cycles after cfg_load and Z_SHIFT this many
  // after frame_begin, each just before the new frame's first window can
  // reach them. The last window of the previous frame ends at least two
  // beats earlier, so it still finds its own values.
  localparam int WEIGHT_SWITCH = 2;
  localparam int SHIFT_SWITCH  = 6;

  typedef struct packed {
    logic valid;
    logic half;
    logic first;
    logic last;
    logic ks_err;
  } window_event_t;

  // ------------------------------------------------------------------ finger table
  logic                     table_clk;
  logic                     weight_clk;
  logic [WEIGHT_SWITCH-1:0] load_pipe;
  logic [SHIFT_SWITCH-1:0]  begin_pipe;
  finger_t [FINGERS-1:0]    finger_table;
  logic [FINGERS-1:0][5:0]  weight_i;
  logic [FINGERS-1:0][5:0]  weight_q;
  logic [3:0]               z_shift;

  // After an AXI reset the shadow is cleared and the commit state no longer
  // holds the frame's commit: the table is then kept for the frame.
  smc_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (cfg_load & commit_taken),
    .test_enable (test_mode),
    .gated_clk   (table_clk)
  );

  smc_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (load_pipe[WEIGHT_SWITCH-1]),
    .test_enable (test_mode),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      finger_table <= '0;
    end else begin
      finger_table <= shadow_fingers[FINGERS-1:0];
    end
  end

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_i <= '0;
      weight_q <= '0;
    end else begin
      for (int f = 0; f < FINGERS; f++) begin
        weight_i[f] <= finger_table[f].weight_i;
        weight_q[f] <= finger_table[f].weight_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pipe  <= '0;
      begin_pipe <= '0;
      z_shift    <= '0;
    end else begin
      load_pipe  <= {load_pipe[WEIGHT_SWITCH-2:0], cfg_load};
      begin_pipe <= {begin_pipe[SHIFT_SWITCH-2:0], frame_begin};
      if (begin_pipe[SHIFT_SWITCH-1]) begin
        z_shift <= act_cfg.z_shift;
      end
    end
  end

  // ------------------------------------------------------------------ stage 0: input registers
  logic                 line_clk_0;
  logic                 line_clk_1;
  logic [LINE_BITS-1:0] line_copy_0;
  logic [LINE_BITS-1:0] line_copy_1;

  smc_clock_gate u_line_gate_0 (
    .clk         (clk),
    .enable      (proc_valid),
    .test_enable (test_mode),
    .gated_clk   (line_clk_0)
  );

  smc_clock_gate u_line_gate_1 (
    .clk         (clk),
    .enable      (proc_valid),
    .test_enable (test_mode),
    .gated_clk   (line_clk_1)
  );

  always_ff @(posedge line_clk_0 or negedge rst_n) begin
    if (!rst_n) begin
      line_copy_0 <= '0;
    end else begin
      line_copy_0 <= line;
    end
  end

  always_ff @(posedge line_clk_1 or negedge rst_n) begin
    if (!rst_n) begin
      line_copy_1 <= '0;
    end else begin
      line_copy_1 <= line;
    end
  end

  logic       valid_0;
  logic [3:0] lane_0;
  logic [3:0] neg_0;
  logic       end_0;
  logic       half_0;
  logic       first_0;
  logic       last_0;
  logic       ks_err_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0  <= 1'b0;
      lane_0   <= '0;
      neg_0    <= '0;
      end_0    <= 1'b0;
      half_0   <= 1'b0;
      first_0  <= 1'b0;
      last_0   <= 1'b0;
      ks_err_0 <= 1'b0;
    end else begin
      valid_0  <= proc_valid;
      lane_0   <= proc_valid ? win_lane : 4'b0000;
      neg_0    <= win_neg;
      end_0    <= proc_valid & win_end;
      half_0   <= win_half;
      first_0  <= sym_first;
      last_0   <= sym_last;
      ks_err_0 <= sym_ks_err;
    end
  end

  // ------------------------------------------------------------------ stage 1: control
  logic       valid_1;
  logic [3:0] lane_1;
  logic [3:0] neg_1;
  logic       window_1;
  logic       end_1;
  logic       half_1;
  logic       first_1;
  logic       last_1;
  logic       ks_err_1;
  logic       restart;

  assign window_1 = |lane_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1  <= 1'b0;
      lane_1   <= '0;
      neg_1    <= '0;
      end_1    <= 1'b0;
      half_1   <= 1'b0;
      first_1  <= 1'b0;
      last_1   <= 1'b0;
      ks_err_1 <= 1'b0;
      restart  <= 1'b1;
    end else begin
      valid_1  <= valid_0;
      lane_1   <= lane_0;
      neg_1    <= neg_0;
      end_1    <= end_0;
      half_1   <= half_0;
      first_1  <= first_0;
      last_1   <= last_0;
      ks_err_1 <= ks_err_0;
      if (window_1) begin
        restart <= end_1;
      end
    end
  end

  // ------------------------------------------------------------------ event pipeline
  window_event_t event_new;
  window_event_t [AT_METRIC:0] event_pipe;

  assign event_new.valid  = end_1;
  assign event_new.half   = half_1;
  assign event_new.first  = first_1;
  assign event_new.last   = last_1;
  assign event_new.ks_err = ks_err_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pipe <= '0;
    end else begin
      event_pipe <= {event_pipe[AT_METRIC-1:0], event_new};
    end
  end

  // ------------------------------------------------------------------ fingers
  logic signed [20:0] product_i [FINGERS];
  logic signed [20:0] product_q [FINGERS];

  for (genvar f = 0; f < FINGERS; f++) begin : g_finger
    smc_rake_finger u_finger (
      .clk          (clk),
      .rst_n        (rst_n),
      .line         (f < SPLIT ? line_copy_0 : line_copy_1),
      .delay        (finger_table[f].delay),
      .lane_enable  (lane_1),
      .lane_negate  (neg_1),
      .window_beat  (window_1),
      .window_clear (restart),
      .part_q       (~event_pipe[AT_PRODUCT].valid),
      .weight_i     (weight_i[f]),
      .weight_q     (weight_q[f]),
      .product_i    (product_i[f]),
      .product_q    (product_q[f])
    );
  end

  // ------------------------------------------------------------------ finger sum
  // In cycle Q the second product is subtracted as its complement plus one.
  logic               subtract;
  logic signed [20:0] invert;
  logic signed [22:0] pair_next [PAIRS];
  logic signed [22:0] pair_sum  [PAIRS];
  logic signed [24:0] quad_next [QUADS];
  logic signed [24:0] quad_sum  [QUADS];
  logic signed [25:0] chain_next;
  logic signed [25:0] chain_sum;

  assign subtract = event_pipe[AT_PAIR+1].valid;
  assign invert   = {21{subtract}};

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_next[p] = 23'(product_i[2*p]) + 23'(product_q[2*p] ^ invert) + 23'(subtract);
      if (2*p + 1 < FINGERS) begin
        pair_next[p] = pair_next[p] + 23'(product_i[2*p+1]) + 23'(product_q[2*p+1] ^ invert) + 23'(subtract);
      end
    end
    for (int g = 0; g < QUADS; g++) begin
      quad_next[g] = '0;
      for (int p = 4*g; p < 4*g + 4; p++) begin
        if (p < PAIRS) begin
          quad_next[g] = quad_next[g] + 25'(pair_sum[p]);
        end
      end
    end
    chain_next = '0;
    for (int g = 0; g < QUADS; g++) begin
      chain_next = chain_next + 26'(quad_sum[g]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_sum[p] <= '0;
      end
      for (int g = 0; g < QUADS; g++) begin
        quad_sum[g] <= '0;
      end
      chain_sum <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_sum[p] <= pair_next[p];
      end
      for (int g = 0; g < QUADS; g++) begin
        quad_sum[g] <= quad_next[g];
      end
      chain_sum <= chain_next;
    end
  end

  // ------------------------------------------------------------------ shift and saturation
  logic signed [25:0] shifted;
  logic signed [9:0]  z_part;

  assign shifted = chain_sum >>> z_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_part <= '0;
    end else if (shifted > 26'sd511) begin
      z_part <= 10'sd511;
    end else if (shifted < -26'sd511) begin
      z_part <= -10'sd511;
    end else begin
      z_part <= shifted[9:0];
    end
  end

  // ------------------------------------------------------------------ energies
  logic        [17:0] square;
  logic               square_negative;
  logic        [17:0] square_i;
  logic signed [18:0] polarity;
  logic        [18:0] energy;
  logic        [18:0] energy_0;
  logic signed [18:0] polarity_0;
  logic signed [19:0] difference;
  logic               position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square          <= '0;
      square_negative <= 1'b0;
    end else begin
      square          <= 18'(z_part * z_part);
      square_negative <= z_part[9];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i <= '0;
      polarity <= '0;
      energy   <= '0;
    end else begin
      if (event_pipe[AT_SQUARE].valid) begin
        square_i <= square;
        polarity <= square_negative ? -19'(square) : 19'(square);
      end
      if (event_pipe[AT_ENERGY].valid) begin
        energy <= 19'(square_i) + 19'(square);
      end
    end
  end

  // ------------------------------------------------------------------ metrics
  assign difference = 20'(energy_0) - 20'(energy);
  assign position   = difference[19];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_0   <= '0;
      polarity_0 <= '0;
      met_valid  <= 1'b0;
      met_sys    <= '0;
      met_par    <= '0;
      met_off    <= '0;
      met_first  <= 1'b0;
      met_last   <= 1'b0;
      met_ks_err <= 1'b0;
    end else begin
      met_valid <= event_pipe[AT_METRIC].valid & event_pipe[AT_METRIC].half;
      if (event_pipe[AT_METRIC].valid && !event_pipe[AT_METRIC].half) begin
        energy_0   <= energy;
        polarity_0 <= polarity;
      end
      if (event_pipe[AT_METRIC].valid && event_pipe[AT_METRIC].half) begin
        met_sys    <= difference;
        met_par    <= position ? polarity : polarity_0;
        met_off    <= position ? energy_0 : energy;
        met_first  <= event_pipe[AT_METRIC].first;
        met_last   <= event_pipe[AT_METRIC].last;
        met_ks_err <= event_pipe[AT_METRIC].ks_err;
      end
    end
  end

  // ------------------------------------------------------------------ status
  logic events_pending;

  always_comb begin
    events_pending = 1'b0;
    for (int k = 0; k <= AT_METRIC; k++) begin
      events_pending = events_pending | event_pipe[k].valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= proc_valid | valid_0 | valid_1 | events_pending | met_valid;
    end
  end

  // Only Z_SHIFT and the built fingers are read.
  logic unused_inputs;

  if (FINGERS < 16) begin : g_unused
    assign unused_inputs = ^{act_cfg, shadow_fingers[15:FINGERS]};
  end else begin : g_unused
    assign unused_inputs = ^act_cfg;
  end

endmodule
