# evc_part, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan is idle in functional mode: the scan flops take D and the scan-out gate is closed
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Port drive and load. The top holds every net into a partition input to
# 100 ps at SS, so each data input is driven by a BUFx2 whose own input
# has that edge, in place of an ideal one. Timing models are written
# without drivers, because write_timing_model would count the clock's
# into every arc.
if {![info exists ::timing_model_views]} {
  set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y -input_transition_rise 100 -input_transition_fall 100 $data_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it gets 10% both ways
set_timing_derate -cell_delay -early 0.90 [get_lib_cells fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells fakeram_256x64]

# Port budgets, counted from the mean clock arrival at the registers.
# Derived once from the per-bit table of the second flat timing (partition
# third layout in all eight contexts of the top's second layout), worst
# context per port, SS for the outside share and FF for its minimum. Where
# the top's path changed after that run (staged job bus, reset chain) the
# outside share is the staged path's estimate. The period less 30 ps of
# uncertainty is split between outside and inside.
#
#   ports                worst context  top-side path                   outside  budget  inside  min
#   fill_*               u_part_4       S2 register, 60 um across         453      500     470    20
#   cfg_*                u_part_0       configuration register            311      500     470    20
#   job_valid, job_data  u_part_6       J2 register, under 265 um *       692      550     420     0
#   job_ready out        u_part_2       not read by the top's logic       673      650     320     0
#   buf_free out         u_part_6       credit counter                    206      650     320     0
#   stat_* out           u_part_7       idle and counter logic            355      650     320     0
#   tile_valid out       u_part_7       row collector, east copy          614      620     350     0
#   tile_last, tile_data u_part_7       row collector register             167      450     520     0
#   tile_ready in        u_part_1       row collector register             215      450     520    20
#   rst_n                u_part_1       row reset register *               517      500     470     0
#   scan_*               -              half the period in func mode        -       500     470     0
#
#   * measured before staging (one 450 um net to all eight rows); the staged
#     hop is under 265 um with five loads or fewer
source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]

# Fill beat
set fill_in [get_ports {fill_valid fill_last fill_data[*]}]
set_input_delay {*}$clk_ref -max 500 $fill_in
set_input_delay {*}$clk_ref -min 20 $fill_in

# Job bus
set job_in [get_ports {job_valid job_data[*]}]
set_input_delay {*}$clk_ref -max 550 $job_in
set_input_delay {*}$clk_ref -min 0 $job_in
set_output_delay {*}$clk_ref -max 650 [get_ports job_ready]
set_output_delay {*}$clk_ref -min 0 [get_ports job_ready]
set_output_delay {*}$clk_ref -max 650 [get_ports buf_free]
set_output_delay {*}$clk_ref -min 0 [get_ports buf_free]

# Tile port
set tile_out [get_ports {tile_last tile_data[*]}]
set_output_delay {*}$clk_ref -max 450 $tile_out
set_output_delay {*}$clk_ref -min 0 $tile_out
set_output_delay {*}$clk_ref -max 620 [get_ports tile_valid]
set_output_delay {*}$clk_ref -min 0 [get_ports tile_valid]
set_input_delay {*}$clk_ref -max 450 [get_ports tile_ready]
set_input_delay {*}$clk_ref -min 20 [get_ports tile_ready]

# Configuration and status
set_input_delay {*}$clk_ref -max 500 [get_ports cfg_*]
set_input_delay {*}$clk_ref -min 20 [get_ports cfg_*]
set_output_delay {*}$clk_ref -max 650 [get_ports stat_*]
set_output_delay {*}$clk_ref -min 0 [get_ports stat_*]

# Reset
set_input_delay {*}$clk_ref -max 500 [get_ports rst_n]
set_input_delay {*}$clk_ref -min 0 [get_ports rst_n]

# Scan ports
set scan_in [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$clk_ref -max 500 $scan_in
set_input_delay {*}$clk_ref -min 0 $scan_in
set_output_delay {*}$clk_ref -max 500 [get_ports scan_out[*]]
set_output_delay {*}$clk_ref -min 0 [get_ports scan_out[*]]
