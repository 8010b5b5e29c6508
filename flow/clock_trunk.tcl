# The tree builder puts the clock gates on a tree of their own, which leaves the register tree at
# the port, and evens the two out with delay buffers at the register root (117 ps at the slow
# corner on run 4's placement). A path between an ungated and a gated register then shares no
# clock buffer, and the 5% derates act on its whole insertion delay. Here the two trees share their
# upper levels and lose the delay buffers, and every branch is then delayed from the top down to
# one common arrival.

namespace eval clock_trunk {
  variable root_cell BUFx12_ASAP7_75t_L
  variable gate_cell ICGx4_ASAP7_75t_L
  variable delay_cell BUFx2_ASAP7_75t_L
  variable merge_reach 20.0
  variable merge_loads 8
  variable branch_span 30.0
  variable target_percentile 90
  variable tolerance 15.0
  variable register_masters {^(SDF|DFF|DHL|DLL)}
}

proc clock_trunk::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_trunk::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_trunk::buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc clock_trunk::output {inst} {
  return [[$inst findITerm Y] getNet]
}

proc clock_trunk::span {net} {
  set box [$net getTermBBox]
  return [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
}

proc clock_trunk::distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc clock_trunk::rise {inst pin} {
  return [get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise]
}

# a buffer taken out of the tree, its loads moved to the net given (by default its own input)
proc clock_trunk::remove {inst {net ""}} {
  if {$net eq ""} {
    set net [[$inst findITerm A] getNet]
  }
  set output [output $inst]
  foreach iterm [loads $output] {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbNet_destroy $output
  odb::dbInst_destroy $inst
}

# what a buffer's subtree reaches first, registers or clock gates
proc clock_trunk::side {inst} {
  variable register_masters
  set gates 0
  set nets [list [output $inst]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [loads $net] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp $register_masters $master]} {
        return registers
      }
      if {[string match ICG* $master]} {
        set gates 1
      } elseif {[buffer $load] && [output $load] ne "NULL"} {
        lappend nets [output $load]
      }
    }
  }
  return [expr {$gates ? "gates" : "none"}]
}

# arrival of every register below the port, and for each tree cell the registers under it, by level
proc clock_trunk::sinks {root} {
  variable register_masters
  set arrivals {}
  set gated {}
  set under [dict create]
  set level [dict create]
  set nets [list [list $root {} 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net path behind_gate
    set nets [lrange $nets 1 end]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[buffer $inst]} {
        if {[output $inst] ne "NULL"} {
          lappend nets [list [output $inst] [concat $path [list $inst]] $behind_gate]
        }
      } elseif {[string match ICG* $master]} {
        lappend nets [list [[$inst findITerm GCLK] getNet] [concat $path [list $inst]] 1]
      } elseif {[regexp $register_masters $master]} {
        set arrival [rise $inst CLK]
        if {$arrival eq "" || $arrival eq "INF"} {
          error "no rising arrival at [$inst getName]/CLK"
        }
        set index [llength $arrivals]
        lappend arrivals $arrival
        lappend gated $behind_gate
        set depth 0
        foreach cell $path {
          dict lappend under $cell $index
          dict set level $cell $depth
          incr depth
        }
      }
    }
  }
  return [list $arrivals $gated $under $level]
}

proc clock_trunk::summary {label root} {
  lassign [sinks $root] arrivals gated
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  puts [format "clock trunk %s: %d registers, %.1f to %.1f ps, median %.1f (5%% and 95%% %.1f and %.1f)" \
    $label $count [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {$count / 2}]] \
    [lindex $sorted [expr {$count / 20}]] [lindex $sorted [expr {$count * 19 / 20}]]]
}

