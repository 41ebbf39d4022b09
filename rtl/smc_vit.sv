// ============================================================================
// smc_vit.sv : Viterbi decoder for K=3 and K=7, rate 1/2
// ============================================================================
module smc_vit
  import smc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  // from the combiner
  input  logic              blk_valid,
  output logic              blk_ready,
  input  block_t            blk,
  input  logic              pair_valid,
  output logic              pair_ready,
  input  logic signed [7:0] pair_sys,
  input  logic signed [7:0] pair_par,
  input  logic              pair_last,
  // to the RS decoder
  output logic              rs_valid,
  input  logic              rs_ready,
  output block_t            rs_blk,
  output logic              bit_valid,
  input  logic              bit_ready,
  output logic              bit_data,
  output logic              bit_last,
  output logic              busy,
  // survivor bank collars
  input  logic              bist_en,
  input  bist_port_t [2:0]  bist,
  output logic [2:0]        bist_fail
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FLUSH,
    FINAL
  } phase_t;

  localparam int CONVERGE = 48;

  // ------------------------------------------------------------------ block control
  phase_t      phase;
  logic        k7;
  logic [11:0] last_step;
  logic [11:0] step_count;
  logic [1:0]  step_bank;
  logic [7:0]  base;
  logic [6:0]  pending;
  logic        branch_valid;

  logic        blk_fire;
  logic        init;
  logic        pair_fire;
  logic        step;
  logic        room;
  logic        final_room;
  logic        is_last;
  logic        period_end;
  logic        first_period;
  logic        periodic_start;
  logic        final_start;
  logic        queue_full;
  logic [8:0]  fill;
  logic [7:0]  out_base;
  logic        trace_busy;

  assign blk_ready  = (phase == IDLE) & ~queue_full;
  assign blk_fire   = blk_valid & blk_ready;
  assign init       = blk_fire & ~blk.dropped;
  assign pair_ready = (phase == RUN) & ~branch_valid & room;
  assign pair_fire  = pair_valid & pair_ready;
  assign step       = branch_valid;

  assign is_last        = (step_count == last_step);
  assign period_end     = (step_count[5:0] == 6'd63) & ~is_last;
  assign first_period   = (step_count[11:6] == 6'd0);
  assign periodic_start = step & period_end;
  assign final_room     = ({1'b0, fill} + 10'(pending)) <= 10'd256;
  assign final_start    = (phase == FLUSH) & ~trace_busy & final_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      k7           <= 1'b0;
      last_step    <= '0;
      step_count   <= '0;
      step_bank    <= '0;
      base         <= '0;
      pending      <= '0;
      branch_valid <= 1'b0;
      room         <= 1'b0;
    end else begin
      branch_valid <= pair_fire;

      // A periodic traceback needs 64 free bits in the reorder buffer, so a
      // pair is taken only while at most 192 are in use. The flag is one
      // cycle old, which is safe because the fill grows only when a
      // traceback starts and the pair that ends a period never follows one.
      room <= (fill <= 9'd192);

      case (phase)
        IDLE: begin
          if (init) begin
            phase      <= RUN;
            k7         <= blk.k7;
            last_step  <= 12'(blk.n - 13'd1);
            step_count <= '0;
            step_bank  <= '0;
            base       <= out_base;
            pending    <= '0;
          end
        end
        RUN: begin
          if (step) begin
            if (is_last) begin
              phase   <= FLUSH;
              pending <= pending + 7'd1;
            end else begin
              step_count <= step_count + 12'd1;
              pending    <= period_end ? 7'(CONVERGE) : pending + 7'd1;
              if (period_end) begin
                step_bank <= (step_bank == 2'd2) ? 2'd0 : step_bank + 2'd1;
              end
            end
          end
        end
        FLUSH: begin
          if (final_start) begin
            phase <= FINAL;
          end
        end
        default: begin
          if (!trace_busy) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------ path metrics
  logic [63:0] decisions;

  smc_vit_metric u_metric (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .k7        (k7),
    .load      (pair_fire),
    .pair_sys  (pair_sys),
    .pair_par  (pair_par),
    .init      (init),
    .step      (step),
    .decisions (decisions)
  );

  // ------------------------------------------------------------------ traceback
  logic             trace_start;
  logic [6:0]       trace_count;
  logic [6:0]       reserve_count;
  logic             read_en;
  logic [1:0]       read_bank;
  logic [5:0]       read_column;
  logic [2:0][63:0] bank_data;
  logic             write_en;
  logic [7:0]       write_addr;
  logic             write_bit;
  logic             commit;

  assign trace_start = periodic_start | final_start;

  always_comb begin
    if (periodic_start) begin
      trace_count   = first_period ? 7'd64 : 7'd112;
      reserve_count = first_period ? 7'd16 : 7'd64;
    end else begin
      trace_count   = pending;
      reserve_count = pending;
    end
  end

  smc_vit_trace u_trace (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (trace_start),
    .periodic     (periodic_start),
    .k7           (k7),
    .start_bank   (step_bank),
    .start_column (step_count[5:0]),
    .count        (trace_count),
    .top          (base + step_count[7:0]),
    .read_en      (read_en),
    .read_bank    (read_bank),
    .read_column  (read_column),
    .bank_data    (bank_data),
    .write_en     (write_en),
    .write_addr   (write_addr),
    .write_bit    (write_bit),
    .commit       (commit),
    .busy         (trace_busy)
  );

  // ------------------------------------------------------------------ survivor banks
  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = step & (step_bank == 2'(b));
    assign read_here  = read_en & (read_bank == 2'(b));

    smc_sram_1p #(
      .ADDR_BITS (6),
      .DATA_BITS (64)
    ) u_survivor (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .men        (write_here | read_here),
      .wen        (write_here),
      .addr       (write_here ? step_count[5:0] : read_column),
      .din        (decisions),
      .dout       (bank_data[b]),
      .bist_en    (bist_en),
      .bist_men   (bist[b].men),
      .bist_wen   (bist[b].wen),
      .bist_addr  (bist[b].addr[5:0]),
      .bist_data  (bist[b].data),
      .bist_check (bist[b].check),
      .bist_fail  (bist_fail[b])
    );
  end

  // The collars of the 64-word banks take six address bits.
  logic unused_bist_addr;

  assign unused_bist_addr = ^{bist[0].addr[7:6], bist[1].addr[7:6], bist[2].addr[7:6]};

  // ------------------------------------------------------------------ output
  smc_vit_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (blk_fire),
    .push_blk      (blk),
    .queue_full    (queue_full),
    .reserve       (trace_start),
    .reserve_count (reserve_count),
    .fill          (fill),
    .base          (out_base),
    .write_en      (write_en),
    .write_addr    (write_addr),
    .write_bit     (write_bit),
    .commit        (commit),
    .rs_valid      (rs_valid),
    .rs_ready      (rs_ready),
    .rs_blk        (rs_blk),
    .bit_valid     (bit_valid),
    .bit_ready     (bit_ready),
    .bit_data      (bit_data),
    .bit_last      (bit_last),
    .busy          (busy)
  );

  // ------------------------------------------------------------------ assertions
  // Inside a block, only a missing pair or a full reorder buffer (bit_ready
  // held low) may delay a step. The phase leaves RUN for IDLE only through
  // a reset, which the second term admits. The other checks hold in reset.
  step_every_two_cycles : assert property (
    @(posedge clk)
    (phase == RUN) && pair_valid && room && !step |=> step || (phase == IDLE)
  );

  periodic_trace_free : assert property (
    @(posedge clk)
    periodic_start |-> !trace_busy && (fill <= 9'd192)
  );

  trace_avoids_write_bank : assert property (
    @(posedge clk)
    read_en && (phase == RUN) |-> read_bank != step_bank
  );

  pair_last_matches_n : assert property (
    @(posedge clk)
    pair_fire |-> pair_last == (step_count == last_step)
  );

endmodule
