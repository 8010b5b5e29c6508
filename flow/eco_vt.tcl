# ECO on the routed block without routing: cells swapped between threshold-voltage flavours.
#
# The ECO's repair session (flow/eco.tcl) times the block on the extraction where wires stay and on
# a placement estimate where they are routed again; the routing then gives some nets more wire than
# either. On run 7 (ECO of d80ea89), 745 nets that the session read back from the extraction were
# routed again because a cell on them was resized, and came out up to 16.0 fF above it; the output
# paths of dec_data[87], [83] and [72] ran through three of them and missed setup by up to 100.6 ps
# at SS, where the session had read at least +10.0 ps.
#
# This stage repairs what is left on the extraction of the routed block itself. The kit's R, L and SL
# flavours of a cell share one layout apart from their implant layers (same outline and pins), so a
# swap changes no wire: the extraction stays valid and nothing is routed again.
# - setup: every cell on the worst path to each endpoint under the setup margin at SS goes one flavour
#   faster (R to L, L to SL);
# - slew: the driver of each net with a slew miss goes one flavour faster;
# - hold: on the worst path to each endpoint under the hold margin at FF, the cell with the most setup
#   slack goes one flavour slower (SL to L, L to R).
# After each round of swaps, a cell whose pins lost hold slack below the hold margin (setup swaps) or
# setup slack below the setup margin (hold swaps) is swapped back and not tried again. Clock gates are
# not swapped (their delay is clock latency), nor are cells without a twin (the SRAMs).
# Reads 5_5_eco_routed.odb and writes the swaps to 5_6_eco_vt_swaps.txt (one line each: instance,
# tab, new master) and the extraction to 5_6_eco_vt.spef. flow/eco_vt_apply.tcl then makes the swaps on
# 5_5_eco_routed.odb as the router wrote it and writes 5_6_eco_vt.odb. The extraction puts every net's
# wire into one ordered path, and a database written after it carried wire ends that its DEF does not
# give: the GDS of the release run of 4ac4e95, streamed from that DEF, lost them, and sign-off's drc and
# lvs failed (21,667 V1 enclosures by M2 among others; runs/run7_eco4.rst).
# On run 7 (trial in a session of 2 threads): 335 swaps in three rounds and 7 hold swaps; the
# database read again with the stage's extraction gave setup +10.2 ps at SS (from -100.6 ps) and hold
# +3.1 ps at FF (from -0.1 ps). The session's own worst slack after the swaps (sta::worst_slack_scene,
# report_tns) read -579.2 ps while report_checks gave +10.2 ps in every path group: the summary
# figures printed after a round are not to be trusted, and the stage's result is judged on the
# finishing stage's report and on sign-off.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_routed.odb 5_route.sdc
source flow/eco_common.tcl
eco_constraints
eco_extract 5_6_eco_vt
eco_report "routed"

namespace eval eco_vt {
  variable setup_margin [expr {[info exists ::env(ECO_VT_SETUP_MARGIN)] ? $::env(ECO_VT_SETUP_MARGIN) : 10.0}]
  variable hold_margin [expr {[info exists ::env(ECO_VT_HOLD_MARGIN)] ? $::env(ECO_VT_HOLD_MARGIN) : 3.0}]
  variable rounds 8
  variable order {R L SL}
  # instances swapped back once: not tried again
  variable banned [dict create]
  variable swaps 0
  variable reverted 0
  # the master of every instance as routed
  variable routed_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set routed_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# the twin of MASTER one flavour faster (step 1) or slower (step -1), or "NULL"
proc eco_vt::twin {master step} {
  variable order
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
    return NULL
  }
  set index [expr {[lsearch -exact $order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[lindex $order $index]]
}

proc eco_vt::swappable {inst} {
  variable banned
  set name [[$inst getMaster] getName]
  return [expr {![dict exists $banned [$inst getName]] && ![string match ICG* $name]}]
}

# worst slack (ps) over the pins of INST, min (hold) or max (setup)
proc eco_vt::pin_slack {inst min_max} {
  set worst 1e9
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} [$inst getName]]]
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin [expr {$min_max eq "min" ? "slack_min" : "slack_max"}]]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# instances on the worst path to each endpoint under MARGIN (ps) at CORNER; paths are read before
# any pin query, which frees them
proc eco_vt::path_insts {min_max corner margin} {
  set block [ord::get_db_block]
  set paths {}
  foreach path [find_timing_paths -path_delay $min_max -corner $corner -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set names {}
    foreach point [get_property $path points] {
      # (a port has no instance)
      if {![catch {sta::sta_to_db_pin [get_property $point pin]} iterm] && $iterm ne "NULL"} {
        set inst [$iterm getInst]
        lappend names [$inst getName]
      }
    }
    lappend paths [lsort -unique $names]
  }
  set result {}
  foreach names $paths {
    set insts {}
    foreach name $names {
      lappend insts [$block findInst $name]
    }
    lappend result $insts
  }
  return $result
}

