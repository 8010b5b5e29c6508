# Port registers of core_clk at the mean clock arrival, on extracted parasitics.
#
# The specification's timing limits hold every register on a port path within 5% of the period
# (50 ps) of its clock's mean register arrival, at every corner, since the port budgets count from
# that mean. The tree is balanced on estimated wires, and the extracted arrivals part from those by
# up to 50 ps (runs 3 and 4), so the port registers are set again here, in the ECO on the routed
# block: an early register gets delay buffers in front of its clock pin; a late one is moved up the
# tree, above its leaf buffers but never above a clock gate, and delayed from there to the mean.
# A late register below a clock gate gets a copy of that gate of its own, placed beside it, with the
# gate's enable and test-enable nets and its clock from a nearby ungated net of the tree that reaches
# the register at the mean (clocks attempt 3; run 7's ECO had moved such registers onto the gate's
# output net, whose wire then ran 100 um to them and broke the clock-pin slew limit).
#
# Arrivals and the mean are those of the port budgets (::clock_arrival in the constraints): the
# midpoint of early and late latency of each register's active edge, at each corner.

namespace eval port_clock {
  variable clock core_clk
  # aim within this of the mean at the slow corner (seconds); the bound is 50 ps
  variable target 20e-12
  variable delay_cell BUFx2_ASAP7_75t_L
  # the delay cell's delay into one register clock pin at the slow corner (seconds)
  variable step 18e-12
  variable most_buffers 6
  # the copied gate's delay from its clock pin to one register clock pin at the slow corner (seconds),
  # and the furthest that its clock source may be from the register (um)
  variable gate_step 40e-12
  variable gate_reach 20.0
  # ports that carry no data in the functional mode
  variable quiet_ports {scan_en test_mode}
}

# register instances on paths from the data inputs or to the outputs: {name database instance}
proc port_clock::registers {} {
  variable quiet_ports
  set registers [dict create]
  foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $quiet_ports} {
      lappend inputs $port
    }
  }
  set found [dict create]
  foreach pin [concat \
      [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] \
      [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $name]} {
      dict set found $name [sta::sta_to_db_inst [$pin instance]]
    }
  }
  return $found
}

# {register {corner seconds}} for the registers given, and {corner mean} of every register
proc port_clock::arrivals {names} {
  variable clock
  lassign [::clock_arrival::measure $clock] name pins means
  set by_name [dict create]
  dict for {pin corners} $pins {
    dict set by_name [get_full_name [$pin instance]] $corners
  }
  set found [dict create]
  foreach register [dict keys $names] {
    if {[dict exists $by_name $register]} {
      dict set found $register [dict get $by_name $register]
    }
  }
  return [list $found $means]
}

# one register's arrival at each corner, from its own clock pin
proc port_clock::arrival {register} {
  variable clock
  set pin [get_pins $register/CLK]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $times $clock]
}

# the largest distance from the mean over the corners, in seconds, and the slow corner's signed one
proc port_clock::offset {corners means} {
  set worst 0
  dict for {corner time} $corners {
    set worst [expr {max($worst, abs($time - [dict get $means $corner]))}]
  }
  set corner [lindex [dict keys $means] 0]
  return [list $worst [expr {[dict get $corners $corner] - [dict get $means $corner]}]]
}

proc port_clock::report {label} {
  set names [registers]
  lassign [arrivals $names] found means
  set over 0
  set worst 0
  set worst_name ""
  dict for {register corners} $found {
    lassign [offset $corners $means] distance signed
    if {$distance > 50e-12} {
      incr over
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_name $register
    }
  }
  set parts {}
  dict for {corner mean} $means {
    lappend parts [format "%s mean %.1f ps" $corner [expr {$mean * 1e12}]]
  }
  puts [format "port clock %s: %d port registers, %d over 50 ps, worst %.1f ps at %s (%s)" \
    $label [dict size $found] $over [expr {$worst * 1e12}] $worst_name [join $parts {, }]]
  return $over
}

proc port_clock::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the slow corner's arrival of the rising clock edge at a pin of the tree (seconds)
proc port_clock::rise_at {inst pin corner} {
  variable clock
  set sta_pin [sta::find_pin [$inst getName]/$pin]
  set times [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise 1]
  return [dict get $times $clock $corner]
}

proc port_clock::new_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_clock::new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# delay buffers in series in front of a register's clock pin, placed at the register
proc port_clock::delay {register count touched_var} {
  upvar 1 $touched_var touched
  variable delay_cell
  variable serial
  set master [[ord::get_db] findMaster $delay_cell]
  set clk [$register findITerm CLK]
  lassign [$register getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [$clk getNet]
    set name port_clock_delay_[incr serial]
    set buffer [new_buffer $master $name $x $y]
    set output [new_net ${name}_net]
    $clk disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $clk connect $output
    $output setSigType CLOCK
    dict set touched [$net getName] $net
  }
}

# the clock gate above a clock net, through buffers only; NULL for a net that buffers alone join to
# the clock port, and "other" for one behind any other cell or on another clock
proc port_clock::gate_above {net} {
  variable clock
  while {1} {
    set driver [driver $net]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[$port getName] eq $clock} {
          return NULL
        }
      }
      return other
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return other
    }
    set net [[$inst findITerm A] getNet]
  }
}

# the tree's ungated nets, each with the input pins that it drives: {net {iterm ...}}
proc port_clock::ungated_nets {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[gate_above $net] ne "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {![$iterm isOutputSignal]} {
          lappend sinks $iterm
        }
      }
    }
    if {[llength $sinks] > 0} {
      dict set found [$net getName] [list $net $sinks]
    }
  }
  return $found
}

