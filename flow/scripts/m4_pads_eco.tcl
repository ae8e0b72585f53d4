# ECO for a database routed before POST_PDN_TCL fixed the supply vias' M4
# pads: rewrites them (flow/scripts/m4_via_pads.tcl) and writes the database
# again. Signal wires and cells are not touched.
read_db $::env(XPMC_ECO_INPUT)
source [file join [file dirname [info script]] m4_via_pads.tcl]
set changed [xpmc_m4_via_pads fix]
if { [xpmc_m4_via_pads count] } {
  utl::error FLW 964 "supply vias with an M4 pad of an even multiple of 24 nm remain"
}
write_db $::env(XPMC_ECO_OUTPUT)
puts "M4 PADS DONE $changed"
