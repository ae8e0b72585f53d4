# SRAM clock pins onto the register tree, constraints against the built tree,
# then timing repair (POST_CTS_TCL)

# Leaf nets of the tree below a net: nets that drive a register, a clock
# gate or a macro rather than only further tree buffers
proc tree_leaves { net } {
  set leaves {}
  set pending [list $net]
  while { [llength $pending] } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_sink 0
    foreach iterm [$current getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if { [string match clkload* $name] } {
        continue
      }
      if { [string match clkbuf* $name] || [string match delaybuf* $name] } {
        foreach output [$inst getITerms] {
          if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } else {
        set drives_sink 1
      }
    }
    if { $drives_sink } {
      lappend leaves $current
    }
  }
  return $leaves
}

# Pins held out by pre_cts.tcl, if the design has one. Each SRAM gets a clock
# buffer of its own at its clock pins, fed from the net of the nearest leaf
# buffer, so the SRAM's clock arrives with that leaf's registers. Its two
# clock pins take 50 fF, and on the leaf net itself they pushed the slew at
# its registers to 69 ps at the typical corner, against 60.
if { ![info exists ::xpmc_detached_clock_pins] } {
  set ::xpmc_detached_clock_pins {}
}
set block [ord::get_db_block]
set macro_pins {}
foreach entry $::xpmc_detached_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macro_pins $inst_name [list $pin_name $net_name]
}
dict for { inst_name pins } $macro_pins {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name net_name
  set root [$block findNet $net_name]
  lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach leaf [tree_leaves $root] {
    if { [string match clkbuf_macro_* [[[$leaf getFirstOutput] getInst] getName]] } {
      continue
    }
    lassign [[$leaf getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr { abs($driver_x - $pin_x) + abs($driver_y - $pin_y) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 931 "no register tree below $net_name for $inst_name/$pin_name"
  }

  # The leaf buffer's input net
  set leaf_driver [[$nearest getFirstOutput] getInst]
  set master [$leaf_driver getMaster]
  if { !([string match clkbuf* [$leaf_driver getName]] && [string match BUF* [$master getName]]) } {
    utl::error FLW 939 "leaf [$nearest getName] for $inst_name is driven by [$leaf_driver getName]\
      ([$master getName]), not by a tree buffer"
  }
  set feed ""
  foreach iterm [$leaf_driver getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      set feed [$iterm getNet]
    }
  }
  if { $feed eq "" || $feed eq "NULL" } {
    utl::error FLW 939 "leaf buffer [$leaf_driver getName] for $inst_name has no input net"
  }

  # Leaf buffer of the SRAM
  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9_]} $inst_name _]"
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr { int($pin_x) }] [expr { int($pin_y) }]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_macro_[regsub -all {[^A-Za-z0-9_]} $inst_name _]"]
  $net setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      [$buffer findITerm [$mterm getName]] connect $feed
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      [$buffer findITerm [$mterm getName]] connect $net
    }
  }
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  utl::info FLW 932 "$inst_name clock pins on $name ([$master getName]) from [$feed getName],\
    [format %.1f [ord::dbu_to_microns $nearest_distance]] um from the leaf buffer [$leaf_driver getName]"
}

# Port budgets count from the mean clock arrival, which only exists once the
# tree is built, so the flow SDC is read again here. ORFS has unset SDC_FILE
# by this stage, so its path comes under a name of our own.

set ::clock_tree_built 1
read_sdc $::env(XPMC_FLOW_SDC)
estimate_parasitics -placement

# Level-specific tree adjustment
if { [info exists ::env(XPMC_TREE_BALANCE_TCL)] && $::env(XPMC_TREE_BALANCE_TCL) ne "" } {
  source $::env(XPMC_TREE_BALANCE_TCL)
}

# Hold repair stops at a share of the instance count (20% by default). The
# top's scan paths between gated and free branches of its tree needed more.
set repair_args {}
if { [info exists ::env(XPMC_HOLD_BUFFER_PERCENT)] } {
  lappend repair_args -max_buffer_percent $::env(XPMC_HOLD_BUFFER_PERCENT)
}
repair_timing_helper {*}$repair_args

# Clock cell spacing
# Root and leaf buffers that the tree builder bunches at a row end draw their
# current through a few microns of rail, so they get room of their own.
if { [info exists ::env(XPMC_CLOCK_CELL_PADDING)] && $::env(XPMC_CLOCK_CELL_PADDING) > 0 } {
  set clock_cells [get_cells {clkbuf* clkload*}]
  set_placement_padding -instances $clock_cells \
    -left $::env(XPMC_CLOCK_CELL_PADDING) -right $::env(XPMC_CLOCK_CELL_PADDING)
  utl::info FLW 933 "[llength $clock_cells] clock cells padded by $::env(XPMC_CLOCK_CELL_PADDING) sites"
}

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
