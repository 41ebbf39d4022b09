// ============================================================================
// smc_rs_decoder.sv : RS codeword decode sequence and error slots
// ============================================================================
module smc_rs_decoder (
  input  logic            clk,
  input  logic            rst_n,
  // codeword hand-over
  input  logic            word_valid,
  output logic            word_ready,
  input  logic            word_dropped,
  input  logic            word_last,
  input  logic            word_buffer,
  input  logic [5:0]      word_info,
  input  logic [8:0]      word_bytes,
  input  logic            word_error,
  input  logic [7:0][5:0] word_syndrome,
  // decoded codeword to the byte output
  output logic            result_valid,
  input  logic            result_ready,
  output logic            result_dropped,
  output logic            result_last,
  output logic            result_buffer,
  output logic [5:0]      result_info,
  output logic [8:0]      result_bytes,
  output logic            result_error,
  output logic            result_failed,
  output logic [3:0]      slot_valid,
  output logic [3:0][5:0] slot_index,
  output logic [3:0][5:0] slot_value,
  // events
  output logic [2:0]      ev_corrected,
  output logic            ev_failed,
  output logic            busy
);

  typedef enum logic [2:0] {
    IDLE,
    KEY,
    SEARCH,
    CHECK,
    OUTPUT
  } state_t;

  state_t state;

  logic word_take;

  assign word_ready = (state == IDLE);
  assign word_take  = word_valid & word_ready;

  // ------------------------------------------------------------------ key equation
  logic            key_done;
  logic [4:0][5:0] locator;
  logic [3:0][5:0] evaluator;
  logic [3:0]      length;

  // The start is registered to keep the load fan-out off the hand-over
  // decode. The intake leaves the syndromes unchanged across the hand-over
  // edge, so they are still this codeword's when they are loaded.
  logic key_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_start <= 1'b0;
    end else begin
      key_start <= word_take & ~word_dropped;
    end
  end

  smc_rs_keyeq u_keyeq (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (key_start),
    .syndrome  (word_syndrome),
    .done      (key_done),
    .locator   (locator),
    .evaluator (evaluator),
    .length    (length)
  );

  // ------------------------------------------------------------------ root search
  logic       search_start;
  logic       root_valid;
  logic [6:0] root_index;
  logic [5:0] root_value;
  logic       search_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start <= 1'b0;
    end else begin
      search_start <= (state == KEY) & key_done & (length <= 4'd4);
    end
  end

  smc_rs_chien u_chien (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (search_start),
    .locator    (locator),
    .evaluator  (evaluator),
    .last_index ({1'b0, result_info} + 7'd7),
    .root_valid (root_valid),
    .root_index (root_index),
    .root_value (root_value),
    .done       (search_done)
  );

  // ------------------------------------------------------------------ sequence
  // Roots are counted over the whole codeword, parity included. Only roots
  // on info symbols take a slot, since parity symbols are never read out.
  logic [2:0] roots;
  logic [2:0] slot_next;
  logic       uncorrectable;

  // The roots are held against the register length, not the locator's
  // degree. The degree falls short of the length only when no codeword is
  // within four symbols, and such a word must fail.
  assign uncorrectable = (length > 4'd4) | ({1'b0, roots} != length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      result_dropped <= 1'b0;
      result_last    <= 1'b0;
      result_buffer  <= 1'b0;
      result_info    <= '0;
      result_bytes   <= '0;
      result_error   <= 1'b0;
      result_failed  <= 1'b0;
      slot_valid     <= '0;
      slot_index     <= '0;
      slot_value     <= '0;
      slot_next      <= '0;
      roots          <= '0;
      ev_corrected   <= '0;
      ev_failed      <= 1'b0;
    end else begin
      ev_corrected <= '0;
      ev_failed    <= 1'b0;

      case (state)
        IDLE: begin
          if (word_valid) begin
            state          <= word_dropped ? OUTPUT : KEY;
            result_dropped <= word_dropped;
            result_last    <= word_last;
            result_buffer  <= word_buffer;
            result_info    <= word_info;
            result_bytes   <= word_bytes;
            result_error   <= word_error;
            result_failed  <= 1'b0;
            slot_valid     <= '0;
            slot_next      <= '0;
            roots          <= '0;
          end
        end

        KEY: begin
          if (key_done) begin
            state <= (length <= 4'd4) ? SEARCH : CHECK;
          end
        end

        SEARCH: begin
          if (root_valid & (roots != 3'd7)) begin
            roots <= roots + 3'd1;
          end

          if (root_valid & (root_index < {1'b0, result_info}) & ~slot_next[2]) begin
            slot_valid[slot_next[1:0]] <= 1'b1;
            slot_index[slot_next[1:0]] <= root_index[5:0];
            slot_value[slot_next[1:0]] <= root_value;
            slot_next                  <= slot_next + 3'd1;
          end

          if (search_done) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          state         <= OUTPUT;
          result_failed <= uncorrectable;
          ev_failed     <= uncorrectable;
          ev_corrected  <= uncorrectable ? 3'd0 : roots;
        end

        OUTPUT: begin
          if (result_ready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign result_valid = (state == OUTPUT);
  assign busy         = (state != IDLE);

endmodule
