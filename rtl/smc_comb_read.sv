// ============================================================================
// smc_comb_read.sv : LLR buffer reader towards the Viterbi decoder
// ============================================================================
module smc_comb_read (
  input  logic              clk,
  input  logic              rst_n,
  // block start
  input  logic              start,
  input  logic [12:0]       block_pairs,
  output logic              idle,
  output logic [11:0]       read_pointer,
  // port B of the banks
  output logic [7:0]        b_men,
  output logic [7:0]        b_addr,
  input  logic [31:0]       b_dout [8],
  // pairs
  output logic              pair_valid,
  input  logic              pair_ready,
  output logic signed [7:0] pair_sys,
  output logic signed [7:0] pair_par,
  output logic              pair_last
);

  // read_pointer counts words with one wrap bit above the 2,048 words of the
  // buffer. A word is free for the writer once its read has been issued.

  // ------------------------------------------------------------------ word reads
  logic        active;
  logic [11:0] words_left;
  logic [12:0] pairs_left;
  logic [1:0]  outstanding;
  logic        issue;
  logic        pop;

  assign issue = active && (words_left != 12'd0) && (outstanding != 2'd2);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      b_men[i] = issue && (read_pointer[10:8] == 3'(i));
    end
  end

  assign b_addr = read_pointer[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      words_left   <= '0;
      outstanding  <= '0;
    end else begin
      if (start) begin
        words_left <= 12'((block_pairs + 13'd1) >> 1);
      end else if (issue) begin
        words_left <= words_left - 12'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 12'd1;
      end
      outstanding <= outstanding + 2'(issue) - 2'(pop);
    end
  end

  // ------------------------------------------------------------------ read data
  logic [3:1] arriving;
  logic [2:0] arriving_bank [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving <= '0;
      for (int i = 1; i <= 3; i++) begin
        arriving_bank[i] <= '0;
      end
    end else begin
      arriving         <= {arriving[2:1], issue};
      arriving_bank[1] <= read_pointer[10:8];
      arriving_bank[2] <= arriving_bank[1];
      arriving_bank[3] <= arriving_bank[2];
    end
  end

  // ------------------------------------------------------------------ word buffer
  logic [31:0] word_buffer [2];
  logic        buffer_write;
  logic        buffer_read;
  logic [1:0]  buffer_count;
  logic        half;
  logic [15:0] head_pair;
  logic        advance;

  assign head_pair = half ? word_buffer[buffer_read][31:16] : word_buffer[buffer_read][15:0];
  assign advance   = (!pair_valid || pair_ready) && (buffer_count != 2'd0);
  assign pop       = advance && (half || (pairs_left == 13'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_buffer[0] <= '0;
      word_buffer[1] <= '0;
      buffer_write   <= 1'b0;
      buffer_read    <= 1'b0;
      buffer_count   <= '0;
      half           <= 1'b0;
    end else begin
      if (arriving[3]) begin
        word_buffer[buffer_write] <= b_dout[arriving_bank[3]];
        buffer_write              <= !buffer_write;
      end
      if (pop) begin
        buffer_read <= !buffer_read;
        half        <= 1'b0;
      end else if (advance) begin
        half <= 1'b1;
      end
      buffer_count <= buffer_count + 2'(arriving[3]) - 2'(pop);
    end
  end

  // ------------------------------------------------------------------ pair register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      pairs_left <= '0;
      pair_valid <= 1'b0;
      pair_sys   <= '0;
      pair_par   <= '0;
      pair_last  <= 1'b0;
    end else begin
      if (start) begin
        active     <= 1'b1;
        pairs_left <= block_pairs;
      end else begin
        if (pair_valid && pair_ready && pair_last) begin
          active <= 1'b0;
        end
        if (advance) begin
          pairs_left <= pairs_left - 13'd1;
        end
      end
      if (advance) begin
        pair_valid <= 1'b1;
        pair_sys   <= head_pair[15:8];
        pair_par   <= head_pair[7:0];
        pair_last  <= (pairs_left == 13'd1);
      end else if (pair_ready) begin
        pair_valid <= 1'b0;
      end
    end
  end

  assign idle = !active;

  // ------------------------------------------------------------------ assertions
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  start_when_idle: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !start || (!active && (buffer_count == 2'd0) && (outstanding == 2'd0)));

  start_with_pairs: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !start || (block_pairs != 13'd0));

  buffer_bound: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !(arriving[3] && (buffer_count == 2'd2)));

endmodule
