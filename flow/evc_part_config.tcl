# Prediction partition evc_part: flow settings by stage

# Design
set design evc_part
set out_dir build/evc_part
set rtl_files [concat \
  {rtl/evc_clock_gate.sv rtl/evc_scan_gate.sv rtl/evc_sram_256x64.sv} \
  [lsort [glob -nocomplain rtl/evc_part*.sv]]]
set sdc_func constraints/evc_part_func.sdc
set sdc_shift constraints/evc_part_shift.sdc
set srams {fakeram_256x64}
set blocks {}

# Synthesis
set synth_flatten 1
set synth_vt {L SL}
set synth_period 1000
set slvt_max_share 0.25

# Floorplan
set fp_utilization 0.53
set fp_aspect 1.4
# The outline was set from the first synthesis (plan, Floorplan) and the top
# is floorplanned around it, so later netlists keep it: 181.872 x 130.140 um
set fp_outline {181.872 130.140}
set fp_core_margin 1.08
set fp_spine_edge right
set fp_middle_band 30.0
set fp_sram_channel 8.0
set fp_sram_halo 1.08
# The middle group is written out bit by bit in the order of the fifth
# layout, which the pin script took from the ports' addresses in memory
# before it sorted by name, so that a rebuild places the signed-off pins
set fp_pins_middle {
  clk rst_n cfg_et_en stat_et stat_busy
  scan_out[0] scan_mode scan_out[2] scan_out[3] scan_in[1] scan_in[3] scan_in[0] scan_out[1] scan_in[2] scan_en
  buf_free
}
set fp_pins_upper {fill_valid fill_last fill_data[0:255] job_valid job_ready job_data[0:305]}
set fp_pins_lower {tile_valid tile_ready tile_last tile_data[0:159] fill_data[256:511]}
set fp_pin_layers {M4 M6}

# Power grid
set pdn_pin_layer M6
set pdn_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set pdn_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5}
set pdn_check_args {}

# Routing layers
set route_signal {M2 M6}
set route_clock {M4 M6}

# Scan
set scan_chains 4
set scan_chain_base 0

# Placement
set place_density 0.60
set place_setup_margin 0
set case_ports {scan_en scan_mode}

# Clock tree: LVT buffers, clock wires estimated on M5, slew held at the
# slow corner so that the typical corner keeps well inside the kit's 60 ps
set cts_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_wire_layer M5
set cts_max_slew 40
# Leaves of 20 sinks met 40 ps at SS in the tree but one routed leaf read
# 62.7 ps at TT in the fourth layout: 16 sinks give the routed leaf room
set cts_cluster_size 16
# Leaves of 40 um read 77 ps of clock slew at TT once extracted
set cts_cluster_diameter 20
set cts_setup_margin 10
set cts_sink_reach 35
set cts_sink_buffer BUFx4f_ASAP7_75t_L
set cts_gate_skew_buffer BUFx4f_ASAP7_75t_L
set cts_gate_skew_step 20
set cts_gate_skew_margin 15
set repair_slew_margin 25
# Repair holds signal slew to 280 ps against the kit's 320, because the
# third layout's input and output port nets grew to 364 ps once routed
set flow_max_slew 280
set repair_cap_margin 10
# Flat timing of the top reads hold 4 to 6 ps worse inside the partition
set cts_hold_margin 5
# HB4 is left out: its large steps overshoot, and every ps of hold that it
# buys at FF costs about two at SS
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
set hold_buffer_percent 30

# Global route. Hold read 10 ps worse on extracted parasitics than on the
# global routes, so the margin covers that on top of the 5 ps for the top.
# The hold buffers on the job and fill inputs crowd the pin edge, where the
# stock 0.25 left 131 gcells one track short after repair
set grt_adjustment 0.20
set grt_setup_margin 10
set grt_hold_margin 15

# Detailed route
set drt_end_iteration 64

# Finish: plain fillers only, because decaps added after routing can
# break spacing to the wires
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rcx_rules $platform_dir/rcx_patterns.rules

# Views for the top. Their data inputs carry the 100 ps edge that the
# constraints assume at their drivers, as a limit for the top's repair.
set abstract_stage final
set view_input_slew 100

# ECO on the routed database. Repair runs on extracted parasitics, so the
# hold margin is the 5 ps that flat timing of the top costs, plus 3 ps for
# the nets that the ECO routes afresh.
set eco_slew_margin 15
set eco_cap_margin 10
set eco_setup_margin 5
set eco_hold_margin 8
set finish_stage eco
# The kept-wires route of the fourth layout stopped on pins without
# access (DRT-1231) 37 minutes in, on flops beside no new cell, so the
# block is routed again on its kept guides
set eco_keep_wires 0
