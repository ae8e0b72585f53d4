# Per-instance power at default activity, the stand-in until sign-off's workload power exists

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)

# OpenSTA's default activity on the inputs, propagated through the logic, and every
# clock at its SDC period. Same columns as sign-off's instance table.
set table [open $::env(POWER_TSV) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set values [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] \t]
  set total [expr {$total + [lindex $values 3]}]
}
close $table
puts [format "ir_sum_power: %s %.3f mW at default activity" [file tail $::env(POWER_ODB)] [expr {$total * 1e3}]]
puts "ir_sum_power: done"
