Release run 6: 25f8195 to a126453 (session 16)
==============================================

Release run 5's clone (a clean clone of main under /var/cache, ``build/`` empty at its start, no swap file,
no environment override) kept its stages up to the tree, which 25f8195 built there (runs/release_run5.rst).
It was brought to a126453, which changes only the global-route stage's scripts after the tree, and ``make
signoff`` ran from the global-route stage on, finding the stamps of the tree and every stage before it with
their keys. Two earlier tries of this stage in the same clone stopped in the first ``repair_design`` with
EST-0104 (3f0f698 at 06:22, 9de0147 at 06:53; runs/clock_tree.rst, Clock nets routed first); the third
started at 07:25. Times are those of the stage stamps and of each step's log line ("Elapsed time", "Peak
memory").

=========================  ==========  ===========  =======================================================
stage                      ended at    wall time    peak memory (largest step)
=========================  ==========  ===========  =======================================================
tree (release run 5)       00:24:18    6:39         (no line in its log)
global route               09:29:57    2:04:40      4.2 GB (stage 2:01:08, its report about 3 min)
route                      10:15:37    45:40        21.4 GB (detailed routing 45:09 at 13 threads)
=========================  ==========  ===========  =======================================================

The global-route stage (its log's step lines):

- routing of every net: 683 s, 1,377,220 um, no overflow; clock nets then routed again alone: 36,988.4 um
  planar (37,597.8 um in the routing of every net), and the 294,433 pins of 86,612 signal nets connected
  again and routed around them;
- first routing: setup -484.1 ps at SS, hold -3.8 ps at FF, 2,590 slew and 12 capacitance misses; the tree
  313.3 to 359.5 ps at SS (1% 321.8, median 341.7, 99% 356.4 ps), port registers within 15.7 ps of their
  mean (``line_valid[33]``);
- round 1: the slew repair inserted 2,916 buffers in 1,189 nets (3,606 s, against 1,018 s for 2,860 in
  release run 5, whose grid was empty for it), setup +25.1 ps at SS; the hold repair 95 buffers and the
  scan step 238 at 167 scan shift inputs across taps; hold +9.8 ps at FF, 442 pins inside the slew margin;
  round 2: 160 slew buffers, 1 hold and 2 scan buffers, 75 pins; round 3: 30 slew buffers, 2 pins left,
  which rounds 4 and 5 and four last slew repairs did not remove; four output buffers went to BUFx6f,
  after which no pin was inside the margin;
- the stage's report on the written database: setup +25.1, +140.9 and +201.7 ps at SS, TT and FF, hold
  +30.1, +17.9 and +10.0 ps, no slew pin over 240 ps on signal or clock nets, no capacitance pin over its
  limit, at every corner.

The route stage started at 09:29:57 with 13 threads. The router's markers after each pass: 43,050, 8,966,
7,780, 487, 90, 23, 22, 22 and 0 (passes 0 to 8), 1,201,026 um of wire; no antenna violation. Release run
5, whose global-route stage read the clock routes in with ``grt::read_segments``, had 87,808 after pass 0
and 96 after pass 20.

``eco_vt`` started from the routed database with setup -37.1 ps at SS and hold -1.6 ps at FF. Its first
session swapped 421 cells to a faster threshold voltage (+11.2 ps at SS), the second 8 for hold at FF (+3.5
ps), and the third found nothing left; 429 swaps in all, stamp 10:26:00. The finishing stage ended at 10:40:09
with the layout picture, and ``make signoff`` then ran the whole sign-off on the results, the project's own
checks and the views.

Sign-off (build/signoff/full in the clone, 2,676 s) passed 26 checks and failed two. It is not signed off.

=====================  ==========================================================================
check                  result
=====================  ==========================================================================
goals                  FAIL: die_area_um2 38,757 (the frozen outline's goal is 38,426.0 to 38,427.6)
record                 FAIL: cell area 15,509 um2 (recorded 16,052), power 53.36 mW (57.05),
                       timed endpoints 73,723 (71,873), wire 1,201,027 um (1,254,060)
slack                  PASS: setup +11.2 ps at SS, hold +3.5 ps at FF (func and shift modes)
clocks                 PASS: port skew 20.5 ps, clock slew 52.2 ps, core_clk latency 300.5 ps at SS
power, ir              PASS: 53.36 mW on the workload, 1.57% (9.88 mV) drop
drc, lvs, routing      PASS: no DRC violation beyond the stock markers, LVS clean, no open or short
bench, gatesim, rtl    PASS: 16 of 16, 24 of 24, 7 of 7 items
=====================  ==========================================================================

The project's own checks passed: xcheck, slices, utilization (53.97% of a 271.728 x 136.080 um core), clock
(core_clk 1,342 tree cells, slow insertion 252 to 351 ps), SLVT share 0.95%, scan shift through 9 chains and
flow timing (80 endpoints within 0.00 ps of sign-off). The views were written and read back without a
failure.

The die-area failure has one cause. ``flow/floorplan/outline.py`` sized the core from each synthesized
netlist at 54% utilization, and the mends of 25f8195 had grown the netlist to 14,179 um2, so the outline came
out at 276.048 x 140.400 um instead of the frozen 274.752 x 139.860 um. Commit 524f224 holds the frozen
outline (54.44% for this netlist) and stops the flow above 58%. The record failure follows from the new
netlist and layout, and is renewed with ``--record`` on the next passing run. Release run 7 rebuilds every
stage after synthesis in that outline.
