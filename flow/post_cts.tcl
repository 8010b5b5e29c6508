global row_buffer_clocks

# each row buffer's clock pin joins the leaf net of the nearest register on the ungated tree
set block [ord::get_db_block]
proc ungated {net root} {
  while {[$net getName] ne $root} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
foreach entry $row_buffer_clocks {
  lassign $entry macro root
  set clock_pin [$macro findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
  }
  set leaf NULL
  foreach candidate [lsort -integer -index 0 $nearest] {
    set net [[[lindex $candidate 1] findITerm CLK] getNet]
    if {[ungated $net $root]} {
      set leaf $net
      break
    }
  }
  if {$leaf eq "NULL"} {
    error "no register on the ungated $root tree for [$macro getName]"
  }
  $clock_pin connect $leaf
  puts "[$macro getName] clock on [$leaf getName]"
}

# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(PORPOISE_SDC)

source flow/test_inputs.tcl

estimate_parasitics -placement
source flow/scan/reorder.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
