# Scan clock ahead of the tree (PRE_CTS_TCL)

source [file join [file dirname [info script]] .. scripts pre_cts.tcl]

set block [ord::get_db_block]

# Scan clock
# The flow times shift paths at clk, so scan_clk is otherwise a plain input.
# buffer_ports gives it a port buffer, repair_design strings data buffers
# behind that, and the tree builder never sees the net. With the port buffer
# gone and scan_clk a clock, the tree builder buffers its net to the clock mux
# and to the mux's clone as it does clk's. scan_mode is lifted for the tree
# only, so that the mux passes both clocks. post_cts.tcl reads the flow SDC
# again, which holds scan_mode at 0.
set scan_clk_loads [[[$block findBTerm scan_clk] getNet] getITerms]
if {[llength $scan_clk_loads] != 1} {
  utl::error FLW 990 "scan_clk has [llength $scan_clk_loads] loads, expected its port buffer alone"
}
set port_buffer [[lindex $scan_clk_loads 0] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} {
  utl::error FLW 991 "scan_clk drives [$port_buffer getName], which is no buffer"
}
remove_buffers [$port_buffer getName]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
unset_case_analysis [get_ports scan_mode]
# The mux passes exactly one of the two, selected by the static scan_mode.
set_clock_groups -logically_exclusive -group clk -group scan_clk


# Clock mux
# The tree builder clones a clock gater whose sinks lie far apart, unless the
# gater is fixed. Its clone of the clock mux (clone_1_u_clock_mux.u_mux) went to
# the far end of the spine, and scan_clk then ran from its port past the mux
# to a root buffer between the two and back, about 230 ps ahead of the mux
# where clk took a direct path. Sign-off gives an input port no clock
# reconvergence credit, so in shift mode that detour's OCV came off the hold
# of every err_in path (-7.4 ps at 17 endpoints on the second pass). Fixed in
# place, the mux stays one cell and both clocks reach it the same way.
set clock_mux [$block findInst u_clock_mux.u_mux]
if {$clock_mux eq "NULL"} {
  utl::error FLW 992 "no clock mux u_clock_mux.u_mux"
}
$clock_mux setPlacementStatus FIRM
