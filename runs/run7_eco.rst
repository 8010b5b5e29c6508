Run 7 with the ECO: repair on the extracted routed block and routing with the routed nets' own guides
=======================================================================================================

Run 7 (flow variant ``run7``) was routed to zero markers by the route stage and signed off without the ECO
(runs/run7_route.rst): setup -160.8 ps at SS, hold -19.6 ps at FF, 471 slew pins at SS and core_clk port
skew 114.8 ps, all on its extracted routed wires. This record is of the ECO stage of 0299085 run to its
end on that database (``make finish FLOW_VARIANT=run7``; log of the make ``finish_run7.log`` in the build
cache, stage logs ``5_4_eco.log`` and ``5_5_eco_route.log``).

What changed in the ECO (0299085)
---------------------------------

A fresh global route of the repaired block, as the routing session of 71dc7f4 ran it, gave 33,510 of the
90,820 nets that the repair had left routed other guides than the ones that they had been routed and
extracted in (a trial on the repaired placement of session 5: ``guides of 90820 routed nets restored
(57310 of them equal to the new global routes)``). The repairs were computed on the old wires, so a new
route of a third of the nets would move the slack that they had reached. Now:

- the routing session (``flow/eco_route.tcl``) keeps every routed net's own guides, in their order, runs
  the global router for all nets with the stage's layer adjustments, and puts the kept guides back in
  place of the new ones, so that only the nets without wires take new guides;
- the repair session (``flow/eco.tcl``) removes the wires of every net whose pins changed, not only of
  the nets on new, resized or moved cells: pin swaps and removed buffers change a net's pins on cells
  that stay where they were (``eco: 5 more nets whose pins changed`` on run 7);
- the repairs go to 10 ps of setup margin and 8 ps of hold margin (before: 0 and 3), for what the router
  still changes when it routes from no wires within the same guides.

Repair session
--------------

On the extraction of the router's database (``eco before``), about 15 minutes at 13 threads::

   eco before: slow setup WNS -160.8 ps, hold WNS 13.7 ps
   eco before: fast setup WNS 113.4 ps, hold WNS -19.6 ps
   port clock before: 327 port registers, 4 over 50 ps, worst 114.8 ps at u_back_end.u_buffer_ports.early_write_data[122]$_DFF_P_ (slow mean 357.1 ps, fast mean 226.1 ps)
   port clock: mean 357.1 ps at slow; 4 late registers moved up, 0 left (no buffer above them), 78 delay buffers

=====================  ====================================================================================
step                   result
=====================  ====================================================================================
slew and capacitance   696 slew and 5 capacitance violations; 857 buffers in 665 nets, 58 cells resized
setup (margin 10 ps)   307 endpoints; WNS -103.6 to +10.1 ps; 318 cells resized (55 up, 263 to a faster
                       Vt), 1 cloned, 4 pin swaps, no buffer
hold (margin 8 ps)     399 endpoints; WNS -74.1 to +8.0 ps with 432 hold buffers (175 at a margin of 3 ps
                       in session 5)
legalisation           1,688 new, resized or moved cells; largest move 12.3 um; 0 placement failures
nets to route again    3,068 (those on changed cells and the clock nets of the port-register step, and 5
                       nets whose pins changed otherwise)
=====================  ====================================================================================

Routing session
---------------

``eco route: wires of 90404 nets removed``; the global router took 8:37 for 1,432,319 um with no overflow,
and ``guides of 90404 routed nets restored (58255 of them equal to the new global routes)``. The detailed
router then ran from no wires at 13 threads:

=====  ==============  =========  ========
pass   kind            markers    time
=====  ==============  =========  ========
0      optimization    55,681     23:04
1      optimization    13,971     37:42
2      optimization    12,403     31:54
3      optimization    1,187      21:07
4      optimization    479        6:06
5      optimization    261        3:30
6      optimization    175        3:16
7      optimization    115        2:57
8      optimization    90         4:08
9      guides tiles    61         14:58
10     guides tiles    31         13:35
11     guides tiles    15         6:56
12     guides tiles    15         4:10
13-31  (mixed)         1          0:18 to 10:20 each
32     stubborn tiles  0          3:30
=====  ==============  =========  ========

