# Read-back of a hardened level's abstract and timing views, as the level
# above uses them: every instance of BLOCK in NETLIST must link to the
# LEF macro and to a Liberty cell of each corner with the same pins
source flow/asap7.tcl
source $platform_dir/liberty_suppressions.tcl

set block $::env(BLOCK)
set block_lef $::env(BLOCK_LEF)
set view_dir $::env(VIEW_DIR)
set corners {ss tt ff}

proc fail {message} {
  puts "readback: FAIL $message"
  exit 1
}

# Kit and SRAM views
read_lef $tech_lef
foreach vt {L SL} { read_lef [kit_lef $vt] }
read_lef [sram_lef fakeram_256x64]
define_corners {*}$corners
foreach corner $corners {
  foreach vt {L SL} {
    foreach lib [kit_libs $vt [string toupper $corner]] { read_liberty -corner $corner $lib }
  }
  read_liberty -corner $corner [sram_lib fakeram_256x64]
}
puts "readback: start"

# Views under test
read_lef $block_lef
foreach corner $corners { read_liberty -corner $corner $view_dir/${block}_$corner.lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Abstract
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL" || ![$master isBlock]} { fail "no block macro $block in $block_lef" }
set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
    continue
  }
  if {![llength [$term getMPins]]} { fail "$block/[$term getName] has no shape in the LEF" }
  lappend lef_pins [$term getName]
}
set lef_pins [lsort $lef_pins]
lassign [list [$master getWidth] [$master getHeight]] width height
puts "readback: LEF $block [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um, [llength $lef_pins] signal pins"

# Timing views, one library a corner
foreach corner $corners {
  set cell [get_lib_cells -quiet ${block}_$corner/$block]
  if {![llength $cell]} { fail "no cell $block in library ${block}_$corner" }
  set lib_pins {}
  foreach port [get_lib_pins ${block}_$corner/$block/*] {
    # Supply pins come back as plain ports, so the LEF's supply names are left out
    if {![$port is_bus] && [get_name $port] ni $supplies} { lappend lib_pins [get_name $port] }
  }
  set lib_pins [lsort $lib_pins]
  if {$lib_pins ne $lef_pins} {
    fail "$corner: Liberty pins differ from the LEF ([llength $lib_pins] against [llength $lef_pins])"
  }
  set arcs [llength [$cell timing_arc_sets]]
  if {$arcs < [llength $lef_pins]} { fail "$corner: only $arcs timing arc sets for [llength $lef_pins] pins" }
  puts "readback: Liberty ${block}_$corner, $arcs timing arc sets"
}

# Instances in the netlist
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $block} continue
  incr instances
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { incr connected }
  }
  set liberty [[sta::find_instance [$inst getName]] liberty_cell]
  if {$liberty eq "NULL"} { fail "[$inst getName] has no Liberty cell" }
  puts "readback: [$inst getName] $connected pins connected"
}
if {!$instances} { fail "no instance of $block in $::env(NETLIST)" }
puts "readback: pass, $instances instances of $block"
