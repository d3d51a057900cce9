{
  "top": "ksp_slice",
  "files": [
    "rtl/ksp_pkg.sv",
    "rtl/ksp_block_scale.sv",
    "rtl/ksp_butterfly.sv",
    "rtl/ksp_clock_gate.sv",
    "rtl/ksp_complex_multiplier.sv",
    "rtl/ksp_corner_turn.sv",
    "rtl/ksp_egress.sv",
    "rtl/ksp_feedthrough.sv",
    "rtl/ksp_fft_engine.sv",
    "rtl/ksp_ingress.sv",
    "rtl/ksp_operator_lane.sv",
    "rtl/ksp_product_sum.sv",
    "rtl/ksp_regfile_1r1w.sv",
    "rtl/ksp_ring_node.sv",
    "rtl/ksp_ring_registers.sv",
    "rtl/ksp_row_exponent_store.sv",
    "rtl/ksp_sequencer.sv",
    "rtl/ksp_slice.sv",
    "rtl/ksp_sram_sp.sv",
    "rtl/ksp_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ksp_slice_tb",
    "files": [
      "tb/ksp_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=11",
      "+test=fullscale,growth8",
      "+test=derivative,unity",
      "+test=malformed,hold_repair",
      "+test=gaps,pause_pair +seed=5",
      "+test=ring,ring_back_to_back +seed=7",
      "+test=hold,hold_mid_plane,hold_row63_open,hold_row63_idle +seed=3",
      "+test=reset_core,reset_core_packet +seed=13",
      "+test=reset_ring,reset_ring_packet,reset_ring_refresh,reset_ring_write +seed=17",
      "+test=reset_all +seed=19",
      "+test=hold_planes +seed=23"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ksp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ksp_slice.func.sdc",
      "constraints/ksp_slice.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pencil",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
