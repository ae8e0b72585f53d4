# SRAM placement (MACRO_PLACEMENT_TCL)
#
# All three SRAMs sit flush with the north (outer) edge, upright, so the south
# half stays free for the spine-side logic. Their pins are on one long edge on
# M4, which R0 turns west and MY east.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [expr { [$core xMax] - [$core xMin] }]

proc macros_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { {a b} { string compare [$a getName] [$b getName] } } } $found]
}

# Centre of the first M4 signal pin, from the SRAM's origin
proc pin_centre_y { master layer } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] eq $layer } {
          return [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
      }
    }
  }
  utl::error FLW 915 "[$master getName] has no signal pin on [$layer getName]"
}

# Snapped to the site grid, flush with the top row and with its pins on track
proc place_upright { inst x orientation } {
  set block [$inst getBlock]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set master [$inst getMaster]
  set x [expr { [$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width }]
  set rows_below [expr { ([$core yMax] - [$core yMin] - [$master getHeight]) / $row_height }]
  set y [expr { [$core yMin] + $rows_below * $row_height }]

  # The signal pins are M4 stubs at twice the M4 pitch. Off the track grid
  # every pin needs an off-track access and the router gives up in front of
  # the edge (DRT-0255), so the SRAM moves down onto the grid.
  set m4 [[ord::get_db_tech] findLayer M4]
  set tracks [$block findTrackGrid $m4]
  set track_origin [lindex [$tracks getGridY] 0]
  set track_pitch [expr { [lindex [$tracks getGridY] 1] - $track_origin }]
  set pin_centre [pin_centre_y $master $m4]
  set y [expr { $y - (($y + $pin_centre - $track_origin) % $track_pitch) }]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 910 "[$inst getName] ([$master getName]) at\
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orientation"
}

# Symbol delay SRAMs
# Back to back, centred in the west half. The west one faces the input
# register and the power unit, the east one the symbol delay output and the
# rotation in the east half.
set symbol_srams [macros_of $block fakeregfile_64x64]
if { [llength $symbol_srams] != 2 } {
  utl::error FLW 911 "expected 2 fakeregfile_64x64, found [llength $symbol_srams]"
}
set symbol_width [[[lindex $symbol_srams 0] getMaster] getWidth]
set west_quarter [expr { [$core xMin] + $core_width / 4 }]
place_upright [lindex $symbol_srams 0] [expr { $west_quarter - $symbol_width }] R0
place_upright [lindex $symbol_srams 1] $west_quarter MY

# Power history SRAM
# At the centre, facing east towards the LMS product and the filters below it.
set history_srams [macros_of $block fakeregfile_128x64]
if { [llength $history_srams] != 1 } {
  utl::error FLW 912 "expected 1 fakeregfile_128x64, found [llength $history_srams]"
}
set history [lindex $history_srams 0]
set centre [expr { [$core xMin] + $core_width / 2 }]
place_upright $history [expr { $centre - [[$history getMaster] getWidth] / 2 }] MY

# Legality
set placed [concat $symbol_srams $history_srams]
foreach inst $placed {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
    || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
    utl::error FLW 913 "[$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    set width [expr { min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin]) }]
    set height [expr { min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin]) }]
    if { $other != $inst && $width > 0 && $height > 0 } {
      utl::error FLW 914 "[$inst getName] overlaps [$other getName]"
    }
  }
}
