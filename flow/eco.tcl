# ECO on the routed database: slew, setup and hold repair on extracted parasitics
source flow/load.tcl
source flow/report.tcl
set step $::env(ECO_STEP)
set eco_keep_wires [expr {[info exists ::env(ECO_KEEP_WIRES)] ? $::env(ECO_KEEP_WIRES) : $eco_keep_wires}]
if {![info exists eco_shift_hold]} { set eco_shift_hold 1 }
# A round reads the database of ECO_SOURCE (the routed one by default) and
# writes its own, named ECO_NAME: a later round repairs what the first
# round's route left
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route"}]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
# The route and unblock steps work on ECO_ROUTE_DB (NAME_repair by default),
# which a level may have given held wires (flow/eco_hold_wires.py)
set route_db [expr {[info exists ::env(ECO_ROUTE_DB)] ? $::env(ECO_ROUTE_DB) : "${eco_name}_repair"}]

proc report_eco {label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "eco %-8s setup WNS %6.1f ps  TNS %8.1f ps  hold WNS %6.1f ps  slew pins %3d  cap pins %3d  cells %d" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $slew $cap [llength [[ord::get_db_block] getInsts]]]
}

# Parasitics of a database, then the constraints, so that the port budgets
# count from the extracted mean arrival
proc read_extracted {spef} {
  global corners
  foreach corner $corners { read_spef -corner $corner $spef }
  set ::clock_tree_built 1
  read_constraints
  foreach corner $corners { read_spef -corner $corner $spef }
}

# Extracted again after the route, for the stage report
proc report_routed {eco_name} {
  global out_dir rcx_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out_dir/$eco_name.spef
  read_extracted $out_dir/$eco_name.spef
  report_eco after
  report_stage $eco_name
}

