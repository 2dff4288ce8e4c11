# Fill, final database and netlist, then timing on extracted parasitics
source flow/load.tcl
source flow/report.tcl
# A level with an ECO stage finishes its database
read_db $out_dir/[expr {[info exists finish_stage] ? $finish_stage : "route"}].odb

filler_placement $fill_cells
check_placement -verbose
global_connect

# The DEF and database are written ahead of extraction, which drops the
# router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $out_dir/final.v

# Extraction, one parasitics file serving both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/final.spef
foreach corner $corners { read_spef -corner $corner $out_dir/final.spef }

# Constraints after the parasitics, so that the port budgets count from
# the extracted mean arrival. The SDC's port loads are timed only once the
# parasitics are read again.
set ::clock_tree_built 1
read_constraints
foreach corner $corners { read_spef -corner $corner $out_dir/final.spef }
report_stage final
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
