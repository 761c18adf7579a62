{
  "top": "vpk_top",
  "files": [
    "rtl/vpk_pkg.sv",
    "rtl/vpk_clock_gate.sv",
    "rtl/vpk_mbist_collar.sv",
    "rtl/vpk_mbist_controller.sv",
    "rtl/vpk_mode_register.sv",
    "rtl/vpk_ram_data.sv",
    "rtl/vpk_ram_tag.sv",
    "rtl/vpk_slice.sv",
    "rtl/vpk_slice_lookup.sv",
    "rtl/vpk_slice_queue.sv",
    "rtl/vpk_slice_update.sv",
    "rtl/vpk_slice_writeback.sv",
    "rtl/vpk_spine_accept.sv",
    "rtl/vpk_spine_compare.sv",
    "rtl/vpk_spine_config.sv",
    "rtl/vpk_spine_dispatch.sv",
    "rtl/vpk_spine_foot.sv",
    "rtl/vpk_spine_pairs.sv",
    "rtl/vpk_spine_row.sv",
    "rtl/vpk_spine_select.sv",
    "rtl/vpk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb",
    "files": [
      "tb/vpk_model_pkg.sv",
      "tb/tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_cases.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault +macro_fault=u_macro +fault_bit=all",
      "+test=mbist_fault +macro_fault=gen_slice[6].u_slice.u_tag_ram +fault_bit=34",
      "+test=random +seed=1",
      "+test=random +seed=2 +l2_stall=50 +rsp_stall=50",
      "+test=random +seed=3 +l2_stall=85 +rsp_stall=20",
      "+test=config",
      "+test=reset",
      "+test=hazards",
      "+test=review",
      "+test=model +cases=tests/cases/model_cases.txt"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vpk_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "vpk_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": []
  },
  "goal": {
    "figure": "bench_slice_atomics_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
