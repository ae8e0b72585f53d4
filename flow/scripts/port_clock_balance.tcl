# Port registers' clocks near the mean arrival, on a routed database (sourced
# by flow/scripts/eco.tcl in its repair session, with the routed parasitics
# read and placement estimates for the nets that change)
#
# The sign-off holds every register at a port within 50 ps of the mean clock
# arrival of the top's registers, at every corner. The tree builder's own
# balancing works on placement estimates, which put a register behind a long
# wire 20 to 40 ps earlier than its route (runs/top_eco.rst). Here a late port
# register moves to a nearby net of its own clock domain that is early enough,
# behind buffers of its own, and an early one gets buffers in front of its
# clock pin, until it lies within the window. Returns the nets whose pins
# changed, by name.

# Arrivals are in the session's time unit, ps on this kit
proc balance_mean { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

proc balance_arrival { pins } {
  return [balance_mean $pins]
}

# Registers with a timed path from an input or to an output, partitions and
# clock gates left out. The registers that a synchroniser's first stage
# feeds (XPMC_SYNC_PORTS, the inputs that the sign-off takes as synchroniser
# crossings) count too: the sign-off judges the reset synchroniser's second
# stage as the port register. On a top of be0bcf7 it read that stage 81.5 ps
# after the mean at the slow corner, where the first stage, the only one
# counted here before, sat inside the window (runs/flat_model_edge.rst).
proc balance_port_pins {} {
  if { ![info exists ::env(XPMC_SYNC_PORTS)] } {
    error "XPMC_SYNC_PORTS is not set"
  }
  set cells {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if { $cell ne "" } { dict set cells [get_full_name $cell] 1 }
  }
  foreach name $::env(XPMC_SYNC_PORTS) {
    set port [get_ports -quiet $name]
    if { $port eq "" } {
      error "synchroniser input $name is not a port"
    }
    set firsts {}
    foreach path [find_timing_paths -from $port -group_path_count 1000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
      if { $cell ne "" } { lappend firsts $cell }
    }
    if { [llength $firsts] == 0 } {
      error "synchroniser input $name reaches no register"
    }
    foreach first $firsts {
      set clock [get_pins -quiet -of_objects $first -filter "is_clock"]
      if { $clock eq "" } {
        continue
      }
      foreach path [find_timing_paths -from $clock -group_path_count 1000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if { $cell ne "" } { dict set cells [get_full_name $cell] 1 }
      }
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if { $cell ne "" } { dict set cells [get_full_name $cell] 1 }
  }
  set pins {}
  foreach name [dict keys $cells] {
    set master [get_property [get_cells $name] ref_name]
    if { $master eq "xpmc_subcarrier" || [string match ICG* $master] } {
      continue
    }
    set pin [lindex [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock"] 0]
    if { $pin ne "" } {
      lappend pins $pin
    }
  }
  return $pins
}

proc balance_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { $master ne "xpmc_subcarrier" && ![string match ICG* $master] } {
      lappend pins $pin
    }
  }
  return $pins
}

# First driver up a net's chain of buffers: the clock gate, mux or port that
# the net's domain hangs from
proc balance_domain { net } {
  for { set level 0 } { $level < 64 } { incr level } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return "port:[$net getName]"
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "clock balance: no end to the buffer chain above [$net getName]"
}

# Registers behind a clock gate, through buffers, by instance name
proc balance_gate_sinks { gate } {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    # An output with no net drives nothing and has no sinks (the swapped
    # release top has one below a clock gate: runs/flat_reference.rst)
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks [$inst getName]
      }
    }
  }
  return $sinks
}

proc balance_centre { pins } {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
    set x [expr { $x + $px }]
    set y [expr { $y + $py }]
  }
  return [list [expr { $x / [llength $pins] }] [expr { $y / [llength $pins] }]]
}

proc balance_delay { pins master label } {
  global balance_count
  incr balance_count
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [balance_centre $pins] x y
  insert_buffer -buffer_cell $master -load_pins $pins \
    -location [list [expr { $x / $units }] [expr { $y / $units }]] \
    -buffer_name eco_port_clock_${label}_$balance_count -net_name eco_port_clock_net_${label}_$balance_count
  # insert_buffer may add to the name, so the new buffer is found as the
  # driver of the pins, for balance_undo
  set driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
  lappend ::balance_inserted [[$driver getInst] getName]
  balance_estimate
}

