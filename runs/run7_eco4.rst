Run 7, fourth ECO and the threshold-voltage stage
=================================================

This record is of two runs on run 7's router database (flow variant ``run7``):

- the ECO stages of d80ea89 run to GDS (``make finish FLOW_VARIANT=run7``, started 23:58, ECO routing
  done 03:11, GDS 03:18; stage logs ``5_3_eco_ports.log``, ``5_4_eco.log`` and ``5_5_eco_route.log`` in
  the build cache), the fourth attempt at the slack and electrical classes;
- the new stage ``eco_vt`` of 65e200e on that routed block, then the finishing stage (``make finish
  FLOW_VARIANT=run7``, 04:00 to 04:10; logs ``5_6_eco_vt.log`` and ``6_report.log``), with the timing
  checks of sign-off on its GDS (``signoff run ... --only slack,electrical,clocks,parasitics -j 3 --out
  build/signoff/run7i_timing``).

The third ECO (e24c6a2, runs/run7_eco3.rst) signed off at -80.4 ps of setup at SS, -3.4 ps of hold at FF
and 61 slew pins. Its record traced the setup miss to the read-back SPEF removing the wire of every net
that was not read back; d80ea89 merges the placement estimate of those nets into each read-back and scales
its wire capacitance by 1.3.

Fourth ECO (d80ea89): repair session
------------------------------------

From ``5_4_eco.log`` (13 threads, 00:02 to 00:23):

=============================================  ==================  ==================  ===========
Step, figures on the read-back view             setup WNS at SS     hold WNS at FF      slew pins
=============================================  ==================  ==================  ===========
ported (before any repair)                      -160.8 ps           -125.5 ps           471
``repair_design`` (1,193 buffers, 58 resized)   -103.6 ps           -136.1 ps           13
slew step, 4 buffers at drivers                 -103.6 ps           -136.1 ps           0
setup rounds 1, 2, 3 (4 to 6 changed nothing)   -11.6, -2.7, +10.0  -136.1 ps           0
resizer hold (420 endpoints, 75 buffers)        +10.0 ps            -19.6 ps            0
endpoint hold, 9 buffers at 6 endpoints         +10.0 ps            +8.0 ps             0
legalisation                                    +10.0 ps            +4.2 ps             0
5 endpoint buffers, second legalisation         +10.0 ps            +7.8 ps             0
=============================================  ==================  ==================  ===========

The third ECO needed 462 endpoint hold buffers on the same block; with the estimate of the other nets
merged into the read-back, the resizer's own hold round left 6 endpoints. The session ended with 2,082
new, resized or moved cells and 3,584 nets to route again.

Routing: the wires of 90,270 nets were removed and their guides restored (58,142 of them equal to the new
global routes); 56,972 markers after pass 0, 0 after 15 passes; detailed routing 2 h 39 min at 13 threads,
peak 47.7 GB (``5_5_eco_route.log``).

Fourth ECO: result on the routed block
--------------------------------------

The finishing stage's report on the extraction (``6_corners.rpt``, 03:18; not a sign-off):

============  ==============  ==============  ============  ============
corner        setup WNS       setup TNS       hold WNS      slew misses
============  ==============  ==============  ============  ============
slow (SS)     -100.6 ps       -466.5 ps       +15.3 ps      37 (all corners)
fast (FF)     +146.8 ps       0               -0.1 ps
============  ==============  ==============  ============  ============

Against the third ECO's report (-85.8 ps, TNS -2,667 ps, hold -3.4 ps at FF), 21 endpoints miss setup at SS
instead of 79, but the worst is worse. The whole sign-off of this database (build/signoff/run7h) was
started and stopped after 18 minutes, at its routing check, to free the memory for the release checkout's
route stage; its checks up to then (lock, size, structure, design, bench, grid, placement, crossings,
equiv, coverage, gatesim, mutants) passed. This ECO alone has no sign-off figures.

Why the worst paths missed
--------------------------

Sessions of 1 and 2 threads timed the final database on its extraction (``6_final.spef``), the repair
session's last view (``5_4_eco_placed.odb`` with the merged read-back of each corner) and the ported
database. The three worst endpoints are output ports, with -100.6, -97.3 and -95.0 ps at SS::

   Startpoint: u_back_end.u_output_stage.dec_data[87]$_SDFF_PP0_
   Endpoint: dec_data[87] (output port clocked by core_clk)
   Fanout    Cap   Slew  Delay   Time   Description
        2    1.9   36.7   69.7  446.3 ^ u_back_end.u_output_stage.dec_data[87]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        5   40.1  266.1   90.9  537.3 ^ _074178_/Y (BUFx2_ASAP7_75t_L)
                  359.8   89.3  626.6 ^ _074179_/A (INVx2_ASAP7_75t_R)
        5   29.7  251.4  198.0  824.6 v _074179_/Y (INVx2_ASAP7_75t_R)
        1   15.7   86.2   85.4  913.9 v output342/Y (BUFx2_ASAP7_75t_L)
                             928.5   data arrival time
                            -100.6   slack (VIOLATED)