The router took 3 h 27 min (route stage: 2 h 33 min to zero in 13 passes). The passes up to 4 followed
the route stage's within 10%; from pass 9 on, 31 markers were left in one spot, at x 52.4 to 53.2 um and
y 98.5 to 102.3 um in syndrome slice 4, where two BUFx12 clock buffers of its gated banks, two delay
buffers of the clock stage and the VDD via stack of the M5 strap at x 52.6 um meet
(``5_4_eco_drc.rpt-10.rpt``). The last, a metal spacing on M3 between ``clock_delay_net2639`` and that
via stack, held from pass 13 to pass 31 and was cleared in pass 32. The finishing stages then wrote the
GDS (``make finish`` ended at 11:50, 3 h 52 min after it started).

Memory: the router's resident size reached 47.8 GB in its second pass, above the route stage's 44.2 GB
peak and at the machine's limit, and the kernel stopped the release checkout's clock-tree stage, which
had been started beside it with an OOM score of 1000. A swap file of 16 GB was then added to the machine
by hand (it is not part of the repository). The router's peak was 48.7 GB resident (sampled every 30 s),
and up to 3.5 GB of it was swapped out while the release checkout's global-route stage ran beside its
last passes. The router itself reports ``peak = 47687.06 (MB)``.

Sign-off
--------

``make signoff FLOW_VARIANT=run7 SIGNOFF_FLAGS=--record SIGNOFF_OUT=build/signoff/run7e
SIGNOFF_CORES=10`` ran the whole sign-off on the ECO's GDS at 0299085 with the pending list of 116167d.

::

   SIGNOFF OPEN porpoise_fec (not signed off): 25 passed; open: slack, clocks, electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Routing, drc and lvs passed on the ECO's layout: ``0 of 93481 signal nets open``, ``0 violations``, ``0
shorts``, ``0 nets above M7``; the deck ``ran 258 rules`` with no judged marker (88,213 markers in the 16
rules that stock blocks break too; 79 of 392 windows); lvs ``0 shorts``, ``0 of 93483 nets open``. IR drop
1.71% on VDD and 1.17% on VSS, power 56.59 mW at SS. The own checks of the same ``make signoff`` passed:
four-state reset, slices (11,792 registers, largest move 0.000 um), utilization 53.98%, clock (core_clk
17,379 sinks, 3,437 tree cells 12 deep, insertion 288 to 572 ps at SS and 178 to 377 ps at FF), SLVT share
1.11% (1,033 of 92,790 cells; 0.38% before the ECO, whose setup repair moved 263 cells to a faster Vt) and
scan shift (9 chains, 4,351 bits). Its views step failed, for a cause outside the views (see Views), and
``make signoff`` reported ``failed: views``.

=======================  =================================  =================================
figure                   run 7 without the ECO (run7b)      run 7 with the ECO (run7e)
=======================  =================================  =================================
setup at SS              -160.8 ps, 273 endpoints           -87.1 ps, 40 endpoints (0.92 ns)
output setup at SS       -105.5 ps, 13 of 225               -7.4 ps, 1 of 225
hold at SS               +13.7 ps                           -11.5 ps, 1 endpoint
hold at TT               +1.8 ps                            -13.0 ps, 6 endpoints
hold at FF               -19.6 ps, 84 endpoints             -46.1 ps, 99 endpoints (1.05 ns)
slew at SS               471 pins, worst 821 ps             87 pins, worst 611 ps
slew at TT / FF          142 / 107 pins                     56 / 56 pins
core_clk port skew, SS   114.8 ps, 4 of 327                 72.9 ps, 3 of 327
clock-pin slew, TT       51.8 ps                            111.2 ps, 13 of 17,501 pins
=======================  =================================  =================================

The flow's own final report (``6_corners.rpt``, which reads the SPEF at each corner) gives the same
slack: setup -87.1 ps and hold -11.5 ps at the slow corner, hold -46.1 ps at the fast one.

Views
-----

