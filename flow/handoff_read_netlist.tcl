# Read-back of a level's netlist with supply pins: it must link against the
# LEF and Liberty views, and every supply pin must sit on the rail of its
# own name
source flow/asap7.tcl
source flow/$::env(LEVEL)_config.tcl
source $platform_dir/liberty_suppressions.tcl

proc fail {message} {
  puts "readback: FAIL $message"
  exit 1
}

read_lef $tech_lef
foreach vt $synth_vt { read_lef [kit_lef $vt] }
foreach name $srams { read_lef [sram_lef $name] }
foreach name $blocks { read_lef $::env(HANDOFF_OUT)/lef/$name.lef }
foreach vt $synth_vt {
  foreach lib [kit_libs $vt SS] { read_liberty $lib }
}
foreach name $srams { read_liberty [sram_lib $name] }
foreach name $blocks { read_liberty $::env(HANDOFF_OUT)/lib/${name}_ss.lib }

# The SRAM's Liberty view has no supply pins, so the link drops the SRAMs'
# supply connections with a warning, and they are counted apart below
read_verilog $::env(NETLIST)
link_design $design
puts "readback: start"

set block [ord::get_db_block]
set checked 0
set unlinked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set term [$iterm getMTerm]
    if {[$term getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" && [[$inst getMaster] getName] in $srams} {
      incr unlinked
      continue
    }
    if {$net eq "NULL"} { fail "[$inst getName]/[$term getName] is not connected" }
    if {[$net getName] ne [$term getName]} {
      fail "[$inst getName]/[$term getName] is on [$net getName]"
    }
    incr checked
  }
}
if {!$checked} { fail "no supply pin in $::env(NETLIST)" }
puts "readback: [llength [$block getInsts]] instances, $checked supply pins on their rails, $unlinked SRAM supply pins not linked"
puts "readback: pass"
