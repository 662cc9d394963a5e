{
  "top": "ddc_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/band/band_clocks.sv",
    "rtl/band/band_regs.sv",
    "rtl/band/ddc_band.sv",
    "rtl/band/halfband_fs.sv",
    "rtl/band/halfband_h.sv",
    "rtl/band/mixer.sv",
    "rtl/band/nco.sv",
    "rtl/band/polyphase.sv",
    "rtl/band/requantizer.sv",
    "rtl/band/sincos_table.sv",
    "rtl/top/adc_capture.sv",
    "rtl/top/agc_wideband.sv",
    "rtl/top/att_output.sv",
    "rtl/top/coef_access.sv",
    "rtl/top/coef_ram.sv",
    "rtl/top/coef_sequencer.sv",
    "rtl/top/ddc_top.sv",
    "rtl/top/output_mux.sv",
    "rtl/top/reg_bridge.sv",
    "rtl/top/reg_port.sv",
    "rtl/top/sample_pipe.sv",
    "rtl/top/top_clocks.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fs",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_fs_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddc_tb",
    "files": [
      "model/ddc_model_pkg.sv",
      "tb/ddc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=reset_fs",
      "+test=reset_cfg",
      "+test=cut_access",
      "+test=run_set",
      "+test=resync",
      "+test=strobe",
      "+test=agc",
      "+test=registers",
      "+test=reset_phase",
      "+test=nco_carry",
      "+test=qinv"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ddc_model_pkg.sv",
  "macros": [
    "ddc_band",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddc_top/rules.mk",
    "sdc": [
      "constraints/ddc_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_fs_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  }
}
