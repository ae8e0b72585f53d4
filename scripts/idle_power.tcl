#!/usr/bin/env tclsh
# Idle standard-cell power against the workload's, from the level tables of scripts/power_level.tcl

proc fail { message } {
  puts "IDLE_POWER FAIL: $message"
  exit 1
}

set limit_pct ""
set tables [dict create]
set report ""
set data_lines {}
foreach {option value} $argv {
  switch -- $option {
    --limit { set limit_pct $value }
    --partition { dict set tables partition $value }
    --top { dict set tables top $value }
    --report { set report $value }
    --data { lappend data_lines $value }
    default { fail "unknown option $option" }
  }
}
if { $limit_pct == "" || $report == "" || [dict size $tables] != 2 } {
  fail "usage: idle_power.tcl --limit PCT --partition TSV --top TSV --report FILE \[--data TEXT\]..."
}

set instances {u_subcarrier0 u_subcarrier1 u_subcarrier2 u_subcarrier3 u_subcarrier4 u_subcarrier5 u_subcarrier6 u_subcarrier7}
set runs {idle workload}

# Rows: run, instance, then internal, switching and leakage of the sequential,
# combinational and clock groups, macro power and the pin counts
set rows [dict create]
dict for {level path} $tables {
  if { ![file readable $path] } {
    fail "missing level table $path"
  }
  set stream [open $path r]
  while { [gets $stream line] >= 0 } {
    if { [string index $line 0] == "#" } {
      continue
    }
    set fields [split $line "\t"]
    if { [llength $fields] != 16 } {
      fail "unparsed line in $path: $line"
    }
    foreach value [lrange $fields 2 end] {
      if { ![string is double -strict $value] } {
        fail "unparsed value in $path: $line"
      }
    }
    dict set rows [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]
  }
  close $stream
}

# Every instance of both runs must be there
foreach run $runs {
  foreach instance [concat top $instances] {
    if { ![dict exists $rows $run $instance] } {
      fail "no $run power for $instance"
    }
  }
}

# Figures in mW: dynamic power by group, leakage of all three groups
set figures [dict create]
foreach run $runs {
  foreach name {sequential combinational clock leakage total macro simulated_pins unannotated_pins pins} {
    dict set figures $run $name 0.0
  }
  foreach instance [concat top $instances] {
    lassign [dict get $rows $run $instance] seq_int seq_sw seq_leak comb_int comb_sw comb_leak \
      clk_int clk_sw clk_leak macro simulated unannotated pins missing
    set sequential [expr {($seq_int + $seq_sw) * 1e3}]
    set combinational [expr {($comb_int + $comb_sw) * 1e3}]
    set clock [expr {($clk_int + $clk_sw) * 1e3}]
    set leakage [expr {($seq_leak + $comb_leak + $clk_leak) * 1e3}]
    set instance_total [expr {$sequential + $combinational + $clock + $leakage}]
    dict set power $run $instance $instance_total
    foreach name {sequential combinational clock leakage} {
      dict set figures $run $name [expr {[dict get $figures $run $name] + [set $name]}]
    }
    dict set figures $run total [expr {[dict get $figures $run total] + $instance_total}]
    dict set figures $run macro [expr {[dict get $figures $run macro] + $macro * 1e3}]
    dict set figures $run simulated_pins [expr {[dict get $figures $run simulated_pins] + $simulated}]
    dict set figures $run unannotated_pins [expr {[dict get $figures $run unannotated_pins] + $unannotated}]
    dict set figures $run pins [expr {[dict get $figures $run pins] + $pins}]
  }
}

set idle [dict get $figures idle total]
set workload [dict get $figures workload total]
if { $workload <= 0.0 } {
  fail "workload power is $workload mW"
}
set ratio [expr {100.0 * $idle / $workload}]

# Printed figures
set lines {}
foreach run $runs {
  foreach name {total clock sequential combinational leakage} {
    set label [expr {$name == "total" ? "${run}_mw" : "${run}_${name}_mw"}]
    lappend lines [format "IDLE_POWER %-26s %9.3f" $label [dict get $figures $run $name]]
  }
}
foreach run $runs {
  set share [expr {100.0 * [dict get $figures $run simulated_pins] / [dict get $figures $run pins]}]
  dict set figures $run share $share
  lappend lines [format "IDLE_POWER %-26s %9.2f" ${run}_simulated_pins_pct $share]
}
lappend lines [format "IDLE_POWER %-26s %9.2f  limit %s" ratio_pct $ratio $limit_pct]

# Verdict. Pins that the simulation did not reach take the tool's defaults,
# so a run whose activity is not mostly simulated can't be judged.
set verdict PASS
set reasons {}
if { $ratio > $limit_pct } {
  set verdict FAIL
  lappend reasons [format "idle power is %.2f%% of the workload's, limit %s%%" $ratio $limit_pct]
}
foreach run $runs {
  if { [dict get $figures $run share] < 95.0 } {
    set verdict FAIL
    lappend reasons [format "only %.2f%% of the pins have simulated activity in the %s run" \
      [dict get $figures $run share] $run]
  }
}

# Report
set stream [open $report w]
puts $stream "Idle power check, standard cells at the typical corner (TT, 0.70 V)"
puts $stream ""
foreach line $data_lines {
  puts $stream "Data: $line"
}
puts $stream ""
puts $stream [format "%-15s %12s %12s %10s" Instance "Idle mW" "Workload mW" "Idle %"]
foreach instance [concat top $instances] {
  set idle_mw [dict get $power idle $instance]
  set workload_mw [dict get $power workload $instance]
  puts $stream [format "%-15s %12.3f %12.3f %10.2f" $instance $idle_mw $workload_mw [expr {100.0 * $idle_mw / $workload_mw}]]
}
puts $stream ""
puts $stream [format "%-15s %12s %12s" Group "Idle mW" "Workload mW"]
foreach name {clock sequential combinational leakage total} {
  puts $stream [format "%-15s %12.3f %12.3f" $name [dict get $figures idle $name] [dict get $figures workload $name]]
}
puts $stream [format "%-15s %12.3f %12.3f" "SRAM (left out)" [dict get $figures idle macro] [dict get $figures workload macro]]
puts $stream ""
foreach run $runs {
  puts $stream [format "%s: %d of %d pins annotated from simulation (%.2f%%), %d unannotated" $run \
    [expr {int([dict get $figures $run simulated_pins])}] [expr {int([dict get $figures $run pins])}] \
    [dict get $figures $run share] [expr {int([dict get $figures $run unannotated_pins])}]]
}
puts $stream ""
foreach line $lines {
  puts $stream $line
}
foreach reason $reasons {
  puts $stream "IDLE_POWER FAIL: $reason"
}
puts $stream "IDLE_POWER $verdict"
close $stream

foreach line $lines {
  puts $line
}
foreach reason $reasons {
  puts "IDLE_POWER FAIL: $reason"
}
puts "IDLE_POWER $verdict"
exit [expr {$verdict == "PASS" ? 0 : 1}]
