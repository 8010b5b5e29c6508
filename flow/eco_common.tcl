# Procedures that the ECO's sessions share (flow/eco_ports.tcl, flow/eco.tcl).

# extraction of the block's wires, written as RESULTS_DIR/NAME.spef and read at every corner
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc eco_report {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "eco %s: %s setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  report_tns
  puts [format "eco %s: %d slew and %d capacitance misses (all corners, limits without margin)" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# constraints of the repair sessions
proc eco_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(PORPOISE_SDC)
  source flow/test_inputs.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  # slice registers are FIRM and keep their size (as in the global-route stage)
  set_dont_use {SDFHx2_* SDFHx3_* SDFHx4_* SDFLx2_* SDFLx3_* SDFLx4_*}
}

# Wire capacitance of the placement estimate, scaled for the ECO's repair session. On run 7's
# repaired block (e24c6a2) the extraction gives 1.20 to 1.28 times the estimate's wire capacitance
# summed over the routed nets of each size from 1 to 40 fF, and 1.32 to 1.49 on the nets that the
# ECO routed again (5 to 20 fF); the estimate's resistance is kept.
proc eco_estimate_scale {factor} {
  foreach scene [sta::scenes] {
    set res [est::wire_signal_resistance $scene]
    set cap [expr {[est::wire_signal_capacitance $scene] * $factor}]
    est::set_h_wire_signal_rc_cmd $scene $res $cap
    est::set_v_wire_signal_rc_cmd $scene $res $cap
    puts [format "eco: signal wire estimate at %s: %.4f fF/um, %.4f ohm/um" $scene \
      [expr {$cap * 1e9}] [expr {$res * 1e-6}]]
  }
}
