Run 4: power grid for the router, balanced clock gates, hold repair on global routes
====================================================================================

Run 4 took the synthesized netlist of run 3 (RTL ff4bdb0) through every layout stage again, in the flow
variant ``run4`` (``FLOW_VARIANT=run4`` in the environment), so that run 3's databases stayed in place for
its sign-off run. 8 threads were used up to global routing. What changed, and why:

- Power grid (``flow/floorplan/pdn.tcl``): the M5 straps stand at a sixth of the macro pitch (4.896 um)
  instead of a twelfth (2.448 um). Each strap meets every rail through an M2-M5 via stack, and in run 3 the
  router's M3 and M4 markers against VDD and VSS (about 4,000 of 11,010) all lay within 0.4 um of a strap:
  their x positions modulo the strap pitch fell between 1.2 and 1.6 um from the core edge. signoff's ir
  check had read 0.70% against the 3% limit with the denser straps.
- Slew and capacitance margins of 20% for repair_design (``flow/place.mk``): run 3 had 1,207 slew
  misses at SS on extracted wires.
- Clock gates (``flow/clock_balance.tcl``, from the tree stage's hook): each gate gets a chain of buffers
  at its clock input, so that its registers' mean arrival meets the median of the ungated core_clk
  registers.
- Row buffer clocks (``flow/post_cts.tcl``): each row buffer's clock pin hangs on a BUFx12 of its own,
  placed at the pin, which the register leaf drives.
- Global routing (``flow/global_route.tcl``): hold is repaired there too, 5 ps past zero, and the flops
  keep their size in that repair (the slice registers are FIRM).

Placement and clock tree
------------------------

After detailed placement (ideal clocks, placement parasitics) setup WNS was -2.05 ps (TNS -5.4 ps); the
placement resize had inserted 2,247 buffers in 638 nets under the 20% slew margin.

In the tree stage, ``flow/clock_balance.tcl`` measured the gated branches (slow corner, estimated wires)
against the median arrival of the 3,146 ungated core_clk registers (994.2 ps from the source edge):

=====================  =======================  ==========================
gated branches         before                   after 225 buffers
=====================  =======================  ==========================
mean, early by         29.7 ps                  -1.9 ps (late)
range over 155 gates   -21.3 to 85.0 ps         -21.3 to 9.9 ps
=====================  =======================  ==========================

A buffer gave 22.0 ps in the first round. The repair that follows in the hook started from setup WNS
-166.3 ps (a clock gate's enable in the frame aligner) on 482 endpoints and ended at 0.0 ps; hold had 1,592
endpoints and took 3,194 buffers (run 3: 3,954), and the stage ended at hold WNS +6.0 ps. The stage took
6 minutes.

Global routing
--------------

The first try failed at the stage's last placement check: the repair had sized a FIRM slice register up to
SDFHx2 over a tap cell. The stage now keeps flops at their size (``set_dont_use`` on SDFH and SDFL x2 to x4)
and buffers their nets instead. The second try routed with 0 overflow (extra iterations 15, 463 s):

=====  =========================  =====================
layer  usage run 3 (0.25, M6 0.1)  usage run 4
=====  =========================  =====================
M2     50.3%                      48.6%
M3     50.7%                      48.1%
M4     46.0%                      45.5%
M5     31.8%                      29.9%
M6     40.8%                      38.4%
M7     13.2%                      11.5%
=====  =========================  =====================

The wider strap pitch gave M3 4.6% and M5 5.8% more routing resource than run 3. The repair on global routes
fixed 808 slew misses with 1,967 buffers and 64 resizes. Setup then started at -149.9 ps on 319 endpoints
and ended at +0.045 ps. Hold had 449 endpoints and ended at +5.0 ps with 101 buffers. The stage took
46 minutes.

Detailed routing
----------------

A first try with the default limit of 30 passes (12 threads) ended pass 0 with 41,902 violations in
27 minutes (run 3: 49,168), at a peak of 38.1 GB:

===============  =====  =====  =====  =====  =====  =====
type             M2     M3     M4     M5     V3     V4
===============  =====  =====  =====  =====  =====  =====
eolKeepOut       9,462  2,460  2,368  237
short            4,778  2,025  1,313  323    45     44
recheck          3,349  2,357  1,079  402
metal spacing    1,241  3,422  1,302  222
end of line      1,841  727    475    44
cut spacing                                  789    450
===============  =====  =====  =====  =====  =====  =====

That try was stopped in pass 1: a router that does not finish writes no database, and the run had to reach
GDS and a whole sign-off run in the time left. It was started again with
``ROUTE_SETTINGS="DETAILED_ROUTE_END_ITERATION=2 SKIP_ANTENNA_REPAIR_POST_DRT=1"``, the three passes of
run 3, so that the two runs can be compared pass for pass.

ECO stage, tried on run 3's routed database
-------------------------------------------

``flow/eco.tcl`` (the ``eco`` stage, between ``route`` and ``finish``) was run on a copy of run 3's routed
database with 4 threads and one router pass. On the extracted wires it started from setup WNS -117.5 ps at
SS and hold WNS -61.2 ps at FF. Its repairs then did the following:

- repair_design fixed 1,127 slew and 4 capacitance misses (895 buffers, 556 resizes);
- repair_timing brought setup to +0.02 ps (363 resizes, 275 of them Vt swaps);
- hold repair brought hold to +3.0 ps with 1,201 buffers.

Two placement faults showed on the way, and both are fixed in the script:

- Legalisation failed while resized cells were locked in place. Only cells with their routed master and place
  are locked now.
- Slice registers that had been sized up could not move from their FIRM places. Flops now keep their size.

2,951 cells were new, resized or moved, and the wires of 6,025 nets were removed. Global routing then gave
guides with 0 overflow. The router's first pass walked the whole die. It reported 0 violations at 10% and at 20%, which it
reached after about 20 minutes with 4 threads, and it was stopped there. So whether it kept the remaining
wires unchanged was not checked. The end of the script (fill,
extraction, the database) has therefore not run yet. Run 4 skips the stage (``ECO_SETTINGS=SKIP_ECO=1``),
because its routing is stopped after three passes, and the ECO's router would take on every marker left.

With three passes (12 threads, 1 h 29 min, peak 41.6 GB), against run 3's three passes:

=======  ==========  ==========
pass     run 3       run 4
=======  ==========  ==========
0        49,168      41,902
1        13,083      9,290
2        11,010      7,979
=======  ==========  ==========

Of the 7,979 markers after pass 2, 1,963 name VDD or VSS (run 3: about 4,000). M3 spacing to a supply net
fell from 2,486 to 1,254. The rest are signal markers, mostly M2 end-of-line keep-out (1,479), M4 keep-out
(855) and M3 keep-out (570). They lie in the syndrome slices (x below 60 um) and the lane slices (x 200 to
240 um), as in run 3.

Finish and the flow's final report
----------------------------------

``make finish`` ran with ``ECO_SETTINGS=SKIP_ECO=1``. The flow's final report on the extracted routed wires
(each corner's SPEF read by itself) gave the following, with run 3 alongside:

===================  ==================  ==================
figure               run 3               run 4
===================  ==================  ==================
setup WNS, SS        -117.5 ps           -97.9 ps
setup TNS, SS        -16,139 ps          -10,718 ps
hold WNS, SS         -46.4 ps            +5.3 ps
hold WNS, FF         -61.2 ps            -9.1 ps
hold TNS, FF         -6,637 ps           -70.6 ps
===================  ==================  ==================

The worst setup path is the same kind as in run 3. It runs from the solver's read_select_bank0 (ungated,
clocked at 475.4 ps) to a solver element's delta_hold (gated, clocked at 392.3 ps). The balance in the tree
stage had brought the gated branches level on estimated wires. On extracted wires, the gated capture is still
83 ps ahead of the ungated launch (run 3: 106 ps). So the balance has to be measured again on routed
parasitics, in the ECO stage or from global routes.

Whole sign-off run
------------------

``make signoff`` ran with ``FLOW_VARIANT=run4``, ``SIGNOFF_FLAGS=--record``, ``SIGNOFF_CORES=12`` and
``SIGNOFF_OUT=build/signoff/run4`` (so ``signoff run ... -D results=.../run4``):

   SIGNOFF OPEN porpoise_fec (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ===================================  =========================================
check          run 3 (build/signoff/full3)          run 4 (build/signoff/run4)
=============  ===================================  =========================================
routing        10,269 router markers                7,341 router markers
drc            878 deck markers                     459 deck markers (M4.S.2 170, M4.AUX.3 122,
                                                    M4.S.1 116, V4 25)
lvs            577 shorts                           556 shorts (VDD to VSS among them)
slack          setup -117.5 ps SS; hold -61.2 ps    setup -97.9 ps SS; hold -9.1 ps FF (33
               FF (507 endpoints)                   endpoints, the row buffers' address inputs);
                                                    hold at SS and TT met
clocks         port skew 79.1 ps; clock slew 88.8   port skew 65.1 ps SS (55 of 326 port
               ps TT                                registers); clock slew 39.0 ps, met
electrical     1,207 slew pins at SS                156 slew pins at SS (worst 584 ps)
ir             0.70% VDD, 0.72% VSS                 0.92% VDD, 0.96% VSS (limit 3%)
power          56.4 mW                              56.7 mW at SS on the workload
mutants        28 of 30, 20 of 20                   28 of 30, 20 of 20
=============  ===================================  =========================================

The other checks passed in both runs. They include lock, design, bench (latency 580 cycles, 256 cycles a
row), coverage (lines 99.35%, branches 99.08%), rtl, gatesim (24 of 24), equiv, crossings, sdc, constrained,
exceptions, placement, macros, grid, parasitics, corners and goals. The whole-run clock figures were core_clk
latency 438.2 ps and skew 108.9 ps at SS. ``--record`` wrote the figures to ``runs/signoff.csv``.

The project's own checks after it, on run 4's final database and netlist:

- xcheck passed.
- slices passed: 11,792 registers, largest move 0.000 um.
- utilization passed: 53.98%.
- clock passed: core_clk 3,120 tree cells, 13 deep, slow insertion 370 to 541 ps.
- vt_share passed: SLVT 0.92%.
- scan shift passed: 9 chains through run 4's final netlist, 4,351 bits checked at the expected inversion
  (598 s).

``make signoff`` reported every step passed. signoff's OPEN verdict exits with 0, because each open check has
its pending row.
