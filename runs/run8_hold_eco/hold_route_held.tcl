# Trial script of runs/run8_hold_eco.rst (not a stage of the flow): the buffers of hold_plan.tcl's
# plan and their routing, with the block's other wires held.
#
# Reads 5_route.odb as written (no extraction in this session, so the wires stay as the router
# encoded them) and 5_7_eco_hold_plan.txt. It takes out the filler cells, inserts each planned chain
# at its pin, legalises the new buffers with every other cell locked, and removes the wires of each
# net on a new buffer (the driver's net has lost the endpoint pin). Each other routed net is then
# held: its wire is detached from it (kept whole, to be attached again), every shape of it (segments,
# and each via's metal and cut boxes) is laid as an obstruction on its layer, its guides are taken
# off, and the net is marked special, which the routers leave alone. The global router then routes
# only the changed nets, around the obstructions, and the detailed router lays them. The obstructions
# are then removed, each held net gets its own wire and guides back and its special mark cleared, and
# the block is filled and written as 5_7_eco_hold.odb. On run 8's fifth try the detailed router went
# over 43 GB in its second pass and was stopped (runs/run8_hold_eco.rst).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source flow/eco_local.tcl

set plans {}
set stream [open $::env(RESULTS_DIR)/5_7_eco_hold_plan.txt]
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 2 || ![string is integer -strict [lindex $fields 1]]} {
    error "eco hold route: line [expr {[llength $plans] + 1}] of 5_7_eco_hold_plan.txt is not 'pin<tab>count': $line"
  }
  lappend plans $fields
}
close $stream

# every shape of WIRE as an obstruction on its layer; returns the obstructions
proc eco_hold_obstruct {block wire} {
  set made {}
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set pshape [odb::new_dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        # (the shape's box is the via's own box moved to its place)
        set own [$via getBBox]
        set x [expr {[$shape xMin] - [$own xMin]}]
        set y [expr {[$shape yMin] - [$own yMin]}]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          lappend made [odb::dbObstruction_create $block $layer \
            [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      } else {
        lappend made [odb::dbObstruction_create $block [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathShape $pshape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $itr
  return $made
}

if {[llength $plans] > 0} {
  set block [ord::get_db_block]
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set inserted [eco_local::hold_insert $plans]
  puts "eco hold route: $inserted buffers inserted at [llength $plans] endpoints"

  # only the new buffers move in legalisation
  set locked {}
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of every net on a new buffer are routed again
  set touched [dict create]
  foreach inst $new {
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

  # the other routed nets held: wire detached, shapes as obstructions, net special
  set held {}
  set obstructions {}
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      # (a net with no wire: a single-pin net, or one that the router would route)
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
      }
      continue
    }
    lappend obstructions {*}[eco_hold_obstruct $block $wire]
    $wire detach
    $net setSpecial
    # (the router reads guides of special nets too, and stops on those that reach no pin of a
    # routed net: they are taken off and given back with the wire)
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    lappend held [list $net $wire $guides]
  }
  # the nets to route take new guides
  dict for {name net} $touched {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  puts "eco hold route: [llength $new] new cells, [dict size $touched] nets to route, [llength $held] routed nets held\
    as [llength $obstructions] obstructions, [llength $unrouted] other nets with pins and no wire"
  foreach name $unrouted {
    puts "eco hold route: net with pins and no wire before the ECO's routing: $name"
  }

  source flow/global_route.tcl
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt
  set drt_args [list -output_drc $::env(REPORTS_DIR)/5_7_eco_hold_drc.rpt -verbose 1 -droute_end_iter 64]
  if {[info exists ::env(dbProcessNode)]} {
    lappend drt_args -db_process_node $::env(dbProcessNode)
  }
  detailed_route {*}$drt_args

  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach entry $held {
    lassign $entry net wire guides
    $net clearSpecial
    $wire attach $net
    # (created in reverse, since each new guide goes to the head of the net's list)
    foreach saved [lreverse $guides] {
      lassign $saved layer via_layer x0 y0 x1 y1 congested jumper to_term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
  }
  puts "eco hold route: [llength $held] held nets given their wires back, [llength $obstructions] obstructions removed"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
} else {
  puts "eco hold route: no endpoint planned; the block is written unchanged"
}

orfs_write_db $::env(RESULTS_DIR)/5_7_eco_hold.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_7_eco_hold.sdc
