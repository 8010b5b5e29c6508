Run 7: the first detailed routing to zero markers, the ECO on the routed block and the port registers' clocks
================================================================================================================

Run 7 (flow variant ``run7``) takes run 6's placement (registers in every row of each slice, a site of
padding, M5 straps at 9.792 um, M2 and M4 global-route adjustment 0.20) with the one-tree clock stage
of ``flow/clock_trunk.tcl`` (2394ea2), which runs 6 and 7 recorded up to global routing
(runs/run6_route.rst). This session took it through detailed routing with the router's own pass limit,
the ECO stage and the finishing stages.

Detailed routing
----------------

The route stage no longer stops the router after 30 passes: ``ROUTE_SETTINGS`` is empty by default
(b56b225), and the router ends at zero markers or at its own limit of 64 passes. Run 7's router, from the
global-route database of the stages of 2394ea2, at 13 threads (``5_2_route.log``):

=====  ==============  =========  ========
pass   kind            markers    time
=====  ==============  =========  ========
0      optimization    53,645     28:36
1      optimization    13,253     38:12
2      optimization    11,057     33:44
3      optimization    976        20:09
4      optimization    286        5:10
5      optimization    124        2:30
6      optimization    100        1:54
7      guides tiles    55         7:01
8      guides tiles    19         7:50
9      guides tiles    6          2:12
10     guides tiles    3          0:45
11     guides tiles    3          0:22
12     stubborn tiles  0          4:46
=====  ==============  =========  ========

``[INFO DRT-0199]   Number of violations = 0.`` after pass 12; the stage took 2:35:17 with a peak of
44.2 GB (``Peak memory: 44179876KB``), and the antenna check after it found no violation (ANT-0002,
ANT-0001). The wire length is 1,238,538 um.

The first three passes, which rip up every net, left more markers than run 4's (41,902, 9,290 and 7,979),
as run 6's first pass did (52,179). From pass 3 on the router repairs only around markers, and there the
count fell by an order of magnitude in one pass. Runs 3 and 4 were stopped after their third pass, where
the trend was not yet visible; the count after the first passes does not predict whether a run
converges. The attempts to flatten the slices (runs 5 and 6) are kept in run 7's placement, but no run
has routed run 4's placement with the full pass limit, so what each change contributed is not measured.

Extracted timing after routing
------------------------------

The ECO stage extracts the routed block (``5_4_eco_before.spef``) before it changes anything
(``5_4_eco.log``, slack in ps, ``eco before``):

======  =========  ==========
corner  setup WNS  hold WNS
======  =========  ==========
slow    -160.8     13.7
fast    113.4      -19.6
======  =========  ==========

with a setup TNS of -13,429 ps. At global route the same stages had met setup and hold (+0.6 and 0.0 ps,
runs/run6_route.rst). The worst setup path runs from an output register (``dec_data[82]``) to a match
unit's ``mismatch_q[5]`` through an INVx1 that drives 21.9 fF at a slew of 354.9 ps with a delay of 348.7
ps: a long routed net on a cell sized for the estimate. The worst hold path at FF is a line input
register into the frame aligner's ``recent_word[108]``, with 91 ps of clock skew between them.

Port registers' clocks
----------------------

The specification's timing limits hold every register on a port path within 5% of the period (50 ps) of
its clock's mean register arrival, at every corner. ``flow/port_clock.tcl`` finds these registers (fan-out
of the data inputs, fan-in of the outputs, with scan_en and test_mode left out) and measures them with the
same ``::clock_arrival`` procedures that the constraints use for the port budgets. On run 4's final
database and SPEF it found 326 port registers, 55 over 50 ps, the worst 65.1 ps at ``syndrome_bank1[105]``,
with a mean of 438.2 ps at SS: the figures of sign-off's clocks check on the same run.