proc clock_trunk::run {clock} {
  variable root_cell
  variable gate_cell
  variable delay_cell
  variable merge_reach
  variable merge_loads
  variable branch_span
  variable target_percentile
  variable tolerance
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set root [$port getNet]
  set_propagated_clock [all_clocks]

  # delay buffers of the tree builder
  set delays {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[buffer $inst] && [output $inst] ne "NULL"} {
        lappend nets [output $inst]
        if {[string match delaybuf_* [$inst getName]]} {
          lappend delays $inst
        }
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  foreach inst $delays {
    remove $inst
  }
  set removed [llength $delays]
  puts "clock trunk: $removed delay buffers removed"
  estimate_parasitics -placement

  # root buffer at the port
  # The constraints drive every input with a BUFx2, which took 65 ps over the 80 um from the
  # port to the tree's first buffers on run 4. A BUFx12 at the pin saved 32 ps at every register.
  set pin_box [$port getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]
  insert_buffer -buffer_cell $root_cell -net [sta::find_net [$root getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_root_buf -net_name clock_root_net
  set root [$port getNet]
  $root setSigType CLOCK
  set trunk [output [[lindex [loads $root] 0] getInst]]

  # buffers that drive a single buffer at the heads of the trees
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach iterm [loads $trunk] {
      set inst [$iterm getInst]
      if {![buffer $inst]} {
        continue
      }
      set below [loads [output $inst]]
      if {[llength $below] == 1 && [buffer [[lindex $below 0] getInst]]} {
        remove $inst
        incr removed
        set changed 1
        break
      }
    }
  }
  puts "clock trunk: $removed single-load buffers removed at the heads of the trees"

  # shared upper levels
  # Level by level from the port, a buffer of the gates' tree hands its loads to the nearest
  # register-tree buffer on the same net. Merging stops where those two lie far apart or the
  # merged net would carry many loads, since the register tree then slows down.
  set merged 0
  set nets [list $trunk]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set gate_side {}
      set register_side {}
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {![buffer $inst] || [output $inst] eq "NULL"} {
          continue
        }
        switch [side $inst] {
          registers {
            lappend register_side $inst
          }
          gates {
            lappend gate_side $inst
          }
        }
      }
      foreach inst $gate_side {
        set nearest NULL
        set best 1e9
        foreach other $register_side {
          set d [distance $inst $other]
          if {$d < $best} {
            set best $d
            set nearest $other
          }
        }
        if {$nearest eq "NULL" || $best > $merge_reach} {
          continue
        }
        if {[llength [loads [output $inst]]] + [llength [loads [output $nearest]]] > $merge_loads} {
          continue
        }
        remove $inst [output $nearest]
        incr merged
        lappend next [output $nearest]
      }
    }
    set nets [lsort -unique $next]
  }
  puts "clock trunk: $merged buffers of the gates' tree merged into the register tree"

  # clock gates
  # The RTL instantiates the RVT x1 gate. The LVT x4 has the same clock pin load and is 6 ps faster
  # through the gate, and its stronger output speeds the branch below.
  set master [[ord::get_db] findMaster $gate_cell]
  set resized 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr resized
    }
  }
  puts "clock trunk: $resized clock gates now $gate_cell"
  detailed_placement
  estimate_parasitics -placement
  summary "before delays" $root

  # target arrival, and gated branches late against it
  # A branch cannot be made faster by delays, so where the mean arrival behind a gate lies beyond
  # the target, the short branching buffers of its subtree are taken out.
  report_worst_slack -max
  lassign [sinks $root] arrivals gated under level
  set gated_arrivals {}
  foreach arrival $arrivals behind_gate $gated {
    if {$behind_gate} {
      lappend gated_arrivals $arrival
    }
  }
  set sorted [lsort -real $gated_arrivals]
  set target [lindex $sorted [expr {[llength $sorted] * $target_percentile / 100}]]
  set removed 0
  set late 0
  dict for {cell indices} $under {
    if {![string match ICG* [[$cell getMaster] getName]]} {
      continue
    }
    set sum 0.0
    foreach index $indices {
      set sum [expr {$sum + [lindex $arrivals $index]}]
    }
    if {$sum / [llength $indices] <= $target + $tolerance} {
      continue
    }
    incr late
    set nets [list [[$cell findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      set changed 1
      while {$changed} {
        set changed 0
        foreach iterm [loads $net] {
          set inst [$iterm getInst]
          if {![buffer $inst] || [output $inst] eq "NULL"} {
            continue
          }
          set below [loads [output $inst]]
          set branching [expr {[llength $below] <= 2 && [span [output $inst]] <= $branch_span}]
          foreach load $below {
            if {![buffer [$load getInst]]} {
              set branching 0
            }
          }
          if {$branching && [llength [loads $net]] + [llength $below] - 1 <= $merge_loads} {
            remove $inst
            incr removed
            set changed 1
            break
          }
        }
      }
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[buffer $inst] && [output $inst] ne "NULL"} {
          lappend nets [output $inst]
        }
      }
    }
  }
  puts [format "clock trunk: target %.1f ps; %d branching buffers removed below %d late gates" $target $removed $late]

  # delays from the top down
  # Each tree cell, from the port down, gets a chain of delay buffers at its input when the
  # registers under it are early on average and none of them would pass the target by more than
  # the tolerance. The second round corrects with the buffer delay measured in the first.
  set step 24.0
  set chains {}
  for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    report_worst_slack -max
    lassign [sinks $root] arrivals gated under level
    if {[llength $chains] > 0} {
      set delays {}
      foreach chain $chains {
        lassign $chain cell pin count
        set first [$cell findITerm $pin]
        for {set i 0} {$i < $count} {incr i} {
          set first [[[driver [$first getNet]] getInst] findITerm A]
        }
        lappend delays [expr {([rise $cell $pin] - [rise [$first getInst] A]) / $count}]
      }
      set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
    set shift [lrepeat [llength $arrivals] 0.0]
    set chains {}
    set inserted 0
    foreach {cell depth} [lsort -integer -stride 2 -index 1 $level] {
      set indices [dict get $under $cell]
      set sum 0.0
      set latest -1e9
      foreach index $indices {
        set arrival [expr {[lindex $arrivals $index] + [lindex $shift $index]}]
        set sum [expr {$sum + $arrival}]
        set latest [expr {max($latest, $arrival)}]
      }
      set mean [expr {$sum / [llength $indices]}]
      set count [expr {min(int(round(($target - $mean) / $step)), int(floor(($target + $tolerance - $latest) / $step)))}]
      if {$count < 1} {
        continue
      }
      set pin [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $delay_cell -load_pins [list [sta::find_pin [$cell getName]/$pin]] \
          -buffer_name clock_delay_buf -net_name clock_delay_net
      }
      incr inserted $count
      lappend chains [list $cell $pin $count]
      foreach index $indices {
        lset shift $index [expr {[lindex $shift $index] + $count * $step}]
      }
    }
    detailed_placement
    puts [format "clock trunk: round %d, %d delay buffers at %d places (%.1f ps a buffer)" $round $inserted [llength $chains] $step]
  }
  estimate_parasitics -placement
  summary "after delays" $root
}

clock_trunk::run core_clk
