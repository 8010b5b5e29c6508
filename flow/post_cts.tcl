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
  # a buffer of its own, a few microns out from the pin, keeps the macro's pin capacitance and its
  # wire off the register leaf (from run 4 on; its effect on that leaf's slew was not measured apart)
  set macro_box [$macro getBBox]
  set outward [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 3.0 : -3.0}]
  set pin [sta::find_pin [$macro getName]/clk]
  # the estimate must see the connection made through odb, or insert_buffer stops with EST-0104
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $pin] \
    -location [list [expr {[ord::dbu_to_microns $pin_x] + $outward}] [ord::dbu_to_microns $pin_y]] \
    -buffer_name row_buffer_clock_buf -net_name row_buffer_clock_net
  puts "[$macro getName] clock on [$leaf getName] through a buffer"
}
detailed_placement

# both trees joined at the top and brought to one arrival
source flow/clock_trunk.tcl

# gated branches level with the ungated registers, before the budgets are taken from the tree
source flow/clock_balance.tcl

# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(PORPOISE_SDC)

source flow/test_inputs.tcl

estimate_parasitics -placement
source flow/scan/reorder.tcl

# Port registers' clocks at the mean arrival (flow/port_clock.tcl), on placement estimates, before
# any timing repair. Until release 1.0 this step ran in the ECO on the routed block, where its new
# clock nets meant routing the block again. In the global-route stage, after global routing, the
# resizer's next repair stopped with EST-0104 ("inconsistent parasitics state") on the nets that the
# step had made through the database (run 8's first tries); here the placement estimate is made again
# after the step, as for the row buffers' clock buffers above.
source flow/port_clock.tcl
estimate_parasitics -placement
port_clock::report "after the tree"
set port_clock_nets [port_clock::balance]
detailed_placement
estimate_parasitics -placement
port_clock::report "balanced"
puts "post cts: port registers' clocks changed on [llength $port_clock_nets] nets"

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
