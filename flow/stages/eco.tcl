# Timing ECO on the routed database

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage $build/5_route.odb
set block [ord::get_db_block]
read_parasitics $build/5_route.spef
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers

proc report_slack {label} {
  set line "eco: $label setup [mode_slack max func] ps, hold [mode_slack min func] ps"
  if {[mode_slack max shift] ne ""} {
    append line ", shift setup [mode_slack max shift] ps, hold [mode_slack min shift] ps"
  }
  puts $line
}
report_slack "routed"


# Record every cell's place and status, so that the nets of new and moved cells can be found afterwards.
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# The level's own changes on the routed wires, after the record, so that their new cells are placed and their
# nets routed with the rest.
if {[file exists [file join [file dirname $stages] $level eco_changes.tcl]]} {
  source [file join [file dirname $stages] $level eco_changes.tcl]
  report_slack "after the level's changes"
}

remove_fillers
global_route -start_incremental

# The setup repair below keeps a margin for the sign-off extraction, 5 ps unless the level sets another.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 5.0
}

# Take hold buffers off the setup paths inside that margin where the endpoint keeps its hold margin without them,
# and off the input ports' paths that are inside the level's port setup margin.
# The hold repair before routing buffered the Interlaken inputs against clock arrivals that routing moved, so
# some of those chains now cost setup that hold no longer needs. Each buffer is counted at its own early delay (the
# earliest arrival at its output less that at its input over the scenes, the larger of rise and fall), and 5 ps
# of hold slack stay, or what the level sets. Buffers are taken from the start of the path, and hold repair follows.
set hold_keep 5.0
if {[info exists eco_hold_keep]} {
  set hold_keep $eco_hold_keep
}
set removed {}
set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max $eco_setup_margin]
if {[info exists port_setup_margin]} {
  set port_ends [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $port_setup_margin]
  puts "eco: [llength $port_ends] input port endpoints inside the port setup margin of $port_setup_margin ps"
  lappend ends {*}$port_ends
}
proc fast_delay {name} {
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/Y] arrival_min_$edge]
    if {$in ne "" && $out ne ""} {
      set delay [expr {max($delay, $out - $in)}]
    }
  }
  return $delay
}
foreach end $ends {
  set hold [get_property [$end pin] slack_min]
  if {![string is double -strict $hold]} continue
  set budget [expr {$hold - $hold_keep}]
  foreach pin [[$end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL"} continue
    set name [get_full_name $inst]
    if {![string match hold* $name] || [get_property [get_pins [get_full_name $pin]] direction] ne "output"} {
      continue
    }
    set delay [fast_delay $name]
    if {$delay <= 0.0 || $delay > $budget} break
    set budget [expr {$budget - $delay}]
    if {$name ni $removed} {
      lappend removed $name
    }
  }
}
puts "eco: [llength $removed] hold buffers taken off setup paths"
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
report_slack "after the hold buffers"

# Repair what is left with the extracted wires, setup first, with the margin for the sign-off extraction, then
# the slew of the small buffers that setup repair leaves on SRAM data pins (25 pins up to 459 ps), then hold.
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_design
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $hold_margin
}
repair_hold -hold_margin $eco_hold_margin

# Pad the hold of the input ports' endpoints to a margin where setup leaves room. Sign-off takes each corner's
# own reference register for the port budgets, where the flow takes one for all corners, and it read a CXL input
# 4.7 ps worse at FF than the flow did (cxl1_s2m_ndr_valid, -0.9 ps).
if {[info exists port_hold_margin]} {
  set padded 0
  set ends [find_timing_paths -path_delay min -scenes ff -from [all_inputs] -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $port_hold_margin]
  foreach end $ends {
    set pin [$end pin]
    if {[get_property $pin slack_max] < $port_hold_setup_keep} continue
    insert_buffer -buffer_cell $port_hold_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -buffer_name port_hold_$padded -net_name port_hold_net_$padded
    incr padded
  }
  puts "eco: $padded input port endpoints padded to $port_hold_margin ps of hold"
}

# Pad the hold of the output ports' paths to a margin where setup leaves room, where the level sets the margin. The
# port nets may not be touched, so the buffer goes before the port buffer.
if {[info exists output_hold_margin]} {
  set padded 0
  set ends [find_timing_paths -path_delay min -scenes ff -to [get_ports $output_hold_ports] -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $output_hold_margin]
  foreach end $ends {
    set port [$end pin]
    if {[get_property $port slack_max] < $output_hold_setup_keep} continue
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} continue
    set input [get_pins -of_objects $cell -filter "direction == input"]
    insert_buffer -buffer_cell $output_hold_buffer -load_pins $input -buffer_name output_hold_$padded \
      -net_name output_hold_net_$padded
    incr padded
  }
  puts "eco: $padded output port paths padded toward $output_hold_margin ps of hold"
}

