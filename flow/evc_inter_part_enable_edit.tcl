# Partition enable: the gate-level edit of the released top's final database.
# Every object is found by name from the start database; new cells go into
# free sites near their logic and no start cell moves.
source flow/load.tcl
source flow/report.tcl
source flow/evc_inter_fences.tcl
set db [ord::get_db]

proc report_edit {label} {
  puts [format "edit %-8s setup WNS %6.1f ps  TNS %8.1f ps  hold WNS %6.1f ps  slew pins %3d  cap pins %3d  cells %d" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [llength [[ord::get_db_block] getInsts]]]
}

read_db $pe_start_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $corners { read_spef -corner $corner $pe_start_dir/final.spef }
set ::clock_tree_built 1
read_constraints
foreach corner $corners { read_spef -corner $corner $pe_start_dir/final.spef }
report_edit start

# Setup slack of each endpoint under the repair margin, on the start
# database's extraction, so that the repair can tell the paths that the
# edit changes from those that it leaves as they were
proc endpoint_slacks {limit} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    dict set slacks [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $slacks
}
set start_slacks [endpoint_slacks $pe_setup_margin]
puts "edit: [dict size $start_slacks] endpoints under $pe_setup_margin ps of setup slack in the start database"

# The edit is tracked by the global router, so that only the nets it
# touches lose their wires
remove_fillers
set_global_routing_layer_adjustment [join $route_signal -] $grt_adjustment
global_route -start_incremental

set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] [$inst getMaster] }

# Objects of the start database, by the name that synthesis gave them
proc find_flop {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "edit: [llength $found] registers named $name" }
  return [lindex $found 0]
}

proc output_of {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} { error "edit: [$inst getName] has no QN net" }
  return $net
}

# A port's signal after its input buffers and hold buffers: the first net
# with more than one load or a load that is no buffer
proc port_signal {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set loads {}
    foreach term [$net getITerms] { if {[$term isInputSignal]} { lappend loads $term } }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# New cells, each with an output net of its own name unless one is given.
# A new cell starts on the start cell that it serves (anchor) and is moved
# to the nearest free sites when the edit is legalized.
set new_cells {}
set anchor {}
proc start_at {inst} {
  global anchor
  if {$anchor eq {}} return
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
}

proc gate {master name pins {output {}}} {
  global block db new_cells
  if {![string match *_ASAP7_* $master]} { set master ${master}_ASAP7_75t_L }
  set inst [odb::dbInst_create $block [$db findMaster $master] pe_$name]
  start_at $inst
  foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
  if {$output eq {}} { set output [odb::dbNet_create $block pe_${name}_out] }
  [$inst findITerm Y] connect $output
  lappend new_cells $inst
  return $output
}

proc new_flop {name net_name {master SDFHx1_ASAP7_75t_L}} {
  global block db new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  start_at $inst
  [$inst findITerm QN] connect [odb::dbNet_create $block $net_name]
  lappend new_cells $inst
  return $inst
}

# Clock nets of the start flops whose names match a pattern
proc clock_nets {pattern} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
    dict set nets [[[$inst findITerm CLK] getNet] getName] 1
  }
  return [dict keys $nets]
}

# Registers of the start database
set reset_top [output_of [find_flop reset_top_q]]
set request [output_of [find_flop request]]
set acknowledge [output_of [find_flop acknowledge]]
set request_write [output_of [find_flop request_write]]
set strobe0 [output_of [find_flop {request_strobe[0]}]]
for {set bit 0} {$bit < 10} {incr bit} { set address($bit) [output_of [find_flop "request_address\[$bit\]"]] }
for {set bit 0} {$bit < 8} {incr bit} { set data($bit) [output_of [find_flop "request_data\[$bit\]"]] }
set ack_error [find_flop acknowledge_error]
for {set bit 0} {$bit < 8} {incr bit} { set ack_data($bit) [find_flop "acknowledge_data\[$bit\]"] }
for {set p 0} {$p < 8} {incr p} {
  set busy($p) [find_flop "stat_busy_q\[$p\]"]
  set et($p) [find_flop "u_regs.stat_et_q\[$p\]"]
  set buf_free($p) [output_of [find_flop "u_dispatch.buf_free_q\[$p\]"]]
  for {set bit 0} {$bit < 2} {incr bit} { set credit($p,$bit) [find_flop "u_dispatch.credit_q\[$p\]\[$bit\]"] }
}

