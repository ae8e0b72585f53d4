# Holds the placed partition and its flow settings to the floorplan and scan
# targets. Run in OpenROAD through ORFS's run target, so the settings of
# flow/xpmc_subcarrier/config.mk are in the environment. XPMC_CHECK_DB can
# name another placed database, and XPMC_CHECK_START another floorplan.

set placed_db [expr { [info exists ::env(XPMC_CHECK_DB)] ? $::env(XPMC_CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb" }]
set start_db [expr { [info exists ::env(XPMC_CHECK_START)] ? $::env(XPMC_CHECK_START) : "$::env(RESULTS_DIR)/2_floorplan.odb" }]
read_db $placed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc fail { message } {
  upvar #0 failures failures
  incr failures
  puts "FLOORPLAN FAIL: $message"
}

proc note { message } {
  puts "FLOORPLAN: $message"
}

proc microns { value } {
  upvar #0 dbu dbu
  return [format %.3f [expr { double($value) / $dbu }]]
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr { double([$die dx]) / [$die dy] }]
note "outline [microns [$die dx]] x [microns [$die dy]] um, ratio [format %.3f $ratio]"
if { abs($ratio - $::env(XPMC_ASPECT_RATIO)) > 0.01 * $::env(XPMC_ASPECT_RATIO) } {
  fail "outline ratio [format %.3f $ratio], the plan is $::env(XPMC_ASPECT_RATIO)"
}
set die_setting [lmap value $::env(DIE_AREA) { expr { round($value * $dbu) } }]
set core_setting [lmap value $::env(CORE_AREA) { expr { round($value * $dbu) } }]
if { $die_setting ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] } {
  fail "die differs from DIE_AREA ($::env(DIE_AREA))"
}
if { $core_setting ne [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] } {
  fail "core differs from CORE_AREA ($::env(CORE_AREA))"
}

# Utilization counts cells, taps and SRAMs over the core. The start is the
# floorplan after scan replacement, the end the placed database.
proc utilization { block } {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  set core [$block getCoreArea]
  return [expr { 100.0 * $area / ([$core dx] * double([$core dy])) }]
}
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set start_utilization [utilization [[$start getChip] getBlock]]
set placed_utilization [utilization $block]
note [format "utilization %.1f%% at the start, %.1f%% placed" $start_utilization $placed_utilization]
if { abs($start_utilization - $::env(XPMC_START_UTILIZATION)) > $::env(XPMC_START_UTILIZATION_TOLERANCE) } {
  fail [format "starting utilization %.1f%%, the plan is %s%% within %s points" $start_utilization \
    $::env(XPMC_START_UTILIZATION) $::env(XPMC_START_UTILIZATION_TOLERANCE)]
}
if { $placed_utilization > $::env(XPMC_PLACED_UTILIZATION_MAX) } {
  fail [format "placed utilization %.1f%% is over %s%%" $placed_utilization $::env(XPMC_PLACED_UTILIZATION_MAX)]
}

# Macros by the plan
# Flush with the north edge and upright. The symbol SRAMs lie in the west
# half, the power history SRAM within a tenth of the width of the centre.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set centre [expr { ([$core xMin] + [$core xMax]) / 2.0 }]
foreach inst $macros {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  set middle [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  note "$name ($master_name) [$inst getOrient] at [microns [$box xMin]] [microns [$box yMin]]"
  if { [$inst getOrient] ni {R0 MY} } {
    fail "$name is [$inst getOrient], not upright"
  }
  if { [$core yMax] - [$box yMax] >= $row_height } {
    fail "$name is [microns [expr { [$core yMax] - [$box yMax] }]] um below the north edge"
  }
  switch -glob $master_name {
    fakeregfile_64x64 {
      if { $middle > $centre } {
        fail "symbol SRAM $name is not in the west half"
      }
    }
    fakeregfile_128x64 {
      if { abs($middle - $centre) > 0.1 * [$core dx] } {
        fail "history SRAM $name is not at the centre"
      }
    }
    default {
      fail "$name is a $master_name, which the plan doesn't place"
    }
  }
}
if { [llength $macros] != 3 } {
  fail "[llength $macros] SRAMs, the plan has 3"
}

# Keep-outs
# No row within the halo of an SRAM, its M4 pins on the M4 tracks, and in
# front of its pins at least XPMC_PIN_CLEARANCE of space free of other SRAMs
# and of the core edge, for the hold buffers of its inputs.
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set clearance [expr { round($::env(XPMC_PIN_CLEARANCE) * $dbu) }]
set m4_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_origin [lindex [$m4_tracks getGridY] 0]
set m4_pitch [expr { [lindex [$m4_tracks getGridY] 1] - $m4_origin }]
foreach inst $macros {
  set box [$inst getBBox]
  set x_min [expr { [$box xMin] - $halo_x }]
  set x_max [expr { [$box xMax] + $halo_x }]
  set y_min [expr { [$box yMin] - $halo_y }]
  set y_max [expr { [$box yMax] + $halo_y }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMax] > $x_min && [$row_box xMin] < $x_max
      && [$row_box yMax] > $y_min && [$row_box yMin] < $y_max } {
      fail "row [$row getName] lies within the halo of [$inst getName]"
      break
    }
  }

  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set pin_x [expr { $pin_x + [[$iterm getBBox] xMin] }]
    incr pins
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set centre [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    if { ($centre - $m4_origin) % $m4_pitch != 0 } {
      incr off_track
    }
  }
  if { $off_track } {
    fail "[$inst getName] has $off_track signal pins off the M4 track grid"
  }

  set faces_west [expr { $pin_x / $pins < ([$box xMin] + [$box xMax]) / 2 }]
  if { $faces_west } {
    set front_min [expr { [$box xMin] - $clearance }]
    set front_max [$box xMin]
  } else {
    set front_min [$box xMax]
    set front_max [expr { [$box xMax] + $clearance }]
  }
  note "[$inst getName] pins face [expr { $faces_west ? "west" : "east" }]"
  if { $front_min < [$core xMin] || $front_max > [$core xMax] } {
    fail "[$inst getName] has less than $::env(XPMC_PIN_CLEARANCE) um to the core edge in front of its pins"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$other_box xMax] > $front_min && [$other_box xMin] < $front_max
      && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax] } {
      fail "[$other getName] stands in front of the pins of [$inst getName]"
    }
  }
}

