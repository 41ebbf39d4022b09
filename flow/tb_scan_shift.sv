// ============================================================================
// tb_scan_shift.sv : scan shift through every chain of the netlist
// ============================================================================
`timescale 1ns/1ps
module tb_scan_shift;

  localparam int  SCAN_CHAINS  = 21;
  localparam int  MAX_LENGTH   = 1000;
  localparam int  PATTERN_BITS = 96;
  localparam int  MAX_SHIFTS   = MAX_LENGTH + PATTERN_BITS;
  localparam real SHIFT_PERIOD = 50.0;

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

  // ==========================================================================
  // Shift clock
  // ==========================================================================
  // Every clock of the block runs at the shift rate, as in the shift mode.
  logic shift_clock = 1'b0;

  always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

  assign clk_core = shift_clock;
  assign clk_axi  = shift_clock;
  assign tck      = shift_clock;

  // ==========================================================================
  // Chain lengths and patterns
  // ==========================================================================
  // A length of 0 marks a port without a chain, whose scan_out must stay 0.
  logic [31:0] lengths [SCAN_CHAINS];
  logic        pattern [SCAN_CHAINS][MAX_SHIFTS];

  // Galois LFSR of x^32 + x^22 + x^2 + x + 1, seeded per port, so that no
  // chain carries the pattern of another and no shift of a pattern matches
  // itself over PATTERN_BITS bits.
  task automatic make_patterns();
    logic [31:0] state;
    for (int port = 0; port < SCAN_CHAINS; port++) begin
      state = 32'h1d87_2b41 ^ (32'(port + 1) * 32'h9e37_79b9);
      for (int shift = 0; shift < MAX_SHIFTS; shift++) begin
        pattern[port][shift] = state[0];
        state = (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  int unsigned errors      [SCAN_CHAINS];
  int unsigned first_error [SCAN_CHAINS];
  logic        first_seen  [SCAN_CHAINS];
  logic        first_want  [SCAN_CHAINS];
  int unsigned shifts;
  int unsigned done;
  int unsigned passed;
  int unsigned failed;
  int unsigned longest;
  string       length_file;

  initial begin
    rst_core_n  = 1'b1;
    rst_axi_n   = 1'b1;
    trst_n      = 1'b1;
    rx_valid    = 1'b0;
    rx_start    = 1'b0;
    rx0_i       = '0;
    rx0_q       = '0;
    rx1_i       = '0;
    rx1_q       = '0;
    ks_valid    = 1'b0;
    ks_bits     = '0;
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
    tms         = 1'b1;
    tdi         = 1'b0;
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    scan_in     = '0;

    if (!$value$plusargs("lengths=%s", length_file)) begin
      $fatal(1, "tb_scan_shift: no +lengths=FILE given");
    end
    for (int port = 0; port < SCAN_CHAINS; port++) begin
      lengths[port] = 'x;
    end
    $readmemh(length_file, lengths);
    longest = 0;
    for (int port = 0; port < SCAN_CHAINS; port++) begin
      if ($isunknown(lengths[port])) begin
        $fatal(1, "tb_scan_shift: %s gives no length for port %0d", length_file, port);
      end
      if (lengths[port] > MAX_LENGTH) begin
        $fatal(1, "tb_scan_shift: port %0d has %0d registers, more than %0d",
               port, lengths[port], MAX_LENGTH);
      end
      if (lengths[port] > longest) begin
        longest = lengths[port];
      end
      errors[port] = 0;
    end
    make_patterns();
    shifts = longest + PATTERN_BITS;

    // Each port is sampled after every shift. Bit k of its pattern enters
    // with shift k and must leave after exactly the chain length.
    done = 0;
    while (done < shifts) begin
      @(negedge shift_clock);
      for (int port = 0; port < SCAN_CHAINS; port++) begin
        check_port(port);
        scan_in[port] = pattern[port][done];
      end
      @(posedge shift_clock);
      done++;
    end
    @(negedge shift_clock);
    for (int port = 0; port < SCAN_CHAINS; port++) begin
      check_port(port);
    end

    // ------------------------------------------------------------------------
    // Results by port
    // ------------------------------------------------------------------------
    passed = 0;
    failed = 0;
    for (int port = 0; port < SCAN_CHAINS; port++) begin
      if (errors[port] == 0 && lengths[port] == 0) begin
        $display("PASS scan port %0d: no chain, scan_out held 0 for %0d shifts", port, shifts);
        passed++;
      end else if (errors[port] == 0) begin
        $display("PASS scan port %0d: %0d pattern bits out after exactly %0d shifts",
                 port, PATTERN_BITS, lengths[port]);
        passed++;
      end else begin
        $display("FAIL scan port %0d: length %0d, %0d bits wrong, first after %0d shifts (%b, expected %b)",
                 port, lengths[port], errors[port], first_error[port],
                 first_seen[port], first_want[port]);
        failed++;
      end
    end
    $display("scan shift: %0d shifts of %0d ns, longest chain %0d", shifts, int'(SHIFT_PERIOD), longest);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tb_scan_shift: %0d scan ports failed", failed);
    end
    $finish;
  end

  // one sample of scan_out against the pattern
  task automatic check_port(int port);
    logic want;
    logic check;
    check = 1'b0;
    want  = 1'b0;
    if (lengths[port] == 0) begin
      check = 1'b1;
    end else if (done >= lengths[port] && done < lengths[port] + PATTERN_BITS) begin
      want  = pattern[port][done - lengths[port]];
      check = 1'b1;
    end
    if (check && scan_out[port] !== want) begin
      if (errors[port] == 0) begin
        first_error[port] = done;
        first_seen[port]  = scan_out[port];
        first_want[port]  = want;
      end
      errors[port]++;
    end
  endtask

endmodule
