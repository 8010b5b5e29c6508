# ECO on the routed block, second session: slew, hold and setup repaired on extracted parasitics.
#
# Reads 5_3_eco_ported.odb (the router's database with the port register clocks of
# flow/eco_ports.tcl) and writes 5_4_eco_placed.odb, which flow/eco_route.tcl routes again in a
# session of its own: the router alone peaks near 44 GB, and with this session's design, extraction
# and timing loaded as well the first ECO of run 7 was stopped by the kernel at 49 GB. Global routing
# is not resumed incrementally: on a database read from disk, repair_timing under `global_route
# -start_incremental` stopped with GRT-0703 at the first move (run 3). The cells are repaired on the
# extracted parasitics instead, and the wires of every net on a new, resized or moved cell, or whose
# pins changed, are removed here, so that the database written is consistent as it stands.
#
# Every net is first estimated from placement and the extraction is read over that, so that the
# routed nets are timed on their extracted wires and every net without wires (the port-register
# step's clock nets, and each net that the repairs create) on a placement estimate. Read from the
# extraction alone, run 7's first ECO timed its new nets with no wire at all (EST-0027): the session
# saw +10.1 ps of setup where sign-off found -87.1 ps through three of its new buffers.
#
# A net on a cell that a repair resizes or buffers is estimated from placement again, even where its
# pins and wire stay as routed. The key solver's fan-out nets route at up to 2.3 times their estimate,
# and run 7's second ECO saw +10.1 ps on a path that signed off at -119.1 ps. So after each repair the
# session reads the extraction back for every net that still has its routed pins and wire
# (flow/spef_subset.py writes that part of the SPEF), and repairs again on that view, for a fixed
# number of rounds; on run 7 six rounds of setup repair read -55.1, -29.3, -24.1, -17.2, -19.9 and
# +10.0 ps after the extraction was read back. The resizer's hold repair cannot be used that way
# (it re-estimates while it works and stopped at -44.3 ps read back with nothing inserted), so the
# hold misses left after its first round are buffered at their endpoints, and the slew and
# capacitance misses left after its repair_design at their drivers (flow/eco_local.tcl).
#
# A SPEF read replaces the parasitics of every net, not only of those in the file. Run 7's third
# ECO (e24c6a2) read the routed nets' part alone, so after each read-back the 3,174 other nets (new
# nets and nets whose pins changed) were timed with no wire: the session saw +10.0 ps of setup and
# +8.0 ps of hold at FF, and sign-off found -85.8 and -3.4 ps. Each read-back now merges the
# placement estimate of those nets into the part that it reads (flow/spef_subset.py).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_ported.odb 5_3_eco_ported.sdc
source flow/eco_common.tcl
eco_constraints
source flow/eco_local.tcl
eco_estimate_scale 1.3

estimate_parasitics -placement
eco_extract 5_4_eco_ported
eco_report ported
source flow/port_clock.tcl
port_clock::report ported

# cells as routed (the port-register step's new cells are not), and each net's pins
set block [ord::get_db_block]
set routed [dict create]
foreach inst [$block getInsts] {
  if {![string match port_clock_* [$inst getName]]} {
    dict set routed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
}
proc eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_pins [$net getName] [eco_pins $net]
  }
}

# extracted parasitics back on every net that keeps its routed pins and wire
proc eco_restore {label} {
  global routed_pins
  set names $::env(RESULTS_DIR)/5_4_eco_routed_nets.txt
  set subset $::env(RESULTS_DIR)/5_4_eco_routed_nets.spef
  set file [open $names w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getWire] ne "NULL" && [dict exists $routed_pins $name] &&
        [dict get $routed_pins $name] eq [eco_pins $net]} {
      puts $file $name
      incr count
    }
  }
  close $file
  puts "eco $label: extraction read back on $count nets"
  # a SPEF read replaces the parasitics of every net: the other nets come from a placement estimate
  # written for each corner (as ESTIMATE_CORNER.spef) and merged into the part that is read
  set estimate $::env(RESULTS_DIR)/5_4_eco_estimate.spef
  estimate_parasitics -placement -spef_file $estimate
  foreach corner $::env(CORNERS) {
    set part [file rootname $subset]_$corner.spef
    exec python3 flow/spef_subset.py $::env(RESULTS_DIR)/5_4_eco_ported.spef $names $part \
      [file rootname $estimate]_$corner.spef >@ stdout
    read_spef -corner $corner $part
  }
  eco_report "$label, extraction read back"
}

remove_fillers

set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
set cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]
# slew and capacitance: the resizer's repair once, then the misses that the read-back view still
# shows are buffered at their drivers (flow/eco_local.tcl), for at most three rounds
proc eco_slew {label} {
  for {set round 1} {$round <= 3} {incr round} {
    if {[eco_local::slew "$label round $round" $::env(RESULTS_DIR)/5_4_eco_slew.rpt] == 0} {
      break
    }
    eco_restore "slew $label round $round"
  }
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
eco_restore design
eco_slew design
# The routing session keeps the guides of every net that this session leaves routed, so the
# routed wires come back close to those extracted here; the margins cover the difference that is
# left (within 7 ps of slack on an ECO of that kind, as the sign-off tool's notes on closing give).
for {set round 1} {$round <= 6} {incr round} {
  repair_timing -setup -setup_margin 10 -repair_tns 100
  eco_report "setup round $round"
  eco_restore "setup round $round"
}
eco_slew setup
# hold: one round of the resizer's repair within the setup margin, which buffers shared drivers
# where many endpoints miss (run 7: 509 endpoints, -125.5 ps at FF, 61 buffers); then the misses
# that the read-back view still shows get chains of hold buffers at their endpoints
# (flow/eco_local.tcl), within each endpoint's setup slack, until none is left or four rounds
repair_timing -hold -hold_margin 8
eco_report "hold, resizer"
eco_restore "hold, resizer"
for {set round 1} {$round <= 4} {incr round} {
  if {[eco_local::hold "round $round" 8 10] == 0} {
    break
  }
  eco_restore "hold round $round"
}

# only new and resized cells move in legalisation
proc eco_unchanged {routed inst} {
  set name [$inst getName]
  return [expr {[dict exists $routed $name] &&
    [dict get $routed $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]}]
}
# (a slice register placed FIRM that was resized may move along its row, and is FIRM again after)
proc eco_legalise {label} {
  global block routed
  set locked {}
  set released {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[eco_unchanged $routed $inst]} {
      if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {$status eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend released $inst
    }
  }
  puts "eco: [llength $released] resized slice registers may move"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $released {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose
  eco_report $label
  eco_restore $label
}
eco_legalise after
# legalisation moves the new cells off the pins that they were placed at; hold is read again, and
# the endpoints under the margin get their buffers and a second legalisation (on run 7's trial of
# this session: +8.0 ps at FF before legalisation, +4.2 ps after)
if {[eco_local::hold "after legalisation" 8 10] > 0} {
  eco_legalise "after, second legalisation"
}

# wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  if {[eco_unchanged $routed $inst]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# and of every net whose pins changed otherwise (a buffer removed by the repairs joins two nets)
set repinned 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [eco_pins $net]} {
    dict set touched $name $net
    incr repinned
  }
}
puts "eco: $repinned more nets whose pins changed"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed new, resized or moved cells; [dict size $touched] nets to route again"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_placed.sdc
