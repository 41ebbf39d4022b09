// ============================================================================
// smc_rs_input.sv : RS block intake, symbol assembly and syndromes
// ============================================================================
module smc_rs_input
  import smc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  // from the Viterbi decoder
  input  logic            rs_valid,
  output logic            rs_ready,
  input  block_t          rs_blk,
  input  logic            bit_valid,
  output logic            bit_ready,
  input  logic            bit_data,
  input  logic            bit_last,
  // codeword buffer write port
  output logic            write_enable,
  output logic            write_buffer,
  output logic [5:0]      write_address,
  output logic [5:0]      write_symbol,
  // codeword hand-over
  output logic            word_valid,
  input  logic            word_ready,
  output logic            word_dropped,
  output logic            word_last,
  output logic            word_buffer,
  output logic [5:0]      word_info,
  output logic [8:0]      word_bytes,
  output logic            word_error,
  output logic [7:0][5:0] word_syndrome,
  output logic            busy
);

  localparam logic [5:0] FULL_INFO = 6'd55;

  // ------------------------------------------------------------------ block state
  logic       in_block;
  logic       tail;
  logic       last_seen;
  logic       hold;
  logic       buffer;
  logic [8:0] bytes;
  logic [3:0] codewords;
  logic [5:0] k_last;
  logic       error;
  logic [3:0] codeword;
  logic       codeword_last;
  logic [5:0] codeword_info;
  logic [6:0] codeword_end;
  logic [6:0] symbol_index;
  logic       symbol_at_end;
  logic [2:0] bit_count;
  logic [4:0] shift;

  // ------------------------------------------------------------------ bit steps
  // After bit_last the remaining codeword bits are made up as zeros, so that
  // a block shorter than its codewords still hands over every codeword.
  logic block_take;
  logic bit_take;
  logic fill;
  logic step;
  logic bit_value;
  logic symbol_done;
  logic codeword_done;
  logic block_done;
  logic word_take;

  assign rs_ready      = ~in_block & ~hold & ~word_valid;
  assign block_take    = rs_valid & rs_ready;
  assign bit_ready     = in_block & ~last_seen & (tail | ~hold);
  assign bit_take      = bit_valid & bit_ready;
  assign fill          = in_block & last_seen & ~tail & ~hold;
  assign step          = bit_take | fill;
  assign bit_value     = bit_data & ~last_seen;
  assign symbol_done   = step & ~tail & (bit_count == 3'd5);
  assign codeword_done = symbol_done & symbol_at_end;
  assign block_done    = (bit_take & bit_last & tail)
                       | (codeword_done & codeword_last & (last_seen | bit_last));
  assign word_take     = word_valid & word_ready;

  // ------------------------------------------------------------------ layout lookahead
  // The end test and the next codeword's layout are registered from the
  // running state. They lag it by up to two cycles, and are first used at
  // the next symbol boundary, at least six cycles after any change.
  logic       following_last;
  logic [5:0] following_info;
  logic       next_last;
  logic [5:0] next_info;
  logic [6:0] next_end;
  logic       advance;

  assign following_last = (codeword + 4'd2 == codewords);
  assign following_info = following_last ? k_last : FULL_INFO;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_at_end <= 1'b0;
      next_last     <= 1'b0;
      next_info     <= '0;
      next_end      <= '0;
    end else begin
      symbol_at_end <= (symbol_index == codeword_end);
      next_last     <= following_last;
      next_info     <= following_info;
      next_end      <= {1'b0, following_info} + 7'd7;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block      <= 1'b0;
      tail          <= 1'b0;
      last_seen     <= 1'b0;
      bytes         <= '0;
      codewords     <= '0;
      k_last        <= '0;
      error         <= 1'b0;
      codeword      <= '0;
      codeword_last <= 1'b0;
      codeword_info <= '0;
      codeword_end  <= '0;
      symbol_index  <= '0;
      bit_count     <= '0;
      shift         <= '0;
    end else if (block_take) begin
      in_block      <= ~rs_blk.dropped;
      tail          <= (rs_blk.codewords == 4'd0);
      last_seen     <= 1'b0;
      bytes         <= rs_blk.bytes;
      codewords     <= rs_blk.codewords;
      k_last        <= rs_blk.k_last;
      error         <= rs_blk.error;
      codeword      <= '0;
      codeword_last <= (rs_blk.codewords == 4'd1);
      codeword_info <= (rs_blk.codewords == 4'd1) ? rs_blk.k_last : FULL_INFO;
      codeword_end  <= ((rs_blk.codewords == 4'd1) ? {1'b0, rs_blk.k_last} : {1'b0, FULL_INFO}) + 7'd7;
      symbol_index  <= '0;
      bit_count     <= '0;
    end else begin
      if (block_done) begin
        in_block <= 1'b0;
      end

      if (bit_take & bit_last) begin
        last_seen <= 1'b1;
      end

      if (step & ~tail) begin
        shift     <= {shift[3:0], bit_value};
        bit_count <= (bit_count == 3'd5) ? 3'd0 : bit_count + 3'd1;
      end

      if (symbol_done) begin
        symbol_index <= codeword_done ? 7'd0 : symbol_index + 7'd1;
      end

      if (codeword_done & codeword_last) begin
        tail <= 1'b1;
      end

      if (advance) begin
        codeword      <= codeword + 4'd1;
        codeword_last <= next_last;
        codeword_info <= next_info;
        codeword_end  <= next_end;
      end
    end
  end

  // The layout moves on one cycle after the codeword ends, which keeps the
  // fan-out of the end test small. Nothing reads it before the next symbol.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= codeword_done & ~codeword_last;
    end
  end

  // lookahead against the running state where it is used
  a_end_current : assert property (@(posedge clk)
    (symbol_done !== 1'b1) || (symbol_at_end == (symbol_index == codeword_end)));

  a_next_current : assert property (@(posedge clk)
    (advance !== 1'b1) || (next_end == {1'b0, following_info} + 7'd7));

  // ------------------------------------------------------------------ symbol stage
  logic       symbol_valid;
  logic       symbol_first;
  logic       symbol_store;
  logic       symbol_end;
  logic [5:0] symbol_address;
  logic [5:0] symbol_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid   <= 1'b0;
      symbol_first   <= 1'b0;
      symbol_store   <= 1'b0;
      symbol_end     <= 1'b0;
      symbol_address <= '0;
      symbol_value   <= '0;
    end else begin
      symbol_valid <= symbol_done;
      if (symbol_done) begin
        symbol_first   <= (symbol_index == 7'd0);
        symbol_store   <= (symbol_index < {1'b0, codeword_info});
        symbol_end     <= codeword_done;
        symbol_address <= symbol_index[5:0];
        symbol_value   <= {shift, bit_value};
      end
    end
  end

  assign write_enable  = symbol_valid & symbol_store;
  assign write_buffer  = buffer;
  assign write_address = symbol_address;
  assign write_symbol  = symbol_value;

  smc_rs_syndrome u_syndrome (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (symbol_valid),
    .first    (symbol_first),
    .symbol   (symbol_value),
    .syndrome (word_syndrome)
  );

  // ------------------------------------------------------------------ hand-over
  // The codeword settings follow the running ones until hold freezes them,
  // the cycle after the codeword's last bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_last   <= 1'b0;
      word_buffer <= 1'b0;
      word_info   <= '0;
      word_bytes  <= '0;
      word_error  <= 1'b0;
    end else if (~hold) begin
      word_last   <= codeword_last;
      word_buffer <= buffer;
      word_info   <= codeword_info;
      word_bytes  <= bytes;
      word_error  <= error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold         <= 1'b0;
      buffer       <= 1'b0;
      word_valid   <= 1'b0;
      word_dropped <= 1'b0;
    end else begin
      if (block_take & rs_blk.dropped) begin
        word_valid   <= 1'b1;
        word_dropped <= 1'b1;
      end

      if (codeword_done) begin
        hold <= 1'b1;
      end

      if (symbol_valid & symbol_end) begin
        word_valid <= 1'b1;
      end

      if (word_take) begin
        hold         <= 1'b0;
        word_valid   <= 1'b0;
        word_dropped <= 1'b0;
        buffer       <= buffer ^ ~word_dropped;
      end
    end
  end

  // The decoder loads the syndromes one cycle after the hand-over, so no
  // symbol may update them in the hand-over cycle.
  a_syndrome_stable : assert property (@(posedge clk) !(word_take === 1'b1 && symbol_valid === 1'b1));

  assign busy = in_block | hold | word_valid | symbol_valid;

  // descriptor fields that the codeword layout makes redundant
  logic unused_fields;

  assign unused_fields = ^{rs_blk.n, rs_blk.k7};

endmodule
