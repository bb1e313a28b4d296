# Partition views of one corner

source [file join [file dirname [info script]] load.tcl]
set corner $::env(CORNER)
set stage $::env(VIEWS_STAGE)

# A view from before the tree has ideal clocks, one from after it the tree's latency.
set ::clock_tree_built [expr {$stage ni {2_floorplan 3_place}}]
load_stage $build/$stage.odb
if {[file exists $build/$stage.spef]} {
  read_spef -corner $corner $build/$stage.spef
} else {
  estimate_parasitics -placement
}
file mkdir $build/views

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
write_timing_model -corner $corner -library_name ${level}_$corner $build/views/$level.$corner.lib

# Record the mean clock arrival at the port registers, which the hand-off constraints carry.
set arrivals {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  dict set arrivals $name [format %.1f [mean_clock_arrival $name]]
}
set file [open $build/views/$level.$corner.arrival w]
puts $file $arrivals
close $file
puts "views: mean clock arrival at $corner: $arrivals"
