// ============================================================================
// smc_vit_metric.sv : branch metrics and the 64-state path-metric array
// ============================================================================
module smc_vit_metric (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              k7,
  input  logic              load,
  input  logic signed [7:0] pair_sys,
  input  logic signed [7:0] pair_par,
  input  logic              init,
  input  logic              step,
  output logic [63:0]       decisions
);

  // encoder outputs {c0, c1} of the branch from pred into state
  function automatic logic [1:0] branch_code(input int k, input int state, input int pred);
    int unsigned g0;
    int unsigned g1;
    int unsigned register_bits;
    g0            = (k == 7) ? 32'o133 : 32'o2;
    g1            = (k == 7) ? 32'o171 : 32'o5;
    register_bits = ((32'(state) >> (k - 2)) & 32'd1) << (k - 1);
    register_bits = register_bits | 32'(pred);
    return {^(register_bits & g0), ^(register_bits & g1)};
  endfunction

  // ------------------------------------------------------------------ branch metrics
  logic signed [8:0] sys_wide;
  logic signed [8:0] par_wide;
  logic signed [8:0] branch_next [4];
  logic signed [8:0] branch [4];
  logic signed [9:0] gap_k7 [4];
  logic signed [9:0] gap_k3 [4];

  assign sys_wide       = {pair_sys[7], pair_sys};
  assign par_wide       = {pair_par[7], pair_par};
  assign branch_next[0] = sys_wide + par_wide;
  assign branch_next[1] = sys_wide - par_wide;
  assign branch_next[2] = par_wide - sys_wide;
  assign branch_next[3] = -sys_wide - par_wide;

  // Gaps between the two branch metrics that meet at a state, for the ACS
  // compare. The two predecessors of a state differ in the bit that leaves
  // the register, which both K=7 generators tap and only the second K=3
  // generator taps, so their codes are complements at K=7 and differ in c1
  // at K=3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        branch[c] <= '0;
        gap_k7[c] <= '0;
        gap_k3[c] <= '0;
      end
    end else if (load) begin
      for (int c = 0; c < 4; c++) begin
        branch[c] <= branch_next[c];
        gap_k7[c] <= 10'(branch_next[c]) - 10'(branch_next[3 - c]);
        gap_k3[c] <= 10'(branch_next[c]) - 10'(branch_next[c ^ 1]);
      end
    end
  end

  // ------------------------------------------------------------------ metric clocks
  // States 4 to 63 are unused at K=3, so their clock stops for such blocks.
  logic clk_low;
  logic clk_high;

  smc_clock_gate u_gate_low (
    .clk         (clk),
    .enable      (step | init),
    .test_enable (test_mode),
    .gated_clk   (clk_low)
  );

  smc_clock_gate u_gate_high (
    .clk         (clk),
    .enable      ((step & k7) | init),
    .test_enable (test_mode),
    .gated_clk   (clk_high)
  );

  // ------------------------------------------------------------------ ACS array
  logic [13:0] metric [64];

  for (genvar x = 0; x < 64; x++) begin : g_state
    localparam int          PRED_K7     = (2 * x) % 64;
    localparam logic [1:0]  CODE0_K7    = branch_code(7, x, PRED_K7);
    localparam logic [1:0]  CODE1_K7    = branch_code(7, x, PRED_K7 + 1);
    localparam logic [13:0] INIT_METRIC = (x == 0) ? 14'h0000 : 14'h3C00;

    logic [13:0]       metric0;
    logic [13:0]       metric1;
    logic signed [8:0] branch0;
    logic signed [8:0] branch1;
    logic signed [9:0] gap;
    logic              clk_metric;

    if (x < 4) begin : g_shared
      localparam int         PRED_K3  = (2 * x) % 4;
      localparam logic [1:0] CODE0_K3 = branch_code(3, x, PRED_K3);
      localparam logic [1:0] CODE1_K3 = branch_code(3, x, PRED_K3 + 1);

      assign metric0    = k7 ? metric[PRED_K7] : metric[PRED_K3];
      assign metric1    = k7 ? metric[PRED_K7 + 1] : metric[PRED_K3 + 1];
      assign branch0    = k7 ? branch[CODE0_K7] : branch[CODE0_K3];
      assign branch1    = k7 ? branch[CODE1_K7] : branch[CODE1_K3];
      assign gap        = k7 ? gap_k7[CODE0_K7] : gap_k3[CODE0_K3];
      assign clk_metric = clk_low;
    end else begin : g_k7
      assign metric0    = metric[PRED_K7];
      assign metric1    = metric[PRED_K7 + 1];
      assign branch0    = branch[CODE0_K7];
      assign branch1    = branch[CODE1_K7];
      assign gap        = gap_k7[CODE0_K7];
      assign clk_metric = clk_high;
    end

    smc_vit_acs #(
      .INIT_METRIC (INIT_METRIC)
    ) u_acs (
      .clk_metric (clk_metric),
      .rst_n      (rst_n),
      .init       (init),
      .metric0    (metric0),
      .metric1    (metric1),
      .branch0    (branch0),
      .branch1    (branch1),
      .branch_gap (gap),
      .decision   (decisions[x]),
      .metric     (metric[x])
    );
  end

endmodule
