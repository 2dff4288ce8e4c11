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

# Transition at every partition input but the clock, at the slow corner,
# against the limit that the partition's constraints assume
proc partition_input_slew {path limit} {
  global blocks
  set entries {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"} continue
      if {[get_nets -quiet -of_objects $pin] eq ""} continue
      lappend entries [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
  set entries [lsort -real -decreasing -index 0 $entries]
  set over 0
  set groups {}
  foreach entry $entries {
    lassign $entry slew name
    if {$slew > $limit} { incr over }
    regsub {\[\d+\]$} [lindex [split $name /] end] {} port
    if {![dict exists $groups $port]} { dict set groups $port $entry }
  }
  set file [open $path w]
  puts $file [format "%d partition input pins, %d over %.0f ps, worst %.1f ps at %s" \
    [llength $entries] $over $limit {*}[lindex $entries 0]]
  puts $file "\nworst pin of each port"
  dict for {port entry} $groups { puts $file [format "  %-14s %7.1f ps  %s" $port {*}$entry] }
  puts $file "\nworst pins"
  foreach entry [lrange $entries 0 19] { puts $file [format "  %7.1f ps  %s" {*}$entry] }
  close $file
  set file [open $path]
  puts [read $file]
  close $file
}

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

# Legalization and the new routes lengthen some nets after their repair,
# which then lack the margin: in the second layout two nets of about 150 um
# on M3 along the spine read 330 ps at sign-off. Slew is repaired once more
# on the final routes.
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
fence_new_cells
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_slew.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/grt_electrical.txt
write_db $out_dir/grt.odb
clock_report $out_dir/reports/grt_clock.txt
partition_input_slew $out_dir/reports/grt_partition_inputs.txt $partition_input_slew

# The partitions' scan outputs are held at 0 in func, so no path may end
# at a scan_out port in that mode
report_checks -to [get_ports {scan_out[*]}] -path_delay max -digits 1 > $out_dir/reports/grt_scan_out.txt

# Pins inside the repair margin of the kit's limit, which extraction can
# push over it
set_max_transition [expr {0.01 * (100 - $repair_slew_margin) * $kit_max_slew}] [current_design]
report_check_types -max_slew -violators > $out_dir/reports/grt_slew_margin.txt
