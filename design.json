{
  "top": "hoorn_dmp",
  "files": [
    "rtl/dmp_pkg.sv",
    "rtl/dmp_clock_gate.sv",
    "rtl/dmp_config.sv",
    "rtl/dmp_context.sv",
    "rtl/dmp_crossbar.sv",
    "rtl/dmp_input.sv",
    "rtl/dmp_job_issuer.sv",
    "rtl/dmp_lane.sv",
    "rtl/dmp_output.sv",
    "rtl/dmp_phase_queue.sv",
    "rtl/dmp_prg_count.sv",
    "rtl/dmp_prg_queue.sv",
    "rtl/dmp_re_walker.sv",
    "rtl/dmp_regfile.sv",
    "rtl/dmp_registers.sv",
    "rtl/dmp_regport.sv",
    "rtl/dmp_reset_sync.sv",
    "rtl/dmp_rotation_path.sv",
    "rtl/dmp_rotator.sv",
    "rtl/dmp_sequencer.sv",
    "rtl/dmp_softbit.sv",
    "rtl/dmp_sram_256x128.sv",
    "rtl/dmp_sram_256x64.sv",
    "rtl/dmp_staging_store.sv",
    "rtl/dmp_sync.sv",
    "rtl/dmp_weight_store.sv",
    "rtl/dmp_window_planner.sv",
    "rtl/dmp_window_table.sv",
    "rtl/dmp_write_queue.sv",
    "rtl/hoorn_dmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hoorn_dmp_tb",
    "files": [
      "tb/hoorn_dmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=workload",
      "+test=backpressure +cases=mixed,conflicts,store_fill",
      "+test=schemes +cases=schemes",
      "+test=scheme_b_odd +cases=scheme_b_odd",
      "+test=short_prgs +cases=short_prgs",
      "+test=tag_errors +cases=tag_errors,small_windows",
      "+test=conflicts +cases=conflicts",
      "+test=conflicts +cases=store_bound",
      "+test=mismatch +cases=mismatch",
      "+test=resets +cases=mixed,basic",
      "+test=registers +cases=basic,mismatch,basic",
      "+test=late_phase +cases=mixed,tag_errors,small_windows"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dmp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_re_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
