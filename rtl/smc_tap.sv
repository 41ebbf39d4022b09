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
  output logic        mbist_request,
  input  logic        mbist_ack,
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
  localparam int STATUS_BITS = 18;

  logic [STATUS_BITS-1:0] status_core;
  logic [STATUS_BITS-1:0] status_sync;
  logic [STATUS_BITS-1:0] status_last;
  logic [STATUS_BITS-1:0] status_held;
  logic [STATUS_BITS-1:0] status_view;

  assign status_core = {mbist_fail, mbist_done, mbist_busy, mbist_ack};

  for (genvar i = 0; i < STATUS_BITS; i++) begin : g_status_sync
    smc_sync2 u_sync (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (status_core[i]),
      .q     (status_sync[i])
    );
  end

  // Each bit has its own synchronizer, so one controller step can arrive
  // over two tck edges. The view takes the vector only when two successive
  // samples agree, which a step caught half way never does.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_last <= '0;
      status_held <= '0;
    end else begin
      status_last <= status_sync;
      status_held <= status_view;
    end
  end

  assign status_view = (status_sync == status_last) ? status_sync : status_held;

  logic        view_ack;
  logic        view_busy;
  logic        view_done;
  logic [14:0] view_fail;

  assign view_ack  = status_view[0];
  assign view_busy = status_view[1];
  assign view_done = status_view[2];
  assign view_fail = status_view[17:3];

  // BUSY, DONE and fail bits
  logic        start_pending;
  logic        tap_busy;
  logic        tap_done;
  logic [14:0] tap_fail;

  assign tap_busy = (mbist_request & ~view_ack) | start_pending | view_busy;
  assign tap_done = view_done & ~tap_busy;
  assign tap_fail = tap_done ? view_fail : '0;

  // ------------------------------------------------------------------ data registers
  localparam logic [31:0] IDCODE_VALUE = 32'h15C3_1001;

  logic [31:0] dr_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_CTRL:   dr_shift <= {31'd0, tap_busy};
        IR_MBIST_STATUS: dr_shift <= {15'd0, tap_fail, tap_done, tap_busy};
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

  // ------------------------------------------------------------------ start request
  // Four-phase handshake with the controller. The request rises only while
  // it and the acknowledge both read low, and falls once the acknowledge
  // reads high. A start that finds either high waits as pending, and one
  // while BUSY is dropped.
  logic start_update;
  logic start_wanted;
  logic request_raise;

  assign start_update  = (state == UPDATE_DR) && (instruction == IR_MBIST_CTRL) && dr_shift[0];
  assign start_wanted  = (start_update & ~tap_busy) | start_pending;
  assign request_raise = start_wanted & ~mbist_request & ~view_ack;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      mbist_request <= request_raise | (mbist_request & ~view_ack);
      start_pending <= start_wanted & ~request_raise;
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
