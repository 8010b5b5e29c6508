source $::env(SCRIPTS_DIR)/load.tcl

foreach name {POWER_DATABASE POWER_ACTIVITY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power estimate: $name is not set"
  }
}
set database $::env(RESULTS_DIR)/$::env(POWER_DATABASE)
set activity_file $::env(POWER_ACTIVITY)
foreach file [list $database $activity_file] {
  if {![file readable $file]} {
    error "power estimate: cannot read $file"
  }
}

# design, slow corner only
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(LAYER_PARASITICS_FILE)

# functional constraints, as the repair sessions read them
set ::clock_tree_built 1
read_sdc $::env(PORPOISE_SDC)
source flow/test_inputs.tcl

# parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  set spef $::env(RESULTS_DIR)/$::env(POWER_SPEF)
  if {![file readable $spef]} {
    error "power estimate: cannot read $spef"
  }
  read_spef $spef
  set parasitics "extraction [file tail $spef]"
} else {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} {
      incr routed
    }
  }
  if {$routed == 0} {
    error "power estimate: $database holds no global route"
  }
  estimate_parasitics -global_routing
  set parasitics "global-route estimate ($routed nets with guides)"
}
report_parasitic_annotation

# workload activity
# The file sets ::so::activity(PIN) to {transitions_per_second duty} and then applies the table with
# get_pins and get_ports; it is read in an interpreter of its own, with those two stubbed out, so
# that only the table is taken and any other command in it stops the run.
set reader [interp create]
$reader eval {
  namespace eval ::so {}
  proc get_pins {args} {}
  proc get_ports {args} {}
}
$reader eval [list source $activity_file]
array set workload [$reader eval {array get ::so::activity}]
interp delete $reader
if {[array size workload] == 0} {
  error "power estimate: no activity in $activity_file"
}
puts "power estimate: [array size workload] pins and ports in $activity_file"

proc activity_key {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

proc annotate {pin activity rule} {
  sta::set_power_pin_activity $pin {*}$activity
  set ::known([get_full_name $pin]) $activity
  dict incr ::rules $rule
}

proc is_buffer {inst} {
  set cell [$inst liberty_cell]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc driver_activity {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction != input"] {
    if {[info exists ::known([get_full_name $pin])]} {
      return $::known([get_full_name $pin])
    }
  }
  foreach port [$net ports] {
    if {$port ne "NULL" && [info exists ::known([get_full_name $port])]} {
      return $::known([get_full_name $port])
    }
  }
  return {}
}

proc named_load_activity {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[info exists ::workload([activity_key $pin])]} {
      return $::workload([activity_key $pin])
    }
  }
  return {}
}

set drivers {}
set loads {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [[$pin instance] liberty_cell] eq "NULL" || [$pin net] eq "NULL"} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend loads $pin
  } else {
    lappend drivers $pin
  }
}
puts "power estimate: [llength $drivers] driver pins and [llength $loads] load pins"

# drivers and input ports by name
set rules [dict create]
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input" && [info exists workload([activity_key $port])]} {
    sta::set_power_input_port_activity $port {*}$workload([activity_key $port])
    set known([get_full_name $port]) $workload([activity_key $port])
  }
}
set missing {}
foreach pin $drivers {
  if {[info exists workload([activity_key $pin])]} {
    annotate $pin $workload([activity_key $pin]) "driver by name"
  } else {
    lappend missing $pin
  }
}

# A clone of a clock gate (ORIGINAL_cloneN) takes its original's gated clock. A copy under another
# name shares its original's enable net, so it takes the gated clock of the named gate on that net.
# The enable and test-enable pins of both follow their nets with the other loads.
set left {}
foreach pin $missing {
  set inst [$pin instance]
  if {[get_property $pin lib_pin_name] ne "GCLK" || [[$inst liberty_cell] find_liberty_port ENA] eq "NULL"} {
    lappend left $pin
    continue
  }
  if {[regexp {^(.+)_clone\d+$} [activity_key $inst] -> original] && [info exists workload($original.GCLK)]} {
    annotate $pin $workload($original.GCLK) "gate clone"
    continue
  }
  set activity {}
  set enable [get_pins -of_objects $inst -filter "lib_pin_name == ENA"]
  foreach other [get_pins -quiet -of_objects [$enable net] -filter "lib_pin_name == ENA"] {
    set key [activity_key [$other instance]].GCLK
    if {[info exists workload($key)]} {
      set activity $workload($key)
      break
    }
  }
  if {$activity ne {}} {
    annotate $pin $activity "gate copy"
  } else {
    lappend left $pin
  }
}
set missing $left

