# Global route, with repair on its parasitics
source flow/load.tcl
source flow/report.tcl
read_db $out_dir/cts.odb

# The SDC takes the port budgets' reference register from the clock
# arrivals as they stand when it is read, so the wires are estimated first
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $cts_wire_layer

set_global_routing_layer_adjustment [join $route_signal -] $grt_adjustment
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair on the global routes. Slew read 20% worse on
# extracted parasitics than on the global routes, hence the margin.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $grt_setup_margin -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $grt_hold_margin -setup_margin $grt_setup_margin \
  -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement

# Route again from scratch: the incremental route spent close to an hour in
# maze routing on the 4,000 nets that hold repair added, and stalled
global_route -congestion_iterations 100 -congestion_report_file $out_dir/reports/congestion_repair.rpt -verbose

# The fresh routes detour around the pin edge, so slew and setup are
# repaired once more on them (the third layout's six slew pins had been
# split on the first routes only). The partition is routed afresh after it (20 s): inside the
# incremental route, repair_timing crashed (signal 11) once restoring the
# guides had left pins uncovered (GRT-0304).
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $grt_setup_margin -skip_last_gasp
detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $out_dir/reports/congestion_final.rpt -verbose
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage grt
write_db $out_dir/grt.odb
