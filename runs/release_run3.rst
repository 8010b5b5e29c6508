Release runs of 94492e2 and d450a8b: the flow from an empty build
==================================================================

Release 1.1 asks for ``make signoff`` from an empty build, in a clean clone, on a machine with no swap
file, within about six hours, with each stage's time and peak memory recorded. This record holds the two
runs made for it. Times are wall-clock times of the stage stamps (``build/porpoise_fec/stamps``) and of
each step's own log line ("Elapsed time", "Peak memory") in ``build/porpoise_fec/logs``; the script
that printed them read only those lines.

Release run 3: 94492e2 (session 12)
-----------------------------------

A clean clone of 94492e2 with an empty ``build/`` (a link to an empty folder), the swap file of earlier
sessions switched off, ``make signoff`` with the default settings from 00:42:18. Stage times: synthesis
2:41, floorplan 2:51, global placement 3:05, placement 9:12, scan 0:20, tree 9:58, global route 1:10:34
(peak 4.0 GB); the global-route report equal to run 8's eighth try (setup +15.9 ps at SS, hold +10.7,
+6.5 and -0.9 ps at SS, TT and FF). The route stage started at 02:21 at 13 threads and held 41.3 GB 35
minutes in, in its second pass, when the session ended; the machine was then replaced and the build
folder with it. No database of this run is kept. Its stages up to the tree wrote databases byte for
byte equal to those of the second build of run 8's eighth try.

Release run 4: d450a8b (session 13)
-----------------------------------

A clean clone of d450a8b (``git clone`` of main), ``build/`` a link to an empty folder under
/var/cache, no swap file on the machine (``swapon --show`` empty, 47 GB of memory), no environment
override. ``make cts`` ran first from 03:12, and ``make signoff`` in the same clone from 03:41, when
``make cts`` had ended; ``make signoff`` found the stamps of the tree and every stage before it with
their keys and started at the global-route stage. Beside it ran CI on a clean clone of d450a8b
(4 cores, passed, 03:13 to 03:40) and two sessions of ``runs/run8_hold_eco/scan_hold_test.tcl`` on the
tree's database (4 threads, 4 GB, runs/run8_hold_eco.rst).

=========================  ==========  ===========  =======================================================
stage                      ended at    wall time    peak memory (largest step)
=========================  ==========  ===========  =======================================================
synthesis                  03:15:35    3:14         0.8 GB (yosys 2:42.7 at 0.6 GB)
floorplan                  03:18:14    2:39         1.2 GB
global placement           03:21:42    3:28         1.6 GB
placement                  03:31:28    9:46         1.5 GB (resizing 6:25.8 at 1.3 GB, detailed 3:19.0)
scan                       03:31:47    0:19         (no line in its log)
tree                       03:41:16    9:29         2.0 GB
global route               05:21:41    1:40:25      4.0 GB (stage 1:38:19, its report after it)
=========================  ==========  ===========  =======================================================

