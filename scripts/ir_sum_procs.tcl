# Procs that the sessions of the IR sum have in common (make ir-sum)

# Rows {instance cell watts} of a power table, either sign-off's (instance, cell, internal,
# switching, leakage, total in W) or the idle check's instance table (instance, cell, class,
# internal, switching, leakage). Names lose their escapes, as in sign-off's table.
proc read_table {path} {
  if {![file readable $path]} { error "ir_sum: no power table $path" }
  set file [open $path]
  set header [split [gets $file] \t]
  if {[lrange $header 0 1] ne {instance cell} || [llength $header] != 6} {
    error "ir_sum: $path does not start with an instance table's header"
  }
  set by_class [expr {[lindex $header 2] eq "class" ? 1 : 0}]
  if {$by_class && [lrange $header 3 5] ne {internal_w switching_w leakage_w}} { error "ir_sum: $path has an unknown header" }
  if {!$by_class && [lindex $header 5] ne "total_w"} { error "ir_sum: $path has an unknown header" }
  set rows {}
  set number 1
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line \t]
    set values [lrange $fields [expr {$by_class ? 3 : 5}] 5]
    if {[llength $fields] != 6 || [lsearch -not -exact [lmap value $values { string is double -strict $value }] 1] >= 0} {
      error "ir_sum: $path line $number not understood: $line"
    }
    lappend rows [list [string map {\\ {}} [lindex $fields 0]] [lindex $fields 1] [tcl::mathop::+ {*}$values]]
  }
  close $file
  return $rows
}

# Instance power of a table, times scale
proc read_power {path scale} {
  set power [dict create]
  foreach row [read_table $path] {
    lassign $row name cell watts
    dict set power $name [expr {$scale * $watts}]
  }
  return $power
}

# Power of one SRAM in W: the table's with macro_mw (in mW) added, as sign-off counts it, or
# macro_mw alone in its place
proc sram_watts {watts milliwatts mode} {
  switch $mode {
    added { return [expr {$watts + $milliwatts / 1e3}] }
    replaced { return [expr {$milliwatts / 1e3}] }
    default { error "ir_sum: SRAM power mode $mode is neither added nor replaced" }
  }
}

# Total of a power table times scale, with the SRAMs of macro_mw taken as mode says and the
# instances in skip left out
proc table_total {path scale macro_mw skip {mode added}} {
  set total 0.0
  foreach row [read_table $path] {
    lassign $row name cell watts
    if {$name in $skip} continue
    if {[dict exists $macro_mw $cell]} { set watts [sram_watts $watts [dict get $macro_mw $cell] $mode] }
    set total [expr {$total + $watts}]
  }
  return [expr {$scale * $total}]
}

# SRAM power that sign-off adds to each copy of a macro ([power] macro_mw), in mW
proc read_macro_mw {path} {
  set file [open $path]
  set macro_mw [dict create]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*(\S+)} $line -> master milliwatts]} {
      dict set macro_mw $master $milliwatts
    }
  }
  close $file
  return $macro_mw
}

# Sheet and cut resistance (ohm a square, ohm a cut) as the sign-off's own PSM session sets them,
# written straight into the database, which the solver reads when no Liberty gives units. The
# platform's set_layer_rc and the extraction rules give other values, and none for M8 and M9.
proc set_grid_resistance {} {
  set tech [ord::get_db_tech]
  set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}
  dict for {name value} $ohms {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "ir_sum: the technology has no layer $name" }
    $layer setResistance $value
  }
  puts "ir_sum: resistance (ohm a square or a cut) [join [lmap {name value} $ohms { list $name $value }] {, }]"
}

# Bump source points {x y} by rail, from the [power] table of the top's sign-off configuration.
# The coordinates stay as written there, so that they can serve as keys in every stage.
proc read_bump_sources {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set sources [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    if {![regexp "\nsources\\.$net_name = \\\[\n(.*?)\n\\\]" $text -> body]} { error "ir_sum: no sources.$net_name in $path" }
    foreach line [split $body \n] {
      if {![regexp {^\s*\[\s*"M9"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\],?\s*$} $line -> x y]} {
        error "ir_sum: sources.$net_name line not understood: $line"
      }
      dict lappend sources $net_name [list $x $y]
    }
  }
  return $sources
}

