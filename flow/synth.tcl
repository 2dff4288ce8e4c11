# Synthesis: yosys -c flow/synth.tcl, with FLOW_CONFIG naming the level's settings
yosys -import
source flow/asap7.tcl
source $::env(FLOW_CONFIG)
if {[info exists ::env(RTL_FILES)]} { set rtl_files $::env(RTL_FILES) }
file mkdir $out_dir/reports

# Cell views at the slow corner, main flavour first
set libs {}
foreach vt $synth_vt { lappend libs {*}[kit_libs $vt SS] }
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
foreach lib $libs { read_liberty -lib $lib }
foreach name $srams { read_liberty -lib [sram_lib $name] }

# Elaboration; SRAMs and hardened blocks stay black boxes
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
foreach name [concat $srams $blocks] { lappend slang_args --blackboxed-module $name }
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Arrays become one register per element before synthesis can merge their
# words into wide ones, so each flop keeps its element's name and the RTL
# comparison matches them
yosys proc
memory_collect
memory_map
opt_clean

# Generic synthesis with fast carry chains, no ABC pass before mapping
# No FSM re-encoding: the RTL comparison matches state registers by name and
# encoding, and the fsm pass gave the half-sequencer three state bits for two
set synth_args [list -top $design -noabc -nofsm -extra-map +/choices/kogge-stone.v]
if {$synth_flatten} { lappend synth_args -flatten }
synth {*}$synth_args -run :fine
synth {*}$synth_args -run fine:check
opt -purge

# Registers take the names of the nets they drive, so equivalence matches them
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty [lindex [kit_libs [lindex $synth_vt 0] SS] end] {*}$dont_use_args
opt

# Logic mapping for the clock period; adders stay generic gates
setundef -zero
set constraints $out_dir/reports/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $port_buffer"
puts $file "set_load 3.9"
close $file
set liberty_args {}
foreach lib $libs { lappend liberty_args -liberty $lib }
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $synth_period
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Hardened blocks are instantiated without parameters; their views hold the values
foreach name $blocks {
  set parameters {}
  foreach line [split [tee -q -s result.string dump t:$name] \n] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> parameter] && $parameter ni $parameters} {
      lappend parameters $parameter
    }
  }
  foreach parameter $parameters { setparam -unset $parameter t:$name }
}

check -assert -mapped
tee -q -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# Cell counts, with and without buffers
proc count {selection} {
  return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}
set cells [count "t:*_ASAP7_75t_* t:fakeram* t:evc_part"]
set buffers [count t:BUF*]
set ties [count t:TIE*]
set flops [count t:DFF*]
set slvt [count t:*_ASAP7_75t_SL]
set share [expr {double($slvt) / $cells}]
set file [open $out_dir/reports/synth_cells.txt w]
puts $file [format "%-24s %8d" cells $cells]
puts $file [format "%-24s %8d" "cells without buffers" [expr {$cells - $buffers - $ties}]]
puts $file [format "%-24s %8d" buffers $buffers]
puts $file [format "%-24s %8d" ties $ties]
puts $file [format "%-24s %8d" flip-flops $flops]
puts $file [format "%-24s %8d" "clock gates" [count t:ICG*]]
puts $file [format "%-24s %8d" macros [count "t:fakeram* t:evc_part"]]
puts $file [format "%-24s %8d %5.1f%%" SLVT $slvt [expr {100 * $share}]]
close $file
log [read [set file [open $out_dir/reports/synth_cells.txt]]][close $file]
if {$share > $slvt_max_share} {
  error "SLVT cells are [format %.1f [expr {100 * $share}]]% of the netlist, above [expr {100 * $slvt_max_share}]%"
}
