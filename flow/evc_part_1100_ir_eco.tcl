# Grade partition: cells that the ECO round moves for the power grid
#
# The rows in the channels between SRAMs get their rails from one M5 strap
# at the channel's west end. The clock tree put clkbuf_5_14_0_clk_regs, a
# BUFx16f that drives ten leaf buffers, at the far end of such a row, and
# the rail there dropped 1.08% on VDD where the rest of the block stays
# under 0.6% (run Grade Second Pass). The buffer goes below the channel,
# into full rows that straps feed every 5.4 um.
set eco_moved {}
foreach {name x y} {clkbuf_5_14_0_clk_regs 44.6 85.3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "ECO move: no instance $name" }
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend eco_moved $name
}
puts "ECO move: [llength $eco_moved] cells"
