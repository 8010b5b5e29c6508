# ECO on the routed block: port register clocks, slew, hold and setup repaired on extracted
# parasitics.
#
# Reads 5_route_drt.odb (the detailed router's database, fill included, kept by the route stage)
# and writes 5_4_eco.odb, which the stage copies over 5_route.odb for the finishing stages. Global routing is not resumed incrementally here: on a database read from
# disk, repair_timing under `global_route -start_incremental` stopped with GRT-0703 at the first
# move (run 3). The cells are repaired on the extracted parasitics instead, the wires of every net
# on a new, resized or moved cell are removed, the block is routed globally again for guides, and
# the detailed router keeps the wires that are left and routes the rest.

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

# cells as routed
set block [ord::get_db_block]
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers

# port registers to the mean clock arrival (flow/port_clock.tcl), before the repairs time them
set clock_nets [port_clock::balance]

set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
set cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 3 -allow_setup_violations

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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed new, resized or moved cells; [dict size $touched] nets to route again"

# guides for every net, with the global-route stage's layer adjustments
source flow/global_route.tcl
set grt_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : {}}]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$grt_args

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -drc_report_iter_step 5]
if {[info exists ::env(dbProcessNode)]} {
  lappend drt_args -db_process_node $::env(dbProcessNode)
}
# On a routed block the router can stop with DRT-1231 (a pin with no access point) on a net that
# was not touched, beside a cell that legalisation put next to it. The wires of every net on the
# instances that the message names are removed and the router is run again, at most three times.
proc eco_route {drt_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$drt_args} message]} {
      return
    }
    if {$attempt > 3 || ![string match *DRT-1231* $message]} {
      error "eco: detailed_route failed (attempt $attempt): $message"
    }
    set nets [dict create]
    foreach word [regexp -all -inline {[^\s:,'"()]+} $message] {
      foreach name [list $word [join [lrange [split $word /] 0 end-1] /]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
    if {[dict size $nets] == 0} {
      error "eco: DRT-1231 names no instance of the block: $message"
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: attempt $attempt stopped with DRT-1231; [dict size $nets] more nets to route again"
  }
}
eco_route $drt_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract 5_4_eco_after
eco_report after
port_clock::report after

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
