# Top clock tree edits after the tree is built (XPMC_TREE_BALANCE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Buffers stand 2 um off the partition edge, just outside its 1.08 um halo.
set clearance 2.0

# Partition clock pins
# The tree builder leaves each partition clock pin at the end of a leaf wire of
# 80 to 140 um, and after routing the edge reached the pin with up to 255 ps of
# slew. The view's internal clock paths are scalars taken at an ideal edge, so
# the top can't see what that slew adds inside the partition. A buffer right
# at each pin gives the partition the edge that its view assumes.
for {set index 0} {$index < 8} {incr index} {
  set partition [$block findInst u_subcarrier$index]
  lassign [[$partition findITerm clk] getAvgXY] found x y
  set box [$partition getBBox]
  if {[$partition getOrient] eq "R0"} {
    set y [expr {[$box yMin] / double($dbu) - $clearance}]
  } else {
    set y [expr {[$box yMax] / double($dbu) + $clearance}]
  }
  insert_buffer -load_pins [get_pins u_subcarrier$index/clk] \
    -buffer_cell $::env(XPMC_PARTITION_CLOCK_BUFFER) \
    -location [list [expr {$x / double($dbu)}] $y] \
    -buffer_name clkbuf_partition_$index -net_name clknet_partition_$index
}
estimate_parasitics -placement

# Far clock sinks
# A few top registers stand alone: one partition_rst_n copy at each
# partition's rst_n pin, the enable and drain registers along the spine. The
# tree's leaves reached them over wires of 60 to 140 um, behind repair's wire
# buffers, and the second pass's sign-off read up to 159 ps of slew at their
# clock pins at the typical corner (20 pins over the 60 ps limit). Each group
# of register clock pins more than XPMC_FAR_SINK_UM from their driver, whose
# members lie within XPMC_FAR_SINK_GROUP_UM of the group's first, gets a
# buffer of its own at the group's centre. balance_tree.tcl runs after this,
# so the top registers' mean latency still follows the partitions'.
set far_um [expr {[info exists ::env(XPMC_FAR_SINK_UM)] ? $::env(XPMC_FAR_SINK_UM) : 40.0}]
set group_um [expr {[info exists ::env(XPMC_FAR_SINK_GROUP_UM)] ? $::env(XPMC_FAR_SINK_GROUP_UM) : 25.0}]
set far_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] eq "xpmc_subcarrier"} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  lassign [$driver getAvgXY] found dx dy
  if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $far_um} {
    dict lappend far_sinks [$net getName] [list $pin $x $y]
  }
}
set far_count 0
set far_pins 0
dict for {net_name sinks} $far_sinks {
  while {[llength $sinks]} {
    lassign [lindex $sinks 0] first_pin first_x first_y
    set group {}
    set rest {}
    foreach sink $sinks {
      lassign $sink pin x y
      if {(abs($x - $first_x) + abs($y - $first_y)) / double($dbu) <= $group_um} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set sinks $rest
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach sink $group {
      lassign $sink pin x y
      lappend pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $group] / double($dbu)}]
    set centre_y [expr {$sum_y / [llength $group] / double($dbu)}]
    insert_buffer -load_pins $pins -buffer_cell $::env(XPMC_PARTITION_CLOCK_BUFFER) \
      -location [list $centre_x $centre_y] \
      -buffer_name clkbuf_far_$far_count -net_name clknet_far_$far_count
    incr far_count
    incr far_pins [llength $group]
  }
}
utl::info FLW 989 "$far_pins register clock pins more than $far_um um from their driver,\
  on $far_count buffers of their own"
estimate_parasitics -placement

