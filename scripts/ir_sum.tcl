# Partition drop plus top drop at every instance of every copy, against the instance limit (make ir-sum)

source [file join [file dirname [info script]] ir_sum_procs.tcl]
source [file join [file dirname [info script]] ir_sum_map.tcl]
set dir $::env(IR_DIR)
set supply_v $::env(SUPPLY_V)
set scale $::env(POWER_SCALE)
set limit_pct $::env(LIMIT_PCT)
set current_pct $::env(CURRENT_PCT)
set load $::env(LOAD)
set sram_mode $::env(SRAM_POWER)
set report [open $dir/ir_sum.rpt w]
proc say {line} {
  set line "ir_sum: $::load $line"
  puts $::report $line
  puts $line
}

# PARTITION_POWER is one table for every copy, or copy=table entries.
set copy_tables [dict create]
foreach entry $::env(PARTITION_POWER) {
  if {[regexp {^([^=/]+)=(.+)$} $entry -> copy path]} { dict set copy_tables $copy $path }
}
set partition_tables [expr {[dict size $copy_tables] ? "[dict size $copy_tables] tables by copy,\
  [lindex [dict values $copy_tables] 0] first" : $::env(PARTITION_POWER)}]
set sram_text [dict get {added "added to the Liberty model's" replaced "in place of the Liberty model's"} $sram_mode]

say "partition $::env(PARTITION_ODB), top $::env(TOP_ODB)"
say "partition power $partition_tables ($::env(PARTITION_POWER_KIND)), top power $::env(TOP_POWER) ($::env(TOP_POWER_KIND))"
if {"estimate" in [list $::env(PARTITION_POWER_KIND) $::env(TOP_POWER_KIND)]} {
  say "some power is at default activity, so every figure is an estimate"
}
say "SRAMs at the specified power, $sram_text, so every figure is an estimate"
puts $report "Each copy is fed at its own M6 to M7 crossings, and its instance drop gets the worst top"
puts $report "drop of the crossings at the corners of the lattice cell around it. Figures are in % of"
puts $report "[format %.2f $supply_v] V at $scale times the $load load."

# copies, their points and their frames
set file [open $::env(POINTS)]
gets $file
set points [dict create]
while {[gets $file line] >= 0} {
  lassign [split $line ,] copy net_name x y local_x local_y
  dict lappend points $copy [list $net_name $x $y $local_x $local_y]
}
close $file
set copies [lsort -dictionary [dict keys $points]]

# Each copy's frame from its points: an R0 copy keeps y - local_y fixed, an MX copy y + local_y.
set frame [dict create]
foreach copy $copies {
  lassign [lindex [dict get $points $copy] 0] net_name x y local_x local_y
  set shift_x [expr {$x - $local_x}]
  set shift_r0 [expr {$y - $local_y}]
  set shift_mx [expr {$y + $local_y}]
  set r0 1
  set mx 1
  foreach point [dict get $points $copy] {
    lassign $point net_name x y local_x local_y
    if {abs($x - $local_x - $shift_x) > 0.002} { error "ir_sum: $copy points are not shifted alike in x" }
    if {abs($y - $local_y - $shift_r0) > 0.002} { set r0 0 }
    if {abs($y + $local_y - $shift_mx) > 0.002} { set mx 0 }
  }
  if {$r0} {
    dict set frame $copy [list $shift_x $shift_r0 1]
  } elseif {$mx} {
    dict set frame $copy [list $shift_x $shift_mx -1]
  } else {
    error "ir_sum: $copy points fit neither an R0 nor an MX frame"
  }
}
proc to_die {copy x y} {
  lassign [dict get $::frame $copy] shift_x shift_y sign
  list [expr {$shift_x + $x}] [expr {$shift_y + $sign * $y}]
}

set file [open $dir/partition/sets.csv]
gets $file
set set_of [dict create]
while {[gets $file line] >= 0} { dict set set_of {*}[split $line ,] }
close $file

# top drop at every tap, and at the top's own cells
set file [open $dir/top/taps.csv]
gets $file
set tap_of [dict create]
while {[gets $file line] >= 0} {
  lassign [split $line ,] tap copy net_name x y local_x local_y current
  dict set tap_of $tap [list $copy $net_name $local_x $local_y]
}
close $file

