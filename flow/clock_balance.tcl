# Gated branches of core_clk brought level with the ungated registers.
#
# The tree builder takes the clock gates as sinks of a tree of their own and balances it against
# the register tree with an estimate of the gated subtrees' delay. On run 3's tree (estimated wires,
# slow corner) the registers behind the 155 gates were clocked 31.5 ps ahead of the ungated
# core_clk registers' median on average, and up to 88.4 ps; on its extracted wires the worst setup
# path (read_select_bank0 to a solver's theta_hold) lost 106 ps between an ungated launch and a
# gated capture. Here each gate gets a chain of buffers at its clock input that brings the mean
# arrival of its registers to the median arrival of the ungated registers. Two rounds are made, the
# second with the buffer delay measured in the first, and only early branches get buffers. On run
# 3's placement and tree, 273 buffers left the branches late by 6.9 ps on average (-30.2 to 9.9 ps
# over the gates; a negative figure is a branch that was already late and gets none).
#
# Sourced from the tree stage's hook before the constraints are read again, so that the port
# budgets count from the balanced tree.

namespace eval clock_balance {
  variable buffer_cell BUFx2_ASAP7_75t_L
  variable register_masters {^(SDF|DFF|DHL|DLL)}
}

# load pins of a clock net, through the tree's buffers, up to registers and clock gates
proc clock_balance::sinks {net} {
  variable register_masters
  set registers {}
  set gates {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[regexp $register_masters $master]} {
        lappend registers $iterm
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $registers $gates]
}

# latest arrival at a pin, in ps, over the loaded corners
proc clock_balance::sta_pin {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# rising-edge arrival, since every register and gate of core_clk takes the rising edge; the worst
# arrival at a clock pin is the falling edge's (run 4 balanced that one, up to run 4's tree)
proc clock_balance::arrival {iterm} {
  set arrival [get_property [sta_pin $iterm] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return $arrival
}

proc clock_balance::mean {values} {
  set sum 0.0
  foreach v $values {
    set sum [expr {$sum + $v}]
  }
  return [expr {$sum / [llength $values]}]
}

proc clock_balance::median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# mean arrival of the registers behind each gate, and the median of the ungated ones
proc clock_balance::measure {root} {
  # arrivals are read from the last full timing update
  report_worst_slack -max
  lassign [sinks $root] free gates
  set free_arrivals {}
  foreach iterm $free {
    set a [arrival $iterm]
    if {$a ne ""} {
      lappend free_arrivals $a
    }
  }
  set gated {}
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    lassign [sinks [$output getNet]] registers nested
    if {[llength $nested] > 0} {
      error "clock gate [$gate getName] drives another clock gate"
    }
    set arrivals {}
    foreach iterm $registers {
      set a [arrival $iterm]
      if {$a ne ""} {
        lappend arrivals $a
      }
    }
    if {[llength $arrivals] > 0} {
      lappend gated [list $gate [mean $arrivals] [llength $arrivals]]
    }
  }
  return [list [median $free_arrivals] [llength $free_arrivals] $gated]
}

proc clock_balance::report {label target count gated} {
  set early {}
  foreach entry $gated {
    lappend early [expr {$target - [lindex $entry 1]}]
  }
  set sorted [lsort -real $early]
  puts [format "clock balance %s: ungated median %.1f ps over %d registers; gated branches early by %.1f ps on average (%.1f to %.1f) over %d gates" \
    $label $target $count [mean $early] [lindex $sorted 0] [lindex $sorted end] [llength $early]]
}

proc clock_balance::run {root_name} {
  variable buffer_cell
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "clock net $root_name not found"
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [measure $root] target count gated
  report before $target $count $gated

  # the first round assumes 21 ps a buffer (21.8 ps measured on run 3's tree); the second uses
  # what the first gave, and adds buffers only where a branch is still early
  set step 21.0
  set inserted 0
  for {set round 1} {$round <= 2} {incr round} {
    set moved {}
    foreach entry $gated {
      lassign $entry gate arrival
      set n [expr {int(round(($target - $arrival) / $step))}]
      if {$n <= 0} {
        continue
      }
      set pin [sta_pin [$gate findITerm CLK]]
      for {set i 0} {$i < $n} {incr i} {
        insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
          -buffer_name clock_balance_buf -net_name clock_balance_net
      }
      incr inserted $n
      lappend moved [list $gate $arrival $n]
    }
    detailed_placement
    estimate_parasitics -placement
    lassign [measure $root] target count gated
    report "after round $round ($inserted buffers)" $target $count $gated

    # delay a buffer added in this round, measured over the gates it moved
    set gained {}
    set by_gate [dict create]
    foreach entry $gated {
      dict set by_gate [[lindex $entry 0] getName] [lindex $entry 1]
    }
    foreach entry $moved {
      lassign $entry gate before n
      if {[dict exists $by_gate [$gate getName]]} {
        lappend gained [expr {([dict get $by_gate [$gate getName]] - $before) / $n}]
      }
    }
    if {[llength $gained] > 0} {
      set step [mean $gained]
      puts [format "clock balance: %.1f ps a buffer in round %d" $step $round]
    }
  }
}

clock_balance::run core_clk