On run 7's routed block (``port clock before``): 327 port registers, 4 over 50 ps, the worst 114.8 ps at
``early_write_data[122]`` of the buffer ports, with means of 357.1 ps at SS and 226.1 ps at FF. Those
registers sit behind a clock gate (ICGx4) and three BUFx12 levels after it.

The ECO now sets them first. A register later than the mean by more than 20 ps moves up the tree past its
leaf buffers, never above a clock gate, to the first net that reaches it no later than the mean allows. A
register earlier than the mean by more than 20 ps, or one moved too far, gets BUFx2 delay cells in front
of its clock pin, about 18 ps each at SS. On run 7's global-route database with placement estimates, the
script took the worst port register from 114.2 to 38.1 ps. On the routed block it moved 4 late registers
and placed 78 delay buffers (``port clock: mean 357.1 ps at slow; 4 late registers moved up, 0 left (no
buffer above them), 78 delay buffers``).

ECO
---

The first ECO of run 7 ran in one session and was stopped by the kernel's OOM killer in its detailed
routing, at 49.0 GB (``Out of memory: Killed process 13665 (openroad.bin) ... anon-rss:48977396kB``):
the repair session's design, extraction and timing were still loaded under the router. Before that it
had repaired (``5_4_eco.log`` of the first try):

- slew and capacitance: 696 slew and 5 capacitance violations, 857 buffers in 665 nets, 58 cells
  resized;
- setup: 233 endpoints, WNS -103.6 ps to +0.347 ps (234 cells resized, 189 of them by Vt);
- hold: 157 endpoints, WNS -74.1 ps to +3.0 ps with 175 hold buffers;
- legalisation of the 1,360 new, resized or moved cells: largest move 12.3 um; 2,395 nets to route again.

The ECO then ran in two sessions (efe4bb4): ``flow/eco.tcl`` repairs and writes ``5_4_eco_placed.odb``,
and ``flow/eco_route.tcl`` routed it globally (131,757 um for the changed nets) and in detail, keeping the
wires of the routed block. The repair session gave the same figures as the first try. The routing session
alone held 46.1 GB at 13 threads one fifth into its first pass, against 22 GB at that point for the route
stage, which starts from no wires; it was stopped by hand before the kernel would. Two more tries of the
routing session alone, with the block's wires loaded:

==============================================  ==============================  ======================
setting                                         memory                          end
==============================================  ==============================  ======================
6 threads, ``MALLOC_ARENA_MAX=2``               17.9 GB at the first pass's     stopped by the kernel
                                                start, 34.7 GB a tenth in       (34.7 GB, beside the
                                                                                sign-off run)
13 threads, jemalloc (``LD_PRELOAD``)           16.1 GB at the first pass's     stopped by hand
                                                start, 22.2 GB at a tenth in
                                                its log, 35.1 GB resident soon
                                                after
==============================================  ==============================  ======================

The allocator is not the cause: the router holds the routed block itself at this size. The routing
session now removes every signal wire and routes the repaired block from no wires, with the router's own
pass limit (71dc7f4), as the route stage does within 44.2 GB. At the end of the session that version
ran on the repaired placement of the second try (``5_4_eco_placed.odb``), at 13 threads, by hand with the
stage's settings (log ``5_5_eco_route_full.log``): ``eco route: wires of 90820 nets removed``, global
route 1,430,426 um, and a first pass of 51,596 markers in 24:47 with a peak of 40.4 GB (the route stage:
53,645 in 28:36, 38.7 GB). It was stopped in its second pass when the session ended, so the ECO has still
not completed a run; a complete one takes about as long as the route stage (2 h 35 min).

Sign-off of the router's database
---------------------------------

Without the ECO, the finishing stages took the router's database to GDS (``make finish
ECO_SETTINGS=SKIP_ECO=1``), and ``make signoff`` ran the whole sign-off (build/signoff/run7) and the own
checks. Its verdict, ``SIGNOFF FAIL porpoise_fec (not signed off): 22 passed; failed: routing, drc, lvs;
open: slack, clocks, electrical``, failed routing, drc and lvs only on their pending rows:

