# ECO on a routed database, run by mk/eco.mk through the ORFS run target

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set step $::env(XPMC_ECO_STEP)
set label $::env(XPMC_ECO_LABEL)
set stem $::env(REPORTS_DIR)/eco_$label
set hold_margin $::env(XPMC_ECO_HOLD_MARGIN)
set setup_margin $::env(XPMC_ECO_SETUP_MARGIN)
set max_slew $::env(XPMC_ECO_MAX_SLEW_PS)
set clock_slew_limit $::env(XPMC_ECO_CLOCK_SLEW_PS)
set clock_slew_target $::env(XPMC_ECO_CLOCK_SLEW_TARGET_PS)
set failures {}

proc fail { message } {
  global failures label
  lappend failures $message
  puts "ECO FAIL $label: $message"
}

proc ps { seconds } {
  if { abs($seconds) > 1e-3 } {
    return inf
  }
  return [format %.1f [expr { $seconds * 1e12 }]]
}

proc read_lines { path } {
  if { ![file exists $path] } {
    return {}
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# Libraries
# The kit's clock gates pass no rising edge once case analysis holds SE at 1,
# so the registers behind them go unclocked in shift mode. Every mode reads
# run-time copies of the sequential libraries without that arc condition.
# A session times the three corners, except the port-register step below,
# which times one (XPMC_ECO_CORNERS)
set corners {WC BC TC}
if { [info exists ::env(XPMC_ECO_CORNERS)] && $::env(XPMC_ECO_CORNERS) ne "" } {
  set corners $::env(XPMC_ECO_CORNERS)
}
define_corners {*}$corners
set liberty_dir $::env(XPMC_ECO_LIBERTY_DIR)
file mkdir $liberty_dir
foreach corner $corners {
  foreach lib $::env(${corner}_LIB_FILES) {
    if { [string match *_SEQ_* [file tail $lib]] } {
      set copy $liberty_dir/[file rootname [file tail [string map {.gz ""} $lib]]].lib
      if { ![file exists $copy] } {
        exec sh -c "zcat -f $lib | awk -f $::env(XPMC_ICG_LIBERTY_AWK) > $copy.part" 2>@ stderr
        file rename -force $copy.part $copy
      }
      set lib $copy
    }
    read_liberty -corner $corner $lib
  }
}

read_db $::env(XPMC_ECO_INPUT)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Wires and guides
proc destroy_wires { nets } {
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

proc nets_without_guides { nets } {
  set missing {}
  foreach net $nets {
    if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend missing [$net getName]
    }
  }
  if { [llength $missing] } {
    error "[llength $missing] nets to reroute have no global route guides: [lrange $missing 0 9]"
  }
}

# The database still holds the guides of the first global route, and the
# detailed router routes every net that has guides. Only the nets to reroute
# keep theirs, so the router leaves the other nets' wires as they are.
proc keep_guides { nets } {
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && ![dict exists $nets [$net getName]] } {
      $net clearGuides
    }
  }
  nets_without_guides [dict values $nets]
}

# Every signal wire off, for the flow's own detailed route of the repaired
# database (ECO_ROUTE = full in mk/eco.mk). The repair session routed its
# nets globally, and every other net keeps its guides from the flow's global
# route, so the detailed route takes the whole design from guides as the
# flow's route does. The script stops if a net to route has no guides.
if { $step eq "strip" } {
  set nets {}
  set count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    lappend nets $net
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  nets_without_guides $nets
  log_cmd remove_fillers
  puts "ECO $label wires taken off $count of [llength $nets] signal nets, each with its guides"
  write_db $::env(XPMC_ECO_OUTPUT)
  puts "ECO step done ($label)"
  exit
}

# Fill and supplies after the route of flow/scripts/eco_route.py or the
# flow's own detailed route
if { $step eq "fill" } {
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  if { ![design_is_routed -verbose] } {
    error "unrouted nets after the ECO route"
  }
  write_db $::env(XPMC_ECO_OUTPUT)
  puts "ECO step done ($label)"
  exit
}

