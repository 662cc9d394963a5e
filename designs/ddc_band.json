{
  "top": "ddc_band",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/band/band_clocks.sv",
    "rtl/band/band_regs.sv",
    "rtl/band/nco.sv",
    "rtl/band/sincos_table.sv",
    "rtl/band/mixer.sv",
    "rtl/band/halfband_fs.sv",
    "rtl/band/halfband_h.sv",
    "rtl/band/polyphase.sv",
    "rtl/band/requantizer.sv",
    "rtl/band/ddc_band.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fs",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ddc_tb",
    "files": [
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
      "rtl/top/top_clocks.sv",
      "model/ddc_model_pkg.sv",
      "tb/ddc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_band_l1",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddc_band/config.mk",
    "sdc": [
      "constraints/ddc_band/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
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
