run,commit or state,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
synth-1,a23f271 + unit RTL of 01:10 (MATCH_UNITS 8),synthesis,,,,,,19398,"92,815 cells, 18,154 flops, 179 clock gates, 4 macros; sets MATCH_UNITS to 4"
place-1,86559de (MATCH_UNITS 8),detailed placement,-56.4,-11394,-17.4,,,21035,"func at the slow corner, ideal clocks; worst paths fe_first and fe_row[0] fan-out and solver read selects"
grt-1,86559de (MATCH_UNITS 8),global route (trial),,,,14172,,,"before the clock tree; M4 8,071, M6 3,258, M2 2,119, around row buffer 0"
cts_trial,placement before the per-slice row controls (ff4bdb0 not yet in),cts,-130.2,-25641,-64.3,,,20925,"test_mode free in the repair; 12594 hold buffers; see cts_trial.rst"
fp-congestion-1 A,ff4bdb0 + old columns,global route (5 iterations),-70.7,-268698,,21577,,,"flow view with scan_en free; 79% of overflow over row buffer 0"
fp-congestion-1 C,43bc633,global route (5 iterations),-68.6,-248383,,2359,,,"flow view with scan_en free; columns sized by registers and logic"
place-1b,43bc633,detailed placement,-78.3,-2644,-16.7,,,,"func view; repair still timed scan_en at the core period"
place-2,fc11c86,detailed placement,0.0,0.0,-17.7,,,20200,"func at the slow corner, ideal clocks, placement parasitics; worst paths solver and root counter"
run1,ff4bdb0 with the floorplan of 3431ecb and blockages beyond a 5.4 um strip in each channel,global route (stopped),0.0,0.0,-70.5,9619 after 10 iterations,,,setup and hold after the tree; 13267 hold buffers; see run1_global_route.rst
run2,ff4bdb0 + 43bc633 floorplan + a0e06cf stages,detailed route (stopped in pass 1),-0.1,-0.1,-83.9,0,47326 after pass 0,22150,"13,920 hold buffers; setup on global routes, hold after the tree; see run2_global_route.rst"
run3,ff4bdb0 + 43bc633 floorplan + 5932e3e stages (chains by leaf; 3 route passes),GDS (router stopped after 3 passes),-117.5,-16138.5,-61.2,0,11010 after pass 2,,"3,954 hold buffers; slack from the final report on extracted routed wires; whole sign-off FAIL (22 passed; routing, drc, lvs, slack, clocks, electrical failed); see run3_route.rst"
run4,ff4bdb0 + 43bc633 floorplan + ecaa5ce stages (M5 straps 4.896 um; gates balanced; hold on global routes; 3 route passes),GDS (router stopped after 3 passes),-97.9,-10717.6,-9.1,0,7979 after pass 2,15765,"sign-off OPEN: 22 passed; routing 7,341, drc 459, lvs 556 shorts, slack, clocks (port skew 65.1 ps), electrical (156 slew pins) open; see run4_route.rst"
run5,146a265 stages without the padding (registers in every row; M5 straps 9.792 um),global route (stopped in the incremental routing after timing repair),,,,0,,,"first global route 0 overflow in 935 s, 1,374,574 um (run 4: 1,323,836); repair 1,762 buffers; later incremental routing stripped clock rules round after round; see run6_route.rst"
run6,4a45db8 stages (registers in every row; padding 1 site; M5 9.792 um; rise-edge balance; M2/M4 adjustment 0.20),detailed route (stopped in pass 1 of 30, no database),0.1,,5.0,0,52179 after pass 0,,"placement density p95 0.744 (run 4 0.772); first global route did not converge at 0.25 (one track in the lane column's strap columns); 0 overflow at 0.20, 1,417,267 um; setup and hold at global route; router pass 0 worse than run 4 (41,902); see run6_route.rst"
run7-a,run 6 stages with the M5 VDD and VSS straps half a pitch apart,global placement (diverged twice),,,,,,,"GPL-0305 (RePlAce diverged) in the routability phase, twice; not pursued"
run7,run 6 stages up to scan + flow/clock_trunk.tcl in the tree stage (one tree; -dont_use_dummy_load),global route,0.6,,0.0,0,,,"register arrival on global-route parasitics 348.6 to 525.1 ps, median 395.1 (run 6: 456.9 to 584.8, median 483.8); hold buffers 1,839 + 183 (run 6: 3,270 + 124); tree buffer input slew 264.5 ps at SS; see run6_route.rst"
