source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc

set block [ord::get_db_block]
set core [$block getCoreArea]

# clock port of a register, traced back through clock gates and buffers
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "clock net [$net getName] starts at [$driver getName], which is no gate or buffer"
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# scan flops by clock domain
set domains [dict create core_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "[$inst getName] is a $master, which cannot join a chain"
    }
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from $port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}

# A chain runs north through the west half of its group and back south through the east half,
# in bands of eight rows swept alternately east and west, so that it starts and ends near the
# scan pins on the south edge.
set band_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine {flops band_height northward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    if {!$northward} {
      set band [expr {100000 - $band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}
proc chain_order {flops band_height} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat \
    [serpentine [lrange $flops 0 [expr {$half - 1}]] $band_height 1] \
    [serpentine [lrange $flops $half end] $band_height 0]]
}

# eight core chains of equal length over columns from west to east, one fabric chain
set chains {}
set core_flops [lsort -integer -index 1 [dict get $domains core_clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  lappend chains [list core_clk [chain_order [lrange $core_flops $first $last] $band_height]]
}
lappend chains [list fabric_clk [chain_order [dict get $domains fabric_clk] $band_height]]

# A synchronizer's first stage must not drive a scan output, so such a flop at the end of a
# chain changes places with the one before it.
set stitched {}
foreach entry $chains {
  lassign $entry clock order
  while {[regexp {_sync\.stage1} [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  lappend stitched [list $clock $order]
}
set chains $stitched

# buffer next to a scan pin, inside the core
lassign $::env(MIN_BUF_CELL_AND_PORTS) buffer_cell buffer_input buffer_output
set buffer_master [[ord::get_db] findMaster $buffer_cell]
proc pin_buffer {block name port_name master core} {
  set buffer [odb::dbInst_create $block $master $name]
  set pin [lindex [[$block findBTerm $port_name] getBPins] 0]
  set box [$pin getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# stitch: QN of each flop to SI of the next, scan_in and scan_out through buffers
set scan_tie [$block findNet scan_in_tie]
$scan_tie setDoNotTouch 0
set index 0
foreach entry $chains {
  lassign $entry clock order

  set input_buffer [pin_buffer $block scan_in_buffer$index "scan_in\[$index\]" $buffer_master $core]
  [$input_buffer findITerm $buffer_input] connect [$block findNet "scan_in\[$index\]"]
  set previous [odb::dbNet_create $block scan_in_buffered$index]
  [$input_buffer findITerm $buffer_output] connect $previous

  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }

  # the netlist ties scan_out low until here
  set output_net [$block findNet "scan_out\[$index\]"]
  foreach iterm [$output_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  set output_buffer [pin_buffer $block scan_out_buffer$index "scan_out\[$index\]" $buffer_master $core]
  [$output_buffer findITerm $buffer_input] connect $previous
  [$output_buffer findITerm $buffer_output] connect $output_net
  incr index
}

# the tie that held every scan input goes with its net
if {[llength [$scan_tie getITerms]] != 1} {
  error "scan_in_tie still has loads after stitching"
}
odb::dbInst_destroy [[lindex [$scan_tie getITerms] 0] getInst]
odb::dbNet_destroy $scan_tie

# chain list for the shift simulation; every SDFH inverts, so a chain inverts once per flop
set listing [open $::env(RESULTS_DIR)/scan_chains.csv w]
puts $listing "# generated by flow/scan/stitch.tcl from 3_5_place_dp.odb"
puts $listing "chain,clock,scan_in,scan_out,length,inversion,position,flop"
set index 0
foreach entry $chains {
  lassign $entry clock order
  set length [llength $order]
  set position 0
  foreach flop $order {
    puts $listing "$index,$clock,scan_in\[$index\],scan_out\[$index\],$length,[expr {$length % 2}],$position,[$flop getName]"
    incr position
  }
  puts "scan chain $index: $clock, $length flops, inversion [expr {$length % 2}], ends on [[lindex $order end] getName]"
  incr index
}
close $listing

detailed_placement
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/3_6_scan.odb