# New registers, named as the patched synthesis names them: aresetn
# sampled on aclk, and PART_EN on clk. The flops hold QN, so the nets
# named _n carry the inverted values. A PART_EN bit drives nine loads at
# the head of the dispatcher's longest paths, so its flop is the strongest
# scan flop; at SDFHx1 its clock-to-output took 108 ps at SS and the routed
# trial missed setup into job_j0_valid by 7.1 ps.
# The aresetn sample takes the port's signal from the northernmost net of
# its buffer tree, towards the dispatcher that reads the register, and
# starts on the AXI slave register nearest to that net's loads, whose
# clock leaf and scan enable net it then joins. At the port's input
# buffer, at the south edge, the edit routed the net there, a 39-pin scan
# enable net and an aclk leaf again across the most crowded spot of the
# spine, and the touched net's estimate changed the timing of every
# register behind it, so that the repair rebuffered paths there too (run
# record Release 1.1.1: PART_EN Power-On Mend, sections Special wires and
# Third layout).
proc buffer_tree {net} {
  set tree [list $net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend tree {*}[buffer_tree [[$inst findITerm Y] getNet]]
    }
  }
  return $tree
}
proc load_centre {net} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set reset_signal {}
foreach net [buffer_tree [port_signal aresetn]] {
  lassign [load_centre $net] x y
  if {$reset_signal eq {} || $y > $reset_y} {
    set reset_signal $net
    set reset_x $x
    set reset_y $y
  }
}
puts "edit: aresetn sample reads [$reset_signal getName], loads centred at [expr {$reset_x / $dbu}] [expr {$reset_y / $dbu}] um"
set bus_clocks [clock_nets {^(request|u_axi\.)}]
set anchor {}
set best_distance 1e30
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[[$inst findITerm CLK] getNet] getName] ni $bus_clocks} continue
  lassign [$inst getLocation] fx fy
  set distance [expr {abs($fx - $reset_x) + abs($fy - $reset_y)}]
  if {$distance < $best_distance} {
    set anchor $inst
    set best_distance $distance
  }
}
puts "edit: aresetn sample starts beside [$anchor getName]"
set axi_reset [new_flop {axi_reset_n$_DFF_P_} pe_axi_reset_n_n]
[$axi_reset findITerm D] connect $reset_signal
for {set p 0} {$p < 8} {incr p} {
  set anchor $credit($p,0)
  set enable_flop($p) [new_flop [format {part_en\[%d\]$_SDFFE_PP1P_} $p] pe_part_en_n_$p SDFHx4_ASAP7_75t_L]
  set enable_n($p) [output_of $enable_flop($p)]
}
set axi_reset_n [output_of $axi_reset]

# Common terms, beside the dispatcher that uses most of them. Inverted
# register outputs: reset_top is high in reset.
set anchor $credit(0,0)
set active [gate INVx1 active [list A $reset_top]]
set both_resets [gate AND2x2 both_resets [list A $reset_top B $axi_reset_n]]

# PART_EN at 0, which only power-up can leave, is set like a reset of
# both domains: every inverted output high
set empty_low [gate AND4x1 empty_low [list A $enable_n(0) B $enable_n(1) C $enable_n(2) D $enable_n(3)]]
set empty_high [gate AND4x1 empty_high [list A $enable_n(4) B $enable_n(5) C $enable_n(6) D $enable_n(7)]]
set set_all_n [gate AOI21x1 set_all_n [list A1 $empty_low A2 $empty_high B $both_resets]]

