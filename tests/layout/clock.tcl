proc fail {detail} {
  puts "FAIL clock: $detail"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# libraries by corner
set corners [setting CORNERS]
if {[catch {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [setting [string toupper $corner]_LIB_FILES] {
      read_liberty -corner $corner [readable $library]
    }
  }
} message]} {
  fail "cannot read the libraries: $message"
}

set database [readable [setting CLOCK_ODB]]
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}

set ::clock_tree_built 1
if {[catch {
  read_sdc [readable [setting SDC_FILE]]
  source [readable [file join [setting PLATFORM_DIR] setRC.tcl]]
  if {[info exists ::env(CLOCK_RC)] && $::env(CLOCK_RC) ne ""} {
    source [readable $::env(CLOCK_RC)]
  }
} message]} {
  fail "cannot read the constraints: $message"
}

# extracted parasitics where the final report wrote them
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne "" && [file exists $spef]} {
  foreach corner $corners {
    if {[catch {read_spef -corner $corner $spef} message]} {
      fail "cannot read $spef: $message"
    }
  }
  set parasitics "extracted parasitics from [file tail $spef]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "no SPEF, parasitics estimated from global routing"
} else {
  estimate_parasitics -placement
  set parasitics "no SPEF and no global routing, parasitics estimated from placement"
}

# every register clock pin has a clock
set unclocked {}
set sinks [all_registers -clock_pins]
foreach pin $sinks {
  if {[llength [get_property $pin clocks]] == 0} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $sinks] == 0} {
  fail "no register clock pins in $database"
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] of [llength $sinks] register clock pins have no clock, first [lindex $unclocked 0]"
}

# the tree, cell by cell from the clock port: delay cells are the two smallest buffer kinds
proc kind {master} {
  if {[string match ICG* $master]} {
    return gates
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inverters
  }
  if {[regexp {^(HB|BUFx2_)} $master]} {
    return delays
  }
  return buffers
}

proc tree {net depth} {
  set counts [dict create buffers 0 inverters 0 gates 0 delays 0]
  set deepest $depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      continue
    }
    dict incr counts [kind $master]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [tree [$output getNet] [expr {$depth + 1}]] below level
        dict for {name number} $below {
          dict incr counts $name $number
        }
        set deepest [expr {max($deepest, $level)}]
      }
    }
  }
  return [list $counts $deepest]
}

set figures {}
foreach clock {core_clk fabric_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no $clock port or net"
  }
  set direct 0
  foreach iterm [[$port getNet] getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  lassign [tree [$port getNet] 0] counts depth
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set registers [llength [all_registers -clock $clock -clock_pins]]
  if {$registers == 0} {
    fail "no register is clocked by $clock"
  }
  if {$cells == 0 || $direct > 0} {
    fail "no clock tree for $clock: $cells tree cells, $direct of $registers register clock pins on the port net"
  }

  # insertion delay and skew at the rising edge, from the timer's own latency report
  set parts {}
  foreach corner $corners {
    sta::redirect_string_begin
    set code [catch {report_clock_latency -clocks $clock -scenes $corner -digits 1} message]
    set report [sta::redirect_string_end]
    if {$code} {
      fail "report_clock_latency $clock $corner: $message"
    }
    set pattern {rise -> rise\n\s+min\s+max\n\s*(-?[\d.]+)\s+(-?[\d.]+) source latency\n\s*(-?[\d.]+)\s+network latency \S+\n\s+(-?[\d.]+) network latency \S+\n-+\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n\s+(-?[\d.]+) skew\n}
    if {![regexp $pattern $report -> source_min source_max network_min network_max latency_min latency_max skew]} {
      fail "unparsed latency report for $clock at $corner: [string range $report 0 200]"
    }
    lappend parts [format "%s insertion %.0f to %.0f ps skew %.0f ps" $corner $latency_min $latency_max $skew]
  }
  set kinds [format "%d buffers, %d inverters, %d clock gates, %d delay cells" \
    [dict get $counts buffers] [dict get $counts inverters] [dict get $counts gates] [dict get $counts delays]]
  lappend figures "$clock $registers sinks, $cells tree cells ($kinds) $depth deep, [join $parts {, }]"
}

puts "PASS clock: [join $figures {; }] ($parasitics)"
exit 0
