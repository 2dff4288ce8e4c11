# Top clock trees of the 1100 MHz grade, then setup and hold repair. The
# balancing steps are release 1.0's, copied so that the release scripts stay as
# their stamps read them; the spine, trunk and hold handling are the grade's.
source flow/load.tcl
source flow/report.tcl
source flow/evc_inter_clock_report.tcl
source flow/evc_inter_fences.tcl
read_stage place
set_wire_rc -clock -layer $cts_wire_layer
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The tree builder would balance the partitions' clock pins with the top's
# registers and leave the partitions' own registers a whole internal tree
# later. The pins are taken off the clock here and get a trunk of their own.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} continue
  set iterm [$inst findITerm clk]
  set clock_net [$iterm getNet]
  $iterm disconnect
  lappend partition_pins $iterm
}

# Register trees of clk and aclk. Each branch of the H-tree takes the
# sinks nearest to it: with the default cap of 60% of a region's sinks on
# one branch, clusters beside the north half of the spine hung on branches
# 250 um south of them, and their registers (up to 721 ps at SS) set the
# balancing target of the whole tree (663 ps, against 537 ps without it).
configure_cts_characterization -max_slew $cts_max_slew
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -clustering_unbalance_ratio 1.0 \
  -balance_levels -no_insertion_delay

# Clock spine and partition trunk. The port sits at the south edge, so the
# shared part of both trees runs half the die's height: it goes up in long
# steps of the strongest buffer, and so does the H-tree to the partition
# rows, with no repeater between. The clock-net repair below would put a
# weak repeater every 60 um there (181 ps from the port to the middle at SS,
# and 390 to 460 ps to the partitions' clock pins), and it stops on a
# dont-touch net, so its repeaters are taken off the trunk after each run.
proc trunk_buffer {name master x y input} {
  global block dbu trunk_buffers
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend trunk_buffers $name
  return $net
}

# A chain of buffers from (x, y1) towards y2, one every pitch
proc trunk_chain {name x y1 y2 input} {
  global cts_root_buffer cts_trunk_pitch
  set steps [expr {int(ceil(abs($y2 - $y1) / $cts_trunk_pitch))}]
  set net $input
  for {set i 0} {$i < $steps} {incr i} {
    set y [expr {$y1 + ($y2 - $y1) * $i / double($steps)}]
    set net [trunk_buffer ${name}_$i $cts_root_buffer $x $y $net]
  }
  return $net
}

set trunk_buffers {}
set rows {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend rows [expr {$y / $dbu}] $iterm
}
set row_ys [lsort -real [dict keys $rows]]
if {[llength $row_ys] != 4} { error "expected four rows of partition clock pins, found [llength $row_ys]" }
set clk_root [$block findInst clkbuf_0_clk]
set port_net [[$block findBTerm clk] getNet]
if {[[$clk_root findITerm A] getNet] ne $port_net} { error "the register tree's root is not on the clk port's net" }
set spine_x [expr {$cts_trunk_offset + [tcl::mathfunc::min {*}[lmap iterm $partition_pins {lindex [$iterm getAvgXY] 1}]] / $dbu}]
set middle_y [expr {([lindex $row_ys 1] + [lindex $row_ys 2]) / 2}]
lassign [[[$block findBTerm clk] getBBox] ll] port_x port_y
set port_y [expr {$port_y / $dbu + $cts_trunk_port_gap}]

# Port to the middle of the spine
[$clk_root findITerm A] disconnect
set split_net [trunk_chain clk_spine $spine_x $port_y $middle_y $port_net]
[$clk_root findITerm A] connect $split_net

