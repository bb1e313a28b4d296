# Queue manager slice, scan shift mode

# clock, driven by the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the variation on the SRAM macros to 10%, because their views are typical only.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Hold scan shift on, because this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, as the tester does for the whole test.
set_case_analysis 1 [get_ports test_mode]

# output loads
set_load 5 [all_outputs]

# Leave the drivers out when the SDC writes timing views, because a view would count the driver into every arc.
set skip_drivers [expr {[info exists ::skip_driving_cells] && $::skip_driving_cells}]
if {[info exists ::env(SKIP_DRIVING_CELLS)] && $::env(SKIP_DRIVING_CELLS)} {
    set skip_drivers 1
}
if {!$skip_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Interlaken segment buses, the tester's 2,000 ps at the die pins and the top's wire to the slice
set il_inputs [get_ports -filter "direction == input" {rx_* tx_*}]
set il_outputs [get_ports -filter "direction == output" {rx_* tx_*}]
set_input_delay {*}$core_clock -max 2400 $il_inputs
# The top's wire is the same in this mode, so 10 ps of it stand as the minimum here too, as in func.
set_input_delay {*}$core_clock -min 10 $il_inputs
set_output_delay {*}$core_clock -max 2400 $il_outputs
# The slice holds its Interlaken outputs 10 ps past the mean in this mode too, since the paths are those of func,
# so that the top's part may come to -10 ps (Tejat-QM slice port budgets, Minimum delays).
set_output_delay {*}$core_clock -min -10 $il_outputs

# scan chains, the tester's 2,000 ps and the top's scan wires across the die
set_input_delay {*}$core_clock -max 3000 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# station, register bus and core reset, a fifth of the shift period
set station_inputs [get_ports -filter "direction == input" {m2s_* s2m_* cfg_* rst_n}]
set station_outputs [get_ports -filter "direction == output" {m2s_* s2m_* cfg_*}]
set_input_delay {*}$core_clock -max 2000 $station_inputs
set_input_delay {*}$core_clock -min 0 $station_inputs
set_output_delay {*}$core_clock -max 2000 $station_outputs
set_output_delay {*}$core_clock -min 0 $station_outputs

# test controls, held by case analysis but given the tester's share
set_input_delay {*}$core_clock -max 2000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode}]
