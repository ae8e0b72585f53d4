# Top drop with each partition's current drawn at its own connection points (make ir-sum)

source [file join [file dirname [info script]] ir_sum_procs.tcl]
set out $::env(IR_DIR)/top
file mkdir $out
set supply_v $::env(SUPPLY_V)
set scale $::env(POWER_SCALE)

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set_grid_resistance
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0

# partition currents by copy, rail and point in the partition's frame
set file [open $::env(IR_DIR)/partition/sets.csv]
gets $file
set set_of [dict create]
while {[gets $file line] >= 0} { dict set set_of {*}[split $line ,] }
close $file
set file [open $::env(IR_DIR)/partition/currents.csv]
gets $file
set drawn [dict create]
while {[gets $file line] >= 0} {
  lassign [split $line ,] index net_name local_x local_y current
  dict set drawn "$index $net_name $local_x $local_y" $current
}
close $file

# The partitions come out, and a one-pin tap on each connection point draws the current that
# the partition's own analysis found there. The tap's M6 pin sits inside the M6 landing of the
# top's via, so the partition's M6 straps play no part at this level.
set copies [dict keys $set_of]
foreach name $copies {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "ir_sum_top: no partition copy $name in the top" }
  odb::dbInst_destroy $inst
}
set lef [open $out/ir_taps.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net_name {VDD VSS} use {POWER GROUND} {
  puts $lef "MACRO ir_tap_$net_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.1 BY 0.1 ;"
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.1 0.1 ;"
  puts $lef "    END\n  END $net_name\nEND ir_tap_$net_name"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $out/ir_taps.lef

set taps [open $out/taps.csv w]
puts $taps "tap,instance,net,x,y,local_x,local_y,current_a"
set file [open $::env(POINTS)]
gets $file
set tap_a [dict create VDD 0.0 VSS 0.0]
set count 0
while {[gets $file line] >= 0} {
  lassign [split $line ,] copy net_name x y local_x local_y
  set key "[dict get $set_of $copy] $net_name $local_x $local_y"
  if {![dict exists $drawn $key]} { error "ir_sum_top: no current for $copy $net_name ($local_x, $local_y)" }
  set current [dict get $drawn $key]
  set name ir_tap_[incr count]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster ir_tap_$net_name] $name]
  $tap setLocation [expr {round($x * $dbu) - 50}] [expr {round($y * $dbu) - 50}]
  $tap setPlacementStatus FIRM
  [$tap findITerm $net_name] connect [$block findNet $net_name]
  set_pdnsim_inst_power -inst $name -power [expr {$current * $supply_v}]
  dict set tap_a $net_name [expr {[dict get $tap_a $net_name] + $current}]
  puts $taps "$name,$copy,$net_name,$x,$y,$local_x,$local_y,$current"
}
close $file
close $taps

# The top's own cells at their scaled workload power, without Liberty, and any SRAM of its
# own as in the partitions
set power [read_power $::env(TOP_POWER) $scale]
set macro_mw [read_macro_mw $::env(MACRO_LIMITS)]
set top_w 0.0
set cells 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match ir_tap_* $name]} continue
  if {![dict exists $power $name]} { error "ir_sum_top: $name has no row in $::env(TOP_POWER)" }
  set watts [dict get $power $name]
  dict unset power $name
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set watts [sram_watts $watts [expr {$scale * [dict get $macro_mw $master]}] $::env(SRAM_POWER)]
  }
  if {$watts <= 0} continue
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set top_w [expr {$top_w + $watts}]
  incr cells
}
foreach name $copies { dict unset power $name }
if {[dict size $power]} { error "ir_sum_top: [dict size $power] rows of $::env(TOP_POWER) name no instance, e.g. [lindex [dict keys $power] 0]" }
set top_a [expr {$top_w / $supply_v}]
puts [format "ir_sum_top: %d taps, partitions %.3f mA VDD %.3f mA VSS, top cells %.3f mW over %d cells, %.3f mA" \
  $count [expr {[dict get $tap_a VDD] * 1e3}] [expr {[dict get $tap_a VSS] * 1e3}] [expr {$top_w * 1e3}] $cells [expr {$top_a * 1e3}]]

