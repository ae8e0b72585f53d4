# Standard-cell power of one level at the typical corner, for each activity table given

proc fail { message } {
  puts "POWER FAIL: $message"
  exit 1
}

foreach name {POWER_ODB POWER_SDC POWER_TABLES POWER_OUT PLATFORM_DIR} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
}

# Typical libraries, as the platform names them for TC
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
lappend libs $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib
if { [info exists ::env(POWER_MACRO_LIBS)] } {
  lappend libs {*}$::env(POWER_MACRO_LIBS)
}
foreach lib $libs {
  if { ![file readable $lib] } {
    fail "missing Liberty $lib"
  }
  read_liberty $lib
}

if { ![file readable $::env(POWER_ODB)] } {
  fail "missing database $::env(POWER_ODB)"
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)

# Routed data brings its SPEF and clock tree. A placed database is estimated
# from its placement, and its clocks stay ideal, because without a tree one
# net drives every clock pin and its slew would inflate the flops' power.
if { [info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) != "" } {
  if { ![file readable $::env(POWER_SPEF)] } {
    fail "missing SPEF $::env(POWER_SPEF)"
  }
  read_spef $::env(POWER_SPEF)
  set_propagated_clock [all_clocks]
  set parasitics "SPEF [file tail $::env(POWER_SPEF)], propagated clocks"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, ideal clocks"
}
puts "POWER parasitics $parasitics"

# Pins of every net, found once
set pin_count 0
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  set net_pins([get_full_name $net]) $pins
  incr pin_count [llength $pins]
}
foreach port [get_ports *] {
  lappend net_pins([get_full_name $port]) [sta::get_port_pin $port]
  incr pin_count
}
puts "POWER nets [array size net_pins], pins $pin_count"

# Annotation counts from report_activity_annotation, by origin
proc annotation_counts {} {
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  set counts [dict create]
  foreach line [split $text "\n"] {
    if { [string trim $line] == "" } {
      continue
    }
    if { ![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count] } {
      fail "unparsed annotation line: $line"
    }
    dict set counts $origin $count
  }
  return $counts
}

# Group totals from the JSON power report
proc power_groups {} {
  sta::redirect_string_begin
  report_power -format json -digits 6
  set text [sta::redirect_string_end]
  set groups [dict create]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    set key $group
    set pattern [string map [list KEY $key] {"KEY"\s*:\s*\{\s*"internal"\s*:\s*([-0-9.eE+]+)\s*,\s*"switching"\s*:\s*([-0-9.eE+]+)\s*,\s*"leakage"\s*:\s*([-0-9.eE+]+)}]
    if { ![regexp $pattern $text -> internal switching leakage] } {
      fail "no $group group in the power report: $text"
    }
    dict set groups $group [list $internal $switching $leakage]
  }
  return $groups
}

set out [open $::env(POWER_OUT) w]
puts $out "# run\tinstance\tseq_internal_w\tseq_switching_w\tseq_leakage_w\tcomb_internal_w\tcomb_switching_w\tcomb_leakage_w\tclock_internal_w\tclock_switching_w\tclock_leakage_w\tmacro_w\tsimulated_pins\tunannotated_pins\tpins\tnets_not_found"

foreach entry $::env(POWER_TABLES) {
  if { ![regexp {^([^/]+)/([^=]+)=(.+)$} $entry -> run instance table] } {
    fail "unparsed table entry $entry"
  }
  if { ![file readable $table] } {
    fail "missing activity table $table"
  }

  # Window length, then one line for each net bit
  set stream [open $table r]
  gets $stream header
  if { ![regexp {^# window_ps ([0-9.eE+]+)$} $header -> window_ps] || $window_ps <= 0 } {
    fail "no window in $table"
  }
  set window_s [expr {$window_ps * 1e-12}]
  set annotated_nets 0
  set annotated_pins 0
  set missing {}
  while { [gets $stream line] >= 0 } {
    set fields [split $line "\t"]
    if { [llength $fields] != 3 } {
      fail "unparsed line in $table: $line"
    }
    lassign $fields name toggles duty
    if { ![info exists net_pins($name)] } {
      lappend missing $name
      continue
    }
    set density [expr {$toggles / $window_s}]
    foreach pin $net_pins($name) {
      sta::set_power_pin_activity $pin $density $duty
      incr annotated_pins
    }
    incr annotated_nets
  }
  close $stream

  # Nets of the netlist alone (power, ground, unconnected) are few
  if { [llength $missing] > 0 } {
    puts "POWER $run $instance: [llength $missing] nets of the table not in the database, first [lrange $missing 0 4]"
  }
  if { [llength $missing] > 100 } {
    fail "$table does not match the database"
  }

  set counts [annotation_counts]
  set all_pins 0
  dict for {origin count} $counts {
    incr all_pins $count
  }
  set unannotated [expr {[dict exists $counts unannotated] ? [dict get $counts unannotated] : 0}]

  set groups [power_groups]
  set row [list $run $instance]
  foreach group {Sequential Combinational Clock} {
    lappend row {*}[dict get $groups $group]
  }
  lappend row [expr [join [dict get $groups Macro] +]]
  lappend row $annotated_pins $unannotated $all_pins [llength $missing]
  puts $out [join $row "\t"]
  flush $out
  puts "POWER $run $instance: $annotated_nets nets and $annotated_pins pins annotated, report $counts"
}
close $out
puts "POWER level done"
