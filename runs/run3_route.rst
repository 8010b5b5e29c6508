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


Whole sign-off run
------------------

A first whole run (``-j 7 --out build/signoff/run3``) did not end before its session stopped. A second,
``signoff run signoff/porpoise_fec.toml --record -j 6 --out build/signoff/full3``, ran on the same GDS to its
verdict in 40 minutes:

   SIGNOFF FAIL porpoise_fec (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict was FAIL rather than OPEN because the failing checks had no row of their own in the pending list
then; they have since. ``--record`` wrote the run's figures to ``runs/signoff.csv``.

=============  ======  ==========================================================================================
check          result  figures (report.json of build/signoff/full3)
=============  ======  ==========================================================================================
lock           pass    the locked limits are unchanged
design         pass    14 of 14 items
bench          pass    16 of 16 items; 256 cycles a row, latency 580 cycles
coverage       pass    3 of 3 items
mutants        pass    28 of 30 caught (93.3%, at least 85%); control 20 of 20
rtl            pass    7 of 7 items
gatesim        pass    24 of 24 (synthesized and final netlists, four tests, four seeds each)
equiv          pass    6 of 6 items
size           pass    2 of 2 items
structure      pass    6 of 6 items
placement      pass    4 of 4 items
macros         pass    7 of 7 items
grid           pass    7 of 7 items
crossings      pass    8 of 8 items
exceptions     pass    3 of 3 items
constrained    pass    19 of 19 items
sdc            pass    23 of 23 items
parasitics     pass    3 of 3 items
corners        pass    11 of 11 items
power          pass    56.4 mW at SS on the workload (clock 10.3 mW, row buffers 19.3 mW, leakage 1.4 mW)
ir             pass    0.70% on VDD (4.41 mV), 0.72% on VSS (4.53 mV) at the bump points, limit 3%
goals          pass    2 of 2 items
routing        fail    10,269 router markers on the database (see below); 0 opens of 91,548 signal nets
drc            fail    878 markers from the kit's deck (258 rules run); GDS and database agree
lvs            fail    577 shorts, VDD to VSS among them
slack          fail    setup -117.5 ps at SS; hold -46.4 / -56.5 / -61.2 ps at SS / TT / FF
clocks         fail    core_clk port skew 79.1 ps at SS (at most 50); clock-pin slew 88.8 ps at TT (at most 60)
electrical     fail    1,207 pins over the 320 ps slew limit at SS (76 at TT, 53 at FF); one pin 0.01 fF over
=============  ======  ==========================================================================================

Failing items, in short:

- routing: M3 metal spacing 2,637, M2 end-of-line keep-out 1,632, M4 keep-out 1,194, M3 and M4 shorts 698
  and 634, V3 cut spacing 381. Most M3 and M4 items name VDD or VSS; they lie at the M2-M5 via stacks under
  the M5 straps (see the power grid change of run 4).
- drc: M4.AUX.3 (M4 may not bend) 350, M4.S.1 228, M4.S.2 202, V4 spacing 37, V3.S.2 17, M5.S.2 16,
  V5 spacing 11, and a few on M3, M6 and V6. Many lie in one cluster near (228 to 233, 70 to 78) um in the
  lane slices.
- slack:
  - setup at SS is -117.5 ps, from the solver's read_select_bank0 (ungated, 12 tree buffers, clocked at
    466.5 ps) to a solver element's theta_hold_q (behind a clock gate, 10 buffers and the gate, clocked
    at 360.6 ps); 450 of 35,709 endpoints miss.
    dec_data output setup is -11.2 ps (5 of 225 outputs).
  - hold: 54, 197 and 507 endpoints miss at SS, TT and FF, mostly the buffer ports' early_write_address.
    The shift mode gives the same figures.
- clocks: 55 of 326 port registers are more than 50 ps from the mean arrival at SS, all line_data registers
  of the line input (line_data[34] at 487.9 ps against a mean of 408.8 ps). The clock-pin slew misses
  (8 pins, worst buffer_write_data[73]) are on a leaf of the buffer ports' write gate, a gated branch.
- electrical: the worst slews (712 and 621 ps) are on logic inputs, the next on syndrome-slice scan flop
  outputs, on nets whose routes detour around markers.
