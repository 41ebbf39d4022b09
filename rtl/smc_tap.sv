// ============================================================================
// smc_tap.sv : IEEE 1149.1 test access port
// ============================================================================
module smc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  // MBIST, clk_core domain
  output logic        mbist_start_toggle,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [14:0] mbist_fail
);

  // ------------------------------------------------------------------ controller
  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  // trst_n is released without a synchronizer, so that the controller
  // follows TMS from the first tck edge after the release.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ------------------------------------------------------------------ instruction register
  localparam logic [3:0] IR_CAPTURE      = 4'b0101;
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= '0;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift    <= IR_CAPTURE;
        SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------------ MBIST status
  logic busy_sync;
  logic done_sync;

  smc_sync2 u_busy_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_busy),
    .q     (busy_sync)
  );

  smc_sync2 u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  // A request reads as busy until the controller shows busy. DONE is
  // masked while busy, so that mbist_fail is captured only while the
  // controller holds it still.
  logic        busy_view;
  logic        done_view;
  logic [14:0] fail_view;

  assign busy_view = mbist_start_toggle | busy_sync;
  assign done_view = done_sync & ~busy_view;
  assign fail_view = done_view ? mbist_fail : '0;

  // ------------------------------------------------------------------ data registers
  localparam logic [31:0] IDCODE_VALUE = 32'h15C3_1001;

  logic [31:0] dr_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_CTRL:   dr_shift <= {31'd0, busy_view};
        IR_MBIST_STATUS: dr_shift <= {15'd0, fail_view, done_view, busy_view};
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {15'd0, tdi, dr_shift[16:1]};
        default:         dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // The start request is a level that returns to 0 once the controller
  // shows busy, and the controller starts on its rise. A TAP reset can
  // therefore only lower it and never starts a run.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start_toggle <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL && dr_shift[0]) begin
      mbist_start_toggle <= 1'b1;
    end else if (busy_sync) begin
      mbist_start_toggle <= 1'b0;
    end
  end

  // ------------------------------------------------------------------ tdo
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
