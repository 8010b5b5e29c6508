run,commit or state,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
synth-1,a23f271 + unit RTL of 01:10 (MATCH_UNITS 8),synthesis,,,,,,19398,"92,815 cells, 18,154 flops, 179 clock gates, 4 macros; sets MATCH_UNITS to 4"
place-1,86559de (MATCH_UNITS 8),detailed placement,-56.4,-11394,-17.4,,,21035,"func at the slow corner, ideal clocks; worst paths fe_first and fe_row[0] fan-out and solver read selects"
grt-1,86559de (MATCH_UNITS 8),global route (trial),,,,14172,,,"before the clock tree; M4 8,071, M6 3,258, M2 2,119, around row buffer 0"
cts_trial,placement before the per-slice row controls (ff4bdb0 not yet in),cts,-130.2,-25641,-64.3,,,20925,test_mode free in the repair; 12594 hold buffers; see cts_trial.rst
fp-congestion-1 A,ff4bdb0 + old columns,global route (5 iterations),-70.7,-268698,,21577,,,flow view with scan_en free; 79% of overflow over row buffer 0
fp-congestion-1 C,43bc633,global route (5 iterations),-68.6,-248383,,2359,,,flow view with scan_en free; columns sized by registers and logic
place-1b,43bc633,detailed placement,-78.3,-2644,-16.7,,,,func view; repair still timed scan_en at the core period
place-2,fc11c86,detailed placement,0.0,0.0,-17.7,,,20200,"func at the slow corner, ideal clocks, placement parasitics; worst paths solver and root counter"
run1,ff4bdb0 with the floorplan of 3431ecb and blockages beyond a 5.4 um strip in each channel,global route (stopped),0.0,0.0,-70.5,9619 after 10 iterations,,,setup and hold after the tree; 13267 hold buffers; see run1_global_route.rst
run2,ff4bdb0 + 43bc633 floorplan + a0e06cf stages,detailed route (stopped in pass 1),-0.1,-0.1,-83.9,0,47326 after pass 0,22150,"13,920 hold buffers; setup on global routes, hold after the tree; see run2_global_route.rst"
run3,ff4bdb0 + 43bc633 floorplan + 5932e3e stages (chains by leaf; 3 route passes),GDS (router stopped after 3 passes),-117.5,-16138.5,-61.2,0,11010 after pass 2,,"3,954 hold buffers; slack from the final report on extracted routed wires; whole sign-off FAIL (22 passed; routing, drc, lvs, slack, clocks, electrical failed); see run3_route.rst"
run4,ff4bdb0 + 43bc633 floorplan + ecaa5ce stages (M5 straps 4.896 um; gates balanced; hold on global routes; 3 route passes),GDS (router stopped after 3 passes),-97.9,-10717.6,-9.1,0,7979 after pass 2,15765,"sign-off OPEN: 22 passed; routing 7,341, drc 459, lvs 556 shorts, slack, clocks (port skew 65.1 ps), electrical (156 slew pins) open; see run4_route.rst"
run5,146a265 stages without the padding (registers in every row; M5 straps 9.792 um),global route (stopped in the incremental routing after timing repair),,,,0,,,"first global route 0 overflow in 935 s, 1,374,574 um (run 4: 1,323,836); repair 1,762 buffers; later incremental routing stripped clock rules round after round; see run6_route.rst"
run6,4a45db8 stages (registers in every row; padding 1 site; M5 9.792 um; rise-edge balance; M2/M4 adjustment 0.20),"detailed route (stopped in pass 1 of 30, no database)",0.1,,5.0,0,52179 after pass 0,,"placement density p95 0.744 (run 4 0.772); first global route did not converge at 0.25 (one track in the lane column's strap columns); 0 overflow at 0.20, 1,417,267 um; setup and hold at global route; router pass 0 worse than run 4 (41,902); see run6_route.rst"
run7-a,run 6 stages with the M5 VDD and VSS straps half a pitch apart,global placement (diverged twice),,,,,,,"GPL-0305 (RePlAce diverged) in the routability phase, twice; not pursued"
run7,2394ea2 stages to global route (run 6 placement + flow/clock_trunk.tcl); route stage of b56b225 (router to its own limit); finish with SKIP_ECO=1,GDS and whole sign-off,-160.8,-13385.3,-19.6,0,"0 router markers after 13 passes (53,645 after pass 0)",15574,"detailed routing 2 h 35 min at 13 threads, peak 44.2 GB; sign-off FAIL only on the stale routing, drc and lvs pending rows (0 markers, 0 shorts, 0 opens), slack, clocks (port skew 114.8 ps on 4 of 327) and electrical (471 slew pins at SS) open; global-route register arrivals 348.6 to 525.1 ps, hold buffers 1,839 + 183; see run7_route.rst"
run7-eco-1,efe4bb4^ ECO in one session on run 7's routed database,ECO routing (stopped by the kernel),-160.8 before,-13429 before,-19.6 before,,,,"repair: 857 slew buffers, setup -103.6 to +0.35 ps, hold -74.1 to +3.0 ps with 175 buffers, port clocks 4 moved and 78 delay cells; OOM at 49.0 GB in detailed routing; see run7_route.rst"
run7-eco-2,"efe4bb4 ECO in two sessions, routing keeps the block's wires",ECO routing (stopped),,,,,,,routing session alone 46.1 GB at 13 threads a fifth into pass 0; stopped by hand; see run7_route.rst
run7-eco-3,"efe4bb4 routing session, 6 threads, MALLOC_ARENA_MAX=2",ECO routing (stopped by the kernel),,,,,,,"34.7 GB a tenth into pass 0, beside the sign-off run; see run7_route.rst"
run7-eco-4,"efe4bb4 routing session, 13 threads, jemalloc",ECO routing (stopped),,,,,,,35.1 GB resident a tenth into pass 0; the routing session now starts from no wires (71dc7f4); see run7_route.rst
run7-eco-5,"04582cc routing session (from no wires) on run 7's repaired placement, 13 threads",ECO detailed route (stopped at the start of pass 1),,,,,51596 after pass 0,,"wires of 90,820 nets removed; global route 1,430,426 um; pass 0 in 24:47, peak 40.4 GB (route stage: 53,645 in 28:36, 38.7 GB); stopped at the end of the session; see run7_route.rst"
run7-eco-6,"0299085 ECO (routed nets keep their guides; margins 10 ps setup, 8 ps hold) on run 7's routed database",GDS and whole sign-off (build/signoff/run7e),-87.1,-1046.1,-46.1,0,"0 router markers after 33 passes (55,681 after pass 0)",15678,"repair: 857 slew buffers, setup -103.6 to +10.1 ps, hold -74.1 to +8.0 ps with 432 buffers, 1,688 cells changed, 3,068 nets rerouted; the session's own view after legalisation -16.9 ps setup at SS and +6.4 ps hold at FF; routing 3 h 27 min at 13 threads, peak 48.7 GB resident with a 16 GB swap file; sign-off: hold -11.5 ps at SS, slew 87 pins at SS, port skew 72.9 ps, clock slew 111.2 ps at TT; new nets timed without wires (EST-0027) in the repair session; see run7_eco.rst"
run7-eco-7,"763ccbd ECO (port step in a session of its own; repairs with nets without wires on placement estimates; gate copies for late gated port registers) on run 7's routed database",GDS and whole sign-off (build/signoff/run7f),-119.1,-4059,-4.1,0,"0 router markers after 22 passes (55,812 after pass 0)",15744,"clocks class passes (port skew 21.5 ps, clock-pin slew 52.3 ps); repair: 892 slew buffers, setup -103.6 to +10.1 ps, hold -125.5 to +8.0 ps with 79 buffers within the setup margin, 1,662 cells changed, 2,960 nets rerouted; routing 3 h 18 min at 13 threads, peak 47.8 GB; sign-off: output setup -18.2 ps, hold +16.6 ps at SS, 84 slew pins at SS (gate copies' enable pins 737 ps) and 1 capacitance pin; the repair session timed every net that it touched on a placement estimate (read-select fan-out nets 1.1 to 2.3 times longer routed); see run7_eco2.rst"
run7-eco-8,e24c6a2 ECO (hold and slew misses of the read-back view repaired at endpoints and drivers by flow/eco_local.tcl) on run 7's routed database,GDS and whole sign-off (build/signoff/run7g),-80.4,-2481,-3.4,0,"0 router markers after 22 passes (56,227 after pass 0)",15782,"repair: 896+11 slew buffers, setup read back -103.6 to +10.0 ps in four rounds, 61 resizer and 462 endpoint hold buffers, read-back view +10.0 ps setup, +8.0 ps hold at FF, no slew miss; 2,201 cells changed, 3,709 nets rerouted; detailed routing 2 h 14 min at 13 threads, peak 47.8 GB; sign-off: output setup -61.6 ps, hold +14.8 ps at SS, 61 slew pins at SS (worst 537 ps), capacitance met, clocks pass (port skew 20.0 ps); the read-back SPEF removed the wire of the 3,174 nets not read back; see run7_eco3.rst"
run7-eco-9,"d80ea89 ECO (placement estimate of the nets not read back merged into each read-back, its wire capacitance scaled by 1.3, hold read again after legalisation) on run 7's routed database",GDS; flow's final report (the whole sign-off build/signoff/run7h was stopped at its routing check),-100.6,-466.5,-0.1,0,"0 router markers after 15 passes (56,972 after pass 0)",,"repair: 1,193+4 slew buffers, setup read back -103.6 to +10.0 ps in three rounds, 75 resizer and 14 endpoint hold buffers, last view +10.0 ps setup, +7.8 ps hold at FF, no slew miss; 2,082 cells changed, 3,584 nets rerouted; detailed routing 2 h 39 min at 13 threads, peak 47.7 GB; 21 endpoints under 0 at SS, the worst three output ports; 745 nets read back and then routed again came out up to 16.0 fF longer; see run7_eco4.rst"
run7-vt-1,"65e200e eco_vt (threshold-voltage swaps on the routed block, no routing) after run7-eco-9",GDS and sign-off's timing checks (build/signoff/run7i_timing; figures recorded by build/signoff/run7i_record),10.4,0,3.1,0,no routing (the wires of run7-eco-9),15789,"335 swaps (320 setup, 8 slew, 7 hold), 0 swapped back, 3 min at 13 threads; slack passed in both modes at every corner, clocks passed (port skew 23.3 ps, clock slew 54.0 ps), parasitics passed; electrical open: 21 slew pins at SS, 14 at TT, 11 at FF (worst 482.7 ps) on seven long nets with SL drivers; power 56.75 mW; SLVT 0.83%; see run7_eco4.rst"
release-1,"4ac4e95, make signoff with the default settings in a clean clone (stages to global routing from the same build folder's clean-clone run of 0299085, equal keys)",GDS and whole sign-off (build/signoff/full of the release build),10.4,0,3.1,0,"0 router markers in the route stage (13 passes) and in the ECO's routing; sign-off's routing check 51,489 markers",15789,"SIGNOFF FAIL, 24 checks passed: slack, clocks (port skew 23.3 ps), ir (1.62%/1.17%), power 56.75 mW, gatesim, equiv among them; electrical open (21/14/11 slew pins); routing, drc (V1.M2.EN.2 21,667 and four more classes) and lvs (5 wire ends at SI pins) failed: eco_vt wrote its database after the extraction had re-encoded every wire, and the GDS from its DEF lost wire ends; every stage repeated run 7's figures; see release_run1.rst"
run7-vt-2,"046099b eco_vt (swaps made by flow/eco_vt_apply.tcl on the routed block as the router wrote it) after run7-eco-9",GDS and sign-off's layout checks (build/signoff/run7j_layout),10.2,0,3.1,0,"sign-off's routing check passed (0 markers); drc and lvs passed",15789,"334 swaps (335 kept, one instance swapped twice); 5_6_eco_vt.odb 325.7 MB, the router's size (287 MB at 65e200e); flow report unchanged (setup +10.2 ps at SS, hold +3.1 ps at FF); see release_run1.rst"
release-2,"d63b9c0 (release 1.0), make signoff with the default settings in the clean clone of release-1 (stages to finish stamped by clean-clone runs of 0299085, 4ac4e95 and 046099b with the same keys)",GDS and whole sign-off (build/signoff/full of the release build),10.4,0,3.1,0,"0 router markers in the route stage and the ECO's routing; sign-off's routing check 0 violations, 0 shorts, 0 opens",15789,"SIGNOFF OPEN, 27 checks passed (routing, drc, lvs, slack, clocks with port skew 23.3 ps, ir 1.62%/1.17%, power 56.75 mW, gatesim, equiv, mutants, record among them); electrical open (21/14/11 slew pins, worst 482.7 ps); own checks passed (xcheck, slices, utilization, clock, SLVT 0.83%, scan shift 9 chains); see release_run2.rst"
run7-eco-10,"c624991 (branch eco6, not on main): fifth ECO, slew step splits the loads of long nets into groups with a buffer each, nets on cells resized in place keep their old guides beside the new global routes; make signoff in a second clean clone seeded with the release build's stages",GDS and whole sign-off (build/signoff/full of that clone),10.2,0,3.4,0,"0 router markers after 22 passes (58,237 after pass 0; one M4 spacing marker from pass 14 to 21)",15790,"SIGNOFF OPEN, 27 checks passed; electrical open: 17 slew pins at SS, TT and FF (worst 460.5 ps) on four nets with BUFx16f SL drivers, against 21/14/11 in release 1.0, so not merged; routed block -107.8 ps before eco_vt (fourth ECO -100.6 ps); eco_vt 223 swaps; ir 1.59%/1.17%, power 56.73 mW, SLVT 0.79%; see run7_eco5.rst"
run8-grt-1,"working tree before fcfa99b (per-layer values fitted, first version of the global-route stage script)",global route (stopped in the stage's hook),-500.5,,-30.1,0,,,"first global routing only: 2,175 slew and 7 capacitance pins; the hook's settings were set inside the procedure that sources it (Tcl scope); see run8_global_route.rst"
run8-grt-2,"working tree before fcfa99b (port registers' clock step in the global-route stage)",global route (stopped in the stage's hook),,,,0,,,"port registers 42.5 to 20.9 ps from the mean, then EST-0104 in the next repair_design; the step moved after the tree"
run8-grt-3,fcfa99b,global route (stopped in the final slew passes),-79.6,,-51.3,0,,,"one round each: slew repair 3,391 buffers, setup +25.1 ps in the resizer and -42.3 ps after legalisation, hold repair 14 buffers for 2,416 endpoints; legalisation moved the tree's cells (hold at SS -38.8 to -79.9 ps)"
run8-grt-5,70ab35c,global route (stage report failed: 14 slew pins inside the 25% margin),-12.9,-26.3,-31.8,0,,,"placement estimate fitted too; tree cells held in place; 1 slew pin over 320 ps (output port dec_word[6]); hold at TT -23.5 ps; port registers 50.6 ps at worst; 43 min 23 s, peak 4.1 GB; routed as an experiment with the stamp written by hand"
run8-grt-6,"working tree between 70ab35c and a2f6fb8 (rounds of slew, setup and hold, at most four)",global route (stage report failed: 2 slew pins over 320 ps and 17 inside the margin),15.9,0,-0.9,0,,,"hold +10.7 ps at SS, +6.5 ps at TT, -0.9 ps at FF (TNS -5.7 ps); setup +141.2 ps at TT; the output-buffer step found no port (escaped names); pins inside the margin: 6 output ports and 2 output buffers, 6 on one clock net, 3 others"
run8-grt-7,a2f6fb8,global route (stopped in round 1),,,,0,,,"output buffers sized in round 1 with replace_cell, then EST-0104 in the setup repair; the step moved after the last repair (ae93ae9)"
run8-grt-8,ae93ae9 (from synthesis in a second build),global route (stage report passed; stamp written by make),15.9,0,-0.9,0,,,"hold +10.7 ps at SS, +6.5 ps at TT, -0.9 ps at FF (TNS -5.7 ps); 0 slew pins over 320 ps, none on signal nets inside the 25% margin, 6 clock-net pins listed; port registers 50.6 ps at worst; stage 1:09:35, peak 4.2 GB; synthesis to report 1 h 40 min beside other runs; not routed"
run8-route,"70ab35c (run8-grt-5's database), make route in a worktree",detailed routing (0 markers after 12 passes),,,,0,0 router markers,,"2:15:55 at 13 threads, peak 43.96 GB resident (the swap file, on, held about 1 GB while CI and a second build ran beside it); 1,249,335 um; no antenna violation; see run8_global_route.rst"
run8-drt,"70ab35c router database, no ECO",sign-off --only slack clocks electrical (build/signoff/run8_drt),-32.5,-755.9,-40.1,,,,"electrical met at SS, TT and FF in both modes (0 slew pins, worst 304.8 ps; capacitance met), failed only on its pending row; clocks passed (port skew 46.8 ps at SS); output setup -14.1 ps; hold misses on 23 scan shift endpoints at FF"
run8-vt,"70ab35c eco_vt (551 swaps, 0 nets routed again) and finish",sign-off --only slack clocks electrical (build/signoff/run8_final),10.2,0,-27.6,,,,"setup +10.2 ps at SS, output setup +27.2 ps; hold +12.1 ps at SS, -12.6 ps at TT (1), -27.6 ps at FF (6 scan shift endpoints); clocks passed; electrical met at every corner; routing, drc, lvs, ir, power not run"
run8-hold-1,"70ab35c router database after eco_vt (b11): 88 hold buffers at 81 endpoints under 5 ps, legalised, 169 nets' wires removed, routed with the other wires kept, 8 threads",ECO detailed routing (stopped by hand a fifth into pass 0),,,-27.6 before,,,,"8.4 GB after track assignment, 36.9 GB at a fifth of pass 0 and growing; see run8_hold_eco.rst"
run8-hold-2,"the same plan with every other net's wires held as 5,260,230 obstructions and the nets marked special, 4 threads",ECO detailed routing (stopped by hand in pass 1),,,-27.6 before,,682 after pass 0,,"19.3 GB after reading, pass 0 in 6 min 12 s at 38.2 GB peak, 43.2 GB in pass 1; the hold repair moved to the global-route stage (d450a8b); see run8_hold_eco.rst"
release-3,"94492e2, make signoff in a clean clone with an empty build and no swap file (session 12)",detailed routing (ended by the session's end about 35 min into the route stage),15.9,0,-0.9,0,,,"synthesis to the global-route stage's end 1 h 39 min: synthesis 2:41, floorplan 2:51, global placement 3:05, placement 9:12, scan 0:20, tree 9:58, global route 1:10:34 (4.0 GB peak); its global-route report equal to run8-grt-8's; the router at 41.3 GB 35 min in; no database kept (the machine was replaced)"
release-4,"d450a8b, make signoff in a clean clone with an empty build and no swap file (session 13)",GDS and whole sign-off (build/signoff/full of the release build),10.8,0,3.1,0,"0 router markers after 13 passes; routing 0 violations, drc and lvs passed",16052.5,"SIGNOFF FAIL with 27 passed, failed only on electrical's pending row (nothing failed under it); 0 slew or capacitance pins over at SS, TT and FF (worst 308 ps); clocks port skew 47.3 ps at SS; hold +14.4/+11.9/+3.1 ps at SS/TT/FF; IR 1.75% VDD; 57.05 mW; global-route stage 1:38:19 with 2,107 scan hold buffers; route 3:08:15 at 42.5 GB; eco_vt 602 swaps, 0 nets routed again; start to finishing stage 5 h 30 min; own checks passed; see release_run3.rst"
release-4-pass,"7e27640 (electrical row removed from signoff/pending), whole sign-off with --record on release-4's results, in a clone of 7e27640",whole sign-off (build/signoff/record of that clone),10.8,0,3.1,0,"routing 0 violations, drc and lvs passed",16052.5,"SIGNOFF PASS, 27 passed; record not applicable (15 figures written to runs/signoff.csv); every figure equal to release-4's own sign-off; release 1.1; see release_run3.rst"
tree-4,"e1a0838 + the clock tree builder (trial 4) on release run 4's 3_place.odb, scratch build",global route,25.1,0,6.4,0,,,"tree stage 1,248 tree cells 9 deep, 277 to 361 ps at SS (clock check, placement estimate); global-route stage 57:53, 189 scan hold buffers at 132 SI pins, clock check 272 to 404 ps; see clock_tree.rst"
tree-4-routed,"tree-4's global-route database, route stage, eco_vt and finishing stage in the scratch build",GDS and partial sign-off (parasitics slack clocks electrical power placement routing),11.8,0,3.5,0,"0 router markers after 10 passes; routing 6 of 6",15225.7,"clocks FAIL: clock slew 65.4 ps at TT on 30 pins; power 52.06 mW, clock network 5.64 mW; port skew 36.5 ps at SS; route 46:19 at 21.3 GB; eco_vt 321 swaps; flow_timing.py 80 endpoints within 0.00 ps; see clock_tree.rst"
tree-6,"trial 6 (four trunk halvings, ICGx5 leaves under 16 fF) on release run 4's 3_place.odb",global route,25.0,0,10.0,0,,,"tree stage 1,485 cells, 277 to 368 ps; on the global routes port registers up to 64.6 ps from their mean; see clock_tree.rst"
tree-7,"trial 6's tree with taps delayed again in the global-route stage",global route,22.6,0,6.4,0,,,"stage 1:01:06; clock check 292 to 426 ps; 258 scan hold buffers; see clock_tree.rst"
tree-9,"trial 9 (kept: three halvings, ICGx5 and BUFx12 leaves under 19 fF, BUFx12 taps under 32 fF) on release run 4's 3_place.odb",tree stage and a global routing,-6.9,,8.0,0,,,"1,372 cells 9 deep, 277 to 367 ps at SS, clock pin slew 42.6 ps at TT; first routing 322 to 421 ps, port registers 42.0 ps from their mean; see clock_tree.rst"
tree-9-flow,"7cbb462 tree and global-route stages on release run 4's 3_place.odb (scratch build)",global route (report failed),25.2,0,28.2,0,,,"first routing 312.9 to 458.6 ps at SS, dec_valid 65.1 ps from the port registers' mean; report failed on 4 tap inputs over 320 ps (core_clk_tap_296/A 321.9 ps) at every corner; stage 1:00:14; see clock_tree.rst"
grt-first-routing,"25f8195 tree stage (release run 5's clone), global-route stage of 105641c and of 7fc6427",global route (first report of each),,,,0,,,"every net at once: tree 323.9 to 424.0 ps at SS, port registers 42.5 ps; clock nets first: 313.3 to 359.8 ps, 16.2 ps; see clock_tree.rst"
release-run5,"make signoff of 25f8195 to the tree, then of 7fc6427 (clean clone, no swap)",detailed route (in progress),25.0,0,10.0,0,"96 markers after pass 20, 3 h 21 min in",,"tree 1,342 cells 324.7 to 363.7 ps; global-route report setup +25.0 ps SS, hold +10.0 ps FF, no slew pin in the margin, 332 hold buffers; see release_run5.rst"
release-run6,"make signoff of a126453 from release run 5's tree (clean clone, no swap)",sign-off (FAIL),11.2,0,3.5,0,"0 markers after pass 8, route 45:40",38757,"die 276.048 x 140.400 um (outline sized from the grown netlist), sign-off FAIL on the die-area goal and the record, 26 checks passed; own checks and views passed; see release_run6.rst"
release-run7-try1,"make signoff of 524f224 (frozen outline, synthesis kept)",detailed placement (failed),,,,,,38427,"density 0.62: global placement spread to 1.32 m HPWL (0.92 m in release run 6), 3,827 buffers at placement repair; DPL padding check failed on 6 upsized syndrome registers beside taps"
release-run7-try2,"make signoff of e7d8823 (density 0.70, slice room for upsizing)",global route (report failed),25.4,0,10.1,0,,38427,"placement 0.860 m HPWL; tree 324.3 to 382.5 ps; report stopped on dec_word[6] 302.6 ps and dec_corrected[7] 272.2 ps at SS, buffers 78 to 89 um from their pins"
release-run7-try3,"make signoff of 5de1550 (output buffers beside their pins)",global route (passed); detailed route in progress,24.9,0,9.6,0,,38427,"225 output buffers moved; tree 324.6 to 381.3 ps, port registers 16.6 ps; stage 1:30:03, 3,272 slew buffers in 4 rounds, 329 hold buffers; 0 pins in the 25% slew margin"
release-run7-try4,"make signoff SIGNOFF_FLAGS=--record of c54eff5 from an empty build (clean clone, no swap)",sign-off (PASS),11.0,0,3.9,0,"0 markers after pass 7, route 34:33",38427,"SIGNOFF PASS, 27 checks passed; own checks and views passed; release 1.2; global route 1:20:08; eco_vt 596 swaps; clock slew 57.1 ps, port skew 20.9 ps, power 53.30 mW, IR 1.70%; see release_run7.rst"
