{
  "top": "grw",
  "files": [
    "rtl/grw_pkg.sv",
    "rtl/grw_sync.sv",
    "rtl/grw_reset_sync.sv",
    "rtl/grw_clock_gate.sv",
    "rtl/grw_iso_clamp.sv",
    "rtl/grw_late_select.sv",
    "rtl/grw_sram_256x64.sv",
    "rtl/grw_sram_64x256.sv",
    "rtl/grw_ingress.sv",
    "rtl/grw_bypass.sv",
    "rtl/grw_egress.sv",
    "rtl/grw_apb.sv",
    "rtl/grw_pwr_seq.sv",
    "rtl/grw_parser.sv",
    "rtl/grw_walker.sv",
    "rtl/grw_steer.sv",
    "rtl/grw_lane.sv",
    "rtl/grw_action.sv",
    "rtl/grw_template.sv",
    "rtl/grw_beat_buffer.sv",
    "rtl/grw_edit.sv",
    "rtl/grw_length.sv",
    "rtl/grw_table_ctrl.sv",
    "rtl/grw_core.sv",
    "rtl/grw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    },
    {
      "port": "apb_pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grw_tb",
    "files": [
      "tb/grw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed",
      "+test=short",
      "+test=template",
      "+test=cut",
      "+test=resets",
      "+test=options",
      "+test=rules",
      "+test=power",
      "+test=backpressure",
      "+test=bypass_peak"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/grw_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
