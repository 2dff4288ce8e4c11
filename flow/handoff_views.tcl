# Hand-off views of one level from its final database: abstract LEF and
# netlist with supply pins (VIEW=physical), or the timing model of one
# corner (VIEW=ss, tt or ff) in a session that loads only that corner
source flow/asap7.tcl
source flow/$::env(LEVEL)_config.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
source $platform_dir/liberty_suppressions.tcl

set view $::env(VIEW)
set build_dir $::env(BUILD)/$design
set handoff_dir $::env(HANDOFF_OUT)

# Physical views
if {$view eq "physical"} {
  read_db $build_dir/final.odb
  if {[info exists ::env(WRITE_LEF)] && $::env(WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/lef/$design.lef
  }
  # Fillers carry no logic and are left out. Well taps stay, because they
  # tie the wells to the rails.
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/verilog/${design}_pg.v
  exit
}

# Libraries of the one corner
set ::timing_model_views 1
define_corners $view
foreach vt $synth_vt {
  foreach lib [kit_libs $vt [string toupper $view]] { read_liberty $lib }
}
foreach name $srams { read_liberty [sram_lib $name] }
foreach name $blocks { read_liberty $handoff_dir/lib/${name}_$view.lib }

read_db $build_dir/final.odb
set ::clock_tree_built 1

# The functional constraints without their port drivers, because
# write_timing_model would count a driver's delay into every arc. The
# partition's own SDC already leaves it out for a model; the top's does not.
set model_sdc $handoff_dir/work/${design}_func_model.sdc
set source [open $sdc_func]
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![string match {set_driving_cell *} [string trimleft $line]]} { puts $target $line }
}
close $source
close $target
read_sdc $model_sdc
read_spef $build_dir/final.spef

# The scan controls' case analysis is lifted so that the model keeps the
# scan arcs, and the top's stand-ins for the partitions' closed scan-out
# gates and deselected scan inputs go with it. The mode is then chosen by
# the case analysis of the level above.
unset_case_analysis [get_ports $case_ports]
if {[info exists case_pins]} {
  unset_case_analysis [get_pins $case_pins]
  unset_path_exceptions -setup -from [get_ports {scan_in[*]}] -to [get_pins [string map {scan_out scan_in} $case_pins]]
}

write_timing_model -library_name ${design}_$view -cell_name $design $handoff_dir/lib/${design}_$view.lib
