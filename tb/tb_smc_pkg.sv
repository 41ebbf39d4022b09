// ============================================================================
// tb_smc_pkg.sv : testbench constants and case-file fields
// ============================================================================
package tb_smc_pkg;

  // ---------------------------------------------------------------- registers
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_COMMAND        = 12'h008;
  localparam logic [11:0] REG_STATUS         = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h014;
  localparam logic [11:0] REG_MBIST_RESULT   = 12'h018;
  localparam logic [11:0] REG_FRAMES_DONE    = 12'h020;
  localparam logic [11:0] REG_FRAMES_DROPPED = 12'h024;
  localparam logic [11:0] REG_CHIPS_DROPPED  = 12'h028;
  localparam logic [11:0] REG_STARTS_IGNORED = 12'h02C;
  localparam logic [11:0] REG_KS_UNDERRUNS   = 12'h030;
  localparam logic [11:0] REG_RS_CORRECTED   = 12'h034;
  localparam logic [11:0] REG_RS_FAILED      = 12'h038;
  localparam logic [11:0] REG_FORMAT         = 12'h040;
  localparam logic [11:0] REG_BLOCK          = 12'h044;
  localparam logic [11:0] REG_SEED           = 12'h048;
  localparam logic [11:0] REG_RAKE           = 12'h04C;
  localparam logic [11:0] REG_NOISE          = 12'h050;
  localparam logic [11:0] REG_CODE           = 12'h054;
  localparam logic [11:0] REG_FINGER0        = 12'h100;
  localparam logic [11:0] REG_FINGER1        = 12'h140;

  localparam logic [31:0] ID_VALUE     = 32'h534D_4331;
  localparam logic [31:0] IDCODE_VALUE = 32'h15C3_1001;

  localparam logic [31:0] CMD_COMMIT = 32'h1;
  localparam logic [31:0] CMD_CANCEL = 32'h2;
  localparam logic [31:0] CMD_CLEAR  = 32'h4;

  // STATUS bits
  localparam int ST_MBIST_BUSY = 4;
  localparam int ST_MBIST_DONE = 5;

  // IRQ_STATUS bits
  localparam int IRQ_FRAME_DONE  = 0;
  localparam int IRQ_FRAME_ERROR = 1;
  localparam int IRQ_OVERFLOW    = 2;
  localparam int IRQ_KS_UNDERRUN = 3;
  localparam int IRQ_MBIST_DONE  = 4;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // shadow copy in case-file order: format, block, seed, rake, noise, code, fingers
  localparam int CONFIG_WORDS = 38;

  function automatic logic [11:0] config_address(input int index);
    if (index < 6)
      return REG_FORMAT + 12'(4 * index);
    if (index < 22)
      return REG_FINGER0 + 12'(4 * (index - 6));
    return REG_FINGER1 + 12'(4 * (index - 22));
  endfunction

  // fields that a shadow register keeps
  function automatic logic [31:0] config_mask(input int index);
    case (index)
      0:       return 32'h00FF_0713;
      1:       return 32'h0000_0FFF;
      2:       return 32'h0000_7FFF;
      3:       return 32'h0000_000F;
      4:       return 32'h1F3F_0FFF;
      5:       return 32'h3F0F_01FF;
      default: return 32'h003F_3F3F;
    endcase
  endfunction

  function automatic logic [31:0] config_reset(input int index);
    return (index == 1) ? 32'd61 : 32'd0;
  endfunction

  // ---------------------------------------------------------------- TAP
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [3:0] IR_CAPTURE      = 4'b0101;

  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR,
    TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR,
    TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // ---------------------------------------------------------------- case files
  // beat word: ks_bits, ks_valid, rx_start, 2 spare bits, rx1_q, rx1_i, rx0_q, rx0_i
  localparam int BEAT_BITS = 136;

  // expected byte: frame[5:0], error, last, data[7:0]
  localparam int BYTE_BITS = 16;

  // frame word: eight 32-bit fields, field 0 least significant
  localparam int FRAME_BITS = 256;

  typedef struct {
    int          segment_first;
    int          first_beat;
    int          payload_beats;
    int          segment_beats;
    int          bytes;
    int          config_index;
    bit          accepted;
    bit          dropped;
    bit          lost;
    bit          error;
    bit          cut;
    int          rs_failed;
    int          starts_ignored;
    logic [5:0]  floor0;
    logic [5:0]  floor1;
    int          rs_corrected;
    int          ks_underruns;
    int          byte_offset;
  } frame_t;

  function automatic frame_t frame_fields(input logic [FRAME_BITS-1:0] word);
    frame_t frame;
    frame.segment_first  = int'(word[31:0]);
    frame.first_beat     = int'(word[63:32]);
    frame.payload_beats  = int'(word[95:64]);
    frame.segment_beats  = int'(word[127:96]);
    frame.bytes          = int'(word[143:128]);
    frame.config_index   = int'(word[151:144]);
    frame.accepted       = word[152];
    frame.dropped        = word[153];
    frame.lost           = word[154];
    frame.error          = word[155];
    frame.cut            = word[156];
    frame.rs_failed      = int'(word[167:160]);
    frame.starts_ignored = int'(word[175:168]);
    frame.floor0         = word[181:176];
    frame.floor1         = word[189:184];
    frame.rs_corrected   = int'(word[207:192]);
    frame.ks_underruns   = int'(word[223:208]);
    frame.byte_offset    = int'(word[255:224]);
    return frame;
  endfunction

endpackage