``_074178_`` (x = 174.9 um) drives ``_074179_`` 76 um away (x = 251.2 um). The ECO resized ``_074179_``
from INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_R. A resized cell keeps its pin names, so the session counted
its nets as unchanged and read their old extraction back; the routing session then routed them again,
because a net on a resized cell loses its wire, and took new global routes for them:

================  ==================  =====================  ==============
net               ported extraction   session's last view    final
================  ==================  =====================  ==============
``_020618_``      21.98 fF of wire    21.98 fF               35.26 fF
``net341``        20.75 fF            20.75 fF               27.14 fF
``_020614_``      23.15 fF            23.15 fF               39.10 fF
``_020603_``      21.22 fF            21.22 fF               36.63 fF
================  ==================  =====================  ==============

Over all nets (total capacitance per net from the SPEF files, slow corner):

- 745 nets were read back in the session and routed again. Median change 0.00 fF, mean +0.20 fF, 22
  over +5 fF, 5 over +10 fF, largest +15.95 fF (``_020614_``).
- 2,852 nets were timed on the scaled estimate and routed again. Median -0.08 fF, mean +0.09 fF, 43 over
  +5 fF, 16 over +10 fF, largest +28.75 fF (``net7632``, 15.88 estimated, 44.63 routed).

So the merged read-back is right on the median, and the scaling of the estimate holds on average; the
misses come from a few tens of nets whose new routes are much longer than either view. The repair session
cannot see those routes before the router lays them.

Stage ``eco_vt`` (65e200e)
--------------------------

The kit's R, L and SL flavours of a cell share one layout apart from their implant layers (the LEF macros
differ only in the RVTN/LVTN/SLVTN and RVTP/LVTP/SLVTP obstruction layers), so a swap between them changes
no wire and needs no routing, and the extraction of the routed block stays valid. ``flow/eco_vt.tcl``
reads the ECO's routed block (``5_5_eco_routed.odb``), extracts it and, on that extraction:

- setup: every cell on the worst path to each endpoint under 10 ps at SS goes one flavour faster (R to L,
  L to SL);
- slew: the driver of each net with a slew miss goes one flavour faster;
- hold: on the worst path to each endpoint under 3 ps at FF, the cell with the most setup slack goes one
  flavour slower;
- a cell whose pins lose hold slack below 3 ps (setup swaps) or setup slack below 10 ps (hold swaps) is
  swapped back and not tried again. Clock gates and cells without a twin are not swapped.

At 65e200e it wrote ``5_6_eco_vt.odb``, which the stage copies over ``5_route.odb`` for the finishing
stage; since 046099b it writes only the list of its swaps, and ``flow/eco_vt_apply.tcl`` makes them on the
routed block as the router wrote it, because a database written after the extraction lost wire ends in
the GDS (runs/release_run1.rst). The figures below are those of 65e200e; the fix changes no master and
no timing. Stage
log (13 threads, 04:00:04 to 04:03:13)::

   eco routed: slow setup WNS -100.6 ps, hold WNS 15.3 ps
   eco routed: fast setup WNS 146.8 ps, hold WNS -0.1 ps
   eco vt setup round 1: 378 cells on the worst paths of endpoints under 10.0 ps at SS
   eco vt setup round 1: 320 swaps kept, 0 swapped back
   eco vt slew round 1: 31 pins over their slew limit, 11 drivers
   eco vt slew round 1: 7 swaps kept, 0 swapped back
   eco vt setup round 2: 0 cells on the worst paths of endpoints under 10.0 ps at SS
   eco vt slew round 2: 21 pins over their slew limit, 7 drivers
   eco vt slew round 2: 1 swaps kept, 0 swapped back
   eco vt hold round 1: 7 cells chosen on the worst paths of endpoints under 3.0 ps at FF
   eco vt hold round 1: 7 swaps kept, 0 swapped back
   eco vt: 335 swaps kept, 0 swapped back

The summary lines that the stage prints after a round (``sta::worst_slack_scene``, ``report_tns``) read
-579.2 ps of setup at SS after the first round, while ``report_checks`` in the same session gave at least
+10.2 ps in every path group, and the written database read again with the same extraction gave +10.2 ps
and no negative slack (a session of 1 thread). A probe of 2 threads that ran the stage's procedures
step by step on the same database and extraction read +10.2 ps after the 320 setup swaps and -579.2 ps
after the 7 slew swaps that follow (two BUFx6f slew-step buffers, a BUFx16f, two inverters and two
registers), while ``find_timing_paths`` in the same session still gave +10.16 ps at ``dec_data[118]``.
So the timer's kept worst slack goes stale on some swaps, and the paths do not. Those summary lines are
therefore not used to judge the stage; the finishing stage's report and sign-off are.

