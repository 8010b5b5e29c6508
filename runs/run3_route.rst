Run 3: scan chains by clock leaf, detailed routing of three passes
==================================================================

Run 3 took run 2's placement and stitched chains (RTL ff4bdb0, floorplan 43bc633) through the clock tree,
global routing and detailed routing with the stage scripts of 5932e3e: 8 threads up to global routing,
12 for detailed routing.

Clock tree and hold
-------------------

The tree is the same as in run 2. Of run 2's 13,920 hold buffers, 10,647 drove scan inputs. After the tree,
``flow/scan/reorder.tcl`` now keeps each chain's flops but orders them by leaf net and, in steps of 10 ps,
from the latest clock to the earliest. On the tree before repair (estimated wires, both corners), that
reordering changed the endpoints below a hold slack of 0 and 20 ps as follows:

=================================  ===============  ===============
endpoints                          chains by place  chains by leaf
=================================  ===============  ===============
hold slack below 0 ps, all         3,050            436
hold slack below 0 ps, scan in     2,678            82
hold slack below 10 ps, all        5,608            901
hold slack below 20 ps, all        11,840           7,400
=================================  ===============  ===============

A shift path between flops on one leaf has about 16 ps of hold slack of its own, so the hold margin is now
10 ps. The tree stage then ended at setup WNS 0.0 ps and hold WNS +9.9 ps with 3,954 hold buffers.

Global routing
--------------

=====================  ======================  ==========================================
adjustment M2/M3/M4    result                  layer usage
=====================  ======================  ==========================================
0.55 / 0.45 / 0.35     stopped after an hour   still in its extra iterations
0.40 / 0.35 / 0.30     15 overflow, failed     M2 51.8%, M7 18.9% (demand 324k and 155k)
0.25 / 0.25 / 0.25     0 overflow, 23.4 min    M2 50.3%, M3 50.7%, M4 46.0%, M7 13.2%
=====================  ======================  ==========================================

M6 is at 0.10 in all three. The remaining overflow lay in the lane slices (x = 214 to 224 um), so the
platform's 0.25 stayed. Timing on global-route parasitics, read with the project's SDC in each mode,
was as follows::

   func  slow  setup WNS -12.2 ps (dec_data[125] output), TNS -25.8 ps; hold WNS -38.3 ps
   func  fast  hold WNS -55.7 ps, TNS -7,216 ps (early_write_address of the buffer ports)

The global-route stage repairs setup and slew only, so these hold misses are not repaired.

Detailed routing
----------------

The first try used a limit of 30 passes. It had 49,168 violations after pass 0 (26 min, 12 threads,
peak 39 GB) and was stopped in pass 1 so that a routed database would exist in the time left. It was
started again with ``ROUTE_SETTINGS="DETAILED_ROUTE_END_ITERATION=2 SKIP_ANTENNA_REPAIR_POST_DRT=1"``
in the environment, which stops after three passes (0 to 2) without the post-route antenna repair::

   pass 0  49,168 violations
   pass 1  13,083
   pass 2  11,010   (M3 metal spacing 2,808, M2 eolKeepOut 1,632, M4 eolKeepOut 1,194, shorts 1,891)
   elapsed 1 h 29 min, peak 44.2 GB, wire length 1,165,483 um

Fill, final report and GDS
--------------------------

``make finish`` then wrote 6_final.odb and 6_final.gds (171 MB) from that database. The flow's final
report extracted the routed wires, the 11,010 markers' shorts included, and read the SPEF at each corner
(reports 6_corners.rpt)::

   corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps
   slow -117.5 -16138.5 -46.4 -639.3
   fast 198.0 0.0 -61.2 -6636.8

The flow's own grid analysis, with its default sources on the top straps rather than the bumps, gave a
worst drop of 18.1 mV on VDD and 18.4 mV on VSS. The sign-off run below was started on this GDS.

A repair stage on the routed block was tried on a copy of the global-route database. repair_timing after
``global_route -start_incremental`` stopped with GRT-0703 when it inserted the first buffer, so the stage
is not part of the flow yet.


Whole sign-off run (started, not finished)
------------------------------------------

``signoff run signoff/porpoise_fec.toml -j 7 --out build/signoff/run3`` was started on this GDS. By the
end of the session 26 checks had ended. The rest (mutants, rtl, routing, drc, goals, record and others)
had not, so this is no verdict.

- Passed: lock, design, bench, coverage, gatesim (24 of 24 on both netlists), size, equiv (scan_en = 0),
  structure, crossings, placement, macros, grid, parasitics, corners, power, ir, exceptions, constrained
  and sdc. The static drop at the 44 VDD and 40 VSS bump points was 0.70% on VDD (4.41 mV).
- lvs failed with 577 shorts, VDD to VSS among them, which come from the router's unresolved markers.
- slack failed:
  - setup at SS was -117.5 ps (solver read select to theta_hold), with 450 of 35,709 endpoints missing;
  - dec_data output setup was -11.2 ps;
  - hold was -46.4 ps at SS, -56.5 ps at TT and -61.2 ps at FF (507 endpoints at FF), mostly into
    early_write_address of the buffer ports.
- electrical failed: at SS, 1,207 pins exceed the 320 ps slew limit (worst 712 ps), and one pin is 0.01 fF
  over its capacitance limit at FF.
- clocks failed:
  - core_clk port skew is 79.1 ps at SS against 50 ps, on 55 of 326 port registers (line_data registers
    clocked late);
  - clock slew at TT is 88.8 ps against 60 ps, at 8 of 17,501 pins.
