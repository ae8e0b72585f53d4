# Hand-off views of the routed partition, one corner a session
#
# Run with CORNERS set to the one corner of the view. With several corners
# loaded, the fast view got the slow corner's clock-to-output, which hides
# hold misses at the top.

source $::env(SCRIPTS_DIR)/load.tcl
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 950 "views are written one corner a session, CORNERS is '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(XPMC_VIEW_ODB)

# Constraints
# No driving cell, since write_timing_model would count it into every arc.
set ::clock_tree_built 1
set ::xpmc_views 1
read_sdc $::env(XPMC_FLOW_SDC)
set_propagated_clock [all_clocks]
# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]

# Port loads and edges
# The pin capacitances of the view are the partition's own, so the SDC's
# 5 fF loads come off. The SDC has already timed the design for its port
# budgets, and a net keeps the load it was timed with until its parasitics
# are read again, so the parasitics are read only after this.
set_load 0 [all_inputs]
set_load 0 [all_outputs]
# Every arc is taken at a given edge at our pins, without a driver's delay:
# that of the specification's port driver on data pins, and that of the top's
# tree buffer on clk.
set_input_transition $::env(XPMC_VIEW_INPUT_SLEW) [all_inputs -no_clocks]
set_input_transition $::env(XPMC_VIEW_CLOCK_SLEW) [get_ports clk]

# Parasitics
# A view of an earlier stage lets the top start before the partition is
# routed. Its clock latency is the placement estimate's, so the top is built
# again on the final views.
if { $::env(XPMC_VIEW_SPEF) ne "" } {
  read_spef $::env(XPMC_VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Mean register clock latency
# The port budgets of the top and of flat timing count from the mean clock
# arrival at the registers. Flat, those are mostly this partition's own, so
# the top's tree puts its own registers at the partition pin's arrival plus
# this mean, taken as the sign-off's SDC helper takes it (midway between early
# and late at each register). The top used the middle of the view's min and
# max clock tree paths before, which need not be the mean: on the third pass
# flat timing read -2.5 ps at an err_in port where the top read +16.6. The
# figure goes beside the Liberty, since a timing model has no place for it.
set view $::env(XPMC_VIEW)
set mean_latency [mean_clock_arrival clk]
if { ![string is double -strict $mean_latency] || $mean_latency <= 0 } {
  utl::error FLW 955 "no mean register clock latency ($mean_latency) in the $view view"
}
file mkdir $::env(XPMC_VIEWS_DIR)
set stream [open $::env(XPMC_VIEWS_DIR)/$::env(DESIGN_NAME)_$view.latency w]
puts $stream [format "mean_register_clock_latency_ps %.2f" $mean_latency]
close $stream
utl::info FLW 956 [format "mean register clock latency %.2f ps in the %s view" $mean_latency $view]

# Timing model
set library $::env(XPMC_VIEWS_DIR)/$::env(DESIGN_NAME)_$view.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$view $library

# Check values with OCV
# write_timing_model sets the session's derates aside, and the top can't
# derate a setup or hold value, so the view lost the partition's own OCV
# (about 10 ps of hold at err_in at the fast corner). Each setup and hold
# value is timed again here with the derates in place, as the model does
# it: the worst over the port's endpoints of the capture clock latency less
# the data delay plus the register's own check, or the reverse for setup.
proc check_value { port edge side } {
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -path_delay $side \
                 -group_path_count 20 -endpoint_path_count 1] {
    set points [get_property $end points]
    set data [expr { [get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival] }]
    set clock [sta::time_sta_ui [$end target_clk_delay]]
    set margin [sta::time_sta_ui [$end margin]]
    set value [expr { $side eq "max" ? $data - $clock + $margin : $clock - $data + $margin }]
    if { $worst eq "" || $value > $worst } {
      set worst $value
    }
  }
  return $worst
}

# Input pin limits
# Our first cells are rated for 320 ps edges (the kit's limit on every
# standard cell input), which the top's repair and sign-off then hold at each
# pin that reaches a register. Without it they saw no limit there. The clk
# pin feeds our tree root like a register clock pin, so in the typical view
# it gets the sign-off's 60 ps clock pin limit. A slower edge there delays
# our whole tree, which the view's check values don't follow.
set input_limit 320
set clock_limit [expr { $view eq "typical" ? 60 : $input_limit }]

# Each value is timed at a row of edges at our pins, and the model gives it
# as a table over the edge at the pin (constrained_pin_transition). A single
# value at the view's edge let the top drive a pin with any edge at no cost:
# in the second release run the top read +13.7 ps of setup at scan_in[7] of
# u_subcarrier4, where a 73.8 ps edge from a long top wire put about 21 ps
# more delay inside the partition, and flat timing read -7.2 ps. The row
# runs from the view's edge to the 320 ps pin limit below; the top's tools
# interpolate between its points.
set check_slews [list $::env(XPMC_VIEW_INPUT_SLEW) 40 80 160 $input_limit]
for { set i 1 } { $i < [llength $check_slews] } { incr i } {
  if { [lindex $check_slews $i] <= [lindex $check_slews [expr { $i - 1 }]] } {
    utl::error FLW 957 "view edges '$check_slews' do not rise"
  }
}
set checks {}
foreach slew $check_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach {type side} {hold_rising min setup_rising max} {
      foreach {edge group} {rise rise_constraint fall fall_constraint} {
        set value [check_value $port $edge $side]
        if { $value ne "" } {
          set row {}
          if { [dict exists $checks $name $type $group] } {
            set row [dict get $checks $name $type $group]
          }
          dict set checks $name $type $group [concat $row [list $value]]
        }
      }
    }
  }
}
set_input_transition $::env(XPMC_VIEW_INPUT_SLEW) [all_inputs -no_clocks]
utl::info FLW 958 "check values timed at input edges of [join $check_slews {, }] ps"

