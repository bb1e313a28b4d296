# Clock tree stage

source [file join [file dirname [info script]] load.tcl]
load_stage $build/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers

# Take the macros off the clock before the tree, because the tree builder would give them a tree of their own.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $macro_clock_pin]
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# Read the options of the tree builder that the tools name, and the step that evens out the tree after the macros
# join it. Without them the tree is built with the plain options.
set cts_options {}
set cts_balance {}
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/cts.tcl]} {
  source $::env(PNR_HOOKS)/cts.tcl
}

# build the tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$cts_options
set_propagated_clock [all_clocks]

# Return the net at the top of the chain of buffers above a net.
proc buffer_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Give each macro a clock buffer beside its clock pin, fed from the net that feeds the leaf buffer nearest the
# foot of its pin edge, so that the macro is clocked about when the registers around it are. The clock pin
# stands at the far end of the pin edge, and its 25 fF at the end of that wire took 70 ps when the buffer
# stood at the foot. Each feed net takes one macro where it can.
set leaves {}
foreach net [$block getNets] {
  set driver NULL
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
      incr flops
    }
  }
  if {$driver ne "NULL" && $flops > 0 && [[$driver getMaster] getName] in $clock_buffers} {
    set box [$driver getBBox]
    lappend leaves [list $driver [$box xCenter] [$box yCenter]]
  }
}
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set halo [expr {round([lindex $macro_row_halo 0] * $dbu)}]
set count 0
set feeds {}
set feed_penalty [expr {20 * $dbu}]
foreach {iterm original} $macro_clocks {
  set macro [$iterm getInst]
  if {[$macro getOrient] eq "MY"} {
    set x [expr {[[$macro getBBox] xMax] + $halo}]
  } else {
    set x [expr {[[$macro getBBox] xMin] - $halo - [$buffer_master getWidth]}]
  }
  set foot [expr {[[$macro getBBox] yMin] + $halo}]
  set best_distance inf
  set best NULL
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y

    # Feed a macro only from the buffer tree of its own clock net, never from behind a clock gate.
    if {[buffer_root [[$driver findITerm A] getNet]] ne $original} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $foot)}]
    if {[lsearch -exact $feeds [[$driver findITerm A] getNet]] >= 0} {
      set distance [expr {$distance + $feed_penalty}]
    }
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no leaf of the tree of [$original getName] for [$macro getName]"
  }
  set feed [[$best findITerm A] getNet]
  lappend feeds $feed
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$count]
  set y [expr {min([[$iterm getBBox] yMin], [[$block getCoreArea] yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "cts: %s clocked by %s from %s, %.1f um away" [$macro getName] [$buffer getName] [$feed getName] \
    [expr {$best_distance / double($dbu)}]]
  incr count
}
detailed_placement

# Connect the supplies of the new buffers, because instances made through the database get none.
global_connect

# Repair the new clock nets, and even out the tree with the macros on it.
estimate_parasitics -placement
repair_clock_nets
if {$cts_balance ne ""} {
  eval $cts_balance
}

# Read the constraints again with the tree built, so that port budgets follow the tree.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# repair setup at the slow corner and hold at the fast one
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
source $stages/reports.tcl
report_stage 4_cts
write_checks 4_cts
report_clock_skew > $build/reports/4_cts_skew.rpt
save_stage 4_cts
