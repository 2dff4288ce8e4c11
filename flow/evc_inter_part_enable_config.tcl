# Release 1.1 top: the released top's settings, on the copy with the partition enable patch

source flow/evc_inter_config.tcl
set out_dir build/evc_inter_part_enable
set rtl_files [lsort [glob -nocomplain build/part_enable/rtl/*.sv]]

# ECO: the released top's final database is the start
set pe_start_dir build/evc_inter
set finish_stage edit
