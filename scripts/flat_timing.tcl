# Flat timing of xpmc_top with every partition by its cells, one mode and corner (make flat-timing)

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set path_count $::env(FLAT_PATHS)
set partition_count 8
set failures {}

proc figure {args} {
  global mode corner
  puts "FLAT $mode $corner [join $args]"
}

proc fail {reason} {
  global failures
  lappend failures $reason
  figure fail $reason
}

proc ps {value} {
  if {abs($value) > 1e9} { return inf }
  return [format %.1f $value]
}

proc capture {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} { error $message }
  return $text
}

# Full path reports of a list of path ends, in report_checks' own format
proc report_ends {ends file} {
  set options {-fields {slew cap fanout} -digits 1}
  sta::parse_report_path_options report_checks options full 0
  sta::redirect_file_begin $file
  sta::report_path_ends $ends
  sta::redirect_file_end
}

set started [clock seconds]
proc step {name} {
  global started
  puts "flat_timing: $name at [expr {[clock seconds] - $started}] s"
}

if {[catch {

# Port budget reference
# The SDC counts every port budget from the register whose clock arrives
# nearest the mean over the registers (at_mean_arrival). In the top's own
# analysis, in its sign-off and in the constraints handed off, the partitions
# are views with no registers, so that register is the one nearest the mean
# over the top's registers (Ironstone-XPMC integration notes, Clock latency).
# Flat, the same call would average over the partitions' registers too, about
# 15 ps later in the release run, and time the ports against a budget that
# the block does not hand off. The session therefore reads a run-time copy of
# the SDC in which each at_mean_arrival call is top_mean_arrival (below): the
# same choice over the top's registers alone.
set sdc_text [read [set fh [open $::env(FLAT_SDC)]]][close $fh]
set calls [regsub -all {\[at_mean_arrival } $sdc_text {[top_mean_arrival } sdc_text]
if {$calls == 0} { error "no at_mean_arrival call in $::env(FLAT_SDC)" }
set flat_sdc $out/[file tail $::env(FLAT_SDC)]
set fh [open $flat_sdc w]
puts -nonewline $fh $sdc_text
close $fh
figure reference_sdc at_mean_arrival_calls $calls

# '-clock CLOCK -reference_pin PIN' for the top register of CLOCK (rising
# edge) whose clock arrives nearest the mean over the top's registers, each
# taken midway between its early and late arrival, as at_mean_arrival takes them.
proc top_mean_arrival {clock} {
  global mode corner
  set name [get_name [get_clocks $clock]]
  foreach each [all_clocks] { if {![get_property $each is_virtual]} { set_propagated_clock $each } }
  # arrivals exist once the timer has run
  worst_slack -max
  set pins {}
  set times {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    if {[regexp {^u_subcarrier\d+/} [get_full_name $pin]]} continue
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} continue
    lappend pins $pin
    lappend times [expr {([$early arrival] + [$late arrival]) / 2.0}]
  }
  if {![llength $pins]} { error "top_mean_arrival: no top register on $name" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set best 0
  for {set index 1} {$index < [llength $times]} {incr index} {
    if {abs([lindex $times $index] - $mean) < abs([lindex $times $best] - $mean)} { set best $index }
  }
  set pin [lindex $pins $best]
  puts "FLAT $mode $corner reference_top $name registers [llength $pins] mean_ps [ps [sta::time_sta_ui $mean]]\
    pin [get_full_name $pin] pin_ps [ps [sta::time_sta_ui [lindex $times $best]]]"
  return [list -clock $name -reference_pin [get_full_name $pin]]
}

# Libraries
foreach lib $::env(FLAT_LIBERTY) { read_liberty $lib }
set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um
step "libraries"

# Netlists
# The partition's own netlist defines xpmc_subcarrier, so its copies are timed
# by their cells. No partition Liberty is read, or it would stand in for them.
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design xpmc_top

set partitions {}
for {set index 0} {$index < $partition_count} {incr index} {
  set name u_subcarrier$index
  set cell [get_cells -quiet $name]
  if {$cell eq ""} { error "no instance $name in the top netlist" }
  if {[get_property $cell ref_name] ne "xpmc_subcarrier"} { error "$name is a [get_property $cell ref_name], not xpmc_subcarrier" }
  if {![get_property $cell is_hierarchical]} { error "$name is a leaf cell, so the partition netlist was not linked" }
  lappend partitions $name
}
set leaf_cells [llength [get_cells -hierarchical * -filter "is_hierarchical==0"]]
figure cells $leaf_cells
step "netlists"

# Parasitics
# The top's SPEF goes first. It makes the network of every net that crosses a
# partition edge, and each partition copy adds its own part to that network.
# Read the other way round, the top's nets would replace the partitions' part.
read_spef $::env(FLAT_TOP_SPEF)
foreach name $partitions { read_spef -path $name $::env(FLAT_PARTITION_SPEF) }
step "parasitics"

# Constraints
# The SRAMs have only a typical view, so they get 10% on their own delays, as in
# the partition's constraints. It is set ahead of the mode's SDC, whose port
# budgets time the whole design once.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
# The SDC references its port budgets to the mean clock arrival only once the tree counts as built.
set ::clock_tree_built 1
read_sdc $flat_sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { error "clock [get_name $clock] is not propagated" }
}
report_units
step "constraints"

# Parasitic annotation
# Every driver that reaches a load must have parasitics. Unused SRAM outputs and
# the tree's dummy loads drive nothing and are counted apart.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set fh [open $out/annotation.rpt w]
puts $fh $annotation
close $fh
set counted 0
set listed 0
set unloaded 0
set missing {}
set partial {}
set section ""
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section missing
    incr counted $count
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    incr counted $count
    continue
  }
  set pin [get_pins -quiet [string trim $line]]
  if {$section eq "" || $pin eq ""} { error "report_parasitic_annotation: unparsed line '$line'" }
  incr listed
  if {$section eq "partial"} {
    lappend partial [get_full_name $pin]
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend missing [get_full_name $pin]
  } else {
    incr unloaded
  }
}
if {$counted != $listed} { error "report_parasitic_annotation: $counted drivers counted, $listed listed" }
figure parasitics unannotated [llength $missing] partial [llength $partial] unloaded_drivers $unloaded
if {[llength $missing]} { fail "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]" }
if {[llength $partial]} { fail "[llength $partial] drivers with part of their net annotated, first [lindex $partial 0]" }
step "annotation"

# Slack over all endpoints
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  figure $check wns_ps [ps $wns] tns_ps [ps $tns] failing $failing
  if {abs($wns) > 1e9} { fail "$check: no path is timed" }
  if {$wns < 0} { fail "$check: $failing endpoints fail, worst [ps $wns] ps" }
}
step "slack"

# Slack by level
# Register data pins and SRAM inputs are the endpoints inside the levels.
proc level_of {name} {
  if {[regexp {^(u_subcarrier\d+)/} $name -> level]} { return $level }
  return top
}

proc slack_of {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || abs($slack) > 1e9} { return "" }
  return $slack
}

