# xpmc_top, POST_GLOBAL_ROUTE_TCL: the global route's parasitics as SPEF,
# one file a corner (5_1_grt_WC.spef, 5_1_grt_BC.spef), for the port
# registers' clock edits that make top-port-clocks makes before the
# detailed route (mk/eco.mk)
set stem $::env(RESULTS_DIR)/5_1_grt
foreach file [glob -nocomplain ${stem}_*.spef] {
  file delete $file
}
log_cmd estimate_parasitics -global_routing -spef_file $stem.spef
if { ![file exists ${stem}_WC.spef] } {
  error "estimate_parasitics wrote no ${stem}_WC.spef"
}