set worst_pct 0.0
set failed {}
set table_rows [dict create]
set summary [dict create]
foreach net_name {VDD VSS} {
  set nominal [expr {$net_name eq "VDD" ? $supply_v : 0.0}]
  set lattice [dict create]
  set top_cells {}
  set tap_items {}
  foreach row [read_voltages $dir/top/$net_name.voltage.csv $nominal] {
    lassign $row inst x y drop
    if {[dict exists $tap_of $inst]} {
      lassign [dict get $tap_of $inst] copy tap_net local_x local_y
      if {$tap_net ne $net_name} { error "ir_sum: tap $inst of $tap_net in the $net_name file" }
      dict set lattice $copy "$local_x $local_y" $drop
      lappend tap_items [list $x $y $drop]
    } else {
      lappend top_cells [list $inst $x $y $drop]
    }
  }
  foreach copy $copies {
    set expected [llength [lmap point [dict get $points $copy] { expr {[lindex $point 0] eq $net_name ? 1 : [continue]} }]]
    if {![dict exists $lattice $copy] || [dict size [dict get $lattice $copy]] != $expected} {
      error "ir_sum: the top's $net_name file lacks taps of $copy"
    }
  }
  dict set summary $net_name taps $tap_items

  # The top drop that feeds an instance is the worst of the connection points at the
  # corners of the lattice cell around it: the two M7 crossings on the M6 straps just
  # above and below, and the two M7 straps just left and right. Near the outline, where
  # the cell is open, the nearest row or column stands in for the missing one.
  set partition_rows [dict create]
  set sum_items {}
  set part_items [dict create]
  foreach copy $copies {
    set index [dict get $set_of $copy]
    if {![dict exists $partition_rows $index]} {
      dict set partition_rows $index [read_voltages $dir/partition/set${index}_$net_name.voltage.csv $nominal]
    }
    set feed [dict get $lattice $copy]
    set columns [lsort -real -unique [lmap key [dict keys $feed] { lindex $key 0 }]]
    set rows [lsort -real -unique [lmap key [dict keys $feed] { lindex $key 1 }]]
    set worst {-1}
    set worst_part 0.0
    set worst_top 0.0
    foreach row [dict get $partition_rows $index] {
      lassign $row inst x y drop
      set column [lsearch -bisect -real $columns $x]
      set line [lsearch -bisect -real $rows $y]
      set top 0.0
      set found 0
      foreach i [lsort -unique [list [expr {max(0, $column)}] [expr {min([llength $columns] - 1, $column + 1)}]]] {
        foreach j [lsort -unique [list [expr {max(0, $line)}] [expr {min([llength $rows] - 1, $line + 1)}]]] {
          set key "[lindex $columns $i] [lindex $rows $j]"
          if {![dict exists $feed $key]} continue
          set top [expr {max($top, [dict get $feed $key])}]
          incr found
        }
      }
      if {!$found} { error "ir_sum: no connection point of $copy feeds $inst at ($x, $y)" }
      set total [expr {$drop + $top}]
      lappend sum_items [list {*}[to_die $copy $x $y] $total]
      if {$total > [lindex $worst 0]} { set worst [list $total $drop $top $inst $x $y] }
      set worst_part [expr {max($worst_part, $drop)}]
      set worst_top [expr {max($worst_top, $top)}]
    }
    lassign $worst total drop top inst x y
    set pct [expr {100 * $total / $supply_v}]
    set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { lappend failed "$net_name $copy" }
    set worst_pct [expr {max($worst_pct, $pct)}]
    lassign [to_die $copy $x $y] die_x die_y
    say [format "%s %-14s worst %5.2f%% %6.2f mV (partition %5.2f + top %5.2f) %s at %s (%.3f, %.3f) %s" \
      $net_name $copy $pct [expr {$total * 1e3}] [expr {$drop * 1e3}] [expr {$top * 1e3}] $verdict $inst $die_x $die_y \
      [format "partition alone %.2f mV, top at its points %.2f mV" [expr {$worst_part * 1e3}] [expr {$worst_top * 1e3}]]]
    dict set summary $net_name copy $copy [list $total $worst_part $index]
    dict set table_rows "$copy $net_name" [list [format "%.2f%% (%.2f mV)" $pct [expr {$total * 1e3}]] \
      [format "%.2f + %.2f" [expr {$drop * 1e3}] [expr {$top * 1e3}]] $verdict [format "%s (%.1f, %.1f)" $inst $die_x $die_y]]
  }

  set worst {-1}
  foreach cell $top_cells {
    lassign $cell inst x y drop
    lappend sum_items [list $x $y $drop]
    if {$drop > [lindex $worst 0]} { set worst [list $drop $inst $x $y] }
  }
  lassign $worst drop inst x y
  set pct [expr {100 * $drop / $supply_v}]
  set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { lappend failed "$net_name top cells" }
  set worst_pct [expr {max($worst_pct, $pct)}]
  say [format "%s %-14s worst %5.2f%% %6.2f mV %s at %s (%s, %s)" $net_name "top_cells" $pct [expr {$drop * 1e3}] $verdict $inst $x $y]
  dict set table_rows "top_cells $net_name" [list [format "%.2f%% (%.2f mV)" $pct [expr {$drop * 1e3}]] \
    [format "0 + %.2f" [expr {$drop * 1e3}]] $verdict [format "%s (%.1f, %.1f)" $inst $x $y]]
  dict set summary $net_name top_cells $top_cells
  dict set summary $net_name sum $sum_items
  dict set summary $net_name partition_rows $partition_rows
}