``make views-only FLOW_VARIANT=run7`` wrote the hand-off views of the ECO's database (the ``views`` step of
the ``make signoff`` above had stopped instead: flow/eco.tcl was being edited for the trials below, so make
saw a new ECO key and ran the repair session of the edit, which stopped with EST-0104; the stamps of
0299085's ECO and finish were then written back, since their results were those of that ECO). Every view
check passed, and the pin map is the same as before the ECO (no line differs)::

   abstract: build/porpoise_fec/views/run7/porpoise_fec.lef passed: outline 274.752 x 139.860 um, 181 east, 72 north, 22 south, 129 west signal pins, supplies on M9, obstructions on M1 to M9
   model build/porpoise_fec/views/run7/porpoise_fec_SS.lib: 406 pins, 1158 arc tables compared, tolerance 1.0 ps
   core_clk rising edge latency to the registers, ps: min 295.5, mean 348.6, max 535.2 (derated 280.7, 348.9, 562.0)
   model build/porpoise_fec/views/run7/porpoise_fec_FF.lib: 406 pins, 1158 arc tables compared, tolerance 1.0 ps
   core_clk rising edge latency to the registers, ps: min 183.0, mean 222.2, max 354.7 (derated 173.8, 222.4, 372.4)
   sdc_check: build/porpoise_fec/views/run7/porpoise_fec_func.sdc reads without a warning and writes back the same 1237 lines

Before the ECO the SS model gave core_clk 296.3, 347.8 and 475.5 ps (runs/views_run7.rst); the latest
register is now 59.7 ps later, on the early-write branch.

Why the ECO missed what it had repaired
---------------------------------------

What the repair session saw of its own result was measured afterwards on its database
(``5_4_eco_placed.odb``) with its extraction (``5_4_eco_before.spef``), read as it read them: setup -16.9
ps at SS and hold +6.4 ps at FF after legalisation, so the hold repair with ``-allow_setup_violations``
and the legalisation gave back 27 ps of the +10.1 ps of setup that the setup repair had reached. The
session printed no report after them; it does now (``eco after``). The rest of the gap is in two causes,
read from the sign-off paths:

- The nets that the repairs created had no parasitics. The session read the extraction alone, and
  OpenROAD timed every new net without wire (``[WARNING EST-0027] no estimated parasitics. Using wire
  load models.``, and the platform has no wire load). The worst setup path, from the key solver's
  ``read_select_bank0[11]`` to ``g_element[1]...delta_hold[7]``, runs through three buffers that the
  ECO's slew repair inserted (``load_slew7626``, ``wire7625``, ``wire7590``, none of them in the router's
  database); routed, their nets carry 20.1, 20.5 and 21.9 fF. The session saw +10.1 ps on that endpoint,
  the sign-off -87.1 ps, with the capture clock within 1 ps of the session's. The 87 slew pins left are
  of the same kind.
- The port-register step moved the 4 late early-write registers onto the output net of their clock gate
  (``u_early_write_gate``), whose cell stands at (85.9, 62.4) um; ``early_write_data[122]`` sits at
  (43.4, 118.8) um. The gate's net then carried its long wire to them: clock-pin slew 111.2 ps at TT, and
  the whole early-write branch later. The FF hold misses are on that branch: ``fe_data[52]`` to
  ``early_write_data[52]`` sees +23.6 ps in the session's view and -46.1 ps signed off; at FF its capture
  clock reaches the register at 368.7 ps, the launching register's at 181.3 ps. On the capture side the
  gate takes 64.1 ps into 33.5 fF (its output net now carries 30.5 fF of wire, out to registers at (43,
  119), (84, 5) and (143, 36) um), and the stage before it, ``clkbuf_leaf_3_core_clk`` with the wire from
  ``clkbuf_2_0_0_core_clk``, 139.8 ps. That wire is the tree's own: one BUFx12 drives 7 leaf buffers from
  x 37 to 141 um over 52.7 fF of wire, and at FF the wire to ``clkbuf_leaf_3_core_clk/A`` takes 99.6 ps and
  arrives with a 298.6 ps slew (a session on ``6_final.odb`` with ``6_final.spef``, ``report_checks
  -format full_clock_expanded``). The port-register step did not change that net; whether its routing
  was as slow before the ECO was not compared.

