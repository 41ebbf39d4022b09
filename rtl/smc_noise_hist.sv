// ============================================================================
// smc_noise_hist.sv : cumulative window histogram and percentile search
// ============================================================================
module smc_noise_hist (
  input  logic        clk,
  input  logic        rst_n,
  // window update
  input  logic        update,
  input  logic        clear,
  input  logic [5:0]  add_bin,
  input  logic        remove,
  input  logic [5:0]  remove_bin,
  input  logic [7:0]  rank,
  input  logic [15:0] tag,
  // percentile
  output logic [5:0]  floor_bin,
  output logic [15:0] floor_tag,
  output logic        busy
);

  // The counters hold the cumulative histogram (count[b] is the sum of
  // hist[0] to hist[b]), so that a sample moves a range of counters by one and
  // the floor is the first bin whose count exceeds the rank. count[63] would
  // always hold the sample count, which exceeds the rank, so it is not kept.
  // The tag is the sample's sequence number, carried for the assertions.

  // ------------------------------------------------------------------ counters
  // A counter that moves by one toggles each bit whose lower bits are all
  // ones when counting up, or all zeros when counting down.
  logic [8:0]  count [63];
  logic [8:0]  count_next [63];
  logic [7:0]  search_rank;
  logic [15:0] search_tag;
  logic        search;

  function automatic logic [8:0] toggles(input logic [8:0] value, input logic step, input logic down);
    logic [8:0] result;
    logic       run;
    run = step;
    for (int position = 0; position < 9; position++) begin
      result[position] = run;
      run              = run && (value[position] ^ down);
    end
    return result;
  endfunction

  always_comb begin
    for (int b = 0; b < 63; b++) begin
      logic add;
      logic sub;
      add = update && (6'(b) >= add_bin);
      sub = update && remove && (6'(b) >= remove_bin);
      if (update && clear) begin
        count_next[b] = {8'd0, add};
      end else begin
        count_next[b] = count[b] ^ toggles(count[b], add ^ sub, sub);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 63; b++) begin
        count[b] <= '0;
      end
      search_rank <= '0;
      search_tag  <= '0;
      search      <= 1'b0;
    end else begin
      search <= update;
      for (int b = 0; b < 63; b++) begin
        count[b] <= count_next[b];
      end
      if (update) begin
        search_rank <= rank;
        search_tag  <= tag;
      end
    end
  end

  // ------------------------------------------------------------------ group search
  // The floor lies in the first group of 8 bins whose last count exceeds the
  // rank. That group's other counts are captured with the rank, so that the
  // next sample can update the counters while the bin is found.
  logic [6:0] group_above;
  logic [2:0] group_found;
  logic [8:0] group_count [7];

  always_comb begin
    for (int g = 0; g < 7; g++) begin
      group_above[g] = (count[8*g+7] > {1'b0, search_rank});
    end
    group_found = 3'd7;
    for (int g = 6; g >= 0; g--) begin
      if (group_above[g]) begin
        group_found = 3'(g);
      end
    end
    for (int i = 0; i < 7; i++) begin
      group_count[i] = count[{group_found, 3'(i)}];
    end
  end

  logic        binning;
  logic [2:0]  bin_group;
  logic [8:0]  bin_count [7];
  logic [7:0]  bin_rank;
  logic [15:0] bin_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      binning   <= 1'b0;
      bin_group <= '0;
      bin_rank  <= '0;
      bin_tag   <= '0;
      for (int i = 0; i < 7; i++) begin
        bin_count[i] <= '0;
      end
    end else begin
      binning <= search;
      if (search) begin
        bin_group <= group_found;
        bin_rank  <= search_rank;
        bin_tag   <= search_tag;
        for (int i = 0; i < 7; i++) begin
          bin_count[i] <= group_count[i];
        end
      end
    end
  end

  assign busy = search || binning;

  // ------------------------------------------------------------------ bin search
  logic [2:0] bin_found;

  always_comb begin
    bin_found = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (bin_count[i] > {1'b0, bin_rank}) begin
        bin_found = 3'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_bin <= '0;
      floor_tag <= '0;
    end else if (binning) begin
      floor_bin <= {bin_group, bin_found};
      floor_tag <= bin_tag;
    end
  end

endmodule