# Route
# The repair session routed its nets globally, since the global router only
# takes nets that changed in its own session. A routed block's ECO route can
# stop with DRT-1231 on a pin without access on a net that was not touched.
# The session then writes that net to the blocked list and stops, and make
# runs the route again with that net's wires gone too. Such a net still has
# its guides from the first global route.
if { $step eq "route" } {
  set touched {}
  foreach name [concat [read_lines $::env(XPMC_ECO_NETS)] [read_lines $::env(XPMC_ECO_BLOCKED)]] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "net $name to reroute is not in the database"
    }
    dict set touched $name $net
  }
  puts "ECO $label nets to reroute: [dict size $touched]"
  destroy_wires [dict values $touched]
  keep_guides $touched

  set route_args [list -output_drc $stem.drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  if { [catch { log_cmd detailed_route {*}$route_args } message] } {
    if { ![string match *DRT-1231* $message] } {
      error $message
    }
    # The error names no pin, so the pins come from this session's own log.
    set file [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set text [read $file]
    close $file
    set blocked {}
    foreach { match pin_name } [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set split [string last / $pin_name]
      set inst [$block findInst [string map {\\ ""} [string range $pin_name 0 [expr { $split - 1 }]]]]
      if { $inst eq "NULL" } {
        error "DRT-1231 names $pin_name, which is not in the database"
      }
      set iterm [$inst findITerm [string range $pin_name [expr { $split + 1 }] end]]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![dict exists $touched [[$iterm getNet] getName]] } {
        puts "ECO $label DRT-1231 at $pin_name, net [[$iterm getNet] getName] joins the reroute"
        lappend blocked [[$iterm getNet] getName]
      }
    }
    if { ![llength $blocked] } {
      error "DRT-1231 names no new net to reroute: $message"
    }
    set file [open $::env(XPMC_ECO_BLOCKED) a]
    puts $file [join $blocked \n]
    close $file
    puts "ECO route retry"
    exit
  }

  set violations 0
  if { [file exists $stem.drc.rpt] } {
    set report [open $stem.drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  puts "ECO $label route violations: $violations"
  if { $violations } {
    fail "$violations routing violations, see $stem.drc.rpt"
  }
  if { ![design_is_routed -verbose] } {
    fail "unrouted nets after detailed route"
  }

  # Fill and supplies
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  if { [llength $failures] } {
    error "ECO route failed: [join $failures {; }]"
  }
  write_db $::env(XPMC_ECO_OUTPUT)
  puts "ECO step done ($label)"
  exit
}

# Parasitics, one extraction for every corner as in sign-off
set spef $::env(XPMC_ECO_SPEF)
if { $step eq "check" && $::env(XPMC_ECO_EXTRACT) } {
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
foreach corner $corners {
  log_cmd read_spef -corner $corner $spef
}

# Mode constraints
# A session times one mode. OpenSTA can neither unset nor replace the port
# delays that the SDCs set against a reference pin, so a second mode would
# need a session of its own.
set ::clock_tree_built 1
set mode $::env(XPMC_ECO_MODE)
log_cmd read_sdc $::env(XPMC_ECO_SDC_DIR)/$::env(DESIGN_NAME).$mode.sdc
set_propagated_clock [all_clocks]
# The partition views give their inputs no slew limit, so nets into the
# partitions are held to the kit's 320 ps here.
set_max_transition $max_slew [current_design]

# Port registers at one corner, in a session that has only that corner
# loaded. The sign-off holds them within 50 ps of the mean at every corner;
# the check of the three-corner session reads late arrivals, which are the
# slow corner's. In the third clean-checkout run the fast corner read
# 49.6 ps where that check had read 44.8 at the slow one. The limit is the
# same as the slow corner's (XPMC_ECO_PORT_LIMIT_PS).
if { $step eq "ports" } {
  if { [llength $corners] != 1 } {
    error "ECO ports step $label wants one corner, has: $corners"
  }
  if { $::env(XPMC_ECO_PORT_WINDOW_PS) eq "" } {
    error "ECO ports step $label: no port window is set, so there are no port registers to read"
  }
  source [file join [file dirname [info script]] port_clock_balance.tcl]
  lassign [balance_range] target low high
  set corner [lindex $corners 0]
  if { ![string is double -strict $low] || ![string is double -strict $high] || $low > $high } {
    error "ECO ports step $label: no port register arrival at $corner"
  }
  puts [format "ECO %s %s %s port registers %+.1f to %+.1f ps from the mean of %.1f ps" \
          $label $mode $corner $low $high $target]
  if { $::env(XPMC_ECO_VERDICT) && max(-$low, $high) > $::env(XPMC_ECO_PORT_LIMIT_PS) } {
    fail "$mode has port registers more than $::env(XPMC_ECO_PORT_LIMIT_PS) ps from the mean at $corner"
    error "ECO check $label failed: [join $failures {; }]"
  }
  puts "ECO step done ($label)"
  exit
}

# Clock pins of registers and clock gates. The SRAM clock pins hang on the
# register tree but are no register pins, so they are reported on their own.
proc clock_sinks { macros } {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if { ![sta::is_clock $pin] } {
      continue
    }
    set is_macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
    if { $is_macro == $macros } {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc typical_slew { pin } {
  set scene [sta::find_scene TC]
  set worst 0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set text [$vertex slew_scenes_string $edge [list $scene] max false 9]
      set worst [expr { max($worst, [sta::time_ui_sta $text]) }]
    }
  }
  return $worst
}

proc clock_pins_over { sinks limit_ps } {
  set over {}
  foreach pin $sinks {
    set slew [typical_slew $pin]
    if { $slew > $limit_ps * 1e-12 } {
      lappend over [list $pin $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

proc hold_endpoints_under { margin_ps } {
  return [llength [find_timing_paths -path_delay min -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin_ps]]
}

# The instances of an endpoint's worst path in order, the launching register
# first and the endpoint's own instance left out, read at once from the path
# that find_timing_paths returns. OpenSTA's path objects belong to its search:
# a slack query between the search and the reading of the path's points
# updated the timing after a swap and left the path dangling, and OpenROAD
# stopped on signal 11 in sta::Properties::getProperty (the clean-checkout
# run of 56092a1, and its repeat on the release 1.1 top in runs/top_eco.rst).
proc path_instances { endpoint min_max } {
  set end_inst [get_full_name [get_cells -of_objects $endpoint]]
  set paths [find_timing_paths -path_delay $min_max -to $endpoint -group_path_count 1 -endpoint_path_count 1]
  if { ![llength $paths] } {
    error "ECO: no $min_max path to [get_full_name $endpoint]"
  }
  set insts {}
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    # a top-level port's name has no hierarchy separator
    if { [string first / [get_full_name $pin]] < 0 } {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if { $inst ne $end_inst && $inst ni $insts } {
      lappend insts $inst
    }
  }
  return $insts
}

# Check
if { $step eq "check" } {
  set figures {}
  set sinks [clock_sinks 0]
  foreach corner {WC BC} {
    set scene [sta::find_scene $corner]
    dict set figures setup_$corner [sta::worst_slack_scene $scene max]
    dict set figures hold_$corner [sta::worst_slack_scene $scene min]
    puts "ECO $label $mode $corner setup [ps [dict get $figures setup_$corner]] ps,\
      hold [ps [dict get $figures hold_$corner]] ps"
  }
  set under [hold_endpoints_under $hold_margin]
  set negative [hold_endpoints_under 0]
  set hold_floor $::env(XPMC_ECO_HOLD_FLOOR_PS)
  set floor_count [hold_endpoints_under $hold_floor]
  set slew_count [sta::max_slew_violation_count]
  set cap_count [sta::max_capacitance_violation_count]
  puts "ECO $label $mode endpoints under the $hold_margin ps hold margin: $under, under 0: $negative"
  puts "ECO $label $mode max slew violations: $slew_count, max capacitance violations: $cap_count"
  # Output ports over the limit are counted apart. The verdict holds cell
  # pins, partition pins included, to the limit, as the sign-off's electrical
  # check holds cell pins; the mode SDCs that the sign-off reads give the
  # ports no limit, so a port's slew into the assumed 5 fF is a figure of the
  # hand-off (Ironstone-XPMC integration notes), not a miss of this check.
  # The swaps still take such a port's driver faster where that helps. On the
  # release run's top, scan_out[34] read 331.9 ps after the swaps, behind a
  # 35.6 fF wire that no driver flavor shortens, and the post-route round that
  # this check then started is not sign-off clean (runs/top_eco.rst).
  set port_over {}
  foreach port [get_ports -quiet * -filter "direction == output"] {
    set slew [expr { max([get_property $port slew_max_rise], [get_property $port slew_max_fall]) }]
    if { $slew > $max_slew } {
      lappend port_over [list [get_full_name $port] $slew]
    }
  }
  set port_over [lsort -real -decreasing -index 1 $port_over]
  set cell_slew_count [expr { $slew_count - [llength $port_over] }]
  if { $cell_slew_count < 0 } {
    error "ECO check $label: [llength $port_over] output ports over $max_slew ps, but only $slew_count slew violations counted"
  }
  puts "ECO $label $mode output ports over $max_slew ps: [llength $port_over][expr { [llength $port_over] ?
    [format {, worst %s at %.1f ps} {*}[lindex $port_over 0]] : {} }] (a figure, not in the verdict)"
  dict set figures output_ports_over [llength $port_over]

  set over [clock_pins_over $sinks $clock_slew_limit]
  set worst 0
  foreach pin $sinks {
    set worst [expr { max($worst, [typical_slew $pin]) }]
  }
  puts "ECO $label $mode clock pins over $clock_slew_limit ps at TC: [llength $over] of\
    [llength $sinks], worst [ps $worst] ps"
  foreach entry [lrange $over 0 9] {
    lassign $entry pin slew
    puts "ECO $label $mode clock pin [get_full_name $pin] [ps $slew] ps"
  }
  foreach pin [clock_sinks 1] {
    puts "ECO $label $mode macro clock pin [get_full_name $pin] [ps [typical_slew $pin]] ps at TC"
  }

  # Port registers against the sign-off's 50 ps, on the slow corner's late arrivals
  if { $::env(XPMC_ECO_PORT_WINDOW_PS) ne "" } {
    source [file join [file dirname [info script]] port_clock_balance.tcl]
    lassign [balance_range] target low high
    puts [format "ECO %s %s port registers %+.1f to %+.1f ps from the mean of %.1f ps" $label $mode $low $high $target]
    dict set figures port_low $low
    dict set figures port_high $high
  }

  report_check_types -max_slew -max_capacitance -violators > $stem.electrical.rpt
  report_checks -path_delay min -group_path_count 20 -format end > $stem.hold.rpt
  report_checks -path_delay max -group_path_count 20 -format end > $stem.setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} > $stem.hold_paths.rpt

  # Endpoints under the hold margin, for the repair session of the other mode
  set file [open $::env(XPMC_ECO_HOLD_LIST) w]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $hold_margin] {
    puts $file "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]"
  }
  close $file

  # Verdict after a repair
  if { $::env(XPMC_ECO_VERDICT) } {
    foreach corner {WC BC} {
      set setup [dict get $figures setup_$corner]
      if { $setup < $setup_margin * 1e-12 } {
        fail "$mode setup at $corner is [ps $setup] ps, under the $setup_margin ps margin"
      }
    }
    if { $floor_count } {
      fail "$mode has $floor_count endpoints under $hold_floor ps of hold"
    }
    if { $cell_slew_count + $cap_count } {
      fail "$mode has $cell_slew_count slew and $cap_count capacitance violations"
    }
    if { [llength $over] } {
      fail "$mode has [llength $over] clock pins over $clock_slew_limit ps at TC"
    }
    if { [dict exists $figures port_low] && max(-[dict get $figures port_low], [dict get $figures port_high]) > $::env(XPMC_ECO_PORT_LIMIT_PS) } {
      fail "$mode has port registers more than $::env(XPMC_ECO_PORT_LIMIT_PS) ps from the mean"
    }
  }
  set file [open $::env(XPMC_ECO_FIGURES) w]
  puts $file $figures
  close $file

  if { [llength $failures] } {
    error "ECO check $label failed: [join $failures {; }]"
  }
  puts "ECO step done ($label)"
  exit
}

# Hold by threshold-voltage swaps
# The kit draws each cell's flavors (SL, L, R) on one layout apart from the
# implant, so a cell swapped to a slower flavor keeps its pins, its place and
# every wire: a hold miss of a few picoseconds on the routed database is
# mended without a route, where the route of new delay cells among held
# wires is not sign-off clean (runs/top_eco.rst). Each endpoint under the
# target gets the cells of its worst hold path slowed one step at a time,
# data-path cells first and the launching register last, and a swap stays
# only where the endpoint's hold improves, the slow corner's setup stays at
# its margin (or where it was, if already lower) and no slew or capacitance
# miss is added. Output ports over the slew limit get their drivers one
# flavor faster instead.
proc slower_flavor { master } {
  return [other_flavor $master { _ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R }]
}

proc faster_flavor { master } {
  return [other_flavor $master { _ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL }]
}

proc other_flavor { master steps } {
  foreach { from to } $steps {
    if { [string match *$from $master] } {
      set name [string range $master 0 end-[string length $from]]$to
      set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
      set old [[ord::get_db] findMaster $master]
      set new [[ord::get_db] findMaster $name]
      if { $lib_cell eq "" || $new eq "NULL" || [$new getWidth] != [$old getWidth]
           || [$new getHeight] != [$old getHeight] } {
        return ""
      }
      set pins_old [lsort [lmap mterm [$old getMTerms] { $mterm getName }]]
      set pins_new [lsort [lmap mterm [$new getMTerms] { $mterm getName }]]
      if { $pins_old ne $pins_new } {
        return ""
      }
      return $lib_cell
    }
  }
  return ""
}

if { $step eq "swap" } {
  set target $::env(XPMC_ECO_SWAP_TARGET_PS)
  set wc [sta::find_scene WC]
  set setup_floor [expr { min([sta::worst_slack_scene $wc max], $setup_margin * 1e-12) }]
  set slew_start [sta::max_slew_violation_count]
  set cap_start [sta::max_capacitance_violation_count]
  set report [open $stem.swaps.rpt w]
  set swaps 0

  # Setup under the margin at the slow corner: the cells of each such
  # endpoint's worst path go one flavor faster, from the endpoint back to the
  # launching register, and a swap stays only where the endpoint's setup
  # improves, no hold endpoint goes under the hold target that was not
  # already there, the fast corner's hold does not fall below where it was
  # (or the target) and no slew or capacitance miss is added. With the
  # partition views' check tables the top reads the cost of a slow edge at a
  # partition pin, and a routed top can then come out a few ps under the
  # margin, which the post-route round can only mend with a route that is
  # not sign-off clean (runs/top_eco.rst, runs/flat_model_edge.rst).
  set bc [sta::find_scene BC]
  set setup_target $::env(XPMC_ECO_SETUP_TARGET)
  set setup_paths [find_timing_paths -path_delay max -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $setup_target]
  puts "ECO $label $mode endpoints under the $setup_target ps setup target: [llength $setup_paths]"
  set setup_ends [lmap path $setup_paths { get_full_name [get_property $path endpoint] }]
  set hold_target_count [hold_endpoints_under $target]
  set hold_start [sta::worst_slack_scene $bc min]
  foreach end_name $setup_ends {
    set endpoint [get_pins $end_name]
    set start [get_property $endpoint slack_max]
    set insts [path_instances $endpoint max]
    set slack $start
    foreach inst_name [lreverse $insts] {
      if { $slack >= $setup_target } {
        break
      }
      # a partition or SRAM has no other flavor, so faster_flavor passes it by
      set inst [get_cells $inst_name]
      while { $slack < $setup_target } {
        set cell [get_lib_cells -of_objects $inst]
        set faster [faster_flavor [get_name $cell]]
        if { $faster eq "" } {
          break
        }
        replace_cell $inst $faster
        set new [get_property $endpoint slack_max]
        set hold [sta::worst_slack_scene $bc min]
        if { $new <= $slack || [hold_endpoints_under $target] > $hold_target_count
             || $hold < min($hold_start, $target * 1e-12)
             || [sta::max_slew_violation_count] > $slew_start
             || [sta::max_capacitance_violation_count] > $cap_start } {
          replace_cell $inst $cell
          break
        }
        puts $report [format "%s %s -> %s: setup at %s %.2f -> %.2f ps, BC hold %s ps" \
                        $inst_name [get_name $cell] [get_name $faster] $end_name $slack $new [ps $hold]]
        set slack $new
        incr swaps
      }
    }
    puts [format "ECO %s %s swap endpoint %s: setup %.2f -> %.2f ps" $label $mode $end_name $start $slack]
  }
  set setup_floor [expr { min([sta::worst_slack_scene $wc max], $setup_margin * 1e-12) }]
  puts "ECO $label $mode after setup swaps: WC setup [ps [sta::worst_slack_scene $wc max]] ps, BC hold [ps [sta::worst_slack_scene $bc min]] ps"

  # Port registers beyond the check's limit from the mean at any corner of
  # the session: the clock buffers above one such register, nearest first,
  # go one flavor faster (late register) or slower (early one), and a swap
  # stays only where that register's furthest offset over the corners comes
  # nearer the mean, the worst over every corner and register comes no
  # further out, no hold endpoint goes under
  # 0, the slow corner's setup stays at its margin (or where it was) and no
  # slew or capacitance miss is added. Each corner is read on its own
  # (balance_scene_arrival): with the slow corner's late arrivals alone the
  # swaps of the clean-checkout run of 6129564 read -45.3 ps where the fast
  # corner's check read -50.3, and the ECO went on to the post-route round.
  # The post-route repair of such a register inserts buffers and routes
  # among held wires, which is not sign-off clean (runs/top_eco.rst).
  if { $::env(XPMC_ECO_PORT_WINDOW_PS) ne "" } {
    source [file join [file dirname [info script]] port_clock_balance.tcl]
    # 2 ps inside the check's limit, which reads the same wires
    set port_limit [expr { $::env(XPMC_ECO_PORT_LIMIT_PS) - 2.0 }]
    set port_pins [balance_port_pins]
    set register_pins [balance_register_pins]
    proc port_offsets {} {
      global port_pins register_pins corners
      return [balance_scene_offsets $port_pins $register_pins $corners]
    }
    # The worst offset over every corner, and for each port register its
    # furthest offset, signed, with the corner where it lies
    proc port_worst { offsets } {
      set worst 0.0
      dict for { corner values } $offsets {
        foreach offset $values {
          set worst [expr { max($worst, abs($offset)) }]
        }
      }
      return $worst
    }
    proc port_furthest { offsets index } {
      set far -1.0
      dict for { corner values } $offsets {
        set offset [lindex $values $index]
        if { abs($offset) > $far } {
          set far [expr { abs($offset) }]
          set result [list $far $offset $corner]
        }
      }
      return $result
    }
    # The buffers and inverters above a clock pin, nearest first
    proc clock_drivers { pin } {
      set drivers {}
      for { set level 0 } { $level < 6 } { incr level } {
        set net [get_nets -quiet -of_objects $pin]
        if { $net eq "" } { break }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if { [llength $driver] != 1 } { break }
        set inst [get_cells -of_objects $driver]
        if { ![regexp {^(BUF|INV|CKINV|CLKBUF)} [get_property $inst ref_name]] } { break }
        lappend drivers $inst
        set pin [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
      }
      return $drivers
    }
    set offsets [port_offsets]
    set worst [port_worst $offsets]
    foreach corner $corners {
      set values [dict get $offsets $corner]
      puts [format "ECO %s %s swap port registers at %s: %+.1f to %+.1f ps from the mean" $label $mode $corner \
              [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts [format "ECO %s %s swap port registers: worst %.1f ps from the mean over %s, limit %s ps" \
            $label $mode $worst $corners $port_limit]
    set tried {}
    while { $worst > $port_limit } {
      # the port register furthest from the mean at any corner that has not been tried
      set pick -1
      set far 0
      for { set index 0 } { $index < [llength $port_pins] } { incr index } {
        lassign [port_furthest $offsets $index] this
        if { $this > $far && [get_full_name [lindex $port_pins $index]] ni $tried } {
          set far $this
          set pick $index
        }
      }
      if { $far <= $port_limit } { break }
      set pin [lindex $port_pins $pick]
      lassign [port_furthest $offsets $pick] far offset far_corner
      set late [expr { $offset > 0 }]
      lappend tried [get_full_name $pin]
      set port_setup_floor [expr { min([sta::worst_slack_scene $wc max], $setup_margin * 1e-12) }]
      set port_negative [hold_endpoints_under 0]
      set port_slew [sta::max_slew_violation_count]
      set port_cap [sta::max_capacitance_violation_count]
      foreach inst [clock_drivers $pin] {
        while { $far > $port_limit } {
          set cell [get_lib_cells -of_objects $inst]
          set other [expr { $late ? [faster_flavor [get_name $cell]] : [slower_flavor [get_name $cell]] }]
          if { $other eq "" } { break }
          replace_cell $inst $other
          set new_offsets [port_offsets]
          set new_worst [port_worst $new_offsets]
          lassign [port_furthest $new_offsets $pick] far_now offset_now corner_now
          if { $far_now >= $far || $new_worst > max($worst, $port_limit)
               || [hold_endpoints_under 0] > $port_negative
               || [sta::worst_slack_scene $wc max] < $port_setup_floor
               || [sta::max_slew_violation_count] > $port_slew
               || [sta::max_capacitance_violation_count] > $port_cap } {
            replace_cell $inst $cell
            break
          }
          puts $report [format "%s %s -> %s: port register %s %+.1f at %s -> %+.1f at %s ps, worst %.1f -> %.1f ps" \
                          [get_full_name $inst] [get_name $cell] [get_name $other] [get_full_name $pin] \
                          $offset $far_corner $offset_now $corner_now $worst $new_worst]
          set offsets $new_offsets
          set worst $new_worst
          set far $far_now
          set offset $offset_now
          set far_corner $corner_now
          incr swaps
        }
      }
    }
    foreach corner $corners {
      set values [dict get $offsets $corner]
      puts [format "ECO %s %s swap port registers at %s after the swaps: %+.1f to %+.1f ps from the mean" \
              $label $mode $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts [format "ECO %s %s swap port registers: worst %.1f ps from the mean after %d swaps" $label $mode $worst $swaps]
  }

  set paths [find_timing_paths -path_delay min -group_path_count 1000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $target]
  puts "ECO $label $mode endpoints under the $target ps swap target: [llength $paths]"
  # A swap changes the timing graph under any path found before it, so each
  # endpoint's path is found again when its turn comes.
  set end_names [lmap path $paths { get_full_name [get_property $path endpoint] }]
  foreach end_name $end_names {
    set endpoint [get_pins $end_name]
    set start [get_property $endpoint slack_min]
    # The instances of the path in order; the first is the launching register
    set insts [path_instances $endpoint min]
    set candidates [concat [lreverse [lrange $insts 1 end]] [lrange $insts 0 0]]
    set slack $start
    foreach inst_name $candidates {
      if { $slack >= $target } {
        break
      }
      set inst [get_cells $inst_name]
      while { $slack < $target } {
        set cell [get_lib_cells -of_objects $inst]
        set slower [slower_flavor [get_name $cell]]
        if { $slower eq "" } {
          break
        }
        replace_cell $inst $slower
        set new [get_property $endpoint slack_min]
        set setup [sta::worst_slack_scene $wc max]
        if { $new <= $slack || $setup < $setup_floor
             || [sta::max_slew_violation_count] > $slew_start
             || [sta::max_capacitance_violation_count] > $cap_start } {
          replace_cell $inst $cell
          break
        }
        puts $report [format "%s %s -> %s: hold at %s %.2f -> %.2f ps, WC setup %s ps" \
                        $inst_name [get_name $cell] [get_name $slower] $end_name $slack $new [ps $setup]]
        set slack $new
        incr swaps
      }
    }
    puts [format "ECO %s %s swap endpoint %s: hold %.2f -> %.2f ps" $label $mode $end_name $start $slack]
  }

  # Output ports over the slew limit: their drivers go one flavor faster
  # while the port's slew falls and no hold endpoint goes under 0.
  foreach port [get_ports -quiet * -filter "direction == output"] {
    set slew [expr { max([get_property $port slew_max_rise], [get_property $port slew_max_fall]) }]
    if { $slew <= $max_slew } {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction==output"]
    if { [llength $driver] != 1 } {
      puts "ECO $label $mode output [get_full_name $port] at [format %.1f $slew] ps: no single driver"
      continue
    }
    set inst [get_cells -of_objects $driver]
    set start_slew $slew
    set negative [hold_endpoints_under 0]
    while { $slew > $max_slew } {
      set cell [get_lib_cells -of_objects $inst]
      set faster [faster_flavor [get_name $cell]]
      if { $faster eq "" } {
        break
      }
      replace_cell $inst $faster
      set new [expr { max([get_property $port slew_max_rise], [get_property $port slew_max_fall]) }]
      if { $new >= $slew || [hold_endpoints_under 0] > $negative } {
        replace_cell $inst $cell
        break
      }
      puts $report [format "%s %s -> %s: slew at %s %.1f -> %.1f ps" [get_full_name $inst] \
                      [get_name $cell] [get_name $faster] [get_full_name $port] $slew $new]
      set slew $new
      incr swaps
    }
    puts [format "ECO %s %s swap output %s: slew %.1f -> %.1f ps" $label $mode [get_full_name $port] $start_slew $slew]
  }
  close $report
  puts "ECO $label $mode swaps: $swaps, [hold_endpoints_under 0] endpoints under 0 ps of hold,\
    WC setup [ps [sta::worst_slack_scene $wc max]] ps"
  write_db $::env(XPMC_ECO_OUTPUT)
  puts "ECO step done ($label)"
  exit
}

# Repair session
if { $::env(XPMC_ECO_MACRO_CLOCK_PINS) ne "" } {
  set macro_clock_pins [get_pins $::env(XPMC_ECO_MACRO_CLOCK_PINS)]
  set_clock_uncertainty -hold $::env(XPMC_ECO_MACRO_HOLD_PS) $macro_clock_pins
  set_clock_uncertainty -setup $::env(XPMC_ECO_MACRO_SETUP_PS) $macro_clock_pins
  puts "ECO $label hold uncertainty $::env(XPMC_ECO_MACRO_HOLD_PS) ps at [llength $macro_clock_pins] macro clock pins"
}
if { $::env(XPMC_ECO_MACRO_MASTER) ne "" } {
  set macro_cells [get_cells -filter "ref_name == $::env(XPMC_ECO_MACRO_MASTER)" *]
  set_timing_derate -early -cell_delay $::env(XPMC_ECO_MACRO_EARLY_DERATE) $macro_cells
  puts "ECO $label early derate $::env(XPMC_ECO_MACRO_EARLY_DERATE) on [llength $macro_cells] macros"
}
log_cmd remove_fillers
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The nets that the repairs change get placement estimates. Without a source
# repair_design falls back to wire load models, and with the routed source it
# stops on RSZ-0074, since a fresh session holds no complete global routes.
est::set_parasitics_src placement

# Clock pin slew at the typical corner
# repair_design leaves clock nets alone. Each pass upsizes the buffer that
# drives a clock pin over the target, and a driver that cannot grow gets a
# buffer at the centre of its slow pins instead.
proc stronger { cell } {
  set name [get_name $cell]
  if { ![regexp {^([A-Z]+)x[0-9p]+[a-z]*_ASAP7_75t_(\w+)$} $name -> family flavor] } {
    return ""
  }
  set area [get_property $cell area]
  set best ""
  set best_area 0
  foreach candidate [get_lib_cells */${family}x*_ASAP7_75t_$flavor] {
    set candidate_name [get_name $candidate]
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $candidate_name] } {
        set usable 0
      }
    }
    set candidate_area [get_property $candidate area]
    if { $usable && $candidate_area > $area && ($best eq "" || $candidate_area < $best_area) } {
      set best $candidate
      set best_area $candidate_area
    }
  }
  return $best
}

proc repair_clock_pins { sinks } {
  global label clock_slew_target
  set inserted 0
  for { set pass 1 } { $pass <= 6 } { incr pass } {
    set drivers {}
    foreach entry [clock_pins_over $sinks $clock_slew_target] {
      set pin [lindex $entry 0]
      set net [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction==output"]
      dict lappend drivers [get_full_name $driver] $pin
    }
    if { ![dict size $drivers] } {
      return
    }
    set changed 0
    dict for { driver_name pins } $drivers {
      set inst [get_cells -of_objects [get_pins $driver_name]]
      set cell [get_lib_cells -of_objects $inst]
      set better [stronger $cell]
      if { $better ne "" } {
        replace_cell $inst $better
        puts "ECO $label clock driver [get_full_name $inst] [get_name $cell] to [get_name $better]"
        incr changed
        continue
      }
      if { $inserted >= 20 } {
        continue
      }
      set x 0
      set y 0
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] px py
        set x [expr { $x + $px }]
        set y [expr { $y + $py }]
      }
      set units [[ord::get_db_tech] getDbUnitsPerMicron]
      set x [expr { $x / [llength $pins] / double($units) }]
      set y [expr { $y / [llength $pins] / double($units) }]
      set name eco_clock_buffer_$inserted
      insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0] -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name eco_clock_net_$inserted
      puts "ECO $label clock buffer $name at ($x, $y) for [llength $pins] pins behind $driver_name"
      incr inserted
      incr changed
    }
    if { !$changed } {
      return
    }
  }
}

# Clock edits of named registers (XPMC_ECO_CLOCK_EDITS, optional; see
# flow/scripts/clock_edits.tcl)
set edited_nets {}
if { [info exists ::env(XPMC_ECO_CLOCK_EDITS)] && $::env(XPMC_ECO_CLOCK_EDITS) ne "" } {
  source [file join [file dirname [info script]] clock_edits.tcl]
  set edited_nets [apply_clock_edits $::env(XPMC_ECO_CLOCK_EDITS) $label]
}

# Port registers' clocks near the mean (XPMC_ECO_PORT_WINDOW_PS, optional)
if { $::env(XPMC_ECO_PORT_WINDOW_PS) ne "" } {
  source [file join [file dirname [info script]] port_clock_balance.tcl]
  # Each move is judged at every corner of this session
  set ::balance_corners $corners
  dict for { name net } [balance_port_clocks $::env(XPMC_ECO_PORT_WINDOW_PS) $::env(XPMC_ECO_PORT_RADIUS_UM) \
                           $::env(XPMC_ECO_PORT_BUFFER) $label] {
    dict set edited_nets $name $net
  }
  # The edit brings every port register within this limit by itself, at
  # every corner of the session, or the step fails
  # (XPMC_ECO_PORT_EDIT_LIMIT_PS, set at the global route)
  if { [info exists ::env(XPMC_ECO_PORT_EDIT_LIMIT_PS)] && $::env(XPMC_ECO_PORT_EDIT_LIMIT_PS) ne "" } {
    set edit_limit $::env(XPMC_ECO_PORT_EDIT_LIMIT_PS)
    set edit_pins [balance_port_pins]
    set edit_offsets [balance_scene_offsets $edit_pins [balance_register_pins] $corners]
    set edit_failed 0
    foreach corner $corners {
      set values [dict get $edit_offsets $corner]
      if { [llength $values] != [llength $edit_pins] || ![llength $values] } {
        error "ECO $label: no port register offsets read at $corner"
      }
      set edit_low [tcl::mathfunc::min {*}$values]
      set edit_high [tcl::mathfunc::max {*}$values]
      puts [format "ECO %s port clocks at %s: port registers %+.1f to %+.1f ps from the mean" $label $corner $edit_low $edit_high]
      if { max(-$edit_low, $edit_high) > $edit_limit } {
        fail [format "port registers %+.1f to %+.1f ps from the mean at %s after the clock edits, beyond %s ps" \
                $edit_low $edit_high $corner $edit_limit]
        set edit_failed 1
      }
    }
    if { $edit_failed } {
      error "ECO $label failed: [join $failures {; }]"
    }
  }
}

# Hold in the other modes
# This session times one mode, so each endpoint that another mode's check
# found under the hold margin gets delay cells in front of it. They go in
# until this mode's path, which is the same data path, is slower by what the
# other mode missed.
set delay_cell [lindex [get_lib_cells */$::env(XPMC_ECO_DELAY_CELL)] 0]
set delay_count 0
foreach list_file $::env(XPMC_ECO_OTHER_HOLD_LISTS) {
  if { ![file exists $list_file] } {
    error "hold list $list_file is missing"
  }
  foreach line [read_lines $list_file] {
    lassign $line pin_name slack
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } {
      fail "hold endpoint $pin_name is no instance pin and gets no delay cell"
      continue
    }
    set needed [expr { $hold_margin - $slack }]
    set start [get_property $pin slack_min]
    if { ![string is double -strict $start] || abs($start) > 1e6 } {
      fail "hold endpoint $pin_name is not timed in $mode and gets no delay cell"
      continue
    }
    for { set count 1 } { $count <= 4 } { incr count } {
      insert_buffer -buffer_cell $delay_cell -load_pins $pin \
        -buffer_name eco_hold_$delay_count -net_name eco_hold_net_$delay_count
      incr delay_count
      set added [expr { [get_property $pin slack_min] - $start }]
      if { $added >= $needed } {
        break
      }
    }
    puts "ECO $label delay cells at $pin_name: $count, [format %.1f $added] ps for $needed ps"
  }
}

# Slew and capacitance
log_cmd repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
repair_clock_pins [clock_sinks 0]

# Output ports over the slew limit
# repair_design leaves the slew at an output port, which only the SDC's load
# sets, to its driver (the fourth pass's first ECO kept three of them at
# 321 to 339 ps behind BUFx2 output buffers, one of which had read under the
# limit before the route). Each pass upsizes the drivers of the ports over
# XPMC_ECO_OUTPUT_TARGET times the limit.
proc repair_output_ports {} {
  global label max_slew
  set target [expr { $::env(XPMC_ECO_OUTPUT_TARGET) * $max_slew }]
  for { set pass 1 } { $pass <= 4 } { incr pass } {
    set changed 0
    foreach port [get_ports -quiet * -filter "direction == output"] {
      # in the SDC's unit, ps
      set slew [expr { max([get_property $port slew_max_rise], [get_property $port slew_max_fall]) }]
      if { $slew <= $target } {
        continue
      }
      # a top port's net has the port's name
      set net [get_nets -quiet [get_full_name $port]]
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if { [llength $driver] != 1 } {
        puts "ECO $label output [get_full_name $port] at [format %.1f $slew] ps: no single driver"
        continue
      }
      set inst [get_cells -of_objects $driver]
      set cell [get_lib_cells -of_objects $inst]
      set better [stronger $cell]
      if { $better eq "" } {
        puts "ECO $label output [get_full_name $port] at [format %.1f $slew] ps: [get_full_name $inst] cannot grow"
        continue
      }
      replace_cell $inst $better
      puts "ECO $label output [get_full_name $port] at [format %.1f $slew] ps: [get_full_name $inst] [get_name $cell] to [get_name $better]"
      incr changed
    }
    if { !$changed } {
      return
    }
  }
}
repair_output_ports

# Setup, then hold with setup kept above its margin
if { [sta::worst_slack_scene [sta::find_scene WC] max] < $setup_margin * 1e-12 } {
  # Pin swaps and removed buffers would change nets that the reroute below
  # does not collect, so setup repair may only resize and add cells.
  log_cmd repair_timing -setup -setup_margin $::env(XPMC_ECO_SETUP_TARGET) -skip_pin_swap -skip_buffer_removal -verbose
}
log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# Scan hops between clock-gate branches (XPMC_ECO_SCAN_CROSS_HOLD_PS, set for
# the global-route step alone): a scan input whose launching register hangs
# from another clock gate or root than its own register gets delay cells in
# front of it until its hold reaches the margin plus this much. The two
# registers' clocks share only the trunk, and the global route's estimate of
# each branch errs on its own: on the clean-checkout run of 6129564 the hop
# from cfg_out_data[0] to u_aggregate.g_term[0].partial3[9] read +16.9 ps of
# fast hold at the global route and -14.1 ps routed, its launch clock 29.1 ps
# earlier and its capture clock 13.8 ps earlier than estimated
# (runs/top_clock.rst). A scan input's setup has most of the cycle to spare,
# so the delay costs no setup; the cells go in only while the endpoint's
# setup at the slow corner stays at the margin.
if { [info exists ::env(XPMC_ECO_SCAN_CROSS_HOLD_PS)] && $::env(XPMC_ECO_SCAN_CROSS_HOLD_PS) ne "" } {
  source [file join [file dirname [info script]] port_clock_balance.tcl]
  set cross_target [expr { $hold_margin + $::env(XPMC_ECO_SCAN_CROSS_HOLD_PS) }]
  set delay_cell [lindex [get_lib_cells */$::env(XPMC_ECO_DELAY_CELL)] 0]
  # clock domain of a register's clock pin: the first driver up its buffer chain
  proc pin_domain { pin } {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL" } {
      return ""
    }
    return [balance_domain [$iterm getNet]]
  }
  # The clock domains of a hop's launching and capturing registers, or
  # nothing for a hop from an input port. The path starts at the launching
  # register's output pin. Stops where either register has no single clock
  # pin or its clock net no domain.
  proc scan_hop_domains { end_name start_name } {
    set capture [get_pins -quiet -of_objects [get_cells -of_objects [get_pins $end_name]] -filter "is_clock"]
    if { [llength $capture] != 1 } {
      error "scan hop to $end_name: its register has no single clock pin"
    }
    set launch_cell [get_cells -quiet -of_objects [get_pins -quiet $start_name]]
    if { [llength $launch_cell] != 1 } {
      return {}
    }
    set launch [get_pins -quiet -of_objects $launch_cell -filter "is_clock"]
    if { [llength $launch] != 1 } {
      error "scan hop to $end_name from $start_name: the launching cell has no single clock pin"
    }
    set capture_domain [pin_domain $capture]
    set launch_domain [pin_domain $launch]
    if { $capture_domain eq "" || $launch_domain eq "" } {
      error "scan hop to $end_name from $start_name: no clock domain at either end"
    }
    return [list $launch_domain $capture_domain]
  }
  set hops {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $cross_target] {
    set end_name [get_full_name [get_property $path endpoint]]
    if { [string match */SI $end_name] } {
      lappend hops [list $end_name [get_full_name [get_property $path startpoint]]]
    }
  }
  set cross 0
  set cross_cells 0
  set cross_short {}
  foreach hop $hops {
    lassign $hop end_name start_name
    set domains [scan_hop_domains $end_name $start_name]
    # a hop from a top input port has no launching register
    if { ![llength $domains] } {
      continue
    }
    lassign $domains launch_domain capture_domain
    set endpoint [get_pins $end_name]
    if { $capture_domain eq $launch_domain } {
      continue
    }
    incr cross
    set start [get_property $endpoint slack_min]
    set slack $start
    for { set count 0 } { $count < 4 && $slack < $cross_target } { incr count } {
      if { [get_property $endpoint slack_max] < $setup_margin } {
        break
      }
      insert_buffer -buffer_cell $delay_cell -load_pins $endpoint \
        -buffer_name eco_scan_hold_$cross_cells -net_name eco_scan_hold_net_$cross_cells
      incr cross_cells
      set slack [get_property $endpoint slack_min]
    }
    if { $slack < $cross_target } {
      lappend cross_short [list $end_name $slack]
    }
    puts [format "ECO %s scan hop %s from %s (%s to %s): hold %.1f -> %.1f ps, %d delay cells" \
            $label $end_name $start_name $launch_domain $capture_domain $start $slack $count]
  }
  puts "ECO $label scan hops under $cross_target ps of hold: [llength $hops], between clock branches: $cross,\
    delay cells: $cross_cells, left under the target: [llength $cross_short]"
}
puts "ECO $label $mode after repair: [hold_endpoints_under 0] endpoints under 0 ps of hold,\
  WC setup [ps [sta::worst_slack_scene [sta::find_scene WC] max]] ps,\
  [llength [clock_pins_over [clock_sinks 0] $clock_slew_limit]] clock pins over $clock_slew_limit ps at TC"

# The stage's own setup target (XPMC_ECO_STAGE_SETUP_TARGET_PS, set at the
# global route): the slow corner's setup here must leave room for what the
# detailed route and extraction have taken since, or the step fails.
if { [info exists ::env(XPMC_ECO_STAGE_SETUP_TARGET_PS)] && $::env(XPMC_ECO_STAGE_SETUP_TARGET_PS) ne "" } {
  set stage_setup [sta::worst_slack_scene [sta::find_scene WC] max]
  if { $stage_setup < $::env(XPMC_ECO_STAGE_SETUP_TARGET_PS) * 1e-12 } {
    fail "$mode setup at WC is [ps $stage_setup] ps after the repair, under the stage's target of $::env(XPMC_ECO_STAGE_SETUP_TARGET_PS) ps"
    error "ECO $label failed: [join $failures {; }]"
  }
}

# Placement of the new and resized cells only
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO $label changed cells: [llength $changed]"
set removed 0
foreach name [dict keys $masters] {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
if { $removed } {
  error "repair removed $removed cells, whose nets would not be rerouted"
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
dict for { name net } $edited_nets {
  dict set touched $name $net
}
puts "ECO $label nets to reroute: [dict size $touched]"
destroy_wires [dict values $touched]
foreach net [dict values $touched] {
  grt::add_net_to_route $net
}
log_cmd global_route -end_incremental -congestion_report_file $stem.congestion.rpt
# The incremental global route also takes the wires off nets that the
# repairs touched and restored, which the list above misses (on the fourth
# pass, _01036_): every signal net left without wires is routed again too.
set unwired 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]] } {
    continue
  }
  if { [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    dict set touched [$net getName] $net
    incr unwired
  }
}
puts "ECO $label nets without wires that are routed again: $unwired"
nets_without_guides [dict values $touched]

set file [open $::env(XPMC_ECO_NETS) w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open $::env(XPMC_ECO_CELLS) w]
foreach inst $changed {
  puts $file [$inst getName]
}
close $file

write_db $::env(XPMC_ECO_OUTPUT)
puts "ECO step done ($label)"
