# Top layout settings

# design
set design tejat_qm
set cell_vts {L SL}
set macro_masters {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
# The kit's hold cells come back for hold repair, though the *xp* pattern bars them: at a flop's D pin HB4xp67 gives
# 35 ps at FF for 0.102 um2, where BUFx2 gives 12 ps for 0.073 um2, so a hold repair needs about a third of the cells.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set thread_count 4

# slice views
set slice_master qm_slice
set slice_views build/qm_slice/views
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views $::env(SLICE_VIEWS)
}
set block_views [list $slice_master $slice_views]

# Read the slice outline from its abstract, because the die follows from it.
set lef [open $slice_views/$slice_master.lef]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef] -> slice_width slice_height
close $lef

# floorplan
# Slices stand on a 0.432 um grid in x, the least common multiple of the site and of the M3 and M5 track pitches,
# so that every slice pin lies on a top track. Heights step by whole rows, and the core width by whole sites.
set place_grid 0.432
set row_step 0.27
set site_step 0.054
set max_channel 12.0
set core_margin {0.54 0.54 0.432 0.432}
set band_height 110.16
set columns 3
set column_pitch [expr {floor(($slice_width + $max_channel) / $place_grid) * $place_grid}]
set row_pitch [expr {$slice_height + floor($max_channel / $row_step) * $row_step}]
set core_width [expr {ceil((($columns - 1) * $column_pitch + $slice_width) / $site_step - 1e-6) * $site_step}]
set die_width [expr {[lindex $core_margin 2] + $core_width + [lindex $core_margin 3]}]
set die_height [expr {[lindex $core_margin 0] + $band_height + $row_pitch + $slice_height + [lindex $core_margin 1]}]
set die_aspect {1.5 1.7}
set slice_orient R0
set target_utilization 0.62

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0
set tap_limit 30.0
# A halo of half a column channel removes the rows between the columns, which no net needs because every slice
# pin faces south.
set macro_row_halo {6.0 2.0}

# grid
set top_supply_layer M9
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set band_strap_pitch 10.8
set m7_strap_pitch 21.6
set bump_pitch 40.0
set bump_pad 16.0
set bump_straps {-6.0 0.0 6.0}
set bump_strap_width 1.6

# pins
set south_groups {il0_ il1_ il2_ il3_ il4_ il5_ cxl0_ cxl1_}
set west_groups {{rst_n mgmt_clk mgmt_rst_n} reg_ {scan_en test_mode scan_in scan_out}}
set pin_groups [concat $south_groups $west_groups]
set il_layers {M3 M5}
set cxl_layers {M5 M7}
set west_layers {M4 M6}
# clk stands on the south edge under the middle column's slice clock pins, where the trunk splits.
set clock_pin_layer M5
set cxl_span 140.0
set west_span {5.0 105.0}
set pin_track_step 2
set pin_depth 0.6

# scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_first_chain 24
set scan_chains {clk 4 mgmt_clk 1}
set scan_max_flops 4000
set scan_enable_fanout 64
set synchronizer_first_stages {*first_stage* *release_stages*0*}

