# Shift-mode hold at the scan inputs, mended with delay cells at the SI pins
# alone. A scan path from one flop to the next flop's SI has the whole shift
# period for setup, so its hold can take a wide margin. The broad shift-mode
# hold repair also resized cells on functional paths and left setup at
# -68.7 ps in the third top layout, so the top mends only SI pins, from a
# list of endpoints under the margin, one delay cell a pin and round.
proc repair_scan_hold {margin cell rounds} {
  global case_ports case_pins
  unset_case_analysis [get_ports $case_ports]
  if {[info exists case_pins]} { unset_case_analysis [get_pins $case_pins] }
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin] {
      set name [get_full_name [$path pin]]
      if {[string match */SI $name]} { dict set pins $name [sta::time_sta_ui [$path slack]] }
    }
    puts [format "eco scan hold round %d: %d SI pins under %.1f ps, worst %s" $round [dict size $pins] $margin \
      [expr {[dict size $pins] ? [format "%.1f ps" [tcl::mathfunc::min {*}[dict values $pins]]] : "none"}]]
    if {![dict size $pins]} break
    dict for {name slack} $pins {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name scan_hold -net_name scan_hold_net
      incr added
    }
    # the repair estimates the changed nets; estimating every net here would
    # replace the extracted parasitics of the whole block, the clock tree too
  }
  set_case_analysis 0 [get_ports $case_ports]
  if {[info exists case_pins]} { set_case_analysis 0 [get_pins $case_pins] }
  puts "eco scan hold: $added delay cells"
  return $added
}