# On placement parasitics (the clock tree step) each edit of the netlist is
# estimated again before the next arrival is read: without it the estimator
# stopped with EST-0104 (inconsistent parasitics state). The routed and
# global-route sessions read their SPEF and set no ::balance_estimate.
proc balance_estimate {} {
  if { [info exists ::balance_estimate] && $::balance_estimate ne "" } {
    {*}$::balance_estimate
  }
}

# Move late pins onto net best behind buffers of their own, until they are
# no longer more than a third of the window early. Returns the number of
# buffers and the pins' offset from the target after the move. Where the
# session judges every corner (balance_corners_active), the registers of
# group (the pins themselves if empty) are read at each corner against that
# corner's mean: buffers go in until the latest corner is no longer more than
# a third of the window early, and the offset returned is the corner's that
# lies furthest from the mean.
proc balance_move { pins old best target window_ps master label {group {}} } {
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $best
  }
  balance_estimate
  balance_delay $pins $master $label
  set buffers 1
  if { [balance_corners_active] } {
    if { ![llength $group] } {
      set group $pins
    }
    lassign [balance_group_span $group] latest after
    while { $latest < -$window_ps / 3.0 && $buffers < 24 } {
      balance_delay $pins $master $label
      incr buffers
      lassign [balance_group_span $group] latest after
    }
    return [list $buffers $after]
  }
  set after [expr { [balance_arrival $pins] - $target }]
  while { $after < -$window_ps / 3.0 && $buffers < 24 } {
    balance_delay $pins $master $label
    incr buffers
    set after [expr { [balance_arrival $pins] - $target }]
  }
  return [list $buffers $after]
}

# Every corner of the session, or the late arrivals alone
# A session that sets ::balance_corners to its scenes (flow/scripts/eco.tcl)
# has each move judged at every one of them, each against its own mean of the
# registers, as the sign-off judges port registers one corner at a time. A
# chain of small buffers in place of a tree path of large buffers and long
# wire speeds up more than that path from the slow corner to the fast one, so
# a move made good at the slow corner alone can leave a group far early at
# the others. The means are read once (balance_corner_means): a moved group
# shifts them by well under a ps.
proc balance_corners_active {} {
  return [expr { [info exists ::balance_corners] && [llength $::balance_corners] > 1 }]
}

proc balance_corner_means { registers } {
  set ::balance_corner_mean {}
  foreach scene $::balance_corners {
    set total 0.0
    foreach pin $registers {
      set total [expr { $total + [balance_scene_arrival $pin $scene] }]
    }
    dict set ::balance_corner_mean $scene [expr { $total / [llength $registers] }]
  }
}

# A group's mean offset at each corner: the latest of them, and the one
# furthest from the mean, signed
proc balance_group_span { pins } {
  set latest -1e9
  set worst 0.0
  foreach scene $::balance_corners {
    set total 0.0
    foreach pin $pins {
      set total [expr { $total + [balance_scene_arrival $pin $scene] }]
    }
    set offset [expr { $total / [llength $pins] - [dict get $::balance_corner_mean $scene] }]
    set latest [expr { max($latest, $offset) }]
    if { abs($offset) > abs($worst) } {
      set worst $offset
    }
  }
  return [list $latest $worst]
}

# The group's offset at the corner furthest from the mean where every corner
# is judged, else its offset from the target at the late arrivals
proc balance_worst { pins target } {
  if { [balance_corners_active] } {
    return [lindex [balance_group_span $pins] 1]
  }
  return [expr { [balance_arrival $pins] - $target }]
}

