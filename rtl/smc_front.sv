// ============================================================================
// smc_front.sv : chip front of one receive chain
// ============================================================================
module smc_front
  import smc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  // pins, registered here
  input  logic                 rx_valid,
  input  logic                 rx_start,
  input  logic [31:0]          rx_i,
  input  logic [31:0]          rx_q,
  input  logic                 ks_valid,
  input  logic [3:0]           ks_bits,
  // control
  input  logic                 armed,
  input  logic                 commit_pending,
  input  frame_cfg_t           shadow_cfg,
  // processing side
  output logic [LINE_BITS-1:0] line,
  output logic                 proc_valid,
  output logic [3:0]           win_lane,
  output logic [3:0]           win_neg,
  output logic                 win_half,
  output logic                 win_end,
  output logic                 sym_first,
  output logic                 sym_last,
  output logic                 sym_ks_err,
  output logic                 frame_begin,
  output logic                 cfg_load,
  output frame_cfg_t           act_cfg,
  // events and status
  output logic                 ev_accept,
  output logic                 ev_start_ignored,
  output logic                 ev_beat_dropped,
  output logic                 ev_ks_underrun,
  output logic                 busy
);

  // ------------------------------------------------------------------ scrambler
  localparam int SCR_BITS = 15;

  typedef logic [SCR_BITS-1:0]               scr_state_t;
  typedef logic [SCR_BITS-1:0][SCR_BITS-1:0] scr_matrix_t;

  // State bit i holds s[n-1-i], so a seed loads the state unchanged.
  function automatic scr_state_t scr_step(input scr_state_t state);
    return {state[SCR_BITS-2:0], state[13] ^ state[14]};
  endfunction

  function automatic scr_matrix_t scr_jump_matrix(input int steps);
    scr_matrix_t matrix;
    scr_state_t  column;
    for (int j = 0; j < SCR_BITS; j++) begin
      column = scr_state_t'(1) << j;
      for (int n = 0; n < steps; n++) begin
        column = scr_step(column);
      end
      for (int i = 0; i < SCR_BITS; i++) begin
        matrix[i][j] = column[i];
      end
    end
    return matrix;
  endfunction

  function automatic scr_state_t scr_jump(input scr_state_t state, input scr_matrix_t matrix);
    scr_state_t result;
    for (int i = 0; i < SCR_BITS; i++) begin
      result[i] = ^(matrix[i] & state);
    end
    return result;
  endfunction

  // output s[n+offset] for offset 0 to 13
  function automatic logic scr_output(input scr_state_t state, input int offset);
    return state[13-offset] ^ state[14-offset];
  endfunction

  localparam scr_matrix_t JUMP_2   = scr_jump_matrix(2);
  localparam scr_matrix_t JUMP_16  = scr_jump_matrix(16);
  localparam scr_matrix_t JUMP_128 = scr_jump_matrix(128);

  // ------------------------------------------------------------------ symbol formats
  function automatic logic [9:0] symbol_beats_m1(input logic [1:0] code);
    logic [9:0] beats;
    unique case (code)
      2'd0:    beats = 10'd3;
      2'd1:    beats = 10'd15;
      2'd2:    beats = 10'd127;
      default: beats = 10'd1023;
    endcase
    return beats;
  endfunction

  // ------------------------------------------------------------------ pin registers
  logic        pin_valid;
  logic        pin_start;
  logic [31:0] pin_i;
  logic [31:0] pin_q;
  logic        pin_ks_valid;
  logic [3:0]  pin_ks_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid    <= 1'b0;
      pin_start    <= 1'b0;
      pin_i        <= '0;
      pin_q        <= '0;
      pin_ks_valid <= 1'b0;
      pin_ks_bits  <= '0;
    end else begin
      pin_valid    <= rx_valid;
      pin_start    <= rx_start;
      pin_i        <= rx_i;
      pin_q        <= rx_q;
      pin_ks_valid <= ks_valid;
      pin_ks_bits  <= ks_bits;
    end
  end

  // ------------------------------------------------------------------ delay line
  logic [63:0] beat_chips;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat_chips[16*k +: 16] = {pin_q[8*k +: 8], pin_i[8*k +: 8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else if (pin_valid) begin
      line <= {beat_chips, line[LINE_BITS-1:64]};
    end
  end

  // ------------------------------------------------------------------ frame acceptance
  logic        accept;
  logic        payload_active;
  logic [9:0]  in_beat;
  logic [11:0] in_symbol;
  logic [2:0]  in_repeat;
  logic        in_symbol_end;
  logic        in_block_end;
  logic        in_payload_end;

  frame_cfg_t  pend_cfg;
  logic        pend_commit;
  logic        pend_valid;
  logic        context_load;

  assign accept = pin_valid & pin_start & armed & ~payload_active;

  // The counters run on the pending context, which is written one cycle
  // after acceptance. Beat 1 can never end a symbol, so it needs no lookahead.
  assign in_symbol_end  = in_beat == symbol_beats_m1(pend_cfg.sym_code);
  assign in_block_end   = in_symbol == pend_cfg.n_m1;
  assign in_payload_end = in_symbol_end & in_block_end & (in_repeat == pend_cfg.repeats_m1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_active <= 1'b0;
      in_beat        <= '0;
      in_symbol      <= '0;
      in_repeat      <= '0;
    end else if (accept) begin
      payload_active <= 1'b1;
      in_beat        <= 10'd1;
      in_symbol      <= '0;
      in_repeat      <= '0;
    end else if (pin_valid && payload_active) begin
      if (in_symbol_end) begin
        in_beat <= '0;
        if (in_block_end) begin
          in_symbol <= '0;
          in_repeat <= in_repeat + 3'd1;
        end else begin
          in_symbol <= in_symbol + 12'd1;
        end
        if (in_payload_end) begin
          payload_active <= 1'b0;
        end
      end else begin
        in_beat <= in_beat + 10'd1;
      end
    end
  end

  // frame context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_cfg      <= '0;
      pend_cfg.n_m1 <= 12'd61;
      pend_commit   <= 1'b0;
      pend_valid    <= 1'b0;
    end else begin
      if (ev_accept) begin
        pend_cfg    <= commit_pending ? shadow_cfg : act_cfg;
        pend_commit <= commit_pending;
      end
      if (ev_accept) begin
        pend_valid <= 1'b1;
      end else if (context_load) begin
        pend_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------ beat tags
  typedef struct packed {
    logic       payload;
    logic       first;
    logic       ks_valid;
    logic [3:0] ks_bits;
  } beat_tag_t;

  beat_tag_t        tag_new;
  beat_tag_t [15:0] tag_line;
  beat_tag_t        tag;

  assign tag_new.payload  = accept | payload_active;
  assign tag_new.first    = accept;
  assign tag_new.ks_valid = pin_ks_valid;
  assign tag_new.ks_bits  = pin_ks_bits & {4{pin_ks_valid}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_line <= '0;
    end else if (pin_valid) begin
      tag_line <= {tag_new, tag_line[15:1]};
    end
  end

  assign tag = tag_line[0];

  // ------------------------------------------------------------------ processing state
  logic        proc_beat;
  logic        proc_ready;
  logic        in_frame;
  logic [1:0]  proc_code;
  logic [11:0] proc_n_m1;
  logic [2:0]  proc_repeats_m1;
  logic [7:0]  proc_secure_mask;
  logic        proc_commit;
  logic [9:0]  proc_beat_count;
  logic [11:0] proc_symbol;
  logic [2:0]  proc_repeat;
  logic        proc_first_symbol;
  logic        proc_last_symbol;
  logic        proc_secure;
  scr_state_t  symbol_state;
  scr_state_t  chunk_state;
  logic [2:0]  hop_held;
  logic        ks_error_held;

  assign proc_beat = pin_valid & tag.payload;

  // ------------------------------------------------------------------ window decode
  logic        symbol_start;
  logic        symbol_end;
  logic        frame_end;
  logic [2:0]  hop;
  logic        half;
  logic        pair_window;
  logic        window;
  logic        window_open;
  logic        window_close;
  logic [3:0]  lanes;
  scr_state_t  chunk;
  scr_state_t  chunk_next;
  logic [3:0]  chunk_bits;
  logic [3:0]  pair_bits;
  logic [3:0]  negate;
  logic        ks_error;

  assign symbol_start = proc_beat_count == 10'd0;
  assign symbol_end   = proc_beat_count == symbol_beats_m1(proc_code);
  assign frame_end    = proc_beat & symbol_end & proc_last_symbol;

  // The hop of a symbol is taken on its first beat, from the keystream lanes
  // of that same beat or from the scrambler, and held for the other beats.
  always_comb begin
    if (!symbol_start) begin
      hop = hop_held;
    end else if (proc_secure) begin
      hop = tag.ks_bits[2:0];
    end else begin
      hop = {scr_output(symbol_state, 2), scr_output(symbol_state, 1), scr_output(symbol_state, 0)};
    end
    if (proc_code == 2'd0) begin
      hop[2:1] = 2'b00;
    end
  end

  always_comb begin
    unique case (proc_code)
      2'd0: begin
        half         = proc_beat_count[1];
        pair_window  = 1'b1;
        window       = ~proc_beat_count[0];
        window_open  = window;
        window_close = window;
      end
      2'd1: begin
        half         = proc_beat_count[3];
        pair_window  = 1'b1;
        window       = proc_beat_count[2:0] == {1'b0, hop[2:1]};
        window_open  = window;
        window_close = window;
      end
      2'd2: begin
        half         = proc_beat_count[6];
        pair_window  = 1'b0;
        window       = proc_beat_count[5:2] == {1'b0, hop};
        window_open  = window & (proc_beat_count[1:0] == 2'd0);
        window_close = window & (proc_beat_count[1:0] == 2'd3);
      end
      default: begin
        half         = proc_beat_count[9];
        pair_window  = 1'b0;
        window       = proc_beat_count[8:5] == {1'b0, hop};
        window_open  = window & (proc_beat_count[4:0] == 5'd0);
        window_close = window & (proc_beat_count[4:0] == 5'd31);
      end
    endcase
  end

  // polarity bits
  always_comb begin
    if (!window) begin
      lanes = 4'b0000;
    end else if (!pair_window) begin
      lanes = 4'b1111;
    end else if (hop[0]) begin
      lanes = 4'b1100;
    end else begin
      lanes = 4'b0011;
    end

    // Every window of a symbol restarts from the symbol's scrambler state,
    // which replays the half-0 bits in half 1.
    chunk      = window_open ? symbol_state : chunk_state;
    chunk_bits = {scr_output(chunk, 3), scr_output(chunk, 2), scr_output(chunk, 1), scr_output(chunk, 0)};
    chunk_next = {chunk[10:0], chunk_bits[0], chunk_bits[1], chunk_bits[2], chunk_bits[3]};

    if (hop[0]) begin
      pair_bits = {scr_output(symbol_state, 1), scr_output(symbol_state, 0), 2'b00};
    end else begin
      pair_bits = {2'b00, scr_output(symbol_state, 1), scr_output(symbol_state, 0)};
    end

    if (proc_secure) begin
      negate = tag.ks_bits & lanes;
    end else if (pair_window) begin
      negate = pair_bits & lanes;
    end else begin
      negate = chunk_bits & lanes;
    end

    ks_error = (ks_error_held & ~symbol_start) | (proc_secure & ~tag.ks_valid & (symbol_start | window));
  end

  // ------------------------------------------------------------------ processing counters
  logic [11:0] next_symbol;
  logic [2:0]  next_repeat;
  scr_state_t  symbol_jump;

  always_comb begin
    if (proc_symbol == proc_n_m1) begin
      next_symbol = '0;
      next_repeat = proc_repeat + 3'd1;
    end else begin
      next_symbol = proc_symbol + 12'd1;
      next_repeat = proc_repeat;
    end
    unique case (proc_code)
      2'd0, 2'd1: symbol_jump = scr_jump(symbol_state, JUMP_2);
      2'd2:       symbol_jump = scr_jump(symbol_state, JUMP_16);
      default:    symbol_jump = scr_jump(symbol_state, JUMP_128);
    endcase
  end

  // The next frame's context is loaded as soon as the processing side is
  // free, at the latest on the last beat of the frame before it.
  assign context_load = pend_valid & ~proc_ready & (~in_frame | frame_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_ready        <= 1'b0;
      in_frame          <= 1'b0;
      proc_code         <= '0;
      proc_n_m1         <= '0;
      proc_repeats_m1   <= '0;
      proc_secure_mask  <= '0;
      proc_commit       <= 1'b0;
      proc_beat_count   <= '0;
      proc_symbol       <= '0;
      proc_repeat       <= '0;
      proc_first_symbol <= 1'b0;
      proc_last_symbol  <= 1'b0;
      proc_secure       <= 1'b0;
      symbol_state      <= '0;
      chunk_state       <= '0;
      hop_held          <= '0;
      ks_error_held     <= 1'b0;
    end else begin
      if (proc_beat) begin
        hop_held      <= hop;
        ks_error_held <= ks_error;
        if (window && !pair_window) begin
          chunk_state <= chunk_next;
        end
        if (tag.first) begin
          in_frame   <= 1'b1;
          proc_ready <= 1'b0;
        end else if (frame_end) begin
          in_frame <= 1'b0;
        end
      end

      if (context_load) begin
        proc_ready        <= 1'b1;
        proc_code         <= pend_cfg.sym_code;
        proc_n_m1         <= pend_cfg.n_m1;
        proc_repeats_m1   <= pend_cfg.repeats_m1;
        proc_secure_mask  <= pend_cfg.secure_mask;
        proc_commit       <= pend_commit;
        proc_beat_count   <= '0;
        proc_symbol       <= '0;
        proc_repeat       <= '0;
        proc_first_symbol <= 1'b1;
        proc_last_symbol  <= (pend_cfg.n_m1 == 12'd0) && (pend_cfg.repeats_m1 == 3'd0);
        proc_secure       <= pend_cfg.secure_mask[0];
        symbol_state      <= pend_cfg.seed;
      end else if (proc_beat) begin
        if (symbol_end) begin
          proc_beat_count   <= '0;
          proc_symbol       <= next_symbol;
          proc_repeat       <= next_repeat;
          proc_first_symbol <= 1'b0;
          proc_last_symbol  <= (next_symbol == proc_n_m1) && (next_repeat == proc_repeats_m1);
          proc_secure       <= proc_secure_mask[next_repeat];
          symbol_state      <= symbol_jump;
        end else begin
          proc_beat_count <= proc_beat_count + 10'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------ outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_valid       <= 1'b0;
      win_lane         <= '0;
      win_neg          <= '0;
      win_half         <= 1'b0;
      win_end          <= 1'b0;
      sym_first        <= 1'b0;
      sym_last         <= 1'b0;
      sym_ks_err       <= 1'b0;
      frame_begin      <= 1'b0;
      cfg_load         <= 1'b0;
      act_cfg          <= '0;
      act_cfg.n_m1     <= 12'd61;
      ev_accept        <= 1'b0;
      ev_start_ignored <= 1'b0;
      ev_beat_dropped  <= 1'b0;
      ev_ks_underrun   <= 1'b0;
      busy             <= 1'b0;
    end else begin
      proc_valid       <= proc_beat;
      win_lane         <= proc_beat ? lanes : 4'b0000;
      win_neg          <= proc_beat ? negate : 4'b0000;
      win_half         <= half;
      win_end          <= proc_beat & window_close;
      sym_first        <= proc_first_symbol;
      sym_last         <= proc_last_symbol;
      sym_ks_err       <= ks_error;
      frame_begin      <= proc_beat & tag.first;
      cfg_load         <= proc_beat & tag.first & proc_commit;
      if (proc_beat && tag.first) begin
        act_cfg <= pend_cfg;
      end
      ev_accept        <= accept;
      ev_start_ignored <= pin_valid & pin_start & payload_active;
      ev_beat_dropped  <= pin_valid & ~armed & ~payload_active & ~tag.payload;
      ev_ks_underrun   <= proc_beat & window_close & half & ks_error;
      busy             <= accept | payload_active | pend_valid | proc_ready | in_frame | proc_valid;
    end
  end

  // ------------------------------------------------------------------ assertions
  // At most one frame waits between acceptance and processing, which holds
  // because every payload is at least 248 beats long. The checks wait for a
  // known reset, so that a random start does not fire them.
  context_free_at_accept: assert property (@(posedge clk)
    (rst_n !== 1'b1) || !ev_accept || !pend_valid);

  context_ready_at_begin: assert property (@(posedge clk)
    (rst_n !== 1'b1) || !(proc_beat && tag.first) || (proc_ready && !in_frame));

  counts_agree: assert property (@(posedge clk)
    (rst_n !== 1'b1) || !(proc_beat && !in_frame) || tag.first);

endmodule
