# Read-back of a level's hand-off SDC and SPEF on its netlist (OpenSTA):
# the constraints must load without a warning and time the design, and the
# parasitics must cover every net that has a load
source flow/asap7.tcl
source flow/$::env(LEVEL)_config.tcl
suppress_msg 1212 1140

proc fail {message} {
  puts "readback: FAIL $message"
  exit 1
}

define_corners ss ff
foreach corner {ss ff} {
  set kit_corner [string toupper $corner]
  foreach vt $synth_vt {
    foreach lib [kit_libs $vt $kit_corner] { read_liberty -corner $corner $lib }
  }
  foreach name $srams { read_liberty -corner $corner [sram_lib $name] }
  foreach name $blocks { read_liberty -corner $corner $::env(VIEW_DIR)/${name}_$corner.lib }
}
read_verilog $::env(NETLIST)
link_design $design
puts "readback: start"

# Constraints
read_sdc $::env(SDC)
set clocks {}
foreach clock [all_clocks] { lappend clocks [get_name $clock] }
set clocks [lsort $clocks]
if {![llength $clocks]} { fail "no clock in $::env(SDC)" }

# In func every endpoint must be constrained, so an SDC cut short at a line
# end fails too. Shift leaves the functional endpoints without a check.
with_output_to_variable setup { check_setup -unconstrained_endpoints -no_clock -loops }
set unconstrained [expr {[regexp {There are (\d+) unconstrained endpoints} $setup -> count] ? $count : 0}]
if {$::env(MODE) eq "func" && [string trim $setup] ne ""} { fail "func constraints incomplete: [string trim $setup]" }
puts "readback: $unconstrained unconstrained endpoints"

# Parasitics, every net with a load. Extraction writes no net without
# one (unused inputs, spare SRAM outputs, dummy clock loads), so drivers of
# such nets are not counted.
foreach corner {ss ff} { read_spef -corner $corner $::env(SPEF) }
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count listed partial]} {
  fail "no annotation report"
}
set missing 0
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  # A port's net carries the port's name
  set net [expr {[string match */* $name] ? [get_nets -quiet -of_objects [get_pins -quiet $name]] : [get_nets -quiet $name]}]
  if {![llength $net] || $net eq "NULL"} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $outputs]} { incr missing }
}
if {$missing || $partial} { fail "$missing drivers without parasitics, $partial with part of them" }
puts "readback: parasitics on every loaded net ($count drivers without a load)"

# Timing through the constraints
foreach {side corner} {max ss min ff} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {abs($slack) > 1e6} { fail "$side: no constrained path" }
  puts "readback: clocks $clocks, worst $side slack at [string toupper $corner] [format %.1f $slack] ps"
}
puts "readback: pass"
