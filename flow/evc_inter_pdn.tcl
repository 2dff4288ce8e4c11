# Top power grid: rails and M5/M6 straps for the spine's cells, M7 straps
# over the whole die that land on the partitions' M6 pins, M8/M9 mesh above
source flow/load.tcl
read_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$pdn_m5 -starts_with POWER
add_pdn_stripe -grid core -layer M6 {*}$pdn_m6 -starts_with POWER
add_pdn_stripe -grid core -layer M7 {*}$pdn_m7 -starts_with POWER
add_pdn_stripe -grid core -layer M8 {*}$pdn_m8 -starts_with POWER
add_pdn_stripe -grid core -layer M9 {*}$pdn_m9 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# Partitions: M7 straps of their own join the M6 pins to the mesh, and
# the core grid's M7 stops at them. Sign-off's solver draws each copy's
# whole current at its centre, so a VDD and VSS pair straddles the centre
# line and the rest follow at the same pitch.
set part [[ord::get_db] findMaster [lindex $blocks 0]]
set part_middle [expr {[$part getWidth] / [[ord::get_db_block] getDbUnitsPerMicron] / 2.0}]
set pair [expr {[dict get $pdn_partition_m7 -width] + [dict get $pdn_partition_m7 -spacing]}]
set partition_offset [expr {fmod($part_middle - $pair / 2, [dict get $pdn_partition_m7 -pitch])}]
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $blocks -halo {1 1 1 1}
add_pdn_stripe -grid partition -layer M7 {*}$pdn_partition_m7 -offset $partition_offset -starts_with POWER
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
add_pdn_connect -grid partition -layers {M7 M8}

pdngen

check_power_grid -net VDD {*}$pdn_check_args
check_power_grid -net VSS {*}$pdn_check_args
write_db $out_dir/pdn.odb