# Current applied at the top and returned through its bumps, against the workload's total:
# every copy at the partition's own power and the top's cells at theirs, both scaled.
set macro_mw [read_macro_mw $::env(MACRO_LIMITS)]
set partition_w 0.0
foreach copy $copies {
  set path [expr {[dict size $copy_tables] ? [dict get $copy_tables $copy] : $::env(PARTITION_POWER)}]
  set partition_w [expr {$partition_w + [table_total $path $scale $macro_mw {} $sram_mode]}]
}
set top_w [table_total $::env(TOP_POWER) $scale $macro_mw $copies $sram_mode]
set workload_a [expr {($partition_w + $top_w) / $supply_v}]
say [format "load %.3f mA at %.2f x (%d partitions at %.3f mW in all, top cells %.3f mW, %.2f V)" \
  [expr {$workload_a * 1e3}] $scale [llength $copies] [expr {$partition_w * 1e3}] [expr {$top_w * 1e3}] $supply_v]
set file [open $dir/top/summary.csv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] net_name applied drawn
  foreach kind {applied drawn} amps [list $applied $drawn] {
    set off [expr {100 * ($amps - $workload_a) / $workload_a}]
    set verdict [expr {abs($off) <= $current_pct ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { lappend failed "$net_name current $kind" }
    say [format "%s current %-7s %.3f mA %+.3f%% of the load %s" $net_name $kind [expr {$amps * 1e3}] $off $verdict]
  }
}
close $file

# current of each source point, largest first
set point_rows [dict create VDD {} VSS {}]
set file [open $dir/top/source_points.csv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] net_name x y current
  dict lappend point_rows $net_name [list $x $y $current]
}
close $file
foreach net_name {VDD VSS} {
  set rows [lsort -real -decreasing -index 2 [dict get $point_rows $net_name]]
  if {![llength $rows]} { error "ir_sum: no $net_name source point in $dir/top/source_points.csv" }
  dict set point_rows $net_name $rows
  set mean [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 2 }]] / [llength $rows]}]
  lassign [lindex $rows 0] x y largest
  say [format "%s largest source point current %.2f mA at (%s, %s), %.2f times the mean of %.2f mA over %d points, smallest %.2f mA" \
    $net_name [expr {$largest * 1e3}] $x $y [expr {$largest / $mean}] [expr {$mean * 1e3}] [llength $rows] \
    [expr {[lindex $rows end 2] * 1e3}]]
}

