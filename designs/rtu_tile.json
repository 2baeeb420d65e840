{
  "top": "rtu_tile",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_tile.sv",
    "rtl/rtu_tile_sched.sv",
    "rtl/rtu_ray_table.sv",
    "rtl/rtu_slab.sv",
    "rtl/rtu_slab_axis.sv",
    "rtl/rtu_slab_length.sv",
    "rtl/rtu_slab_plane.sv",
    "rtl/rtu_child_sort.sv",
    "rtl/rtu_short_stack.sv",
    "rtl/rtu_pop_select.sv",
    "rtl/rtu_leaf_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rtu_tb",
    "files": [
      "rtl/rtu_csr.sv",
      "rtl/rtu_hit_merge.sv",
      "rtl/rtu_leaf_arb.sv",
      "rtl/rtu_node_port.sv",
      "rtl/rtu_ray_intake.sv",
      "rtl/rtu_recip.sv",
      "rtl/rtu_reset_sync.sv",
      "rtl/rtu_retire.sv",
      "rtl/rtu_sync.sv",
      "rtl/rtu_top.sv",
      "rtl/rtu_top_reset.sv",
      "tb/rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/deep",
      "tests/cases/edge",
      "tests/cases/occlusion",
      "tests/cases/exact",
      "tests/cases/faces",
      "tests/cases/far",
      "tests/cases/pops",
      "tests/cases/trail",
      "tests/cases/lanes",
      "tests/cases/stack",
      "tests/cases/bounds",
      "tests/cases/saturation",
      "tests/cases/ties",
      "tests/cases/inside"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=deep",
      "+test=occlusion",
      "+test=edge",
      "+test=stalls +seed=3",
      "+test=inflight_terminate +seed=5",
      "+test=reset_core +seed=7",
      "+test=reset_reg +seed=11",
      "+test=reset_sweep +seed=13",
      "+test=registers +seed=17",
      "+test=exact +seed=19"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/traverse.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtu_tile/setup.tcl",
    "sdc": [
      "constraints/rtu_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_node_tests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
