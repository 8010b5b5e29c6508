Clock tree trials on release run 4's placement
==============================================

Release run 4's tree (the tree builder's, then ``flow/clock_trunk.tcl`` and ``flow/clock_balance.tcl``)
had 3,369 cells 13 deep, an insertion of 335 to 459 ps at SS on the calibrated placement estimate, 9.85 mW
of clock network power in sign-off and 2,107 hold buffers at global route on scan shift inputs across its
clock gates. The tree is now built by ``flow/clock_tree.tcl`` (specification, Clock tree). Each trial
below ran the tree stage (``flow/cts.tcl``) on a copy of release run 4's ``3_place.odb``, the database
that its own tree stage read, in a variant folder of a scratch build at 4 threads. Some went on through
the global-route stage, some only through a global routing and its estimate in a session of their own
("first routing" below), and trial 4 was routed.

The figures come from the project's clock check (``make check-clock`` with no extraction, so on the
calibrated placement or global-route estimate; its insertion range takes the early derate on the
earliest pin and the late derate on the latest, so about a tenth of it is on-chip variation), from the
stage logs, from sessions of one corner each for the slews, and from ``runs/clock_tree/si_buffers.py``,
which counts the buffers between each scan flop's SI pin and the flop that drives it.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - tree
   * - run 4
     - release run 4's tree (its own ``4_cts.odb``, ``5_1_grt.odb`` and final block)
   * - 1
     - gate copies for groups of at most 28 registers within 36 um, ICGx4; ungated groups on BUFx8; taps of ten leaf drivers on BUFx12; three trunk halvings; no delay cells
   * - 4
     - leaf groups by load (ICGx4 and BUFx8 under 22 fF, 30 um); taps and then leaves delayed by BUFx2 towards the 90th percentile of the branch means
   * - 5
     - ICGx5 and BUFx12 leaves under 16 fF; BUFx16f taps under 40 fF and 30 um; a trunk for fabric_clk
   * - 6
     - as trial 5 with four trunk halvings
   * - 7
     - trial 6's tree, with its taps delayed again on the global routes in the global-route stage
   * - 8
     - three halvings, ICGx5 leaves under 16 fF, BUFx24 taps under 60 fF
   * - 9
     - three halvings, ICGx5 and BUFx12 leaves under 19 fF, BUFx12 taps under 32 fF (kept)

Trials 2 and 3 were stopped at the tree: groups of 32 registers with tap delays alone left the spread as
it was (301 to 365 ps before, 312 to 376 ps after), and leaf groups no wider than 20 um made 983 leaf
drivers and 808 delay cells.

Tree stage
----------

Calibrated placement estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - 1
     - 4
     - 5
     - 6
     - 8
     - 9
   * - core_clk tree cells
     - 3,369
     - 852
     - 1,248
     - 1,578
     - 1,485
     - 1,585
     - 1,372
   * - buffers, gates, delay cells
     - 2,633, 159, 577
     - 225, 626, 1
     - 288, 704, 256
     - 370, 917, 291
     - 371, 918, 196
     - 337, 917, 331
     - 340, 820, 212
   * - depth
     - 13
     - 8
     - 9
     - 9
     - 10
     - 9
     - 9
   * - insertion at SS
     - 335 to 459
     - 261 to 361
     - 277 to 361
     - 278 to 370
     - 277 to 368
     - 273 to 362
     - 277 to 367
   * - insertion at FF
     - 204 to 306
     - 167 to 228
     - 173 to 233
     - 176 to 245
     - 177 to 241
     - 175 to 235
     - 172 to 235
   * - port registers from their mean
     - 21.9
     - 19.5
     - 15.6
     - 16.8
     - 18.9
     - 14.7
     - 19.8
   * - register clock pin slew SS, TT
     - --
     - --
     - 85.3, 58.1
     - 52.2, 36.0
     - 52.3, 36.1
     - --
     - 62.5, 42.6
   * - worst tap input slew at SS
     - --
     - --
     - 89.2
     - 143.7
     - 66.4
     - --
     - 108.2
   * - after the stage's repair: setup,
     - -11.6,
     - -9.2,
     - 0.0,
     - 0.0,
     - 0.0,
     - -0.8,
     - -6.9,
   * - hold, hold buffers
     - +6.7, 2,071
     - +9.3, 977
     - +7.5, 844
     - +6.6, 1,011
     - +7.3, 904
     - +10.0, 914
     - +8.0, 836

The port registers' figure is after the port registers' step. Trial 4's register clock pins reached
58.1 ps at TT against the 60 ps limit; the leaves of trials 5 to 9 are ICGx5 and lighter. Trial 5 put 126
taps under eight region buffers, which the fourth halving of trial 6 cured at the tree stage.

