{
  "top": "evc_inter",
  "files": [
    "build/grade_1100/rtl/evc_clock_gate.sv",
    "build/grade_1100/rtl/evc_scan_gate.sv",
    "build/grade_1100/rtl/evc_sram_256x64.sv",
    "build/grade_1100/rtl/evc_part_arbiter.sv",
    "build/grade_1100/rtl/evc_part_average.sv",
    "build/grade_1100/rtl/evc_part_banks.sv",
    "build/grade_1100/rtl/evc_part_fill.sv",
    "build/grade_1100/rtl/evc_part_filter.sv",
    "build/grade_1100/rtl/evc_part_hcontrol.sv",
    "build/grade_1100/rtl/evc_part_hlist.sv",
    "build/grade_1100/rtl/evc_part_hseq.sv",
    "build/grade_1100/rtl/evc_part_jobs.sv",
    "build/grade_1100/rtl/evc_part_refine.sv",
    "build/grade_1100/rtl/evc_part_refine_best.sv",
    "build/grade_1100/rtl/evc_part_refine_rows.sv",
    "build/grade_1100/rtl/evc_part_refine_sad.sv",
    "build/grade_1100/rtl/evc_part_refine_subpel.sv",
    "build/grade_1100/rtl/evc_part_refine_sums.sv",
    "build/grade_1100/rtl/evc_part_store.sv",
    "build/grade_1100/rtl/evc_part_tileout.sv",
    "build/grade_1100/rtl/evc_part_tiles.sv",
    "build/grade_1100/rtl/evc_part_vcontrol.sv",
    "build/grade_1100/rtl/evc_part.sv",
    "build/grade_1100/rtl/evc_inter_axi.sv",
    "build/grade_1100/rtl/evc_inter_collect.sv",
    "build/grade_1100/rtl/evc_inter_collect_row.sv",
    "build/grade_1100/rtl/evc_inter_dispatch.sv",
    "build/grade_1100/rtl/evc_inter_expand.sv",
    "build/grade_1100/rtl/evc_inter_intake.sv",
    "build/grade_1100/rtl/evc_inter_job_stage.sv",
    "build/grade_1100/rtl/evc_inter_queue.sv",
    "build/grade_1100/rtl/evc_inter_regs.sv",
    "build/grade_1100/rtl/evc_inter_spine_stage.sv",
    "build/grade_1100/rtl/evc_inter_vector.sv",
    "build/grade_1100/rtl/evc_inter_window.sv",
    "build/grade_1100/rtl/evc_inter.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "aclk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "evc_inter_power_on_tb",
    "files": ["build/grade_1100/tb/evc_inter_power_on_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": {
      "power_on_apart": "+test=power_on_apart +order=rst_n_first +case=mixed +verilator+rand+reset+2 +verilator+seed+38",
      "power_on_apart_aresetn_first": "+test=power_on_apart +order=aresetn_first +case=mixed +verilator+rand+reset+2 +verilator+seed+196",
      "power_on_together": "+test=power_on_together +case=mixed +verilator+rand+reset+2 +verilator+seed+38"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/evc_model.py",
  "macros": ["fakeram_256x64", "evc_part"],
  "platform": "asap7",
  "flow": {"config": "flow/evc_inter_1100_config.tcl", "sdc": ["constraints/evc_inter_1100_func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
