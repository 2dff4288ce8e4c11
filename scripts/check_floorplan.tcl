# Floorplan and scan targets, held against a level's database and the flow's
# settings. STAGE names the database; TEST=1 also plants faults in a copy
# under build/flow/check_test and requires the check to find each of them.
source flow/load.tcl
set stage $::env(STAGE)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out_dir/$stage.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}
set notes {}

proc fail {message} { lappend ::failures $message }
proc note {message} { lappend ::notes $message }
proc um {value} { return [expr {$value / $::dbu}] }
proc box_um {box} { return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }
proc level {name} { return [[$::tech findLayer $name] getRoutingLevel] }

# The BTerms that match any of the patterns
proc ports {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      # A bit name such as scan_in[1] is taken literally, since string match
      # reads its brackets as a character class
      if {$pattern eq [$bterm getName] || [string match $pattern [$bterm getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# Routing layers and power layers, from the settings and from the database
set max_signal [expr {$design eq "evc_part" ? "M6" : "M7"}]
set top_supply [expr {$design eq "evc_part" ? "M6" : "M9"}]
if {[lindex $route_signal 1] ne $max_signal || [lindex $route_clock 1] ne $max_signal} {
  fail "routing layers end at [lindex $route_signal 1] (clock [lindex $route_clock 1]), not $max_signal"
}
if {[$block getMaxRoutingLayer] != [level $max_signal]} {
  fail "the database routes signals up to level [$block getMaxRoutingLayer], not $max_signal"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > [level $max_signal]} {
        fail "pin [$bterm getName] lies on [$layer getName], above $max_signal"
      }
    }
  }
}
set supply_layers {}
foreach net {VDD VSS} {
  set found [$block findNet $net]
  if {$found eq "NULL"} {
    fail "no supply net $net"
    continue
  }
  foreach swire [$found getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set name [[$sbox getTechLayer] getName]
      if {$name ni $supply_layers} { lappend supply_layers $name }
    }
  }
}
foreach name $supply_layers {
  if {[level $name] > [level $top_supply]} { fail "supply straps on $name, above $top_supply" }
}
if {$design eq "evc_inter"} {
  foreach name {M8 M9} {
    if {$name ni $supply_layers} { fail "no power mesh on $name" }
  }
}
note "supply layers: [lsort $supply_layers]"