# Address 0x024 is word 9 (bits 0 and 3 set, the rest clear), decoded
# beside the response registers
set anchor $ack_error
set address_low [gate AND5x1 address_low [list A $address(1) B $address(2) C $address(4) D $address(5) E $address(6)]]
set address_high [gate AND3x1 address_high [list A $address(7) B $address(8) C $address(9)]]
set address_set [gate NOR2x1 address_set [list A $address(0) B $address(3)]]
set select [gate AND3x1 select [list A $address_low B $address_high C $address_set]]

# Write and read of PART_EN while the request is open and not yet answered
set write_request [gate NOR2x1 write_request [list A $request B $request_write]]
set write [gate AND3x1 write [list A $write_request B $acknowledge C $select]]
set read_request [gate NOR2x1 read_request [list A $request B $reset_top]]
set read [gate AND4x1 read [list A $read_request B $request_write C $acknowledge D $select]]

# Value after the strobes, inverted, and the all-zero refusal, beside the
# PART_EN flops: the register loop stays local, and the write data crosses
# the spine once, on a path from aclk with a whole clk cycle
set anchor $credit(0,0)
set strobe0_true [gate INVx1 strobe0 [list A $strobe0]]
for {set p 0} {$p < 8} {incr p} {
  set anchor $enable_flop($p)
  set written_n($p) [gate AO22x1 written_n_$p [list A1 $strobe0_true A2 $data($p) B1 $strobe0 B2 $enable_n($p)]]
}
set anchor $credit(0,0)
set zero_low [gate AND4x1 zero_low [list A $written_n(0) B $written_n(1) C $written_n(2) D $written_n(3)]]
set zero_high [gate AND4x1 zero_high [list A $written_n(4) B $written_n(5) C $written_n(6) D $written_n(7)]]
set allowed [gate NAND2x1 allowed [list A $zero_low B $zero_high]]
set load [gate AND2x2 load [list A $write B $allowed]]
set load_n [gate INVx1 load_n [list A $load]]

# PART_EN: set while both resets are low or while it holds 0, else loaded
# by a performed write
for {set p 0} {$p < 8} {incr p} {
  set anchor $enable_flop($p)
  set next_n [gate AO22x1 enable_next_n_$p [list A1 $load A2 $written_n($p) B1 $load_n B2 $enable_n($p)]]
  [$enable_flop($p) findITerm D] connect [gate NAND2x1 enable_d_$p [list A $set_all_n B $next_n]]
  set enable($p) [gate INVx1 enable_$p [list A $enable_n($p)]]
}

# Read data: PART_EN on bits 7:0, which read as 0 at this address before
for {set bit 0} {$bit < 8} {incr bit} {
  set anchor $ack_data($bit)
  set old [$ack_data($bit) findITerm D]
  set old_net [$old getNet]
  $old disconnect
  $old connect [gate AO21x1 read_data_$bit [list A1 $read A2 $enable($bit) B $old_net]]
}

# Response: a PART_EN write is refused only when it would clear every bit.
# The gates sit beside the response register, which the load reaches once.
# The old decode answered every write to this address with SLVERR.
set anchor $ack_error
set old [$ack_error findITerm D]
set old_net [$old getNet]
$old disconnect
$old connect [gate AND2x2 error [list A $old_net B [gate NAND2x1 performed_n [list A $active B $load]]]]

# Dispatch. Each credit register's outputs pass a qualify gate that reads
# a left-out partition's credits as 0 (its inverted outputs as 1), so the
# choice, the job bus and the credit updates of the other partitions see
# only enabled partitions. The scan path stays on the register's own
# output: each SI load of that output, or the buffers serving it alone,
# moves to a new net ahead of the gate.
proc is_buffer {inst} { return [regexp {^(BUF|HB)} [[$inst getMaster] getName]] }

proc scan_branches {net} {
  set branches {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SI"} {
      lappend branches $term
    } elseif {[is_buffer $inst]} {
      set inner_net [[$inst findITerm Y] getNet]
      set inner [scan_branches $inner_net]
      set loads {}
      foreach load [$inner_net getITerms] { if {![$load isOutputSignal]} { lappend loads $load } }
      if {[llength $loads] == 1 && $inner eq $loads} {
        lappend branches $term
      } else {
        lappend branches {*}$inner
      }
    }
  }
  return $branches
}