# the ungated net whose sink nearest to a register, plus the copied gate, reaches it closest to the
# mean without being later than the target allows: {net arrival distance}, or {} if none is in reach
proc port_clock::gate_source {register ungated mean corner} {
  variable gate_step
  variable gate_reach
  variable target
  lassign [$register getLocation] rx ry
  set best {}
  set best_error 1.0
  dict for {name entry} $ungated {
    lassign $entry net sinks
    set nearest {}
    set nearest_distance 1e9
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {(abs($x - $rx) + abs($y - $ry)) / 1000.0}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $iterm
      }
    }
    if {$nearest_distance > $gate_reach} {
      continue
    }
    set inst [$nearest getInst]
    set arrival [expr {[rise_at $inst [[$nearest getMTerm] getName] $corner] + $gate_step}]
    if {$arrival - $mean > $target} {
      continue
    }
    set error [expr {abs($arrival - $mean)}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $net $arrival $nearest_distance]
    }
  }
  return $best
}

# a copy of a clock gate beside a register, clocked from the given net, driving the register alone
proc port_clock::copy_gate {gate register source touched_var} {
  upvar 1 $touched_var touched
  variable serial
  lassign [$register getLocation] x y
  set name port_clock_gate_[incr serial]
  set copy [new_buffer [$gate getMaster] $name $x $y]
  foreach iterm [$gate getITerms] {
    set mterm [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || $mterm eq "CLK"} {
      continue
    }
    [$copy findITerm $mterm] connect $net
    # the enable nets reach the copy too, and are routed and timed again
    dict set touched [$net getName] $net
  }
  [$copy findITerm CLK] connect $source
  set output [new_net ${name}_net]
  $output setSigType CLOCK
  set clk [$register findITerm CLK]
  set old [$clk getNet]
  $clk disconnect
  [$copy findITerm GCLK] connect $output
  $clk connect $output
  dict set touched [$old getName] $old
  dict set touched [$source getName] $source
  dict set touched [$output getName] $output
}

# Moves the late port registers up the tree and delays the early ones. Returns the nets whose
# wires no longer match their pins, which the ECO routes again with those of its new cells.
proc port_clock::balance {} {
  variable target
  variable delay_cell
  variable step
  variable most_buffers
  variable serial
  if {![info exists serial]} {
    set serial 0
  }
  set names [registers]
  lassign [arrivals $names] found means
  set corner [lindex [dict keys $means] 0]
  set mean [dict get $means $corner]
  set touched [dict create]
  set late [dict create]
  set early {}
  dict for {name corners} $found {
    set register [dict get $names $name]
    set offset [expr {[dict get $corners $corner] - $mean}]
    if {$offset > $target} {
      set leaf [[$register findITerm CLK] getNet]
      dict lappend late [$leaf getName] $register
    } elseif {$offset < -$target} {
      lappend early [list $register [expr {-$offset}]]
    }
  }
  set moved 0
  set unmoved 0
  set copied 0
  # late registers below a clock gate: a copy of the gate of their own, clocked from a nearby
  # ungated net
  set ungated {}
  dict for {leaf_name group} $late {
    set gate [gate_above [[[lindex $group 0] findITerm CLK] getNet]]
    if {$gate in {NULL other}} {
      continue
    }
    if {$ungated eq {}} {
      set ungated [ungated_nets]
    }
    set left {}
    foreach register $group {
      set source [gate_source $register $ungated $mean $corner]
      if {$source eq {}} {
        lappend left $register
        continue
      }
      lassign $source net arrival distance
      puts [format "port clock: %s gets a copy of %s clocked from %s (%.1f um away), about %.1f ps" \
        [$register getName] [$gate getName] [$net getName] $distance [expr {$arrival * 1e12}]]
      copy_gate $gate $register $net touched
      incr copied
      set short [expr {$mean - $arrival}]
      if {$short > $target} {
        lappend early [list $register $short]
      }
    }
    if {[llength $left] > 0} {
      dict set late $leaf_name $left
    } else {
      dict unset late $leaf_name
    }
  }
  dict for {leaf_name group} $late {
    # up through the leaf buffers, never above a clock gate, to the first net that reaches the
    # group's place no later than the mean and the target allow
    set net [[[lindex $group 0] findITerm CLK] getNet]
    set chosen NULL
    set arrival 0
    while {1} {
      set driver [driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set chosen [[$inst findITerm A] getNet]
      set arrival [rise_at $inst A $corner]
      if {$arrival - $mean <= $target} {
        break
      }
      set net $chosen
    }
    if {$chosen eq "NULL"} {
      incr unmoved [llength $group]
      continue
    }
    dict set touched $leaf_name [[[lindex $group 0] findITerm CLK] getNet]
    dict set touched [$chosen getName] $chosen
    foreach register $group {
      set clk [$register findITerm CLK]
      $clk disconnect
      $clk connect $chosen
      incr moved
      set short [expr {$mean - $arrival}]
      if {$short > $target} {
        lappend early [list $register $short]
      }
    }
  }
  set buffers 0
  foreach item $early {
    lassign $item register short
    set count [expr {min($most_buffers, int(round($short / $step)))}]
    if {$count > 0} {
      delay $register $count touched
      incr buffers $count
    }
  }
  puts [format "port clock: mean %.1f ps at %s; %d late registers with a gate of their own, %d moved up, %d left (no buffer above them), %d delay buffers" \
    [expr {$mean * 1e12}] $corner $copied $moved $unmoved $buffers]
  return [dict values $touched]
}
