Run 8: the global-route stage at the cause of the slew misses
=============================================================

Run 8 answers the first finding of the review of main at c391fd9 (doc/design_review.rst, F1): run 7's
route stage left 471 slew pins (worst 821 ps) and -160.8 ps of setup at SS, and every ECO since started
from that block. It changes the stages from the tree on; the RTL (ff4bdb0), the outline, the
placement and N = 580 stay as they are. The build was seeded with the release build's stages up to the
tree (the same content-keyed stamps), so make ran the scan stitching, the tree and the global-route stage
again.

Calibrated estimate
-------------------

``make rc_calibration`` (flow/rc) compares, net by net, release 1.0's global-route estimate with the
extraction of the block that its route stage routed (5_4_eco_before.spef of the release build) and fits
the estimate's per-layer resistance and capacitance, and the placement estimate's values for signal and
clock nets, on the 18,301 nets whose pins span 20 um or more. ``runs/rc_calibration.rst`` holds the
tables; flow/rc/layer_rc.tcl, which every stage from the scan stitching on reads through
flow/parasitics.tcl, holds the values. Over nets of 20 um and more the extraction over the estimate went
from 1.11, 1.16 and 1.15 (20 to 40, 40 to 80, 80 um and more) to 1.02, 1.04 and 1.01 in capacitance, and
from 0.93, 0.99 and 1.00 to 0.99, 1.03 and 1.03 in resistance; the placement estimate of signal nets
from 1.28, 1.28 and 1.24 to 1.05, 1.05 and 1.01 in capacitance. The 95th percentile of a net's ratio
stays at 1.17 to 1.27 in capacitance: that spread is what the stage's margins cover.
Until run 8 the clock nets' placement estimate took M5's values (19.3 ohm/um), against the platform's
51 ohm/um that would inflate the tree; the extraction of release 1.0 gives 32.2 ohm/um over clock nets of
20 um and more, vias included, which the fit now uses.

The stage's own repairs
-----------------------

