# Functional ECO on a routed level

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
set start $::env(ECO_START)
load_stage $start
set block [ord::get_db_block]
read_parasitics [file rootname $start].spef
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers

proc report_slack {label} {
  puts "eco: $label setup [mode_slack max func] ps, hold [mode_slack min func] ps, shift setup\
    [mode_slack max shift] ps, hold [mode_slack min shift] ps"
}
report_slack "start"

# Record every cell's place, kind and status before the change.
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set fill_masters {}
foreach vt $cell_vts {
  foreach cell $fill_cells {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
proc is_fill {inst} {
  global fill_masters
  return [expr {[[$inst getMaster] getName] in $fill_masters}]
}

# Lock every start cell, fill and decap too until the new cells' places are known.
source $::env(PNR_HOOKS)/function_eco.tcl
eco_open_edits
set locked 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "eco: $locked start cells locked"

# Take on the changed netlist, given with the start's scan chains and the new registers stitched in.
set changed_nets [eco_take_netlist $::env(ECO_NETLIST)]
puts "eco: the changed netlist gives $changed_nets nets other pins"

# Report the clock net of each new register, with its sink count before the change, which the netlist change
# takes from the leaf of the tree that serves the register's neighbours.
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set net [[$inst findITerm CLK] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[dict exists $places [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      incr sinks
    }
  }
  lassign [$inst getLocation] x y
  set best 1e12
  foreach other [$net getITerms] {
    set neighbour [$other getInst]
    if {![dict exists $places [$neighbour getName]] || ![$other isInputSignal]} continue
    lassign [$neighbour getLocation] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts "eco: [$inst getName] on clock net [$net getName], which had $sinks sinks, the nearest\
    [format %.1f [expr {$best / double($dbu)}]] um away"
}

# Put each new cell that drives a start register beside that register, since the change most often mends an
# existing next-state function with a gate in front of the register, whose path has the least slack.
set beside 0
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[dict exists $places [$register getName]] && [[$register getMaster] isSequential]} {
        lassign [$register getLocation] x y
        $inst setLocation $x $y
        incr beside
        break
      }
    }
  }
}
puts "eco: $beside new cells put beside the start registers that they drive"

# Free the fill and decap cells around each new cell, so that the legalizer can give it a site close by. The
# window is eco_fill_window_x um each way along the row and eco_fill_window_rows rows above and below.
proc free_fill_around_new_cells {} {
  global block places eco_fill_window_x eco_fill_window_rows
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set half_x [expr {round($eco_fill_window_x * $dbu)}]
  set half_y [expr {$eco_fill_window_rows * $row_height}]
  set windows {}
  foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend windows [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
    }
  }
  set freed 0
  foreach inst [$block getInsts] {
    if {![is_fill $inst] || [$inst getPlacementStatus] ne "LOCKED"} continue
    lassign [$inst getLocation] x y
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        $inst setPlacementStatus PLACED
        incr freed
        break
      }
    }
  }
  puts "eco: [llength $windows] new cells, $freed fill and decap cells around them freed"
}
free_fill_around_new_cells

# Place and route what changed, with the start cells held.
set route_args [list -bottom_routing_layer [lindex [split $routing_layers -] 0] \
  -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 0]
set result [eco_place_and_route $route_args]
puts "eco: placed and routed: $result"
report_slack "routed"

# Repair setup and hold on the paths that the change touched, with every start cell under dont_touch, so that only
# the new cells are sized or buffered, then place and route those changes.
set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && ![is_fill $inst]} {
    lappend start_cells $inst
  }
}
if {[mode_slack max func] < $function_eco_setup_margin || [mode_slack min func] < $function_eco_hold_margin} {
  eco_open_edits
  foreach inst $start_cells {
    $inst setDoNotTouch 1
  }
  repair_timing -setup -setup_margin $function_eco_setup_margin -skip_pin_swap
  repair_hold -hold_margin $function_eco_hold_margin
  foreach inst $start_cells {
    $inst setDoNotTouch 0
  }
  free_fill_around_new_cells
  set result [eco_place_and_route $route_args]
  puts "eco: repaired, placed and routed: $result"
  report_slack "repaired"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $places $name] 2]
  }
}

# Fill the gaps that removed fill and decap leave.
filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
check_placement

# Count the cells added, removed and moved against the record.
set added {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    dict incr added [[$inst getMaster] getName]
  } elseif {[lindex [dict get $places $name] 0] ne [$inst getLocation]} {
    incr moved
  }
}
set removed_fill 0
set removed_other {}
dict for {name record} $places {
  if {[$block findInst $name] eq "NULL"} {
    if {[lindex $record 1] in $fill_masters} {
      incr removed_fill
    } else {
      lappend removed_other $name
    }
  }
}
dict for {master count} $added {
  puts "eco: added $count $master"
}
puts "eco: $moved start cells moved, $removed_fill fill and decap cells removed, [llength $removed_other] other cells removed"

# Save, extract and time.
save_stage 6_final
write_verilog $build/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_parasitics $build/6_final.spef
report_slack "final"
