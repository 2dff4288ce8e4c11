{
  "top": "evc_inter",
  "files": [
    "build/part_enable/rtl/evc_clock_gate.sv",
    "build/part_enable/rtl/evc_scan_gate.sv",
    "build/part_enable/rtl/evc_sram_256x64.sv",
    "build/part_enable/rtl/evc_part_arbiter.sv",
    "build/part_enable/rtl/evc_part_average.sv",
    "build/part_enable/rtl/evc_part_banks.sv",
    "build/part_enable/rtl/evc_part_fill.sv",
    "build/part_enable/rtl/evc_part_filter.sv",
    "build/part_enable/rtl/evc_part_hcontrol.sv",
    "build/part_enable/rtl/evc_part_hlist.sv",
    "build/part_enable/rtl/evc_part_hseq.sv",
    "build/part_enable/rtl/evc_part_jobs.sv",
    "build/part_enable/rtl/evc_part_refine.sv",
    "build/part_enable/rtl/evc_part_refine_best.sv",
    "build/part_enable/rtl/evc_part_refine_rows.sv",
    "build/part_enable/rtl/evc_part_refine_sad.sv",
    "build/part_enable/rtl/evc_part_refine_subpel.sv",
    "build/part_enable/rtl/evc_part_refine_sums.sv",
    "build/part_enable/rtl/evc_part_store.sv",
    "build/part_enable/rtl/evc_part_tileout.sv",
    "build/part_enable/rtl/evc_part_tiles.sv",
    "build/part_enable/rtl/evc_part_vcontrol.sv",
    "build/part_enable/rtl/evc_part.sv",
    "build/part_enable/rtl/evc_inter_axi.sv",
    "build/part_enable/rtl/evc_inter_collect.sv",
    "build/part_enable/rtl/evc_inter_collect_row.sv",
    "build/part_enable/rtl/evc_inter_dispatch.sv",
    "build/part_enable/rtl/evc_inter_expand.sv",
    "build/part_enable/rtl/evc_inter_intake.sv",
    "build/part_enable/rtl/evc_inter_job_stage.sv",
    "build/part_enable/rtl/evc_inter_queue.sv",
    "build/part_enable/rtl/evc_inter_regs.sv",
    "build/part_enable/rtl/evc_inter_spine_stage.sv",
    "build/part_enable/rtl/evc_inter_vector.sv",
    "build/part_enable/rtl/evc_inter_window.sv",
    "build/part_enable/rtl/evc_inter.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "aclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "evc_inter_power_on_tb",
    "files": ["build/part_enable/tb/evc_inter_power_on_tb.sv"],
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
  "flow": {"config": "flow/evc_inter_part_enable_config.tcl", "sdc": ["constraints/evc_inter_func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