- routing: ``0 of 92113 signal nets open``, ``0 violations``, ``0 shorts``, ``0 nets above M7``;
- drc: ``ran 258 rules``, no judged marker; 87,990 markers lie in 16 rules that stock blocks break too
  and are not judged; the deck ran on 79 of the die's 392 windows;
- lvs: ``0 shorts``, ``0 of 92115 nets open``, ``0 of 406 ports lack their label on their pin``;
- each: ``nothing fails under the pending row porpoise_fec:routing: remove the row`` (and drc, lvs).

The rows were removed and the whole run repeated with the new list (build/signoff/run7b): ``SIGNOFF OPEN
porpoise_fec (not signed off): 25 passed; open: slack, clocks, electrical``, with the same figures. Open:

- slack: setup -160.8 ps at SS (273 of 35,709 endpoints, 12.75 ns in all), output setup -105.5 ps (13 of
  225), hold -19.6 ps at FF (84 endpoints) in func and shift; setup at TT +41.2 ps and at FF +130.8 ps;
- clocks: core_clk port skew 114.8 ps at SS, 105.0 at TT, 99.5 at FF (4 of 327 port registers); clock-pin
  slew 51.8 ps at TT (limit 60); fabric_clk 2.0 ps;
- electrical: 471 slew pins at SS (worst 821 ps at ``_093081_/B``), 142 at TT, 107 at FF.

Passed among others: IR drop 1.59% on VDD and 1.16% on VSS; power 56.31 mW at SS (row buffers 19.32 mW);
bench 16 of 16; coverage 99.35% of lines and 99.08% of branches; mutants 29 of 30 and 20 of 20. The own
checks: slices (11,792 registers, largest move 0.000 um), utilization 53.98%, clock (core_clk 17,379
sinks, 3,359 tree cells 12 deep, insertion 289 to 510 ps at SS), SLVT share 0.38%.

Why the routed block misses what the estimate met
-------------------------------------------------

Every signal net of two pins or more, with its wire capacitance at SS from the final SPEF against the
estimate of the global-route database (``estimate_parasitics -global_routing`` on ``5_1_grt.odb``) and
against placement estimates (``estimate_parasitics -placement`` on ``6_final.odb``), 88,316 nets:

================  ======  ==========================  ===========================
net length        nets    extracted / global route    extracted / placement
================  ======  ==========================  ===========================
under 5 um        54,974  0.72                        1.08
5 to 10 um        8,348   1.04                        1.20
10 to 20 um       7,174   1.09                        1.24
20 to 40 um       9,380   1.11                        1.28
40 to 80 um       7,484   1.16                        1.29
80 um and more    956     1.16                        1.24
all               88,316  1.09                        1.26
================  ======  ==========================  ===========================

(length: half the perimeter of the net's pins). On nets over 20 um the ratio to the global-route estimate
has a median of 1.17 and a 95th percentile of 1.36. The slew misses sit on nets that were already heavy at
global route: the worst, ``_035558_``, a BUFx2 driving 10 NAND2 inputs over 77 um, has 44.1 fF at global
route and 47.3 fF extracted (14.0 fF on placement estimates). The global-route stage repaired slew (666
violations, 1,585 buffers) before its last incremental routing and its timing repair, and no slew repair
follows them. Two causes for the next run, neither of which this run tested: a slew repair at the end of
the global-route stage, and global-route parasitics scaled to the extraction (about 1.15 on long nets).

Next
----

- Run the ECO stage to its end on run 7 (``make finish FLOW_VARIANT=run7``: repair session about 15
  minutes, routing from no wires about 2 h 35 min, then the finishing stages) and the whole sign-off; this
  is the first ECO that fits in memory and the first routed result of the port-register step.
- Then, for a run of its own: a slew repair at the end of the global-route stage, after its last
  incremental routing, and global-route parasitics scaled towards the extraction, so that the routed block
  needs less of the ECO.
