{
  "top": "port_tile",
  "files": [
    "rtl/router_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/input_unit.sv",
    "rtl/route_unit.sv",
    "rtl/output_unit.sv",
    "rtl/port_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "router_tb",
    "files": [
      "rtl/vc_allocator.sv",
      "rtl/switch_allocator.sv",
      "rtl/config_decoder.sv",
      "rtl/port_counters.sv",
      "rtl/spine.sv",
      "rtl/router.sv",
      "model/router_model.sv",
      "tb/router_pipeline.sv",
      "tb/workload_pkg.sv",
      "tb/random_stream.sv",
      "tb/bench_log.sv",
      "tb/expected_packet.sv",
      "tb/scoreboard.sv",
      "tb/link_source.sv",
      "tb/link_receiver.sv",
      "tb/traffic_generator.sv",
      "tb/router_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=latency",
      "+test=routing",
      "+test=link_errors",
      "+test=config",
      "+test=starvation",
      "+test=reset_transfer",
      "+test=reset_minimum",
      "+test=excess_credits",
      "+test=link_dips",
      "+test=link_dips +delay=1"
    ],
    "instance": "dut.u_tile1"
  },
  "spec": "doc/plan.rst",
  "model": "model/router_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/port_tile_1_6.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
