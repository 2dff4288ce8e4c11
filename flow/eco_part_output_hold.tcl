# Hold at the top's endpoints launched by a partition output, mended with a
# delay cell at the endpoint pin. The top times such a path through the
# partition's timing view, whose clock-to-output at FF read 8.0 ps later
# than the two netlists timed flat: u_part_4/buf_free into
# u_dispatch.buf_free_q[4] held +6.3 ps on the view and -1.7 ps flat in the
# first layout of the PART_EN mend (run Release 1.1.1: PART_EN Power-On
# Mend). The margin covers that difference and the edit's own hold margin.
proc repair_part_output_hold {margin cell rounds} {
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      if {![regexp {^u_part_\d+/} $start] || [string match */SI $end] || [regexp {^u_part_\d+/} $end]} continue
      dict set pins $end [sta::time_sta_ui [$path slack]]
      puts [format "eco partition output hold: %s -> %s %.1f ps" $start $end [sta::time_sta_ui [$path slack]]]
    }
    puts [format "eco partition output hold round %d: %d endpoints under %.1f ps" $round [dict size $pins] $margin]
    if {![dict size $pins]} break
    dict for {name slack} $pins {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name part_hold -net_name part_hold_net
      incr added
    }
  }
  puts "eco partition output hold: $added delay cells"
  return $added
}
