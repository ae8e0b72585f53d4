# Clock insertion delay and skew of a routed level, one corner a session
#
# Arrivals are taken at every register and macro clock pin. For a hardened
# partition the view's own tree (max_clock_tree_path) is added, so its
# registers count too.

read_db $::env(CLOCK_DB)
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_sdc $::env(CLOCK_SDC)
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  read_spef $::env(CLOCK_SPEF)
} else {
  utl::error FLW 960 "no SPEF given"
}
set_propagated_clock [all_clocks]

proc arrival_at { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    utl::error FLW 961 "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

set report [open $::env(CLOCK_REPORT) w]
proc line { text } {
  upvar report report
  puts $text
  puts $report $text
}

# Arrivals at the register clock pins
set arrivals {}
foreach pin [all_registers -clock_pins] {
  lappend arrivals [arrival_at $pin]
}
if { ![llength $arrivals] } {
  utl::error FLW 962 "no register clock pins"
}
set sorted [lsort -real $arrivals]
set total 0.0
foreach arrival $arrivals {
  set total [expr { $total + $arrival }]
}
set mean [expr { $total / [llength $arrivals] }]
line [format "CLOCK registers %d" [llength $arrivals]]
line [format "CLOCK insertion min %.1f mean %.1f max %.1f ps" [lindex $sorted 0] $mean [lindex $sorted end]]
line [format "CLOCK register skew %.1f ps" [expr { [lindex $sorted end] - [lindex $sorted 0] }]]

# Macro clock pins. CLOCK_MACRO_INTERNAL, when given, is added to each pin: at
# the top it is the partition's mean register latency at the same corner,
# written beside its view. The SRAMs' clock pins get nothing.
set internal 0.0
if { [info exists ::env(CLOCK_MACRO_INTERNAL)] } {
  set internal $::env(CLOCK_MACRO_INTERNAL)
  if { ![string is double -strict $internal] || $internal <= 0 } {
    utl::error FLW 995 "unreadable macro internal latency '$internal'"
  }
  line [format "CLOCK macro internal latency %.2f ps" $internal]
}
foreach pattern $::env(CLOCK_MACRO_PINS) {
  set pins [get_pins -quiet $pattern]
  if { ![llength $pins] } {
    utl::error FLW 963 "no macro clock pin matches $pattern"
  }
  foreach pin $pins {
    set arrival [expr { [arrival_at $pin] + $internal }]
    line [format "CLOCK macro %s %.1f ps, %+.1f ps from the register mean" [get_full_name $pin] $arrival \
      [expr { $arrival - $mean }]]
  }
}

# The timer's own view, with the partitions' internal trees
foreach check {setup hold} {
  with_output_to_variable text { report_clock_skew -$check -include_internal_latency -digits 1 }
  puts $report $text
}
with_output_to_variable text { report_clock_latency -include_internal_latency -digits 1 }
puts $report $text
line "CLOCK done"
close $report