# Bump sources from the [power] table of the top's sign-off configuration, each a square of
# its strap's width, as the sign-off feeds them
set sources [read_bump_sources $::env(TOP_TOML)]

set file [open $out/outline.txt w]
puts $file [format "%.3f %.3f" [expr {[[$block getDieArea] dx] / $dbu}] [expr {[[$block getDieArea] dy] / $dbu}]]
close $file
set summary [open $out/summary.csv w]
puts $summary "net,applied_a,drawn_a"
set point_table [open $out/source_points.csv w]
puts $point_table "net,x,y,current_a"
foreach net_name {VDD VSS} {
  set volts [expr {$net_name eq "VDD" ? $supply_v : 0.0}]
  set stem $out/$net_name
  set squares [source_squares $block $net_name M9 [dict get $sources $net_name]]
  set sides [lsort -unique [lmap square $squares { lindex $square 2 }]]
  if {[llength $sides] != 1} { error "ir_sum_top: $net_name sources lie on M9 straps of [llength $sides] widths" }
  set half [expr {$sides / 2}]
  set vsrc [open $stem.vsrc w]
  foreach square $squares { puts $vsrc [format "%.3f,%.3f,%.3f,%.3f" {*}$square $volts] }
  close $vsrc
  if {![check_power_grid -net $net_name -dont_require_terminals]} { error "ir_sum_top: $net_name grid is not in one piece" }
  analyze_power_grid -net $net_name -vsrc $stem.vsrc -voltage_file $stem.voltage.csv \
    -enable_em -em_outfile $stem.current.csv

  # current returned through each source point, against what was applied
  set sum 0.0
  set centers [lmap square $squares { lrange $square 0 1 }]
  foreach current [source_currents $stem.current.csv M9 $centers $half $half 1] point [dict get $sources $net_name] {
    set sum [expr {$sum + $current}]
    puts $point_table [format "%s,%s,%s,%.6e" $net_name {*}$point $current]
  }
  puts [format "ir_sum_top: %s applied %.3f mA, through %d bump points %.3f mA" $net_name \
    [expr {([dict get $tap_a $net_name] + $top_a) * 1e3}] [llength [dict get $sources $net_name]] [expr {$sum * 1e3}]]
  puts $summary [format "%s,%.6e,%.6e" $net_name [expr {[dict get $tap_a $net_name] + $top_a}] $sum]

  # Layer parts of the drop at the worst tap: each step of ZERO_LAYERS (a layer, or layers
  # joined by commas) keeps its resistance near zero as well, and the fall of the drop from one
  # step to the next is that step's part.
  if {![info exists ::env(ZERO_LAYERS)] || $::env(ZERO_LAYERS) eq ""} continue
  set worst {-1}
  foreach row [read_voltages $stem.voltage.csv $volts] {
    lassign $row inst x y drop
    if {[string match ir_tap_* $inst] && $drop > [lindex $worst 0]} { set worst [list $drop $inst $x $y] }
  }
  lassign $worst drop tap x y
  puts [format "ir_sum_top: %s worst tap %s (%s, %s) full grid %.3f mV" $net_name $tap $x $y [expr {$drop * 1e3}]]
  foreach step $::env(ZERO_LAYERS) {
    foreach layer [split $step ,] { [[ord::get_db_tech] findLayer $layer] setResistance 1e-6 }
    set step_file $stem.[string map {, _} $step].voltage.csv
    analyze_power_grid -net $net_name -vsrc $stem.vsrc -voltage_file $step_file
    set drop ""
    foreach row [read_voltages $step_file $volts] {
      if {[lindex $row 0] eq $tap} { set drop [lindex $row 3] }
    }
    if {$drop eq ""} { error "ir_sum_top: $tap is missing from $step_file" }
    puts [format "ir_sum_top: %s worst tap %s with %s near zero %.3f mV" $net_name $tap $step [expr {$drop * 1e3}]]
    file delete $step_file
  }
  set_grid_resistance
}
close $summary
close $point_table
puts "ir_sum_top: done"
