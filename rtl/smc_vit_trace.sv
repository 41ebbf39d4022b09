// ============================================================================
// smc_vit_trace.sv : survivor traceback, one column read a cycle
// ============================================================================
module smc_vit_trace (
  input  logic             clk,
  input  logic             rst_n,
  // start of a traceback
  input  logic             start,
  input  logic             periodic,
  input  logic             k7,
  input  logic [1:0]       start_bank,
  input  logic [5:0]       start_column,
  input  logic [6:0]       count,
  input  logic [7:0]       top,
  // survivor reads
  output logic             read_en,
  output logic [1:0]       read_bank,
  output logic [5:0]       read_column,
  input  logic [2:0][63:0] bank_data,
  // decoded bits to the reorder buffer
  output logic             write_en,
  output logic [7:0]       write_addr,
  output logic             write_bit,
  output logic             commit,
  output logic             busy
);

  localparam int CONVERGE = 48;

  // ------------------------------------------------------------------ read issue
  logic       issuing;
  logic [1:0] issue_bank;
  logic [5:0] issue_column;
  logic [6:0] issue_left;
  logic [5:0] skip_left;
  logic       trace_k7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing      <= 1'b0;
      issue_bank   <= '0;
      issue_column <= '0;
      issue_left   <= '0;
      skip_left    <= '0;
      trace_k7     <= 1'b0;
    end else if (start) begin
      issuing      <= 1'b1;
      issue_bank   <= start_bank;
      issue_column <= start_column;
      issue_left   <= count;
      skip_left    <= periodic ? 6'(CONVERGE) : 6'd0;
      trace_k7     <= k7;
    end else if (issuing) begin
      issuing      <= (issue_left != 7'd1);
      issue_column <= issue_column - 6'd1;
      issue_left   <= issue_left - 7'd1;
      if (issue_column == 6'd0) begin
        issue_bank <= (issue_bank == 2'd0) ? 2'd2 : issue_bank - 2'd1;
      end
      if (skip_left != 6'd0) begin
        skip_left <= skip_left - 6'd1;
      end
    end
  end

  assign read_en     = issuing;
  assign read_bank   = issue_bank;
  assign read_column = issue_column;

  // ------------------------------------------------------------------ read pipeline
  // Three stages match the survivor bank latency from request to data.
  logic [2:0]      stage_valid;
  logic [2:0]      stage_emit;
  logic [2:0]      stage_last;
  logic [2:0][1:0] stage_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_emit  <= '0;
      stage_last  <= '0;
      stage_bank  <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issuing};
      stage_emit  <= {stage_emit[1:0], issuing & (skip_left == 6'd0)};
      stage_last  <= {stage_last[1:0], issuing & (issue_left == 7'd1)};
      stage_bank  <= {stage_bank[1:0], issue_bank};
    end
  end

  // ------------------------------------------------------------------ state recursion
  logic [5:0]  state;
  logic [63:0] column_word;
  logic        survivor;

  always_comb begin
    case (stage_bank[2])
      2'd0:    column_word = bank_data[0];
      2'd1:    column_word = bank_data[1];
      default: column_word = bank_data[2];
    endcase
  end

  assign survivor    = column_word[state];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (start) begin
      state <= '0;
    end else if (stage_valid[2]) begin
      state <= trace_k7 ? {state[4:0], survivor} : {4'd0, state[0], survivor};
    end
  end

  // ------------------------------------------------------------------ bit output
  logic [7:0] emit_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_addr <= '0;
    end else if (start) begin
      emit_addr <= periodic ? top - 8'(CONVERGE) : top;
    end else if (write_en) begin
      emit_addr <= emit_addr - 8'd1;
    end
  end

  assign write_en   = stage_valid[2] & stage_emit[2];
  assign write_addr = emit_addr;
  assign write_bit  = trace_k7 ? state[5] : state[1];
  assign commit     = stage_valid[2] & stage_last[2];
  assign busy       = issuing | (|stage_valid);

  // ------------------------------------------------------------------ assertions
  one_traceback_at_a_time : assert property (
    @(posedge clk)
    start |-> !busy
  );

endmodule
