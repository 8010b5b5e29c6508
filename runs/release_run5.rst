Release run 5: 25f8195 to 7fc6427 (session 15)
==============================================

The block with the mended RTL of 25f8195 (level settings, arm writes and rows admitted over more than 299
cycles) was built by ``make signoff`` in a clean clone (``git clone`` of main) under /var/cache, with
``build/`` empty at the start, on a machine with no swap file (``swapon --show`` empty, 47 GB of memory)
and no environment override. The clone was made at 25f8195 and ran from 23:59:53 to the tree stage. Its
global-route stage was stopped at its first report, when a variant of the same stage showed the clock
nets detouring (runs/clock_tree.rst, Clock nets routed first); the clone was then brought to 7fc6427,
which routes the clock nets first and changes no input of the stages before, and ``make signoff`` started
again from 00:43, finding the stamps of the tree and every stage before it with their keys. Later commits
pulled into the clone before sign-off changed only the testbench, the model, the documents and the
records. Times are those of the stage stamps and of each step's log line ("Elapsed time", "Peak
memory").

=========================  ==========  ===========  =======================================================
stage                      ended at    wall time    peak memory (largest step)
=========================  ==========  ===========  =======================================================
synthesis                  00:03:26    3:33         0.9 GB (yosys 3:05.6 at 0.7 GB)
floorplan                  00:05:35    2:09         1.2 GB
global placement           00:08:17    2:42         1.7 GB
placement                  00:17:21    9:04         1.6 GB (resizing 5:54.3 at 1.4 GB, detailed 3:08.1)
scan                       00:17:39    0:18         (no line in its log)
tree                       00:24:18    6:39         (no line in its log)
global route               01:29:02    45:00        4.0 GB (stage 41:37 from 00:44:02, its report 3:23)
=========================  ==========  ===========  =======================================================

The tree stage built 1,342 ``core_clk`` cells (345 buffers, 790 clock gates, 207 delay cells) over 17,526
clock pins, 324.7 to 363.7 ps at SS on the calibrated placement estimate, port registers within 14.8 ps
of their mean, worst setup 0.0 ps and hold +6.2 ps after its repair.

The global-route stage (its log's step lines):

- clock nets alone: 51,397 um, no overflow; routing of every net: 1,379,328 um, no overflow; 1,364 clock
  nets then took their routes from the first routing;
- first routing: setup -383.8 ps at SS, hold -3.7 ps at FF, 2,463 slew and 14 capacitance misses; the
  tree 313.3 to 359.8 ps at SS, port registers within 16.2 ps of their mean (``line_valid[33]``);
- round 1: setup +25.0 ps at SS after the slew and setup repairs; the hold repair inserted 96 buffers and
  the scan step 235 at 168 scan shift inputs across taps; hold +9.5 ps at FF, 11 pins inside the slew
  margin; round 2: 1 scan buffer, hold +10.0 ps, no pin inside the margin; four output buffers went to
  BUFx6f;
- the stage's report on the written database: setup +25.0 ps at SS, hold +30.4, +18.1 and +10.0 ps at
  SS, TT and FF, no slew pin over 240 ps on signal or clock nets, no capacitance pin over its limit.

The route stage started at 01:29:02 with 13 threads and about 20 GB. The router's markers after each
pass: 87,808, 24,195, 20,452, 4,093, 2,633, 1,889, 1,636, 1,543, 1,073, 926, 548, 279, 263, 188, 179
172, 151, 152, 132, 131 and 96 (passes 0 to 20, the last ended near 04:50, 3 h 21 min in, at about
20 GB). The session's end stopped it there; nothing after the route stage ran. Trial 4's tree on release
run 4's placement, whose global routing took no clock route from a routing of its own, had routed to 0
markers in 46 minutes. The 96 markers after pass 20 lay in one place, 59 of them in x 60 to 70 um and y 90
to 100 um and 91 in x 50 to 70 um and y 80 to 100 um (``5_route_drc.rpt-20.rpt``), mostly end-of-line and
spacing rules and shorts on M2 and M3 in slice 5 of the syndrome array.

Cause
-----

``grt::read_segments`` followed by an incremental round leaves the global router's grid with no net's
usage at all, so every incremental routing after it in the stage (the nets of the repairs' 2,860 slew
buffers, of the hold buffers and of every cell that legalisation moved) was routed as if the block were
empty, through GCells that the other nets already filled. Standalone sessions on this run's tree-stage
database showed it with the router's congestion heatmap (``gui::dump_heatmap Routing``, mean usage of the
119,064 GCells, the heatmap stopping at 100%): 70.58% after the routing of every net, the same after an
empty incremental round and after ``read_segments`` alone, and 41.84% after ``read_segments`` and an empty
incremental round, below the 42.70% of the clock nets routed alone (runs/clock_tree.rst, Clock nets
routed first). The global-route stage of 3f0f698 no longer reads segments.

An earlier reading, kept for the record: the clock nets' routes are read in after the routing of every
net, so they add demand that the global router's map does not hold. A count over the stage's segment files (``5_1_grt_all.segments`` and
``5_1_grt_clock.segments``, every GCell edge that a net's wires cross counted once for that net) finds
16,686 edges where a clock net's own route adds demand to that of the routing of every net, and 316 where
the sum goes above the highest demand that the routing of every net left on that layer anywhere (237 on
M3, 74 on M5 and 5 on M6), most of them at x 34 to 68 um. The files give no capacity, so that highest
demand stands in for it; the count is a likely cause of the router's slow passes, not a measure of
overflow.

A variant that reserves the clock routes' tracks in the routing of every net was started on the same tree
database (``FLOW_VARIANT=cf2``, 2 threads beside the router): the clock nets routed alone as above, then
a region adjustment for each of the 65,227 GCells that their routes cross on each layer (0.1 for each
clock net there, at most 0.9), then the routing of every net. That routing was still removing overflow
after 21 of its 30 extra iterations when the session ended, so it gives no result; it was not run again.
