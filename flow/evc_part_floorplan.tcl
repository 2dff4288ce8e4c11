# Partition floorplan: outline, window banks, pins, scan flops and taps
source flow/load.tcl
source flow/scan.tcl
source flow/pins.tcl
read_physical_views
read_verilog $out_dir/synth.v
link_design $design
read_constraints
set block [ord::get_db_block]

# Synthesis buffers go; repair rebuilds them from placement
remove_buffers

# Outline from the synthesized area, scan flops counted at their own size
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> plain vt]} {
    set scan [dict get $scan_map $plain]_ASAP7_75t_$vt
    set cell_area [expr {$cell_area + [master_area $scan] - [master_area [$master getName]]}]
  }
}
set core_area [expr {($cell_area + $sram_area) / $fp_utilization}]
set core_height [expr {sqrt($core_area / $fp_aspect)}]
set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {ceil($core_area / $core_height / (8 * $site_width)) * 8 * $site_width}]
set margin $fp_core_margin
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]
# A fixed outline, once the top is floorplanned around it, wins over the
# estimate; the utilization then follows the netlist
if {[info exists fp_outline]} {
  puts [format "outline from the cell area would be %.3f x %.3f um" $width $height]
  lassign $fp_outline width height
  set core_width [expr {$width - 2 * $margin}]
  set core_height [expr {$height - 2 * $margin}]
}
initialize_floorplan -die_area "0 0 $width $height" -site $site \
  -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, cells %.0f um2, SRAMs %.0f um2" \
  $width $height $core_width $core_height $cell_area $sram_area]

# Window banks: list 0 along the north edge, list 1 along the south edge,
# at the end away from the spine, pins (left edge as drawn) facing the spine
proc bank_index {inst} {
  regexp {\[(\d+)\\?\]} [$inst getName] -> index
  return $index
}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $srams} { lappend banks [list [bank_index $inst] $inst] }
}
set banks [lsort -integer -index 0 $banks]
set per_row [expr {[llength $banks] / 2}]
set dbu [expr {double([$block micronsToDbu 1.0])}]
set pin_grid 0.048
foreach entry $banks {
  lassign $entry index inst
  set master [$inst getMaster]
  set sram_width [expr {[$master getWidth] / $dbu}]
  set sram_height [expr {[$master getHeight] / $dbu}]
  set slot [expr {$index % $per_row}]
  set pitch [expr {$sram_width + $fp_sram_channel}]
  set x [expr {$margin + ceil($slot * $pitch / $site_width) * $site_width}]
  if {$fp_spine_edge eq "right"} {
    set orient MY
  } else {
    set x [expr {$width - $x - $sram_width}]
    set orient R0
  }
  if {$index < $per_row} {
    set y [expr {floor(($height - $margin - $sram_height) / $pin_grid) * $pin_grid}]
  } else {
    set y [expr {ceil($margin / $pin_grid) * $pin_grid}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "bank %d %-40s %8.3f %8.3f %s" $index [$inst getName] $x $y $orient]
}

# Pins on the spine-facing edge: wide buses in its outer thirds, the middle
# 30 um for clock, reset and quasi-static signals only (the keep-out faces it in row 3)
set third [expr {$height / 3.0}]
set middle_low [expr {($height - $fp_middle_band) / 2.0}]
set middle_high [expr {($height + $fp_middle_band) / 2.0}]
place_edge_pins [port_names $fp_pins_lower] $fp_spine_edge 0 $third $fp_pin_layers
place_edge_pins [port_names $fp_pins_middle] $fp_spine_edge $middle_low $middle_high $fp_pin_layers
place_edge_pins [port_names $fp_pins_upper] $fp_spine_edge [expr {2 * $third}] $height $fp_pin_layers

# Scan flops in place of plain ones
puts "scan flops: [scan_swap]"

# Taps at the kit's distance; rows are cut around the banks
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $fp_sram_halo -halo_width_y $fp_sram_halo

report_design_area
write_db $out_dir/floorplan.odb
