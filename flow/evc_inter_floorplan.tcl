# Top floorplan: partitions in four rows beside the spine, the keep-out, scan
# flops, fences for the pipeline stages, pins at the spine's ends and taps
source flow/load.tcl
source flow/scan.tcl
source flow/pins.tcl
read_physical_views
read_verilog $out_dir/synth.v
link_design $design
read_constraints
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Synthesis buffers go; repair rebuilds them from placement
remove_buffers

# Outline from the partition's size. Row origins sit on a 0.192 um grid, so
# the partitions' M4 and M6 pins meet the top's tracks in either orientation.
set part [[ord::get_db] findMaster [lindex $blocks 0]]
set part_width [expr {[$part getWidth] / $dbu}]
set part_height [expr {[$part getHeight] / $dbu}]
set pin_grid 0.192
set margin $fp_core_margin
set row_pitch [expr {floor(($part_height + $fp_row_gap) / $pin_grid) * $pin_grid}]
set base [expr {ceil($margin / $pin_grid) * $pin_grid}]
set core_width [expr {ceil((2 * $part_width + $fp_spine_width) / $site_width) * $site_width}]
set core_height [expr {$base - $margin + 3 * $row_pitch + $part_height}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]
initialize_floorplan -die_area "0 0 $width $height" -site $site \
  -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"
source $platform_dir/openRoad/make_tracks.tcl
set spine_west [expr {$margin + $part_width}]
set spine_east [expr {$spine_west + $fp_spine_width}]
puts [format "outline %.3f x %.3f um, partition %.3f x %.3f um, row pitch %.3f um, spine %.3f-%.3f um" \
  $width $height $part_width $part_height $row_pitch $spine_west $spine_east]

