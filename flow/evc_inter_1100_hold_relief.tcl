# Hold cells off the paths that miss setup at global route, where hold
# keeps its margin without them
source flow/load.tcl
source flow/report.tcl
source flow/evc_inter_fences.tcl
set ::clock_tree_built 1
read_stage grt
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The port budgets count from the propagated clock, so the constraints are
# read again once the clock nets have their parasitics
set_wire_rc -clock -layer $cts_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $sdc_func
estimate_parasitics -placement

# Names from the database carry their brackets escaped, as get_pins wants them
proc pin_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "hold relief: no pin $name" }
  return $pin
}

# Hold cells on setup misses, worst setup first
set candidates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hold_cells} continue
  set setup [get_property [pin_object [$inst getName]/Y] slack_max]
  if {$setup < $relief_setup_limit} { lappend candidates [list $setup [$inst getName]] }
}
set candidates [lsort -real -index 0 $candidates]
puts "hold relief: [llength $candidates] hold cells on paths under $relief_setup_limit ps of setup"

# With no candidate the global route stays as it is. Routing it again for
# nothing moved setup from +12.1 to -4.7 ps in the third pass.
if {![llength $candidates]} {
  set file [open $out_dir/reports/grt_relief.txt w]
  puts $file "no hold cell on a path under $relief_setup_limit ps of setup: global route unchanged"
  close $file
  exit
}

# A cell goes when its loads keep the margin at every corner without it,
# and comes back otherwise. The timer updates after each edit, so a chain
# loses only what its endpoint can spare; the parasitics of the joined nets
# are estimated again at the end.
proc worst_hold {pins} {
  set worst 1e9
  foreach pin $pins { set worst [expr {min($worst, [get_property [pin_object $pin] slack_min])}] }
  return $worst
}
set removed 0
set kept 0
foreach entry $candidates {
  set name [lindex $entry 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  }
  lassign [$inst getLocation] x y
  remove_buffers $name
  if {[worst_hold $loads] >= $relief_hold_margin} {
    incr removed
    continue
  }
  set buffer [insert_buffer -buffer_cell $master -load_pins [lmap pin $loads {pin_object $pin}] \
    -buffer_name hold_relief -net_name hold_relief_net]
  [$block findInst [get_full_name $buffer]] setLocation $x $y
  incr kept
}
estimate_parasitics -placement
puts [format "hold relief: %d hold cells removed, %d kept; hold WNS %.1f ps, setup WNS %.1f ps" $removed $kept \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
fence_new_cells
detailed_placement
check_placement -verbose
global_connect

# Routed again as a whole: the incremental router stops on the stored
# guides of a global-route database (GRT-0703)
set_global_routing_layer_adjustment [join $route_signal -] $grt_adjustment
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out_dir/reports/congestion_relief.rpt
estimate_parasitics -global_routing
report_stage grt_relief
write_db $out_dir/grt.odb