# swaps INSTS by STEP; swaps back those whose pins' slack of the other kind (min for a faster swap,
# max for a slower one) falls below its margin and below what it was; returns the swaps kept
proc eco_vt::apply {label insts step} {
  variable setup_margin
  variable hold_margin
  variable banned
  variable swaps
  variable reverted
  set guard [expr {$step > 0 ? "min" : "max"}]
  set floor [expr {$step > 0 ? $hold_margin : $setup_margin}]
  # slacks read before any swap, so that timing is updated once
  set plan {}
  foreach inst $insts {
    set twin [twin [$inst getMaster] $step]
    if {$twin eq "NULL" || ![swappable $inst]} {
      continue
    }
    lappend plan [list $inst [$inst getMaster] [pin_slack $inst $guard] $twin]
  }
  set done {}
  foreach entry $plan {
    lassign $entry inst master before twin
    $inst swapMaster $twin
    lappend done [list $inst $master $before]
  }
  set kept 0
  set back 0
  foreach entry $done {
    lassign $entry inst master before
    set after [pin_slack $inst $guard]
    if {$after < $floor && $after < $before} {
      $inst swapMaster $master
      dict set banned [$inst getName] 1
      incr back
    } else {
      incr kept
    }
  }
  incr swaps $kept
  incr reverted $back
  puts "eco vt $label: $kept swaps kept, $back swapped back"
  return $kept
}

proc eco_vt::setup_round {label} {
  variable setup_margin
  set insts [dict create]
  foreach path [path_insts max slow $setup_margin] {
    foreach inst $path {
      dict set insts [$inst getName] $inst
    }
  }
  puts "eco vt $label: [dict size $insts] cells on the worst paths of endpoints under $setup_margin ps at SS"
  return [apply $label [dict values $insts] 1]
}

proc eco_vt::hold_round {label} {
  variable hold_margin
  set insts [dict create]
  foreach path [path_insts min fast $hold_margin] {
    # the cell with the most setup slack that has a slower twin
    set best ""
    set most -1e9
    foreach inst $path {
      if {[twin [$inst getMaster] -1] eq "NULL" || ![swappable $inst]} {
        continue
      }
      set slack [pin_slack $inst max]
      if {$slack > $most} {
        set most $slack
        set best $inst
      }
    }
    if {$best ne ""} {
      dict set insts [$best getName] $best
    }
  }
  puts "eco vt $label: [dict size $insts] cells chosen on the worst paths of endpoints under $hold_margin ps at FF"
  return [apply $label [dict values $insts] -1]
}

# drivers of the nets with a slew miss, read from the checker's own report (written to FILE)
proc eco_vt::slew_round {label file} {
  report_check_types -max_slew -violators -no_line_splits > $file
  set stream [open $file]
  set insts [dict create]
  set pins 0
  set unparsed 0
  while {[gets $stream line] >= 0} {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
      incr unparsed
      continue
    }
    incr pins
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      incr unparsed
      continue
    }
    foreach iterm [[sta::sta_to_db_net [get_nets -of_objects $pin]] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set insts [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  close $stream
  if {$unparsed > 0} {
    error "eco vt $label: $unparsed lines of $file not read"
  }
  puts "eco vt $label: $pins pins over their slew limit, [dict size $insts] drivers"
  return [apply $label [dict values $insts] 1]
}

for {set round 1} {$round <= $eco_vt::rounds} {incr round} {
  set changed [eco_vt::setup_round "setup round $round"]
  incr changed [eco_vt::slew_round "slew round $round" $::env(RESULTS_DIR)/5_6_eco_vt_slew.rpt]
  eco_report "vt round $round"
  if {$changed == 0} {
    break
  }
}
for {set round 1} {$round <= $eco_vt::rounds} {incr round} {
  set changed [eco_vt::hold_round "hold round $round"]
  eco_report "vt hold round $round"
  if {$changed == 0} {
    break
  }
}
puts "eco vt: $eco_vt::swaps swaps kept, $eco_vt::reverted swapped back"
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end -digits 1

# the swaps, against the masters that the routed block was read with
set stream [open $::env(RESULTS_DIR)/5_6_eco_vt_swaps.txt w]
set written 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $eco_vt::routed_masters $name] &&
      [dict get $eco_vt::routed_masters $name] ne [[$inst getMaster] getName]} {
    puts $stream "$name\t[[$inst getMaster] getName]"
    incr written
  }
}
close $stream
puts "eco vt: $written swaps written to 5_6_eco_vt_swaps.txt"