# Pin sides and layers
# The top signal and supply layers are the specification's, from the limits.
set limits [open $::env(XPMC_LIMITS)]
set limits_text [read $limits]
close $limits
if { ![regexp -line {^top_layer = "(\w+)"} $limits_text -> top_layer]
  || ![regexp -line {^top_supply_layer = "(\w+)"} $limits_text -> top_supply_layer] } {
  fail "no top_layer or top_supply_layer in $::env(XPMC_LIMITS)"
  set top_layer M1
  set top_supply_layer M1
}
set max_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
if { $::env(MAX_ROUTING_LAYER) ne $top_layer } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the specification's top layer is $top_layer"
}
set centre_window [expr { 0.05 * [$die dx] }]
foreach port [$block getBTerms] {
  set name [$port getName]
  set boxes {}
  foreach pin [$port getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if { ![llength $boxes] } {
    fail "$name has no pin shape"
    continue
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]

  if { [$port getSigType] in {POWER GROUND} } {
    foreach box $boxes {
      if { [[$box getTechLayer] getName] ne $top_supply_layer } {
        fail "$name has a pin on [[$box getTechLayer] getName], the plan is $top_supply_layer"
        break
      }
    }
    continue
  }
  if { [$layer getRoutingLevel] > [$max_layer getRoutingLevel] } {
    fail "$name is on [$layer getName], above $::env(MAX_ROUTING_LAYER)"
  }

  if { [$box xMin] <= [$die xMin] } {
    set side west
  } elseif { [$box xMax] >= [$die xMax] } {
    set side east
  } elseif { [$box yMin] <= [$die yMin] } {
    set side south
  } elseif { [$box yMax] >= [$die yMax] } {
    set side north
  } else {
    fail "$name is not on the die edge"
    continue
  }
  switch -glob $name {
    sym_in_* { set expected west }
    sym_out_* - err_in_* { set expected east }
    default { set expected south }
  }
  if { $side ne $expected } {
    fail "$name is on the $side side, the plan is $expected"
  }
  if { $name in {clk rst_n} } {
    set middle [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    if { abs($middle - ([$die xMin] + [$die xMax]) / 2.0) > $centre_window } {
      fail "$name is [microns [expr { $middle - [$die xMin] }]] um along the south edge, not at the centre"
    }
  }
}

# Supply straps
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        continue
      }
      set layer [$shape getTechLayer]
      if { [$layer getRoutingLevel] > [[$tech findLayer $top_supply_layer] getRoutingLevel] } {
        fail "[$net getName] has a strap on [$layer getName], above $top_supply_layer"
        break
      }
    }
  }
}