flow/global_route.tcl now sets ``SKIP_INCREMENTAL_REPAIR``, and flow/global_route_repair.tcl
(``POST_GLOBAL_ROUTE_TCL``) repairs after the first global routing: slew and capacitance 25% inside their
limits with wires over ``::rc_max_wire_length`` buffered (170 um: on M3, the slowest layer that carries a
tenth or more of the long nets' wire, 0.9 r c L^2 = 180 ps), setup 25 ps past zero at SS, hold 10 ps past
zero without taking setup under 25 ps. Each repair is followed by a legalisation and the incremental
routing of what it moved. flow/global_route_report.tcl then reads the stage's database in a session
with SS, TT and FF loaded, prints setup and hold, counts slew pins over 320 ps and over 240 ps and
capacitance pins over their limit, and fails the stage on any slew pin inside the margin or
capacitance pin over its limit.

Tries, in order (logs ``5_1_grt.log`` of each try, kept beside the build):

1. The script's settings were set inside the procedure that sources it and were not seen by its own
   procedures (``can't read "::grt_slew_margin"``). Before that, the first global routing of the tree of
   that try (per-layer values fitted, placement estimate the platform's) gave setup -500.5 ps and hold
   -21.0 ps at SS, hold -30.1 ps at FF, 2,175 slew and 7 capacitance pins at the limits.
2. The port registers' clock step ran in this stage, after the first global routing: it took the worst
   port register from 42.5 to 20.9 ps of the mean, and the resizer's next repair stopped with
   ``[ERROR EST-0104] inconsistent parasitics state`` on the nets that the step had made through the
   database. The step moved to flow/post_cts.tcl, after the tree and before the tree stage's timing
   repair, where the placement estimate is made again after it.
3. One round each of slew, setup and hold, then slew twice. The slew repair (1,441 slew and 95
   capacitance violations, 55 long wires; 3,391 buffers in 1,362 nets; 1,110 s) took setup at SS from
   -340.4 to -272.5 ps, and its legalisation (cells moved up to 12.6 um) took hold at SS from -38.8 to
   -79.9 ps and at FF from -47.0 to -85.6 ps. Setup reached +25.1 ps in the resizer's view and -42.3 ps
   after the legalisation; the hold repair then placed 14 buffers in 1,585 s for 2,416 endpoints, since
   the setup room it must keep was gone. Stopped.
4. Stopped after the tree, to hold the clock tree's cells in place through the stage's legalisations
   (they had moved with everything else in try 3) and to fit the placement estimate too.
5. Routed (below). Tree stage: the port registers after the tree 46.3 ps from the mean at worst, 21.9 ps
   after the step (mean 379.8 ps at SS on the fitted placement estimate; 353.8 ps in try 3 with M5's
   values). First global routing: 1,422,001 um, no overflow; setup -287.6 ps and hold -53.3 ps at SS,
   hold -53.8 ps at FF, 2,155 slew and 6 capacitance pins; port registers 50.6 ps at worst (one over
   50 ps). With 3,394 tree cells held in place:

   ============================  ==========  ==========  ==========  ===========  ==================
   step                          setup SS    hold SS     hold FF     slew pins    inside the margin
   ============================  ==========  ==========  ==========  ===========  ==================
   first routing                 -287.6      -53.3       -53.8       2,155
   slew (3,526 buffers)          -253.4      -52.9       -76.2       309
   setup, round 1                +25.0       -52.9       -76.2       238
   setup, round 2                +25.0       -52.9       -76.2       238
   hold (89 buffers)             -13.3       +12.7       -9.9        258
   slew again 1 (265 buffers)    -20.6       -12.6       -31.8       25           178
   slew again 2 (46 buffers)     -36.7       -12.6       -31.8       23           78
   slew again 3                  -8.6        -12.6       -31.8       1            16
   slew again 4                  -8.6        -12.6       -31.8       1            14
   ============================  ==========  ==========  ==========  ===========  ==================

   (slack in ps after each step's legalisation and incremental routing; slew pins over 320 ps at any
   corner.) Holding the tree's cells kept hold at SS where it was through the first slew repair, and
   setup stayed at +25.0 ps through its legalisation. The later slew rounds moved registers, whose clock
   wires were routed again, and hold at FF fell from -9.9 to -31.8 ps on scan shift paths between
   gated branches (``lambda_term[39]`` of lane 6 to ``omega_q[21]`` of lane 8, 31.8 ps). The stage took
   43 min 23 s, peak 4.1 GB.

   The stage's report: setup -12.9 ps at SS (TNS -26.3 ps), +104.2 ps at TT, +172.7 ps at FF; hold -12.6
   ps at SS, -23.5 ps at TT, -31.8 ps at FF (TNS -106.6 ps); 1 slew pin over 320 ps (the output port
   ``dec_word[6]``, 326.9 ps), 14 over 240 ps, no capacitance pin over its limit. It failed the stage, as
   it should. Of the 14: five output ports (``dec_word[6]``, ``dec_corrected[2]``, ``dec_data[120:122]``,
   ``dec_mfas[0]``; a BUFx2 output buffer placed up to 125 um from its port, whose net the slew repair
   leaves as it is), two output buffers' outputs, and six inputs of leaf clock buffers on one net of the
   tree (``clknet_2_0_0_core_clk``: a BUFx12 driving six leaf buffers and a delay buffer over about
   100 um, 52.7 fF of wire, 273 to 309 ps).

   Since setup and hold were within 32 ps and the slew pins few, the database was routed as an
   experiment: the stage's stamp was written by hand, and the route stage ran from it with ``make route``
   in a worktree at 70ab35c (the flow as run).
6. Rounds (a2f6fb8 without its output-buffer and last-slew steps, run in a second build beside the
   route of try 5): each round repairs slew and capacitance, setup, then hold, each with its
   legalisation and incremental routing, until a round ends with no slew pin inside the margin, setup
   met at SS and hold met at every corner, at most four rounds. From the same first routing as try 5
   (the runs repeat exactly):

   =====  ==========================  ==========  ==========  ==================
   round  after                       setup SS    hold FF     inside the margin
   =====  ==========================  ==========  ==========  ==================
   1      slew, setup, hold (89)      -13.3       -9.9        683
   2      slew, setup, hold (51)      +22.9       +10.0       124
   3      slew, setup, hold (2)       +25.0       +10.0       72
   4      slew, setup, hold           +25.0       +10.0       17
   =====  ==========================  ==========  ==========  ==================

   The stage's report: setup +15.9 ps at SS, +141.2 ps at TT, +211.4 ps at FF; hold +10.7 ps at SS,
   +6.5 ps at TT, -0.9 ps at FF (TNS -5.7 ps); 2 slew pins over 320 ps (``lambda_term[63]`` of lane 3,
   369.7 ps, and its driver), 17 inside the margin: six output ports and two output buffers, the six
   leaf-buffer inputs of ``clknet_2_0_0_core_clk``, and one other. The output-buffer step did nothing in
   that version: it looked the ports up with escaped brackets and found none, and skipped them without a
   word. It now looks them up by their timer names and stops on a name that is neither a pin nor a port;
   run by hand on that database it sized the six output buffers (BUFx2 to BUFx6f) and left no port
   inside the margin. The pin over 320 ps was left by the last round's hold repair, which sizes cells
   down as well as buffering; the rounds now go to five and, when they end by their limit, slew is
   repaired once more, last. The report now lists clock-net pins inside the margin apart (the stage's
   repairs do not touch clock nets) and fails on those only over the limit.

Detailed routing of try 5
-------------------------

``make route`` in the worktree at 70ab35c, from 20:53, at 13 threads; the sixth to eighth tries of the
global-route stage ran beside it in a second build for part of the time, so its pass times are longer
than alone. ``5_2_route.log``:

=====  ===============  =========  ========
pass   kind             markers    time
=====  ===============  =========  ========
0      optimization     55,305     24:00
1      optimization     13,807     36:34
2      optimization     12,181     32:56
3      optimization     1,051      18:21
4      optimization     232        4:47
5      optimization     107        2:45
6      optimization     13         1:36
7      guides tiles     7          1:19
8      guides tiles     7          1:00
9      stubborn tiles   1          7:34
10     guides tiles     1          0:50
11     stubborn tiles   0          2:17
=====  ===============  =========  ========

Zero markers after 12 passes; the stage took 2:15:55 with a peak of 43.96 GB resident
(``Peak memory: 43958516KB``; the router's own figure 42.9 GB), and the antenna
check after it found no violation. Wire length 1,249,335 um (M2 210,102, M3 352,129, M4 304,864, M5
160,382, M6 181,907, M7 39,949 um; none above M7). Run 7's route stage: 53,645 markers after pass 0,
zero after pass 12, 2:35:17, 1,238,538 um.

The routed block before any ECO
-------------------------------

Sign-off's timing, clocks and electrical checks on the router's database (5_route_drt.odb, as the
route stage wrote it), from the worktree at 70ab35c: ``signoff run signoff/porpoise_fec.toml -D
results=DRT --only slack,clocks,electrical -j 4 --out build/signoff/run8_drt`` (DRT: a folder that
names 5_route_drt.odb as 6_final.odb). Verdict ``SIGNOFF FAIL ... failed: slack, electrical``:

- electrical: no slew pin and no capacitance pin over its limit at SS, TT or FF in either mode (worst
  slew 304.8 ps at SS on ``clkbuf_leaf_3_core_clk/A``, the tree net above; worst capacitance 15.05 fF
  of 23.04 fF). The class failed only on its pending row: ``nothing fails under the pending row
  porpoise_fec:electrical: remove the row``. Release 1.0's route stage left 471 slew pins (worst 821
  ps); release 1.0 after its ECO and ``eco_vt`` 21 at SS, 14 at TT, 11 at FF.
- clocks: passed, core_clk port skew 46.8 ps at SS, 36.8 ps at TT, 36.9 ps at FF (at most 50 ps), with
  no ECO; clock slew 43.3 ps at TT (at most 60 ps).
- slack: setup -32.5 ps at SS (57 of 35,713 endpoints, 755.9 ps in all; worst
  ``read_select_bank1[0]`` to ``theta_hold_q[5]`` of solver element 6), output setup -14.1 ps (2 of 225);
  hold -20.4 ps at SS, -31.8 ps at TT and -40.1 ps at FF (1, 4 and 23 endpoints) in both modes, all on
  scan shift paths, the worst ``lambda_term[39]`` of lane 6 to ``omega_q[21]`` of lane 8 (the path
  that the stage's report had at -31.8 ps at FF).

So the global-route stage's figures carried to the routed block: hold at FF -31.8 ps at global route,
-40.1 ps routed; setup -12.9 ps at global route, -32.5 ps routed; slew 1 pin over 320 ps at global
route (an output port) and none routed.

``make rc_check`` compared that routed block's extraction (5_6_eco_vt.spef, written by ``eco_vt`` before
any swap) with this try's global-route estimate (runs/rc_check_run8.rst, fitting nothing): extracted over
estimated wire capacitance 1.02, 1.04 and 1.02 on nets of 20 to 40, 40 to 80 and 80 um and more (1.12,
1.16 and 1.14 with the platform's values), and 1.00 over all 94,586 nets; resistance 0.99, 1.04 and 1.05.

``eco_vt``
----------

``make eco_vt`` in the same worktree (``ECO_SETTINGS`` at its default ``SKIP_ECO=1``: the router's
database goes to the swaps), 5_6_eco_vt.log: on the stage's extraction the routed block had setup -32.5
ps at SS, hold -20.4 ps at SS and -40.1 ps at FF, and no slew or capacitance pin over its limit. 457
setup swaps (one round; +10.2 ps at SS) and 94 hold swaps (two rounds; hold +4.5 ps at SS, -27.6 ps at
FF), 551 in all, none swapped back; ``eco vt apply: 551 swaps made ...; nets routed again: 0``. The hold
misses left at FF are scan shift paths from a register's output straight into the next register's scan
input, with no cell between them to swap.

After ``eco_vt``
----------------

``make finish`` in the worktree (GDS), then sign-off's slack, clocks and electrical checks on 6_final
(``--only slack,clocks,electrical -j 4 --out build/signoff/run8_final``): ``SIGNOFF FAIL ... failed:
slack, electrical``.

- slack: setup +10.2 ps at SS, +145.6 ps at TT, +198.9 ps at FF; output setup +27.2 ps at SS; hold
  +12.1 ps at SS, -12.6 ps at TT (1 endpoint) and -27.6 ps at FF (6 endpoints, 72.1 ps in all) in both
  modes, all scan shift paths from a register output straight into a scan input across gated branches
  of the tree (worst ``lambda_term[39]`` of lane 6 to ``omega_q[21]`` of lane 8);
- clocks: passed (core_clk port skew 46.8 ps at SS, 36.8 ps at TT, 36.9 ps at FF; clock slew 43.3 ps);
- electrical: no pin over its limit at any corner (worst slew 304.8 ps, worst capacitance 15.15 fF of
  23.04 fF); failed only on its pending row (``remove the row``).

The routing, drc, lvs, ir, power and view checks were not run on this block.

The layout picture of this block (runs/run8_layout.png) is drawn by ``flow/layout_picture.py`` from its
6_final.odb, as release 1.0's picture in the README is.

Later tries of the global-route stage
-------------------------------------

7. a2f6fb8, in the second build: the output-buffer step in each round, right after the slew repair. It
   sized the six output buffers of round 1 (``dec_corrected[2]``, ``dec_data[120:122]``,
   ``dec_mfas[0]`` and, in the version of try 6 by hand, ``dec_word[6]``; BUFx2 to BUFx6f), and the setup
   repair after it stopped with ``[ERROR EST-0104] inconsistent parasitics state``: a cell swapped with
   ``replace_cell`` outside the resizer's own moves leaves the resizer's parasitics inconsistent, as the
   port registers' step had in try 2. The step now runs once, after the last repair, with only the
   legalisation, incremental routing and report after it; the inside-the-margin count is split into the
   pins that the slew repair acts on, clock-net pins and output ports, and the rounds and the last slew
   passes are judged on the first.
8. ae93ae9, in the second build, from synthesis (the reset constraints' change of a2f6fb8 changed the
   synthesis key; the tree's port-register figures and the first global routing came out the same as in
   tries 5 to 7). The stage passed its own report, and make wrote its stamp:

   =====  ==========  ==========  ==========================================
   round  setup SS    hold        inside the margin (slew repair's pins)
   =====  ==========  ==========  ==========================================
   1      -13.3       -9.9        671
   4      +25.0       +10.0       5
   5      +25.0       +10.0       2
   =====  ==========  ==========  ==========================================

   (the stage's own view; hold is the worse of SS and FF.) Four last slew passes left the same two pins
   (the output buffers of ``dec_data[122]`` and ``dec_corrected[2]``), which the output-buffer step then
   cleared with the six port buffers: ``inside the 25% slew margin 0 pins, 6 on clock nets, 0 output
   ports``, setup +25.0 ps and no slew or capacitance pin over its limit. The report session: setup
   +15.9 ps at SS, +141.2 ps at TT, +211.4 ps at FF; hold +10.7 ps at SS, +6.5 ps at TT, -0.9 ps at FF
   (TNS -5.7 ps); no slew pin over 320 ps; inside the margin none on signal nets and the six leaf-buffer
   inputs of ``clknet_2_0_0_core_clk`` (listed); no capacitance pin over its limit. The port registers
   at global route: 50.6 ps at worst (try 5's routed block: 46.8 ps). The report does not judge hold;
   the -0.9 ps at FF, against +10.0 ps in the stage's own session, was not traced.

   Stage times of this try, from synthesis, with the route of try 5 and a CI run on the machine for part
   of it: synthesis 2:29, floorplan 1:25, global placement 2:17, resizing 5:33, detailed placement 3:06,
   tree 9:05, global-route stage 1:09:35 with a peak of 4.2 GB; synthesis start 22:47 to the report's
   end 00:27, 1 h 40 min. Not routed.

What this run decided, and what is open
---------------------------------------

- The slew misses were made at global route, as the review found: with the estimate fitted and slew
  repaired after every change, the block came out of the router with no slew or capacitance pin over
  its limit at any corner, where release 1.0's route stage left 471, and the ECO that routed the whole
  block again is no longer needed for the electrical class. The clocks class passed with no ECO as
  well, with a thin margin: 46.8 ps at SS against 50 ps. The port registers' step now runs after the
  tree on placement estimates with a 20 ps target, and the global-route estimate had put one register
  at 50.6 ps; the step's target was not changed in this run.
- What is left on try 5's block is hold on scan shift paths at TT and FF, which its global-route stage
  had left at -31.8 ps and which ``eco_vt`` cannot mend (no cell on the path). Try 6's rounds met hold at
  global route on those paths (-0.9 ps at FF in its report, and try 8 the same); whether the routed
  block then holds is not measured, since tries 6 to 8 were not routed.
- Not run on any run 8 block: the routing, drc, lvs, ir, power and view checks, and the whole
  ``make signoff``. The rebuild from an empty build in a clean clone on a machine with no swap file, with
  each stage's time and peak memory, is the next run; try 8's stage times (below) and try 5's route stage
  (2 h 16 min, 44.0 GB peak) are the figures it starts from. The machine's 16 GB swap file was on
  during the route, and held about 1 GB while the CI run and the second build ran beside the router, so
  the route alone on a machine with no swap is not yet shown.