The global-route stage (its log's step lines):

- first routing: setup -287.6 ps at SS, hold -53.3 ps at SS and -53.8 ps at FF, 2,155 slew and 6
  capacitance misses; the port registers 1 over 50 ps from the mean (50.6 ps at ``align_data[117]``);
  3,394 clock tree cells held in place;
- round 1: the resizer's hold repair inserted 89 buffers, and the scan step planned 1,400 scan shift
  inputs across clock gates under 30 ps (of 14,320 endpoints under 30 ps) and inserted 2,077 buffers;
  after the round setup -98.4 ps at SS, hold +1.9 ps, 826 slew pins inside the margin;
- round 2: 7 resizer hold buffers, 23 scan buffers at 18 pins; setup +24.9 ps, hold +10.0 ps, 219 pins
  inside the margin; round 3: 1 and 7 at 5 pins, +25.0 ps, +10.0 ps, 28 pins; rounds 4 and 5: no scan
  buffer, 2 pins left inside the margin (output221/Y and output254/Y, the output buffers of
  dec_corrected[2] and dec_data[122]), which the four last slew passes did not move and the output
  step then sized (six output buffers to BUFx6f);
- the stage's report on the written database: setup +16.1 ps at SS, hold +17.9, +14.8 and -0.9 ps at
  SS, TT and FF (TNS -5.7 ps at FF), 0 slew pins over 320 ps, 0 signal pins and 6 clock pins (the
  first-level tree buffers' inputs, up to 309.0 ps) inside the 25% margin, 0 capacitance pins. These
  are run 8's eighth try's figures but for hold at SS and TT (+10.7 and +6.5 ps there). In the eighth
  try the -0.9 ps at FF was on D inputs of the frame aligner's line_data registers (read in session 12);
  this run's worst FF path was not read at global route, as no session could be opened beside the
  router.

The stage took 1:38:19, 28 minutes more than run 8's eighth try (1:09:35), which ran the same five
rounds and four last slew passes on the same two pins; the scan step (a plan over every endpoint under
30 ps in each round, and 2,107 buffers) is the only change, and was not timed on its own.

The route stage (``5_2_route.log``), from 05:21:41 at 13 threads, alone on the machine but for a CI run
on two cores from 08:28:

=====  ===============  =========  ========
pass   kind             markers    time
=====  ===============  =========  ========
0      optimization     56,054     35:17 (after pin access and track assignment, about 1 min)
1      optimization     13,832     51:25
2      optimization     12,248     40:22
3      optimization     1,077      23:57
4      optimization     325        6:14
5      optimization     104        2:51
6      optimization     71         2:10
7      guides tiles     20         4:23
8      guides tiles     18         3:03
9      guides tiles     18         3:00
10     guides tiles     12         1:37
11     guides tiles     12         1:29
12     stubborn tiles   0          10:08
=====  ===============  =========  ========

Zero markers after 13 passes; the router's own total 3:06:09 and the step 3:08:15 at a peak of 42.5 GB
resident (``Peak memory`` line; the router's own peak 43.5 GB), with no swap. Wire length 1,254,063 um
(try 5: 1,249,335 um, 0 markers after 12 passes in 2:15:55). The route stamp was written at 08:30:19.

The ECO stage copied the router's database (``SKIP_ECO=1``, the default), and ``eco_vt``
(``5_6_eco_vt.log``, ended 08:34:33) read it on its own extraction at SS and FF:

- the router's database: setup -40.6 ps at SS, hold +14.4 ps at SS and -6.3 ps at FF, 0 slew and 0
  capacitance pins over their limits (try 5's: setup -32.5 ps, hold -40.1 ps at FF in sign-off's view);
- 507 setup swaps (581 cells on the worst paths of endpoints under 10 ps at SS) took setup to +10.8 ps
  at SS; no slew driver to swap; 59 and 36 hold swaps took hold at FF to -4.0 and then -0.4 ps, and a
  third hold round found no cell to swap;
- 602 swaps written and made on the router's database by ``flow/eco_vt_apply.tcl`` ("nets routed
  again: 0");
- left: hold -0.4 ps at FF at ``u_front_end.u_line_input.line_data[83]`` D, a path from the input port
  to its first register, with the next endpoints of that register bank at +0.1 to +0.5 ps; in the
  global-route stage's report the -0.9 ps at FF was on the same kind of path.

The finishing stage's report (``6_corners.rpt``: SS and FF in one session, each corner reading the
extraction of the final database, ``flow/final_report.tcl``)::

   corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps
   slow 10.8 0.0 14.4 0.0
   fast 234.9 0.0 3.1 0.0

Stamps: route 08:30:19, ECO (copy) 08:30:19, ``eco_vt`` 08:34:33, finishing stage 08:42:19 (its
report step 7:06.9 at 4.9 GB). From ``make cts``'s start (03:12) to the finishing stage's stamp:
5 h 30 min.

Sign-off of the release run
---------------------------

``make signoff`` ran sign-off at 8 threads from 08:42 (``build/signoff/full`` of the release build)::

   SIGNOFF FAIL porpoise_fec (not signed off): 27 passed; failed: electrical; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults

The one failed item is electrical's ``pending/*``: "nothing fails under the pending row
porpoise_fec:electrical: remove the row". Figures from its ``report.json`` and item lines:

==========================  ==========================================================================
item                        result
==========================  ==========================================================================
setup, func, SS             +10.8 ps (``engine_lambda[47]`` to ``g_engine[1].root_q[12]``)
output setup, func, SS      +35.3 ps at ``dec_data[95]``
hold, FF (both modes)       +3.1 ps (``loc_lambda[4]`` to lane 7 bank 0 ``lambda_q[4]`` D)
hold, TT and SS             +11.9 ps and +14.4 ps (SS: a scan shift input of the latency line)
clocks                      core_clk port skew 47.3 ps at SS (``align_data[117]``), 35.5 ps at TT,
                            35.7 ps at FF (at most 50); clock slew 43.8 ps at TT (limit 60)
electrical                  0 slew and 0 capacitance pins over at SS, TT and FF in both modes; worst
                            slew 308 ps at SS (``_124166_/C2``), 287 to 288 ps at TT and FF
                            (``clkbuf_leaf_3_core_clk/A``); worst load 15.2 fF of 23.0 fF
routing                     0 rule violations, 0 shorts, 0 of 96,800 signal nets open, none above M7
drc                         258 rules run; no wire, via or pin of the database missing from the GDS
lvs                         7 of 7 items
ir                          1.75% VDD (11.0 mV), 1.11% VSS (7 mV), limit 3%
power                       57.05 mW at SS on the workload (row buffers 19.32 mW)
record                      17 of 17 figures within 2% of runs/signoff.csv (release 1.0's)
size                        81,269 synthesized cells; 96,109 placed cells, cell area 16,052 um2
==========================  ==========================================================================

The project's own checks after it: four-state reset, slices (11,792 registers in their slices, largest
move 0.000 um), utilization 53.98%, clock, SLVT share 1.12% (1,076 of 96,109 cells) and scan shift
(9 chains, 4,351 bits checked at the expected inversion, every flop at its listed place, 504 s).
The views then stopped at the pin map: "pinmap: core_rst_n is on clock core_clk in func and None in
shift", as the reset constraints' change (a2f6fb8) holds the resets constant in shift with no delay
there. ``make signoff`` ended with "make signoff: failed: signoff views (sign-off verdict FAIL)". 04630a2
lets such a port keep its func clock (a shift view without the constant still fails); ``make
views-only`` in the release clone at 04630a2 (09:52 to 09:58) wrote every view and passed the abstract
check, both model checks (1,158 arc tables each within 1.0 ps of the block's timing) and both SDC
read-backs. The pin map equals doc/pinmap.rst. The FF model's port figures give fabric_rst_n a hold
slack of -3.7 ps at its port: the model session reads the func SDC view without driving cells, and
sign-off, with them, met hold at FF on every path.

Sign-off with the row removed
-----------------------------

7e27640 removes the electrical row from ``signoff/pending`` and changes records only. A whole sign-off
at 7e27640 on the release build's results folder, with ``--record``, ran in a second clone at 6 threads
from 09:09 (``signoff run signoff/porpoise_fec.toml -D results=<release build>/porpoise_fec/results/asap7/porpoise_fec/base
--record -j 6 --out build/signoff/record``)::

   SIGNOFF PASS porpoise_fec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
   record

and "record: 15 figures were written to runs/signoff.csv, not compared". Its figures equal those of
the release run's own sign-off above (setup +10.8 ps, hold +3.1 ps, 57.045 mW, 16,052.5 um2,
1,254,064 um).

It wrote ``runs/signoff.csv``, which is committed from that run. A first ``--record`` run at d450a8b,
started beside the release run's sign-off at 08:42, was stopped at 09:05, before its end, when the
release run's electrical check had shown that the pending row had to go.
