# Connection points of the top grid on each partition (make ir-sum)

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
# flipped top to bottom.
set out [open $::env(POINTS) w]
puts $out "instance,net,x,y,local_x,local_y"
set counts [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "ir_sum_points: no net $net_name in the top" }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach inst $copies {
        set outline [$inst getBBox]
        if {$x <= [$outline xMin] || $x >= [$outline xMax] || $y <= [$outline yMin] || $y >= [$outline yMax]} continue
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
    puts [format "ir_sum_points: %s %s %d connection points" $inst $net_name [dict get $counts "$inst $net_name"]]
  }
}
puts "ir_sum_points: done"