# Undo a move: the pins go back on their old net, and the buffers that
# balance_delay inserted after number first go with their nets.
proc balance_undo { pins old label first } {
  global balance_count
  set block [ord::get_db_block]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $old
  }
  for { set index $balance_count } { $index > $first } { incr index -1 } {
    set name [lindex $::balance_inserted [expr { $index - 1 }]]
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "clock balance: no buffer $name to undo"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [$iterm getIoType] eq "OUTPUT" } {
        lappend nets [$iterm getNet]
      }
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if { [llength [$net getITerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
  }
  set balance_count $first
  set ::balance_inserted [lrange $::balance_inserted 0 [expr { $first - 1 }]]
  balance_estimate
}

# The registers edited are the port registers, or the clock pins given in
# given_pins (the clock tree step gives every top register).
proc balance_port_clocks { window_ps radius_um master_name label {given_pins {}} } {
  global balance_count
  set balance_count 0
  set ::balance_inserted {}
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [lindex [get_lib_cells */$master_name] 0]
  set edited {}
  set registers [balance_register_pins]
  set target [balance_arrival $registers]
  if { [balance_corners_active] } {
    balance_corner_means $registers
    puts "ECO $label port clocks: moves judged at [join $::balance_corners {, }], each against its own mean:\
      [join [lmap scene $::balance_corners { format %.1f [dict get $::balance_corner_mean $scene] }] {, }] ps"
  }
  if { [llength $given_pins] } {
    set port_pins $given_pins
  } else {
    set port_pins [balance_port_pins]
  }

  # Late and early port registers, grouped by clock net
  set late {}
  set early {}
  set offsets {}
  set pin_of {}
  foreach pin $port_pins {
    set offset [expr { [get_property $pin arrival_max_rise] - $target }]
    dict set offsets [[[sta::sta_to_db_pin $pin] getInst] getName] $offset
    dict set pin_of [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
    set net_name [[[sta::sta_to_db_pin $pin] getNet] getName]
    if { $offset > $window_ps } {
      dict lappend late $net_name $pin
    } elseif { $offset < -$window_ps } {
      dict lappend early $net_name $pin
    }
  }
  puts [format "ECO %s port clocks: mean %.1f ps over %d registers, %d of %d port registers late and %d early by over %.0f ps" \
    $label $target [llength $registers] [llength [concat {*}[dict values $late]]] [llength $port_pins] \
    [llength [concat {*}[dict values $early]]] $window_ps]

  # Clock nets by domain, with their drivers' places and arrivals
  set nets_by_domain {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set driver_pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if { $driver_pin eq "NULL" || $driver_pin eq "" || ![sta::is_clock $driver_pin] } {
      continue
    }
    # A net that clocks a partition stays the partition's: a register moved
    # onto it would load the edge that the partition's view assumes
    set feeds_macro 0
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set feeds_macro 1
        break
      }
    }
    if { $feeds_macro } {
      continue
    }
    dict lappend nets_by_domain [balance_domain $net] \
      [list $net {*}[lrange [$driver getAvgXY] 1 2] [get_property $driver_pin arrival_max_rise]]
  }

  set late_gated {}

  # Late groups: a nearby net of the same domain early enough for a buffer
  # or more of their own, the one that needs the fewest buffers and the
  # least wire.
  # A tried move that is undone drops the net's extracted parasitics in a
  # session that read them, and the net is timed without its wire from then
  # on: on the global route of f45716f's top one register at +41.4 ps read
  # +59.6 after two undone tries. So where the step has an edit limit
  # (XPMC_ECO_PORT_EDIT_LIMIT_PS), a late group within it is left alone.
  set keep_limit ""
  if { ![llength $given_pins] && [info exists ::env(XPMC_ECO_PORT_EDIT_LIMIT_PS)] } {
    set keep_limit $::env(XPMC_ECO_PORT_EDIT_LIMIT_PS)
  }
  dict for { net_name pins } $late {
    set old [$block findNet $net_name]
    set domain [balance_domain $old]
    lassign [balance_centre $pins] cx cy
    set before [expr { [balance_arrival $pins] - $target }]
    set before_worst [balance_worst $pins $target]
    set latest [tcl::mathfunc::max {*}[lmap pin $pins { expr { [get_property $pin arrival_max_rise] - $target } }]]
    if { $keep_limit ne "" && $latest <= $keep_limit } {
      puts [format "ECO %s port clocks: %d late registers on %s (%+.1f ps, latest %+.1f) are within %s ps and stay" \
        $label [llength $pins] $net_name $before $latest $keep_limit]
      continue
    }
    set candidates {}
    foreach entry [dict get $nets_by_domain $domain] {
      lassign $entry net x y arrival
      set distance [expr { (abs($x - $cx) + abs($y - $cy)) / double($units) }]
      if { $net eq $old || $distance > $radius_um || $arrival > $target - 20.0 } {
        continue
      }
      # Buffers of about 25 ps to make up, and a buffer's worth for each 40 um of wire
      lappend candidates [list [expr { ($target - $arrival) / 25.0 + $distance / 40.0 }] $net $distance]
    }
    if { ![llength $candidates] } {
      puts [format "ECO %s port clocks: %d late registers on %s (%+.1f ps) have no net of their domain within %.0f um" \
        $label [llength $pins] $net_name $before $radius_um]
      set gate [$block findInst $domain]
      if { $gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]] } {
        dict lappend late_gated $domain {*}$pins
      }
      continue
    }
    # The cheapest nets first. A move that leaves the group no nearer the
    # mean is undone: on the clean-checkout run of 56092a1 three groups moved
    # 49 to 75 um to an upper tree net came out 15 to 35 ps later than before
    # (+34.7 to +69.6 ps), and the edit kept them.
    # Up to three nets are tried, each undone after; the first that brings
    # the group within the window stays, or else the one that brought it
    # nearest, if nearer than before, is made again.
    set tried {}
    set kept ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 2] {
      lassign [balance_move $pins $old [lindex $candidate 1] $target $window_ps $master $label] buffers after
      lappend tried [list [expr { abs($after) }] $candidate $buffers $after]
      if { abs($after) <= $window_ps } {
        set kept [list $candidate $buffers $after]
        break
      }
      balance_undo $pins $old $label [expr { $balance_count - $buffers }]
      puts [format "ECO %s port clocks: %d registers from %s to %s, %.0f um away, behind %d buffers: %+.1f to %+.1f ps (furthest corner), undone" \
        $label [llength $pins] $net_name [[lindex $candidate 1] getName] [lindex $candidate 2] $buffers $before $after]
    }
    if { $kept eq "" } {
      lassign [lindex [lsort -real -index 0 $tried] 0] distance candidate
      if { $distance < abs($before_worst) } {
        lassign [balance_move $pins $old [lindex $candidate 1] $target $window_ps $master $label] buffers after
        set kept [list $candidate $buffers $after]
      }
    }
    if { $kept eq "" } {
      puts [format "ECO %s port clocks: %d late registers on %s (%+.1f ps, furthest corner %+.1f): no net tried brought them nearer the mean" \
        $label [llength $pins] $net_name $before $before_worst]
      continue
    }
    lassign $kept candidate buffers after
    lassign $candidate cost best best_distance
    dict set edited $net_name $old
    dict set edited [$best getName] $best
    puts [format "ECO %s port clocks: %d registers from %s to %s, %.0f um away, behind %d buffers: %+.1f to %+.1f ps (furthest corner)" \
      $label [llength $pins] $net_name [$best getName] $best_distance $buffers $before $after]
  }

  # Late groups behind a clock gate have no other net of their domain. Where
  # every register behind the gate is more than half the window late, the
  # gate's clock pin moves to an earlier net of the gate's own domain
  # instead, with buffers of its own. The decoder's word and the response
  # registers sat +56 to +79 ps late behind their gates on the global route
  # of f7d88b8's top. The tree step (given_pins) moves gates too: the tree
  # builder hangs a gate's clock pin at its registers' level, so the gate
  # and the branch below it come after them (runs/port_skew_corners.rst).
  dict for { gate_name pins } $late_gated {
    set gate [$block findInst $gate_name]
    set outside 0
    set sinks [balance_gate_sinks $gate]
    foreach name $sinks {
      # The tree's dummy loads have no clock pin and clock nothing
      if { [dict exists $offsets $name] } {
        set offset [dict get $offsets $name]
      } else {
        set sink_pin [lindex [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock"] 0]
        if { $sink_pin eq "" } {
          continue
        }
        set offset [expr { [get_property $sink_pin arrival_max_rise] - $target }]
      }
      if { $offset < $window_ps / 2.0 } {
        incr outside
      }
    }
    if { $outside } {
      puts "ECO $label port clocks: $gate_name also clocks $outside registers less than\
        [expr { $window_ps / 2.0 }] ps late, of [llength $sinks]"
      continue
    }
    set clock_pin [sta::find_pin $gate_name/CLK]
    if { $clock_pin eq "NULL" || $clock_pin eq "" } {
      error "clock balance: clock gate $gate_name has no pin CLK"
    }
    set old [[sta::sta_to_db_pin $clock_pin] getNet]
    set domain [balance_domain $old]
    set before [expr { [balance_arrival $pins] - $target }]
    set before_worst [balance_worst $pins $target]
    set gate_target [expr { [get_property $clock_pin arrival_max_rise] - $before }]
    lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found cx cy
    # A gate's clock can come over a long wire from its branch, whose nets
    # then lie beyond the radius while nets of the trunk's start lie within
    # it, hundreds of ps early and behind a long chain of buffers that
    # speeds up more than the tree does from the slow corner to the fast one.
    # Nets within the present wire's length and half the radius count: a net
    # up the gate's own branch takes tree buffers off its path.
    set gate_radius $radius_um
    set old_driver [$old getFirstOutput]
    if { $old_driver ne "NULL" } {
      lassign [$old_driver getAvgXY] found dx dy
      set old_distance [expr { (abs($dx - $cx) + abs($dy - $cy)) / double($units) }]
      set gate_radius [expr { max($radius_um, $old_distance + $radius_um / 2.0) }]
    }
    set candidates {}
    foreach entry [dict get $nets_by_domain $domain] {
      lassign $entry net x y arrival
      set distance [expr { (abs($x - $cx) + abs($y - $cy)) / double($units) }]
      if { $net eq $old || $distance > $gate_radius || $arrival > $gate_target - 20.0 } {
        continue
      }
      lappend candidates [list [expr { ($gate_target - $arrival) / 25.0 + $distance / 40.0 }] $net $distance]
    }
    set kept ""
    set tried {}
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 2] {
      lassign [balance_move [list $clock_pin] $old [lindex $candidate 1] $gate_target $window_ps $master $label $pins] buffers
      set after [balance_worst $pins $target]
      lappend tried [list [expr { abs($after) }] $candidate]
      if { abs($after) <= $window_ps } {
        set kept [list $candidate $buffers $after]
        break
      }
      balance_undo [list $clock_pin] $old $label [expr { $balance_count - $buffers }]
      puts [format "ECO %s port clocks: clock gate %s from %s to %s, %.0f um away, behind %d buffers: %+.1f to %+.1f ps (furthest corner), undone" \
        $label $gate_name [$old getName] [[lindex $candidate 1] getName] [lindex $candidate 2] $buffers $before $after]
    }
    if { $kept eq "" && [llength $tried] } {
      lassign [lindex [lsort -real -index 0 $tried] 0] distance candidate
      if { $distance < abs($before_worst) } {
        set buffers [lindex [balance_move [list $clock_pin] $old [lindex $candidate 1] $gate_target $window_ps $master $label $pins] 0]
        set kept [list $candidate $buffers [balance_worst $pins $target]]
      }
    }
    if { $kept eq "" } {
      puts [format "ECO %s port clocks: clock gate %s with %d late port registers (%+.1f ps, furthest corner %+.1f): no earlier net of %s within %.0f um brought them nearer the mean" \
        $label $gate_name [llength $pins] $before $before_worst $domain $gate_radius]
      continue
    }
    lassign $kept candidate buffers after
    set best [lindex $candidate 1]
    dict set edited [$old getName] $old
    dict set edited [$best getName] $best
    puts [format "ECO %s port clocks: clock gate %s (%d port registers) from %s to %s, %.0f um away, behind %d buffers: %+.1f to %+.1f ps (furthest corner)" \
      $label $gate_name [llength $pins] [$old getName] [$best getName] [lindex $candidate 2] $buffers $before $after]
  }

  # Early groups: buffers in front of their clock pins. Where every port
  # register behind a clock gate is more than half the window early, and
  # three quarters of its registers are such, the buffers go in front of the
  # gate's clock pin instead, which also gives its enable the time.
  set gated {}
  set groups {}
  dict for { net_name pins } $early {
    set gate [$block findInst [balance_domain [$block findNet $net_name]]]
    if { $gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]] } {
      set sinks [balance_gate_sinks $gate]
      set outside 0
      set others 0
      set port_sinks {}
      foreach name $sinks {
        if { ![dict exists $offsets $name] } {
          incr others
        } elseif { [dict get $offsets $name] > -$window_ps / 2.0 } {
          incr outside
        } else {
          lappend port_sinks $name
        }
      }
      if { !$outside && 4 * $others <= [llength $sinks] } {
        dict set gated [$gate getName] $port_sinks
        continue
      }
      puts "ECO $label port clocks: [$gate getName] above $net_name also clocks $outside port registers less than\
        [expr { $window_ps / 2.0 }] ps early and $others other registers, of [llength $sinks]"
    }
    dict set groups $net_name [list $pins $pins]
  }
  dict for { gate_name sinks } $gated {
    set pins {}
    foreach name $sinks {
      lappend pins [dict get $pin_of $name]
    }
    set clock_pin [sta::find_pin $gate_name/CLK]
    if { $clock_pin eq "NULL" || $clock_pin eq "" } {
      error "clock balance: clock gate $gate_name has no pin CLK"
    }
    dict set groups $gate_name [list $pins $clock_pin]
  }
  dict for { group_name entry } $groups {
    lassign $entry pins delayed
    set net_name [get_full_name [get_nets -of_objects [lindex $delayed 0]]]
    set before [expr { [balance_arrival $pins] - $target }]
    set after [balance_worst $pins $target]
    set buffers 0
    while { $after < -$window_ps / 3.0 && $buffers < 8 } {
      set previous [[sta::sta_to_db_pin [lindex $delayed 0]] getNet]
      balance_delay $delayed $master $label
      incr buffers
      set last $after
      set after [balance_worst $pins $target]
      # Judged at every corner, a buffer that takes the furthest corner
      # further out comes off again; the corners of one group lie apart by
      # more than a buffer's delay where its clock path is made otherwise
      # than the tree's. The first buffer stays, since its undo would leave
      # the group's net without its extracted wire.
      if { [balance_corners_active] && abs($after) > abs($last) } {
        if { $buffers > 1 } {
          balance_undo $delayed $previous $label [expr { $balance_count - 1 }]
          incr buffers -1
          set after $last
        }
        break
      }
      if { $after > $window_ps / 3.0 && abs($after) > abs($last) } {
        break
      }
    }
    dict set edited $net_name [$block findNet $net_name]
    puts [format "ECO %s port clocks: %d registers of %s behind %d buffers: %+.1f to %+.1f ps (furthest corner)" \
      $label [llength $pins] $group_name $buffers $before $after]
  }

  # The result, on routed parasitics elsewhere and placement estimates here
  lassign [balance_range $given_pins] target low high
  puts [format "ECO %s port clocks: %d buffers; port registers now %+.1f to %+.1f ps from the mean of %.1f ps" \
    $label $balance_count $low $high $target]
  return $edited
}

