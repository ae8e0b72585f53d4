# After pdngen (POST_PDN_TCL): M4 pads of the supply vias to a width that
# rule M4.W.3 allows (flow/scripts/m4_via_pads.tcl)
source [file join [file dirname [info script]] m4_via_pads.tcl]
xpmc_m4_via_pads fix
if { [xpmc_m4_via_pads count] } {
  utl::error FLW 963 "supply vias with an M4 pad of an even multiple of 24 nm remain"
}