# other new drivers from the named loads of their net
set left {}
foreach pin $missing {
  set activity [named_load_activity [$pin net]]
  if {$activity ne {} && ![is_buffer [$pin instance]]} {
    annotate $pin $activity "driver from its net's loads"
  } else {
    lappend left $pin
  }
}
set missing $left

# Buffers and inverters take their input net's activity, each after the one that drives it. This
# also corrects a repair buffer whose name belongs to another net in the workload's netlist.
set queue {}
foreach inst [sta::network_leaf_instances] {
  if {![is_buffer $inst]} {
    continue
  }
  set input [get_pins -of_objects $inst -filter "direction == input"]
  if {[$input net] eq "NULL"} {
    continue
  }
  set source [get_pins -quiet -of_objects [$input net] -filter "direction != input"]
  if {[llength $source] == 0 || ![is_buffer [[lindex $source 0] instance]]} {
    lappend queue $inst
  }
}
set renamed [open $::env(REPORTS_DIR)/power_estimate_renamed.txt w]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set input [get_pins -of_objects $inst -filter "direction == input"]
  set output [get_pins -of_objects $inst -filter "direction != input"]
  set source [driver_activity [$input net]]
  if {$source ne {}} {
    lassign $source rate duty
    set activity [list $rate [expr {[[$inst liberty_cell] is_inverter] ? 1.0 - $duty : $duty}]]
    set name [get_full_name $output]
    if {![info exists known($name)]} {
      annotate $output $activity "buffer from its input"
    } elseif {abs($rate - [lindex $known($name) 0]) > 0.01 * $rate} {
      puts $renamed "$name [get_property $inst ref_name] $known($name) input $activity"
      dict incr rules "driver by name" -1
      annotate $output $activity "buffer from its input, not as named"
    }
  }
  foreach load [get_pins -quiet -of_objects [$output net] -filter "direction == input"] {
    if {[is_buffer [$load instance]]} {
      lappend queue [$load instance]
    }
  }
}
close $renamed
set left {}
foreach pin $missing {
  if {[info exists known([get_full_name $pin])]} {
    continue
  }
  set activity [named_load_activity [$pin net]]
  if {$activity ne {}} {
    annotate $pin $activity "driver from its net's loads"
  } else {
    lappend left $pin
  }
}
set missing $left

# An input follows its net's driver. Where that parts from the workload's value for the same pin
# name, the pin was connected elsewhere (scan order, swapped inputs), and the pin is listed.
set rewired [open $::env(REPORTS_DIR)/power_estimate_rewired.txt w]
foreach pin $loads {
  set key [activity_key $pin]
  set activity [driver_activity [$pin net]]
  if {$activity eq {}} {
    if {[info exists workload($key)]} {
      annotate $pin $workload($key) "load by name, driver not annotated"
    } elseif {[set activity [named_load_activity [$pin net]]] ne {}} {
      annotate $pin $activity "load from its net's loads"
    } else {
      lappend missing $pin
    }
  } elseif {![info exists workload($key)]} {
    annotate $pin $activity "load from its driver, new pin"
  } elseif {abs([lindex $activity 0] - [lindex $workload($key) 0]) > 0.01 * max([lindex $activity 0], [lindex $workload($key) 0])} {
    puts $rewired "[get_full_name $pin] [get_property [$pin instance] ref_name] $workload($key) driver $activity"
    annotate $pin $activity "load from its driver, rewired"
  } else {
    annotate $pin $activity "load from its driver, as named"
  }
}
close $rewired

dict for {rule count} $rules {
  puts [format "power estimate: %7d pins by %s" $count $rule]
}
set report [open $::env(REPORTS_DIR)/power_estimate_unannotated.txt w]
foreach pin $missing {
  puts $report "[get_full_name $pin] [get_property [$pin instance] ref_name]"
}
close $report
puts "power estimate: [expr {[llength $drivers] + [llength $loads]}] pins,\
  [llength $missing] left to the tool's propagation (power_estimate_unannotated.txt)"