# A clock pin's late rising arrival at one corner of a session that has
# several loaded. The pin's arrival property is the latest over every corner,
# the slow one's, so a session that reads it cannot see a port register that
# is early at the fast corner alone: on the clean-checkout run of 6129564 the
# ECO's swaps read one at -45.3 ps while the fast corner's own session read
# -50.3 (runs/clean_checkout_6129564.rst). report_arrival gives each corner's
# early:late pair under the clock edge; a pin with no such line stops the
# script rather than count as zero.
proc balance_scene_arrival { pin scene } {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 4 $pin
  set text [sta::redirect_string_end]
  set lines [regexp -all -inline -line {^\s*\(\S+ \^\) r (\S+):(\S+)} $text]
  if { [llength $lines] != 3 || ![string is double -strict [lindex $lines 2]] } {
    error "clock balance: no single rising arrival at [get_full_name $pin] at $scene: [string trim $text]"
  }
  return [lindex $lines 2]
}

# Each port register's offset from the mean of the registers at each corner
# given: a dict from corner to the offsets, in the order of port_pins, in ps
proc balance_scene_offsets { port_pins register_pins scenes } {
  set result {}
  foreach scene $scenes {
    set total 0.0
    foreach pin $register_pins {
      set total [expr { $total + [balance_scene_arrival $pin $scene] }]
    }
    set mean [expr { $total / [llength $register_pins] }]
    dict set result $scene [lmap pin $port_pins { expr { [balance_scene_arrival $pin $scene] - $mean } }]
  }
  return $result
}

# Mean of the registers and the port registers' lowest and highest offsets from it, in ps
proc balance_range { {pins {}} } {
  set target [balance_arrival [balance_register_pins]]
  set low 1e9
  set high -1e9
  if { ![llength $pins] } {
    set pins [balance_port_pins]
  }
  foreach pin $pins {
    set offset [expr { [get_property $pin arrival_max_rise] - $target }]
    set low [expr { min($low, $offset) }]
    set high [expr { max($high, $offset) }]
  }
  return [list $target $low $high]
}