# Scan chains: every flop is a scan flop on a chain from its scan_in port,
# through SI and QN, to the scan-out gate; buffers and inverters may sit between
proc next_loads {net} {
  set loads {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current in $seen} continue
    lappend seen $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    if {[string match SDFH* [$master getName]]} {
      dict set flops [$inst getName] 0
    } else {
      fail "flop [$inst getName] ([$master getName]) is not a scan flop"
    }
  }
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port "scan_in\[[expr {$scan_chain_base + $chain}]\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no scan port $port"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while 1 {
    set next {}
    foreach load [next_loads $net] {
      if {[[$load getMTerm] getName] eq "SI"} { lappend next $load }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      fail "chain $chain forks after $length flops"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {![dict exists $flops [$inst getName]] || [dict get $flops [$inst getName]]} {
      fail "chain $chain meets [$inst getName] twice or off the flop list"
      break
    }
    dict set flops [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set tail_reaches_gate 0
  foreach load [next_loads $net] {
    if {[string match AND* [[[$load getInst] getMaster] getName]]} { set tail_reaches_gate 1 }
  }
  if {!$tail_reaches_gate} { fail "chain $chain does not end on the scan-out gate" }
  lappend lengths $length
}
set missing [llength [dict filter $flops value 0]]
if {$missing} { fail "$missing scan flops are on no chain" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are unbalanced: $lengths"
}
note "scan chains: $lengths (each stage inverts)"

set die [$block getDieArea]
set core [$block getCoreArea]

if {$design eq "evc_part"} {
  # Utilization and aspect
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  # The target is the floorplan's, held at placement; the tree, the repairs
  # and the ECO add cells after it, so a final database only reports it
  if {$stage ni {floorplan pdn gpl place}} {
    note [format "utilization after placement is not held to the floorplan's %.0f%%" [expr {100 * $fp_utilization}]]
  } elseif {abs($utilization - $fp_utilization) > 0.05} {
    fail [format "utilization %.1f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $fp_utilization}]]
  }
  set aspect [expr {double([$core dx]) / [$core dy]}]
  if {abs($aspect - $fp_aspect) > 0.1} { fail [format "aspect %.2f, target %.2f" $aspect $fp_aspect] }
  note [format "utilization %.1f%%, aspect %.2f, core %.1f x %.1f um" [expr {100 * $utilization}] $aspect \
    [um [$core dx]] [um [$core dy]]]

  # Window banks: list 0 north, list 1 south, at the end away from the spine,
  # signal pins facing the spine with a clear channel in front of them
  set spine_right [expr {$fp_spine_edge eq "right"}]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $srams} { lappend banks $inst }
  }
  if {[llength $banks] != 8} { fail "[llength $banks] window banks, not 8" }
  foreach inst $banks {
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set pins_x 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pins_x [expr {$pins_x + [um [[$iterm getBBox] xCenter]]}]
      incr count
    }
    set pins_x [expr {$pins_x / $count}]
    set facing [expr {$spine_right ? $pins_x > ($x1 + $x2) / 2 : $pins_x < ($x1 + $x2) / 2}]
    if {!$facing} { fail "bank [$inst getName] ([$inst getOrient]) has its pins away from the spine" }
    set north [expr {$y2 > [um [$core yMax]] - 1.0}]
    set south [expr {$y1 < [um [$core yMin]] + 1.0}]
    if {$index < 4 && !$north} { fail "list 0 bank [$inst getName] is not on the north edge" }
    if {$index >= 4 && !$south} { fail "list 1 bank [$inst getName] is not on the south edge" }
    set from_far_edge [expr {$spine_right ? $x1 - [um [$core xMin]] : [um [$core xMax]] - $x2}]
    set slot [expr {$index % 4}]
    set pitch [expr {[um [[$inst getMaster] getWidth]] + $fp_sram_channel}]
    if {$from_far_edge > $slot * $pitch + 0.2} {
      fail [format "bank %s lies %.2f um from the far edge, not packed at the end away from the spine" [$inst getName] $from_far_edge]
    }
    set pin_edge [expr {$spine_right ? $x2 : $x1}]
    foreach other $banks {
      if {$other eq $inst} continue
      lassign [box_um [$other getBBox]] ox1 oy1 ox2 oy2
      if {$oy1 >= $y2 || $oy2 <= $y1} continue
      set gap [expr {$spine_right ? $ox1 - $pin_edge : $pin_edge - $ox2}]
      if {$gap >= 0 && $gap < $fp_sram_channel - 0.01} {
        fail [format "bank %s has %.2f um in front of its pins" [$inst getName] $gap]
      }
    }
  }

  # Pins: all on the spine-facing edge; wide buses in the outer thirds and
  # outside the middle 30 um, which holds clock, reset and quasi-static pins
  set edge_x [expr {$spine_right ? [um [$die xMax]] : [um [$die xMin]]}]
  set height [um [$die dy]]
  set middle_low [expr {($height - $fp_middle_band) / 2}]
  set middle_high [expr {($height + $fp_middle_band) / 2}]
  set middle [ports $fp_pins_middle]
  foreach bterm [ports *] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [um [$box yCenter]]
    if {abs([um [expr {$spine_right ? [$box xMax] : [$box xMin]}]] - $edge_x) > 0.01} {
      fail "pin [$bterm getName] is not on the spine-facing edge"
    }
    set in_middle [expr {$y >= $middle_low && $y <= $middle_high}]
    if {$bterm in $middle} {
      if {!$in_middle} { fail "pin [$bterm getName] is outside the middle $fp_middle_band um" }
    } elseif {$in_middle || ($y > $height / 3 && $y < 2 * $height / 3)} {
      fail "wide pin [$bterm getName] lies at [format %.2f $y] um, outside the outer thirds"
    }
  }
}

