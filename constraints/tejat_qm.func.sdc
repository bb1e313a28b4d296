# Tejat-QM top, functional mode

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The hand-off constraints time the ports against virtual clocks of the controllers, whose source latency is the
# block's mean clock arrival at its port registers at the corner that they were written for.
if {[info exists ::handoff_arrival]} {
    create_clock -name clk_controllers -period 909
    create_clock -name mgmt_controllers -period 5000
    set_clock_latency -source [dict get $::handoff_arrival clk] [get_clocks clk_controllers]
    set_clock_latency -source [dict get $::handoff_arrival mgmt_clk] [get_clocks mgmt_controllers]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan shift off, because functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]
# Hold the reset bypass off, so that resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# output loads
set_load 3 [get_ports -filter "direction == output" il*]
set_load 8 [get_ports -filter "direction == output" cxl*]
set_load 5 [get_ports -filter "direction == output" reg_*]
set_load 5 [get_ports scan_out*]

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
if {[info exists ::handoff_arrival]} {
    set core_clock {-clock clk_controllers}
    set mgmt_clock {-clock mgmt_controllers}
} else {
    set core_clock [at_mean_arrival clk]
    set mgmt_clock [at_mean_arrival mgmt_clk]
}

# Interlaken ports
set il_inputs [get_ports -filter "direction == input" il*]
set il_outputs [get_ports -filter "direction == output" il*]
set_input_delay {*}$core_clock -max 360 $il_inputs
set_input_delay {*}$core_clock -min 0 $il_inputs
set_output_delay {*}$core_clock -max 360 $il_outputs
set_output_delay {*}$core_clock -min 0 $il_outputs

# CXL ports
set cxl_inputs [get_ports -filter "direction == input" cxl*]
set cxl_outputs [get_ports -filter "direction == output" cxl*]
set_input_delay {*}$core_clock -max 450 $cxl_inputs
set_input_delay {*}$core_clock -min 0 $cxl_inputs
set_output_delay {*}$core_clock -max 450 $cxl_outputs
set_output_delay {*}$core_clock -min 0 $cxl_outputs

# register port
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$mgmt_clock -max 2000 $reg_inputs
set_input_delay {*}$mgmt_clock -min 0 $reg_inputs
set_output_delay {*}$mgmt_clock -max 2000 $reg_outputs
set_output_delay {*}$mgmt_clock -min 0 $reg_outputs

# test ports, a fifth of the period of each chain's clock
set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 28} {incr chain} {
    lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 182 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 182 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$mgmt_clock -max 1000 [get_ports {scan_in[28]}]
set_input_delay {*}$mgmt_clock -min 0 [get_ports {scan_in[28]}]
set_output_delay {*}$mgmt_clock -max 1000 [get_ports {scan_out[28]}]
set_output_delay {*}$mgmt_clock -min 0 [get_ports {scan_out[28]}]
# Give the scan data paths two cycles in functional mode only, because scan_en is held at 0 there, so a scan input
# reaches only deselected SI pins and a chain output carries no function, while the slice chains start up to
# 1,100 um from the west-edge pins. The equivalence check of the stitched netlist against the RTL, in which scan_in
# is unread, holds scan_en at 0 and so proves that no register or output depends on them.
set_multicycle_path 2 -setup -from [get_ports scan_in*]
set_multicycle_path 1 -hold -from [get_ports scan_in*]
set_multicycle_path 2 -setup -to [get_ports scan_out*]
set_multicycle_path 1 -hold -to [get_ports scan_out*]

# asynchronous resets
# Bound each reset to one core period from its pin, because both are asserted asynchronously and released through
# reset synchronizers, so only their spread to the synchronizers and the bypass needs a limit.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n}]
# Drop the hold check on the resets, because a reset has no clock edge to hold against.
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]

# register handshake crossing
# Bound the paths between the asynchronous clocks to one core period, so that the handshake's held data settles
# before the request is seen through its synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
# Drop hold between the asynchronous clocks, because no edge of one has a fixed place against the other.
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
