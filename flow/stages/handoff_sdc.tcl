# Hand-off constraints of one corner

source [file join [file dirname [info script]] load.tcl]
set corner $::env(CORNER)
set file [open $build/views/$level.$corner.arrival]
set ::handoff_arrival [read -nonewline $file]
close $file
puts "handoff: $level at $corner against controllers' clocks at $::handoff_arrival"

# Read the routed design with the constraints in their hand-off form, and write them out resolved.
set ::clock_tree_built 1
read_db $build/$::env(VIEWS_STAGE).odb
read_sdc $::env(SDC)
write_sdc -digits 1 $build/views/$level.func.$corner.sdc