set moved_scan 0
set edited_nets {}
for {set p 0} {$p < 8} {incr p} {
  for {set bit 0} {$bit < 2} {incr bit} {
    set flop $credit($p,$bit)
    set shared [output_of $flop]
    set raw [odb::dbNet_create $block pe_credit_${p}_${bit}_n]
    set branches [scan_branches $shared]
    [$flop findITerm QN] disconnect
    [$flop findITerm QN] connect $raw
    foreach term $branches {
      lappend edited_nets [$term getNet]
      $term disconnect
      $term connect $raw
      incr moved_scan
    }
    set anchor $flop
    gate OR2x2 qualify_${p}_${bit} [list A $raw B $enable_n($p)] $shared
    set credit_n($p,$bit) $raw
  }
}
puts "edit: $moved_scan scan loads kept on the credit registers' own outputs"

# A left-out partition's credit register keeps its own count: its buffer
# returns count until it holds two credits, and no job is sent to it. Its
# quiet flag then masks its status for the top.
for {set p 0} {$p < 8} {incr p} {
  set anchor $credit($p,0)
  set c0 [gate INVx1 credit_${p}_0 [list A $credit_n($p,0)]]
  set c1 [gate INVx1 credit_${p}_1 [list A $credit_n($p,1)]]
  set returned [gate INVx1 buf_free_$p [list A $buf_free($p)]]
  set quiet [gate AND3x1 quiet_$p [list A $enable_n($p) B $c1 C $credit_n($p,0)]]
  set step [gate OA21x2 step_$p [list A1 $credit_n($p,1) A2 $c0 B $returned]]
  set hold0 [gate AND2x2 hold_${p}_0 [list A $active B [gate XOR2x1 sum_${p}_0 [list A $c0 B $step]]]]
  set carry [gate AND2x2 carry_$p [list A $c0 B $step]]
  set hold1 [gate OR2x2 hold_${p}_1 [list A $reset_top B [gate XOR2x1 sum_${p}_1 [list A $c1 B $carry]]]]
  foreach bit {0 1} hold [list $hold0 $hold1] {
    set anchor $credit($p,$bit)
    set old [$credit($p,$bit) findITerm D]
    set old_net [$old getNet]
    $old disconnect
    # The select lies on the dispatcher's longest path (previous_q to
    # credit_q, 21.9 ps of slack at SS in the released top), so it is SLVT
    $old connect [gate AO22x1_ASAP7_75t_SL credit_d_${p}_$bit [list A1 $enable($p) A2 $old_net B1 $enable_n($p) B2 $hold]]
  }

  # Status of a quiet partition: no busy and no early termination
  # INVx2: the inverter drives the masks at both status flops, which can
  # lie apart; as INVx1 its routed net reached 320.5 ps at SS (limit 320)
  set anchor $busy($p)
  set quiet_n [gate INVx2 quiet_n_$p [list A $quiet]]
  foreach flop [list $busy($p) $et($p)] label {busy et} {
    set anchor $flop
    set old [$flop findITerm D]
    set old_net [$old getNet]
    $old disconnect
    $old connect [gate AND2x2 ${label}_d_$p [list A $old_net B $quiet_n]]
  }
}
puts "edit: [llength $new_cells] new cells"

