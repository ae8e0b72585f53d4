# Clock edits of named registers, for an ECO on one routed database
# (sourced by flow/scripts/eco.tcl). Lines of the edit file:
#
#   move INST NET                     INST's clock pin leaves its net for NET
#   delay MASTER INST:PIN [INST:PIN]  a buffer of MASTER in front of the
#                                     pins, at their centre; a second line
#                                     for the same pins adds one more
#   route NET                         NET is routed again
#
# '#' starts a comment. Every instance, pin, net and master must exist, a
# moved pin must be a clock pin, and the pins of a delay line must share a
# net; any other line is an error. Returns a dict of net name to dbNet for
# the nets whose pins changed, beside the new buffers' own nets.

proc clock_edit_inst { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    error "clock edit: no instance $name"
  }
  return $inst
}

proc apply_clock_edits { path label } {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set edited {}
  set count 0
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    set line [string trim [lindex [split $line #] 0]]
    if { $line eq "" } {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      move {
        if { [llength $fields] != 3 } { error "clock edit not understood: $line" }
        lassign $fields - name net_name
        set inst [clock_edit_inst $name]
        set net [$block findNet $net_name]
        if { $net eq "NULL" } { error "clock edit: no net $net_name" }
        set pin [get_pins -of_objects [get_cells $name] -filter "is_clock"]
        if { [llength $pin] != 1 } { error "clock edit: $name has no single clock pin" }
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        dict set edited [$old getName] $old
        dict set edited [$net getName] $net
        puts "ECO $label clock edit: $name from [$old getName] to $net_name"
      }
      delay {
        if { [llength $fields] < 3 } { error "clock edit not understood: $line" }
        set master [lindex $fields 1]
        set cell [get_lib_cells -quiet */$master]
        if { [llength $cell] == 0 } { error "clock edit: no cell $master" }
        set pins {}
        set x 0
        set y 0
        set nets {}
        foreach entry [lrange $fields 2 end] {
          set split [string last : $entry]
          set name [string range $entry 0 [expr { $split - 1 }]]
          set pin_name [string range $entry [expr { $split + 1 }] end]
          set inst [clock_edit_inst $name]
          set pin [get_pins -quiet -of_objects [get_cells $name] -filter "lib_pin_name == $pin_name"]
          if { [llength $pin] != 1 } { error "clock edit: no pin $entry" }
          lappend pins $pin
          dict set nets [get_full_name [get_nets -of_objects $pin]] 1
          lassign [$inst getLocation] px py
          set x [expr { $x + $px }]
          set y [expr { $y + $py }]
        }
        if { [dict size $nets] != 1 } { error "clock edit: the pins of '$line' are on [dict size $nets] nets" }
        set x [expr { $x / double([llength $pins]) / $units }]
        set y [expr { $y / double([llength $pins]) / $units }]
        incr count
        set buffer eco_clock_delay_${label}_$count
        insert_buffer -buffer_cell [lindex $cell 0] -load_pins $pins -location [list $x $y] \
          -buffer_name $buffer -net_name eco_clock_delay_net_${label}_$count
        puts "ECO $label clock edit: $buffer ($master) in front of [lrange $fields 2 end]"
      }
      route {
        if { [llength $fields] != 2 } { error "clock edit not understood: $line" }
        set net [$block findNet [lindex $fields 1]]
        if { $net eq "NULL" } { error "clock edit: no net [lindex $fields 1]" }
        dict set edited [$net getName] $net
        puts "ECO $label route again: [lindex $fields 1]"
      }
      default {
        error "clock edit not understood: $line"
      }
    }
  }
  return $edited
}
