# Views of a hardened level for the one above: abstract LEF (VIEW=lef) or
# the timing model of one corner (VIEW=ss, tt or ff), written without the port
# drivers and with only that corner loaded
set view $::env(VIEW)
if {$view ne "lef"} {
  set ::env(CORNERS) $view
  set ::timing_model_views 1
}
source flow/load.tcl
if {[info exists ::env(ABSTRACT_STAGE)]} { set abstract_stage $::env(ABSTRACT_STAGE) }
if {$abstract_stage in {cts grt route final}} { set ::clock_tree_built 1 }
read_stage $abstract_stage

set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $out_dir}]
file mkdir $view_dir
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
} else {
  if {$abstract_stage eq "final"} {
    read_spef $out_dir/final.spef
  } else {
    estimate_parasitics -placement
  }
  # The functional constraints hold the scan controls, which would leave the
  # model without the scan arcs that the top's shift mode times (scan_in
  # setup, clock to scan_out); the top's own case analysis picks the mode
  unset_case_analysis [get_ports $case_ports]
  write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
}

# The top holds every net into a data input to the edge that the
# partition's constraints assume, and it learns that limit from the view
if {$view ne "lef" && [info exists view_input_slew]} {
  set file [open $view_dir/${design}_$view.lib]
  set text [read $file]
  close $file
  regsub -all {(\n\s*pin\("[^"]+"\) \{\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $view_input_slew;" text
  regsub -all {(\n\s*pin\("(?:clk|VDD|VSS)"\) \{\n\s*direction : input;)\n\s*max_transition : [0-9.]+;} $text {\1} text
  set file [open $view_dir/${design}_$view.lib w]
  puts -nonewline $file $text
  close $file
}