# Row 3's tile_valid of u_part_5 reached the collector through one AND
# gate that drove all 25 loads of its take net over 97 um, so the copy used
# 636.3 ps of its 620 ps outside share in flat timing (Fourth Flat Timing).
# A buffer beside the gate now takes every load but the OR gate that joins
# the two copies' takes, as u_part_4's gate already has.
proc only_load {net} {
  set loads {}
  foreach term [$net getITerms] { if {![$term isOutputSignal]} { lappend loads $term } }
  if {[llength $loads] != 1} { error "edit: [$net getName] has [llength $loads] loads" }
  return [lindex $loads 0]
}
foreach copy {4 5} {
  set take_gate($copy) [[only_load [[[$block findInst u_part_$copy] findITerm tile_valid] getNet]] getInst]
  set take($copy) [[$take_gate($copy) findITerm Y] getNet]
}
set moved {}
foreach term [$take(5) getITerms] {
  if {[$term isOutputSignal]} continue
  set joins 0
  foreach other [[$term getInst] getITerms] { if {[$other getNet] eq $take(4)} { set joins 1 } }
  if {!$joins} { lappend moved $term }
}
set anchor $take_gate(5)
set take_buffered [gate BUFx4f take_5 [list A $take(5)]]
foreach term $moved {
  $term disconnect
  $term connect $take_buffered
}
puts "edit: [llength $moved] loads of u_part_5's take net behind a buffer"

# Clock and scan enable of each new flop from the nearest start flop of its
# clock. PART_EN launches into the paths that the credit registers capture,
# so its flops join the leaf net that clocks most of those registers; at
# the leaf of the dispatcher's other registers, 150 ps later at SS, it
# missed setup by 22.5 ps once routed. The aresetn sample joins the AXI
# slave's leaves.
proc nearest_flop {x y clocks} {
  global start_flops
  set best {}
  set best_distance 1e30
  foreach inst $start_flops {
    if {[[[$inst findITerm CLK] getNet] getName] ni $clocks} continue
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set new_set {}
foreach inst $new_cells {
  if {![$inst isPlaced]} { error "edit: no place for [$inst getName]" }
  dict set new_set $inst 1
}

set start_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_set $inst]} { lappend start_flops $inst }
}
set credit_clocks {}
for {set p 0} {$p < 8} {incr p} {
  foreach bit {0 1} { dict incr credit_clocks [[[$credit($p,$bit) findITerm CLK] getNet] getName] }
}
set core_clocks [lindex [lsort -integer -decreasing -stride 2 -index 1 $credit_clocks] 0]
foreach flop [concat [list $axi_reset] [lmap p {0 1 2 3 4 5 6 7} {set enable_flop($p)}]] {
  lassign [$flop getLocation] x y
  set clocks [expr {$flop eq $axi_reset ? $bus_clocks : $core_clocks}]
  set neighbour [nearest_flop $x $y $clocks]
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  puts "edit: [$flop getName] clocked from [[[$neighbour findITerm CLK] getNet] getName] beside [$neighbour getName]"
}

# Legalization of the new cells alone, inside the fence they lie in, with
# every start cell locked
proc legalize_new_cells {} {
  global block start_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] || [$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  fence_new_cells
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

legalize_new_cells

# Scan: two PART_EN flops join each of the four chains, and the aresetn
# sample one of the shorter ones, each between the two neighbours of its
# chain that it lengthens least
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      if {[regexp {^(BUF|INV|HB)} [[[$term getInst] getMaster] getName]]} {
        lappend nets [[[$term getInst] getFirstOutput] getNet]
      } elseif {[[$term getMTerm] getName] eq "SI"} {
        lappend loads $term
      }
    }
  }
  return $loads
}

