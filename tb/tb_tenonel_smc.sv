// ============================================================================
// tb_tenonel_smc.sv : self-checking top-level testbench of Tenonel-SMC
// ============================================================================
module tb_tenonel_smc;
  import tb_smc_pkg::*;

  localparam int MAX_BEATS   = 131072;
  localparam int MAX_BYTES   = 4096;
  localparam int MAX_FRAMES  = 64;
  localparam int MAX_CONFIGS = 16;

  localparam real TCK_PERIOD_NS = 50.0;
  localparam real TCK_PHASE_NS  = 13.37;

  localparam int AXI_TIMEOUT_CYCLES = 2000;

  // clk_core cycles from an MBIST request to MBIST_DONE in STATUS, at most
  localparam int RUN_CYCLES_MAX = 5146;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================
  logic        clk_core;
  logic        clk_axi;
  logic        rst_core_n;
  logic        rst_axi_n;
  logic        rx_valid;
  logic        rx_start;
  logic [31:0] rx0_i;
  logic [31:0] rx0_q;
  logic [31:0] rx1_i;
  logic [31:0] rx1_q;
  logic        ks_valid;
  logic [3:0]  ks_bits;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_last;
  logic        byte_error;
  logic        byte_ready;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        irq;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        trst_n;
  logic        test_mode;
  logic        scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  tenonel_smc dut (.*);

  // ==========================================================================
  // Run control
  // ==========================================================================
  string       test_name;
  string       case_dir;
  real         period_ns;
  int          errors;
  int          checks;
  int unsigned random_state;
  longint      watchdog_cycles;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors == 1)
      $display("BENCH FAIL at %0.1f ns: first failure follows", $realtime);
    $display("MISMATCH %0.1f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  bit verbose;

  function automatic void note(input string message);
    if (verbose)
      $display("note %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_axi toggles on every rising edge of clk_core in the same process, so
  // both rising edges fall in one time step with no delta between them.
  initial begin : clock_core_axi
    clk_core = 1'b0;
    clk_axi  = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.25;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi  = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // tck_stopped holds tck low from its next falling edge
  bit tck_stopped;

  initial begin : clock_tck
    tck         = 1'b0;
    tck_stopped = 1'b0;
    #(TCK_PHASE_NS);
    forever begin
      if (!tck_stopped || tck)
        tck = ~tck;
      #(TCK_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [BEAT_BITS-1:0]  beat_memory   [0:MAX_BEATS-1];
  logic [BYTE_BITS-1:0]  byte_memory   [0:MAX_BYTES-1];
  logic [FRAME_BITS-1:0] frame_memory  [0:MAX_FRAMES];
  logic [31:0]           config_memory [0:MAX_CONFIGS*CONFIG_WORDS-1];
  frame_t                frames        [0:MAX_FRAMES-1];
  int                    frame_count;
  int                    beat_count;
  int                    byte_count;
  int                    config_count;
  int                    case_fingers;

  task automatic load_case(input string name);
    string prefix;
    prefix = {case_dir, "/", name};
    $readmemh({prefix, "_beats.hex"}, beat_memory);
    $readmemh({prefix, "_bytes.hex"}, byte_memory);
    $readmemh({prefix, "_frames.hex"}, frame_memory);
    $readmemh({prefix, "_config.hex"}, config_memory);
    frame_count  = int'(frame_memory[0][31:0]);
    beat_count   = int'(frame_memory[0][63:32]);
    byte_count   = int'(frame_memory[0][95:64]);
    config_count = int'(frame_memory[0][127:96]);
    case_fingers = int'(frame_memory[0][159:128]);
    if (frame_count < 1 || frame_count > MAX_FRAMES || beat_count > MAX_BEATS
        || byte_count > MAX_BYTES || config_count > MAX_CONFIGS || case_fingers < 4 || case_fingers > 16) begin
      fail($sformatf("case %s is missing or out of range", prefix));
      frame_count = 0;
    end
    for (int i = 0; i < frame_count; i++)
      frames[i] = frame_fields(frame_memory[i + 1]);
    $display("case %s: %0d frames, %0d beats, %0d bytes, %0d configurations, %0d fingers",
             name, frame_count, beat_count, byte_count, config_count, case_fingers);
    check_fingers();
  endtask

  // The cases are made for the FINGERS default of the top: the last finger
  // entry must hold a value and the next one must read 0.
  task automatic check_fingers();
    logic [31:0] data;
    logic [11:0] last;
    last = config_address(6 + case_fingers - 1);
    reg_write(last, 32'h0000_0101);
    reg_read(last, data);
    check(data === 32'h0000_0101, $sformatf("FINGER0[%0d] does not hold a value: FINGERS is below the %0d of the cases",
                                            case_fingers - 1, case_fingers));
    reg_write(last, 32'h0);
    if (case_fingers < 16) begin
      reg_write(last + 12'd4, 32'h0000_0101);
      reg_read(last + 12'd4, data);
      check(data === 32'h0, $sformatf("FINGER0[%0d] holds a value: FINGERS is above the %0d of the cases",
                                      case_fingers, case_fingers));
      reg_write(last + 12'd4, 32'h0);
    end
  endtask

  // ==========================================================================
  // Core domain: chip source, byte sink and reset tracking
  // ==========================================================================
  longint core_cycle;
  int     source_beat;
  int     source_remaining;
  int     source_gap_percent;
  bit     source_garbage;
  int     source_last_beat;
  int     measure_first_beat;
  int     measure_handover_beat;
  int     measure_last_beat;
  longint measure_first_cycle;
  longint measure_handover_cycle;
  longint measure_last_cycle;

  typedef enum int { SINK_READY, SINK_RANDOM, SINK_LOW } sink_mode_t;
  sink_mode_t sink_mode;
  int         sink_percent;
  int         byte_index;
  int         error_bytes;
  real        byte_time_ns [0:MAX_BYTES-1];
  bit         byte_held;
  logic [9:0] byte_held_value;

  int  core_low_edges;
  int  core_high_edges;
  bit  core_in_reset;

  task automatic track_core_reset();
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 2)
        core_in_reset = 1'b1;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
      if (core_high_edges == 2)
        core_in_reset = 1'b0;
    end
  endtask

  task automatic drive_chips();
    logic [BEAT_BITS-1:0] beat;
    if (source_remaining > 0 && !(source_gap_percent > 0 && chance(source_gap_percent))) begin
      beat     = beat_memory[source_beat];
      rx_valid = 1'b1;
      rx_start = beat[130];
      ks_valid = beat[131];
      ks_bits  = beat[135:132];
      rx0_i    = beat[31:0];
      rx0_q    = beat[63:32];
      rx1_i    = beat[95:64];
      rx1_q    = beat[127:96];
      if (rx_start)
        note($sformatf("rx_start on beat %0d", source_beat));
      if (source_beat == measure_first_beat)
        measure_first_cycle = core_cycle;
      if (source_beat == measure_handover_beat)
        measure_handover_cycle = core_cycle;
      if (source_beat == measure_last_beat)
        measure_last_cycle = core_cycle;
      source_last_beat = source_beat;
      source_beat++;
      source_remaining--;
    end else begin
      rx_valid = 1'b0;
      if (source_garbage) begin
        rx_start = chance(30);
        ks_valid = chance(50);
        ks_bits  = 4'(random32());
        rx0_i    = random32();
        rx0_q    = random32();
        rx1_i    = random32();
        rx1_q    = random32();
      end else begin
        rx_start = 1'b0;
        ks_valid = 1'b0;
        ks_bits  = '0;
        rx0_i    = '0;
        rx0_q    = '0;
        rx1_i    = '0;
        rx1_q    = '0;
      end
    end
  endtask

  // outputs are judged only once the first reset has acted
  bit monitors_on;

  task automatic drive_byte_ready();
    if (!monitors_on) begin
      byte_ready = 1'b0;
      return;
    end
    case (sink_mode)
      SINK_READY:  byte_ready = 1'b1;
      SINK_RANDOM: byte_ready = chance(sink_percent);
      default:     byte_ready = 1'b0;
    endcase
  endtask

  task automatic sample_bytes();
    logic [BYTE_BITS-1:0] expected;
    logic [9:0]           seen;
    seen = {byte_error, byte_last, byte_data};
    if (!monitors_on)
      return;
    if (core_in_reset && byte_valid)
      fail("byte_valid high while the core domain is in reset");

    // data holds while the sink waits
    byte_holds: assert (!(byte_held && rst_core_n && !core_in_reset) || (byte_valid && seen === byte_held_value))
      else fail($sformatf("byte left or changed without a handshake: %03x then valid %b %03x", byte_held_value,
                          byte_valid, seen));
    byte_held = byte_valid && !byte_ready;
    byte_held_value = seen;

    // one byte a handshake, in order
    if (byte_valid && byte_ready) begin
      if (byte_error && byte_last)
        error_bytes++;
      if (byte_index >= byte_count) begin
        fail($sformatf("unexpected byte %02x last %0d error %0d after all %0d expected bytes",
                       byte_data, byte_last, byte_error, byte_count));
      end else begin
        expected = byte_memory[byte_index];
        checks++;
        if (seen !== expected[9:0])
          fail($sformatf("byte %0d (frame %0d): got %02x last %0d error %0d, expected %02x last %0d error %0d",
                         byte_index, expected[15:10], byte_data, byte_last, byte_error,
                         expected[7:0], expected[8], expected[9]));
        byte_time_ns[byte_index] = $realtime;
      end
      byte_index++;
    end
  endtask

  always begin : core_cycle_process
    @(posedge clk_core);
    core_cycle++;
    track_core_reset();
    #(period_ns / 4.0);
    drive_chips();
    drive_byte_ready();
    #(period_ns / 2.0);
    sample_bytes();
  end

  task automatic core_drive_point();
    @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Beats are handed to the source, which drives one a cycle from the next
  // drive point; the task returns in the cycle of the last beat, so a call
  // right after it continues back to back.
  task automatic send_beats(input int first, input int count);
    source_beat      = first;
    source_remaining = count;
    wait (source_remaining == 0);
  endtask

  task automatic send_segment(input int frame);
    send_beats(frames[frame].segment_first, frames[frame].segment_beats);
  endtask

  task automatic wait_beat(input int beat);
    wait (source_last_beat >= beat);
  endtask

  task automatic wait_bytes(input int count);
    wait (byte_index >= count);
  endtask

  // ==========================================================================
  // AXI master
  // ==========================================================================
  bit axi_random;
  bit axi_write_busy;
  bit axi_read_busy;
  bit axi_hold_w;

  int  axi_low_edges;
  int  axi_high_edges;
  bit  axi_in_reset;
  longint axi_cycle;

  // ready of a response channel: random, and dropped in the cycle valid rises
  int ready_drops;

  function automatic logic response_ready(input logic valid, input logic valid_before);
    if (!axi_random)
      return 1'b1;
    if (valid && !valid_before && chance(50)) begin
      ready_drops++;
      return 1'b0;
    end
    return chance(65);
  endfunction

  task automatic axi_write_start(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input bit now, output logic [1:0] response, output bit lost);
    int   address_wait;
    int   data_wait;
    bit   address_done;
    bit   data_done;
    bit   response_done;
    logic valid_before;
    int   cycles;
    while (axi_write_busy)
      @(posedge clk_axi);
    axi_write_busy = 1'b1;
    address_wait  = axi_random ? random_below(4) : 0;
    data_wait     = axi_random ? random_below(4) : 0;
    address_done  = 1'b0;
    data_done     = 1'b0;
    response_done = 1'b0;
    lost          = 1'b0;
    response      = 2'bxx;
    valid_before  = 1'b0;
    cycles        = 0;
    if (!now)
      @(posedge clk_axi);
    while (!response_done && !lost) begin
      #(period_ns / 2.0);
      if (!rst_axi_n || axi_in_reset) begin
        lost = 1'b1;
      end else begin
        axi_awvalid = !address_done && address_wait == 0;
        axi_awaddr  = address;
        axi_wvalid  = !data_done && data_wait == 0 && !axi_hold_w;
        axi_wdata   = data;
        axi_wstrb   = strobe;
        axi_bready  = response_ready(axi_bvalid, valid_before);
        if (address_wait > 0)
          address_wait--;
        if (data_wait > 0)
          data_wait--;
        #(period_ns);
        valid_before = axi_bvalid;
        if (axi_awvalid && axi_awready)
          address_done = 1'b1;
        if (axi_wvalid && axi_wready)
          data_done = 1'b1;
        if (axi_bvalid && axi_bready) begin
          response_done = 1'b1;
          response      = axi_bresp;
        end
        cycles++;
        if (cycles > AXI_TIMEOUT_CYCLES) begin
          fail($sformatf("AXI write to %03x timed out (address %0d, data %0d)", address, address_done, data_done));
          lost = 1'b1;
        end
        @(posedge clk_axi);
      end
    end
    #(period_ns / 2.0);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = axi_random ? chance(50) : 1'b1;
    axi_write_busy = 1'b0;
  endtask

  task automatic axi_read_start(input logic [11:0] address, input bit now,
                                output logic [31:0] data, output logic [1:0] response, output bit lost);
    int   address_wait;
    bit   address_done;
    bit   data_done;
    logic valid_before;
    int   cycles;
    while (axi_read_busy)
      @(posedge clk_axi);
    axi_read_busy = 1'b1;
    address_wait = axi_random ? random_below(4) : 0;
    address_done = 1'b0;
    data_done    = 1'b0;
    lost         = 1'b0;
    data         = 'x;
    response     = 2'bxx;
    valid_before = 1'b0;
    cycles       = 0;
    if (!now)
      @(posedge clk_axi);
    while (!data_done && !lost) begin
      #(period_ns / 2.0);
      if (!rst_axi_n || axi_in_reset) begin
        lost = 1'b1;
      end else begin
        axi_arvalid = !address_done && address_wait == 0;
        axi_araddr  = address;
        axi_rready  = response_ready(axi_rvalid, valid_before);
        if (address_wait > 0)
          address_wait--;
        #(period_ns);
        valid_before = axi_rvalid;
        if (axi_arvalid && axi_arready)
          address_done = 1'b1;
        if (axi_rvalid && axi_rready) begin
          data_done = 1'b1;
          data      = axi_rdata;
          response  = axi_rresp;
        end
        cycles++;
        if (cycles > AXI_TIMEOUT_CYCLES) begin
          fail($sformatf("AXI read of %03x timed out (address %0d)", address, address_done));
          lost = 1'b1;
        end
        @(posedge clk_axi);
      end
    end
    #(period_ns / 2.0);
    axi_arvalid = 1'b0;
    axi_rready  = axi_random ? chance(50) : 1'b1;
    axi_read_busy = 1'b0;
  endtask

  task automatic reg_write_response(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit lost;
    axi_write_start(address, data, 4'hF, 1'b0, response, lost);
    if (lost)
      response = 2'bxx;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    reg_write_response(address, data, response);
    check(response === RESP_OKAY, $sformatf("write %08x to %03x: response %b, expected OKAY", data, address, response));
  endtask

  task automatic reg_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    bit         lost;
    axi_write_start(address, data, strobe, 1'b0, response, lost);
    check(!lost && response === RESP_OKAY,
          $sformatf("write %08x strobe %b to %03x: response %b", data, strobe, address, response));
  endtask

  task automatic reg_read_response(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit lost;
    axi_read_start(address, 1'b0, data, response, lost);
    if (lost)
      response = 2'bxx;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    reg_read_response(address, data, response);
    check(response === RESP_OKAY, $sformatf("read of %03x: response %b, expected OKAY", address, response));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) === (value & mask),
          $sformatf("%s: register %03x reads %08x, expected %08x under mask %08x", what, address, data, value, mask));
  endtask

  task automatic reg_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] status;
    int          tries;
    tries = 0;
    reg_status(status);
    while ((status & mask) !== value && tries < limit) begin
      core_wait(8);
      reg_status(status);
      tries++;
    end
    check((status & mask) === value, $sformatf("%s: STATUS reads %08x, expected %08x under mask %08x", what, status,
                                               value, mask));
  endtask

  // ==========================================================================
  // AXI monitor
  // ==========================================================================
  int  aw_beats;
  int  w_beats;
  int  b_beats;
  int  ar_beats;
  int  r_beats;
  bit  b_held;
  bit  r_held;
  logic [1:0]  b_held_value;
  logic [33:0] r_held_value;

  task automatic track_axi_reset();
    if (!rst_axi_n) begin
      axi_low_edges++;
      axi_high_edges = 0;
      if (axi_low_edges == 2)
        axi_in_reset = 1'b1;
    end else begin
      axi_high_edges++;
      axi_low_edges = 0;
      if (axi_high_edges == 2)
        axi_in_reset = 1'b0;
    end
  endtask

  task automatic sample_axi();
    int writes;
    if (!monitors_on)
      return;
    if (axi_in_reset) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        fail($sformatf("AXI outputs during the AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      aw_beats = 0;
      w_beats  = 0;
      b_beats  = 0;
      ar_beats = 0;
      r_beats  = 0;
      b_held   = 1'b0;
      r_held   = 1'b0;
      return;
    end
    if (!rst_axi_n) begin
      b_held = 1'b0;
      r_held = 1'b0;
      return;
    end

    // responses hold until taken
    b_holds: assert (!b_held || (axi_bvalid && axi_bresp === b_held_value))
      else fail("B channel changed before bready");
    r_holds: assert (!r_held || (axi_rvalid && {axi_rresp, axi_rdata} === r_held_value))
      else fail("R channel changed before rready");
    b_held       = axi_bvalid && !axi_bready;
    b_held_value = axi_bresp;
    r_held       = axi_rvalid && !axi_rready;
    r_held_value = {axi_rresp, axi_rdata};

    // exactly one response beat per request
    writes = (aw_beats < w_beats) ? aw_beats : w_beats;
    one_b_per_write: assert (!axi_bvalid || b_beats < writes)
      else fail($sformatf("bvalid with no write outstanding (%0d AW, %0d W, %0d B)", aw_beats, w_beats, b_beats));
    one_r_per_read: assert (!axi_rvalid || r_beats < ar_beats)
      else fail($sformatf("rvalid with no read outstanding (%0d AR, %0d R)", ar_beats, r_beats));
    if (axi_awvalid && axi_awready)
      aw_beats++;
    if (axi_wvalid && axi_wready)
      w_beats++;
    if (axi_bvalid && axi_bready)
      b_beats++;
    if (axi_arvalid && axi_arready)
      ar_beats++;
    if (axi_rvalid && axi_rready)
      r_beats++;
  endtask

  always begin : axi_cycle_process
    @(posedge clk_axi);
    axi_cycle++;
    track_axi_reset();
    #(1.5 * period_ns);
    sample_axi();
  end

  // ==========================================================================
  // TAP
  // ==========================================================================
  tap_state_t tap_state;

  always @(negedge trst_n)
    tap_state = TAP_RESET;

  always @(posedge tck) begin : tap_mirror
    if (!trst_n) begin
      if (tdo !== 1'b0)
        fail("tdo is not 0 during the TAP reset");
      tap_state = TAP_RESET;
    end else begin
      if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo is %b outside Shift-DR and Shift-IR (%s)", tdo, tap_state.name()));
      tap_state = tap_next(tap_state, tms);
    end
  end

  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle();
    logic unused;
    repeat (5)
      tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR and back. A nonzero
  // pause_at leaves the shift after that many bits through Pause and Exit2.
  task automatic tap_scan(input bit instruction, input int length, input int pause_at, input logic [31:0] value,
                          output logic [31:0] captured);
    logic unused;
    captured = '0;
    tap_clock(1'b1, 1'b0, unused);
    if (instruction)
      tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1 || i == pause_at - 1, value[i], captured[i]);
      if (i == pause_at - 1 && i != length - 1) begin
        tap_clock(1'b0, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
        tap_clock(1'b1, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
      end
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [31:0] bits;
    tap_scan(1'b1, 4, 0, {28'b0, instruction}, bits);
    captured = bits[3:0];
  endtask

  task automatic tap_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    tap_scan(1'b0, length, 0, value, captured);
  endtask

  // Capture, Exit1 and Update with no shift in between
  task automatic tap_capture_update(input bit instruction);
    logic unused;
    tap_clock(1'b1, 1'b0, unused);
    if (instruction)
      tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // A start through MBIST_CTRL, then from Update-DR straight to Select-DR-Scan
  // and a second capture, whose scan shifts in 0 and starts nothing
  task automatic tap_start_recapture(output logic busy_before, output logic busy_after, output realtime request_time);
    logic unused;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b1, busy_before);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    request_time = $realtime;
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b0, busy_after);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_read_idcode(input string what);
    logic [3:0]  captured_ir;
    logic [31:0] captured;
    tap_ir(IR_IDCODE, captured_ir);
    check(captured_ir === IR_CAPTURE, $sformatf("%s: Capture-IR gave %b", what, captured_ir));
    tap_dr(32, 32'h0, captured);
    check(captured === IDCODE_VALUE, $sformatf("%s: IDCODE reads %08x", what, captured));
  endtask

  task automatic tap_mbist_status(output logic [16:0] status);
    logic [3:0]  captured_ir;
    logic [31:0] captured;
    tap_ir(IR_MBIST_STATUS, captured_ir);
    check(captured_ir === IR_CAPTURE, $sformatf("Capture-IR gave %b", captured_ir));
    tap_dr(17, 32'h0, captured);
    status = captured[16:0];
  endtask

  // ==========================================================================
  // Configuration and commands
  // ==========================================================================
  logic [31:0] shadow_mirror [0:CONFIG_WORDS-1];
  int          committed_config;
  bit          commit_outstanding;
  bit          frame_ready [0:MAX_FRAMES-1];

  task automatic reset_shadow_mirror();
    for (int i = 0; i < CONFIG_WORDS; i++)
      shadow_mirror[i] = config_reset(i);
  endtask

  task automatic write_config(input int index);
    logic [31:0] value;
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      value = config_memory[index * CONFIG_WORDS + i];
      if (value !== shadow_mirror[i]) begin
        reg_write(config_address(i), value);
        shadow_mirror[i] = value;
      end
    end
  endtask

  task automatic command(input logic [31:0] value);
    reg_write(REG_COMMAND, value);
  endtask

  // A pending commit is taken once its frame has started and both
  // COMMIT_PENDING and COMMIT_TAKEN have cleared.
  int commit_taker;

  task automatic wait_commit_taken();
    if (commit_outstanding) begin
      if (commit_taker >= 0)
        wait_beat(frames[commit_taker].first_beat);
      wait_status(32'h3, 32'h0, 4000, "commit taken by its frame");
    end
    commit_outstanding = 1'b0;
    commit_taker       = -1;
  endtask

  task automatic commit_config(input int index, input int taker);
    wait_commit_taken();
    write_config(index);
    command(CMD_COMMIT);
    note($sformatf("configuration %0d committed for frame %0d", index, taker));
    committed_config   = index;
    commit_outstanding = 1'b1;
    commit_taker       = taker;
  endtask

  task automatic configure_frames(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      if (frames[i].accepted && frames[i].config_index != committed_config)
        commit_config(frames[i].config_index, i);
      frame_ready[i] = 1'b1;
    end
  endtask

  task automatic source_frames(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      wait (frame_ready[i]);
      send_segment(i);
    end
  endtask

  task automatic run_frames(input int first, input int last);
    fork
      configure_frames(first, last);
      source_frames(first, last);
    join
  endtask

  // A further case of a run starts from cleared counters and commit state.
  task automatic next_case(input string name);
    command(CMD_CLEAR);
    load_case(name);
    shadow_mirror[6 + case_fingers - 1] = 32'h0;
    byte_index         = 0;
    source_last_beat   = -1;
    committed_config   = -1;
    commit_outstanding = 1'b0;
    commit_taker       = -1;
    for (int i = 0; i < MAX_FRAMES; i++)
      frame_ready[i] = 1'b0;
  endtask

  // frames of a case with rx_valid high in every cycle from its first beat to its last
  task automatic run_frames_unbroken(input string name);
    measure_first_beat = 0;
    measure_last_beat  = beat_count - 1;
    run_frames(0, frame_count - 1);
    check(measure_last_cycle - measure_first_cycle == beat_count - 1,
          $sformatf("%s: %0d beats took %0d cycles", name, beat_count, measure_last_cycle - measure_first_cycle + 1));
    measure_first_beat = -1;
    measure_last_beat  = -1;
  endtask

  // ==========================================================================
  // Expected counters and status
  // ==========================================================================
  task automatic frame_bytes_end(input int frame, output int count);
    count = frames[frame].byte_offset + frames[frame].bytes;
  endtask

  task automatic expect_counters(input int first, input int last, input int chips_dropped);
    int done;
    int dropped;
    int starts;
    int underruns;
    int corrected;
    int failed;
    done      = 0;
    dropped   = 0;
    starts    = 0;
    underruns = 0;
    corrected = 0;
    failed    = 0;
    for (int i = first; i <= last; i++) begin
      if (!frames[i].accepted || frames[i].lost || frames[i].cut)
        continue;
      done++;
      dropped   += frames[i].dropped;
      starts    += frames[i].starts_ignored;
      underruns += frames[i].ks_underruns;
      corrected += frames[i].rs_corrected;
      failed    += frames[i].rs_failed;
    end
    reg_expect(REG_FRAMES_DONE,    32'hFFFF_FFFF, done,          "FRAMES_DONE");
    reg_expect(REG_FRAMES_DROPPED, 32'hFFFF_FFFF, dropped,       "FRAMES_DROPPED");
    reg_expect(REG_CHIPS_DROPPED,  32'hFFFF_FFFF, chips_dropped, "CHIPS_DROPPED");
    reg_expect(REG_STARTS_IGNORED, 32'hFFFF_FFFF, starts,        "STARTS_IGNORED");
    reg_expect(REG_KS_UNDERRUNS,   32'hFFFF_FFFF, underruns,     "KS_UNDERRUNS");
    reg_expect(REG_RS_CORRECTED,   32'hFFFF_FFFF, corrected,     "RS_CORRECTED");
    reg_expect(REG_RS_FAILED,      32'hFFFF_FFFF, failed,        "RS_FAILED");
  endtask

  // idle block, floors of the last decoded frame
  logic [7:0] status_extra;

  task automatic expect_idle_status(input int last_frame);
    logic [31:0] expected;

    // the decoder goes on through the padding after the last byte
    wait_status(32'h0000_000C, 32'h0, 2000, "RX_BUSY and DEC_BUSY clear after the last frame");
    expected = {24'b0, status_extra};
    expected[13:8]  = frames[last_frame].floor0;
    expected[21:16] = frames[last_frame].floor1;
    reg_expect(REG_STATUS, 32'h003F_3FFF, expected, "STATUS at the end (idle, FLOOR0, FLOOR1)");
  endtask

  task automatic expect_interrupts(input logic [4:0] expected);
    logic [31:0] data;
    reg_expect(REG_IRQ_STATUS, 32'h1F, {27'b0, expected}, "IRQ_STATUS");
    check(irq === 1'b0, "irq high with IRQ_ENABLE clear");
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    reg_read(REG_IRQ_ENABLE, data);
    check(data[4:0] === 5'h1F, $sformatf("IRQ_ENABLE reads %08x", data));
    core_wait(4);
    check(irq === (expected != 0), $sformatf("irq is %b with IRQ_STATUS %05b enabled", irq, expected));
    reg_write_strobe(REG_IRQ_STATUS, 32'h1F, 4'b0000);
    reg_expect(REG_IRQ_STATUS, 32'h1F, {27'b0, expected}, "IRQ_STATUS after a clear without strobes");
    reg_write(REG_IRQ_STATUS, 32'h1F);
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h0, "IRQ_STATUS after write-one-to-clear");
    core_wait(4);
    check(irq === 1'b0, "irq stays high after IRQ_STATUS is cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  function automatic logic [4:0] frame_interrupts(input int first, input int last);
    logic [4:0] bits;
    bits = '0;
    for (int i = first; i <= last; i++) begin
      if (!frames[i].accepted || frames[i].lost || frames[i].cut)
        continue;
      bits[IRQ_FRAME_DONE] = 1'b1;
      if (frames[i].error)
        bits[IRQ_FRAME_ERROR] = 1'b1;
      if (frames[i].dropped)
        bits[IRQ_OVERFLOW] = 1'b1;
      if (frames[i].ks_underruns != 0)
        bits[IRQ_KS_UNDERRUN] = 1'b1;
    end
    return bits;
  endfunction

  task automatic finish_frames(input int first, input int last, input int chips_dropped, input logic [4:0] extra_irq);
    int count;
    frame_bytes_end(last, count);
    wait_bytes(count);
    core_wait(300);
    check(byte_index == count, $sformatf("%0d bytes received, %0d expected", byte_index, count));
    expect_counters(first, last, chips_dropped);
    expect_idle_status(last);
    expect_interrupts(frame_interrupts(first, last) | extra_irq);
  endtask

  // ==========================================================================
  // Start of every run
  // ==========================================================================
  task automatic start_run();
    rst_core_n  = 1'b0;
    rst_axi_n   = 1'b0;
    trst_n      = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    tms         = 1'b1;
    tdi         = 1'b0;
    byte_ready  = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;
    reset_shadow_mirror();
    committed_config = -1;
    commit_taker     = -1;
    #(TCK_PERIOD_NS * 2.0);
    trst_n = 1'b1;
    core_wait(6);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    wait (!core_in_reset && !axi_in_reset);
    monitors_on = 1'b1;
    core_wait(8);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ---------------------------------------------------------------- workload
  task automatic test_workload();
    real chips_per_cycle;
    real window_from_ns;
    real window_to_ns;
    int  payload_chips;
    int  count;
    int  steps;
    load_case("workload");
    measure_first_beat    = frames[0].first_beat;
    measure_handover_beat = frames[0].first_beat + frames[0].payload_beats - 1;
    measure_last_beat     = frames[frame_count - 1].first_beat + frames[frame_count - 1].payload_beats - 1;
    reg_write(REG_CTRL, 32'h1);
    run_frames(0, frame_count - 1);
    finish_frames(0, frame_count - 1, 0, 5'b0);

    payload_chips = 0;
    for (int i = 0; i < frame_count; i++)
      payload_chips += 4 * frames[i].payload_beats;
    chips_per_cycle = real'(payload_chips) / real'(measure_last_cycle - measure_first_cycle + 1);
    if (errors != 0 || error_bytes != 0)
      chips_per_cycle = 0.0;
    $display("FIGURE chips_per_cycle %0.3f", chips_per_cycle);

    // Frame 0 reaches the decoders about 16 beats after its last payload
    // beat and the Viterbi decoder takes 2 cycles a step, so the window keeps
    // 300 cycles from the hand-over and 100 from the end of the block.
    steps          = int'(config_memory[frames[0].config_index * CONFIG_WORDS + 1][11:0]) + 1;
    window_from_ns = real'(measure_handover_cycle + 16 + 300) * period_ns;
    window_to_ns   = real'(measure_handover_cycle + 16 + 2 * steps - 100) * period_ns;
    frame_bytes_end(0, count);
    check(byte_time_ns[count - 1] > window_to_ns, "power window: the RS decoder is done before its end");
    check(window_to_ns < real'(measure_last_cycle) * period_ns, "power window: it ends after the last payload chip");
    $display("FIGURE power_from_ns %0.1f", window_from_ns);
    $display("FIGURE power_to_ns %0.1f", window_to_ns);
  endtask

  // ---------------------------------------------------------------- formats
  task automatic test_formats();
    load_case("formats");
    // frame 0 arrives before ENABLE and is dropped chip by chip
    check(!frames[0].accepted, "formats: frame 0 is the disarmed one");
    send_segment(0);
    core_wait(20);
    reg_expect(REG_CHIPS_DROPPED, 32'hFFFF_FFFF, 4 * frames[0].segment_beats, "CHIPS_DROPPED while disarmed");
    reg_write(REG_CTRL, 32'h1);
    run_frames(1, frame_count - 1);
    finish_frames(0, frame_count - 1, 4 * frames[0].segment_beats, 5'b0);
  endtask

  task automatic test_format4096();
    load_case("format4096");
    reg_write(REG_CTRL, 32'h1);
    run_frames(0, frame_count - 1);
    finish_frames(0, frame_count - 1, 0, 5'b0);
  endtask

  // ---------------------------------------------------------------- rs
  task automatic test_rs();
    load_case("rs");
    reg_write(REG_CTRL, 32'h1);
    sink_mode    = SINK_RANDOM;
    sink_percent = 80;
    run_frames(0, frame_count - 1);
    finish_frames(0, frame_count - 1, 0, 5'b0);
  endtask

  // ---------------------------------------------------------------- stalls
  task automatic register_checks();
    logic [31:0] data;
    logic [1:0]  response;

    // reset values
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset");
    reg_expect(REG_COMMAND, 32'hFFFF_FFFF, 32'h0, "COMMAND reads 0");
    reg_expect(REG_STATUS, 32'h0000_00FF, 32'h0, "STATUS reset");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS reset");
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset");
    reg_expect(REG_MBIST_RESULT, 32'hFFFF_FFFF, 32'h0, "MBIST_RESULT reset");
    for (int i = 0; i < 7; i++)
      reg_expect(REG_FRAMES_DONE + 12'(4 * i), 32'hFFFF_FFFF, 32'h0, "counter reset");
    for (int i = 0; i < CONFIG_WORDS; i++)
      reg_expect(config_address(i), 32'hFFFF_FFFF, config_reset(i), "shadow reset");

    // read-only and unmapped addresses
    reg_write_response(REG_ID, 32'h0, response);
    check(response === RESP_SLVERR, $sformatf("write to ID: response %b", response));
    reg_write_response(REG_STATUS, 32'hFFFF_FFFF, response);
    check(response === RESP_SLVERR, $sformatf("write to STATUS: response %b", response));
    reg_write_response(REG_FRAMES_DONE, 32'h1, response);
    check(response === RESP_SLVERR, $sformatf("write to FRAMES_DONE: response %b", response));
    reg_write_response(12'h05C, 32'h1, response);
    check(response === RESP_SLVERR, $sformatf("write to 05C: response %b", response));
    reg_read_response(12'h05C, data, response);
    check(response === RESP_SLVERR && data === 32'h0, $sformatf("read of 05C: %08x response %b", data, response));
    reg_read_response(12'h01C, data, response);
    check(response === RESP_SLVERR && data === 32'h0, $sformatf("read of 01C: %08x response %b", data, response));
    reg_read_response(12'h180, data, response);
    check(response === RESP_SLVERR && data === 32'h0, $sformatf("read of 180: %08x response %b", data, response));
    reg_read_response(12'h03C, data, response);
    check(response === RESP_SLVERR && data === 32'h0, $sformatf("read of 03C: %08x response %b", data, response));
    reg_read_response(12'h0FC, data, response);
    check(response === RESP_SLVERR && data === 32'h0, $sformatf("read of 0FC: %08x response %b", data, response));
    reg_read_response(12'hFFC, data, response);
    check(response === RESP_SLVERR && data === 32'h0, $sformatf("read of FFC: %08x response %b", data, response));
    reg_write_response(12'h058, 32'h1, response);
    check(response === RESP_SLVERR, $sformatf("write to 058: response %b", response));
    reg_write_response(12'hFFC, 32'h1, response);
    check(response === RESP_SLVERR, $sformatf("write to FFC: response %b", response));
    reg_expect(REG_ID | 12'h003, 32'hFFFF_FFFF, ID_VALUE, "ID with address bits 1:0 set");

    // reserved bits, strobes and the finger count
    reg_write(REG_FORMAT, 32'hFFFF_FFFF);
    reg_expect(REG_FORMAT, 32'hFFFF_FFFF, config_mask(0), "FORMAT reserved bits");
    reg_write_strobe(REG_NOISE, 32'hFFFF_FFFF, 4'b0100);
    reg_expect(REG_NOISE, 32'hFFFF_FFFF, 32'h003F_0000, "NOISE after a byte-2 write");
    reg_write_strobe(REG_NOISE, 32'h0000_1200, 4'b0010);
    reg_expect(REG_NOISE, 32'hFFFF_FFFF, 32'h003F_0200, "NOISE after a byte-1 write");
    shadow_mirror[0] = config_mask(0);
    shadow_mirror[4] = 32'h003F_0200;
    reg_write(config_address(22 + case_fingers - 1), 32'hFF2A_151C);
    reg_expect(config_address(22 + case_fingers - 1), 32'hFFFF_FFFF, 32'h002A_151C, "last FINGER1 entry");
    shadow_mirror[22 + case_fingers - 1] = 32'h002A_151C;
    for (int f = case_fingers; f < 16; f++) begin
      reg_write(config_address(22 + f), 32'h003F_3F3F);
      reg_expect(config_address(22 + f), 32'hFFFF_FFFF, 32'h0, "FINGER1 entry above FINGERS");
    end
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1F, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // a write with no strobe changes nothing
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      reg_write_strobe(config_address(i), 32'hFFFF_FFFF, 4'b0000);
      reg_expect(config_address(i), 32'hFFFF_FFFF, shadow_mirror[i], "shadow after a write without strobes");
    end
    reg_write_strobe(REG_CTRL, 32'hFFFF_FFFF, 4'b0000);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a write without strobes");
    reg_write_strobe(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0000);
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after a write without strobes");
    for (int i = 0; i < CONFIG_WORDS; i += 5) begin
      reg_write_strobe(config_address(i), 32'hFFFF_FFFF, 4'b1000);
      shadow_mirror[i] = shadow_mirror[i] | (config_mask(i) & 32'hFF00_0000);
      reg_expect(config_address(i), 32'hFFFF_FFFF, shadow_mirror[i], "shadow after a byte-3 write");
    end
  endtask

  bit traffic_stop;

  task automatic background_traffic();
    logic [31:0] data;
    while (!traffic_stop) begin
      case (random_below(4))
        0: reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in traffic");
        1: reg_status(data);
        2: reg_read(REG_FRAMES_DONE + 12'(4 * random_below(7)), data);
        default: begin
          reg_write(REG_IRQ_ENABLE, 32'h0);
          reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE in traffic");
        end
      endcase
      core_wait(random_below(20));
    end
  endtask

  task automatic stall_pattern();
    while (!traffic_stop) begin
      sink_mode    = SINK_RANDOM;
      sink_percent = 10 + random_below(80);
      core_wait(200 + random_below(600));
      sink_mode = SINK_LOW;
      core_wait(100 + random_below(1500));
    end
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
  endtask

  task automatic test_stalls();
    int count;
    load_case("stalls");
    axi_random = 1'b1;
    register_checks();
    source_gap_percent = 20;
    source_garbage     = 1'b1;
    reg_write(REG_CTRL, 32'h1);
    traffic_stop = 1'b0;
    fork
      background_traffic();
      stall_pattern();
      begin
        run_frames(0, frame_count - 1);
        frame_bytes_end(frame_count - 1, count);
        wait_bytes(count);
        traffic_stop = 1'b1;
      end
    join
    finish_frames(0, frame_count - 1, 0, 5'b0);
    reg_write_strobe(REG_COMMAND, CMD_CLEAR, 4'b0000);
    reg_expect(REG_FRAMES_DONE, 32'hFFFF_FFFF, frame_count, "FRAMES_DONE after CLEAR without strobes");
    command(CMD_CLEAR);
    for (int i = 0; i < 7; i++)
      reg_expect(REG_FRAMES_DONE + 12'(4 * i), 32'hFFFF_FFFF, 32'h0, "counter after CLEAR");
    check(ready_drops > 10, $sformatf("only %0d ready drops in the cycle valid rose", ready_drops));
    check(aw_beats == w_beats && w_beats == b_beats, $sformatf("AXI writes: %0d AW, %0d W, %0d B", aw_beats, w_beats, b_beats));
    check(ar_beats == r_beats, $sformatf("AXI reads: %0d AR, %0d R", ar_beats, r_beats));
  endtask

  // ---------------------------------------------------------------- resets

  // In test_mode the synchronizers are bypassed, so a reset acts at once.
  task automatic test_mode_resets();
    logic [31:0] data;
    monitors_on = 1'b0;
    core_drive_point();
    test_mode = 1'b1;
    core_wait(2);
    #(period_ns / 4.0);
    rst_axi_n  = 1'b0;
    rst_core_n = 1'b0;
    #(period_ns / 4.0);
    check(!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid && !byte_valid,
          "test_mode: a reset does not act at once");
    core_wait(4);
    #(period_ns / 4.0);
    rst_axi_n  = 1'b1;
    rst_core_n = 1'b1;
    core_wait(4);
    #(period_ns / 4.0);
    test_mode = 1'b0;

    // ordinary reset of both domains before the run
    rst_axi_n  = 1'b0;
    rst_core_n = 1'b0;
    core_wait(6);
    #(period_ns / 4.0);
    rst_axi_n  = 1'b1;
    rst_core_n = 1'b1;
    wait (!core_in_reset && !axi_in_reset);
    monitors_on = 1'b1;
    core_wait(8);
    reg_read(REG_ID, data);
    check(data === ID_VALUE, $sformatf("ID after the test_mode resets: %08x", data));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] chips_before;
    logic [31:0] chips_after;
    logic [31:0] done_before;
    logic [1:0]  response;
    logic [3:0]  captured_ir;
    logic        unused;
    bit          lost;
    int          count;
    load_case("resets");
    test_mode_resets();
    axi_random = 1'b1;
    commit_config(frames[0].config_index, 0);
    reg_write(REG_CTRL, 32'h1);

    fork
      send_segment(0);
      wait_commit_taken();
    join
    frame_bytes_end(0, count);
    wait_bytes(count);

    // frame 1 takes a commit of table B, and a core reset cuts it before the copy
    commit_config(frames[2].config_index, 1);
    send_beats(frames[1].segment_first, 1);
    core_wait(8);
    reg_expect(REG_STATUS, 32'h3, 32'h2, "COMMIT_TAKEN by frame 1");
    core_drive_point();
    rst_core_n = 1'b0;

    // the rest of frame 1 arrives during the reset and is ignored
    fork
      send_beats(frames[1].segment_first + 1, frames[1].segment_beats - 1);
    join_none
    wait (core_in_reset);
    core_wait(4);
    reg_expect(REG_STATUS, 32'h0000_00FF, 32'h0000_0081, "STATUS during the core reset, commit pending again");
    command(CMD_COMMIT);
    command(CMD_CLEAR);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during the core reset");
    core_wait(10);
    core_drive_point();
    rst_core_n = 1'b1;
    wait (!core_in_reset);

    // frame 2 starts in the first cycle after the core reset and takes table B
    source_remaining = 0;
    committed_config   = frames[2].config_index;
    commit_outstanding = 1'b1;
    commit_taker       = 2;
    fork
      begin
        send_segment(2);
        send_segment(3);
      end
    join_none
    reg_expect(REG_STATUS, 32'h0000_0080, 32'h0, "CORE_RESET after the core reset");
    reg_expect(REG_FRAMES_DONE, 32'hFFFF_FFFF, 32'h0, "FRAMES_DONE after the core reset");
    reg_expect(REG_CHIPS_DROPPED, 32'hFFFF_FFFF, 32'h0, "CHIPS_DROPPED after the core reset");
    wait_commit_taken();

    // AXI reset in the payload of frame 3, with a write in progress
    wait_beat(frames[3].first_beat + 300);
    axi_hold_w = 1'b1;
    fork
      begin
        logic [1:0] ignored;
        bit         write_lost;
        axi_write_start(REG_IRQ_ENABLE, 32'h1F, 4'hF, 1'b0, ignored, write_lost);
        check(write_lost, "write across the AXI reset completed");
      end
    join_none
    repeat (3) @(posedge clk_axi);
    #(period_ns / 2.0);
    rst_axi_n = 1'b0;
    wait (axi_in_reset);
    axi_hold_w = 1'b0;
    repeat (6) @(posedge clk_axi);
    #(period_ns / 2.0);
    rst_axi_n = 1'b1;
    wait (!axi_in_reset);
    axi_read_start(REG_ID, 1'b1, data, response, lost);
    check(!lost && response === RESP_OKAY && data === ID_VALUE,
          $sformatf("first read after the AXI reset: %08x response %b", data, response));
    reset_shadow_mirror();
    committed_config   = -1;
    commit_outstanding = 1'b0;
    commit_taker       = -1;
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "ENABLE after the AXI reset");
    reg_expect(REG_BLOCK, 32'hFFFF_FFFF, 32'd61, "BLOCK after the AXI reset");
    reg_expect(REG_STATUS, 32'h0000_0003, 32'h0, "commit state after the AXI reset");
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after the AXI reset");

    // frame 4 arrives before ENABLE and is dropped
    wait (source_remaining == 0 && source_last_beat == frames[3].segment_first + frames[3].segment_beats - 1);
    core_wait(4);
    reg_read(REG_CHIPS_DROPPED, chips_before);
    send_segment(4);
    core_wait(20);
    reg_read(REG_CHIPS_DROPPED, chips_after);
    check(chips_after - chips_before == 4 * frames[4].segment_beats,
          $sformatf("CHIPS_DROPPED rose by %0d without ENABLE, expected %0d", chips_after - chips_before,
                    4 * frames[4].segment_beats));
    frame_bytes_end(3, count);
    wait_bytes(count);

    // frame 5 after the set-up is written again, TAP reset in its payload
    reg_read(REG_FRAMES_DONE, done_before);
    commit_config(frames[5].config_index, 5);
    reg_write(REG_CTRL, 32'h1);
    fork
      send_segment(5);
      begin
        wait_beat(frames[5].first_beat + 100);
        tap_idle();
        tap_ir(IR_IDCODE, captured_ir);
        tap_clock(1'b1, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
        for (int i = 0; i < 12; i++)
          tap_clock(1'b0, 1'b0, unused);
        #(7.1);
        trst_n = 1'b0;
        repeat (3) @(posedge tck);
        @(negedge tck);
        tms = 1'b0;
        tdi = 1'b0;
        #(9.3);
        trst_n = 1'b1;
        @(posedge tck);
        tap_read_idcode("IDCODE from the first tck edge after trst_n");
      end
    join
    frame_bytes_end(5, count);
    wait_bytes(count);
    core_wait(300);
    check(byte_index == byte_count, $sformatf("%0d bytes received, %0d expected", byte_index, byte_count));
    reg_expect(REG_FRAMES_DONE, 32'hFFFF_FFFF, done_before + 1, "FRAMES_DONE after frame 5");
    expect_idle_status(5);

    copy_resets();
  endtask

  // ---------------------------------------------------------------- AXI reset against the table copy
  localparam int NO_RESET = 1000;

  // Beat first + 16 of a frame starts its processing: cfg_load rises on the
  // edge after the one that samples it, and the table is copied on the next
  // edge. The AXI reset pin falls at the drive point of beat first + 16 +
  // offset, just after a falling clk_axi edge, so the synchronizer takes it
  // on the next two clk_axi edges and the commit state clears on the copy
  // edge plus offset. The phase of the rx_start beat sets that parity.
  task automatic copy_window_reset(input int frame, input int offset);
    int fall_beat;
    fall_beat = frames[frame].first_beat + 16 + offset;
    wait_beat(fall_beat);
    check(source_last_beat == fall_beat && core_cycle - measure_first_cycle == 16 + offset && clk_axi === 1'b0,
          $sformatf("frame %0d: AXI reset pin not on beat %0d, %0d cycles after rx_start, after a falling clk_axi edge",
                    frame, fall_beat, 16 + offset));
    rst_axi_n = 1'b0;
    wait (axi_in_reset);
    repeat (4) @(posedge clk_axi);
    #(period_ns / 2.0);
    rst_axi_n = 1'b1;
    wait (!axi_in_reset);
    reset_shadow_mirror();
    committed_config   = -1;
    commit_outstanding = 1'b0;
    commit_taker       = -1;
    reg_expect(REG_STATUS, 32'h3, 32'h0, $sformatf("COMMIT_PENDING and COMMIT_TAKEN after the AXI reset in frame %0d",
                                                  frame));
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, $sformatf("ENABLE after the AXI reset in frame %0d", frame));
    reg_expect(REG_FINGER0, 32'hFFFF_FFFF, 32'h0, $sformatf("shadow FINGER0[0] after the AXI reset in frame %0d",
                                                           frame));
  endtask

  task automatic copy_window_frame(input int frame, input bit take_commit, input int offset);
    int count;
    if (take_commit)
      commit_config(frames[frame].config_index, frame);
    reg_write(REG_CTRL, 32'h1);

    // rx_start after a rising clk_axi edge for an odd offset, a falling one for an even
    do
      @(posedge clk_core);
    while (clk_axi !== 1'(offset & 1));
    measure_first_beat = frames[frame].first_beat;
    fork
      send_segment(frame);
      if (offset != NO_RESET)
        copy_window_reset(frame, offset);
    join
    frame_bytes_end(frame, count);
    wait_bytes(count);
    if (offset == NO_RESET)
      wait_commit_taken();
  endtask

  task automatic core_reset_between();
    core_wait(20);
    core_drive_point();
    rst_core_n = 1'b0;
    wait (core_in_reset);
    core_wait(4);
    core_drive_point();
    rst_core_n = 1'b1;
    wait (!core_in_reset);
    reg_expect(REG_FRAMES_DONE, 32'hFFFF_FFFF, 32'h0, "FRAMES_DONE after a core reset between frames");
  endtask

  // Committed frames meet an AXI reset well before the copy, on the edge that
  // raises cfg_load (no copy), on the copy edge and on the edge after it (copy
  // made), after a core reset and with a table in use. Frames 1, 4 and 7 take
  // no commit.
  task automatic copy_resets();
    load_case("reset_copy");
    shadow_mirror[6 + case_fingers - 1] = 32'h0;
    byte_index         = 0;
    source_last_beat   = -1;
    committed_config   = -1;
    commit_outstanding = 1'b0;
    commit_taker       = -1;
    core_reset_between();

    copy_window_frame(0, 1'b1, -12);
    copy_window_frame(1, 1'b0, NO_RESET);
    copy_window_frame(2, 1'b1, -1);
    copy_window_frame(3, 1'b1, 0);
    copy_window_frame(4, 1'b0, NO_RESET);
    copy_window_frame(5, 1'b1, -12);
    copy_window_frame(6, 1'b1, -1);
    copy_window_frame(7, 1'b0, NO_RESET);
    copy_window_frame(8, 1'b1, 0);
    core_wait(300);
    expect_counters(0, 8, 0);

    core_reset_between();
    copy_window_frame(9, 1'b1, -1);
    copy_window_frame(10, 1'b1, 1);
    core_wait(300);
    check(byte_index == byte_count, $sformatf("%0d bytes of case reset_copy received, %0d expected", byte_index,
                                              byte_count));
    expect_counters(9, 10, 0);
    expect_idle_status(10);
  endtask

  // ---------------------------------------------------------------- mbist
  task automatic test_mbist();
    logic [3:0]  captured_ir;
    logic [31:0] captured;
    logic [31:0] status;
    logic [31:0] chips_before;
    logic [31:0] chips_after;
    logic [16:0] mbist_status;
    logic        busy_before;
    logic        busy_after;
    realtime     request_time;
    int          count;
    load_case("mbist");
    commit_config(frames[0].config_index, 0);
    reg_write(REG_CTRL, 32'h1);
    fork
      send_segment(0);
      begin
        // start request through the TAP while frame 0 is in its payload
        wait_beat(frames[0].first_beat + 1000);
        tap_idle();
        tap_ir(IR_MBIST_CTRL, captured_ir);
        check(captured_ir === IR_CAPTURE, $sformatf("Capture-IR gave %b", captured_ir));
        tap_start_recapture(busy_before, busy_after, request_time);
        check(busy_before === 1'b0, "MBIST_CTRL captured busy before the start");
        check(busy_after === 1'b1, "MBIST_CTRL captured no BUSY two tck edges after the start");
      end
    join
    core_wait(20);
    reg_status(status);
    check(status[ST_MBIST_BUSY] === 1'b1, $sformatf("MBIST_BUSY not set after the start request (STATUS %08x)", status));

    // frame 1 while MBIST is busy is dropped
    reg_read(REG_CHIPS_DROPPED, chips_before);
    frame_bytes_end(0, count);
    send_segment(1);
    core_wait(20);
    reg_read(REG_CHIPS_DROPPED, chips_after);
    reg_status(status);
    check(status[ST_MBIST_BUSY] === 1'b1, "MBIST ended before frame 1 had passed");
    check(chips_after - chips_before == 4 * frames[1].segment_beats,
          $sformatf("CHIPS_DROPPED rose by %0d during MBIST, expected %0d", chips_after - chips_before,
                    4 * frames[1].segment_beats));

    // the shadow may be written while MBIST runs
    commit_config(frames[2].config_index, 2);

    // frame 0 decodes to the end, then a TAP reset while the test runs
    wait_bytes(count);
    core_wait(200);
    tap_mbist_status(mbist_status);
    check(mbist_status === 17'b01, $sformatf("MBIST_STATUS %05x while running, expected BUSY alone", mbist_status));

    // a second request while busy is dropped
    tap_ir(IR_MBIST_CTRL, captured_ir);
    tap_dr(1, 32'h1, captured);
    check(captured[0] === 1'b1, "MBIST_CTRL captured no BUSY while running");
    @(negedge tck);
    #(11.0);
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #(3.3);
    trst_n = 1'b1;
    wait_status(32'h1 << ST_MBIST_DONE, 32'h1 << ST_MBIST_DONE, 4000, "MBIST done after the TAP reset");
    core_wait(500);
    reg_expect(REG_STATUS, 32'h0000_0070, 32'h0000_0020, "STATUS after MBIST, with no second run");
    reg_expect(REG_MBIST_RESULT, 32'hFFFF_FFFF, 32'h0, "MBIST_RESULT");
    tap_idle();
    tap_mbist_status(mbist_status);
    check(mbist_status === 17'b10, $sformatf("MBIST_STATUS through the TAP: %05x", mbist_status));
    tap_ir(IR_BYPASS, captured_ir);
    tap_dr(12, 32'h0B6D, captured);
    check(captured[11:0] === 12'h6DA, $sformatf("BYPASS shifts %03x for 0b6d", captured[11:0]));
    tap_ir(4'b0110, captured_ir);
    tap_dr(12, 32'h0935, captured);
    check(captured[11:0] === 12'h26A, $sformatf("unused instruction shifts %03x for 935", captured[11:0]));

    // scans that pause, and captures with no shift
    tap_scan(1'b1, 4, 2, {28'b0, IR_IDCODE}, captured);
    check(captured[3:0] === IR_CAPTURE, $sformatf("paused Shift-IR captured %b", captured[3:0]));
    tap_scan(1'b0, 32, 13, 32'h0, captured);
    check(captured === IDCODE_VALUE, $sformatf("paused Shift-DR reads IDCODE %08x", captured));
    tap_capture_update(1'b0);
    tap_capture_update(1'b1);
    tap_dr(12, 32'h0B6D, captured);
    check(captured[11:0] === 12'h6DA, $sformatf("instruction 0101 from Capture-IR shifts %03x for 0b6d", captured[11:0]));

    // a frame after MBIST decodes normally
    status_extra = 8'h20;
    send_segment(2);
    finish_frames(0, 2, 4 * frames[1].segment_beats, 5'(1 << IRQ_MBIST_DONE));

    // a core reset clears DONE
    core_drive_point();
    rst_core_n = 1'b0;
    core_wait(6);
    core_drive_point();
    rst_core_n = 1'b1;
    wait (!core_in_reset);
    core_wait(4);
    reg_expect(REG_STATUS, 32'h0000_00F0, 32'h0, "MBIST state after a core reset");
    tap_mbist_status(mbist_status);
    check(mbist_status === 17'b0, $sformatf("MBIST_STATUS %05x after a core reset", mbist_status));

    // A start request raised during a core reset passes the controller's
    // synchronizer after the reset and disarms the receiver from the third
    // cycle after it. Frame 3 starts in the second cycle, so it is accepted,
    // and the test runs once the frame has been decoded.
    commit_config(frames[3].config_index, 3);
    core_drive_point();
    rst_core_n = 1'b0;
    wait (core_in_reset);
    tap_ir(IR_MBIST_CTRL, captured_ir);
    tap_dr(1, 32'h1, captured);
    check(captured[0] === 1'b0, "MBIST_CTRL captured busy in the core reset");
    core_wait(8);
    core_drive_point();
    rst_core_n = 1'b1;
    wait (!core_in_reset);
    core_wait(1);
    send_segment(3);
    core_wait(20);
    reg_read(REG_CHIPS_DROPPED, chips_after);
    check(chips_after == 0, $sformatf("frame 3 in the second cycle after the core reset was dropped (%0d chips)",
                                      chips_after));
    if (chips_after == 0) begin
      frame_bytes_end(3, count);
      wait_bytes(count);
    end
    wait_status(32'h1 << ST_MBIST_DONE, 32'h1 << ST_MBIST_DONE, 4000, "MBIST done after frame 3");
    check(byte_index == byte_count, $sformatf("%0d bytes received, %0d expected", byte_index, byte_count));
    reg_expect(REG_FRAMES_DONE, 32'hFFFF_FFFF, 32'h1, "FRAMES_DONE after frame 3");
    reg_expect(REG_MBIST_RESULT, 32'hFFFF_FFFF, 32'h0, "MBIST_RESULT after frame 3");
    mbist_tck_stopped();
  endtask

  // A start request whose tck stops in Run-Test/Idle, right after the edge
  // that leaves Update-DR, for longer than a run. The TAP may take up to 8
  // tck edges after tck resumes before its status shows the controller's
  // state, so 8 edges pass before the status is read.
  task automatic mbist_tck_stopped();
    logic [3:0]  captured_ir;
    logic [31:0] captured;
    logic [16:0] mbist_status;
    logic [31:0] status;
    logic        unused;
    logic        busy_before;
    logic        busy_after;
    int          tries;
    longint      watch_start;
    realtime     request_time;
    realtime     done_time;
    tap_ir(IR_MBIST_CTRL, captured_ir);
    tap_dr(1, 32'h1, captured);
    check(captured[0] === 1'b0, "MBIST_CTRL captured busy before the start with tck stopped");
    tck_stopped = 1'b1;
    core_wait(6400);
    tck_stopped = 1'b0;
    repeat (8)
      tap_clock(1'b0, 1'b0, unused);
    tap_mbist_status(mbist_status);
    check(mbist_status === 17'b10, $sformatf("MBIST_STATUS %05x after a run with tck stopped, expected DONE alone",
                                            mbist_status));

    // a second request starts a second run, and BUSY reads 1 before the
    // view can show the acknowledge
    tap_ir(IR_MBIST_CTRL, captured_ir);
    tap_start_recapture(busy_before, busy_after, request_time);
    check(busy_before === 1'b0, "MBIST_CTRL captured busy after the run with tck stopped");
    check(busy_after === 1'b1, "MBIST_CTRL captured no BUSY two tck edges after the second start");
    tap_mbist_status(mbist_status);
    check(mbist_status === 17'b01, $sformatf("MBIST_STATUS %05x in the second run, expected BUSY alone",
                                            mbist_status));

    // A start on the first tck edge after the second run can have set DONE
    // in STATUS. The controller has ended the run, but the view shows busy
    // until the third edge after its step at least, so BUSY reads 1 and the
    // start is dropped. The scan waits in Pause-DR with the 1 shifted in.
    tap_ir(IR_MBIST_CTRL, captured_ir);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b1, busy_after);
    tap_clock(1'b0, 1'b0, unused);
    check(busy_after === 1'b1, "MBIST_CTRL captured no BUSY in the second run");
    done_time = request_time + real'(RUN_CYCLES_MAX) * period_ns;
    do
      @(negedge tck);
    while ($realtime + TCK_PERIOD_NS / 2.0 <= done_time - 2.0 * TCK_PERIOD_NS);
    tms = 1'b1;
    @(posedge tck);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    reg_status(status);
    check(status[ST_MBIST_BUSY] === 1'b0 && status[ST_MBIST_DONE] === 1'b1,
          $sformatf("STATUS %08x after the second run, expected MBIST_DONE alone", status));
    watch_start = core_cycle;
    while (status[ST_MBIST_BUSY] === 1'b0 && status[ST_MBIST_DONE] === 1'b1 && core_cycle - watch_start < 6000)
      reg_status(status);
    check(status[ST_MBIST_BUSY] === 1'b0 && status[ST_MBIST_DONE] === 1'b1,
          $sformatf("a run followed the start dropped while BUSY (STATUS %08x, %0d cycles after the second run)",
                    status, core_cycle - watch_start));
    tries = 0;
    do begin
      tap_mbist_status(mbist_status);
      tries++;
    end while (mbist_status[0] === 1'b1 && tries < 30);
    check(mbist_status === 17'b10, $sformatf("MBIST_STATUS %05x after the second run, expected DONE alone",
                                            mbist_status));
    reg_expect(REG_MBIST_RESULT, 32'hFFFF_FFFF, 32'h0, "MBIST_RESULT after the second run");

    // A third start holds its request through a run with tck stopped. The
    // first edge after tck resumes takes the acknowledge into the
    // synchronizers, the TAP lowers the request on the fourth and the view
    // shows the acknowledge low from the seventh at the earliest. A start
    // that acts on the sixth edge therefore waits as pending, and a fourth
    // run must follow. The capture on the third edge reads BUSY from the
    // raised request alone.
    tap_ir(IR_MBIST_CTRL, captured_ir);
    tap_dr(1, 32'h1, captured);
    check(captured[0] === 1'b0, "MBIST_CTRL captured busy before the third start");
    tck_stopped = 1'b1;
    core_wait(6400);
    reg_expect(REG_STATUS, 32'h0000_0030, 32'h0000_0020, "STATUS after the third run with tck stopped");
    tms         = 1'b1;
    tck_stopped = 1'b0;
    @(posedge tck);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b1, busy_after);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    check(busy_after === 1'b1, "MBIST_CTRL captured no BUSY on the third tck edge after tck resumed");
    wait_status(32'h1 << ST_MBIST_BUSY, 32'h1 << ST_MBIST_BUSY, 100,
                "MBIST busy after a start that found the acknowledge high");
    tries = 0;
    do begin
      core_wait(400);
      tap_mbist_status(mbist_status);
      tries++;
    end while (mbist_status[0] === 1'b1 && tries < 30);
    check(mbist_status === 17'b10, $sformatf("MBIST_STATUS %05x after the fourth run, expected DONE alone",
                                            mbist_status));
    reg_expect(REG_MBIST_RESULT, 32'hFFFF_FFFF, 32'h0, "MBIST_RESULT after the fourth run");
  endtask

  // ---------------------------------------------------------------- overflow
  task automatic test_overflow();
    load_case("overflow");
    sink_mode = SINK_LOW;
    reg_write(REG_CTRL, 32'h1);
    run_frames(0, frame_count - 1);
    core_wait(200);
    reg_expect(REG_FRAMES_DROPPED, 32'hFFFF_FFFF, 32'h1, "FRAMES_DROPPED with byte_ready held low");
    check(byte_index == 0, "bytes moved with byte_ready low");
    sink_mode    = SINK_RANDOM;
    sink_percent = 70;
    finish_frames(0, frame_count - 1, 0, 5'b0);

    // 40 minimal frames behind a block of 4,096 symbols, none dropped
    sink_mode = SINK_READY;
    next_case("queue");
    run_frames_unbroken("queue");
    finish_frames(0, frame_count - 1, 0, 5'b0);

    // the same with 22% of the cycles idle
    next_case("queue");
    source_gap_percent = 22;
    run_frames(0, frame_count - 1);
    finish_frames(0, frame_count - 1, 0, 5'b0);

    // frames of 61, 40 and 1 symbols, each dropped with its marker byte
    next_case("short");
    source_gap_percent = 0;
    run_frames(0, frame_count - 1);
    finish_frames(0, frame_count - 1, 0, 5'b0);
  endtask

  // ---------------------------------------------------------------- commit
  task automatic test_commit();
    logic [1:0]  response;
    int          middle;
    load_case("commit");
    axi_random = 1'b1;
    commit_config(0, 0);
    reg_write(REG_CTRL, 32'h1);
    fork
      begin
        send_segment(0);
        send_segment(1);
        send_segment(2);
        send_segment(3);
        send_beats(frames[4].segment_first, 1);
        frame_ready[4] = 1'b0;
        wait (frame_ready[4]);
        send_beats(frames[4].segment_first + 1, frames[4].segment_beats - 1);
      end
      begin
        // frame 0 takes table A, then table B waits in the shadow
        wait_commit_taken();
        write_config(1);
        reg_expect(REG_FINGER0, 32'hFFFF_FFFF, config_memory[CONFIG_WORDS + 6], "shadow FINGER0[0] before the commit");

        // COMMIT in the middle of frame 1: frame 2 takes it
        middle = frames[1].first_beat + frames[1].payload_beats / 2;
        wait_beat(middle);
        command(CMD_COMMIT);
        check(source_last_beat < frames[1].first_beat + frames[1].payload_beats - 100,
              "commit: COMMIT was not written inside the payload of frame 1");
        reg_expect(REG_STATUS, 32'h3, 32'h1, "COMMIT_PENDING after COMMIT");
        reg_write_response(REG_FINGER0, 32'h0012_3456, response);
        check(response === RESP_SLVERR, $sformatf("shadow write while pending: response %b", response));
        reg_write_response(REG_FORMAT, 32'h0, response);
        check(response === RESP_SLVERR, $sformatf("FORMAT write while pending: response %b", response));
        reg_expect(REG_FINGER0, 32'hFFFF_FFFF, config_memory[CONFIG_WORDS + 6], "shadow FINGER0[0] after a refused write");
        reg_expect(REG_FORMAT, 32'hFFFF_FFFF, config_memory[CONFIG_WORDS], "shadow FORMAT after a refused write");
        commit_outstanding = 1'b1;
        commit_taker       = 2;
        wait_commit_taken();

        // CANCEL withdraws a commit that no frame has taken; COMMIT with
        // CANCEL in one write acts as COMMIT
        write_config(2);
        command(CMD_COMMIT | CMD_CANCEL);
        reg_expect(REG_STATUS, 32'h3, 32'h1, "COMMIT_PENDING after COMMIT and CANCEL in one write");
        command(CMD_COMMIT);
        reg_expect(REG_STATUS, 32'h3, 32'h1, "COMMIT_PENDING after a second COMMIT");
        reg_write_strobe(REG_COMMAND, CMD_CANCEL, 4'b0000);
        reg_expect(REG_STATUS, 32'h3, 32'h1, "CANCEL without strobes has no effect");
        command(CMD_CANCEL);
        reg_expect(REG_STATUS, 32'h3, 32'h0, "COMMIT_PENDING after CANCEL");
        check(source_last_beat < frames[2].first_beat + frames[2].payload_beats - 16,
              "commit: CANCEL was not written inside the payload of frame 2");

        // a CANCEL after the frame that takes the commit has no effect
        wait_beat(frames[3].first_beat + 16);
        command(CMD_COMMIT);
        wait (source_last_beat == frames[4].segment_first && frame_ready[4] == 1'b0);
        core_wait(4);
        reg_expect(REG_STATUS, 32'h3, 32'h2, "COMMIT_TAKEN alone after the frame start");
        reg_write_response(REG_COMMAND, CMD_CANCEL, response);
        check(response === RESP_OKAY, $sformatf("CANCEL after the frame start: response %b", response));
        reg_expect(REG_STATUS, 32'h3, 32'h2, "CANCEL after the frame start has no effect");
        reg_write_response(REG_SEED, 32'h0, response);
        check(response === RESP_SLVERR, $sformatf("shadow write before the copy: response %b", response));
        frame_ready[4] = 1'b1;
        commit_outstanding = 1'b1;
        commit_taker       = 4;
        wait_commit_taken();
      end
    join
    finish_frames(0, frame_count - 1, 0, 5'b0);
  endtask

  // ---------------------------------------------------------------- buffer
  task automatic test_buffer();
    load_case("buffer");
    reg_write(REG_CTRL, 32'h1);
    run_frames(0, frame_count - 1);
    finish_frames(0, frame_count - 1, 0, 5'b0);

    // frames 0, 1 and 2 beats behind blocks of 4,095 and 4,096 symbols
    next_case("follow");
    run_frames_unbroken("follow");
    finish_frames(0, frame_count - 1, 0, 5'b0);
  endtask

  // ---------------------------------------------------------------- repeats
  task automatic test_repeats();
    int count;
    load_case("repeats");
    reg_write(REG_CTRL, 32'h1);
    run_frames(0, 0);
    frame_bytes_end(0, count);
    wait_bytes(count);

    // isolated frame: 16 tail beats, then rx_valid stays low until its last byte
    core_wait(100);
    run_frames(1, 1);
    frame_bytes_end(1, count);
    wait_bytes(count);

    // rising noise walks the floor through its bins
    core_wait(100);
    run_frames(2, frame_count - 1);
    finish_frames(0, frame_count - 1, 0, 5'b0);
  endtask

  // ---------------------------------------------------------------- reset_read
  task automatic test_reset_read();
    logic [31:0] status;
    logic [1:0]  response;
    bit          lost;
    longint      reset_cycle;
    longint      release_cycle;
    int          steps;
    int          cut_bytes;
    load_case("reset_read");
    check(frames[0].cut && frames[1].lost && !frames[2].cut && !frames[2].lost,
          "reset_read: frame 0 is not the cut one or frame 1 not the lost one");
    steps = int'(config_memory[frames[0].config_index * CONFIG_WORDS + 1][11:0]) + 1;
    measure_handover_beat = frames[0].first_beat + frames[0].payload_beats - 1;
    commit_config(frames[0].config_index, 0);
    reg_write(REG_CTRL, 32'h1);

    // frame 1 follows frame 0 back to back and is still in its payload at the reset
    fork
      begin
        send_segment(0);
        send_segment(1);
      end
    join_none
    wait_commit_taken();

    // set-up of frame 2 in the shadow
    write_config(frames[2].config_index);

    // The core reset comes once frame 0 has given bytes, before the decoder
    // has taken half the pairs of its block, so the reader is in mid-block.
    wait_bytes(frames[0].byte_offset + 16);
    reg_expect(REG_STATUS, 32'h0000_000C, 32'h0000_000C, "RX_BUSY and DEC_BUSY before the core reset");
    core_drive_point();
    rst_core_n  = 1'b0;
    reset_cycle = core_cycle;
    wait (core_in_reset);
    cut_bytes = byte_index - frames[0].byte_offset;
    check(cut_bytes < frames[0].bytes, $sformatf("reset_read: all %0d bytes of frame 0 left before the reset", cut_bytes));
    check(reset_cycle < measure_handover_cycle + 16 + steps,
          $sformatf("reset_read: the reset at cycle %0d is past half of block 0 (%0d steps from cycle %0d)",
                    reset_cycle, steps, measure_handover_cycle + 16));
    check(source_last_beat < frames[1].first_beat + frames[1].payload_beats - 16,
          "reset_read: frame 1 is not in its payload at the reset");
    note($sformatf("core reset at cycle %0d, %0d of %0d bytes of frame 0 out", reset_cycle, cut_bytes,
                   frames[0].bytes));

    // the rest of frame 0 and all of frame 1 never leave
    byte_index = frames[2].byte_offset;
    core_wait(4);
    reg_expect(REG_STATUS, 32'h0000_00FF, 32'h0000_0080, "STATUS during the core reset");
    command(CMD_COMMIT);
    reg_expect(REG_STATUS, 32'h0000_00FF, 32'h0000_0081, "COMMIT_PENDING during the core reset");
    core_wait(6);
    core_drive_point();
    rst_core_n = 1'b1;
    wait (!core_in_reset);
    release_cycle = core_cycle;

    // Frame 2 starts in the first cycle after the reset, and STATUS is read
    // from the first clk_axi edge. Its processing begins 16 beats later, so
    // no decoder may be busy before then.
    source_remaining   = 0;
    committed_config   = frames[2].config_index;
    commit_outstanding = 1'b1;
    commit_taker       = 2;
    fork
      send_segment(2);
    join_none
    axi_read_start(REG_STATUS, clk_axi === 1'b1, status, response, lost);
    check(!lost && response === RESP_OKAY, $sformatf("STATUS read after the core reset: response %b", response));
    check(core_cycle - release_cycle < 16, $sformatf("STATUS read after the core reset took %0d cycles",
                                                     core_cycle - release_cycle));
    check(status[3] === 1'b0, $sformatf("DEC_BUSY set after the core reset, before frame 2 (STATUS %08x)", status));
    reg_expect(REG_FRAMES_DONE, 32'hFFFF_FFFF, 32'h0, "FRAMES_DONE after the core reset");
    wait_commit_taken();
    finish_frames(2, 2, 0, 5'b0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    int seed;
    errors   = 0;
    checks   = 0;
    core_cycle = 0;
    axi_cycle  = 0;
    source_remaining   = 0;
    source_beat        = 0;
    source_last_beat   = -1;
    source_gap_percent = 0;
    source_garbage     = 1'b0;
    measure_first_beat    = -1;
    measure_handover_beat = -1;
    measure_last_beat     = -1;
    sink_mode    = SINK_READY;
    sink_percent = 100;
    byte_index   = 0;
    error_bytes  = 0;
    byte_held    = 1'b0;
    axi_random     = 1'b0;
    axi_write_busy = 1'b0;
    axi_read_busy  = 1'b0;
    axi_hold_w     = 1'b0;
    commit_outstanding = 1'b0;
    status_extra   = 8'h00;
    monitors_on    = 1'b0;
    ready_drops    = 0;
    traffic_stop   = 1'b0;
    core_in_reset  = 1'b0;
    axi_in_reset   = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    axi_low_edges  = 0;
    axi_high_edges = 0;
    aw_beats = 0;
    w_beats  = 0;
    b_beats  = 0;
    ar_beats = 0;
    r_beats  = 0;
    b_held   = 1'b0;
    r_held   = 1'b0;
    tap_state = TAP_RESET;
    for (int i = 0; i < MAX_FRAMES; i++)
      frame_ready[i] = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.25;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ 32'(seed);

    case (test_name)
      "format4096": watchdog_cycles = 110000;
      "buffer":     watchdog_cycles = 160000;
      "overflow":   watchdog_cycles = 160000;
      "rs":         watchdog_cycles = 120000;
      "workload":   watchdog_cycles = 100000;
      "mbist":      watchdog_cycles = 100000;
      default:      watchdog_cycles = 80000;
    endcase
    fork
      begin
        #(real'(watchdog_cycles) * period_ns);
        fail($sformatf("watchdog: run %s did not finish in %0d cycles (%0d of %0d bytes)", test_name,
                       watchdog_cycles, byte_index, byte_count));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    start_run();
    case (test_name)
      "workload":   test_workload();
      "formats":    test_formats();
      "format4096": test_format4096();
      "rs":         test_rs();
      "stalls":     test_stalls();
      "resets":     test_resets();
      "mbist":      test_mbist();
      "overflow":   test_overflow();
      "commit":     test_commit();
      "buffer":     test_buffer();
      "repeats":    test_repeats();
      "reset_read": test_reset_read();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", core_cycle);
    $display("run %s: %0d bytes of %0d, %0d checks, %0d errors, %0d core cycles, %0.1f ns",
             test_name, byte_index, byte_count, checks, errors, core_cycle, $realtime);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
