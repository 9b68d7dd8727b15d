{
  "top": "knapweed_dsr",
  "files": [
    "rtl/knapweed_pkg.sv",
    "rtl/ahb_registers.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/config_sync.sv",
    "rtl/density_monitor.sv",
    "rtl/direction_select.sv",
    "rtl/flag_dilation.sv",
    "rtl/knapweed_dsr.sv",
    "rtl/line_buffer_ram.sv",
    "rtl/line_store.sv",
    "rtl/median_filter.sv",
    "rtl/median_network.sv",
    "rtl/output_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_clock_select.sv",
    "rtl/skid_buffer.sv",
    "rtl/spike_detector.sv",
    "rtl/stream_ingress.sv",
    "rtl/stripe_sequencer.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "knapweed_dsr_tb",
    "files": [
      "tb/knapweed_model.sv",
      "tb/knapweed_scene.sv",
      "tb/knapweed_dsr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dilation",
      "+test=reliability",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=narrow",
      "+test=wide",
      "+test=resets +seed=1",
      "+test=errors",
      "+test=sinks",
      "+test=idle_end",
      "+test=lag"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/knapweed_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA implementation of an adaptive window size image impulse noise suppression system",
      "The Realization of VLSI Architectures for Image Processing"
    ]
  }
}
