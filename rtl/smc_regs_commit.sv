// ============================================================================
// smc_regs_commit.sv : command delivery and commit state on clk_core
// ============================================================================
module smc_regs_commit (
  input  logic clk_core,
  input  logic rst_axi_n,
  input  logic rst_core_n,
  // from clk_axi
  input  logic axi_phase,
  input  logic commit_request,
  input  logic cancel_request,
  input  logic clear_request,
  // frame events
  input  logic ev_accept,
  input  logic ev_cfg_load,
  // clk_core side
  output logic first_half,
  output logic clear_go,
  output logic core_held,
  output logic commit_pending,
  output logic commit_taken
);

  // Apart from core_held, the registers here are reset by the AXI reset
  // alone, so that a core reset does not lose a pending commit.

  // ------------------------------------------------------------------ clk_axi phase
  // axi_phase toggles on every clk_axi edge. Its copy taken on clk_core
  // differs from it only in the first clk_core cycle of each clk_axi cycle.
  logic phase_copy;

  always_ff @(posedge clk_core or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      phase_copy <= 1'b1;
    end else begin
      phase_copy <= axi_phase;
    end
  end

  assign first_half = axi_phase ^ phase_copy;

  // ------------------------------------------------------------------ core reset
  // Set by the core reset and cleared by the first clk_core edge after it,
  // that is, while no core register can take a new value.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_held <= 1'b1;
    end else begin
      core_held <= 1'b0;
    end
  end

  // ------------------------------------------------------------------ command delivery
  // A command acts in the clk_core cycle after its AXI write, also during
  // a core reset. The commit state is not cleared by that reset and the
  // counters are held at zero by it, so acting at once has the effect of
  // acting at its end.
  logic commit_go;
  logic cancel_go;

  assign commit_go = first_half & commit_request;
  assign cancel_go = first_half & cancel_request;
  assign clear_go  = first_half & clear_request;

  // ------------------------------------------------------------------ commit state
  // The frame that took a commit is lost in a core reset, so the commit
  // goes back to pending for the next frame.
  always_ff @(posedge clk_core or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      commit_pending <= 1'b0;
      commit_taken   <= 1'b0;
    end else if (commit_taken) begin
      if (core_held) begin
        commit_pending <= 1'b1;
        commit_taken   <= 1'b0;
      end else if (ev_cfg_load) begin
        commit_taken   <= 1'b0;
      end
    end else if (commit_pending) begin
      if (ev_accept) begin
        commit_pending <= 1'b0;
        commit_taken   <= 1'b1;
      end else if (cancel_go) begin
        commit_pending <= 1'b0;
      end
    end else if (commit_go) begin
      commit_pending <= 1'b1;
    end
  end

endmodule