# Current of each bump: its source points added, by the bump that the points stage found for
# each. A point without a bump, or a bump short of its points, fails.
set bump_of [dict create]
set file [open $::env(BUMP_POINTS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] net_name x y bump
  dict set bump_of "$net_name $x $y" $bump
}
close $file
set bump_a [dict create]
set bump_count [dict create]
dict for {net_name rows} $point_rows {
  foreach row $rows {
    lassign $row x y current
    if {![dict exists $bump_of "$net_name $x $y"]} { error "ir_sum: the $net_name source point ($x, $y) has no bump in $::env(BUMP_POINTS)" }
    set bump [dict get $bump_of "$net_name $x $y"]
    add_to bump_a $bump $current
    dict incr bump_count $bump
  }
}
set bump_rows [dict create VDD {} VSS {}]
set file [open $::env(BUMPS)]
if {[gets $file] ne "bump,net,row,column,x,y,points,over"} { error "ir_sum: $::env(BUMPS) is not a bump table" }
while {[gets $file line] >= 0} {
  lassign [split $line ,] bump net_name row column x y points over
  set found [expr {[dict exists $bump_count $bump] ? [dict get $bump_count $bump] : 0}]
  if {$found != $points} { error "ir_sum: bump $bump has $points source points, $found of them with a current" }
  dict lappend bump_rows $net_name [list $bump $row $column $x $y $points [dict get $bump_a $bump] $over]
}
close $file
set file [open $dir/bump_currents.csv w]
puts $file "bump,net,row,column,x_um,y_um,points,current_ma,ratio_to_mean,over"
foreach net_name {VDD VSS} {
  set rows [lsort -real -decreasing -index 6 [dict get $bump_rows $net_name]]
  if {![llength $rows]} { error "ir_sum: no $net_name bump in $::env(BUMPS)" }
  set mean [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 6 }]] / [llength $rows]}]
  dict set bump_rows $net_name [lmap row $rows { list {*}$row [expr {[lindex $row 6] / $mean}] }]
  foreach row [dict get $bump_rows $net_name] {
    lassign $row bump row_index column x y points current over ratio
    puts $file [format "%s,%s,%d,%d,%s,%s,%d,%.3f,%.3f,%s" $bump $net_name $row_index $column $x $y $points \
      [expr {$current * 1e3}] $ratio $over]
  }
  lassign [lindex $rows 0] bump row_index column x y points largest over
  lassign [lindex $rows end] small_bump - - - - - smallest
  say [format "%s largest bump current %.2f mA, bump %s at (%s, %s) over %s, %.2f times the mean of %.2f mA over %d bumps, smallest %.2f mA (%s)" \
    $net_name [expr {$largest * 1e3}] $bump $x $y $over [expr {$largest / $mean}] [expr {$mean * 1e3}] [llength $rows] \
    [expr {$smallest * 1e3}] $small_bump]
}
close $file
say "current of each bump in $dir/bump_currents.csv"

