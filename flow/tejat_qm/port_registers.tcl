# Slice port registers

# Spread the registers behind the ports that $port_register_spread names over more rows than the common anchoring
# takes. Each CXL port's DRS data come in on 512 pins within 30 um, and every pin loads both entries of the port's
# skid buffer, so 100 rows held 1,024 registers above them. With their input buffers and the hold buffers that the
# late registers of the corner need, the cells filled 87% of that box (x 719 to 751 um, the lowest 27 um) after
# routing, 90% after the ECO's input padding, and in CI's run of e324932 the ECO's reroute left 775 router
# violations there, all inside the box.
if {[info exists port_register_spread]} {
  lassign $port_register_spread spread_pattern spread_rows
  set spread 0
  foreach bterm [$block getBTerms] {
    if {![string match $spread_pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set x [[$bterm getBBox] xCenter]
    foreach flop [flops_behind [$bterm getNet] 2] {
      if {[lsearch -exact $placed $flop] < 0} {
        continue
      }
      set width [[$flop getMaster] getWidth]
      set left [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      $flop setPlacementStatus PLACED
      $flop setLocation $left [expr {[$core yMin] + ($spread % $spread_rows) * $row_height}]
      $flop setPlacementStatus FIRM
      incr spread
    }
  }
  if {$spread == 0} {
    error "place: no port register behind $spread_pattern to spread"
  }
  puts "place: $spread port registers behind $spread_pattern spread over $spread_rows rows"
}

# Return the x of the slice pins that a net reaches, directly or through at most depth cells. Clock and wide nets
# are not followed.
proc slice_pin_xs {net depth} {
  set xs {}
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
    return $xs
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::slice_master} {
      lappend xs [[$iterm getBBox] xCenter]
    } elseif {$depth > 0 && [$inst findITerm SI] eq "NULL"} {
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other isInputSignal] != [$iterm isInputSignal]} {
          lappend xs {*}[slice_pin_xs [$other getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $xs
}

# Put each station lane register under the slice pins that it takes from or drives, as the flow does for the top's
# own port registers. The wires to a north-row slice already cross the slice below it, and the slice's output ports
# are weak, so a register far along the band misses the clock. Rows step by seven, so that the registers of one bus
# spread over the band's height and their lane wires use all of it.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_rows [expr {int(($band_height - [lindex $macro_row_halo 1] - $station_register_gap) * $dbu / $row_height)}]
set first_row [expr {[$core yMin] + $band_rows * $row_height}]
set rows [expr {$band_rows - 1}]
set anchored 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set stage_match 0
  foreach stage $station_lane_stages {
    if {[string match "g_station*.u_station.$stage" $name]} {
      set stage_match 1
    }
  }
  if {!$stage_match || [$inst findITerm SI] eq "NULL" || [lsearch -exact $placed $inst] >= 0} {
    continue
  }
  set xs [concat [slice_pin_xs [[$inst findITerm D] getNet] 2] [slice_pin_xs [[$inst findITerm QN] getNet] 2]]
  if {[llength $xs] == 0} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set width [[$inst getMaster] getWidth]
  set left [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set row [expr {1 + ($anchored * 7) % $rows}]
  $inst setLocation $left [expr {$first_row - $row * $row_height}]
  $inst setPlacementStatus FIRM
  lappend placed $inst
  incr anchored
}
puts "place: $anchored station lane registers put under their slice pins"

# Buffer the crossings to the north row, and estimate the long wires on the layers that they take, before the timed
# placement and the repair.
source [file join [file dirname [info script]] crossings.tcl]
source [file join [file dirname [info script]] wires.tcl]

# Clock the slices as the tree will. In ideal mode the timer already puts each slice clock pin earlier by the view's
# shortest insertion delay (255 ps at SS), which is that of the slice's earliest register. The slice's port registers
# sit about 40 ps deeper in its tree, so the pins get 40 ps more, which centres the port registers on the top's.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set_clock_latency $slice_clock_latency [get_pins [$inst getName]/$macro_clock_pin]
  }
}