if {$design eq "evc_inter"} {
  # Partitions: four rows of pairs, west as drawn, east mirrored
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
      regexp {(\d+)$} [$inst getName] -> index
      dict set parts $index $inst
    }
  }
  if {[dict size $parts] != 8} { fail "[dict size $parts] partitions, not 8" }
  dict for {index inst} $parts {
    set expected [expr {$index % 2 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} { fail "[$inst getName] is [$inst getOrient], not $expected" }
  }
  for {set row 0} {$row < 4} {incr row} {
    lassign [box_um [[dict get $parts [expr {2 * $row}]] getBBox]] wx1 wy1 wx2 wy2
    lassign [box_um [[dict get $parts [expr {2 * $row + 1}]] getBBox]] ex1 ey1 ex2 ey2
    if {abs($wy1 - $ey1) > 0.01} { fail "row [expr {$row + 1}] pair is not aligned" }
    set spine [expr {$ex1 - $wx2}]
    if {abs($spine - $fp_spine_width) > 0.5} { fail [format "spine in row %d is %.2f um" [expr {$row + 1}] $spine] }
    if {$row > 0} {
      set gap [expr {$wy1 - $south_top}]
      if {$gap > 10.0 + 1e-6 || $gap < 0} {
        fail [format "channel between rows %d and %d is %.3f um" $row [expr {$row + 1}] $gap]
      }
      note [format "channel between rows %d and %d: %.3f um" $row [expr {$row + 1}] $gap]
    }
    set south_top $wy2
    set row_box($row) [list $wy1 $wy2]
  }
  set spine_west [um [[[dict get $parts 0] getBBox] xMax]]
  set spine_east [um [[[dict get $parts 1] getBBox] xMin]]

  # Keep-out: 25 um square centred on row 3, east side 5 um inside the
  # spine's east edge, blocked for placement and for M1 to M7
  set size [dict get $fp_keepout size]
  lassign $row_box(2) r3y1 r3y2
  set x2 [expr {$spine_east - [dict get $fp_keepout east_inset]}]
  set expected [list [expr {$x2 - $size}] [expr {($r3y1 + $r3y2 - $size) / 2}] $x2 [expr {($r3y1 + $r3y2 + $size) / 2}]]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [box_um [$blockage getBBox]]
    set match 1
    foreach a $box b $expected { if {abs($a - $b) > 0.01} { set match 0 } }
    if {$match && ![$blockage isSoft]} { set found 1 }
  }
  if {!$found} { fail "no hard placement blockage at the keep-out [format {%.2f %.2f %.2f %.2f} {*}$expected]" }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [box_um [$obstruction getBBox]]
    set match 1
    foreach a $box b $expected { if {abs($a - $b) > 0.01} { set match 0 } }
    if {$match} { lappend blocked [[$obstruction getBBox] getTechLayer] }
  }
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    if {[$tech findLayer $name] ni $blocked} { fail "keep-out is open on $name" }
  }
  lassign $expected kx1 ky1 kx2 ky2
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} { fail "[$inst getName] lies in the keep-out" }
  }

  # Ports at the spine's ends
  foreach {edge patterns} [list bottom {fill_* desc_* axi_* clk aclk rst_n aresetn scan_*} top {pred_*}] {
    foreach bterm [ports $patterns] {
      lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] x1 y1 x2 y2
      set on_edge [expr {$edge eq "bottom" ? $y1 <= [um [$die yMin]] + 0.01 : $y2 >= [um [$die yMax]] - 0.01}]
      if {!$on_edge || $x1 < $spine_west || $x2 > $spine_east} {
        fail "port [$bterm getName] is not on the $edge end of the spine"
      }
    }
  }

  # Pipeline stages inside their fences, S1 and S2 between their rows
  set fence_boxes {}
  foreach {name place} $fp_stage_regions {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      fail "no region $name"
      continue
    }
    lassign [box_um [lindex [$region getBoundaries] 0]] rx1 ry1 rx2 ry2
    # Exclusive fences that overlap leave their shared area to either group
    foreach {other ox1 oy1 ox2 oy2} $fence_boxes {
      if {$rx1 < $ox2 && $ox1 < $rx2 && $ry1 < $oy2 && $oy1 < $ry2} { fail "regions $other and $name overlap" }
    }
    lappend fence_boxes $name $rx1 $ry1 $rx2 $ry2
    if {[dict exists $place between]} {
      lassign [dict get $place between] south north
      lassign $row_box([expr {$south - 1}]) -> south_top
      lassign $row_box([expr {$north - 1}]) north_bottom
      if {$ry1 > $south_top || $ry2 < $north_bottom} { fail "region $name is not between rows $south and $north" }
    }
    if {$ry2 > $ky1 && $ry1 < $ky2 && $rx2 > $kx1 && $rx1 < $kx2} { fail "region $name meets the keep-out" }
    set members 0
    foreach inst [$block getInsts] {
      if {![name_matches [$inst getName] [dict get $place match] [expr {[dict exists $place bits] ? [dict get $place bits] : {}}]]} continue
      incr members
      lassign [box_um [$inst getBBox]] x1 y1 x2 y2
      if {$x1 < $rx1 - 0.01 || $x2 > $rx2 + 0.01 || $y1 < $ry1 - 0.01 || $y2 > $ry2 + 0.01} {
        fail "[$inst getName] lies outside region $name"
      }
    }
    if {$members == 0} { fail "no instance matches [dict get $place match]" }
    note [format "region %s %.1f-%.1f um: %d instances" $name $ry1 $ry2 $members]
  }
}

