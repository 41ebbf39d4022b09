// ============================================================================
// smc_rs_keyeq.sv : inversionless Berlekamp-Massey and error evaluator
// ============================================================================
module smc_rs_keyeq (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [7:0][5:0] syndrome,
  output logic            done,
  output logic [4:0][5:0] locator,
  output logic [3:0][5:0] evaluator,
  output logic [3:0]      length
);

  // The locator is kept to degree 4. A register length above 4 fails the
  // codeword anyway, and below it no dropped term is ever needed.

  // ------------------------------------------------------------------ state
  logic            running;
  logic            evaluate;
  logic            update;
  logic [3:0]      step;
  logic [7:0][5:0] queue;
  logic [4:0][5:0] window;
  logic [3:0][5:0] previous;
  logic [5:0]      gamma;
  logic [5:0]      discrepancy;

  // ------------------------------------------------------------------ discrepancy sum
  logic [4:0][5:0] term;
  logic [5:0]      sum;

  for (genvar i = 0; i < 5; i++) begin : g_term
    smc_rs_gf_mul u_mul (
      .a       (locator[i]),
      .b       (window[i]),
      .product (term[i])
    );
  end

  assign sum = term[0] ^ term[1] ^ term[2] ^ term[3] ^ term[4];

  // ------------------------------------------------------------------ locator update
  logic [4:0][5:0] scaled;
  logic [3:0][5:0] correction;
  logic [4:0][5:0] next_locator;

  for (genvar i = 0; i < 5; i++) begin : g_scale
    smc_rs_gf_mul u_mul (
      .a       (gamma),
      .b       (locator[i]),
      .product (scaled[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_correct
    smc_rs_gf_mul u_mul (
      .a       (discrepancy),
      .b       (previous[i]),
      .product (correction[i])
    );
  end

  assign next_locator[0] = scaled[0];

  for (genvar i = 1; i < 5; i++) begin : g_next
    assign next_locator[i] = scaled[i] ^ correction[i-1];
  end

  logic lengthen;

  assign lengthen = (discrepancy != 6'd0) && ({length, 1'b0} <= {1'b0, step} - 5'd1);

  // ------------------------------------------------------------------ sequence
  // Two cycles an iteration, discrepancy then update. The syndrome queue
  // is back in place after the eighth, for the evaluator coefficients.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      evaluate    <= 1'b0;
      update      <= 1'b0;
      step        <= '0;
      queue       <= '0;
      window      <= '0;
      locator     <= '0;
      previous    <= '0;
      gamma       <= '0;
      discrepancy <= '0;
      length      <= '0;
      evaluator   <= '0;
      done        <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start) begin
        running     <= 1'b1;
        evaluate    <= 1'b0;
        update      <= 1'b0;
        step        <= 4'd1;
        queue       <= {syndrome[0], syndrome[7:1]};
        window      <= {24'd0, syndrome[0]};
        locator     <= {24'd0, 6'd1};
        previous    <= {18'd0, 6'd1};
        gamma       <= 6'd1;
        length      <= '0;
      end else if (running & ~evaluate & ~update) begin
        discrepancy <= sum;
        update      <= 1'b1;
      end else if (running & ~evaluate) begin
        update  <= 1'b0;
        locator <= next_locator;
        queue   <= {queue[0], queue[7:1]};

        if (lengthen) begin
          previous <= locator[3:0];
          length   <= step - length;
          gamma    <= discrepancy;
        end else begin
          previous <= {previous[2:0], 6'd0};
        end

        if (step == 4'd8) begin
          evaluate <= 1'b1;
          step     <= 4'd0;
          window   <= {24'd0, queue[0]};
        end else begin
          step   <= step + 4'd1;
          window <= {window[3:0], queue[0]};
        end
      end else if (running) begin
        evaluator[step[1:0]] <= sum;
        queue                <= {queue[0], queue[7:1]};
        window               <= {window[3:0], queue[0]};
        step                 <= step + 4'd1;

        if (step == 4'd3) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

endmodule