set srams [get_cells -quiet -hierarchical * -filter "ref_name=~fakeregfile_*"]
if {[llength $srams] != 3 * $partition_count} { error "[llength $srams] SRAMs found, not 3 in each partition" }
set endpoints [concat [all_registers -data_pins] [get_pins -of_objects $srams -filter "direction==input"] [all_outputs]]
foreach {check side} {setup max hold min} {
  array unset level_worst
  foreach pin $endpoints {
    set slack [slack_of $pin $side]
    if {$slack eq ""} continue
    set level [level_of [get_full_name $pin]]
    if {![info exists level_worst($level)] || $slack < $level_worst($level)} { set level_worst($level) $slack }
  }
  foreach level [concat top $partitions] {
    if {![info exists level_worst($level)]} { error "no timed $check endpoint in $level" }
    figure level $level $check wns_ps [ps $level_worst($level)]
  }
}
step "levels"

# Paths across the partition edges
# The leaf loads of a partition port, inside for an input and outside for an
# output, are reached only across the edge, so their slack is that of the
# edge. Clock pins are left out, and constant pins have no slack.
proc edge_loads {edge inside} {
  set prefix "[get_full_name [$edge instance]]/"
  set loads {}
  set pins [$edge connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf] || ![$pin is_load] || [sta::is_clock $pin]} continue
    set within [expr {[string first $prefix [get_full_name $pin]] == 0}]
    if {$within == $inside} { lappend loads $pin }
  }
  $pins finish
  return $loads
}

