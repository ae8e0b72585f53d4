# xpmc_top, POST_PDN_TCL: the shared supply-via fix (flow/scripts/post_pdn.tcl),
# then M7 routing obstructions in a band just inside each partition's edges.
#
# A partition's abstract blocks M1 to M6 over its whole outline and leaves
# M7 free, and its pins sit on M4 at its edges. Twice the top's detailed
# route left one short where a net reached such a pin by an M7 wire that
# ran just inside the partition's edge and dropped to M6 there, into the
# partition's M6 blockage: net935 on the fourth pass and net7585 in the
# clean checkout of 6129564, both at the west edge of u_subcarrier5
# (runs/top_eco.rst, runs/clean_checkout_6129564.rst). With M7 blocked
# within XPMC_PARTITION_M7_BAND_UM of every edge, an M7 wire that has to
# drop to a pin runs outside the outline.
source [file join [file dirname [file dirname [info script]]] scripts post_pdn.tcl]

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
if { $m7 eq "NULL" } {
  utl::error FLW 971 "no layer M7 for the partition edge bands"
}
set band [expr { round($::env(XPMC_PARTITION_M7_BAND_UM) * [$block getDbUnitsPerMicron]) }]
set partitions 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "xpmc_subcarrier" } {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  odb::dbObstruction_create $block $m7 $x0 $y0 [expr { $x0 + $band }] $y1
  odb::dbObstruction_create $block $m7 [expr { $x1 - $band }] $y0 $x1 $y1
  odb::dbObstruction_create $block $m7 $x0 $y0 $x1 [expr { $y0 + $band }]
  odb::dbObstruction_create $block $m7 $x0 [expr { $y1 - $band }] $x1 $y1
  incr partitions
}
if { $partitions != 8 } {
  utl::error FLW 972 "M7 edge bands: $partitions partitions placed, 8 expected"
}
utl::info FLW 973 "M7 blocked within $::env(XPMC_PARTITION_M7_BAND_UM) um of the edges of $partitions partitions"
