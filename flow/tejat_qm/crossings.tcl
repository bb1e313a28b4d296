# North-row crossings

# Put a strong buffer at each end of the wire that crosses a south-row slice: at the top of the band under each
# north-row input pin, and in the channel just below each north-row output pin. Repair puts its buffers over the
# slice, where no row is, and the legalizer then moved them up to 100 um away, into the band or the channel, so that
# the wire crossed the slice up to three times. The crossing nets are kept from repair.
#
# An output's crossing ends in a second buffer at the top of the band, under the pin, which drives the output's
# loads. Without it the kept net ran on along the band to loads up to 314 um to the side, and its slew reached
# 991 ps against the 320 ps limit (crossing_3627 into _55685_, final electrical report of the first full pass);
# the band's part is now an ordinary net that repair may buffer.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round([lindex $macro_row_halo 1] * $dbu)}]
set band_top [expr {[$core yMin] + (round($band_height * $dbu) - $halo) / $row_height * $row_height}]
set north_floor [expr {[$core yMin] + round(($band_height + $slice_height) * $dbu)}]
set crossing_master [[ord::get_db] findMaster $crossing_buffer]
set crossing_count 0
set landing_count 0
set crossing_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master || [[$inst getBBox] yMin] < $north_floor} {
    continue
  }
  set channel_top [expr {[$core yMin] + ([[$inst getBBox] yMin] - $halo - [$core yMin]) / $row_height * $row_height}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $crossing_skip} {
      continue
    }

    # make the buffer and a net for the short side
    set row [expr {1 + $crossing_count % $crossing_rows}]
    set x [expr {[[$iterm getBBox] xCenter] / $site_width * $site_width}]
    set buffer [odb::dbInst_create $block $crossing_master crossing_$crossing_count]
    set new_net [odb::dbNet_create $block crossing_net_$crossing_count]
    $iterm disconnect
    $iterm connect $new_net
    if {[$iterm isInputSignal]} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      set y [expr {$band_top - $row * $row_height}]
      lappend crossing_nets $new_net
    } else {
      set landing [odb::dbInst_create $block $crossing_master landing_$crossing_count]
      set crossing_net [odb::dbNet_create $block crossing_wire_$crossing_count]
      [$buffer findITerm A] connect $new_net
      [$buffer findITerm Y] connect $crossing_net
      [$landing findITerm A] connect $crossing_net
      [$landing findITerm Y] connect $net
      set y [expr {$channel_top - $row * $row_height}]
      lappend crossing_nets $crossing_net
      $landing setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$crossing_master getWidth])}] \
        [expr {$band_top - $row * $row_height}]
      $landing setPlacementStatus FIRM
      $landing setDoNotTouch 1
      lappend placed $landing
      incr landing_count
    }
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$crossing_master getWidth])}] $y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    lappend placed $buffer
    incr crossing_count
  }
}
global_connect
foreach net $crossing_nets {
  $net setDoNotTouch 1
}
puts "place: $crossing_count crossing buffers put at the band's top and in the channel, and $landing_count landing buffers at the band's top"
