# Checker case settings, with a target that the case misses

# floorplan
set target_utilization 0.57
set utilization_tolerance 1.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_limit 30.0

# macros
set north_master fakeram_256x128
set pin_channel 10.0
set pin_room 5.0
set macro_orients {R0 MY}

# pins and layers
set pin_layers {M3 M5}
set pin_groups {rx_ {scan_ clk}}
set top_supply_layer M6
set routing_layers M2-M6

# scan
set scan_enable_port scan_en
set scan_enable_fanout 64
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk 1}
set scan_max_flops 4000
set synchronizer_first_stages {*first_stage*}