Global route
------------

Global-route estimate. Run 4, 1, 4 and 7 are whole global-route stages; the columns "4 first" and
"8 first" and "9 first" are a global routing of the trial's tree-stage database with the flow's
adjustments, then the taps delayed again on those routes (``clock_tree::balance``), legalised and
routed again incrementally, in one session.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - 1
     - 4
     - 7
   * - stage time (4 threads)
     - 1:38:19
     - 58:03
     - 57:53
     - 1:01:06
   * - setup at SS after the first routing
     - -287.6
     - -179.0
     - -138.3
     - -278.7
   * - insertion at SS (clock check)
     - 314 to 521
     - --
     - 272 to 404
     - 292 to 426
   * - late arrivals at SS, first routing
     - --
     - --
     - --
     - 321 to 427
   * - ... after the taps were delayed again
     - --
     - --
     - --
     - 341 to 427
   * - port registers from their mean at SS
     - --
     - 40.4
     - 29.4
     - 41.0
   * - hold chains on SI pins (scan step)
     - 2,107 at 1,400 pins
     - 897 at 658 pins
     - 189 at 132 pins
     - 258 at 174 pins
   * - all buffers ahead of SI pins: hold, all
     - 3,363, 4,023
     - 995, 1,110
     - 278, 392
     - 355, 472
   * - report: setup SS, hold SS, TT, FF
     - +16.1, +17.9, +14.8, -0.9
     - +23.1, +28.3, +17.5, +8.4
     - +25.1, +27.2, +17.0, +6.4
     - +22.6, +28.9, TT not run, +6.4

Trial 1 gives hold chains to scan shift inputs across clock gates, as release run 4 did; the others give
them only across taps (runs/scan_hold_movement.rst). Trial 7's taps got 207 delay cells at 93 places
towards a target of 398.4 ps, which moved the median arrival from 347 to 388 ps and left the latest where
it was.

.. list-table::
   :header-rows: 1

   * - first routing, then taps delayed again
     - 4 first
     - 8 first
     - 9 first
   * - late arrivals at SS, first routing
     - 317 to 406
     - 333 to 424
     - 322 to 421
   * - port registers from their mean
     - 28.8
     - 31.7
     - 42.0
   * - delay cells added, places
     - 69, 62
     - 44, 44
     - 169, 105
   * - late arrivals after
     - 332 to 395
     - 340 to 424
     - 329 to 441
   * - port registers from their mean after
     - 22.6
     - 28.8
     - 56.3

On the global routes the trunk and tap nets that cross the lane slices go far round their horizontal
congestion. Trial 6's net from the north-east trunk-2 buffer (204.4, 104.2 um) to its two trunk-3
buffers, 69 um of half-perimeter, was routed through 241 um of guides up to the north edge and back,
and arrived 44 ps after its driver's output with a slew of 134.8 ps; a region buffer's net of trial 4
with 18 taps took 54 ps to its far tap, against 14 ps on the placement estimate. Against the tree stage,
trial 4's leaf drivers arrived up to 51.5 ps later on the global routes, by region: under 5 ps in the
south and the middle, 14 to 30 ps in the north-west (syndrome slices) and 38 to 42 ps in the north of the
lane column. A clock layer range for the global router (``set_routing_layers -clock M4-M7``) changed no
route. Delaying the early taps again on the global routes evens the regions out but cannot pull the late
ones in, and the incremental routing that follows moves other clock nets: trial 9's latest arrival went
from 421 to 441 ps. The global-route stage therefore does not delay taps again, and the tree kept is
trial 9's.

The issue's targets for the tree were an insertion of at most 400 ps and a spread of at most 100 ps at
SS on the calibrated estimate at the tree and global-route stages. Every trial met both at the tree
stage; on the global routes none met the spread, and only trial 4 came near the insertion (272 to 404
ps in the clock check, 332 to 395 ps of late arrivals after the taps were delayed again). The limit is
the global router's detours of clock nets across the lane slices, which no setting of the tree changed.

The kept tree in the committed flow
-----------------------------------