The finishing stage's report (``6_corners.rpt``, 04:09)::

   corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps
   slow 10.2 0.0 13.9 0.0
   fast 183.3 0.0 3.1 0.0

SLVT share of the final netlist (``make check-vt FLOW_VARIANT=run7``): 771 of 93,176 standard cells,
0.83% (0.60% after the third ECO); the limit is 28%.

Sign-off's timing checks on this GDS (build/signoff/run7i_timing)
-----------------------------------------------------------------

- slack: 36 of 37 items passed. The only failing item was the pending row for slack, which sign-off
  reports when nothing fails under it ("nothing fails under the pending row porpoise_fec:slack: remove the
  row"); the row was removed. Setup and hold are met in both modes at every corner.
- parasitics: passed.
- electrical: open, 21 slew pins at SS, 14 at TT and 11 at FF in each mode (worst 482.7 ps at
  ``_093012_/B`` at SS); capacitance met.
- clocks: see below.

The 21 pins at SS are the loads of seven nets, each of whose drivers the stage had already made SL, so a
swap can do no more (final database on its extraction, a session of 1 thread):

=============  =====  ==========================  ===========  ===========
net            loads  driver                      HPWL         wire
=============  =====  ==========================  ===========  ===========
``net7632``    7      BUFx16f_ASAP7_75t_SL        67.6 um      44.6 fF
``net4831``    7      BUFx6f_ASAP7_75t_SL         110.2 um     47.0 fF
``net510``     13     BUFx6f_ASAP7_75t_SL         124.3 um     42.7 fF
``_020603_``   5      BUFx2_ASAP7_75t_SL          88.0 um      36.6 fF
``_020614_``   5      BUFx2_ASAP7_75t_SL          92.2 um      39.1 fF
``_020618_``   5      BUFx2_ASAP7_75t_SL          94.3 um      35.3 fF
``_009503_``   4      SDFHx1_ASAP7_75t_SL         27.3 um      25.2 fF
=============  =====  ==========================  ===========  ===========

Two of them are slew-step buffers of the repair session driving long nets, three are the output-stage
nets above with BUFx2 drivers, and two carry far more wire than their span (``net7632`` and ``_009503_``,
routed round congestion). Each needs a wire change: a larger driver (another footprint), or its loads
split along the net, which means routing again.

Views of the database after ``eco_vt``
--------------------------------------

``make views-only FLOW_VARIANT=run7`` at fb09db0 (sessions of 4 threads, 04:51 to 05:09) wrote every
view to ``build/porpoise_fec/views/run7`` and each view check passed. Excerpts of the checks' own output::

    abstract: build/porpoise_fec/views/run7/porpoise_fec.lef passed: outline 274.752 x 139.860 um, 181 east, 72 north, 22 south, 129 west signal pins, supplies on M9, obstructions on M1 to M9
    model build/porpoise_fec/views/run7/porpoise_fec_SS.lib: 406 pins, 1158 arc tables compared, tolerance 1.0 ps
    largest difference, ps: hold 0.001, setup 0.001, tree_max 0.000, tree_min 0.000
    core_clk rising edge latency to the registers, ps: min 294.1, mean 347.4, max 479.3 (derated 279.4, 347.7, 503.2)
    fabric_clk rising edge latency to the registers, ps: min 106.0, mean 110.0, max 114.6 (derated 100.7, 110.2, 120.4)
    dec_data,43.0,151.8,30.8,,,-0.4,51.3
    model_check: passed
    model build/porpoise_fec/views/run7/porpoise_fec_FF.lib: 406 pins, 1158 arc tables compared, tolerance 1.0 ps
    core_clk rising edge latency to the registers, ps: min 184.3, mean 221.3, max 333.6 (derated 175.1, 221.5, 350.3)
    fabric_clk rising edge latency to the registers, ps: min 70.5, mean 73.0, max 75.8 (derated 67.0, 73.0, 79.6)
    model_check: passed
    sdc_check: build/porpoise_fec/views/run7/porpoise_fec_func.sdc reads without a warning and writes back the same 1237 lines
    sdc_check: build/porpoise_fec/views/run7/porpoise_fec_shift.sdc reads without a warning and writes back the same 1239 lines

The pin map equals run 4's and the earlier run 7 maps apart from the variant name; doc/pinmap.rst was copied
from it. The integration notes' clock, margin and pin-capacitance tables were redrawn from these models.

Conclusion
----------

- Slack is closed on run 7 by the fourth ECO followed by ``eco_vt``, on sign-off's own timing checks.
- Electrical stays open after four ECOs: 21 pins at SS on seven long nets.
- ``eco_vt`` is a make stage between ``eco`` and ``finish`` and runs by default. A run whose ECO stamp
  predates the stage copies ``5_route.odb`` to ``5_5_eco_routed.odb`` once, so the stage always reads the
  ECO's routed block.
