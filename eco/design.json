{
  "top": "fallow_fac",
  "files": [
    "build/eco/src/rtl/fac_sync.v",
    "build/eco/src/rtl/fac_reset_sync.v",
    "build/eco/src/rtl/fac_clock_gate.v",
    "build/eco/src/rtl/fac_sram_512x64.v",
    "build/eco/src/rtl/fac_sram_64x64.v",
    "build/eco/src/rtl/fac_sincos_rom.v",
    "build/eco/src/rtl/fac_twiddle_rom.v",
    "build/eco/src/rtl/fac_ingress.v",
    "build/eco/src/rtl/fac_derotator.v",
    "build/eco/src/rtl/fac_neighbor.v",
    "build/eco/src/rtl/fac_delay.v",
    "build/eco/src/rtl/fac_lane.v",
    "build/eco/src/rtl/fac_canceller.v",
    "build/eco/src/rtl/fac_fft_multiplier.v",
    "build/eco/src/rtl/fac_fft_collector.v",
    "build/eco/src/rtl/fac_fft.v",
    "build/eco/src/rtl/fac_equalizer.v",
    "build/eco/src/rtl/fac_egress.v",
    "build/eco/src/rtl/fac_axil_regs.v",
    "build/eco/src/rtl/fallow_fac.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "axil_aclk",
      "period_ns": 15.686,
      "target_ns": 15.686
    },
    {
      "port": "fe_aclk",
      "period_ns": 20.996,
      "target_ns": 20.996
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fallow_fac_tb",
    "files": [
      "build/eco/src/tb/fallow_fac_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/cases"
    ],
    "seconds": 32,
    "plusargs": [
      "+test=workload",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_fe",
      "+test=reset_both",
      "+test=reset_phases",
      "+test=axil_collisions",
      "+test=backpressure",
      "+test=config_changes",
      "+test=boundaries",
      "+test=readback_select",
      "+test=readback_egress"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/fallow_fac_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fallow_fac_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
