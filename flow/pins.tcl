# Pins in the given order along a stretch of one die edge, spread evenly
# over every second track of the given layers

proc place_edge_pins {names edge low high layers} {
  suppress_message PPL 70
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [expr {double([$block micronsToDbu 1.0])}]
  set die [$block getDieArea]
  set along_y [expr {$edge in {left right}}]

  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$along_y ? [$grid getGridY] : [$grid getGridX]}]
    set step 0
    foreach track $tracks {
      set at [expr {$track / $dbu}]
      if {$at < $low + 0.5 || $at > $high - 0.5} continue
      if {[incr step] % 2} { lappend slots [list $at $layer_name [$layer getWidth]] }
    }
  }
  set slots [lsort -real -index 0 $slots]
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "$count pins do not fit $edge $low-$high on $layers ([llength $slots] slots)"
  }

  set depth 0.2
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $slots [expr {int(($k + 0.5) * [llength $slots] / $count)}]] at layer width
    set width [expr {$width / $dbu}]
    switch $edge {
      left   { set location [list 0 $at]; set size [list $depth $width] }
      right  { set location [list [expr {[$die xMax] / $dbu}] $at]; set size [list $depth $width] }
      bottom { set location [list $at 0]; set size [list $width $depth] }
      top    { set location [list $at [expr {[$die yMax] / $dbu}]]; set size [list $width $depth] }
    }
    place_pin -pin_name [lindex $names $k] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
  }
}

# Port names from patterns; bus[low:high] lists the bits in that order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$bus\[$bit\]" }
    } elseif {![regexp {[*?]} $pattern]} {
      lappend names $pattern
    } else {
      # By name: the port objects themselves sort by their addresses, which
      # change from one session to the next
      lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
  }
  return $names
}
