// ============================================================================
// smc_rake_finger.sv : tap selector, despreader and weights of one finger
// ============================================================================
module smc_rake_finger
  import smc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  // stage 1
  input  logic [LINE_BITS-1:0]     line,
  input  logic [5:0]               delay,
  // stage 2
  input  logic [3:0]               lane_enable,
  input  logic [3:0]               lane_negate,
  input  logic                     window_beat,
  input  logic                     window_clear,
  // stage 3
  input  logic                     part_q,
  input  logic signed [5:0]        weight_i,
  input  logic signed [5:0]        weight_q,
  output logic signed [20:0]       product_i,
  output logic signed [20:0]       product_q
);

  // ------------------------------------------------------------------ tap selector
  // Lane k reads entry delay + k. The selector is a shifter of three 4:1
  // levels (delay bits 5:4, 3:2 and 1:0) that keeps only the entries still
  // needed after each level: 19, then 7, then the 4 lanes.
  logic [18:0][15:0] coarse;
  logic [6:0][15:0]  middle;
  logic [3:0][15:0]  tap;
  logic [3:0][15:0]  tap_q;

  always_comb begin
    for (int e = 0; e < 19; e++) begin
      unique case (delay[5:4])
        2'd0:    coarse[e] = line[16*e +: 16];
        2'd1:    coarse[e] = line[16*(e + 16) +: 16];
        2'd2:    coarse[e] = line[16*(e + 32) +: 16];
        default: coarse[e] = line[16*(e + 48) +: 16];
      endcase
    end
    for (int e = 0; e < 7; e++) begin
      middle[e] = coarse[e + 4*int'(delay[3:2])];
    end
    for (int k = 0; k < 4; k++) begin
      tap[k] = middle[k + int'(delay[1:0])];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_q <= '0;
    end else begin
      tap_q <= tap;
    end
  end

  // ------------------------------------------------------------------ window accumulator
  // A negated chip is added as its complement, with the ones added as a
  // count, so that -(-128) gives +128. The sum is held until the next
  // window's first beat, which comes at least two beats after a window end,
  // long enough for both weighting cycles.
  logic signed [15:0] acc_i;
  logic signed [15:0] acc_q;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic        [2:0]  negated;

  always_comb begin
    sum_i   = window_clear ? 16'sd0 : acc_i;
    sum_q   = window_clear ? 16'sd0 : acc_q;
    negated = '0;
    for (int k = 0; k < 4; k++) begin
      if (lane_enable[k]) begin
        sum_i   = sum_i + 16'(signed'({tap_q[k][7], tap_q[k][7:0]} ^ {9{lane_negate[k]}}));
        sum_q   = sum_q + 16'(signed'({tap_q[k][15], tap_q[k][15:8]} ^ {9{lane_negate[k]}}));
        negated = negated + 3'(lane_negate[k]);
      end
    end
    sum_i = sum_i + 16'(negated);
    sum_q = sum_q + 16'(negated);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (window_beat) begin
      acc_i <= sum_i;
      acc_q <= sum_q;
    end
  end

  // ------------------------------------------------------------------ weighting
  // Cycle I forms wi*AI and wq*AQ, and cycle Q forms wi*AQ and wq*AI. The
  // sum tree subtracts the second product in cycle Q.
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;

  assign operand_i = part_q ? acc_q : acc_i;
  assign operand_q = part_q ? acc_i : acc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= weight_i * operand_i;
      product_q <= weight_q * operand_q;
    end
  end

endmodule
