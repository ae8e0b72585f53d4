# Trial of an ECO's clock edits on a routed database, before the ECO runs
# (ORFS run target, by make top-clock-trial). One corner a session, as the
# sign-off times them.
#
# Reads XPMC_TRIAL_ODB with the flow's SDC, the mode SDC XPMC_TRIAL_MODE_SDC
# and the sign-off's SPEF XPMC_TRIAL_SPEF, prints the port registers' clock
# arrivals against the mean of the design's registers (the sign-off's
# port_skew measure: mean of each clock pin's early and late arrival, the
# partitions and clock gates left out), makes the edits of
# XPMC_TRIAL_EDITS (flow/scripts/clock_edits.tcl) and prints them again,
# with the clock path of each register named in XPMC_TRIAL_TRACE
# (comma-separated) and the worst paths of XPMC_TRIAL_CHECK (max or min).
# Nets that the edits change get placement estimates, so a changed long net
# reads differently from its route; the ECO's own check after the route is
# the measure that counts.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(XPMC_TRIAL_ODB) $::env(XPMC_TRIAL_SDC)
set ::clock_tree_built 1
read_sdc $::env(XPMC_TRIAL_MODE_SDC)
read_spef $::env(XPMC_TRIAL_SPEF)
set block [ord::get_db_block]

proc mid { pin } {
  expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }
}

# Registers with a path from an input or to an output
proc port_registers {} {
  set registers {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if { $cell ne "" } { dict set registers [get_full_name $cell] 1 }
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if { $cell ne "" } { dict set registers [get_full_name $cell] 1 }
  }
  return [dict keys $registers]
}

proc skip { cell } {
  set master [get_property $cell ref_name]
  return [expr { $master eq "xpmc_subcarrier" || [string match ICG* $master] }]
}

proc report_ports { tag names } {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if { ![skip [get_cells -of_objects $pin]] } {
      lappend arrivals [mid $pin]
    }
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set rows {}
  foreach name $names {
    set cell [get_cells $name]
    if { [skip $cell] } { continue }
    set pin [lindex [get_pins -quiet -of_objects $cell -filter "is_clock"] 0]
    if { $pin eq "" } { continue }
    lappend rows [list [expr { [mid $pin] - $mean }] $name]
  }
  set rows [lsort -real -index 0 $rows]
  set over 0
  foreach row $rows {
    if { abs([lindex $row 0]) > 50 } { incr over }
  }
  puts [format "TRIAL %s: mean %.1f ps over %d registers; %d port registers from %+.1f to %+.1f ps, %d over 50" \
          $tag $mean [llength $arrivals] [llength $rows] [lindex $rows 0 0] [lindex $rows end 0] $over]
  foreach row [concat [lrange $rows 0 3] [lrange $rows end-3 end]] {
    puts [format "TRIAL %s   %+.1f %s" $tag {*}$row]
  }
}

# Clock path of one register, driver by driver up to a cell of several inputs
proc trace_clock { pin } {
  global block
  while { 1 } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } { break }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { $driver eq "" } { puts "TRIAL     (port)"; break }
    set cell [get_cells -of_objects $driver]
    lassign [[$block findInst [get_full_name $cell]] getLocation] x y
    set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    puts [format "TRIAL     %-36s %-24s %.1f ps, fanout %d, at (%.1f, %.1f)" [get_full_name $cell] \
            [get_property $cell ref_name] [mid $driver] $fanout [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
    if { [llength $inputs] != 1 } { break }
    set pin $inputs
  }
}

set names [port_registers]
report_ports before $names
source [file join [file dirname [file normalize [info script]]] clock_edits.tcl]
est::set_parasitics_src placement
apply_clock_edits $::env(XPMC_TRIAL_EDITS) trial
report_ports after $names
if { [info exists ::env(XPMC_TRIAL_TRACE)] && $::env(XPMC_TRIAL_TRACE) ne "" } {
  foreach name [split $::env(XPMC_TRIAL_TRACE) ,] {
    set pin [lindex [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock"] 0]
    puts [format "TRIAL clock path of %s, %.1f ps" $name [mid $pin]]
    trace_clock $pin
  }
}
if { [info exists ::env(XPMC_TRIAL_CHECK)] && $::env(XPMC_TRIAL_CHECK) ne "" } {
  report_checks -path_delay $::env(XPMC_TRIAL_CHECK) -group_path_count 8 -format end
}
puts "TRIAL done"
