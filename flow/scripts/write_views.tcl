# Hand-off views of the routed partition, one corner a session
#
# Run with CORNERS set to the one corner of the view. With several corners
# loaded, the fast view got the slow corner's clock-to-output, which hides
# hold misses at the top.

source $::env(SCRIPTS_DIR)/load.tcl
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 950 "views are written one corner a session, CORNERS is '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# A view of an earlier stage lets the top start before the partition is
# routed. Its clock latency is the placement estimate's, so the top is built
# again on the final views.
set source [expr { [info exists ::env(XPMC_VIEW_SOURCE)] ? $::env(XPMC_VIEW_SOURCE) : "6_final" }]
read_db $::env(RESULTS_DIR)/$source.odb
if { $source eq "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Constraints without the driving cell and without derates, since the top
# applies its own to the view's arcs
set ::clock_tree_built 1
set ::xpmc_views 1
read_sdc $::env(XPMC_FLOW_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]

set view $::env(XPMC_VIEW)
file mkdir $::env(XPMC_VIEWS_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$view \
  $::env(XPMC_VIEWS_DIR)/$::env(DESIGN_NAME)_$view.lib
if { $view eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(XPMC_VIEWS_LEF)
}
utl::info FLW 951 "$view view written"
