// ============================================================================
// smc_vit_acs.sv : one add-compare-select unit with its path metric
// ============================================================================
module smc_vit_acs #(
  parameter logic [13:0] INIT_METRIC = 14'h3C00
) (
  input  logic              clk_metric,
  input  logic              rst_n,
  input  logic              init,
  input  logic [13:0]       metric0,
  input  logic [13:0]       metric1,
  input  logic signed [8:0] branch0,
  input  logic signed [8:0] branch1,
  input  logic signed [9:0] branch_gap,
  output logic              decision,
  output logic [13:0]       metric
);

  // candidates, wrapping at 14 bits
  logic [13:0] candidate0;
  logic [13:0] candidate1;

  assign candidate0 = metric0 + {{5{branch0[8]}}, branch0};
  assign candidate1 = metric1 + {{5{branch1[8]}}, branch1};

  // The sign of candidate0 - candidate1 alone gives the strict rule, ties
  // included, because two candidates never differ by 2^13. The metric
  // spread starts at 1,024 and, with branch metrics of at most 256, stays
  // below 3,600. The difference is taken as metric0 - metric1 plus the
  // registered branch0 - branch1, equal modulo 2^14, so that the compare
  // does not wait for the candidates.
  logic [13:0] lead;

  assign lead     = metric0 - metric1 + {{4{branch_gap[9]}}, branch_gap};
  assign decision = lead[13];

  // path metric, clocked only on steps and block starts
  always_ff @(posedge clk_metric or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else if (init) begin
      metric <= INIT_METRIC;
    end else if (decision) begin
      metric <= candidate1;
    end else begin
      metric <= candidate0;
    end
  end

endmodule
