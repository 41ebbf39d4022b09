// ============================================================================
// smc_reset_sync.sv : reset synchronizer, asserted and released on the clock
// ============================================================================
module smc_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  // Both edges of the pin are sampled, so that no register of this domain
  // clears between edges of the other, running domain.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  // scan bypass
  assign rst_n = test_mode ? rst_n_pin : stage2;

endmodule
