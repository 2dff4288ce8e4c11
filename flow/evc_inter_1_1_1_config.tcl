# Release 1.1.1 top: a new layout of the copy with the partition enable
# patch, on release 1.0's top settings and around the released partition

source flow/evc_inter_config.tcl

# Design
set out_dir build/evc_inter_1_1_1
set rtl_files [lsort [glob -nocomplain build/part_enable/rtl/*.sv]]

# ECO on the routed database. Release 1.0's top, rebuilt on this flow,
# repaired u_expand.small16_q to +5.6 ps on its second round's estimates
# and read -10.7 ps once that round was routed, so both rounds repair
# setup to 20 ps here. Hold repair still only keeps setup above release
# 1.0's 5 ps, so that no hold cell is left out for the larger margin.
set eco_setup_margin 20
set eco_hold_setup_margin 5