The committed tree stage and global-route stage (7cbb462's ``flow/cts.tcl`` and
``flow/global_route_repair.tcl``) ran on release run 4's placement in a variant of the scratch build.
The tree stage gave trial 9's figures to the picosecond (1,014 leaf drivers, 340 buffers, 820 gates and
212 delay cells, port registers 19.8 ps from their mean). The global-route stage's first routing then
put the latest arrivals at 458.6 ps and the earliest at 312.9 ps at SS, and ``dec_valid``, an output
port register, 65.1 ps after the port registers' mean, where the separate global routing of trial 9 had
read 421 ps and 42.0 ps. The two routings differ only in the stage's own order of commands, so the
clock nets' detours move by tens of picoseconds from one global routing to the next, and a port
register can lie outside the specification's 50 ps on the global routes. The stage then ended (1:00:14)
with setup +25.2 ps and hold +28.2 ps at SS, but its report failed it: the inputs of seven taps under
one region buffer reached 315 to 322 ps of slew at SS (``core_clk_tap_296/A`` 321.9 ps and
``core_clk_tap_293/A`` 320.0 ps over the 320 ps limit), the region net having been routed round the
congestion, and four such pins were over the limit at every corner. Trials 4, 6 and 7 had passed the
same report. As committed, the flow stops at the global-route stage on release run 4's placement, and
the release run needs the clock nets routed ahead of the signals, or lighter region nets, first.


Two more global routings of trial 9's tree-stage database were made in sessions of their own. With the
global router's CUGR option the late arrivals spread from 404 to 551 ps at SS and 19 port registers lay
over 50 ps from their mean, worse than the default router. With every signal net set aside (marked
special) so that only the 1,389 clock nets were routed, the tree read 308.6 to 366.2 ps of late arrivals
and port registers within 25.9 ps of their mean, the placement estimate's figures: the detours come from
the signals' congestion and not from the tree's shape. Routing the clock nets first and the signals
around them is therefore the next step. A first attempt in the same session, which cleared the special
mark and added each signal net to an incremental global routing (``grt::add_net_to_route`` between
``global_route -start_incremental`` and ``-end_incremental``), routed no signal net, so the signals'
timing in that session (worst setup +170 ps) means nothing. A second attempt, which disconnected and
connected again one pin of each signal net inside the incremental window so that the router would take
the net as changed, stopped with a segmentation fault in the incremental routing.

Routed trial
------------

Trial 4's global-route database was routed in the same scratch build (the route stage with 13 threads,
then ``eco_vt`` and the finishing stage, as the flow runs them), and judged by ``signoff run
signoff/porpoise_fec.toml --only parasitics,slack,clocks,electrical,power,placement,routing -j 4`` on
its results. The detailed router took 46 min 19 s at a peak of 21.3 GB and ended with 0 markers after ten
passes, against 3 h 8 min and 42.5 GB on release run 4. ``eco_vt`` read setup -31.4 ps at SS and hold
-2.5 ps at FF before its swaps (release run 4: -40.6 and -6.3 ps) and made 321 swaps.

.. list-table::
   :header-rows: 1

   * - sign-off, func
     - release run 4
     - trial 4 routed
   * - setup at SS
     - +10.8 ps
     - +11.8 ps
   * - hold at FF
     - +3.1 ps
     - +3.5 ps
   * - power at SS on the workload
     - 57.05 mW
     - 52.06 mW
   * - clock network power
     - 9.854 mW
     - 5.638 mW
   * - core_clk port skew SS, TT, FF
     - 47.3, 35.5, 35.7
     - 36.5, 31.0, 27.8
   * - clock slew at TT
     - 43.8 ps
     - 65.4 ps (fail)
   * - clock check on the extraction, SS
     - 281 to 480 ps
     - 248 to 384 ps
   * - wire
     - 1,254,063 um
     - 1,165,938 um

Placement, routing (6 of 6), parasitics, slack (36 of 36), electrical (13 of 13) and power passed.
Clocks failed on the register clock pin slew at TT, 30 of 17,501 pins over 60 ps, the worst at slice 3's
``syndrome_bank1[44]``; trial 9's lighter ICGx5 leaves take the tree stage's worst from 58.1 to 42.6 ps at
TT. The other checks of a whole sign-off were not run on this block. On the extraction the clock check's
spread is 136 ps, as on the global routes (132 ps), so the global-route estimate's late regions are real.

Trial 4's routed block also gave the scan shift inputs' hold movement with the new tree (``HOLD_GROUP=tap``
in runs/scan_hold_movement/, grouped by tap): at FF, over all 17,501 SI endpoints, at most -25.3 ps with a
clock part of at most -8.1 ps, against -24.2 and -19.0 ps on release run 4; across taps (191 endpoints)
-25.3 ps with a clock part of -6.3 ps; below one tap -14.5 ps. The 30 ps margin across taps and the
10 ps repair margin below one tap stand; ``eco_vt`` closed the rest (hold +3.5 ps at FF).

``si_buffers.py`` stops on a database that is not there ("no database") and on one without scan flops
(release run 4's ``1_synth.odb``, "no scan flops").

Not run: a whole sign-off of trial 4's routed block (drc, lvs, equivalence, the bench on its netlist and
the rest), and any routing of trials 5 to 9.