# The square that the sign-off makes of each source point: the width of the wire of the net
# under it, moved inside that wire. Points are {x y} in um, squares {x y side}.
proc source_squares {block net_name layer points} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set wires {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set squares {}
  foreach point $points {
    set x [expr {round([lindex $point 0] * $dbu)}]
    set y [expr {round([lindex $point 1] * $dbu)}]
    set under ""
    foreach wire $wires {
      lassign $wire left low right high
      if {$x >= $left && $x <= $right && $y >= $low && $y <= $high} { set under $wire ; break }
    }
    if {$under eq ""} { error "ir_sum: the source ($point) lies on no $layer wire of $net_name" }
    lassign $under left low right high
    set side [expr {min($right - $left, $high - $low)}]
    set x [expr {min(max($x - $side / 2, $left), $right - $side) + $side / 2.0}]
    set y [expr {min(max($y - $side / 2, $low), $high - $side) + $side / 2.0}]
    lappend squares [list [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$side / $dbu}]]
  }
  return $squares
}

proc add_to {name key value} {
  upvar $name table
  if {[dict exists $table $key]} { set value [expr {[dict get $table $key] + $value}] }
  dict set table $key $value
}

# Current that each ideal source drives into the grid, from the solver's EM file. Every other
# node of a rail sits between the sources' voltage and the loads', so all current at a source
# node flows one way, and the sum of the magnitudes over its branches is the source current.
# A source is the nodes of the layer inside its box (half_x, half_y around the point), or the
# nearest node if none is inside, as the solver maps them. The solver merges sources that map
# to one node, so a node claimed twice fails, and with strict set so does a box with no node.
proc source_currents {em_file layer points half_x half_y strict} {
  set file [open $em_file]
  set header [gets $file]
  if {![string match "Node0 Layer,*,Current" $header]} { error "ir_sum: $em_file is not an EM file" }
  set branch [dict create]
  set number 1
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line ,]
    if {[llength $fields] != 7} { error "ir_sum: $em_file line $number not understood: $line" }
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    if {$layer0 eq $layer} { add_to branch "$x0 $y0" $current }
    if {$layer1 eq $layer} { add_to branch "$x1 $y1" $current }
  }
  close $file
  if {[dict size $branch] == 0} { error "ir_sum: $em_file has no branch on $layer" }

  # nodes in 10 um bins for the search
  set bins [dict create]
  dict for {node current} $branch {
    lassign $node x y
    dict lappend bins "[expr {int(floor($x / 10.0))}] [expr {int(floor($y / 10.0))}]" $node
  }

  set currents {}
  set claimed [dict create]
  set ::sources_off_node 0
  foreach point $points {
    lassign $point px py
    set column [expr {int(floor($px / 10.0))}]
    set row [expr {int(floor($py / 10.0))}]
    set inside {}
    set nearest ""
    set best 1e9
    for {set reach 1} {$reach <= 64 && ($nearest eq "" || $reach <= 2)} {set reach [expr {$reach * 2}]} {
      for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
        for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
          if {![dict exists $bins "$i $j"]} continue
          foreach node [dict get $bins "$i $j"] {
            lassign $node x y
            set dx [expr {abs($x - $px)}]
            set dy [expr {abs($y - $py)}]
            if {$dx <= $half_x + 1e-4 && $dy <= $half_y + 1e-4} { lappend inside $node }
            set distance [expr {hypot($dx, $dy)}]
            if {$distance < $best} {
              set best $distance
              set nearest $node
            }
          }
        }
      }
    }
    if {$nearest eq ""} { error "ir_sum: no $layer node near the source at ($px, $py) in $em_file" }
    if {![llength $inside]} { incr ::sources_off_node }
    if {$strict && ![llength $inside]} { error "ir_sum: the source at ($px, $py) has no $layer node under it in $em_file" }
    set nodes [lsort -unique [expr {[llength $inside] ? $inside : [list $nearest]}]]
    set sum 0.0
    foreach node $nodes {
      if {[dict exists $claimed $node]} {
        error "ir_sum: the sources at ($px, $py) and ([dict get $claimed $node]) share the $layer node ($node) in $em_file"
      }
      dict set claimed $node "$px, $py"
      set sum [expr {$sum + [dict get $branch $node]}]
    }
    lappend currents $sum
  }
  return $currents
}

# Rows of the solver's instance voltage file as {instance x y drop}, drop against nominal
proc read_voltages {path nominal} {
  set file [open $path]
  set header [gets $file]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { error "ir_sum: $path is not a voltage file" }
  set rows {}
  set number 1
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "ir_sum: $path line $number not understood: $line"
    }
    lassign $fields inst terminal layer x y volts
    lappend rows [list [string map {\\ {}} $inst] $x $y [expr {abs($volts - $nominal)}]]
  }
  close $file
  if {![llength $rows]} { error "ir_sum: $path has no instance" }
  return $rows
}
