# Placement repair and legalization
source flow/load.tcl
source flow/report.tcl
read_stage gpl

# Ties get one cell per load, ports get a buffer each. buffer_ports skips
# inputs under case analysis, so those get theirs here.
repair_tie_fanout [join $tie_low /]
repair_tie_fanout [join $tie_high /]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
foreach name $case_ports {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] input_$name]
  set net [odb::dbNet_create $block ${name}_buffered]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
}

# At the top, repair buffers that land in a stage's fence join it. Left
# out, legalization piled 758 of them against the edge of S1's fence, and
# global route overflowed there.
set fences flow/${design}_fences.tcl
if {[file exists $fences]} {
  source $fences
} else {
  proc fence_new_cells {} {}
}

estimate_parasitics -placement
repair_design
fence_new_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -skip_last_gasp
fence_new_cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage place
write_db $out_dir/place.odb