A trial on run 7's router database showed the way out for the first cause: with ``estimate_parasitics
-placement`` before ``read_spef``, the nets in the SPEF keep their extracted parasitics (setup -160.8 ps
at SS and hold -19.6 ps at FF, the same as the SPEF alone), and ``repair_design`` then times its new nets
on estimates (no EST-0027; 893 buffers in 663 nets, against 857 in 665 without wires).


Release checkout
----------------

A clean clone of 0299085 with an empty build folder (``/var/cache/porpoise/release``) ran ``make
global_route``: its first try was stopped by the kernel in the clock-tree stage beside the ECO's router
(above); the second, started at the router's last passes, reached the global-route stamp. Its stage keys
equal run 7's, its ``3_place.odb`` and ``4_cts.odb`` are the same bytes as run 7's, and its global-route
log gives the same figures (1,413,910 um, 1,585 slew buffers, setup +0.58 ps and hold +0.02 ps after
repair, 183 hold buffers); its ``5_1_grt.odb`` is 20 bytes shorter than run 7's and differs from byte
477,663 on, which was not traced. That checkout's route, ECO, finishing and sign-off stages have not run.

Trials towards the next ECO
---------------------------

Four trials of the repair session, on run 7's router database, with the ECO stage itself left as it
was at 0299085:

- ``estimate_parasitics -placement`` ahead of ``read_spef``: the slack read so equals the extraction's
  alone (setup -160.8 ps at SS, hold -19.6 ps at FF), and without the port-register step, ``repair_design``
  times its new nets on estimates (no EST-0027; 893 buffers in 663 nets, against 857 in 665). With the
  port-register step's netlist edits in between, ``repair_design`` stopped with ``[ERROR EST-0104]
  inconsistent parasitics state``.
- ``est::set_parasitics_src placement`` after the port-register step, and ``est::estimate_parasitic_net``
  on each net that it changed: OpenROAD stopped with signal 11 in
  ``est::EstimateParasitics::computeAverageCutResistance``, since no estimate had run in the session.
- ``est::set_parasitics_src none`` to keep the extraction while the port-register step edits: ``[ERROR
  EST-0019] Unknown parasitics source 'none'`` (the sources are placement, global_routing and
  detailed_routing).

- ``estimate_parasitics -placement``, then ``est::set_parasitics_src detailed_routing`` and ``read_spef``;
  after the port-register step ``est::set_parasitics_src placement`` and ``est::estimate_parasitic_net``
  on its nets. That ran, and measured what the step does with its changed nets on estimates: ``eco
  ported: slow setup WNS -160.8 ps, hold WNS -76.0 ps`` and ``fast ... hold WNS -53.2 ps`` (before it,
  +13.7 and -19.6 ps), the hold loss that sign-off found on the early-write branch. ``repair_design`` then
  stopped with EST-0104 again.

The repair session is therefore unchanged in this commit. What stops it is the port-register step's
netlist edits under an estimate source; the next trial makes those edits through the timer's own
commands, or moves the step after the repairs; which of the two serves is not known yet.

Next
----

- The ECO's repair session: time every net that it creates or changes on placement estimates, with the
  others on the extraction, and print its slack after legalisation; scale the estimate towards the
  extraction where the comparison of run 7 supports it (1.26 times placement estimates overall).
- The clocks class, attempt 3: the late early-write registers get a clock gate of their own beside them,
  driven by the same enable, instead of a long branch of their gate's output net; the port-register step
  no longer moves registers onto an upper net. The tree's level-2 net ``clknet_2_0_0_core_clk`` (52.7 fF
  of wire on one BUFx12, 298.6 ps of slew at the far leaf at FF) is split or buffered in the clock
  stage, which the route stage's keys will carry into a new routing.
- Then the ECO runs again on run 7's router database (about 4 hours with its routing), and the whole
  sign-off; the release checkout continues from its global-route stage.
