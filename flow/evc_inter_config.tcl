# Top level evc_inter: flow settings by stage

# Design
set design evc_inter
set out_dir build/evc_inter
set rtl_files [lsort [glob -nocomplain rtl/*.sv]]
set sdc_func constraints/evc_inter_func.sdc
set sdc_shift constraints/evc_inter_shift.sdc
set srams {fakeram_256x64}
set blocks {evc_part}

# Synthesis
set synth_flatten 1
set synth_vt {L SL}
set synth_period 1000
set slvt_max_share 0.25

# Floorplan: four rows of mirrored partition pairs beside a central spine
set fp_core_margin 1.08
set fp_spine_width 60.0
set fp_row_gap 10.0
set fp_keepout {size 25.0 row 3 east_inset 5.0}
set fp_keepout_layers {M1 M2 M3 M4 M5 M6 M7}
# Fences for pipeline stages, by instance name. A register that drives a
# module's output takes the name of the net it drives one level up, so the
# collector's row stages are also found as bits of the flattened row_data
# array, whose element 0 is constant: row r holds bits 160 * (4 - r) up.
# The fences at the spine's ends keep room at the edge for port buffers and
# the placer's repair buffers: with 5 um at the south end, legalization left
# 120 cells unplaced there (DPL-0036), with 8 um none. J1 sits between the
# collector's row 3 stage and the keep-out, midway between the job pins of
# rows 2 and 3: with S1 in the one fence between rows 2 and 3, their four
# buses overflowed every vertical layer there (M5 at 142%). J2 shares the
# fence of S2. J0 is the expander's job register and is placed freely.
# S0 and the collector's row-1 stage overlapped (DPL-0017), so legalization
# could move cells of either into the other. S0 cut to 7.5 um made the
# global placer diverge (GPL-0305) on its 523 scan flops, so the row-1 stage
# moves 9 um north instead, still beside row 1's fill and tile pins.
# The tile counter's event register samples pred_ready, so it joins the
# collector at the north end; placed with the other registers it was 480 um
# from the pin and missed setup by 10.8 ps at the clock tree. A second
# register, placed freely, carries the event to the counter.
set fp_stage_regions {
  spine_s0 {match {{spine_s0}} south {8 24}}
  spine_s1 {match {{spine_s1}} between {2 3}}
  job_j1 {match {{job_j1}} within {3 28.5 52.0}}
  spine_s2 {match {{spine_s2} {job_j2}} between {3 4}}
  collect_row1 {match {{^u_collect_row1\.} {^row_data\\?\[(\d+)\\?\]}} bits {480 639} beside 1 shift 9}
  collect_row2 {match {{^u_collect_row2\.} {^row_data\\?\[(\d+)\\?\]}} bits {320 479} beside 2}
  collect_row3 {match {{^u_collect_row3\.} {^row_data\\?\[(\d+)\\?\]}} bits {160 319} beside 3}
  collect_row4 {match {{^u_collect_row4\.} {^row_data\\?\[(\d+)\\?\]}} bits {0 159} beside 4}
  collect {match {{^u_collect\.} {^pred_data} {^u_regs\.tile_event_q}} north {5 25}}
}
set fp_stage_reach 12.0
set fp_row_stage_height 12.0
# Each row's reset register, by row, beside the row's reset pins, the north
# stages' register beside row 4's, and the first chain register above the
# rst_n pin. Left to the placer, that one
# went 466 um north, next to the handshakes that it also drives, and rst_n
# reached it with 2.4 ps to spare at the clock tree.
set fp_reset_south_inset 3.0
set fp_reset_registers {
  south {^reset_south_q}
  1 {^reset_row1_q}
  2 {^reset_row2_q}
  3 {^reset_row3_q}
  4 {^reset_row4_q}
  north {^reset_north_q}
}
set fp_pins_south {
  desc_valid desc_ready desc_data[0:127]
  axi_*
  fill_valid fill_ready fill_last fill_data[0:255]
  clk aclk rst_n aresetn scan_en scan_mode scan_in[0:35] scan_out[0:35]
  fill_data[256:511]
}
set fp_pins_north {pred_valid pred_ready pred_last pred_data[0:159]}
set fp_pin_layers {M5 M7}
set fp_block_halo 1.08

# Power grid: M1 and M2 rails, M5 and M6 straps in the spine, M7 over the
# spine and the channels and a finer M7 of the partitions' own on their M6
# pins, M8 and M9 mesh. The partitions' current must spread sideways to the
# bumps on M8 alone (M7 and M9 run north-south), so M8 is as dense as its
# 2 um width limit and 1 um wide-metal spacing allow. M9's pitch is a
# seventh of the bump pitch, so that every seventh strap carries bumps.
set pdn_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set pdn_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5}
set pdn_m7 {-width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0}
set pdn_partition_m7 {-width 0.544 -spacing 0.192 -pitch 5.4}
set pdn_m8 {-width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0}
set pdn_m9 {-width 1.8 -spacing 1.771 -pitch 7.143 -offset 1.156}
# V6 cuts 45 nm apart, as the deck wants; pdngen's own arrays put them 34 nm apart
set pdn_cut_pitch_m6_m7 {0.078 0.078}
set pdn_cut_pitch_m8_m9 0.114
set pdn_check_args {-dont_require_terminals}

# Routing layers
set route_signal {M2 M7}
set route_clock {M4 M7}

# Scan: the top's own four chains; partitions keep theirs
set scan_chains 4
set scan_chain_base 32

# Placement
set place_density 0.60
set place_setup_margin 0
set case_ports {scan_en scan_mode}
set case_pins {u_part_*/scan_out[*]}

# Clock tree: as the partition's, slew held at the slow corner so that the
# typical corner keeps well inside the kit's 60 ps
set cts_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_wire_layer M5
set cts_max_slew 50
set cts_cluster_size 20
set cts_cluster_diameter 40
# The partitions' trunk runs 15 um east of the west partitions' clock pins,
# midway across the 30 um of spine beside the keep-out
set cts_trunk_offset 15.0
# A clock gate's clock pin moves up its branch only to buffers this near;
# 40 um left most gates on their leaf and their registers 100 ps late
set cts_gate_tap_reach 400.0
# Longest clock wire without a repeater
set cts_clock_wire_length 60
# Balancing by a chain of buffers ahead of a tree's root. The chain is of
# the tree's own buffer, whose delay scales from SS to FF as the tree's does
# (0.65); BUFx4f scales by 0.60 and left aclk 35 ps off clk at one corner.
set cts_delay_buffer BUFx16f_ASAP7_75t_L
set cts_balance_stages 60
# Delay of one such buffer in front of a branch of the register tree at SS,
# driving that branch's buffer alone
set cts_branch_step 15.0
# Registers this near the north edge are balanced this much later than the
# rest (earlier where negative). A lead of 40 ps left them 75 ps after the
# mean arrival, since the rest spread below their branch's latest register.
# With none, the third layout's routed tree read the north edge 21 ps later
# against the mean than the clock tree's estimates did (mean +2.9 to
# +24.2 ps, latest +39.4 to +66.7 ps at SS, against the port window of
# 50 ps), so the rest are now balanced 25 ps after the north edge.
set cts_north_reach 40.0
set cts_north_lead -25.0
set cts_setup_margin 10
set cts_hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 30

# Repair margins, on the clock tree's and the global routes' parasitics:
# slew read up to 50% worse once extracted on long nets at SS
set repair_slew_margin 30
set repair_cap_margin 10
set kit_max_slew 320.0
# The partitions' constraints assume this transition at every input at SS.
# The limit itself reaches repair and sign-off as the max_transition of the
# input pins in the partition's timing views, since OpenSTA takes
# set_max_transition only on clocks, ports and the design.
set partition_input_slew 100.0

# Global route. Setup read 37 ps and hold 5 ps worse on the first layout's
# extracted parasitics than here, hence the margins. Hold repair here ran
# for over half an hour on the first layout's 1,515 failing endpoints; with
# the balanced trees about 180 fail here, by at most 23 ps.
set grt_adjustment 0.25
set grt_setup_margin 15
set grt_hold_margin 10
set grt_hold_repair 1

# Detailed route
set drt_end_iteration 64

# ECO on the routed database. The third layout's route read setup 53 ps
# worse on extracted parasitics than global route had estimated, on the long
# nets from reset_top_q to the clock gates at the north end, and hold
# -16.4 ps at FF. Only the nets that the repair changes are routed again.
set eco_slew_margin 15
set eco_cap_margin 10
set eco_setup_margin 5
set eco_hold_margin 5
set eco_keep_wires 1
set eco_shift_hold 0
# The fourth layout's route left a scan path in shift mode 2.2 ps short of
# hold at FF (spine_s2_data[478] into spine_s2_valid[0]/SI, no cell between
# them), which the functional repair does not time. The SI pins under this
# margin in shift mode get delay cells of their own.
set eco_scan_hold_margin 12
set eco_scan_hold_cell HB1xp67_ASAP7_75t_L
# The fourth layout's first round left desc_valid into desc_ready 0.1 ps
# short of setup at SS once routed (+10.2 ps on the round's estimates), so
# a second round repairs on the first round's extracted route
set finish_stage eco_fix

# Finish: plain fillers only, because decaps added after routing can
# break spacing to the wires. The SLVT cells sit on their own implant, so
# their rows take the SLVT fillers (DPL-0050 otherwise).
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rcx_rules $platform_dir/rcx_patterns.rules

# Bump sites for sign-off's IR: each rail on a 50 um grid over the M9
# straps, a 16 um pad fed along its strap at 4 um steps. VDD and VSS bumps
# share a column on neighbouring straps, VSS half a pitch north. A column
# runs 4 um west of the west partitions' centre line, and so 4 um east of
# the east ones' (their centres lie 241.9 um apart), because the drop is
# worst where a partition's current gathers.
set bump_layer M9
set bump_pitch 50.0
set bump_pad 16.0
set bump_point_step 4.0
set bump_column_x 87.952
set bump_vss_dx 3.571
