# Global placement spilled syndrome and front end logic into the channels east of the row buffers,
# and global routing then overflowed over the first macro, where only M6 runs east and west. Each
# channel keeps a strip at the macro's pins for the read capture registers and is blocked beyond it.
# A fence for the capture registers alone made global placement diverge (GPL-0307).
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(FLOORPLAN_MACRO_HALO)]
set pitch [ord::microns_to_dbu $::env(FLOORPLAN_MACRO_PITCH)]
set strip [ord::microns_to_dbu 5.4]
set lane_west [ord::microns_to_dbu [lindex $::env(FLOORPLAN_LANE_X) 0]]

# the row ends in a channel hold fixed tap cells, which a blockage must not cover
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend taps [$inst getBBox]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  regexp {g_buffer\\?\[(\d+)\\?\]} [$inst getName] -> index
  set box [$inst getBBox]
  set north [expr {[$box yMax] + $halo}]

  # row segment of the channel between its end caps
  set west [expr {[$box xMax] + $halo}]
  set east [expr {min([$box xMin] + $pitch - $halo, $lane_west)}]
  foreach tap $taps {
    if {[$tap yMin] >= $north || [$tap xMax] <= $west || [$tap xMin] >= $east} {
      continue
    }
    if {[$tap xMin] < [$box xMax] + $halo + $strip / 2} {
      set west [expr {max($west, [$tap xMax])}]
    } else {
      set east [expr {min($east, [$tap xMin])}]
    }
  }

  # the rest of the channel
  odb::dbBlockage_create $block [expr {$west + $strip}] [$box yMin] $east $north
  puts "channel blockage $index: [ord::dbu_to_microns [expr {$west + $strip}]] to [ord::dbu_to_microns $east] um"
}