# Middle to the halves and rows
set middle_net [trunk_buffer clk_trunk_middle $cts_root_buffer $spine_x $middle_y $split_net]
foreach half {south north} pair {{0 1} {2 3}} {
  lassign [lmap i $pair {lindex $row_ys $i}] y1 y2
  set half_y [expr {($y1 + $y2) / 2}]
  set feed [trunk_chain clk_trunk_${half}_feed $spine_x [expr {($middle_y + $half_y) / 2}] $half_y $middle_net]
  set half_net [trunk_buffer clk_trunk_$half $cts_root_buffer $spine_x $half_y $feed]
  foreach i $pair {
    set y [lindex $row_ys $i]
    set row_net [trunk_buffer clk_trunk_row[expr {$i + 1}] $cts_root_buffer $spine_x $y $half_net]
    foreach iterm [dict get $rows $y] { $iterm connect $row_net }
  }
}
proc strip_trunk {} {
  global block trunk_buffers
  set removed 0
  foreach name $trunk_buffers {
    while {1} {
      set repeater ""
      foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(wire|max_length)\d+$} [[$iterm getInst] getName]]} {
          set repeater [[$iterm getInst] getName]
          break
        }
      }
      if {$repeater eq ""} break
      remove_buffers $repeater
      incr removed
    }
  }
  puts "clock trunk: $removed repeaters taken off"
}
puts "clock trunk: [llength $trunk_buffers] buffers, spine at x $spine_x um"
estimate_parasitics -placement
repair_clock_nets
strip_trunk
fence_new_cells
detailed_placement

# Propagated clocks from here on. The constraints are read again only once
# the trees are balanced, since each reading moves the port budgets.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean latency of the partitions' registers at a corner: their clock pins'
# arrival plus the view's latency
proc partition_latency {corner} {
  global partition_pins
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $partition_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set sum [expr {$sum + [sta::time_sta_ui [dict get $times clk $corner]]}]
  }
  return [expr {$sum / [llength $partition_pins] + [view_latency $corner]}]
}

# The tree's root input on a clock port's net
proc tree_root {net} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $roots] != 1} { error "[$net getName] drives [llength $roots] trees: $roots" }
  return [lindex $roots 0]
}

# Delay a tree by buffers in front of its root. The chain's cells scale
# between the corners unlike the tree's wires, so the length is the one
# with the least worst difference from the target over SS and FF. Two
# buffers go in one at a time to measure the step at each corner (the first
# also unloads the port's driver), and the rest are predicted from it.
proc delay_tree {label root_pin target measure} {
  global cts_delay_buffer cts_balance_stages corners
  set stages 0
  set history {}
  set count 1
  while {1} {
    set misses [lmap corner $corners {expr {[{*}$measure $corner] - [{*}$target $corner]}}]
    lappend history $misses
    set worst [tcl::mathfunc::max {*}[lmap miss $misses {expr {abs($miss)}}]]
    if {$stages < 2} {
      if {$stages == 0 && [lindex $misses 0] >= 0} break
      set count 1
    } else {
      set steps [lmap now [lindex $history end] before [lindex $history end-1] {expr {max(0.5, ($now - $before) / $count)}}]
      set count 0
      set best $worst
      for {set more 1} {$stages + $more <= $cts_balance_stages} {incr more} {
        set predicted [tcl::mathfunc::max {*}[lmap miss $misses step $steps {expr {abs($miss + $more * $step)}}]]
        if {$predicted < $best} {
          set best $predicted
          set count $more
        }
      }
      if {$count == 0} break
    }
    for {set i 0} {$i < $count} {incr i} {
      set buffer [insert_buffer -buffer_cell $cts_delay_buffer -load_pins [get_pins $root_pin] \
        -buffer_name ${label}_delay -net_name ${label}_delay_net]
      set root_pin [get_full_name $buffer]/A
      incr stages
    }
    estimate_parasitics -placement
  }
  puts [format "%s: %d delay stages, off the target by %s ps at %s" $label $stages \
    [join [lmap miss $misses {format %.1f $miss}] " and "] [join $corners " and "]]
  return $stages
}

# Registers behind a clock gate sit a whole gated subtree later than the
# free ones, which the tree builder balances only by buffer levels: 90 to
# 290 ps here. Each gate's clock pin is moved up its branch of the tree to
# the buffer whose output comes closest to the free registers' mean less
# the gate's own subtree. The long wire to a far buffer left a gate's clock
# pin at 700 ps of slew, so the wires are repaired after each pass and the
# next pass measures again. The tree's own wires are repaired there too, at
# 60 um: the default of 151 um left leaves that reach registers spread along
# the spine at up to 190 ps of slew at typical.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[clock_sinks [$output getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc iterm_latency {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [pin_clock_latency $pin clk $corner]
}

