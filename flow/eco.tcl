# ECO on the routed block: port register clocks, slew, hold and setup repaired on extracted
# parasitics.
#
# Reads 5_route_drt.odb (the detailed router's database, fill included, kept by the route stage)
# and writes 5_4_eco_placed.odb, which flow/eco_route.tcl routes again in a session of its own: the
# router alone peaks near 44 GB, and with this session's design, extraction and timing loaded as
# well the first ECO of run 7 was stopped by the kernel at 49 GB. Global routing is not resumed
# incrementally: on a database read from disk, repair_timing under `global_route
# -start_incremental` stopped with GRT-0703 at the first move (run 3). The cells are repaired on the
# extracted parasitics instead, and the wires of every net on a new, resized or moved cell, or whose
# pins changed, are removed here, so that the database written is consistent as it stands.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_drt.odb 5_route_drt.sdc

set ::clock_tree_built 1
read_sdc $::env(PORPOISE_SDC)
source flow/test_inputs.tcl
set_dont_use $::env(DONT_USE_CELLS)
# slice registers are FIRM and keep their size (as in the global-route stage)
set_dont_use {SDFHx2_* SDFHx3_* SDFHx4_* SDFLx2_* SDFLx3_* SDFLx4_*}

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc eco_report {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "eco %s: %s setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  report_tns
}

eco_extract 5_4_eco_before
eco_report before
source flow/port_clock.tcl
port_clock::report before

# cells as routed, and each net's pins
set block [ord::get_db_block]
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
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

remove_fillers

# port registers to the mean clock arrival (flow/port_clock.tcl), before the repairs time them
set clock_nets [port_clock::balance]

set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
set cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# The routing session keeps the guides of every net that this session leaves routed, so the
# routed wires come back close to those extracted here; the margins cover the difference that is
# left (within 7 ps of slack on an ECO of that kind, as the sign-off tool's notes on closing give).
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 8 -allow_setup_violations

# only new and resized cells move in legalisation
proc eco_unchanged {routed inst} {
  set name [$inst getName]
  return [expr {[dict exists $routed $name] &&
    [dict get $routed $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]}]
}
# (a slice register placed FIRM that was resized may move along its row, and is FIRM again after)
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

# wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
foreach net $clock_nets {
  dict set touched [$net getName] $net
}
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
