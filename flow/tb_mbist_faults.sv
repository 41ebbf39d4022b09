// ============================================================================
// tb_mbist_faults.sv : MBIST runs against faults planted in the SRAM models
// ============================================================================
`timescale 1ns/1ps

// ============================================================================
// Faults
// ============================================================================
// Each fault acts on the kit model of one macro, one nanosecond after the
// model's clock edge, through the model's array and read registers.
//
// stuck-at       the cell holds its value whatever is written
// transition     the cell cannot make that transition on a write
// address alias  a second address reaches the word, and the word at that
//                address can no longer be reached
// coupling       idempotent coupling <up;1>: a write that takes bit b of the
//                word from 0 to 1 also sets bit b of the next word to 1
//
// A port-B fault leaves port A's view of the array true. Port B keeps its
// own image of the faulty bit, which follows the writes of both ports with
// the fault applied, and the image goes into dr_b_r after each port-B read
// of the faulty address. A port-B alias also redirects port-B writes.
package tb_mbist_fault_pkg;

  localparam int MACROS = 15;

  typedef enum int {
    NO_FAULT,
    STUCK_AT_0,
    STUCK_AT_1,
    TRANSITION_UP,
    TRANSITION_DOWN,
    ADDRESS_ALIAS,
    COUPLING_UP
  } fault_kind_t;

  typedef struct {
    string       name;
    fault_kind_t kind;
    int          macro;
    bit          port_b;
    int          word;
    int          bit_index;
    int          alias_address;
    logic [14:0] expected;
  } fault_t;

  // one access as the model samples it at its clock edge
  typedef struct {
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [63:0] din;
    logic [63:0] bm;
  } access_t;

  fault_t active;
  int     active_serial;
  int     effects;
  int     injectors [MACROS];

  // ------------------------------------------------------------------ macros
  // The scope names hold in the RTL and in the flattened netlist alike.
  function automatic string macro_scope(int macro);
    if (macro < 8)
      return $sformatf("u_comb.g_bank[%0d].", macro);
    if (macro < 11)
      return $sformatf("u_vit.g_bank[%0d].", macro - 8);
    if (macro < 13)
      return $sformatf("u_noise%0d.", macro - 11);
    return $sformatf("u_rs.g_buffer[%0d].", macro - 13);
  endfunction

  function automatic string macro_label(int macro);
    if (macro < 8)
      return $sformatf("LLR bank %0d", macro);
    if (macro < 11)
      return $sformatf("survivor bank %0d", macro - 8);
    if (macro < 13)
      return $sformatf("noise window %0d", macro - 11);
    return $sformatf("codeword buffer %0d", macro - 13);
  endfunction

  function automatic int macro_words(int macro);
    return (macro >= 8 && macro < 11) ? 64 : 256;
  endfunction

  function automatic int macro_bits(int macro);
    if (macro < 8)
      return 32;
    return (macro < 11) ? 64 : 16;
  endfunction

  function automatic int macro_of(string path);
    string scope;
    for (int macro = 0; macro < MACROS; macro++) begin
      scope = macro_scope(macro);
      for (int i = 0; i + scope.len() <= path.len(); i++) begin
        if (path.substr(i, i + scope.len() - 1) == scope)
          return macro;
      end
    end
    return -1;
  endfunction

  function automatic void register_injector(int macro);
    if (macro >= 0)
      injectors[macro]++;
  endfunction

  function automatic void arm(fault_t fault);
    active = fault;
    active_serial++;
    effects = 0;
  endfunction

  // edges at which the fault changed what the model holds or reads
  function automatic void count_effect(logic [63:0] word_model, logic [63:0] word_after,
                                       logic [63:0] partner_model, logic [63:0] partner_after,
                                       logic [63:0] read_model, logic [63:0] read_data);
    if (word_after !== word_model || partner_after !== partner_model || read_data !== read_model)
      effects++;
  endfunction

  // ------------------------------------------------------------------ fault rules
  function automatic int partner_of(fault_t fault);
    case (fault.kind)
      ADDRESS_ALIAS: return fault.alias_address;
      COUPLING_UP:   return fault.word + 1;
      default:       return fault.word;
    endcase
  endfunction

  // word that holds the port-B image bit
  function automatic int image_word(fault_t fault);
    return (fault.kind == COUPLING_UP) ? fault.word + 1 : fault.word;
  endfunction

  function automatic bit writes(access_t access, int address);
    return access.men === 1'b1 && access.wen === 1'b1 && access.addr === 8'(address);
  endfunction

  function automatic bit reads(access_t access, int address);
    return access.men === 1'b1 && access.wen === 1'b0 && access.ren === 1'b1 && access.addr === 8'(address);
  endfunction

  // fault in the array, on the contents before and after one edge
  function automatic void array_fault(input fault_t fault, input access_t access,
                                      input logic [63:0] word_before, input logic [63:0] partner_before,
                                      inout logic [63:0] word_after, inout logic [63:0] partner_after,
                                      inout logic [63:0] read_data);
    int b;
    b = fault.bit_index;
    case (fault.kind)
      STUCK_AT_0: word_after[b] = 1'b0;
      STUCK_AT_1: word_after[b] = 1'b1;
      TRANSITION_UP: begin
        if (word_before[b] === 1'b0 && word_after[b] === 1'b1)
          word_after[b] = 1'b0;
      end
      TRANSITION_DOWN: begin
        if (word_before[b] === 1'b1 && word_after[b] === 1'b0)
          word_after[b] = 1'b1;
      end
      ADDRESS_ALIAS: begin
        if (writes(access, fault.alias_address)) begin
          word_after    = (word_before & ~access.bm) | (access.din & access.bm);
          partner_after = partner_before;
        end
        if (reads(access, fault.alias_address))
          read_data = word_before;
      end
      COUPLING_UP: begin
        if (word_before[b] === 1'b0 && word_after[b] === 1'b1)
          partner_after[b] = 1'b1;
      end
      default: ;
    endcase
  endfunction

  // port-B image bit after a write through either port
  function automatic logic image_update(fault_t fault, access_t access, logic image,
                                        logic [63:0] word_before, logic [63:0] word_after,
                                        logic [63:0] partner_after);
    int b;
    b = fault.bit_index;
    case (fault.kind)
      TRANSITION_UP: begin
        if (writes(access, fault.word))
          return (image === 1'b0 && word_after[b] === 1'b1) ? 1'b0 : word_after[b];
      end
      TRANSITION_DOWN: begin
        if (writes(access, fault.word))
          return (image === 1'b1 && word_after[b] === 1'b0) ? 1'b1 : word_after[b];
      end
      COUPLING_UP: begin
        if (writes(access, fault.word + 1))
          return partner_after[b];
        if (word_before[b] === 1'b0 && word_after[b] === 1'b1)
          return 1'b1;
      end
      default: ;
    endcase
    return image;
  endfunction

  // port B's decoder and read path, after one port-B edge
  function automatic void port_b_fault(input fault_t fault, input access_t access, input logic image,
                                       input logic [63:0] word_before, input logic [63:0] partner_before,
                                       inout logic [63:0] word_after, inout logic [63:0] partner_after,
                                       inout logic [63:0] read_data);
    int b;
    b = fault.bit_index;
    case (fault.kind)
      STUCK_AT_0: begin
        if (reads(access, fault.word))
          read_data[b] = 1'b0;
      end
      STUCK_AT_1: begin
        if (reads(access, fault.word))
          read_data[b] = 1'b1;
      end
      TRANSITION_UP,
      TRANSITION_DOWN: begin
        if (reads(access, fault.word))
          read_data[b] = image;
      end
      ADDRESS_ALIAS: begin
        if (writes(access, fault.alias_address)) begin
          word_after    = (word_before & ~access.bm) | (access.din & access.bm);
          partner_after = partner_before;
        end
        if (reads(access, fault.alias_address))
          read_data = word_before;
      end
      COUPLING_UP: begin
        if (reads(access, fault.word + 1))
          read_data[b] = image;
      end
      default: ;
    endcase
  endfunction

  // ------------------------------------------------------------------ runs
  function automatic string kind_label(fault_kind_t kind);
    case (kind)
      STUCK_AT_0:      return "stuck-at-0";
      STUCK_AT_1:      return "stuck-at-1";
      TRANSITION_UP:   return "rising transition";
      TRANSITION_DOWN: return "falling transition";
      ADDRESS_ALIAS:   return "address alias";
      COUPLING_UP:     return "coupling <up;1>";
      default:         return "no fault";
    endcase
  endfunction

  function automatic string describe(fault_t fault);
    string where;
    if (fault.kind == NO_FAULT)
      return "no fault";
    case (fault.kind)
      ADDRESS_ALIAS: where = $sformatf("address %0d reaches word %0d", fault.alias_address, fault.word);
      COUPLING_UP:   where = $sformatf("word %0d bit %0d to word %0d", fault.word, fault.bit_index, fault.word + 1);
      default:       where = $sformatf("word %0d bit %0d", fault.word, fault.bit_index);
    endcase
    return $sformatf("%s %s, %s%s", macro_label(fault.macro), kind_label(fault.kind), where,
                     fault.port_b ? ", port B only" : "");
  endfunction

  function automatic fault_t fault(string name, fault_kind_t kind, int macro, bit port_b, int word,
                                   int bit_index, int alias_address = 0);
    fault_t result;
    result.name      = name;
    result.kind      = kind;
    result.macro     = macro;
    result.port_b    = port_b;
    result.word      = word;
    result.bit_index = bit_index;
    result.alias_address = alias_address;
    result.expected  = (kind == NO_FAULT) ? 15'd0 : 15'(1 << macro);
    return result;
  endfunction

endpackage

// ============================================================================
// Injector in a single-port macro
// ============================================================================
module tb_mbist_fault_1p;
  import tb_mbist_fault_pkg::*;

  int          macro;
  access_t     access;
  int          partner;
  logic [63:0] word_before;
  logic [63:0] partner_before;
  logic [63:0] word_after;
  logic [63:0] partner_after;
  logic [63:0] read_data;
  logic [63:0] word_model;
  logic [63:0] partner_model;
  logic [63:0] read_model;

  initial begin
    macro = macro_of($sformatf("%m"));
    register_injector(macro);
  end

  always @(posedge i_SRAM_1P_behavioral_bm_bist.CLK_MUX) begin
    if (active.kind != NO_FAULT && active.macro == macro) begin
      access.men     = i_SRAM_1P_behavioral_bm_bist.MEN_MUX;
      access.wen     = i_SRAM_1P_behavioral_bm_bist.WEN_MUX;
      access.ren     = i_SRAM_1P_behavioral_bm_bist.REN_MUX;
      access.addr    = 8'(i_SRAM_1P_behavioral_bm_bist.ADDR_MUX);
      access.din     = 64'(i_SRAM_1P_behavioral_bm_bist.DIN_MUX);
      access.bm      = 64'(i_SRAM_1P_behavioral_bm_bist.BM_MUX);
      partner        = partner_of(active);
      word_before    = 64'(i_SRAM_1P_behavioral_bm_bist.memory[active.word]);
      partner_before = 64'(i_SRAM_1P_behavioral_bm_bist.memory[partner]);
      #1;
      word_after    = 64'(i_SRAM_1P_behavioral_bm_bist.memory[active.word]);
      partner_after = 64'(i_SRAM_1P_behavioral_bm_bist.memory[partner]);
      read_data     = 64'(i_SRAM_1P_behavioral_bm_bist.dr_r);
      word_model    = word_after;
      partner_model = partner_after;
      read_model    = read_data;
      array_fault(active, access, word_before, partner_before, word_after, partner_after, read_data);
      count_effect(word_model, word_after, partner_model, partner_after, read_model, read_data);
      i_SRAM_1P_behavioral_bm_bist.memory[partner]     = partner_after;
      i_SRAM_1P_behavioral_bm_bist.memory[active.word] = word_after;
      i_SRAM_1P_behavioral_bm_bist.dr_r                = read_data;
    end
  end

endmodule

// ============================================================================
// Injector in a two-port macro
// ============================================================================
module tb_mbist_fault_2p;
  import tb_mbist_fault_pkg::*;

  int          macro;
  int          serial;
  logic        image;
  access_t     access_a;
  access_t     access_b;
  int          partner;
  logic [63:0] word_before;
  logic [63:0] partner_before;
  logic [63:0] word_after;
  logic [63:0] partner_after;
  logic [63:0] read_data;
  int          partner_b;
  logic [63:0] word_before_b;
  logic [63:0] partner_before_b;
  logic [63:0] word_after_b;
  logic [63:0] partner_after_b;
  logic [63:0] read_data_b;
  logic [63:0] word_model_b;
  logic [63:0] partner_model_b;
  logic [63:0] read_model_b;
  logic [63:0] word_model;
  logic [63:0] partner_model;
  logic [63:0] read_model;

  initial begin
    macro = macro_of($sformatf("%m"));
    register_injector(macro);
  end

  // port A and the array
  always @(posedge i_SRAM_2P_behavioral_bm_bist.A_CLK_MUX) begin
    if (active.kind != NO_FAULT && active.macro == macro) begin
      if (serial != active_serial) begin
        serial = active_serial;
        image  = i_SRAM_2P_behavioral_bm_bist.mem_arr[image_word(active)][active.bit_index];
      end
      access_a.men   = i_SRAM_2P_behavioral_bm_bist.A_MEN_MUX;
      access_a.wen   = i_SRAM_2P_behavioral_bm_bist.A_WEN_MUX;
      access_a.ren   = i_SRAM_2P_behavioral_bm_bist.A_REN_MUX;
      access_a.addr  = i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX;
      access_a.din   = 64'(i_SRAM_2P_behavioral_bm_bist.A_DIN_MUX);
      access_a.bm    = 64'(i_SRAM_2P_behavioral_bm_bist.A_BM_MUX);
      partner        = partner_of(active);
      word_before    = 64'(i_SRAM_2P_behavioral_bm_bist.mem_arr[active.word]);
      partner_before = 64'(i_SRAM_2P_behavioral_bm_bist.mem_arr[partner]);
      #1;
      word_after    = 64'(i_SRAM_2P_behavioral_bm_bist.mem_arr[active.word]);
      partner_after = 64'(i_SRAM_2P_behavioral_bm_bist.mem_arr[partner]);
      if (active.port_b) begin
        image = image_update(active, access_a, image, word_before, word_after, partner_after);
      end else begin
        read_data     = 64'(i_SRAM_2P_behavioral_bm_bist.dr_a_r);
        word_model    = word_after;
        partner_model = partner_after;
        read_model    = read_data;
        array_fault(active, access_a, word_before, partner_before, word_after, partner_after, read_data);
        count_effect(word_model, word_after, partner_model, partner_after, read_model, read_data);
        i_SRAM_2P_behavioral_bm_bist.mem_arr[partner]     = partner_after;
        i_SRAM_2P_behavioral_bm_bist.mem_arr[active.word] = word_after;
        i_SRAM_2P_behavioral_bm_bist.dr_a_r               = read_data;
      end
    end
  end

  // port B's own decoder and read path
  always @(posedge i_SRAM_2P_behavioral_bm_bist.B_CLK_MUX) begin
    if (active.kind != NO_FAULT && active.macro == macro && active.port_b) begin
      access_b.men     = i_SRAM_2P_behavioral_bm_bist.B_MEN_MUX;
      access_b.wen     = i_SRAM_2P_behavioral_bm_bist.B_WEN_MUX;
      access_b.ren     = i_SRAM_2P_behavioral_bm_bist.B_REN_MUX;
      access_b.addr    = i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX;
      access_b.din     = 64'(i_SRAM_2P_behavioral_bm_bist.B_DIN_MUX);
      access_b.bm      = 64'(i_SRAM_2P_behavioral_bm_bist.B_BM_MUX);
      partner_b        = partner_of(active);
      word_before_b    = 64'(i_SRAM_2P_behavioral_bm_bist.mem_arr[active.word]);
      partner_before_b = 64'(i_SRAM_2P_behavioral_bm_bist.mem_arr[partner_b]);
      #1;
      word_after_b    = 64'(i_SRAM_2P_behavioral_bm_bist.mem_arr[active.word]);
      partner_after_b = 64'(i_SRAM_2P_behavioral_bm_bist.mem_arr[partner_b]);
      read_data_b     = 64'(i_SRAM_2P_behavioral_bm_bist.dr_b_r);
      word_model_b    = word_after_b;
      partner_model_b = partner_after_b;
      read_model_b    = read_data_b;
      port_b_fault(active, access_b, image, word_before_b, partner_before_b, word_after_b, partner_after_b,
                   read_data_b);
      image = image_update(active, access_b, image, word_before_b, word_after_b, partner_after_b);
      count_effect(word_model_b, word_after_b, partner_model_b, partner_after_b, read_model_b, read_data_b);
      i_SRAM_2P_behavioral_bm_bist.mem_arr[partner_b]   = partner_after_b;
      i_SRAM_2P_behavioral_bm_bist.mem_arr[active.word] = word_after_b;
      i_SRAM_2P_behavioral_bm_bist.dr_b_r               = read_data_b;
    end
  end

endmodule

// ============================================================================
// Bench
// ============================================================================
module tb_mbist_faults;
  import tb_smc_pkg::*;
  import tb_mbist_fault_pkg::*;

  localparam int  SCAN_CHAINS  = 21;
  localparam real CORE_PERIOD  = 6.25;
  localparam real AXI_PERIOD   = 12.5;
  localparam real TCK_PERIOD   = 50.0;
  localparam real TCK_PHASE    = 13.37;
  localparam int  STATUS_POLLS = 80;
  localparam int  AXI_TIMEOUT  = 200;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================
  logic                   clk_core;
  logic                   clk_axi;
  logic                   rst_core_n;
  logic                   rst_axi_n;
  logic                   rx_valid;
  logic                   rx_start;
  logic [31:0]            rx0_i;
  logic [31:0]            rx0_q;
  logic [31:0]            rx1_i;
  logic [31:0]            rx1_q;
  logic                   ks_valid;
  logic [3:0]             ks_bits;
  logic                   byte_valid;
  logic [7:0]             byte_data;
  logic                   byte_last;
  logic                   byte_error;
  logic                   byte_ready;
  logic                   axi_awvalid;
  logic                   axi_awready;
  logic [11:0]            axi_awaddr;
  logic                   axi_wvalid;
  logic                   axi_wready;
  logic [31:0]            axi_wdata;
  logic [3:0]             axi_wstrb;
  logic                   axi_bvalid;
  logic                   axi_bready;
  logic [1:0]             axi_bresp;
  logic                   axi_arvalid;
  logic                   axi_arready;
  logic [11:0]            axi_araddr;
  logic                   axi_rvalid;
  logic                   axi_rready;
  logic [31:0]            axi_rdata;
  logic [1:0]             axi_rresp;
  logic                   irq;
  logic                   tck;
  logic                   tms;
  logic                   tdi;
  logic                   tdo;
  logic                   trst_n;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  tenonel_smc dut (.*);

  bind RM_IHPSG13_2P_256x32_c2_bm_bist tb_mbist_fault_2p u_fault ();
  bind RM_IHPSG13_1P_64x64_c2_bm_bist  tb_mbist_fault_1p u_fault ();
  bind RM_IHPSG13_1P_256x16_c2_bm_bist tb_mbist_fault_1p u_fault ();

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_axi = 1'b0;
    forever #(CORE_PERIOD) clk_axi = ~clk_axi;
  end

  initial begin
    tck = 1'b0;
    #(TCK_PHASE);
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // ==========================================================================
  // Runs
  // ==========================================================================
  fault_t runs [$];

  function automatic void add(fault_t run);
    runs.push_back(run);
  endfunction

  // Two-port banks are read through both ports, so each class is planted
  // once in the array and once behind port B alone.
  function automatic void class_runs();
    add(fault("llr0-a-stuck0",   STUCK_AT_0,       0, 0, 200, 17));
    add(fault("llr1-a-stuck1",   STUCK_AT_1,       1, 0, 255, 31));
    add(fault("llr2-a-rise",     TRANSITION_UP,    2, 0, 128,  5));
    add(fault("llr3-a-fall",     TRANSITION_DOWN,  3, 0,  37, 22));
    add(fault("llr4-a-alias",    ADDRESS_ALIAS,    4, 0,  90,  0, 201));
    add(fault("llr5-a-coupling", COUPLING_UP,      5, 0, 254,  9));

    add(fault("llr6-b-stuck0",   STUCK_AT_0,       6, 1, 100, 12));
    add(fault("llr7-b-stuck1",   STUCK_AT_1,       7, 1, 255, 30));
    add(fault("llr0-b-rise",     TRANSITION_UP,    0, 1,  17,  8));
    add(fault("llr1-b-fall",     TRANSITION_DOWN,  1, 1, 250,  1));
    add(fault("llr2-b-alias",    ADDRESS_ALIAS,    2, 1, 140,  0,   3));
    add(fault("llr3-b-coupling", COUPLING_UP,      3, 1, 127, 16));

    add(fault("surv0-stuck0",    STUCK_AT_0,       8, 0,  63, 63));
    add(fault("surv1-stuck1",    STUCK_AT_1,       9, 0,  31, 40));
    add(fault("surv2-rise",      TRANSITION_UP,   10, 0,   1,  7));
    add(fault("surv0-fall",      TRANSITION_DOWN,  8, 0,  62, 33));
    add(fault("surv1-alias",     ADDRESS_ALIAS,    9, 0,  50,  0,  12));
    add(fault("surv2-coupling",  COUPLING_UP,     10, 0,  32, 20));

    add(fault("noise0-stuck0",   STUCK_AT_0,      11, 0, 255, 15));
    add(fault("noise1-stuck1",   STUCK_AT_1,      12, 0, 129,  4));
    add(fault("cw0-rise",        TRANSITION_UP,   13, 0,  66, 11));
    add(fault("cw1-fall",        TRANSITION_DOWN, 14, 0, 254,  0));
    add(fault("noise0-alias",    ADDRESS_ALIAS,   11, 0,  15,  0, 240));
    add(fault("cw1-coupling",    COUPLING_UP,     14, 0,  99, 14));
  endfunction

  // one stuck-at cell in every macro, so that each result bit is seen
  function automatic void collar_runs();
    int word;
    int bit_index;
    for (int macro = 0; macro < MACROS; macro++) begin
      word      = (37 * macro + 11) % macro_words(macro);
      bit_index = (7 * macro + 3) % macro_bits(macro);
      add(fault($sformatf("collar%0d", macro), (macro % 2 == 0) ? STUCK_AT_1 : STUCK_AT_0, macro, 0, word,
                bit_index));
    end
  endfunction

  // The checker's own test: a fault in one macro while another macro's bit
  // is expected, and an expected fault with none planted.
  function automatic void selftest_runs();
    fault_t run;
    run          = fault("selftest-other-macro", STUCK_AT_1, 5, 0, 77, 3);
    run.expected = 15'(1 << 12);
    add(run);
    run          = fault("selftest-no-fault", NO_FAULT, 0, 0, 0, 0);
    run.expected = 15'(1 << 9);
    add(run);
  endfunction

  // ==========================================================================
  // TAP
  // ==========================================================================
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

  // Run-Test/Idle, Shift-IR or Shift-DR, Update and back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] value,
                          output logic [31:0] captured);
    logic unused;
    captured = '0;
    tap_clock(1'b1, 1'b0, unused);
    if (instruction)
      tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tap_clock(i == length - 1, value[i], captured[i]);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // ==========================================================================
  // AXI read
  // ==========================================================================
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit ok);
    int cycles;
    ok   = 1'b0;
    data = 'x;
    @(posedge clk_axi);
    #1;
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    axi_rready  = 1'b1;
    cycles      = 0;
    #(AXI_PERIOD / 2);
    while (axi_arready !== 1'b1 && cycles < AXI_TIMEOUT) begin
      @(posedge clk_axi);
      #(AXI_PERIOD / 2);
      cycles++;
    end
    @(posedge clk_axi);
    #1;
    axi_arvalid = 1'b0;
    #(AXI_PERIOD / 2);
    while (axi_rvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      @(posedge clk_axi);
      #(AXI_PERIOD / 2);
      cycles++;
    end
    if (axi_rvalid === 1'b1 && axi_rresp === 2'b00) begin
      data = axi_rdata;
      ok   = 1'b1;
    end
    @(posedge clk_axi);
    #1;
    axi_rready = 1'b0;
  endtask

  // ==========================================================================
  // One run
  // ==========================================================================
  int unsigned passed;
  int unsigned failed;

  task automatic reset_block();
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
    trst_n     = 1'b0;
    tms        = 1'b1;
    tdi        = 1'b0;
    repeat (8) @(negedge clk_axi);
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (16) @(negedge clk_axi);
    tap_idle();
  endtask

  task automatic mbist_run(input fault_t run);
    logic [3:0]  captured_ir;
    logic [31:0] captured;
    logic [16:0] status;
    logic [31:0] result;
    bit          result_ok;
    bit          started;
    int          polls;
    bit          pass;
    string       line;

    reset_block();
    arm(run);

    // start as a tester does: MBIST_CTRL, Update-DR with 1
    tap_scan(1'b1, 4, {28'b0, IR_MBIST_CTRL}, captured);
    captured_ir = captured[3:0];
    tap_scan(1'b0, 1, 32'h1, captured);
    started = captured_ir === IR_CAPTURE && captured[0] === 1'b0;

    // poll MBIST_STATUS until DONE
    tap_scan(1'b1, 4, {28'b0, IR_MBIST_STATUS}, captured);
    polls  = 0;
    status = 'x;
    do begin
      tap_scan(1'b0, 17, 32'h0, captured);
      status = captured[16:0];
      polls++;
    end while (status[1] !== 1'b1 && polls < STATUS_POLLS);

    axi_read(REG_MBIST_RESULT, result, result_ok);

    pass = started && status[0] === 1'b0 && status[1] === 1'b1 && status[16:2] === run.expected &&
           result_ok && result[14:0] === run.expected && result[31:15] === '0;
    line = $sformatf("%s: %s, fault effects %0d; expected %04x, MBIST_STATUS busy %b done %b fail %04x, %s %04x",
                     run.name, describe(run), effects, run.expected, status[0], status[1], status[16:2],
                     "MBIST_RESULT", result[14:0]);
    if (!started)
      line = {line, ", the start was refused"};
    else if (status[1] !== 1'b1)
      line = {line, $sformatf(", no DONE after %0d polls", polls)};
    if (pass) begin
      $display("PASS %s", line);
      passed++;
    end else begin
      $display("FAIL %s", line);
      failed++;
    end

    arm(fault("", NO_FAULT, 0, 0, 0, 0));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  string only;
  int    missing;

  initial begin
    rst_core_n  = 1'b0;
    rst_axi_n   = 1'b0;
    trst_n      = 1'b0;
    rx_valid    = 1'b0;
    rx_start    = 1'b0;
    rx0_i       = '0;
    rx0_q       = '0;
    rx1_i       = '0;
    rx1_q       = '0;
    ks_valid    = 1'b0;
    ks_bits     = '0;
    byte_ready  = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;
    tms         = 1'b1;
    tdi         = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    passed      = 0;
    failed      = 0;

    // The design's assertions wait for the first reset.
    $assertoff(0, dut);
    repeat (8) @(negedge clk_axi);
    $asserton(0, dut);

    if ($test$plusargs("selftest")) begin
      selftest_runs();
    end else begin
      add(fault("fault-free", NO_FAULT, 0, 0, 0, 0));
      class_runs();
      collar_runs();
    end
    if ($value$plusargs("run=%s", only)) begin
      for (int i = runs.size() - 1; i >= 0; i--) begin
        if (runs[i].name != only)
          runs.delete(i);
      end
    end

    // each macro must carry exactly one injector
    missing = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (injectors[macro] != 1)
        missing++;
    end
    if (missing == 0) begin
      $display("PASS injectors: each of the %0d macros carries one fault injector", MACROS);
      passed++;
    end else begin
      $display("FAIL injectors: %0d of %0d macros carry no injector or more than one", missing, MACROS);
      failed++;
    end

    foreach (runs[i])
      mbist_run(runs[i]);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("tb_mbist_faults: %0d checks failed", failed);
    $finish;
  end

  // A hung run ends the simulation with no closing line.
  initial begin
    #200;
    #((runs.size() + 1) * 100.0e3);
    $display("tb_mbist_faults: time-out at %0t", $realtime);
    $error("tb_mbist_faults: time-out");
    $finish;
  end

endmodule
