{
  "top": "bbrx",
  "files": [
    "rtl/bbrx_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/interp.sv",
    "rtl/timing_loop.sv",
    "rtl/derot.sv",
    "rtl/nco.sv",
    "rtl/carrier_loop.sv",
    "rtl/front_end.sv",
    "rtl/delay_line.sv",
    "rtl/searcher.sv",
    "rtl/finger.sv",
    "rtl/early_late.sv",
    "rtl/combiner.sv",
    "rtl/phase_det.sv",
    "rtl/rake.sv",
    "rtl/surv_ram.sv",
    "rtl/vit_fifo.sv",
    "rtl/vit_bmu.sv",
    "rtl/acs_unit.sv",
    "rtl/vit_acs.sv",
    "rtl/vit_traceback.sv",
    "rtl/viterbi.sv",
    "rtl/crc32.sv",
    "rtl/out_ram.sv",
    "rtl/out_pack.sv",
    "rtl/out_buffer.sv",
    "rtl/dout_axis.sv",
    "rtl/out_stage.sv",
    "rtl/rx_ctrl.sv",
    "rtl/cfg_rx.sv",
    "rtl/cfg_regs.sv",
    "rtl/bbrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "clk_mac",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bbrx_tb",
    "files": [
      "tb/axis_check.sv",
      "tb/frame_tally.sv",
      "tb/bbrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sf16",
      "+test=idle",
      "+test=acq",
      "+test=drift_pos",
      "+test=drift_neg",
      "+test=b2b",
      "+test=errors",
      "+test=config",
      "+test=backpressure",
      "+test=reset_mac",
      "+test=reset_core"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bbrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/bbrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "decoded_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
