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
