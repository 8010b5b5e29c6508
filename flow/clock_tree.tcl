namespace eval clock_tree {
  variable register_masters {^(SDF|DFF|DHL|DLL)}
  variable gate_cell ICGx5_ASAP7_75t_L
  variable leaf_cell BUFx12_ASAP7_75t_L
  variable macro_cell BUFx12_ASAP7_75t_L
  variable tap_cell BUFx12_ASAP7_75t_L
  variable trunk_cell BUFx16f_ASAP7_75t_L
  variable delay_cell BUFx2_ASAP7_75t_L
  variable leaf_load 19.0
  variable leaf_span 30.0
  variable register_pin 0.46
  variable tap_load 32.0
  variable gate_pin 2.13
  variable wire_cap 0.17
  variable count 0
}

proc clock_tree::dbu {microns} {
  return [expr {int(round($microns * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc clock_tree::microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc clock_tree::center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_tree::pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_tree::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_tree::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# items are {x y payload}
proc clock_tree::centroid {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 0]}]
    set sy [expr {$sy + [lindex $item 1]}]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

proc clock_tree::span {items} {
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# cut along the wider side, in proportion to the groups that each side gets
proc clock_tree::split {items groups} {
  if {$groups <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  lassign [span $items] dx dy
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set left [expr {$groups / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $left / $groups))}]
  set cut [expr {max(1, min([llength $sorted] - 1, $cut))}]
  return [concat \
    [split [lrange $sorted 0 [expr {$cut - 1}]] $left] \
    [split [lrange $sorted $cut end] [expr {$groups - $left}]]]
}

# load of a group of clock pins: the pins and an estimate of the Steiner wire over them
proc clock_tree::load {items pin_cap} {
  variable wire_cap
  lassign [span $items] dx dy
  set n [llength $items]
  set wire [expr {0.7 * sqrt($n * $dx * $dy) + ($dx + $dy) / 2}]
  return [expr {$n * $pin_cap + $wire * $wire_cap}]
}

# groups whose load stays under LIMIT fF and whose sides stay under SPAN um
proc clock_tree::cluster {items pin_cap limit span} {
  set groups [list $items]
  set result {}
  while {[llength $groups] > 0} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    lassign [span $group] dx dy
    set pieces [expr {max(int(ceil([load $group $pin_cap] / $limit)), max($dx, $dy) > $span ? 2 : 1)}]
    if {[llength $group] > 1 && $pieces > 1} {
      set groups [concat [split $group $pieces] $groups]
    } else {
      lappend result $group
    }
  }
  return $result
}

proc clock_tree::new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# a cell centred on x y (um); the legaliser moves it to a free site afterwards
proc clock_tree::new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set left [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [dbu $x] - [$master getWidth] / 2))}]
  set bottom [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [dbu $y] - [$master getHeight] / 2))}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_tree::move {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
}

proc clock_tree::buffer {master_name prefix x y input_net} {
  variable count
  incr count
  set inst [new_cell $master_name ${prefix}_$count $x $y]
  set net [new_net ${prefix}_net_$count]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

# sinks of a clock port: {x y iterm} of ungated registers and macros, and for each clock gate
# the {x y iterm} of its registers
proc clock_tree::sinks {root} {
  variable register_masters
  set free {}
  set macros {}
  set gates [dict create]
  foreach iterm [loads $root] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      set registers {}
      foreach load [loads [[$inst findITerm GCLK] getNet]] {
        set register [$load getInst]
        if {![regexp $register_masters [[$register getMaster] getName]]} {
          error "clock gate [$inst getName] drives [$register getName], not a register"
        }
        lappend registers [concat [center $register] [list $load]]
      }
      dict set gates $inst $registers
    } elseif {[regexp $register_masters $name]} {
      lappend free [concat [center $inst] [list $iterm]]
    } elseif {[$master isBlock]} {
      lappend macros [concat [pin_center $iterm] [list $iterm]]
    } else {
      error "$name [$inst getName] on the $root clock net is neither a register, a clock gate nor a macro"
    }
  }
  return [list $free $macros $gates]
}

