# Flat timing of the assembled top: sta -no_init -exit scripts/flat_timing.tcl
# Environment: MODE (func, shift), CORNER (SS, FF), FLAT_TOP and FLAT_PART
# (folders holding final.v and final.spef), FLAT_OUT (report folder)
source flow/asap7.tcl

proc fail {message} {
  puts "FAIL flat timing: $message"
  exit 1
}

set mode $::env(MODE)
set corner $::env(CORNER)
set top_dir $::env(FLAT_TOP)
set part_dir $::env(FLAT_PART)
set out $::env(FLAT_OUT)
file mkdir $out $out/liberty
foreach file [list $top_dir/final.v $top_dir/final.spef $part_dir/final.v $part_dir/final.spef \
                constraints/evc_inter_$mode.sdc] {
  if {![file readable $file]} { fail "missing input $file" }
}

# Cell views. The clock gates' arcs carry a 'when' condition under which
# OpenSTA passes no clock edge and leaves the gated registers untimed, so the
# sequential views are read from a copy without it.
foreach vt {L SL R} {
  foreach lib [kit_libs $vt $corner] {
    if {[string match *SEQ* $lib]} {
      set copy $out/liberty/[file rootname [file tail $lib]]
      set channel [open "|gzip -dcf $lib"]
      set text [read $channel]
      close $channel
      set channel [open $copy w]
      puts -nonewline $channel [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
      close $channel
      set lib $copy
    }
    read_liberty $lib
  }
}
read_liberty [sram_lib fakeram_256x64]

# Both netlists, the partition as a module
read_verilog $part_dir/final.v
read_verilog $top_dir/final.v
link_design evc_inter

# Parasitics: the top's, and the partition's at each copy
set instances {}
for {set index 0} {$index < 8} {incr index} { lappend instances u_part_$index }
read_spef $top_dir/final.spef
set skipped [expr {[info exists ::env(FLAT_TEST_SKIP)] ? $::env(FLAT_TEST_SKIP) : ""}]
foreach instance $instances {
  if {$instance ne $skipped} { read_spef -path $instance $part_dir/final.spef }
}

# A copy without its parasitics shows as thousands of unannotated drivers.
# Undriven loads (SRAM outputs that nothing reads, clock dummy loads) stay
# unannotated anyway, about 400 a copy.
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set unannotated [dict create]
set channel [open $out/annotation.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+(u_part_[0-7])/} $line -> instance]} { dict incr unannotated $instance }
}
close $channel
foreach instance $instances {
  set count [expr {[dict exists $unannotated $instance] ? [dict get $unannotated $instance] : 0}]
  set cells [llength [get_cells -quiet $instance/*]]
  if {$cells == 0} { fail "$instance has no cells" }
  if {$count > 0.02 * $cells} { fail "$instance: $count unannotated drivers of $cells cells" }
}

# Constraints, read with the clock tree built
set ::clock_tree_built 1
source constraints/evc_inter_$mode.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }

# The functional SDC takes setup off the partitions' scan_in pins, which a
# flat read has no longer. scan_in[31:0] reach only the partitions' chains,
# so the same exception is set from those ports.
if {$mode eq "func"} {
  set partition_scan_in {}
  for {set bit 0} {$bit < 32} {incr bit} { lappend partition_scan_in [get_ports scan_in\[$bit\]] }
  set_false_path -setup -from $partition_scan_in
}

# Unconstrained endpoints beyond the scan outputs fail
check_setup -verbose -unconstrained_endpoints > $out/check_setup.txt
set stated 0
set listed 0
set unconstrained 0
set channel [open $out/check_setup.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {There (is|are) (\d+) unconstrained endpoint} $line -> verb count]} {
    set stated $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    incr listed
    if {![string match scan_out* $name]} { incr unconstrained }
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in $out/check_setup.txt: $line"
  }
}
close $channel
if {$stated != $listed} { fail "check_setup states $stated unconstrained endpoints and lists $listed" }
if {$unconstrained > 0} { fail "$unconstrained unconstrained endpoints other than scan_out ($out/check_setup.txt)" }

# Whole design
set summary [open $out/summary.txt w]
proc record {channel args} {
  puts $channel [join $args "\t"]
  puts [join $args "\t"]
}
set ps 1e12
record $summary item check slack_ps
foreach {check delay} {setup max hold min} {
  set slack [sta::worst_slack_cmd $delay]
  if {![string is double -strict $slack]} { fail "no $check slack" }
  record $summary design $check [format %.1f [expr {$slack * $ps}]]
}

# Every endpoint's worst path, split by the copy that holds the endpoint
foreach {check delay} {setup max hold min} {
  set worst [dict create]
  set misses [dict create]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * $ps}]
    set where top
    regexp {^(u_part_[0-7])/} $pin -> where
    if {![dict exists $worst $where] || $slack < [dict get $worst $where]} { dict set worst $where $slack }
    if {$slack < 0} { dict incr misses $where }
  }
  foreach where [concat top $instances] {
    if {![dict exists $worst $where]} { fail "no $check endpoints in $where" }
    set count [expr {[dict exists $misses $where] ? [dict get $misses $where] : 0}]
    record $summary "endpoints $where" $check [format %.1f [dict get $worst $where]] $count
  }
}

# Partition ports: worst path through each group's pins in each copy, with
# the outside share of the partition's own constraints
if {$mode eq "func"} {
  set groups {
    in  fill   {fill_valid fill_last fill_data[*]} 600
    in  cfg    {cfg_*} 600
    in  job    {job_valid job_data[*]} 650
    out job    {job_ready} 650
    out buf    {buf_free} 650
    out stat   {stat_*} 650
    out tile   {tile_valid tile_last tile_data[*]} 450
    in  tile   {tile_ready} 450
    in  reset  {rst_n} 500
  }
  foreach instance $instances {
    foreach {direction group ports budget} $groups {
      set pins {}
      foreach port $ports { lappend pins {*}[get_pins -quiet $instance/$port] }
      if {$pins eq {}} { fail "no pins for $instance $ports" }
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
        set slack [expr {[llength $ends] ? [format %.1f [expr {[[lindex $ends 0] slack] * $ps}]] : "untimed"}]
        record $summary "port $instance $direction $group budget $budget" $check $slack
      }
    }
  }
}
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold.rpt

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup < 0 || $hold < 0} {
  fail [format "%s %s setup %.1f ps, hold %.1f ps (%s)" $mode $corner [expr {$setup * $ps}] [expr {$hold * $ps}] $out/summary.txt]
}
puts "PASS flat timing $mode $corner: $out/summary.txt"