# placement
set port_register_rows 100
# The registers behind the CXL DRS data pins go over twice as many rows (flow/tejat_qm/port_registers.tcl).
set port_register_spread {cxl*_s2m_drs_data* 200}
# Scan ports are left out, because after stitching the last flop of a chain would be pulled to its scan output.
set port_register_skip {clk rst_n mgmt_clk mgmt_rst_n scan_en test_mode}
set test_control_ports {scan_en test_mode}
set test_control_buffer BUFx12f_ASAP7_75t_L
set test_control_inset 2.0
for {set chain 0} {$chain < $scan_first_chain + [tcl::mathop::+ {*}[dict values $scan_chains]]} {incr chain} {
  lappend port_register_skip "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Station registers that take from or drive a slice pin stand under that pin, spread over the band's height below
# its top 6 um, which is left to the slice pins' wires. The lane wires between them then use the whole band. In the
# eastern columns the first register after a slice is a padding stage.
set station_lane_stages {g_pad* g_merge* g_lane*}
set station_register_gap 6.0
set routing_layers M2-M7
# The band's height is set by its wires, and its cells fill only about a tenth of it, so they are spread thin to
# leave room for the slice pins and the lane wires.
set place_density 0.30
set setup_margin 0.0
set placed_wns_target -45.0

# wire estimates
# Crossings to the north row run on M7, and the band's lane wires on M4 and M6.
set estimate_layers {M4 M5}
set long_net_layers M5-M7
set crossing_skip {clk}
set crossing_buffer BUFx12f_ASAP7_75t_L
set crossing_rows 20

# clock tree
# The slice views carry the slice's own insertion delay, so the top's tree feeds the slice clock pins early by that
# much. Before the tree, the pins are set 40 ps earlier than the view's shortest path, to the mean of the slice's port
# registers (about 295 ps at SS, from the routed slice).
set slice_clock_latency -40
set slice_clock_buffer BUFx12f_ASAP7_75t_L
set slice_clock_step 15.0
# After the ECO's delay buffers the flow read the north-row slices' port registers 6.0 to 9.2 ps before the top's
# mean (eco log of 3f834ca), where flat timing on sign-off's parasitics put every slice's registers 4 to 11 ps after
# the top's reference register (late arrivals 872.0 to 879.6 against 868.2 ps at SS); the ECO therefore takes 15 ps
# off the gap that it measures before it adds a delay buffer.
set slice_clock_offset 15.0
set macro_clock_pin clk
set clock_port clk
set mgmt_clock_port mgmt_clk
set clock_gate_pattern ICG*
# The trunk's repeaters, the branch buffers and the slice feeds drive wide, spaced wires on M6 and M7. Sign-off's
# parasitics hold a long straight clock wire in a few segments, and sign-off read 93 um leg stages at FF 1.7 times
# as slow as the clock tree stage had estimated them. At 35 um the two agreed within 2 ps of setup, but each step
# cost 25 ps at SS, so the repeaters stand 60 um apart at most. A delay buffer gives about 17.5 ps at SS with the
# next one as its load.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 60.0
set trunk_ndr_width {M4:M7 *2}
set trunk_ndr_spacing {M4:M7 *2}
set trunk_layers M6-M7
set branch_buffer BUFx24_ASAP7_75t_L
set leaf_buffer BUFx16f_ASAP7_75t_L
set slice_feed_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4f_ASAP7_75t_L
set delay_step 17.5
set delay_ratio_ff 0.6
set clock_layers M4-M7
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 40
set hold_margin 0.0
# Pad only the ends that miss a hold margin, and none that meet it.
set hold_pad_missed_only 1

# routing
set routing_adjustment 0.25
set fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# routing ECO
# Leave out the hold repair's padding of endpoints that already meet hold, which added 8,907 buffers to the routed
# top and moved setup from +0.9 to -11.6 ps.
set eco_hold_margin -0.01
# Keep 10 ps of hold where the ECO takes hold buffers off, and repair setup to 10 ps: on the layout of the split
# Interlaken budgets, sign-off read a CXL input's hold 4.2 ps under the flow's, after the final route had taken
# another 8.6 ps of it (cxl0_s2m_ndr_tag[14], -5.7 ps in sign-off, from +7.1 ps in the flow before the route), and a
# north-row slice's station outputs 7.6 ps under the flow's setup (-2.3 ps at u_slice3/m2s_rwd_port).
# With the designed clock trunk, sign-off read setup 1.9 ps over the flow's and hold 8.8 ps under it (+12.0 and
# +1.3 ps against +10.1 and +10.1 ps, the trunk of 35 um steps), so the ECO repairs setup to 20 ps and pads the
# input ports to 12 ps.
set eco_hold_keep 10.0
set eco_setup_margin 20.0
set port_hold_margin 12.0
set port_hold_setup_keep 40.0
set port_hold_buffer BUFx2_ASAP7_75t_L
# Repair hold again on the final extracted wires, up to 10 ps where setup keeps its margin: the final route of
# c982f25 took cxl0_s2m_ndr_tag[14] from at least +7.1 to -4.5 ps, and sign-off reads that input's hold 4.2 ps under
# the flow's. The designed trunk's layouts read 8.8 ps under the flow's in sign-off, so the margin is 16 ps.
set eco_final_hold_margin 16.0

# timing of the crossings, against sign-off's timer
set crossing_wire_derate 1.38
# A crossing wire with a neighbour on the next M7 track at both sides, along more than this share of its long run,
# is routed again with a free M7 track at each side (flow/tejat_qm/eco_changes.tcl). One full neighbour carried
# about 41 fF and 280 ps of slew in sign-off, two about 56 fF and 370 ps, against 320 ps, so the share at which a
# second neighbour reaches the limit is about a half; the rule takes 0.4. The spacing leaves one track of 0.064 um
# pitch free beside the 0.032 um wire.
set crossing_space_share 0.4
set crossing_space_spacing 0.096