proc chain_flops {port} {
  set flops {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {[llength [set next [scan_loads $net]]] == 1} {
    set inst [[lindex $next 0] getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The cheapest place in a chain: before flop index i (0 is the head)
proc best_link {flop chain} {
  set best {}
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set before [lindex $chain [expr {$i - 1}]]
    set after [lindex $chain $i]
    set cost [expr {[distance $before $flop] + [distance $flop $after] - [distance $before $after]}]
    if {$best eq {} || $cost < [lindex $best 1]} { set best [list $i $cost] }
  }
  return $best
}

set chain_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_ports "scan_in\[[expr {$scan_chain_base + $chain}]\]"
}
set offers {}
foreach port $chain_ports {
  set chain [chain_flops $port]
  set chain_list($port) $chain
  for {set p 0} {$p < 8} {incr p} {
    lappend offers [list $p $port {*}[best_link $enable_flop($p) $chain]]
  }
}
set placed_in {}
set taken {}
foreach offer [lsort -real -index 3 $offers] {
  lassign $offer p port index cost
  if {[dict exists $placed_in $p] || ([dict exists $taken $port] && [dict get $taken $port] >= 2)} continue
  dict set placed_in $p [list $port $index]
  dict incr taken $port
}
# The aresetn sample joins the cheapest link among the shortest chains,
# so that the chains stay within one flop of each other
set shortest_length [tcl::mathfunc::min {*}[lmap port $chain_ports {llength $chain_list($port)}]]
set reset_link {}
foreach port $chain_ports {
  if {[llength $chain_list($port)] != $shortest_length} continue
  lassign [best_link $axi_reset $chain_list($port)] index cost
  if {$reset_link eq {} || $cost < [lindex $reset_link 2]} { set reset_link [list $port $index $cost] }
}
set insertions {}
dict for {p entry} $placed_in { lappend insertions [list $enable_flop($p) {*}$entry] }
lappend insertions [list $axi_reset {*}[lrange $reset_link 0 1]]

# Stitch ahead of the chain's flop at that index: it takes its scan input
# from the new flop, which takes the old one
foreach insertion $insertions {
  lassign $insertion flop port index
  set after [lindex $chain_list($port) $index]
  set scan_in [$after findITerm SI]
  set net [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $net
  $scan_in connect [[$flop findITerm QN] getNet]
  puts "edit: [$flop getName] in the chain of $port ahead of [$after getName]"
}

# Scan description of the edited chains
set file [open $out_dir/reports/scan_chains.txt w]
puts $file "# chain port flops, head first (each stage inverts: SDFH has QN only)"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [lindex $chain_ports $chain]
  set flops [chain_flops $port]
  puts $file "chain $chain $port [llength $flops]"
  foreach inst $flops { puts $file "  [$inst getName]" }
  puts "edit: chain $chain [llength $flops] flops"
}
close $file

# Local timing repair on the start database's parasitics, with every net
# that the edit touched estimated from placement. Those nets are left out
# of the parasitics that are read back: the start nets among them (the
# write data, the credit outputs, the D nets) gained pins across the spine,
# and their old extraction read them as short. A start cell may change its
# size or Vt only within its footprint, so that none moves, and no start
# buffer is removed.
proc filtered_spef {source target skipped} {
  set in [open $source]
  set out [open $target w]
  set skip_ids {}
  set section header
  set skipping 0
  while {[gets $in line] >= 0} {
    if {$section eq "header" && $line eq "*NAME_MAP"} {
      set section names
    } elseif {$section eq "names" && [string match {\*PORTS*} $line]} {
      set section body
    } elseif {$section eq "names" && [regexp {^(\*\d+) (\S+)$} $line -> id name]} {
      if {[dict exists $skipped $name]} { dict set skip_ids $id 1 }
    }
    if {[regexp {^\*D_NET (\*\d+) } $line -> id]} { set skipping [dict exists $skip_ids $id] }
    if {!$skipping} { puts $out $line }
    if {$skipping && $line eq "*END"} { set skipping 0 }
  }
  close $in
  close $out
  return [dict size $skip_ids]
}

set estimated {}
foreach inst $new_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set estimated [$net getName] 1 }
  }
}
foreach net $edited_nets { dict set estimated [$net getName] 1 }
set kept_spef $out_dir/edit_start.spef
puts "edit: [filtered_spef $pe_start_dir/final.spef $kept_spef $estimated] touched nets estimated from placement"
estimate_parasitics -placement
foreach corner $corners { read_spef -corner $corner $kept_spef }
report_edit edit
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -match_cell_footprint
# The margin allows for the placement estimates of the touched nets. An
# endpoint whose slack the edit left as it was, on the start database's
# extraction, and that met setup there gets no new cells: in the second
# layout the margin rebuffered such paths of the AXI slave at the south
# edge (from rst_n, 1.2 to 29 ps of slack), whose new nets the router
# then had to fit into the most crowded spot of the spine. Those
# endpoints are left out of the first repair, which may add buffers, and
# a second repair over every endpoint then only swaps Vt and size within
# the footprint, so that they keep the margin against the router's moves
# of their neighbours without new nets. An endpoint that failed in the
# start database is repaired like the edit's.
set left_alone {}
if {$pe_repair_scope eq "edit"} {
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $pe_setup_margin] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    if {![dict exists $start_slacks $name]} continue
    set start_slack [dict get $start_slacks $name]
    if {$start_slack >= 0 && abs([get_property $path_end slack] - $start_slack) < 0.5} { lappend left_alone $pin }
  }
  puts "edit: the first setup repair leaves out [llength $left_alone] endpoints that the edit did not change"
  if {[llength $left_alone]} { set_false_path -setup -to $left_alone }
}
repair_timing -setup -setup_margin $pe_setup_margin -skip_last_gasp -skip_buffer_removal -skip_gate_cloning \
  -skip_pin_swap -match_cell_footprint
