# SLVT share over every logic cell of the design: the top's own cells and
# each partition copy's
#
# Fill, tap and other physical-only cells are left out of both counts.

proc count_cells { block } {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

read_db $::env(SLVT_TOP_DB)
set top [ord::get_db_block]
set copies 0
foreach inst [$top getInsts] {
  if { [[$inst getMaster] getName] eq "xpmc_subcarrier" } {
    incr copies
  }
}
lassign [count_cells $top] top_cells top_slvt

set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $::env(SLVT_PARTITION_DB)
lassign [count_cells [[$partition_db getChip] getBlock]] partition_cells partition_slvt

if { $copies != 8 || $top_cells == 0 || $partition_cells == 0 } {
  puts "SLVT FAIL: $copies partition copies, $top_cells top cells, $partition_cells partition cells"
  exit 1
}
set cells [expr { $top_cells + $copies * $partition_cells }]
set slvt [expr { $top_slvt + $copies * $partition_slvt }]
set share [expr { 100.0 * $slvt / $cells }]
puts [format "SLVT partition %d of %d, top %d of %d" $partition_slvt $partition_cells $top_slvt $top_cells]
puts [format "SLVT share %.1f%% of %d cells, at most %s%%" $share $cells $::env(SLVT_MAX_PCT)]
if { $share > $::env(SLVT_MAX_PCT) } {
  puts "SLVT FAIL"
  exit 1
}
puts "SLVT PASS"
