# Clock wire estimate and SRAM clock pins (PRE_CTS_TCL)

# The platform estimates clock wires at M2 to M3 resistance. The tree's long
# wires run on M5, which has well under half of it.
set_wire_rc -clock -layer M5

# The tree builder puts macro clock pins on a tree of their own, balanced
# apart from the registers that they talk to. The SRAM clock pins leave their
# nets here and join the register tree's nearest leaf after it is built
# (post_cts.tcl).
set ::xpmc_detached_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [lsearch -exact $::env(XPMC_CTS_DETACH_MASTERS) [$master getName]] < 0 } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [lsearch -exact $::env(XPMC_CTS_DETACH_PINS) [[$iterm getMTerm] getName]] < 0 } {
      continue
    }
    lappend ::xpmc_detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "[llength $::xpmc_detached_clock_pins] macro clock pins held out of the tree"
