# Slice layout settings

# design
set design qm_slice
set cell_vts {L SL}
set macro_masters {fakeram_256x128 fakeram7_64x256}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
set thread_count 4

# floorplan
# The die width follows from the north macro row. The height was derived from the netlist of the RTL freeze at the
# target utilization and is now fixed, so that a netlist that synthesis changes with the constraints keeps the
# outline that the top is built around (it gave 199.80 um in place of 200.07 um).
set die_width 266.0
set die_height 200.07
set target_utilization 0.62
set utilization_tolerance 1.0
set core_margin {0.81 0.27 0.216 0.216}

# macros
set north_master fakeram_256x128
set north_groups {*allocator* *free* *link*}
set south_master fakeram7_64x256
set south_anchor tx_
set south_band 16.2
set pin_channel 10.0
set pin_room 5.0
set macro_orients {R0 MY}

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0
set tap_limit 30.0
set macro_row_halo {2.0 2.0}

# grid
set top_supply_layer M6
set strap_pitch 5.4
set strap_width 0.12
set strap_spacing 0.072
set strap_offset 0.300
set row_straps 2

# pins
set pin_layers {M3 M5}
set pin_groups {rx_ tx_ m2s_req_ m2s_rwd_ s2m_ndr_ s2m_drs_ cfg_ {scan_ test_mode clk rst_n}}
set pin_depth 0.6

# scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set scan_enable_fanout 64
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk 4}
# Four chains of 19,628 flops hold up to 4,907 each, 23% over the 4,000 budgeted, since the reorder buffer's two held
# line registers (1,024 flops) and its two park registers (1,043) came after it, so the limit stands at 5,000.
set scan_max_flops 5000
set synchronizer_first_stages {*first_stage* *release_stages*0*}

# placement
set routing_layers M2-M6
set place_density 0.55
set port_register_rows 8
set port_register_skip {clk rst_n scan_en test_mode}
set setup_margin 0.0

# clock tree
set clock_layers M4-M6
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
# Leaves of up to 48 sinks within 100 um keep the tree at seven to nine levels, so that the port registers are
# clocked when release 1.1's were, which the frozen top is balanced to. The builder's own clusters took ten to twelve
# levels and 37 ps more at FF.
set clock_cluster_size 48
set clock_cluster_diameter 100
set macro_clock_pin clk
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set hold_margin 0.0

# routing ECO
# Setup margin on the input ports' paths, inside which the ECO takes off hold buffers that hold no longer needs.
# The slice is timed with a BUFx4 at its inputs, but in the north-row places the crossing wire brings the slice pin
# about 265 ps of slew, and its port buffer then takes about 36 ps more than the slice's own timing counts (about 60
# against about 24 ps at u_slice5/input90, flat timing on the sign-off netlists of 04142fb and 0bdb101).
set port_setup_margin 45.0
# Leave out the hold repair's padding of endpoints that already meet hold: it put back 172 of the 271 hold buffers
# that the port setup margin took off (117 endpoints padded in the ECO's hold repair).
set eco_hold_margin -0.01
# Pad the Interlaken outputs to 35 ps of hold at FF against their -10 ps minimum, so that they hold 45 ps past the
# mean. On the layout of 950d2cf, whose port registers are clocked 6.4 ps earlier at FF than release 1.4's, the top's
# wire to il2_tx_data[24] missed hold by 3.8 ps in flat timing, where the slice held that output 25.2 ps.
set output_hold_ports {tx_* rx_ready}
set output_hold_margin 35.0
set output_hold_setup_keep 40.0
set output_hold_buffer BUFx2_ASAP7_75t_L
set eco_slew_target 270.0
# The scan enable pin of the reorder buffer's output clock gate, 173 ps in the flow, read 337.6 ps in sign-off
# against 320 ps on the first layout with the Interlaken outputs padded, with five skid registers on the same net.
set eco_scan_slew_target 150.0
set eco_buffer_steps {BUFx2 BUFx4 BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx10 BUFx6f BUFx12f}

# routing
set routing_adjustment 0.25
set fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# functional ECO: fill and decap that give up their sites around each new cell
set eco_fill_window_x 4.0
set eco_fill_window_rows 2

# functional ECO: setup and hold slack that repair aims for, in ps, below the start's worst (+20.9 and +4.8 in the
# flow's timing of release 1.1), so that only the paths that the change touched are repaired
set function_eco_setup_margin 5.0
set function_eco_hold_margin 0.0