# Liberty with the timed values
set stream [open $library]
set lines [split [read $stream] \n]
close $stream
set pin ""
set type ""
set group ""
set replaced 0
set output {}
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set type ""
  } elseif { [regexp {^\s*bus\(} $line] } {
    set pin ""
  } elseif { [regexp {^\s*timing_type : (\w+);} $line -> type] } {
  } elseif { [regexp {^(\s*)(rise_constraint|fall_constraint)\(scalar\)(.*)$} $line -> indent group rest] } {
    set line "$indent$group\(xpmc_check_edge\)$rest"
  } elseif { $group ne "" && [regexp {^(\s*)values\("[-0-9.e]+"\);} $line -> indent] } {
    if { ![dict exists $checks $pin $type $group] } {
      utl::error FLW 952 "$pin has a $type $group in the model and no timed path"
    }
    set values [dict get $checks $pin $type $group]
    if { [llength $values] != [llength $check_slews] } {
      utl::error FLW 959 "$pin $type $group was timed at [llength $values] of [llength $check_slews] edges"
    }
    set row {}
    foreach value $values {
      lappend row [format %.5f $value]
    }
    set line [format {%svalues("%s");} $indent [join $row {, }]]
    dict unset checks $pin $type $group
    set group ""
    incr replaced
  }
  lappend output $line
  if { [regexp {^(\s*)lu_table_template\(template_1\)} $line -> template_indent] } {
    set template_at [expr { [llength $output] - 1 }]
  }
  if { [regexp {^(\s*)direction : input;} $line -> indent] } {
    if { $pin eq "clk" } {
      lappend output "${indent}max_transition : $clock_limit;"
    } elseif { [dict exists $checks $pin] } {
      lappend output "${indent}max_transition : $input_limit;"
    }
  }
}
# The table's template goes in before the model's own
if { ![info exists template_at] } {
  utl::error FLW 960 "no template_1 in the model to place the check table's template beside"
}
set output [linsert $output $template_at \
  "${template_indent}lu_table_template(xpmc_check_edge) \{" \
  "${template_indent}  variable_1 : constrained_pin_transition;" \
  "${template_indent}  index_1(\"[join $check_slews {, }]\");" \
  "${template_indent}\}"]
dict for {name types} $checks {
  dict for {type groups} $types {
    if { [dict size $groups] } {
      utl::error FLW 953 "$name has a timed $type path and no $type arc in the model"
    }
  }
}
set stream [open $library w]
puts -nonewline $stream [join $output \n]
close $stream
utl::info FLW 954 "$replaced check values of the $view view timed with OCV"

# Abstract
if { $view eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(XPMC_VIEWS_LEF)
}
utl::info FLW 951 "$view view written"