# Clock network: every buffer, inverter and clock gate from the clock ports down to the register and
# macro clock pins. The tree's BUFx2 cells are its delay cells, and inverters count with the buffers.
set network [dict create]
set masters [dict create]
set sinks [dict create]
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    set nets [get_nets -quiet [get_full_name $source]]
    set ports {}
    if {[llength $nets] == 1} {
      foreach port [[lindex $nets 0] ports] {
        if {$port ne "NULL"} {
          lappend ports [get_full_name $port]
        }
      }
    }
    if {[get_full_name $source] ni $ports} {
      error "power estimate: no net at clock source [get_full_name $source]"
    }
    set visited [dict create]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $visited [get_full_name $net]]} {
        continue
      }
      dict set visited [get_full_name $net] 1
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [$pin instance]
        set cell [$inst liberty_cell]
        set ref [get_property $inst ref_name]
        if {$cell eq "NULL"} {
          error "power estimate: [get_full_name $inst] ($ref) on a clock net has no library cell"
        }
        if {[$cell find_liberty_port GCLK] ne "NULL" && [get_property $pin lib_pin_name] eq "CLK"} {
          set kind gates
          set output GCLK
        } elseif {[$cell is_buffer] || [$cell is_inverter]} {
          set kind [expr {[string match BUFx2_* $ref] ? "delay cells" : "buffers"}]
          set output [get_property [get_pins -of_objects $inst -filter "direction == output"] lib_pin_name]
        } else {
          dict incr sinks $ref
          continue
        }
        dict set network [get_full_name $inst] [list $inst $kind [get_name $clock]]
        dict incr masters "$kind $ref"
        set below [[get_pins -of_objects $inst -filter "lib_pin_name == $output"] net]
        if {$below ne "NULL"} {
          lappend nets $below
        }
      }
    }
  }
}

# power
set scene [sta::cmd_scene]
report_power
set totals [dict create internal 0.0 switching 0.0 leakage 0.0]
set kinds [dict create]
set table [open $::env(REPORTS_DIR)/power_estimate_instances.tsv w]
puts $table "instance\tcell\tclock\tkind\tinternal_w\tswitching_w\tleakage_w"
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  dict set totals internal [expr {[dict get $totals internal] + $internal}]
  dict set totals switching [expr {[dict get $totals switching] + $switching}]
  dict set totals leakage [expr {[dict get $totals leakage] + $leakage}]
  set name [get_full_name $inst]
  if {![dict exists $network $name]} {
    puts $table [join [list $name [get_property $inst ref_name] - - $internal $switching $leakage] \t]
  } else {
    lassign [dict get $network $name] - kind clock
    puts $table [join [list $name [get_property $inst ref_name] $clock $kind $internal $switching $leakage] \t]
    foreach group [list $kind network] {
      if {![dict exists $kinds $group]} {
        dict set kinds $group {0 0.0 0.0 0.0}
      }
      lassign [dict get $kinds $group] count group_internal group_switching group_leakage
      dict set kinds $group [list [incr count] [expr {$group_internal + $internal}] \
        [expr {$group_switching + $switching}] [expr {$group_leakage + $leakage}]]
    }
  }
}
close $table

# Pins by the origin of the activity that the power used. The tool gives every pin of an ungated
# clock net its clock's own rate from the constraints, whatever was annotated there, and leaves
# the row buffers' read-data outputs at zero once clocks are defined.
set origins [dict create]
set report [open $::env(REPORTS_DIR)/power_estimate_origins.txt w]
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [[$pin instance] liberty_cell] eq "NULL" || [$pin net] eq "NULL"} {
    continue
  }
  set activity [get_property $pin activity]
  dict incr origins [lindex $activity 2]
  if {[lindex $activity 2] ne "user"} {
    puts $report "[get_full_name $pin] [get_property [$pin instance] ref_name] $activity"
  }
}
close $report

puts "power estimate: [file tail $database], $parasitics, slow corner, workload activity"
puts "power estimate: activity origins of the pins: $origins"
puts "power estimate: clock network cells by kind and master: $masters"
puts "power estimate: clock net loads that end the network: $sinks"
set total [expr {[dict get $totals internal] + [dict get $totals switching] + [dict get $totals leakage]}]
puts [format "power estimate: total %.4f mW (internal %.4f, switching %.4f, leakage %.4f)" \
  [expr {$total * 1e3}] [expr {[dict get $totals internal] * 1e3}] \
  [expr {[dict get $totals switching] * 1e3}] [expr {[dict get $totals leakage] * 1e3}]]
foreach group {buffers "delay cells" gates network} {
  if {![dict exists $kinds $group]} {
    puts "power estimate: clock $group: none"
    continue
  }
  lassign [dict get $kinds $group] count internal switching leakage
  puts [format "power estimate: clock %s: %d cells, %.4f mW (internal %.4f, switching %.4f, leakage %.4f)" \
    $group $count [expr {($internal + $switching + $leakage) * 1e3}] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}