# Size up the buffers that still drive a routed wire near the slew limit. Repair sizes a buffer for the wire as it
# stands, and the rerouting that follows its changes took 11 such nets to the SRAM data pins up to 17 ps over 320 ps.
if {[info exists eco_slew_target]} {
  set upsized 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_\w+)$} $name -> size flavor] || ![dict exists $eco_buffer_steps $size]} {
      continue
    }
    set output [get_pins -quiet "[$inst getName]/Y"]
    if {[llength $output] != 1 || [get_property $output slew_max] < $eco_slew_target} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster "[dict get $eco_buffer_steps $size]_$flavor"]
    incr upsized
  }
  puts "eco: $upsized buffers sized up for slew over $eco_slew_target ps"
}

# Size up the buffers of the scan enable tree whose farthest scan enable pin passes a lower slew target, where the
# level sets one. These long nets stay at one value in func, and sign-off's timer read their far ends at about twice
# the flow's slew.
if {[info exists eco_scan_slew_target]} {
  set upsized 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_\w+)$} $name -> size flavor] || ![dict exists $eco_buffer_steps $size]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SE"} continue
      set slew [get_property [get_pins "[[$iterm getInst] getName]/SE"] slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst < $eco_scan_slew_target} continue
    $inst swapMaster [[ord::get_db] findMaster "[dict get $eco_buffer_steps $size]_$flavor"]
    incr upsized
  }
  puts "eco: $upsized scan enable buffers sized up for slew over $eco_scan_slew_target ps"
}
report_slack "after repair"

# Legalize the cells that are new or changed since the record, reroute their nets and those named, and return the
# detailed router's count of violations.
proc legalize_and_route {places extra_nets} {
  global build routing_layers
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $places $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed 1
    if {[dict exists $places $name]} {
      lassign [dict get $places $name] location master status
      set changed [expr {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]}]
      $inst setPlacementStatus $status
    }
    if {$changed} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set moved_nets [$net getName] $net
        }
      }
    }
  }
  foreach net $extra_nets {
    dict set moved_nets [$net getName] $net
  }
  foreach {name net} $moved_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $moved_nets] nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc $build/reports/6_final_drc.rpt -bottom_routing_layer [lindex [split $routing_layers -] 0] \
    -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 0
  return [detailed_route_num_drvs]
}

# Legalize new and resized cells only, and reroute their nets and those that the level's changes named.
set extra_nets {}
if {[info exists eco_reroute_nets]} {
  set extra_nets $eco_reroute_nets
}
set drc_count [legalize_and_route $places $extra_nets]

# Route again what the level's check of the routed wires names, until it names nothing, three rounds at most.
if {[llength [info procs eco_routed_nets]]} {
  set nets [eco_routed_nets]
  set round 0
  while {[llength $nets] && $round < 3} {
    incr round
    global_route -start_incremental
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/6_final_drc.rpt \
      -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer [lindex [split $routing_layers -] 1] \
      -verbose 0
    set drc_count [detailed_route_num_drvs]
    puts "eco: round $round routed [llength $nets] nets again, $drc_count violations"
    set nets [eco_routed_nets]
  }
  if {[llength $nets]} {
    puts "eco: the level's check still names [llength $nets] nets after $round rounds; they stay as routed"
  }
}
set fillers {}
foreach vt $cell_vts {
  foreach cell $fill_cells {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# Save the database before extraction, which drops the router's patches, then extract.
proc save_and_extract {} {
  global build platform
  save_stage 6_final
  write_verilog $build/6_final.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_final.spef
  read_parasitics $build/6_final.spef
}
save_and_extract
report_slack "final"

# Hold on the final wires. The ECO times the nets that its changes leave unrouted by the global route's estimate,
# and the detailed route can give them less delay: on the top of c982f25 the merged net left where hold buffers
# came off ran 8.0 fF where the estimate had about twice that, and cxl0_s2m_ndr_tag[14] went from at least +7.1 to
# -4.5 ps of hold. Where the level sets a final hold margin, the endpoints under it on the extracted wires get hold
# buffers and are routed again, two rounds at most.
proc worst_hold {} {
  set worst [mode_slack min func]
  set shift [mode_slack min shift]
  if {$shift ne "" && $shift < $worst} {
    set worst $shift
  }
  return $worst
}
if {[info exists eco_final_hold_margin]} {
  set round 0
  while {$round < 2 && [worst_hold] < $eco_final_hold_margin} {
    incr round
    remove_fillers
    set places {}
    foreach inst [$block getInsts] {
      dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
    global_route -start_incremental
    repair_hold -hold_margin $eco_final_hold_margin -setup_margin $eco_setup_margin -skip_cell_moves
    set drc_count [legalize_and_route $places {}]
    filler_placement $fillers
    global_connect
    check_placement
    save_and_extract
    report_slack "final hold round $round"
  }
  if {[worst_hold] < $eco_final_hold_margin} {
    puts "eco: hold stays under the final margin of $eco_final_hold_margin ps after $round rounds"
  }
}
source $stages/reports.tcl
report_stage 6_final
set wiring_check {expr {![design_is_routed]}}
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/route.tcl]} {
  source $::env(PNR_HOOKS)/route.tcl
}
write_checks 6_final
write_route_checks 6_final $drc_count
