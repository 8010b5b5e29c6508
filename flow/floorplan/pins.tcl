set block [ord::get_db_block]
set core [$block getCoreArea]

# pins are spread evenly from one point to another, each on its nearest free track, on M4 on the
# west and east edges and on M5 on the north and south edges
proc place_edge {side names from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {$side eq "west" || $side eq "east"} {
    set layer M4
    set size {0.084 0.024}
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
  } else {
    set layer M5
    set size {0.024 0.084}
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  }
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set used {}
  for {set index 0} {$index < $count} {incr index} {
    set target [ord::microns_to_dbu [expr {$from + ($index + 0.5) * $step}]]
    set best ""
    foreach track $tracks {
      if {[lsearch -exact -integer $used $track] >= 0} {
        continue
      }
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    lappend used $best
    set position [ord::dbu_to_microns $best]
    switch $side {
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $position] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
      south { set location [list $position [ord::dbu_to_microns [$die yMin]]] }
      north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

proc byte_bits {bus byte} {
  set bits {}
  for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend bits "${bus}\[[expr {127 - 8 * $byte - (7 - $bit)}]\]"
  }
  return $bits
}

set north [ord::dbu_to_microns [$core yMax]]
set south [ord::dbu_to_microns [$core yMin]]

# line input, byte 0 north, bit 7 first
set names {}
for {set byte 0} {$byte < 16} {incr byte} {
  if {$byte == 8} {
    lappend names rx_valid
  }
  lappend names {*}[byte_bits rx_data $byte]
}
place_edge west $names $north $south

# decoded output in the same order, the word tags and the trigger at the middle
set names {}
for {set byte 0} {$byte < 16} {incr byte} {
  if {$byte == 8} {
    lappend names dec_valid dec_locked dec_row\[1\] dec_row\[0\]
    for {set bit 7} {$bit >= 0} {incr bit -1} {
      lappend names dec_word\[$bit\]
    }
    for {set bit 7} {$bit >= 0} {incr bit -1} {
      lappend names dec_mfas\[$bit\]
    }
    lappend names trig_fire
  }
  lappend names {*}[byte_bits dec_data $byte] dec_corrected\[$byte\] dec_uncorrectable\[$byte\]
}
place_edge east $names $north $south

# macro row extent
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set macro_spans [lsort -real -index 0 $macro_spans]
set row_west [lindex $macro_spans 0 0]
set row_east [lindex $macro_spans end 1]

# control packets over the middle of the macro row, where the register file sits
set names {}
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend names ctl_in_data\[$bit\]
}
lappend names ctl_in_valid ctl_in_last ctl_in_ready fabric_clk fabric_rst_n \
  ctl_out_ready ctl_out_valid ctl_out_last
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend names ctl_out_data\[$bit\]
}
set middle [expr {($row_west + $row_east) / 2}]
set span [expr {0.96 * [llength $names]}]
place_edge north $names [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]

# south edge outside the macros: the gaps west, between and east of them
set gaps {}
set west [ord::dbu_to_microns [$core xMin]]
foreach macro $macro_spans {
  lappend gaps [list $west [lindex $macro 0]]
  set west [lindex $macro 1]
}
lappend gaps [list $west [ord::dbu_to_microns [$core xMax]]]

# core clock as near the middle of the edge as the macros allow, with the core reset and test
# controls beside it
set center [expr {([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core xMax]]) / 2}]
set reach [expr {1.92 + $::env(FLOORPLAN_MACRO_HALO)}]
set clock_x ""
foreach gap $gaps {
  set low [expr {[lindex $gap 0] + $reach}]
  set high [expr {[lindex $gap 1] - $reach}]
  if {$low > $high} {
    continue
  }
  set candidate [expr {min(max($center, $low), $high)}]
  if {$clock_x eq "" || abs($candidate - $center) < abs($clock_x - $center)} {
    set clock_x $candidate
  }
}
place_edge south {scan_en core_rst_n core_clk test_mode} [expr {$clock_x - 1.92}] [expr {$clock_x + 1.92}]

# scan chain ends spread over the west and east gaps, one pair per chain
set names {}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend names scan_in\[$chain\] scan_out\[$chain\]
}
set west_gap [lindex $gaps 0]
set east_gap [lindex $gaps end]
set west_length [expr {[lindex $west_gap 1] - [lindex $west_gap 0]}]
set east_length [expr {[lindex $east_gap 1] - [lindex $east_gap 0]}]
set west_count [expr {2 * round(9.0 * $west_length / ($west_length + $east_length))}]
place_edge south [lrange $names 0 [expr {$west_count - 1}]] {*}$west_gap
place_edge south [lrange $names $west_count end] {*}$east_gap
