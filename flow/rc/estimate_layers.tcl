# Global-route estimate of every net split by layer, for the calibration of the estimate's wire
# parasitics (flow/rc/calibrate.py).
#
# Reads 5_1_grt.odb and 5_1_grt.sdc of the folder RC_REF_DIR (a global-route database whose block
# was then routed and extracted) and writes, for each routing layer L, RC_OUT/L_slow.spef (and L_fast.spef, the same): the
# estimate of every net with a capacitance of 1 fF/um on L and none elsewhere, so that a net's
# total capacitance in that file is its estimated wire length on L in um; and RC_OUT/vias_slow.spef,
# the estimate with the platform's via resistances and no wire resistance, whose resistances summed
# over a net give the vias' share of its estimated resistance; and RC_OUT/placement_slow.spef, the
# placement estimate (Steiner trees) at 1 fF/um, whose total capacitance of a net is its estimated
# length from placement. RC_PASSES, if set, names the passes to run (default: the layers, vias,
# placement).

source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS_DIR) $::env(RC_REF_DIR)
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set out $::env(RC_OUT)
file mkdir $out
set layers {M1 M2 M3 M4 M5 M6 M7}
set passes [expr {[info exists ::env(RC_PASSES)] ? $::env(RC_PASSES) : [concat $layers vias placement]}]
foreach layer $layers {
  if {[lsearch $passes $layer] < 0} { continue }
  foreach other $layers {
    # the unit is the library's (fF); a layer without wire here gets a negligible value
    set cap [expr {$other eq $layer ? 1.0 : 1e-10}]
    set_layer_rc -layer $other -resistance 1e-6 -capacitance $cap
  }
  set_wire_rc -clock -layer $layer
  set_wire_rc -signal -layer $layer
  estimate_parasitics -global_routing -spef_file $out/$layer.spef
  puts "rc layers: $layer written"
}

if {[lsearch $passes vias] >= 0} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach other $layers {
    set_layer_rc -layer $other -resistance 1e-9 -capacitance 1e-10
  }
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M5
  estimate_parasitics -global_routing -spef_file $out/vias.spef
  puts "rc layers: vias written"
}

if {[lsearch $passes placement] >= 0} {
  set_wire_rc -signal -resistance 1e-6 -capacitance 1.0
  set_wire_rc -clock -resistance 1e-6 -capacitance 1.0
  estimate_parasitics -placement -spef_file $out/placement.spef
  puts "rc layers: placement written"
}