# Scan chains
# Traced from each scan_in port through buffers and inverters to a scan
# input, then from that flop's output to the next, until scan_out.
proc single_input_cell { master } {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc next_scan_inputs { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [[$iterm getMTerm] getName] eq "SI" } {
      lappend found $inst
    } elseif { [single_input_cell $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found {*}[next_scan_inputs [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port { net port } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq $port } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [single_input_cell [$inst getMaster]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL"
          && [reaches_port [$output getNet] $port] } {
          return 1
        }
      }
    }
  }
  return 0
}

# Input ports that drive a net, directly or through buffers and inverters
proc driving_ports { net } {
  if { $net == "NULL" } {
    return {}
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [single_input_cell [$inst getMaster]] } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend ports {*}[driving_ports [$input getNet]]
        }
      }
    }
  }
  return $ports
}

set sync_patterns [expr { [info exists ::env(XPMC_SYNC_FIRST_STAGES)] ? $::env(XPMC_SYNC_FIRST_STAGES) : {} }]
set async_inputs [expr { [info exists ::env(XPMC_ASYNC_INPUTS)] ? $::env(XPMC_ASYNC_INPUTS) : {} }]
set on_chain {}
set lengths {}
for { set chain 0 } { $chain < $::env(XPMC_SCAN_CHAINS) } { incr chain } {
  set scan_in [$block findBTerm "$::env(XPMC_SCAN_IN)\[$chain\]"]
  set scan_out "$::env(XPMC_SCAN_OUT)\[$chain\]"
  if { $scan_in == "NULL" } {
    fail "no port $::env(XPMC_SCAN_IN)\[$chain\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  while { 1 } {
    set next [next_scan_inputs $net]
    if { [llength $next] == 0 } {
      break
    }
    if { [llength $next] > 1 } {
      fail "chain $chain forks after $length flops"
      break
    }
    set flop [lindex $next 0]
    if { [dict exists $on_chain [$flop getName]] } {
      fail "[$flop getName] is on chains [dict get $on_chain [$flop getName]] and $chain"
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  if { $last eq "" || ![reaches_port $net $scan_out] } {
    fail "chain $chain does not reach $scan_out"
  } else {
    set first_stage 0
    foreach pattern $sync_patterns {
      if { [string match $pattern [$last getName]] } {
        set first_stage 1
      }
    }
    foreach port [driving_ports [[$last findITerm D] getNet]] {
      if { $port in $async_inputs } {
        set first_stage 1
      }
    }
    if { $first_stage } {
      fail "chain $chain ends on the synchronizer first stage [$last getName]"
    }
  }
  lappend lengths $length
}

set flops 0
set off_chain 0
set enable_net [[$block findBTerm $::env(XPMC_SCAN_ENABLE)] getNet]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SI] == "NULL" } {
    if { [regexp {^(DFF|DHL|DLL)} [$master getName]] } {
      fail "[$inst getName] is a [$master getName], not a scan flop"
    }
    continue
  }
  incr flops
  if { ![dict exists $on_chain [$inst getName]] } {
    incr off_chain
    if { $off_chain <= 5 } {
      fail "[$inst getName] is on no chain"
    }
  }
}
if { $off_chain > 5 } {
  fail "[expr { $off_chain - 5 }] more scan flops on no chain"
}
note "$flops scan flops in [llength $lengths] chains of $lengths"
if { [llength $lengths] == $::env(XPMC_SCAN_CHAINS)
  && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 } {
  fail "chains are not balanced: $lengths"
}

# Scan enable reaches every scan flop and every clock gate
proc enable_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SE" } {
      lappend found [$inst getName]
    } elseif { [single_input_cell [$inst getMaster]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found {*}[enable_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}
set enabled [lsort -unique [enable_loads $enable_net]]
set missing 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SE] != "NULL" && [lsearch -sorted -exact $enabled [$inst getName]] < 0 } {
    incr missing
    if { $missing <= 5 } {
      fail "[$inst getName]/SE is not on $::env(XPMC_SCAN_ENABLE)"
    }
  }
}
note "[llength $enabled] scan and test enable pins on $::env(XPMC_SCAN_ENABLE)"

# Supply vias whose M4 pad is an even multiple of 24 nm tall break M4.W.3
source [file join [file dirname [info script]] .. flow scripts m4_via_pads.tcl]
set bad_pads [xpmc_m4_via_pads count]
if { $bad_pads } {
  fail "$bad_pads supply vias have an M4 pad of an even multiple of 24 nm (rule M4.W.3)"
} else {
  note "no supply via has an M4 pad of an even multiple of 24 nm"
}

if { $failures } {
  puts "FLOORPLAN: $failures failures"
  exit 1
}
puts "FLOORPLAN PASS"
