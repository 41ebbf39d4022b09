// ============================================================================
// tb_reset_check.sv : control outputs known after reset from an unknown start
// ============================================================================
`timescale 1ns/1ps
module tb_reset_check;

  localparam int  SCAN_CHAINS    = 21;
  localparam int  RESET_CYCLES   = 8;
  localparam int  CHECK_CYCLES   = 64;
  localparam real CORE_PERIOD    = 6.25;
  localparam real TCK_PERIOD     = 50.0;
  localparam real TCK_PHASE      = 13.37;
  localparam int  CONTROLS       = 13;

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
  // Clocks
  // ==========================================================================
  // clk_axi is clk_core divided by two with rising edges aligned, and tck
  // runs on its own phase.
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
  // Control outputs
  // ==========================================================================
  string names [CONTROLS] = '{
    "byte_valid", "byte_last", "byte_error", "axi_awready", "axi_wready",
    "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid", "axi_rresp",
    "irq", "tdo", "scan_out"
  };

  function automatic logic unknown(int index);
    case (index)
      0:       return $isunknown(byte_valid);
      1:       return $isunknown(byte_last);
      2:       return $isunknown(byte_error);
      3:       return $isunknown(axi_awready);
      4:       return $isunknown(axi_wready);
      5:       return $isunknown(axi_bvalid);
      6:       return $isunknown(axi_bresp);
      7:       return $isunknown(axi_arready);
      8:       return $isunknown(axi_rvalid);
      9:       return $isunknown(axi_rresp);
      10:      return $isunknown(irq);
      11:      return $isunknown(tdo);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  // ==========================================================================
  // Reset and check
  // ==========================================================================
  int unsigned misses     [CONTROLS];
  int unsigned first_miss [CONTROLS];
  int unsigned unknown_at_start;
  int unsigned cycle;
  int unsigned passed;
  int unsigned failed;

  // The ready inputs stay low, so that a valid register without reset
  // would hold its x rather than reload.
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
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;

    // The design's assertions wait for the resets. Until the synchronized
    // resets are known, a register under an x reset takes its next value,
    // so assertion guards can rise and the assertions fire on x.
    $assertoff(0, dut);

    // Before the first clock edge the synchronized resets have not acted,
    // so registers behind them must still read x.
    #(CORE_PERIOD / 4);
    unknown_at_start = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown(index)) begin
        unknown_at_start++;
      end
      misses[index] = 0;
    end

    repeat (RESET_CYCLES) @(negedge clk_axi);
    $asserton(0, dut);
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    trst_n     = 1'b1;

    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown(index)) begin
          if (misses[index] == 0) begin
            first_miss[index] = cycle;
          end
          misses[index]++;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Results by output
    // ------------------------------------------------------------------------
    passed = 0;
    failed = 0;
    if (unknown_at_start == 0) begin
      $display("FAIL start: no control output was unknown before the resets acted");
      failed++;
    end else begin
      $display("PASS start: %0d of %0d control outputs unknown before the resets acted",
               unknown_at_start, CONTROLS);
      passed++;
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (misses[index] == 0) begin
        $display("PASS %s: known in each of %0d clk_core cycles after the release",
                 names[index], CHECK_CYCLES);
        passed++;
      end else begin
        $display("FAIL %s: unknown in %0d of %0d cycles, first in cycle %0d after the release",
                 names[index], misses[index], CHECK_CYCLES, first_miss[index]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tb_reset_check: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
