# Constraints of one level and mode as plain SDC, resolved on the final
# netlist and parasitics (OpenSTA)
source flow/asap7.tcl
source flow/$::env(LEVEL)_config.tcl
suppress_msg 1212 1140

set mode $::env(MODE)
set build_dir $::env(BUILD)/$design
set handoff_dir $::env(HANDOFF_OUT)

# SS and FF, as the flow's final report loads them
define_corners ss ff
foreach corner {ss ff} {
  set kit_corner [string toupper $corner]
  foreach vt $synth_vt {
    foreach lib [kit_libs $vt $kit_corner] { read_liberty -corner $corner $lib }
  }
  foreach name $srams { read_liberty -corner $corner [sram_lib $name] }
  foreach name $blocks { read_liberty -corner $corner $handoff_dir/lib/${name}_$corner.lib }
}
read_verilog $build_dir/final.v
link_design $design
foreach corner {ss ff} { read_spef -corner $corner $build_dir/final.spef }

# The SDC places each port budget against the register nearest the mean
# clock arrival, which needs the propagated tree and the sign-off
# command's SDC procedures. The written file names that register as a
# reference pin and needs neither.
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
write_sdc -no_timestamp $handoff_dir/sdc/${design}_$mode.sdc