# leaf level: every group of registers gets its own driver, a clock gate for gated registers
# (the gate itself for its first group and a clone for each further one) and a buffer for the rest
proc clock_tree::leaves {root prefix} {
  variable gate_cell
  variable leaf_cell
  variable macro_cell
  variable leaf_load
  variable leaf_span
  variable register_pin
  lassign [sinks $root] free macros gates
  set drivers {}

  set clones 0
  dict for {gate registers} $gates {
    $gate swapMaster [[ord::get_db] findMaster $gate_cell]
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    set groups [cluster $registers $register_pin $leaf_load $leaf_span]
    set index 0
    foreach group $groups {
      lassign [centroid $group] x y
      if {$index == 0} {
        move $gate $x $y
        set inst $gate
        set net [[$gate findITerm GCLK] getNet]
      } else {
        set inst [new_cell $gate_cell [$gate getName]_clone$index $x $y]
        foreach pin {ENA SE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [new_net [$gate getName]_clone${index}_clock]
        [$inst findITerm GCLK] connect $net
        foreach item $group {
          set iterm [lindex $item 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      [$inst findITerm CLK] disconnect
      lappend drivers [list $x $y [$inst findITerm CLK]]
      incr index
    }
  }

  foreach group [cluster $free $register_pin $leaf_load $leaf_span] {
    lassign [centroid $group] x y
    foreach item $group {
      [lindex $item 2] disconnect
    }
    lassign [buffer $leaf_cell ${prefix}_leaf $x $y $root] inst net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    [$inst findITerm A] disconnect
    lappend drivers [list $x $y [$inst findITerm A]]
  }

  # a macro's clock pin gets a buffer of its own a few microns out from the pin
  foreach item $macros {
    lassign $item x y iterm
    set box [[$iterm getInst] getBBox]
    set outward [expr {[dbu $x] > ([$box xMin] + [$box xMax]) / 2 ? 3.0 : -3.0}]
    $iterm disconnect
    lassign [buffer $macro_cell ${prefix}_macro [expr {$x + $outward}] $y $root] inst net
    $iterm connect $net
    [$inst findITerm A] disconnect
    lappend drivers [list [expr {$x + $outward}] $y [$inst findITerm A]]
  }
  puts [format "clock tree %s: %d leaf drivers (%d gates, %d gate clones, %d macros) over %d registers" \
    $prefix [llength $drivers] [dict size $gates] $clones [llength $macros] \
    [expr {[llength $free] + [tcl::mathop::+ 0 {*}[lmap r [dict values $gates] {llength $r}]]}]]
  return $drivers
}

# taps over leaf drivers, then a symmetric tree of trunk buffers from the region's centre down to
# the taps, one level for each halving of the region (along the longer side)
proc clock_tree::trunk {drivers box splits prefix level} {
  variable trunk_cell
  variable tap_cell
  variable tap_load
  variable gate_pin
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {[llength $drivers] == 0} {
    return {}
  }
  set net [new_net ${prefix}_h${level}_[incr ::clock_tree::count]_in]
  lassign [buffer $trunk_cell ${prefix}_h$level $x $y $net] inst output
  if {$splits == 0} {
    foreach group [cluster $drivers $gate_pin $tap_load 1e9] {
      lassign [centroid $group] tx ty
      lassign [buffer $tap_cell ${prefix}_tap $tx $ty $output] tap tap_net
      foreach item $group {
        [lindex $item 2] connect $tap_net
      }
    }
    return [list $net [$inst findITerm A]]
  }
  if {$x1 - $x0 >= $y1 - $y0} {
    set halves [list [list $x0 $y0 $x $y1] [list $x $y0 $x1 $y1]]
    set axis 0
    set middle $x
  } else {
    set halves [list [list $x0 $y0 $x1 $y] [list $x0 $y $x1 $y1]]
    set axis 1
    set middle $y
  }
  set low {}
  set high {}
  foreach item $drivers {
    if {[lindex $item $axis] < $middle} {
      lappend low $item
    } else {
      lappend high $item
    }
  }
  foreach half $halves part [list $low $high] {
    set child [trunk $part $half [expr {$splits - 1}] $prefix [expr {$level + 1}]]
    if {[llength $child] > 0} {
      lassign $child child_net child_pin
      $child_pin disconnect
      $child_pin connect $output
      odb::dbNet_destroy $child_net
    }
  }
  return [list $net [$inst findITerm A]]
}

proc clock_tree::build {clock splits area} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set root [$port getNet]
  $root setSigType CLOCK
  set drivers [leaves $root $clock]

  # root buffer at the pin, then the trunk from the core's centre
  set pin_box [$port getBBox]
  set core [$block getCoreArea]
  set px [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set py [microns [expr {max([$pin_box yMin], [$core yMin])}]]
  set py [microns [expr {min([dbu $py], [$core yMax])}]]
  lassign [buffer $::clock_tree::trunk_cell ${clock}_root $px $py $root] root_buffer trunk_net
  if {$area eq "core"} {
    set box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
  } else {
    set xs [lsort -real [lmap item $drivers {lindex $item 0}]]
    set ys [lsort -real [lmap item $drivers {lindex $item 1}]]
    set box [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
  }
  lassign [trunk $drivers $box $splits $clock 0] top_net top_pin
  $top_pin disconnect
  $top_pin connect $trunk_net
  odb::dbNet_destroy $top_net
}

proc clock_tree::arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# arrival at every register and macro clock pin below a net, by leaf driver
proc clock_tree::leaf_arrivals {net} {
  variable register_masters
  set result {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $name]} {
        set output [expr {[string match ICG* $name] ? "GCLK" : "Y"}]
        set below [[$inst findITerm $output] getNet]
        set times {}
        set leaf 1
        foreach load [loads $below] {
          set load_name [[[$load getInst] getMaster] getName]
          if {[regexp {^(BUF|ICG)} $load_name]} {
            set leaf 0
            break
          }
          lappend times [arrival $load]
        }
        if {$leaf} {
          lappend result [list $inst $times]
        } else {
          lappend nets $below
        }
      }
    }
  }
  return $result
}

proc clock_tree::summary {clock label} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set all {}
  set means {}
  foreach entry [leaf_arrivals $net] {
    lassign $entry inst times
    if {[llength $times] == 0} {
      continue
    }
    set all [concat $all $times]
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set all [lsort -real $all]
  set means [lsort -real $means]
  set n [llength $all]
  puts [format "clock tree %s %s: %d sinks %.1f to %.1f ps (1%% %.1f, median %.1f, 99%% %.1f); %d leaf means %.1f to %.1f ps" \
    $clock $label $n [lindex $all 0] [lindex $all end] [lindex $all [expr {$n / 100}]] [lindex $all [expr {$n / 2}]] \
    [lindex $all [expr {$n * 99 / 100}]] [llength $means] [lindex $means 0] [lindex $means end]]
}

# tree cells below each clock port, by kind
proc clock_tree::count_cells {} {
  set block [ord::get_db_block]
  foreach clock {core_clk fabric_clk} {
    set counts [dict create buffers 0 inverters 0 gates 0 delays 0]
    set nets [list [[$block findBTerm $clock] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          dict incr counts gates
          lappend nets [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          if {[string match *delay* [$inst getName]]} {
            dict incr counts delays
          } elseif {[string match INV* $master]} {
            dict incr counts inverters
          } else {
            dict incr counts buffers
          }
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    puts "clock tree $clock cells: [dict get $counts buffers] buffers, [dict get $counts inverters] inverters, [dict get $counts gates] clock gates, [dict get $counts delays] delay cells"
  }
}

# clock pin arrivals below a tree cell
proc clock_tree::below {inst} {
  set times {}
  set nets [list [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [loads $net] {
      set load [$iterm getInst]
      set name [[$load getMaster] getName]
      if {[string match ICG* $name]} {
        lappend nets [[$load findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $name]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        lappend times [arrival $iterm]
      }
    }
  }
  return $times
}

# Early branches get delay cells at their input, up to the given percentile of the branch means, on
# the given parasitics estimate. Taps are evened out first and leaf drivers after them, since a tap's
# delay moves all its leaves. insert_buffer keeps the estimate consistent, which cells made through the
# database do not once the wires come from global routing.
proc clock_tree::balance {clock nodes label percentile step estimate} {
  variable delay_cell
  estimate_parasitics $estimate
  report_worst_slack -max
  set means {}
  foreach inst $nodes {
    set times [below $inst]
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set sorted [lsort -real $means]
  set target [lindex $sorted [expr {min([llength $sorted] - 1, [llength $sorted] * $percentile / 100)}]]
  set inserted 0
  set places 0
  foreach inst $nodes mean $means {
    set count [expr {int(floor(($target - $mean) / $step))}]
    if {$count < 1} {
      continue
    }
    set pin_name [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    lassign [center $inst] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins [list [sta::find_pin [$inst getName]/$pin_name]] \
        -location [list $x $y] -buffer_name ${clock}_delay_ -net_name ${clock}_delay_net_
      [[$inst findITerm $pin_name] getNet] setSigType CLOCK
    }
    incr inserted $count
    incr places
  }
  puts [format "clock tree %s %s: target %.1f ps (%d%% of %d branch means %.1f to %.1f), %d delay cells at %d places" \
    $clock $label $target $percentile [llength $means] [lindex $sorted 0] [lindex $sorted end] $inserted $places]
}

proc clock_tree::nodes {clock pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${clock}_$pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc clock_tree::leaf_drivers {clock} {
  set found {}
  foreach entry [leaf_arrivals [[[ord::get_db_block] findBTerm $clock] getNet]] {
    if {[llength [lindex $entry 1]] > 0} {
      lappend found [lindex $entry 0]
    }
  }
  return $found
}