# Partitions: even copies west as drawn, odd copies east mirrored about the
# vertical axis, rows 1 to 4 from the south
proc row_bottom {row} {
  return [expr {$::base + ($row - 1) * $::row_pitch}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} continue
  regexp {(\d+)$} [$inst getName] -> index
  set row [expr {$index / 2 + 1}]
  if {$index % 2 == 0} {
    set x $margin
    set orient R0
  } else {
    set x $spine_east
    set orient MY
  }
  place_macro -macro_name [$inst getName] -location [list $x [row_bottom $row]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Keep-out of the process-monitor network: no cells and no signal wires
set size [dict get $fp_keepout size]
set keepout_row [dict get $fp_keepout row]
set keepout_x2 [expr {$spine_east - [dict get $fp_keepout east_inset]}]
set keepout_x1 [expr {$keepout_x2 - $size}]
set keepout_y1 [expr {[row_bottom $keepout_row] + ($part_height - $size) / 2}]
set keepout_y2 [expr {$keepout_y1 + $size}]
set keepout [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
create_blockage -region $keepout
set box [lmap value $keepout {expr {round($value * $dbu)}}]
foreach name $fp_keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $name] {*}$box
}
puts [format "keep-out %.3f %.3f %.3f %.3f um" {*}$keepout]

# Rows stop at the keep-out, so that no tap or filler lands in it
lassign $box kx1 ky1 kx2 ky2
set site_dbu [expr {round($site_width * $dbu)}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMax] <= $kx1 || [$row_box xMin] >= $kx2 || [$row_box yMax] <= $ky1 || [$row_box yMin] >= $ky2} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set x0 [$row_box xMin]
  set x1 [$row_box xMax]
  set y [$row_box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($kx1 - $x0) / $site_dbu}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $x0 $y $orient HORIZONTAL $west_sites $site_dbu
  }
  set east_x [expr {$x0 + (($kx2 - $x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  set east_sites [expr {($x1 - $east_x) / $site_dbu}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $y $orient HORIZONTAL $east_sites $site_dbu
  }
}

# Scan flops in place of plain ones, before the fences take their members
puts "scan flops: [scan_swap]"

# Pipeline stages in fences in the spine, found by instance name: the fill
# and job stages in the channel between their rows, reaching a little into
# the spine beside them, or at a height within a row, the collector's row
# stages beside the tile pins of their row, S0 and the collector at the
# spine's ends. A fence that would meet the keep-out keeps to the spine
# west of it.
foreach {name place} $fp_stage_regions {
  set top [expr {$height - $margin}]
  set x1 $spine_west
  set x2 $spine_east
  if {[dict exists $place between]} {
    lassign [dict get $place between] south north
    set y1 [expr {[row_bottom $south] + $part_height - $fp_stage_reach}]
    set y2 [expr {[row_bottom $north] + $fp_stage_reach}]
  } elseif {[dict exists $place within]} {
    lassign [dict get $place within] row low high
    set y1 [expr {[row_bottom $row] + $low}]
    set y2 [expr {[row_bottom $row] + $high}]
  } elseif {[dict exists $place beside]} {
    set middle [expr {[row_bottom [dict get $place beside]] + $part_height / 6}]
    if {[dict exists $place shift]} { set middle [expr {$middle + [dict get $place shift]}] }
    set y1 [expr {$middle - $fp_row_stage_height / 2}]
    set y2 [expr {$middle + $fp_row_stage_height / 2}]
  } elseif {[dict exists $place south]} {
    lassign [dict get $place south] near far
    set y1 [expr {$margin + $near}]
    set y2 [expr {$margin + $far}]
  } else {
    lassign [dict get $place north] near far
    set y1 [expr {$top - $far}]
    set y2 [expr {$top - $near}]
  }
  if {$y2 > $keepout_y1 && $y1 < $keepout_y2} { set x2 $keepout_x1 }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[name_matches [$inst getName] [dict get $place match] [expr {[dict exists $place bits] ? [dict get $place bits] : {}}]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} { error "no instance matches [dict get $place match]" }
  puts [format "region %s %.3f-%.3f um, %d instances" $name $y1 $y2 $members]
}

# Pins at the spine's ends: inputs from the south, predictions to the north
set pin_west [expr {$spine_west + 1.0}]
set pin_east [expr {$spine_east - 1.0}]
place_edge_pins [port_names $fp_pins_south] bottom $pin_west $pin_east $fp_pin_layers
place_edge_pins [port_names $fp_pins_north] top $pin_west $pin_east $fp_pin_layers

# Taps at the kit's distance; rows are cut around the partitions
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $fp_block_halo -halo_width_y $fp_block_halo

# Each row's reset register beside the row's reset pins, in the middle of
# the spine or of its part west of the keep-out. They are placed and fixed
# here, because a fence around a single cell stops the global placer
# (GPL-0304).
set reset_pin [[$part findMTerm rst_n] getBBox]
set reset_pin_y [expr {([$reset_pin yMin] + [$reset_pin yMax]) / 2}]
foreach {row pattern} $fp_reset_registers {
  set inst {}
  foreach candidate [$block getInsts] {
    if {[regexp $pattern [$candidate getName]]} { lappend inst $candidate }
  }
  if {[llength $inst] != 1} { error "[llength $inst] instances match $pattern" }
  set inst [lindex $inst 0]
  if {$row eq "south"} {
    # The first chain register, at the south end above the rst_n pin
    set pin_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[[$block getCoreArea] yMin] + round($fp_reset_south_inset * $dbu)}]
  } else {
    # The north stages' register shares row 4's place and steps east past it
    set y [expr {round([row_bottom [expr {$row eq "north" ? 4 : $row}]] * $dbu) + $reset_pin_y}]
    set x_east [expr {$y > $ky1 && $y < $ky2 ? $keepout_x1 : $spine_east}]
    set x [expr {round(($spine_west + $x_east) / 2 * $dbu)}]
  }
  set site_row {}
  foreach candidate [$block getRows] {
    set row_box [$candidate getBBox]
    if {$x >= [$row_box xMin] && $x < [$row_box xMax] && $y >= [$row_box yMin] && $y < [$row_box yMax]} {
      set site_row $candidate
    }
  }
  if {$site_row eq ""} { error "no row for the reset register of $row" }
  set row_box [$site_row getBBox]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_dbu) * $site_dbu}]
  set width [[$inst getMaster] getWidth]
  # Step east past any tap in the way
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$row_box yMin] || [$other_box xMax] <= $x || [$other_box xMin] >= $x + $width} continue
    set x [expr {[$other_box xMax] + $site_dbu}]
  }
  $inst setOrient [$site_row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f um" [$inst getName] [expr {$x / $dbu}] [expr {[$row_box yMin] / $dbu}]]
}

report_design_area
write_db $out_dir/floorplan.odb
