{
  "top": "ime",
  "files": [
    "rtl/ime_pkg.sv",
    "rtl/ime.sv",
    "rtl/ime_cfg_sync.sv",
    "rtl/ime_clock_gate.sv",
    "rtl/ime_cur_store.sv",
    "rtl/ime_decide.sv",
    "rtl/ime_lists.sv",
    "rtl/ime_min_tree.sv",
    "rtl/ime_motion.sv",
    "rtl/ime_mvd_bins.sv",
    "rtl/ime_rate.sv",
    "rtl/ime_regfile_64x64.sv",
    "rtl/ime_regs.sv",
    "rtl/ime_reset_sync.sv",
    "rtl/ime_result.sv",
    "rtl/ime_ring.sv",
    "rtl/ime_sad_array.sv",
    "rtl/ime_sad_column.sv",
    "rtl/ime_seq.sv",
    "rtl/ime_sram_256x128.sv",
    "rtl/ime_sram_256x64.sv",
    "rtl/ime_sync.sv",
    "rtl/ime_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ime_tb",
    "files": [
      "rtl/models/fakeram_256x128.sv",
      "rtl/models/fakeram_256x64.sv",
      "rtl/models/fakeregfile_64x64.sv",
      "tb/ime_tb_source.sv",
      "tb/ime_tb_result_checker.sv",
      "tb/ime_tb_ring_host.sv",
      "tb/ime_tb_port_monitor.sv",
      "tb/ime_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=edges +case=edges",
      "+test=commit +case=commit",
      "+test=core_reset +case=reset_a +case2=reset_b",
      "+test=core_reset +case=reset_a +case2=reset_b +test_mode=1",
      "+test=stalls +case=stalls +seed=1",
      "+test=ring +case=ring",
      "+test=lead +case=lead",
      "+test=standard +cases=skip,mergeonly,fills",
      "+test=standard +cases=rows,wide,corners",
      "+test=standard +cases=quadrants,temporal +late=1",
      "+test=standard +cases=sizes,hazard"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ime_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