proc mean_latency {iterms corner} {
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [iterm_latency $iterm $corner]}] }
  return [expr {$sum / [llength $iterms]}]
}

proc balance_gates {corner} {
  global block dbu cts_gate_tap_reach
  set gates {}
  set free {}
  foreach iterm [clock_sinks [[[$block findInst clkbuf_0_clk] findITerm Y] getNet]] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[string match ICG* [$master getName]]} {
      lappend gates $iterm
    } else {
      lappend free $iterm
    }
  }
  set target [mean_latency $free $corner]
  foreach gate $gates {
    set gated [clock_sinks [[[$gate getInst] findITerm GCLK] getNet]]
    set subtree [expr {[mean_latency $gated $corner] - [iterm_latency $gate $corner]}]
    set wanted [expr {$target - $subtree}]

    # Buffers up the gate's branch, with their output latency
    set best_net [$gate getNet]
    set best [iterm_latency $gate $corner]
    set net [$gate getNet]
    lassign [$gate getAvgXY] found gate_x gate_y
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} break
      lassign [$driver getAvgXY] found x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > $cts_gate_tap_reach * $dbu} break
      set pin [get_pins [$buffer getName]/[[$driver getMTerm] getName]]
      set latency [pin_clock_latency $pin clk $corner]
      if {abs($latency - $wanted) < abs($best - $wanted)} {
        set best $latency
        set best_net $net
      }
      if {[$buffer getName] eq "clkbuf_0_clk"} break
      set net [[$buffer findITerm A] getNet]
    }
    if {$best_net ne [$gate getNet]} {
      $gate disconnect
      $gate connect $best_net
    }
    puts [format "%s: subtree %.1f ps, clock pin wanted at %.1f ps, on %s at %.1f ps" \
      [[$gate getInst] getName] $subtree $wanted [$best_net getName] $best]
  }
}
set corner [lindex $corners 0]
foreach pass {1 2 3} {
  balance_gates $corner
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $cts_clock_wire_length
  strip_trunk
  estimate_parasitics -placement
}

# The tree builder leaves the registers at the north end of the spine up
# to 250 ps after those at the south end, while every port register must
# lie within 50 ps of the mean. The late end sets the pace: each branch of
# the register tree is delayed, as near the root as it can be, until its
# latest register reaches the latest registers' arrival. The delay goes in
# front of the branch's buffer, or of its clock gate. The registers at the
# north edge can be given a lead over the rest, inside the port window,
# because their inputs (pred_ready, and rst_n from the south edge) are timed
# from the mean arrival and have the longest way to go.
proc branch_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend children [list $iterm [$output getNet]] }
    } elseif {[string match ICG* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} { lappend children [list $iterm $gated] }
    }
  }
  return $children
}

# Latest arrival in a branch, at the north edge and elsewhere
proc branch_latest {net corner} {
  global branch_north branch_rest sink_latencies north_y dbu
  set north -1e9
  set rest -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set latency [iterm_latency $iterm $corner]
    lappend sink_latencies $latency
    lassign [[$iterm getInst] getLocation] x y
    if {$y > $north_y} {
      set north [expr {max($north, $latency)}]
    } else {
      set rest [expr {max($rest, $latency)}]
    }
  }
  foreach child [branch_children $net] {
    lassign [branch_latest [lindex $child 1] $corner] child_north child_rest
    set north [expr {max($north, $child_north)}]
    set rest [expr {max($rest, $child_rest)}]
  }
  set branch_north([$net getName]) $north
  set branch_rest([$net getName]) $rest
  return [list $north $rest]
}

# Delay that a branch can take: the least room of its registers
proc branch_room {name target} {
  global branch_north branch_rest cts_north_lead
  return [expr {min($target - $branch_north($name), $target - $cts_north_lead - $branch_rest($name))}]
}

