// ============================================================================
// smc_comb.sv : chain and repeat combiner with the circular LLR buffer
// ============================================================================
module smc_comb
  import smc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  // chain 0
  input  logic              llr0_valid,
  input  logic signed [3:0] llr0_sys,
  input  logic signed [3:0] llr0_par,
  input  logic              llr0_first,
  input  logic              llr0_last,
  input  logic              llr0_ks_err,
  // chain 1
  input  logic              llr1_valid,
  input  logic signed [3:0] llr1_sys,
  input  logic signed [3:0] llr1_par,
  input  logic              llr1_first,
  input  logic              llr1_last,
  input  logic              llr1_ks_err,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_cfg_t        act_cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  // block hand-over
  output logic              blk_valid,
  input  logic              blk_ready,
  output block_t            blk,
  output logic              pair_valid,
  input  logic              pair_ready,
  output logic signed [7:0] pair_sys,
  output logic signed [7:0] pair_par,
  output logic              pair_last,
  // events and status
  output logic              ev_dropped,
  output logic              busy,
  // LLR bank collars
  input  logic              bist_en,
  input  bist_port_t [7:0]  bist_a,
  input  bist_port_t [7:0]  bist_b,
  output logic [7:0]        bist_fail
);

  // ------------------------------------------------------------------ chain sum
  logic              in_valid;
  logic              in_first;
  logic              in_last;
  logic              in_ks_err;
  logic signed [4:0] in_sum_sys;
  logic signed [4:0] in_sum_par;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_first   <= 1'b0;
      in_last    <= 1'b0;
      in_ks_err  <= 1'b0;
      in_sum_sys <= '0;
      in_sum_par <= '0;
    end else begin
      in_valid <= llr0_valid;
      if (llr0_valid) begin
        in_first   <= llr0_first;
        in_last    <= llr0_last;
        in_ks_err  <= llr0_ks_err || llr1_ks_err;
        in_sum_sys <= 5'(llr0_sys) + 5'(llr1_sys);
        in_sum_par <= 5'(llr0_par) + 5'(llr1_par);
      end
    end
  end

  // ------------------------------------------------------------------ frame settings
  // The settings are taken one cycle after the first symbol. The hand-over
  // reads them from the admission of the last symbol to the cycle after,
  // and the next frame's first symbol loads them at least 3 cycles later.
  logic [11:0] n_m1;
  logic [2:0]  repeats_m1;
  logic        k7;
  logic [8:0]  bytes;
  logic [3:0]  codewords;
  logic [5:0]  k_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_m1       <= '0;
      repeats_m1 <= '0;
      k7         <= 1'b0;
      bytes      <= '0;
      codewords  <= '0;
      k_last     <= '0;
    end else if (in_valid && in_first) begin
      n_m1       <= act_cfg.n_m1;
      repeats_m1 <= act_cfg.repeats_m1;
      k7         <= act_cfg.k7;
      bytes      <= act_cfg.bytes;
      codewords  <= act_cfg.codewords;
      k_last     <= act_cfg.k_last;
    end
  end

  // ------------------------------------------------------------------ buffer position
  // Word addresses have one wrap bit above the 2,048 words of the buffer.
  logic        frame_active;
  logic [11:0] pair_index;
  logic [2:0]  repeat_index;
  logic [11:0] word_pointer;
  logic [11:0] frame_base;
  logic [11:0] next_base;
  logic [11:0] this_pair;
  logic [2:0]  this_repeat;
  logic [11:0] this_word;
  logic [11:0] this_base;
  logic [11:0] this_n_m1;
  logic [2:0]  this_repeats_m1;
  logic        pair_end;
  logic        frame_end;

  assign this_pair       = in_first ? 12'd0 : pair_index;
  assign this_repeat     = in_first ? 3'd0 : repeat_index;
  assign this_word       = in_first ? next_base : word_pointer;
  assign this_base       = in_first ? next_base : frame_base;
  assign this_n_m1       = in_first ? act_cfg.n_m1 : n_m1;
  assign this_repeats_m1 = in_first ? act_cfg.repeats_m1 : repeats_m1;
  assign pair_end        = (this_pair == this_n_m1);
  assign frame_end       = pair_end && (this_repeat == this_repeats_m1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      pair_index   <= '0;
      repeat_index <= '0;
      word_pointer <= '0;
      frame_base   <= '0;
    end else if (in_valid) begin
      frame_active <= !frame_end;
      frame_base   <= this_base;
      if (pair_end) begin
        pair_index   <= '0;
        repeat_index <= this_repeat + 3'd1;
        word_pointer <= this_base;
      end else begin
        pair_index   <= this_pair + 12'd1;
        repeat_index <= this_repeat;
        word_pointer <= this_word + 12'(this_pair[0]);
      end
    end
  end

  // ------------------------------------------------------------------ symbol register
  // Loaded once per symbol. It serves both the first access and the write
  // back 3 cycles later, before the next symbol can load it.
  logic              symbol_valid;
  logic [11:0]       symbol_word;
  logic              symbol_repeat0;
  logic              symbol_first;
  logic              symbol_last;
  logic              symbol_ks_err;
  logic              symbol_short;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid   <= 1'b0;
      symbol_word    <= '0;
      symbol_repeat0 <= 1'b0;
      symbol_first   <= 1'b0;
      symbol_last    <= 1'b0;
      symbol_ks_err  <= 1'b0;
      symbol_short   <= 1'b0;
    end else begin
      symbol_valid <= in_valid;
      if (in_valid) begin
        symbol_word    <= this_word;
        symbol_repeat0 <= (this_repeat == 3'd0);
        symbol_first   <= in_first;
        symbol_last    <= frame_end;
        symbol_ks_err  <= in_ks_err;
        symbol_short   <= (this_n_m1 < 12'd61);
      end
    end
  end

  // ------------------------------------------------------------------ admission
  // A word is free once the decoder has issued the read of its previous
  // contents, 2,048 words back, so the writer compares word addresses that
  // carry the wrap bit. A frame of fewer than 62 symbols is dropped at its
  // first symbol, so every block holds at least 31 words.
  logic [11:0] read_pointer;
  logic [11:0] distance;
  logic        word_free;
  logic        frame_dropped;
  logic        frame_error;
  logic        discard;
  logic        drop;
  logic        accept;

  assign distance  = symbol_word - read_pointer;
  assign word_free = (distance < 12'd2048);
  assign discard   = frame_dropped && !symbol_first;
  assign drop      = symbol_valid && !discard && ((symbol_first && symbol_short) || (symbol_repeat0 && !word_free));
  assign accept    = symbol_valid && !discard && !drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_dropped <= 1'b0;
      frame_error   <= 1'b0;
      next_base    <= '0;
      ev_dropped    <= 1'b0;
    end else begin
      ev_dropped <= drop;
      if (symbol_valid) begin
        frame_dropped <= drop || discard;
      end
      if (accept) begin
        frame_error <= (frame_error && !symbol_first) || symbol_ks_err;
      end
      if (accept && symbol_last) begin
        next_base <= symbol_word + 12'd1;
      end
    end
  end

  // ------------------------------------------------------------------ write-back schedule
  // A later repeat reads its word in the admission cycle and writes the sum
  // back when the data returns 3 cycles on. The next symbol comes at least 4
  // cycles later, so port A never takes two requests in one cycle and the
  // second pair of a word is read after the first was written.
  logic       write_first;
  logic       read_old;
  logic [3:1] modify;

  assign write_first = accept && symbol_repeat0;
  assign read_old    = accept && !symbol_repeat0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modify <= '0;
    end else begin
      modify <= {modify[2:1], read_old};
    end
  end

  // ------------------------------------------------------------------ port A
  // Each bank adds the sums to its own read word, so the write data is
  // formed beside the bank and no sum crosses the die after the adder.
  logic [31:0] a_dout [8];
  logic [31:0] a_din  [8];
  logic [7:0]  a_men;
  logic        a_wen;
  logic [2:0]  bank;
  logic        port_access;

  assign bank        = symbol_word[10:8];
  assign port_access = write_first || read_old || modify[3];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      a_men[i] = port_access && (bank == 3'(i));
    end
  end

  // Each bank keeps its own copy of the sums and the half select, loaded
  // with the symbol register for a symbol bound to that bank, so the net to
  // a distant bank has a whole cycle ahead of the adder.
  logic [31:0] a_bm [8];

  for (genvar i = 0; i < 8; i++) begin : g_write
    logic              bank_half;
    logic signed [4:0] bank_sum_sys;
    logic signed [4:0] bank_sum_par;
    logic [15:0]       old_pair;
    logic [15:0]       new_pair;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_half    <= 1'b0;
        bank_sum_sys <= '0;
        bank_sum_par <= '0;
      end else if (in_valid && (this_word[10:8] == 3'(i))) begin
        bank_half    <= this_pair[0];
        bank_sum_sys <= in_sum_sys;
        bank_sum_par <= in_sum_par;
      end
    end

    assign old_pair = bank_half ? a_dout[i][31:16] : a_dout[i][15:0];

    always_comb begin
      if (modify[3]) begin
        new_pair[15:8] = old_pair[15:8] + 8'(bank_sum_sys);
        new_pair[7:0]  = old_pair[7:0] + 8'(bank_sum_par);
      end else begin
        new_pair[15:8] = 8'(bank_sum_sys);
        new_pair[7:0]  = 8'(bank_sum_par);
      end
    end

    assign a_din[i] = {new_pair, new_pair};
    assign a_bm[i]  = bank_half ? 32'hffff_0000 : 32'h0000_ffff;
  end

  assign a_wen = write_first || modify[3];

  // ------------------------------------------------------------------ banks
  logic [31:0] b_dout [8];
  logic [7:0]  b_men;
  logic [7:0]  b_addr;

  for (genvar i = 0; i < 8; i++) begin : g_bank
    smc_sram_2p256x32 u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .a_men        (a_men[i]),
      .a_wen        (a_wen),
      .a_addr       (symbol_word[7:0]),
      .a_din        (a_din[i]),
      .a_bm         (a_bm[i]),
      .a_dout       (a_dout[i]),
      .b_men        (b_men[i]),
      .b_wen        (1'b0),
      .b_addr       (b_addr),
      .b_din        (32'd0),
      .b_bm         (32'd0),
      .b_dout       (b_dout[i]),
      .bist_en      (bist_en),
      .bist_a_men   (bist_a[i].men),
      .bist_a_wen   (bist_a[i].wen),
      .bist_a_addr  (bist_a[i].addr),
      .bist_a_data  (bist_a[i].data),
      .bist_a_check (bist_a[i].check),
      .bist_b_men   (bist_b[i].men),
      .bist_b_wen   (bist_b[i].wen),
      .bist_b_addr  (bist_b[i].addr),
      .bist_b_data  (bist_b[i].data),
      .bist_b_check (bist_b[i].check),
      .bist_fail    (bist_fail[i])
    );
  end

  // ------------------------------------------------------------------ descriptor queue
  // The block is handed over at the admission of its last pair, with the
  // error flag of that pair. The write-back of a last repeat reaches the
  // block's last word 3 cycles later, long before the decoder reads it.
  queued_block_t push_block;
  logic          queue_pending;
  logic          reader_idle;
  logic          take_block;

  always_comb begin
    push_block.k7        = k7;
    push_block.n_m1      = n_m1;
    push_block.bytes     = bytes;
    push_block.codewords = codewords;
    push_block.k_last    = k_last;
    push_block.error     = (frame_error && !symbol_first) || symbol_ks_err;
  end

  smc_comb_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (accept && symbol_last),
    .push_block   (push_block),
    .mark_dropped (drop),
    .pending      (queue_pending),
    .reader_idle  (reader_idle),
    .blk_valid    (blk_valid),
    .blk_ready    (blk_ready),
    .blk          (blk),
    .take_block   (take_block)
  );

  // ------------------------------------------------------------------ reader
  smc_comb_read u_read (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (take_block),
    .block_pairs  (blk.n),
    .idle         (reader_idle),
    .read_pointer (read_pointer),
    .b_men        (b_men),
    .b_addr       (b_addr),
    .b_dout       (b_dout),
    .pair_valid   (pair_valid),
    .pair_ready   (pair_ready),
    .pair_sys     (pair_sys),
    .pair_par     (pair_par),
    .pair_last    (pair_last)
  );

  // ------------------------------------------------------------------ status
  assign busy = in_valid || symbol_valid || (|modify) || frame_active || queue_pending || !reader_idle;

  // ------------------------------------------------------------------ assertions
  logic        checking;
  logic [3:1]  recent_valid;
  logic [11:0] words_waiting;
  logic        taken_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking      <= 1'b0;
      recent_valid  <= '0;
      words_waiting <= '0;
      taken_before  <= 1'b0;
    end else begin
      checking      <= 1'b1;
      taken_before  <= take_block;
      recent_valid  <= {recent_valid[2:1], llr0_valid};
      words_waiting <= words_waiting
                     + ((accept && symbol_last) ? (symbol_word + 12'd1 - frame_base) : 12'd0)
                     - 12'(|b_men);
    end
  end

  chains_aligned: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || (llr0_valid == llr1_valid));

  chains_in_step: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !llr0_valid || ((llr0_first == llr1_first) && (llr0_last == llr1_last)));

  symbol_spacing: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !llr0_valid || (recent_valid == 3'b000));

  frame_count_agrees: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !in_valid || (in_last == frame_end));

  frame_starts_after_end: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !in_valid || !in_first || !frame_active);

  port_a_single: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !((write_first || read_old) && modify[3]));

  write_to_own_word: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !a_wen || word_free);

  read_write_apart: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !(a_wen && ((a_men & b_men) != 8'd0) && (symbol_word[7:0] == b_addr)));

  written_before_read: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !((|b_men) && (read_old || (|modify)) && (read_pointer[10:0] == symbol_word[10:0])));

  first_read_after_take: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !taken_before || (|b_men));

  words_accounted: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || ((next_base - read_pointer) == words_waiting));

endmodule
