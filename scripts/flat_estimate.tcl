# Placed netlist and estimated SPEF of one level, for flat timing before routing

read_db $::env(FLAT_ODB)
foreach lib $::env(FLAT_LIBERTY) { read_liberty $lib }
source $::env(FLAT_PLATFORM_DIR)/setRC.tcl

# Taps and fill have no timing view and stay out of the netlist, as in the flow's final one
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
estimate_parasitics -$::env(FLAT_ESTIMATE) -spef_file $::env(FLAT_SPEF)

if {![file size $::env(FLAT_NETLIST)] || ![file size $::env(FLAT_SPEF)]} {
  error "flat_estimate: nothing written for $::env(FLAT_ODB)"
}
puts "flat_estimate: done"
