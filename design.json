{
  "top": "tenonel_smc",
  "files": [
    "rtl/smc_pkg.sv",
    "rtl/smc_clock_gate.sv",
    "rtl/smc_comb.sv",
    "rtl/smc_comb_queue.sv",
    "rtl/smc_comb_read.sv",
    "rtl/smc_front.sv",
    "rtl/smc_mbist.sv",
    "rtl/smc_noise.sv",
    "rtl/smc_noise_hist.sv",
    "rtl/smc_noise_scale.sv",
    "rtl/smc_rake.sv",
    "rtl/smc_rake_finger.sv",
    "rtl/smc_regs.sv",
    "rtl/smc_regs_commit.sv",
    "rtl/smc_regs_counter.sv",
    "rtl/smc_reset_sync.sv",
    "rtl/smc_rs.sv",
    "rtl/smc_rs_chien.sv",
    "rtl/smc_rs_decoder.sv",
    "rtl/smc_rs_gf_inv.sv",
    "rtl/smc_rs_gf_mul.sv",
    "rtl/smc_rs_gf_scale.sv",
    "rtl/smc_rs_input.sv",
    "rtl/smc_rs_keyeq.sv",
    "rtl/smc_rs_output.sv",
    "rtl/smc_rs_syndrome.sv",
    "rtl/smc_sram_1p.sv",
    "rtl/smc_sram_2p256x32.sv",
    "rtl/smc_sync2.sv",
    "rtl/smc_tap.sv",
    "rtl/smc_vit.sv",
    "rtl/smc_vit_acs.sv",
    "rtl/smc_vit_metric.sv",
    "rtl/smc_vit_output.sv",
    "rtl/smc_vit_trace.sv",
    "rtl/tenonel_smc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_axi",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_tenonel_smc",
    "files": [
      "tb/tb_smc_pkg.sv",
      "tb/tb_tenonel_smc.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=format4096",
      "+test=rs",
      "+test=stalls",
      "+test=resets",
      "+test=mbist",
      "+test=overflow",
      "+test=commit",
      "+test=buffer",
      "+test=repeats",
      "+test=reset_read"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tenonel_smc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chips_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
