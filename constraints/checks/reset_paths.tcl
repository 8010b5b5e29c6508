# paths from the reset pins in one mode, on placement estimates at SS, run from the repository's root:
# SIGNOFF_MODE=func|shift SLOW_LIB_FILES="..." RESET_ODB=... openroad -exit -no_splash constraints/checks/reset_paths.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESET_ODB)
set ::clock_tree_built 1
read_sdc constraints/porpoise_fec.sdc
if {$::env(SIGNOFF_MODE) eq "shift"} {
  read_sdc constraints/shift.sdc
}
estimate_parasitics -placement
foreach port {core_rst_n fabric_rst_n} {
  puts "=== $::env(SIGNOFF_MODE) $port"
  report_checks -from [get_ports $port] -path_delay min_max -format end -group_path_count 5
  set ends [get_fanout -from [get_ports $port] -endpoints_only -flat -trace_arcs enabled]
  puts "pins where propagation ends: [llength $ends]"
  foreach pin $ends {
    puts "  [get_full_name $pin]"
  }
}
