{
  "top": "vcu",
  "files": [
    "rtl/vcu_pkg.sv",
    "rtl/vcu_clock_gate.sv",
    "rtl/vcu_sync.sv",
    "rtl/vcu_sram.sv",
    "rtl/vcu_pipe_stage.sv",
    "rtl/vcu_booth_recode.sv",
    "rtl/vcu_shear_tree.sv",
    "rtl/vcu_lane.sv",
    "rtl/vcu_outcode_buffer.sv",
    "rtl/vcu_cull_tree.sv",
    "rtl/vcu_mask_queue.sv",
    "rtl/vcu_compaction.sv",
    "rtl/vcu_tile.sv",
    "rtl/vcu_reset.sv",
    "rtl/vcu_apb_port.sv",
    "rtl/vcu_apb_regs.sv",
    "rtl/vcu_apb.sv",
    "rtl/vcu_write_queue.sv",
    "rtl/vcu_vertex_buffer.sv",
    "rtl/vcu_ray_distributor.sv",
    "rtl/vcu_feeder.sv",
    "rtl/vcu_feed.sv",
    "rtl/vcu_column.sv",
    "rtl/vcu_merge_queue.sv",
    "rtl/vcu_merge.sv",
    "rtl/vcu_survivor_list.sv",
    "rtl/vcu_passthrough.sv",
    "rtl/vcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vcu_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/vcu_check_pkg.sv",
      "tb/vcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/cull_cases.hex",
      "tests/cases/error_stream.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_core_reset",
      "+test=enables",
      "+test=errors",
      "+test=rays_early",
      "+test=burst",
      "+test=vertex_depth",
      "+test=port_rate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vcu_model.py",
  "macros": [
    "fakeram_256x128",
    "vcu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/vcu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