foreach message $notes { puts "note: $message" }
foreach message [lrange $failures 0 49] { puts "FAIL $message" }
if {[llength $failures]} {
  puts "check_floorplan $design $stage: [llength $failures] failures"
  exit 1
}
puts "check_floorplan $design $stage: PASS"

# Test mode: plant one fault of each kind in a copy and require the check to see them
if {[info exists ::env(TEST)] && $design eq "evc_part"} {
  set test_dir build/flow/check_test
  file mkdir $test_dir
  set config [open $test_dir/config.tcl w]
  puts $config "source $::env(FLOW_CONFIG)"
  puts $config "set route_signal {M2 M7}"
  close $config

  set bank [lindex $banks 0]
  $bank setPlacementStatus PLACED
  $bank setOrient R0
  set bpin [lindex [[$block findBTerm {fill_data[0]}] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set y [expr {[$die yCenter]}]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - 200}] [expr {$y - 16}] [$die xMax] [expr {$y + 16}]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SI] disconnect
      break
    }
  }
  write_db $test_dir/bad.odb

  set status [catch {exec env FLOW_CONFIG=$test_dir/config.tcl CHECK_DB=$test_dir/bad.odb STAGE=$stage \
    openroad -no_init -exit scripts/check_floorplan.tcl 2>@1} output]
  set expected {
    "routing layers end at M7"
    "has its pins away from the spine"
    "wide pin fill_data\[0\]"
    "scan flops are on no chain"
  }
  set missed {}
  foreach text $expected {
    if {[string first $text $output] < 0} { lappend missed $text }
  }
  if {!$status || [llength $missed]} {
    puts $output
    puts "check_floorplan test: the planted faults were not all found (missed: $missed)"
    exit 1
  }
  foreach line [split $output \n] { if {[string match FAIL* $line]} { puts "planted: $line" } }
  puts "check_floorplan test: every planted fault fails the check"
}