set edge_pins [get_pins [lmap name $partitions { string cat $name /* }]]
foreach direction {in out} { set loads($direction) {} }
foreach edge $edge_pins {
  set direction [expr {[get_property $edge direction] eq "input" ? "in" : "out"}]
  lappend loads($direction) {*}[edge_loads $edge [expr {$direction eq "in"}]]
}
foreach {check side} {setup max hold min} {
  foreach direction {in out} {
    set ranked {}
    foreach pin $loads($direction) {
      set slack [slack_of $pin $side]
      if {$slack ne ""} { lappend ranked [list $slack $pin] }
    }
    if {![llength $ranked]} { error "no timed $check path through the partition ${direction}puts" }
    set ranked [lsort -real -index 0 $ranked]
    set worst_pins [lmap entry [lrange $ranked 0 [expr {$path_count - 1}]] { lindex $entry 1 }]
    set ends [find_timing_paths -path_delay $side -through $worst_pins -group_path_count $path_count -sort_by_slack]
    if {![llength $ends]} { error "no $check path through [get_full_name [lindex $worst_pins 0]]" }
    set end [lindex $ends 0]
    figure boundary_${direction}_$check wns_ps [ps [lindex $ranked 0 0]] \
      clock_skew_ps [ps [sta::time_sta_ui [$end clk_skew]]] \
      from [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]
    report_ends $ends $out/boundary_${direction}_$check.rpt
  }
}
step "boundary"

# Clock latency at the registers of each level
proc latency {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}

# A register that no clock reaches is never timed, so it fails the mode.
set groups {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set group [level_of $name]
  set early [latency $pin min]
  set late [latency $pin max]
  if {$early eq "" || $late eq ""} {
    lappend unclocked $name
    continue
  }
  dict lappend groups $group [list $early $late]
}
figure unclocked_registers [llength $unclocked]
if {[llength $unclocked]} { fail "[llength $unclocked] registers get no clock, first [lindex $unclocked 0]" }
foreach pin [get_pins -of_objects $srams -filter "name=~*clk"] {
  set early [latency $pin min]
  set late [latency $pin max]
  if {$early eq "" || $late eq ""} continue
  dict lappend groups sram [list $early $late]
}

foreach group [concat top $partitions sram] {
  if {![dict exists $groups $group]} { error "no clocked register in group $group" }
  set pairs [dict get $groups $group]
  set early [lmap pair $pairs { lindex $pair 0 }]
  set late [lmap pair $pairs { lindex $pair 1 }]
  set middle [lmap pair $pairs { expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0} }]
  set mean($group) [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
  figure latency $group sinks [llength $pairs] min_ps [ps [tcl::mathfunc::min {*}$early]] \
    mean_ps [ps $mean($group)] max_ps [ps [tcl::mathfunc::max {*}$late]]
}
set offsets [lmap name $partitions { expr {$mean($name) - $mean(top)} }]
figure skew partition_minus_top min_ps [ps [tcl::mathfunc::min {*}$offsets]] max_ps [ps [tcl::mathfunc::max {*}$offsets]]
figure skew sram_minus_top ps [ps [expr {$mean(sram) - $mean(top)}]]

# Port budget reference
# Here the SDC takes the mean over every register, while the top's own
# analysis on the partition views sees only the top's registers. The two
# references differ by this much, and so do port paths between the runs.
set total 0.0
set count 0
foreach group [concat top $partitions] {
  foreach pair [dict get $groups $group] {
    set total [expr {$total + ([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    incr count
  }
}
figure reference mean_all_ps [ps [expr {$total / $count}]] mean_top_ps [ps $mean(top)] \
  all_minus_top_ps [ps [expr {$total / $count - $mean(top)}]]
step "latency"

# Path reports
report_checks -path_delay max -group_path_count $path_count -format end > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count $path_count -format end > $out/hold_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $out/hold_paths.rpt
report_clock_latency -digits 1 > $out/clock_latency.rpt
step "reports"

} message]} {
  fail "tool error: $message"
}

if {[llength $failures]} {
  figure verdict FAIL
  exit 1
}
figure verdict PASS
exit 0
