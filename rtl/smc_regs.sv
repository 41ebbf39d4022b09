// ============================================================================
// smc_regs.sv : AXI4-Lite register file with shadow copy and status mirror
// ============================================================================
module smc_regs
  import smc_pkg::*;
#(
  parameter int FINGERS = 12
) (
  input  logic            clk_axi,
  input  logic            rst_axi_n,
  input  logic            clk_core,
  input  logic            rst_core_n,
  // AXI4-Lite slave
  input  logic            axi_awvalid,
  output logic            axi_awready,
  input  logic [11:0]     axi_awaddr,
  input  logic            axi_wvalid,
  output logic            axi_wready,
  input  logic [31:0]     axi_wdata,
  input  logic [3:0]      axi_wstrb,
  output logic            axi_bvalid,
  input  logic            axi_bready,
  output logic [1:0]      axi_bresp,
  input  logic            axi_arvalid,
  output logic            axi_arready,
  input  logic [11:0]     axi_araddr,
  output logic            axi_rvalid,
  input  logic            axi_rready,
  output logic [31:0]     axi_rdata,
  output logic [1:0]      axi_rresp,
  output logic            irq,
  // configuration
  output frame_cfg_t      shadow_cfg,
  output finger_t [15:0]  shadow_fingers0,
  output finger_t [15:0]  shadow_fingers1,
  output logic            enable,
  output logic            commit_pending,
  // core events
  input  logic            ev_accept,
  input  logic            ev_cfg_load,
  input  logic            ev_start_ignored,
  input  logic            ev_beat_dropped,
  input  logic            ev_ks_underrun,
  input  logic            ev_dropped,
  input  logic            ev_frame_done,
  input  logic            ev_frame_error,
  input  logic [2:0]      ev_corrected,
  input  logic            ev_failed,
  // core status
  input  logic            rx_busy,
  input  logic            dec_busy,
  input  logic            mbist_busy,
  input  logic            mbist_done,
  input  logic [14:0]     mbist_fail,
  input  logic [5:0]      floor0,
  input  logic [5:0]      floor1
);
endmodule
