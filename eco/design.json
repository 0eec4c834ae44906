{
  "top": "ciip_top",
  "files": [
    "build/eco/source/rtl/ciip_blend.sv",
    "build/eco/source/rtl/ciip_clock_gate.sv",
    "build/eco/source/rtl/ciip_cmd_queue.sv",
    "build/eco/source/rtl/ciip_core_config.sv",
    "build/eco/source/rtl/ciip_engine.sv",
    "build/eco/source/rtl/ciip_geometry.sv",
    "build/eco/source/rtl/ciip_inter_writer.sv",
    "build/eco/source/rtl/ciip_lane.sv",
    "build/eco/source/rtl/ciip_lanes.sv",
    "build/eco/source/rtl/ciip_line_capture.sv",
    "build/eco/source/rtl/ciip_nbr_writer.sv",
    "build/eco/source/rtl/ciip_output.sv",
    "build/eco/source/rtl/ciip_projection.sv",
    "build/eco/source/rtl/ciip_reference_loader.sv",
    "build/eco/source/rtl/ciip_regs.sv",
    "build/eco/source/rtl/ciip_reset_sync.sv",
    "build/eco/source/rtl/ciip_satd.sv",
    "build/eco/source/rtl/ciip_scheduler.sv",
    "build/eco/source/rtl/ciip_sram_256x128.sv",
    "build/eco/source/rtl/ciip_sram_256x64.sv",
    "build/eco/source/rtl/ciip_sram_64x256.sv",
    "build/eco/source/rtl/ciip_sync.sv",
    "build/eco/source/rtl/ciip_tap_crossbar.sv",
    "build/eco/source/rtl/ciip_weight.sv",
    "build/eco/source/rtl/ciip_top.sv"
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
      "build/eco/source/tb/tb_stream_source.sv",
      "build/eco/source/tb/tb_prediction_sink.sv",
      "build/eco/source/tb/tb_port_checker.sv",
      "build/eco/source/tb/tb_ahb_manager.sv",
      "build/eco/source/tb/ciip_tb.sv"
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