# Shift clock branches
# clk and scan_clk each reach the clock mux and its clone.
# The tree builder balances each clock on its own, so the two can see the two
# branches at different offsets, and shift mode would then be skewed where the
# functional mode is not. Delay buffers go ahead of the earlier branch's
# scan_clk pin until both clocks see the same offset, within half a buffer.
set_propagated_clock [all_clocks]
set main [get_cells u_clock_mux.u_mux]
set clone [get_cells -quiet clone_*u_clock_mux.u_mux]
if {[llength $clone] > 1} {
  utl::error FLW 988 "[llength $clone] clones of the clock mux, where one is balanced"
}
proc arrival {cell pin} {
  get_property [get_pins -of_objects $cell -filter "lib_pin_name == $pin"] arrival_max_rise
}
proc branch_offset {main clone} {
  expr {([arrival $clone B1] - [arrival $main B1]) - ([arrival $clone A1] - [arrival $main A1])}
}
# A BUFx24 delay buffer adds 15 to 30 ps here, which sets the first tolerance.
if {[llength $clone] == 1} {
  set offset [branch_offset $main $clone]
  set count 0
  set per_buffer 20.0
  while {abs($offset) > $per_buffer / 2} {
    set early [expr {$offset > 0 ? $clone : $main}]
    set pin [get_pins -of_objects $early -filter "lib_pin_name == A1"]
    lassign [[sta::sta_to_db_inst $early] getLocation] x y
    insert_buffer -load_pins $pin -buffer_cell $::env(XPMC_PARTITION_CLOCK_BUFFER) \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name scan_delay_$count -net_name scan_delay_net_$count
    estimate_parasitics -placement
    set previous $offset
    set offset [branch_offset $main $clone]
    set per_buffer [expr {abs($previous - $offset)}]
    incr count
    if {$count > 12 || $per_buffer < 1.0} {
      utl::error FLW 986 [format "scan_clk branches still %.1f ps apart after %d buffers" $offset $count]
    }
  }
  utl::info FLW 987 [format "scan_clk: %d delay buffers, branches within %.1f ps of clk's offset" \
    $count $offset]
}

source [file join [file dirname [info script]] balance_tree.tcl]
source [file join [file dirname [info script]] port_registers.tcl]

# Register groups near the mean
# The tree builder balances each clock gate's branch and each far group on
# its own. On the release 1.1 top the top registers' clock arrivals spread
# from 618 to 830 ps at the slow corner, routed: read data behind its clock
# gate 80 ps before the mean, the decoder's ungated leaves 56 ps after it and
# the far groups 90 to 130 ps after it, and hold repair made up the
# difference with buffers on the paths between them (runs/top_clock.rst).
# Every top register, not only those at ports, gets the port registers'
# clock edit (flow/scripts/port_clock_balance.tcl) here, on placement
# parasitics: a late group moves to an earlier net of its domain nearby,
# behind buffers of its own, and an early one gets buffers in front of its
# clock pins or its clock gate, until it lies within XPMC_REGISTER_WINDOW_PS
# of the mean.
if { [info exists ::env(XPMC_REGISTER_WINDOW_PS)] && $::env(XPMC_REGISTER_WINDOW_PS) ne "" } {
  source [file join [file dirname [info script]] .. scripts port_clock_balance.tcl]
  set ::balance_estimate {estimate_parasitics -placement}
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_pins [balance_register_pins]
  lassign [balance_range $register_pins] mean low high
  utl::info FLW 993 [format "top registers %+.1f to %+.1f ps from their mean of %.1f ps before the register edit" \
    $low $high $mean]
  balance_port_clocks $::env(XPMC_REGISTER_WINDOW_PS) $::env(XPMC_REGISTER_RADIUS_UM) \
    $::env(XPMC_REGISTER_BUFFER) cts $register_pins
  estimate_parasitics -placement
  lassign [balance_range $register_pins] mean low high
  utl::info FLW 994 [format "top registers %+.1f to %+.1f ps from their mean of %.1f ps after the register edit" \
    $low $high $mean]
}

# Clock select nets
# Held at 0 by case analysis, scan_mode got no port buffer, and repair_design
# leaves its net and the inverter behind it alone. The clone of the clock mux
# sits far from both, and sign-off's first pass read up to 2.4 ns
# of slew at the select pins. With the case analysis lifted for one
# repair_design, a port buffer and the repair buffer them like other nets.
lassign [[$block findBTerm scan_mode] getFirstPinLocation] found x y
insert_buffer -net scan_mode -buffer_cell $::env(XPMC_SCAN_BUFFER) \
  -location [list [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]] \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
foreach pin [get_pins -of_objects [get_cells -quiet {u_clock_mux.u_mux clone_*u_clock_mux.u_mux}] \
  -filter "direction == input"] {
  utl::info FLW 985 [format "%s at %.1f ps of slew" [get_full_name $pin] [get_property $pin slew_max]]
}