# Each step runs in a session of its own (ECO_STEP). Extraction drops the
# router's patches from the wires, and the detailed router then read the
# whole block as 650,000 violations, so the repair starts from a database
# that was never extracted.
if {$step eq "extract"} {
  read_db $out_dir/$eco_source.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out_dir/${eco_name}_before.spef

} elseif {$step eq "repair"} {
  read_db $out_dir/$eco_source.odb
  set block [ord::get_db_block]
  read_extracted $out_dir/${eco_name}_before.spef
  report_eco before

  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  set_global_routing_layer_adjustment [join $route_signal -] $grt_adjustment
  global_route -start_incremental

  # Cells that a level moves ahead of the repair (ECO_MOVES lists them in
  # eco_moved), legalized below with the new cells
  if {[info exists ::env(ECO_MOVES)]} { source $::env(ECO_MOVES) }

  # Nets that the repairs change are estimated on placement, and the rest
  # keep their extracted values. Estimates on global routes stopped the
  # fourth layout's repair on a net whose guides missed a pin (RSZ-0074).
  estimate_parasitics -placement
  foreach corner $corners { read_spef -corner $corner $out_dir/${eco_name}_before.spef }

  # Slew and capacitance first: the long nets from the fill and job input
  # buffers and to the output port buffers are resized or split here
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  # A level may keep every buffer of the routed database (ECO_KEEP_BUFFERS):
  # in the top's rebuild the first buffer removed left a pin that its global
  # route no longer reached, and the repair stopped on GRT-0703
  set setup_args {}
  if {[info exists ::env(ECO_KEEP_BUFFERS)] && $::env(ECO_KEEP_BUFFERS)} { lappend setup_args -skip_buffer_removal }
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp {*}$setup_args
  report_eco design

  # Hold repair keeps setup above the setup repair's margin unless the
  # level sets its own (eco_hold_setup_margin)
  if {![info exists eco_hold_setup_margin]} { set eco_hold_setup_margin $eco_setup_margin }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin \
    -max_buffer_percent $hold_buffer_percent

  # Scan shift: the chains' hold paths are timed only with scan_en free. Setup
  # is held at the functional margin, which is far inside the shift period.
  # At the top this repair resized cells on functional paths and left setup
  # at -68.7 ps, so the top leaves it out (eco_shift_hold).
  if {$eco_shift_hold} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    puts [format "eco shift hold WNS %6.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_buffer_percent $hold_buffer_percent
    puts [format "eco shift hold WNS %6.1f ps after repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
  }
  # Shift-mode hold at the SI pins alone, where a level sets a margin for it
  if {[info exists eco_scan_hold_margin]} {
    source flow/eco_scan_hold.tcl
    repair_scan_hold $eco_scan_hold_margin $eco_scan_hold_cell 4
  }
  set_dont_use $hold_cells
  report_eco repair

  # Legalize only the new and resized cells around the others. At the top,
  # new cells inside a stage's fence join it first.
  if {[file exists flow/${design}_fences.tcl]} {
    source flow/${design}_fences.tcl
    fence_new_cells
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
    if {[info exists eco_moved] && $name in $eco_moved} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # Rerouting the whole block from fresh guides moved setup by 25 ps and
  # undid the repair. Keeping untouched nets' wires (eco_keep_wires) stops
  # the router where a kept pin has lost its access (DRT-1231); the route
  # step then frees that instance's nets in the unblock step for a retry.
  if {$eco_keep_wires} {
    set changed {}
    set bucket_size [expr {5 * [$block getDbUnitsPerMicron]}]
    set buckets {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      dict lappend buckets "[expr {[$box xMin] / $bucket_size}] [expr {[$box yMin] / $bucket_size}]" $inst
      set name [$inst getName]
      if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
      lappend changed $inst
    }

    # Cells beside a new or moved one lose the access points that the router
    # had found for their pins (DRT-1231), so their nets are routed afresh too
    set halo [expr {[$block getDbUnitsPerMicron] / 2}]
    set reroute {}
    foreach inst $changed {
      dict set reroute $inst 1
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $halo}]
      set x1 [expr {[$box xMax] + $halo}]
      set y0 [expr {[$box yMin] - $halo}]
      set y1 [expr {[$box yMax] + $halo}]
      for {set bx [expr {$x0 / $bucket_size - 1}]} {$bx <= $x1 / $bucket_size} {incr bx} {
        for {set by [expr {$y0 / $bucket_size - 1}]} {$by <= $y1 / $bucket_size} {incr by} {
          if {![dict exists $buckets "$bx $by"]} continue
          foreach other [dict get $buckets "$bx $by"] {
            set other_box [$other getBBox]
            if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
            dict set reroute $other 1
          }
        }
      }
    }
    set touched {}
    foreach inst [dict keys $reroute] {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
      }
    }
    puts "eco: [llength $changed] new or changed cells, [dict size $reroute] with their neighbours"
    set destroyed 0
    dict for {name net} $touched {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr destroyed }
    }
    puts "eco: wires of $destroyed touched nets removed"
    global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/congestion_$eco_name.rpt
  } else {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    # Every wire goes, but the guides stay, so the detailed router follows
    # the routes that the repair was judged on. Fresh guides moved setup by
    # 25 ps in the third layout. Overflow that the new cells leave at the
    # pin edge (GRT-0116) is left to the detailed router.
    global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/congestion_$eco_name.rpt
  }
  global_connect

  write_db $out_dir/${eco_name}_repair.odb

} elseif {$step eq "unblock"} {
  # Pins that the router found without access, as INSTANCE/PIN
  read_db $out_dir/${route_db}.odb
  set block [ord::get_db_block]
  set freed 0
  foreach pin [split $::env(ECO_BLOCKED_PINS) "\n "] {
    if {$pin eq ""} continue
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} { error "no instance for blocked pin $pin" }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "eco: wires of $freed nets at blocked pins removed"
  write_db $out_dir/${route_db}.odb

} elseif {$step eq "def"} {
  # The route database as DEF and guides, for a route from DEF
  read_db $out_dir/${route_db}.odb
  write_def $out_dir/${route_db}.def
  write_guides $out_dir/${route_db}.guide

} elseif {$step eq "route"} {
  # Detailed route. With special wires held (flow/eco_special_route.py) the
  # router stopped in writing its access points to a database read as such
  # (a crash in the database's access point update), so such a level reads
  # the route database from the DEF and guides of the def step
  # (ECO_ROUTE_FROM_DEF)
  if {[info exists ::env(ECO_ROUTE_FROM_DEF)] && $::env(ECO_ROUTE_FROM_DEF)} {
    read_physical_views
    read_def $out_dir/${route_db}.def
    read_guides $out_dir/${route_db}.guide
  } else {
    read_db $out_dir/${route_db}.odb
  }
  set drc_report $out_dir/reports/${eco_name}_drc.rpt
  file delete -force $drc_report
  # A level may end the router earlier (ECO_DRT_END_ITER): with held wires,
  # a violation against a held wire is mended only by freeing that net
  if {[info exists ::env(ECO_DRT_END_ITER)]} { set drt_end_iteration $::env(ECO_DRT_END_ITER) }
  detailed_route -output_drc $drc_report -droute_end_iter $drt_end_iteration \
    -drc_report_iter_step 5 -verbose 1
  if {![design_is_routed]} { error "unrouted nets remain" }
  # The router ends with the violations that it could not mend in the
  # report. The route is kept, with the violations' nets and boxes listed:
  # with held wires the next try frees the held nets around them.
  set violations 0
  set in_violation {}
  set boxes {}
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    while {[gets $file line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} { incr violations }
      # Names stay as the report writes them, escaped brackets included,
      # which is how the database names those nets
      if {[string match "srcs:*" [string trim $line]]} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] { dict set in_violation $name 1 }
      }
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend boxes "$x0 $y0 $x1 $y1"
      }
    }
    close $file
  }
  puts "eco: $violations violations left by the router"
  if {$violations > 0} {
    # The next try starts from this route, with those nets freed
    write_db $out_dir/${route_db}.odb
    set file [open $out_dir/reports/${eco_name}_free_nets.txt w]
    foreach name [lsort [dict keys $in_violation]] { puts $file $name }
    close $file
    set file [open $out_dir/reports/${eco_name}_violation_boxes.txt w]
    foreach box $boxes { puts $file $box }
    close $file
    error "eco: $violations violations left, [dict size $in_violation] nets in them"
  }
  # A level whose held wires the route read as special ones
  # (flow/eco_special_route.py) names the routed database ECO_ROUTE_OUT,
  # splices its wires into the edit and reports in the report step
  if {[info exists ::env(ECO_ROUTE_OUT)]} {
    write_db $out_dir/$::env(ECO_ROUTE_OUT).odb
    return
  }
  write_db $out_dir/$eco_name.odb
  report_routed $eco_name

} elseif {$step eq "report"} {
  read_db $out_dir/$eco_name.odb
  report_routed $eco_name
}
