# ECO on the routed block, second session: the block is routed again.
#
# Reads 5_4_eco_placed.odb, the repaired placement, and routes every signal net again: globally for
# guides with the global-route stage's layer adjustments, then in detail from no wires, and fills and
# writes 5_4_eco.odb, which the stage copies over 5_route.odb. Every net that the repair session left
# routed (all but the new nets and those on a new, resized or moved cell) gets back the guides that
# it was routed in, so that the router lays its wires again where they were extracted for the
# repairs; only the other nets take the new global routes. The detailed router cannot keep the
# wires of the routed block and route only the changed nets on this machine: with the block's wires
# loaded it held 46.1 GB at 13 threads at a fifth of its first pass (stopped by hand before the
# kernel would), and 34.7 GB at 6 threads at a tenth (stopped by the kernel), in run 7. From no wires
# it peaks at 44.2 GB at 13 threads, as the route stage does.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_4_eco_placed.sdc

# guides of the nets left routed, in their order, before their wires are removed
set kept [dict create]
set stripped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides] > 0} {
      dict set kept [$net getName] [list $net $guides]
    }
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "eco route: wires of $stripped nets removed"

# guides for every net, with the global-route stage's layer adjustments
source flow/global_route.tcl
set grt_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : {}}]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$grt_args

# the kept nets' own guides back in place of the new ones (created in reverse, since each new
# guide goes to the head of the net's list)
set restored 0
set same 0
dict for {name entry} $kept {
  lassign $entry net guides
  set new {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend new [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  if {[lsort $new] eq [lsort $guides]} {
    incr same
  }
  foreach saved [lreverse $guides] {
    lassign $saved layer via_layer x0 y0 x1 y1 congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
  incr restored
}
puts "eco route: guides of $restored routed nets restored ($same of them equal to the new global routes);\
  the other [expr {$stripped - $restored}] routed nets had no guides and take the new ones"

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

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
