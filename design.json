{
  "top": "ciip_top",
  "files": [
    "rtl/ciip_blend.sv",
    "rtl/ciip_clock_gate.sv",
    "rtl/ciip_cmd_queue.sv",
    "rtl/ciip_core_config.sv",
    "rtl/ciip_engine.sv",
    "rtl/ciip_geometry.sv",
    "rtl/ciip_inter_writer.sv",
    "rtl/ciip_lane.sv",
    "rtl/ciip_lanes.sv",
    "rtl/ciip_line_capture.sv",
    "rtl/ciip_nbr_writer.sv",
    "rtl/ciip_output.sv",
    "rtl/ciip_projection.sv",
    "rtl/ciip_reference_loader.sv",
    "rtl/ciip_regs.sv",
    "rtl/ciip_reset_sync.sv",
    "rtl/ciip_satd.sv",
    "rtl/ciip_scheduler.sv",
    "rtl/ciip_sram_256x128.sv",
    "rtl/ciip_sram_256x64.sv",
    "rtl/ciip_sram_64x256.sv",
    "rtl/ciip_sync.sv",
    "rtl/ciip_tap_crossbar.sv",
    "rtl/ciip_weight.sv",
    "rtl/ciip_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ciip_tb",
    "files": [
      "tb/tb_stream_source.sv",
      "tb/tb_prediction_sink.sv",
      "tb/tb_port_checker.sv",
      "tb/tb_ahb_manager.sv",
      "tb/ciip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_a",
      "+test=random_b",
      "+test=intra",
      "+test=weights",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=late_lines",
      "+test=registers",
      "+test=late_inter",
      "+test=config_in_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ciip_model.c",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ciip_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
