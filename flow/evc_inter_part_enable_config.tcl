# Release 1.1 top: the released top's settings, on the copy with the partition enable patch

source flow/evc_inter_config.tcl
set out_dir build/evc_inter_part_enable
set rtl_files [lsort [glob -nocomplain build/part_enable/rtl/*.sv]]

# ECO: the released top's final database is the start
set pe_start_dir build/evc_inter
set finish_stage edit

# Repair margin of the edit on placement estimates: the dispatcher's paths
# read up to 30 ps worse once routed and extracted (setup +6.2 ps estimated,
# -8.1 ps routed at the same place in the first trial)
set pe_setup_margin 25

# Which endpoints the edit's setup repair works on: edit (those whose slack
# the edit changed, and those that failed in the start database) or all
# (every endpoint under the margin, as for the second layout)
if {![info exists pe_repair_scope]} { set pe_repair_scope edit }

# Hold margin at FF of the top's endpoints launched by a partition output
# (flow/eco_part_output_hold.tcl): the 8.0 ps by which the partition's view
# read later than flat timing, and the edit's 5 ps hold margin, rounded up
set pe_part_output_hold_margin 15