proc plan_branch_delays {net target step added} {
  global branch_plan
  foreach child [branch_children $net] {
    lassign $child input child_net
    set here $added
    set room [branch_room [$child_net getName] $target]
    if {$room < 1e8} {
      set count [expr {int(floor(($room - $added) / $step + 0.25))}]
      if {$count > 0} {
        lappend branch_plan [list [[$input getInst] getName]/[[$input getMTerm] getName] $count \
          [$child_net getName] $room $added]
        set here [expr {$added + $count * $step}]
      }
    }
    plan_branch_delays $child_net $target $step $here
  }
}

set north_y [expr {[[$block getDieArea] yMax] - round($cts_north_reach * $dbu)}]
set corner [lindex $corners 0]
set root_net [[[$block findInst clkbuf_0_clk] findITerm Y] getNet]
# The first pass aims short with a longer step, and each later one takes
# the step measured on the branches that the pass before delayed alone
set step [expr {1.3 * $cts_branch_step}]
set branch_plan {}
foreach pass {1 2 3 4} {
  array unset branch_north
  array unset branch_rest
  set sink_latencies {}
  branch_latest $root_net $corner
  set sorted [lsort -real $sink_latencies]
  set target [lindex $sorted [expr {int(0.995 * ([llength $sorted] - 1))}]]
  set measured {}
  foreach entry $branch_plan {
    lassign $entry pin count net_name before added
    if {$added == 0 && [info exists branch_north($net_name)]} {
      lappend measured [expr {($before - [branch_room $net_name $previous_target]) / $count}]
    }
  }
  if {[llength $measured]} { set step [expr {max(5.0, [tcl::mathop::+ {*}$measured] / [llength $measured])}] }
  if {$pass == 1} { set first_target $target }
  # The target stays where the first pass found it, so that overshoot does not creep
  set target $first_target
  set previous_target $target
  puts [format "branch balancing pass %d: registers %.1f to %.1f ps, target %.1f ps, %.1f ps a stage" \
    $pass [lindex $sorted 0] [lindex $sorted end] $target $step]
  set branch_plan {}
  plan_branch_delays $root_net $target $step 0.0
  if {![llength $branch_plan]} break
  set stages 0
  foreach entry $branch_plan {
    lassign $entry pin count
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cts_delay_buffer -load_pins [get_pins $pin] \
        -buffer_name clk_branch_delay -net_name clk_branch_delay_net
      incr stages
    }
  }
  estimate_parasitics -placement
  puts "branch balancing pass $pass: $stages delay stages on [llength $branch_plan] branches"
}
fence_new_cells
detailed_placement
estimate_parasitics -placement

# The top's clk registers on the partitions' registers, or the trunk later
# where the top's registers already come after them
set corner [lindex $corners 0]
set top_latency [mean_clock_arrival clk $corner]
set part_latency [partition_latency $corner]
puts [format "before balancing at %s: top clk registers %.1f ps, partition registers %.1f ps (view %.1f)" \
  $corner $top_latency $part_latency [view_latency $corner]]
if {$part_latency > $top_latency} {
  delay_tree clk_registers clkbuf_0_clk/A partition_latency {mean_clock_arrival clk}
} else {
  delay_tree clk_partitions clk_trunk_middle/A {mean_clock_arrival clk} partition_latency
}

# aclk to the insertion of the clk registers that exchange data with it,
# which sit nearer the root than the clk registers' mean
proc crossing_clk_pins {} {
  set pins {}
  foreach {from to} {clk aclk aclk clk} {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
      set pin [expr {$from eq "clk" ? [[[$end path] start_path] pin] : [$end pin]}]
      if {[catch {register_clock_pin $pin} clock_pin]} continue
      dict set pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $pins]
}
proc crossing_latency {corner} {
  global crossing_pins
  set sum 0.0
  foreach pin $crossing_pins { set sum [expr {$sum + [pin_clock_latency $pin clk $corner]}] }
  return [expr {$sum / [llength $crossing_pins]}]
}
set crossing_pins [crossing_clk_pins]
set aclk_net [[$block findBTerm aclk] getNet]
delay_tree aclk_registers [tree_root $aclk_net] crossing_latency {mean_clock_arrival aclk}
fence_new_cells
detailed_placement

