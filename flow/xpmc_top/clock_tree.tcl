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
# behind buffers of its own, a clock gate whose registers are all late moves
# its own clock pin so, and an early group gets buffers in front of its
# clock pins or its clock gate, until it lies within XPMC_REGISTER_WINDOW_PS
# of the mean.
if { [info exists ::env(XPMC_REGISTER_WINDOW_PS)] && $::env(XPMC_REGISTER_WINDOW_PS) ne "" } {
  source [file join [file dirname [info script]] .. scripts port_clock_balance.tcl]
  set ::balance_estimate {estimate_parasitics -placement}
  # Each move is judged at every corner that the flow loads (CORNERS, WC and
  # BC here), each against its own mean, as the global-route step judges
  # its moves: a gate's clock moved up the tree behind small buffers
  # speeds up more than the tree's path from the slow corner to the fast one.
  if { [info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1 } {
    set ::balance_corners $::env(CORNERS)
  }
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

# Top registers after the partitions' registers
# The port budgets count from the top registers' mean clock arrival, so a
# hold check from an input port to a partition pin starts there and ends at
# the partition's own registers. The tree builder sets the top registers
# after the partition pins by the partitions' largest internal latency, and
# balance_tree.tcl takes delay buffers off the chains that feed top
# registers alone; where those chains hold few, the partitions' registers
# can end up after the top registers' mean. On the tree of a clean checkout
# of 814af24 they sat 11.6 ps after it, and this step's hold repair found
# 639 paths from sym_in and err_in ports to partition pins short of hold
# where, on a tree with the partitions' registers 29.5 ps before the mean,
# it found none (runs/port_skew_corners.rst). Where the top registers' mean
# lies less than XPMC_TOP_REGISTER_LEAD_PS after the partitions' registers,
# each branch that clocks top registers alone gets a delay buffer at its
# root, the same for all, so the top registers keep their places against
# one another, and again until the mean lies that far after.
if { [info exists ::env(XPMC_TOP_REGISTER_LEAD_PS)] && $::env(XPMC_TOP_REGISTER_LEAD_PS) ne "" } {
  set lead $::env(XPMC_TOP_REGISTER_LEAD_PS)
  # Nets on a partition's clock path, up the tree's buffers to the clock mux
  set partition_nets {}
  for {set index 0} {$index < 8} {incr index} {
    set net [[[$block findInst u_subcarrier$index] findITerm clk] getNet]
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
      dict set partition_nets [$net getName] 1
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  # The input pin, up a top register's clock path, whose net is on a
  # partition's path: the root of the branch that clocks top registers alone
  proc lead_roots { partition_nets } {
    set roots {}
    foreach pin [top_register_clock_pins] {
      set root [sta::sta_to_db_pin $pin]
      for {set level 0} {$level < 64} {incr level} {
        set net [$root getNet]
        if { $net eq "NULL" || [dict exists $partition_nets [$net getName]] } {
          break
        }
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" } {
          utl::error FLW 966 "[get_full_name $pin]: its clock path leaves the tree at [$net getName], which no partition shares"
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if { $input eq "NULL" } {
          set input [$inst findITerm CLK]
        }
        if { $input eq "NULL" } {
          utl::error FLW 966 "[get_full_name $pin]: no clock input on [$inst getName] up its clock path"
        }
        set root $input
      }
      dict incr roots "[[$root getInst] getName]/[[$root getMTerm] getName]"
    }
    return $roots
  }
  set top_pins [top_register_clock_pins]
  set round 0
  while { 1 } {
    set partition_mean [expr { [mean_arrival [get_pins u_subcarrier*/clk]] + $internal }]
    set top_mean [pins_mean $top_pins]
    utl::info FLW 967 [format "top registers' mean %.1f ps, %+.1f ps from the partitions' registers at %.1f ps, after %d rounds of lead buffers" \
      $top_mean [expr { $top_mean - $partition_mean }] $partition_mean $round]
    if { $top_mean >= $partition_mean + $lead } {
      break
    }
    if { $round > 0 && $top_mean - $previous < 5.0 } {
      utl::error FLW 968 [format "a round of lead buffers moved the top registers' mean by %.1f ps" [expr { $top_mean - $previous }]]
    }
    if { $round >= 4 } {
      utl::error FLW 968 [format "top registers still %+.1f ps from the partitions' registers after %d rounds of lead buffers" \
        [expr { $top_mean - $partition_mean }] $round]
    }
    set previous $top_mean
    set count 0
    dict for { name registers } [lead_roots $partition_nets] {
      set pin [get_pins $name]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -load_pins $pin -buffer_cell $::env(XPMC_PARTITION_CLOCK_BUFFER) \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name top_lead_${round}_$count -net_name top_lead_net_${round}_$count
      utl::info FLW 969 "lead buffer top_lead_${round}_$count in front of $name ($registers registers)"
      incr count
    }
    estimate_parasitics -placement
    incr round
  }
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
