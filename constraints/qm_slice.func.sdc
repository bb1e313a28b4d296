# Queue manager slice, functional mode

# clock
create_clock -name clk -period 909 [get_ports clk]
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

# Hold scan shift off, because functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, as the top does in functional mode.
set_case_analysis 0 [get_ports test_mode]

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

# Interlaken segment buses, 620 ps outside the slice into it and 645 ps out of it. The north-row slices' outputs
# cross a south-row slice to their landing buffers and took up to 624.4 ps outside in flat timing (u_slice3/tx_data[115],
# on the layout of 3f834ca), while the slice's TX paths kept 72.7 ps inside at 620 ps.
set il_inputs [get_ports -filter "direction == input" {rx_* tx_*}]
set il_outputs [get_ports -filter "direction == output" {rx_* tx_*}]
set_input_delay {*}$core_clock -max 620 $il_inputs
# The top's wire gives the Interlaken inputs at least 20.2 ps at FF in all six places (flat timing of ad73af5), so
# 10 ps of it stand as their minimum, in place of hold buffers at the pin registers.
set_input_delay {*}$core_clock -min 10 $il_inputs
set_output_delay {*}$core_clock -max 645 $il_outputs
# The slice holds its Interlaken outputs 10 ps past the mean, which its output registers and port buffers give with
# about 30 ps to spare, so that the top's part of the path may come to -10 ps (Tejat-QM slice port budgets, Minimum
# delays).
set_output_delay {*}$core_clock -min -10 $il_outputs

# station and register bus, 585 ps outside the slice into it and 640 ps out of it
set station_inputs [get_ports -filter "direction == input" {m2s_* s2m_* cfg_* rst_n}]
set station_outputs [get_ports -filter "direction == output" {m2s_* s2m_* cfg_*}]
set_input_delay {*}$core_clock -max 585 $station_inputs
set_input_delay {*}$core_clock -min 0 $station_inputs
set_output_delay {*}$core_clock -max 640 $station_outputs
set_output_delay {*}$core_clock -min 0 $station_outputs

# test ports, a fifth of the period
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_clock -max 182 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max 182 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
