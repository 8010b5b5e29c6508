# Procedures shared by the global-route stage's repair and report (flow/global_route_repair.tcl,
# flow/global_route_report.tcl), the threshold-voltage swaps on the routed block (flow/eco_vt.tcl)
# and the finishing stage's report (flow/final_report.tcl).

# constraints of the repair sessions
proc eco_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(PORPOISE_SDC)
  source flow/test_inputs.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  # slice registers are FIRM and keep their size (as in the global-route stage)
  set_dont_use {SDFHx2_* SDFHx3_* SDFHx4_* SDFLx2_* SDFLx3_* SDFLx4_*}
}

# The timing sessions read each corner as sign-off does, in an openroad session of its own. With
# several corners loaded, the port budgets take one reference register for all of them (the one
# nearest the mean arrival at every corner at once), and the fast corner's cells are mapped onto the
# slow library's, which the fast RVT XOR2, XNOR2 and HAxp5 do not fit (an arc more from each input).
# On release run 4's block, the first moved port paths by up to 1.7 ps, and the second made 5,281
# register paths at FF read better in hold than sign-off, by up to 6.2 ps (runs/flow_timing.rst).

# runs SCRIPT in a session of its own with CORNER's libraries; the script finds it in CORNER_SESSION
proc eco_corner_session {script corner} {
  set corners $::env(CORNERS)
  set ::env(CORNERS) $corner
  set ::env(CORNER_SESSION) $corner
  puts "timing session at $corner: $script"
  flush stdout
  set code [catch {exec {*}$::env(OPENROAD_CMD) -no_splash $script >@ stdout 2>@ stderr} message]
  set ::env(CORNERS) $corners
  unset ::env(CORNER_SESSION)
  if {$code} {
    error "$script at $corner: $message"
  }
}

# the session's corner and DATABASE from RESULTS_DIR, without the constraints written with it (the
# stock liberty script leaves no global variable named corner)
proc eco_corner_load {database} {
  uplevel #0 {
    source $::env(SCRIPTS_DIR)/load.tcl
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
  }
  log_cmd read_db $::env(RESULTS_DIR)/$database
  uplevel #0 {source $::env(LAYER_PARASITICS_FILE)}
}

# Constraints as sign-off's func mode reads them: after the parasitics, since the port budgets take
# their reference registers from the clock arrivals as the SDC is read, and with the parasitics read
# again afterwards (RELOAD), since the output loads that the SDC sets reach only nets reduced after it.
proc eco_corner_constraints {reload} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(PORPOISE_SDC)
  set_propagated_clock [all_clocks]
  uplevel #0 $reload
}

# extraction of the routed wires, written as RESULTS_DIR/NAME.spef and read; the cut layers'
# resistance is flow/parasitics.tcl's, the same as sign-off's
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# Setup and hold slack (ps) of every endpoint at the session's corner, one line each (check,
# endpoint, slack), for tests/layout/flow_timing.py; returns the worst and total negative slack of
# each. The timer's summary figures are not used, as they read wrong after swaps in place
# (flow/eco_vt.tcl).
proc eco_write_slack {file} {
  set stream [open $file w]
  puts $stream "check\tendpoint\tslack_ps"
  set figures {}
  foreach {min_max check} {max setup min hold} {
    # an endpoint in several path groups keeps its worst path
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay $min_max -group_path_count 100000000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
    }
    set worst 1e30
    set total 0.0
    dict for {name slack} $slacks {
      puts $stream [format "%s\t%s\t%.3f" $check $name $slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + min($slack, 0.0)}]
    }
    lappend figures $worst $total
  }
  close $stream
  return $figures
}