# Scan outputs get their port buffers here, because buffer_ports skips
# ports that case analysis holds constant: the top's own through scan_mode,
# the partitions' through the case analysis on their pins.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set net [odb::dbNet_create $block scan_out_${index}_gated]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] output_scan_out_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  puts "scan_out\[$index\]: port buffer added"
}

# The scan enable reaches every flop from one port buffer. Case analysis
# hides it from repair, so it is lifted while the net gets its buffer tree.
# The partitions' scan outputs, held at 0 on their pins, run the length of
# the spine to their port buffers and get their repeaters here too.
estimate_parasitics -placement
unset_case_analysis [get_ports $case_ports]
unset_case_analysis [get_pins $case_pins]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $case_ports]
set_case_analysis 0 [get_pins $case_pins]
fence_new_cells
detailed_placement

# Port budgets now count from the balanced trees' mean arrival
read_sdc $sdc_func
estimate_parasitics -placement
report_clock_skew -digits 1

# Paths from pred_ready into the collector ahead of repair
report_checks -from [get_ports pred_ready] -path_delay min_max -format full_clock_expanded -digits 1 \
  > $out_dir/reports/cts_pred_ready.txt

# Repair at SS and FF
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
# The kit's hold buffers (HB*xp67) are barred for the rest of the flow,
# because they are weak drivers, but give far more delay per cell
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin \
  -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

# The repair puts a hold cell beside the driver, where it may later take a
# long wire: in the first pass a weak HB4 drove 12 fF and took 146 ps at SS
# on a descriptor input whose hold was then 149 ps over at FF
proc hold_cells_to_loads {reach} {
  global block dbu hold_cells
  set moved 0
  set distance 0.0
  foreach pass {1 2} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $hold_cells} continue
      set net [[$inst findITerm Y] getNet]
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      if {![llength $xs] || [llength [$net getBTerms]]} continue
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      lassign [$inst getLocation] x0 y0
      set step [expr {(abs($x - $x0) + abs($y - $y0)) / $dbu}]
      if {$step < $reach} continue
      set group [$inst getGroup]
      if {$group ne "NULL"} { $group removeInst $inst }
      $inst setLocation $x $y
      if {$pass == 1} { incr moved; set distance [expr {$distance + $step}] }
    }
  }
  puts [format "hold cells: %d moved to their loads, %.0f um in all" $moved $distance]
  fence_new_cells
}
hold_cells_to_loads $cts_hold_cell_reach
detailed_placement
estimate_parasitics -placement

# Endpoints that the repair leaves under the margin (RSZ-0064), such as
# rst_n into reset_south_q, whose port also feeds the AXI slave's
# setup-critical read path, get delay cells at their own pins
proc mend_hold {margin cell rounds setup_guard} {
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # names first: a property query ends the paths' lifetime
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin] {
      set name [get_full_name [$path pin]]
      if {![string match */SI $name]} { dict set found $name [sta::time_sta_ui [$path slack]] }
    }
    set pins {}
    dict for {name slack} $found {
      set setup [get_property [get_pins $name] slack_max]
      if {$setup < $setup_guard} {
        puts [format "mend hold: %s left at %.1f ps, setup only %.1f ps" $name $slack $setup]
        continue
      }
      dict set pins $name $slack
    }
    puts [format "mend hold round %d: %d pins under %.1f ps" $round [dict size $pins] $margin]
    if {![dict size $pins]} break
    dict for {name slack} $pins {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name hold_mend -net_name hold_mend_net
      incr added
    }
    estimate_parasitics -placement
  }
  puts "mend hold: $added delay cells"
}
mend_hold $cts_hold_margin $cts_hold_mend_cell 4 $cts_hold_mend_guard
fence_new_cells
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
write_db $out_dir/cts.odb
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $out_dir/reports/cts_hold_paths.txt
clock_report $out_dir/reports/cts_clock.txt
