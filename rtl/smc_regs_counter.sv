// ============================================================================
// smc_regs_counter.sv : saturating 32-bit event counter
// ============================================================================
module smc_regs_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  increment,
  output logic [31:0] count
);

  logic [32:0] sum;

  assign sum = {1'b0, count} + {30'd0, increment};

  // An event in the cycle of a clear is counted after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {29'd0, increment};
    end else if (sum[32]) begin
      count <= '1;
    end else begin
      count <= sum[31:0];
    end
  end

endmodule