# Maps of each rail: the partition copy with the worst drop of its own, the
# top, and the sum
foreach rail {VDD VSS} {
  set worst_part -1
  dict for {copy figures} [dict get $summary $rail copy] {
    lassign $figures total part index
    if {$part > $worst_part} {
      set worst_part $part
      set part_copy $copy
      set part_index $index
    }
  }
  set items [lmap row [dict get $summary $rail partition_rows $part_index] { list {*}[lrange $row 1 3] }]
  set part_top [tcl::mathfunc::max {*}[lmap item $items { lindex $item 2 }]]
  set file [open $dir/partition/outline.txt]
  lassign [gets $file] width height
  close $file
  draw_map $dir/map_partition_$rail.png "$rail drop inside the partition ($part_copy)" $width $height 1.0 \
    [lmap item $items { lassign $item x y drop ; list $x $y $x $y $drop }] $part_top

  # Taps fill the lattice cell around them, so the top map reads as the drop on M7.
  set top_items {}
  foreach item [dict get $summary $rail taps] {
    lassign $item x y drop
    lappend top_items [list [expr {$x - 5.4}] [expr {$y - 2.7}] [expr {$x + 5.4}] [expr {$y + 2.7}] $drop]
  }
  foreach cell [dict get $summary $rail top_cells] {
    lassign $cell inst x y drop
    lappend top_items [list $x $y $x $y $drop]
  }
  set file [open $dir/top/outline.txt]
  lassign [gets $file] die_width die_height
  close $file
  set top_top [tcl::mathfunc::max {*}[lmap item $top_items { lindex $item 4 }]]
  draw_map $dir/map_top_$rail.png "$rail drop at the top, partitions at their connection points" $die_width $die_height 1.0 \
    $top_items $top_top

  # The sum map runs to the limit, or further when the worst drop is over it.
  set limit_v [expr {$limit_pct * $supply_v / 100}]
  set sum_items [lmap item [dict get $summary $rail sum] { lassign $item x y drop ; list $x $y $x $y $drop }]
  set sum_top [expr {max($limit_v, [tcl::mathfunc::max {*}[lmap item $sum_items { lindex $item 4 }]])}]
  draw_map $dir/map_sum_$rail.png [format "%s drop, partition and top added (limit %.2f mV)" $rail [expr {$limit_v * 1e3}]] \
    $die_width $die_height 1.0 $sum_items $sum_top
  say "maps of $rail in $dir (map_partition_$rail.png, map_top_$rail.png, map_sum_$rail.png)"
}

# Table of the worst point of each copy and of the top's cells, on each rail, for a run record
set file [open $dir/ir_sum_table.rst w]
puts $file ".. Generated by scripts/ir_sum.tcl (make ir-sum), $load load, from"
puts $file "   $::env(PARTITION_ODB) with $partition_tables ($::env(PARTITION_POWER_KIND))"
puts $file "   and $::env(TOP_ODB) with $::env(TOP_POWER) ($::env(TOP_POWER_KIND)),"
puts $file "   SRAMs at the specified power, $sram_text.\n"
puts $file ".. list-table:: Worst summed drop at [format %.2f $scale] times the $load load, limit [format %.1f $limit_pct]% of [format %.2f $supply_v] V\n   :header-rows: 1\n"
puts $file "   * - Instance\n     - Rail\n     - Worst drop\n     - Partition + top (mV)\n     - Result\n     - Worst point (die, um)"
foreach group [list {*}$copies top_cells] {
  foreach net_name {VDD VSS} {
    lassign [dict get $table_rows "$group $net_name"] drop parts verdict place
    puts $file "   * - ``$group``\n     - $net_name\n     - $drop\n     - $parts\n     - $verdict\n     - ``[lindex $place 0]`` [lrange $place 1 end]"
  }
}
puts $file "\n.. list-table:: Current of each bump at [format %.2f $scale] times the $load load, largest first by rail\n   :header-rows: 1\n"
puts $file "   * - Bump\n     - Rail\n     - Centre (die, um)\n     - Over\n     - Points\n     - Current (mA)\n     - To the mean"
foreach net_name {VDD VSS} {
  foreach row [dict get $bump_rows $net_name] {
    lassign $row bump row_index column x y points current over ratio
    puts $file [format "   * - %s\n     - %s\n     - (%s, %s)\n     - ``%s``\n     - %d\n     - %.2f\n     - %.2f" \
      $bump $net_name $x $y $over $points [expr {$current * 1e3}] $ratio]
  }
}
puts $file "\n.. list-table:: Current of each source point at [format %.2f $scale] times the $load load, largest first\n   :header-rows: 1\n"
puts $file "   * - Rail\n     - Point (die, um)\n     - Current (mA)"
foreach net_name {VDD VSS} {
  foreach row [dict get $point_rows $net_name] {
    lassign $row x y current
    puts $file [format "   * - %s\n     - (%s, %s)\n     - %.2f" $net_name $x $y [expr {$current * 1e3}]]
  }
}
close $file
say "tables of the worst drop by instance and rail and of the bump and source point currents in $dir/ir_sum_table.rst"

say [format "worst %.2f%% against %.1f%%" $worst_pct $limit_pct]
if {[llength $failed]} {
  say "FAIL [join $failed {, }]"
  close $report
  exit 1
}
say "PASS"
close $report
