# Top global route, with repair on its parasitics and the congestion of the
# spine and the keep-out
source flow/load.tcl
source flow/report.tcl
source flow/evc_inter_clock_report.tcl
source flow/evc_inter_fences.tcl
set ::clock_tree_built 1
read_stage cts
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set_global_routing_layer_adjustment [join $route_signal -] $grt_adjustment
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out_dir/reports/congestion.rpt -verbose

# Use of the routing layers by area, from the router's grid: each box's
# gcells summed per layer, with the worst gcell and the gcells over capacity
proc congestion {label box} {
  global block tech route_signal dbu
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set first [$tech findLayer [lindex $route_signal 0]]
  set last [$tech findLayer [lindex $route_signal 1]]
  set line [format "%-28s" $label]
  set total_usage 0.0
  set total_capacity 0.0
  set total_over 0
  set columns {}
  for {set i 0} {$i < [llength $xs]} {incr i} {
    if {[lindex $xs $i] >= $x1 && [lindex $xs $i] < $x2} { lappend columns $i }
  }
  set rows {}
  for {set j 0} {$j < [llength $ys]} {incr j} {
    if {[lindex $ys $j] >= $y1 && [lindex $ys $j] < $y2} { lappend rows $j }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getRoutingLevel] < [$first getRoutingLevel] || [$layer getRoutingLevel] > [$last getRoutingLevel]} continue
    set usage 0.0
    set capacity 0.0
    set worst 0.0
    set over 0
    foreach i $columns {
      foreach j $rows {
        set cell_capacity [$grid getCapacity $layer $i $j]
        set cell_usage [$grid getUsage $layer $i $j]
        set usage [expr {$usage + $cell_usage}]
        set capacity [expr {$capacity + $cell_capacity}]
        if {$cell_usage > $cell_capacity} { incr over }
        if {$cell_capacity > 0} { set worst [expr {max($worst, $cell_usage / $cell_capacity)}] }
      }
    }
    set total_usage [expr {$total_usage + $usage}]
    set total_capacity [expr {$total_capacity + $capacity}]
    incr total_over $over
    append line [format " %s %3.0f%%/%3.0f%%" [$layer getName] \
      [expr {$capacity > 0 ? 100 * $usage / $capacity : 0}] [expr {100 * $worst}]]
  }
  append line [format "  all %3.0f%%, %d over" [expr {$total_capacity > 0 ? 100 * $total_usage / $total_capacity : 0}] $total_over]
  return $line
}

# Spine by rows, the keep-out and a 10 um ring around it, M7 over the partitions
set west_edge 0
set east_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set spine_west [expr {$west_edge / $dbu}]
set spine_east [expr {$east_edge / $dbu}]
set die_width [expr {[[$block getDieArea] xMax] / $dbu}]
set die_height [expr {[[$block getDieArea] yMax] / $dbu}]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq [$tech findLayer [lindex $route_signal 1]]} {
    set keepout [$obstruction getBBox]
  }
}
set keepout_box [lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] {expr {$value / $dbu}}]
lassign $keepout_box kx1 ky1 kx2 ky2

set lines [list "layer use: mean/worst gcell, per routing layer"]
set band [expr {$die_height / 8}]
for {set i 0} {$i < 8} {incr i} {
  set y1 [expr {$i * $band}]
  lappend lines [congestion [format "spine %3.0f-%3.0f um" $y1 [expr {$y1 + $band}]] \
    [list $spine_west $y1 $spine_east [expr {$y1 + $band}]]]
}
lappend lines [congestion "keep-out" $keepout_box]
lappend lines [congestion "keep-out west side" [list $spine_west $ky1 $kx1 $ky2]]
lappend lines [congestion "keep-out east side" [list $kx2 $ky1 $spine_east $ky2]]
lappend lines [congestion "keep-out 10 um south" [list $spine_west [expr {$ky1 - 10}] $spine_east $ky1]]
lappend lines [congestion "keep-out 10 um north" [list $spine_west $ky2 $spine_east [expr {$ky2 + 10}]]]
lappend lines [congestion "west partitions" [list 0 0 $spine_west $die_height]]
lappend lines [congestion "east partitions" [list $spine_east 0 $die_width $die_height]]
set file [open $out_dir/reports/congestion_map.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
estimate_parasitics -global_routing

# Repair, and route again only what moved. Slew on the extracted
# parasitics read up to 160 ps worse than here, on long nets of the
# placement's repair buffers, hence the margin.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $grt_setup_margin -skip_last_gasp
if {$grt_hold_repair} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $grt_hold_margin -setup_margin $grt_setup_margin \
    -max_buffer_percent $hold_buffer_percent
  set_dont_use $hold_cells
}
global_route -start_incremental
fence_new_cells
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/grt_electrical.txt
write_db $out_dir/grt.odb
clock_report $out_dir/reports/grt_clock.txt
