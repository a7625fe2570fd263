{
  "top": "vcu_tile",
  "files": [
    "rtl/vcu_pkg.sv",
    "rtl/vcu_clock_gate.sv",
    "rtl/vcu_booth_recode.sv",
    "rtl/vcu_shear_tree.sv",
    "rtl/vcu_lane.sv",
    "rtl/vcu_outcode_buffer.sv",
    "rtl/vcu_cull_tree.sv",
    "rtl/vcu_mask_queue.sv",
    "rtl/vcu_compaction.sv",
    "rtl/vcu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vcu_tile_tb",
    "files": [
      "tb/vcu_check_pkg.sv",
      "tb/vcu_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/cull_cases.hex"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=edges",
      "+test=survive",
      "+test=groups",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=credit",
      "+test=reset",
      "+test=throughput"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vcu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings.tcl",
    "sdc": [
      "constraints/vcu_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