Clock nets routed first
-----------------------

The global-route stage (``flow/global_route_repair.tcl``, a126453) takes the routing of every net at once
and then routes the nets again in three incremental rounds. The router routes a net again only when its
pins change, and keeps every other net's wires on its grid. In the first round every clock and signal net
gives up its pins for the moment, which takes every route off the grid; in the second the clock pins come
back, and the clock nets are routed with only each other's wires on the grid; in the third the signal pins
come back, and the signal nets are routed around the clock routes. The stage stops if the third round
changes the clock routes' length. Pins taken off and put back outside the resizer leave its estimate of
global-route parasitics inconsistent, so that the next ``repair_design`` stops with EST-0104 however often
that estimate is made again; an estimate from placement in between clears it
(``runs/clock_tree/est_state_gcd.tcl`` on the flow's small example design). The first committed form
(3f0f698) took only the signal pins off and made each clock net anew under its own name, in two rounds;
release run 6's first try stopped on EST-0104 with it, and so did its second try with the three rounds
before the estimate from placement was added.

Before 3f0f698 the stage routed the clock nets alone in a routing of their own, with the signal nets set
aside (marked special), wrote their segments (``grt::write_segments``), and after the routing of every net
read them back in place of that routing's clock routes (``grt::read_segments``), followed by an empty
incremental round that writes the database's guides. That left the router's grid without any net's usage
for every incremental routing after it, so that the repairs' nets were routed as if the block were empty,
and release run 5's detailed router crawled (runs/release_run5.rst). The two experiments below, in
``runs/clock_tree/``, ran standalone on release run 5's tree-stage database (25f8195) at 4 threads, with the
stage's layer adjustments. The heatmap is the router's congestion map (``gui::dump_heatmap Routing``; it is
filled only in a GUI session, here without a display), one value per GCell of 0.57 um, stopping at 100%;
``heat_summary.py`` gives the mean over the 119,064 GCells and ``clock_routes.py`` the clock nets' planar
length.

.. list-table:: ``grt_read_segments.tcl``
   :header-rows: 1

   * - state of the router
     - mean usage
     - GCells at 100%
   * - after the routing of every net
     - 70.58%
     - 1,170
   * - after an empty incremental round
     - 70.58%
     - 1,170
   * - after ``read_segments`` of that routing's own segments
     - 70.58%
     - 1,170
   * - after ``read_segments`` and an empty incremental round
     - 41.84%
     - 234

``grt_two_rounds.tcl`` is the two-round form of 3f0f698 (signal pins off and clock nets made anew, then
signal pins back).

.. list-table:: ``grt_two_rounds.tcl``
   :header-rows: 1

   * - state of the router
     - mean usage
     - clock nets, planar
     - clock routes identical to their own routing's
     - largest clock detour
   * - clock nets alone (signals set aside)
     - 42.70%
     - 37,010 um
     - 1,364 of 1,364
     -
   * - every net at once
     - 70.58%
     - 37,751 um
     - 632
     - +75.8 um (a lane 11 bank gate's copy), +64.4 um (``core_clk_h0_net_213``)
   * - first round (signal pins off, clock nets anew)
     - 42.70%
     - 37,021 um
     - 309
     - +2.9 um
   * - second round (signal pins back)
     - 70.45%
     - 37,021 um
     - 309, and all 1,364 as in the first round
     - +2.9 um

The first round routes the clock nets as short as their own routing (the routes differ in place, not in
length), and the second leaves them as they are. The second round took 381 s beside three other jobs; the
routing of every net 480 s.

The first way (7fc6427) was measured against the routing of every net at once. Both were run on one database, the tree stage of 25f8195 in the release run's clone (build of
``make signoff``), at SS on the calibrated estimate, before any repair of the global-route stage:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - tree stage
     - every net at once
     - clock nets first
   * - register clock pin arrivals
     - 324.7 to 363.7 ps
     - 323.9 to 424.0 ps
     - 313.3 to 359.8 ps
   * - port registers from their mean, worst
     - 14.8 ps
     - 42.5 ps (``dec_data[99]``)
     - 16.2 ps
   * - wire of the routing
     -
     - 1,377,220 um
     - 1,379,328 um (clock nets alone 51,397 um)

Routed first, the tree keeps its tree-stage shape on the global routes and meets the insertion (400 ps)
and spread (100 ps) targets there. The routing of every net at once was stopped after its first report,
and the clock-first variant (``FLOW_VARIANT=cf``) after its first report as well; the release run's own
global-route stage (release run 5) then ran with 7fc6427.
