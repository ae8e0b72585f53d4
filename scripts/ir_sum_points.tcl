# Connection points of the top grid on each partition, and the bump of each source point (make ir-sum)

source [file join [file dirname [info script]] ir_sum_procs.tcl]

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# partition copies
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_NAME)} { lappend copies $inst }
}
if {[llength $copies] == 0} { error "ir_sum_points: no instance of $::env(PARTITION_NAME) in $::env(TOP_ODB)" }

# Every M6 to M7 via of the top grid that lands inside a copy is one connection point. Its
# position in the partition's own frame undoes the copy's placement, and MX copies are
# flipped top to bottom. A via on one of the top's own M6 straps joins the top's grid to
# itself, not to the partition: where the partition's abstract leaves M6 free along an
# edge, the top's M6 straps cross inside the outline (0.6 um inside the upper row's top
# edge in run r14c).
set out [open $::env(POINTS) w]
puts $out "instance,net,x,y,local_x,local_y"
set counts [dict create]
set own_straps [dict create VDD {} VSS {}]
set own_vias [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "ir_sum_points: no net $net_name in the top" }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      dict lappend own_straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set own 0
      foreach strap [dict get $own_straps $net_name] {
        lassign $strap x_low y_low x_high y_high
        if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} { set own 1 ; break }
      }
      foreach inst $copies {
        set outline [$inst getBBox]
        if {$x <= [$outline xMin] || $x >= [$outline xMax] || $y <= [$outline yMin] || $y >= [$outline yMax]} continue
        if {$own} {
          dict incr own_vias "[$inst getName] $net_name"
          continue
        }
        set local_x [expr {$x - [$outline xMin]}]
        switch [$inst getOrient] {
          R0 { set local_y [expr {$y - [$outline yMin]}] }
          MX { set local_y [expr {[$outline yMax] - $y}] }
          default { error "ir_sum_points: [$inst getName] is placed [$inst getOrient], only R0 and MX are handled" }
        }
        puts $out [format "%s,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] $net_name \
          [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$local_x / $dbu}] [expr {$local_y / $dbu}]]
        dict incr counts "[$inst getName] $net_name"
      }
    }
  }
}
close $out

foreach inst [lsort -dictionary [lmap inst $copies { $inst getName }]] {
  foreach net_name {VDD VSS} {
    if {![dict exists $counts "$inst $net_name"]} { error "ir_sum_points: the top grid has no $net_name via on $inst" }
    set skipped [expr {[dict exists $own_vias "$inst $net_name"] ? [dict get $own_vias "$inst $net_name"] : 0}]
    puts [format "ir_sum_points: %s %s %d connection points, %d vias inside it on the top's own M6 left out" \
      $inst $net_name [dict get $counts "$inst $net_name"] $skipped]
  }
}

# Bump array as flow/scripts/top_bumps.tcl lays it out on this database. It runs in a proc
# body, so its variables stay apart from ours, and with BUMP_TOML empty, because otherwise it
# would rewrite the sign-off configuration. The rows, columns and rails below repeat its loop.
set ::env(BUMP_TOML) ""
lassign [apply {{script} {
  source $script
  set pads {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend pads [list r${row}c$column [expr {($row + $column) % 2 ? "VSS" : "VDD"}] $row $column \
        [expr {$first_x + $column * $pitch}] [expr {$first_y + $row * $pitch}]]
    }
  }
  list $footprint $pads
}} $::env(BUMP_SCRIPT)] footprint pads

# what each bump lies over
set over [dict create]
foreach pad $pads {
  lassign $pad name rail row column pad_x pad_y
  set x [expr {round($pad_x * $dbu)}]
  set y [expr {round($pad_y * $dbu)}]
  dict set over $name top
  foreach inst $copies {
    set outline [$inst getBBox]
    if {$x >= [$outline xMin] && $x <= [$outline xMax] && $y >= [$outline yMin] && $y <= [$outline yMax]} {
      dict set over $name [$inst getName]
    }
  }
}

# Every source point of the sign-off configuration must lie in exactly one bump footprint, and
# that bump must be of its own rail, or its current can't be given to a bump.
set half [expr {$footprint / 2.0 + 1e-3}]
set sources [read_bump_sources $::env(TOP_TOML)]
set out [open $::env(BUMP_POINTS) w]
puts $out "net,x,y,bump"
set bump_counts [dict create]
foreach net_name {VDD VSS} {
  foreach point [dict get $sources $net_name] {
    lassign $point x y
    set inside {}
    foreach pad $pads {
      lassign $pad name rail row column pad_x pad_y
      if {abs($x - $pad_x) <= $half && abs($y - $pad_y) <= $half} { lappend inside $name $rail }
    }
    if {[llength $inside] != 2} {
      error "ir_sum_points: the $net_name source ($x, $y) lies in [expr {[llength $inside] / 2}] bump footprints"
    }
    lassign $inside name rail
    if {$rail ne $net_name} { error "ir_sum_points: the $net_name source ($x, $y) lies in $rail bump $name" }
    puts $out "$net_name,$x,$y,$name"
    dict incr bump_counts $name
  }
}
close $out

# bump table
set out [open $::env(BUMPS) w]
puts $out "bump,net,row,column,x,y,points,over"
foreach pad $pads {
  lassign $pad name rail row column pad_x pad_y
  if {![dict exists $bump_counts $name]} { error "ir_sum_points: $rail bump $name at ($pad_x, $pad_y) has no source point" }
  puts $out [format "%s,%s,%d,%d,%.3f,%.3f,%d,%s" $name $rail $row $column $pad_x $pad_y [dict get $bump_counts $name] [dict get $over $name]]
}
close $out
foreach net_name {VDD VSS} {
  set rail_pads [lmap pad $pads { expr {[lindex $pad 1] eq $net_name ? [lindex $pad 0] : [continue]} }]
  puts [format "ir_sum_points: %s %d bumps of %s, %d source points, %d to %d a bump" $net_name [llength $rail_pads] \
    $::env(BUMP_SCRIPT) [llength [dict get $sources $net_name]] \
    [tcl::mathfunc::min {*}[lmap name $rail_pads { dict get $bump_counts $name }]] \
    [tcl::mathfunc::max {*}[lmap name $rail_pads { dict get $bump_counts $name }]]]
}
puts "ir_sum_points: done"