if {[llength $left_alone]} {
  unset_path_exceptions -setup -to $left_alone
  set worst {}
  foreach pin $left_alone {
    set slack [get_property $pin slack_max]
    if {$worst eq {} || $slack < $worst} { set worst $slack }
  }
  puts [format "edit: worst setup slack of the endpoints left alone %.1f ps after the first repair" $worst]
  repair_timing -setup -setup_margin $pe_setup_margin -skip_buffering -skip_last_gasp -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap -match_cell_footprint
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $pe_setup_margin -max_buffer_percent $hold_buffer_percent \
  -skip_buffer_removal -match_cell_footprint
source flow/eco_scan_hold.tcl
repair_scan_hold $eco_scan_hold_margin $eco_scan_hold_cell 4
source flow/eco_part_output_hold.tcl
repair_part_output_hold $pe_part_output_hold_margin $eco_scan_hold_cell 3
set_dont_use $hold_cells
report_edit repair

# A start cell that the repair made wider keeps its place where the extra
# width lies on sites free of other start cells, and gets its own size back
# otherwise, because legalization would move it. New cells are legalized
# around it next.
set bucket_size [expr {5 * $dbu}]
set buckets {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bucket_size}]} {$bx <= [$box xMax] / $bucket_size} {incr bx} {
    dict lappend buckets "$bx [expr {[$box yMin] / $bucket_size}]" $inst
  }
}
proc overlaps {inst} {
  global buckets bucket_size start_cells
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bucket_size}]} {$bx <= [$box xMax] / $bucket_size} {incr bx} {
    if {![dict exists $buckets "$bx [expr {[$box yMin] / $bucket_size}]"]} continue
    foreach other [dict get $buckets "$bx [expr {[$box yMin] / $bucket_size}]"] {
      if {$other eq $inst || [$other isBlock] || ![dict exists $start_cells [$other getName]]} continue
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] \
          && [$other_box yMax] > [$box yMin]} { return 1 }
    }
  }
  return 0
}
set kept 0
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  set old [dict get $start_cells $name]
  if {[$inst getMaster] eq $old || [[$inst getMaster] getWidth] == [$old getWidth]} continue
  if {[overlaps $inst]} {
    $inst swapMaster $old
    incr restored
  } else {
    incr kept
  }
}
puts "edit: $kept wider start cells kept in place, $restored given their own size back"
report_edit sized

# The repair's new cells are legalized like the edit's
legalize_new_cells

# Nets that the edit touched lose their wires: every net of a new cell,
# and the nets that start cells' pins left or joined
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} { dict set new_set $inst 1 }
}
set new_cells [dict keys $new_set]
set touched {}
foreach inst $new_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net $edited_nets {
  if {![$net isSpecial]} { dict set touched [$net getName] $net }
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "edit: wires of $destroyed nets removed, [dict size $touched] nets touched"
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/congestion_edit.rpt
global_connect
puts "edit: [llength $new_cells] cells added"
write_db $out_dir/edit_repair.odb
