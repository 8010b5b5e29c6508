Release run 7: the frozen outline (sessions 17 and 18)
=======================================================

Release run 6 built the mended RTL of 25f8195 in an outline that ``flow/floorplan/outline.py`` had sized from
its netlist, 276.048 x 140.400 um, and its sign-off failed the die-area goal of the frozen outline
(runs/release_run6.rst). Release run 7 builds the same netlist in the frozen outline, 274.752 x 139.860 um.
It ran as ``make signoff`` in release run 6's clone under /var/cache, brought to each commit named below.
The synthesis stamp was found with its key and kept, and every stage from the floorplan on ran again.

First try (524f224)
-------------------

The outline script holds the frozen core (270.432 x 135.540 um), which this netlist fills to 54.44%. Its
new stop was seen to fail once, on this netlist with the bound set to 50% in a copy ("outline: the netlist
fills the frozen core to 54.44%, over 50%"). Global
placement at the density of 0.62 did not converge in its routability phase and then spread the logic to the
target, ending at 1.32 m of half-perimeter wire against 0.92 m in release run 6. The repair after placement
found 1,613 slew violations (708 in release run 6) and inserted 3,827 buffers in 1,255 s, and detailed
placement stopped on its padding check:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (6).
    u_decoder_core.u_syndrome_array.g_slice\[13\].u_syndrome_slice.syndrome_bank0\[119\]$_DFF_P_
    ...
   [ERROR DPL-0033] detailed placement checks failed.

The six are fixed slice registers that the repair had upsized from SDFHx1 to SDFHx2 in place. Each had been
assigned a spot whose right edge was two sites from a tap, the least that padding allows, and the wider cell
grew into it. The repair upsized 146 slice registers in this try and 9 in release run 6, which had the same
assignment rule.

Fixes (e7d8823)
---------------

- ``flow/floorplan/slices.py`` places each slice register with the room of the widest drive of its flop type
  (SDFHx4, 1.674 um), so that an upsized register keeps the padding to its neighbours and the taps. The row
  fill check still uses the register's own width. On the try's export, no register and neighbour came
  closer than two sites with that room.
- ``PLACE_DENSITY`` is 0.70. The movable cells, inflated for routability, take about 13,700 um2 of the
  24,080 um2 free in the frozen core, so 0.62 needed 92% of it. Global placement alone, from the try's
  database, at three densities (5 threads each):

=========  =====================================================  ==========  ===================
density    end of global placement                                HPWL        weighted congestion
=========  =====================================================  ==========  ===================
0.62       converged at overflow 0.10 after spreading             1.316 m     1.354
0.66       diverged, reverted to overflow 0.21                    0.865 m     (not given)
0.70       converged at overflow 0.10                             0.869 m     1.161
=========  =====================================================  ==========  ===================

The placement of release runs 5 and 6 (one database) had also diverged and was reverted at overflow 0.22
(0.880 m).

Second try (e7d8823)
--------------------

The floorplan and global placement ran again with the new slice assignment: global placement converged at
iteration 1,084, overflow 0.10, 0.860 m, weighted congestion 1.156. The repair after placement found 655 slew
and 58 capacitance violations (1,952 buffers), and detailed placement passed its checks with no padding
violation. The tree stage put the 17,526 core_clk sinks at 324.3 to 382.5 ps at SS, and port registers
within 17.3 ps of their mean. The global-route stage routed the clock nets again alone (36,279.9 um) and
read the tree at 320.0 to 379.0 ps on the global routes, with port registers within 17.1 ps; its first
routing had setup -403.4 ps at SS, hold -3.5 ps at FF, and 2,599 slew and 7 capacitance misses.

The global-route stage's report then stopped the run on two output ports inside the 25% slew margin at SS:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   dec_word[6]                           240.00  302.57  -62.57 (VIOLATED)
   dec_corrected[7]                      240.00  272.19  -32.19 (VIOLATED)

The stage had already taken the buffers of 16 output ports in the margin to BUFx6f, and these two stayed in
it. Global placement had put their buffers at x 185.6 and 196.9 um, 78 to 89 um west of their pins on the
east edge, and ``repair_design`` leaves the net from an output buffer to its port as it is. The rest of the
report passed: setup +25.4, +155.8 and +226.6 ps at SS, TT and FF, hold +29.6, +17.4 and +10.1 ps, no slew
pin over 320 ps and no capacitance pin over its limit. The stage took 1:45:35 at 4.3 GB.

Third try (5de1550)
-------------------

``flow/port_buffers.tcl`` runs after global placement and moves each output port's buffer to the core edge
beside its pin, where detailed placement legalises it; the repair after placement then buffers the longer
nets in front of them. It moved 225 buffers, the farthest by 100.3 um. The repair after placement found 708
slew and 58 capacitance violations (2,016 buffers in 636 nets, 218 s), detailed placement ended at 0.899 m
HPWL with no padding violation, and the tree put the core_clk sinks at 324.6 to 381.3 ps at SS with port
registers within 16.6 ps of their mean.

The global-route stage ran from about 19:45 to 21:15 (1:30:03, 4.3 GB). Routing every net took 646 s; the
clock nets routed again alone came to 36,163.1 um (36,797.5 um in the routing of every net), and the tree read
317.8 to 375.8 ps at SS on the global routes, with port registers within 23.3 ps of their mean. The first
routing had setup -352.3 ps at SS, hold +0.7 ps at FF, and 2,636 slew and 7 capacitance misses.

=======  ============================================================  =====================================
round    repair                                                        after the round
=======  ============================================================  =====================================
1        2,999 slew buffers in 1,241 nets (2,898 s), 81 hold buffers,  setup +7.3 ps SS, hold +10.0 ps FF,
         247 scan hold buffers at 175 scan shift inputs                578 pins inside the margin
2        245 slew buffers in 104 nets, 1 scan hold buffer              setup +25.1 ps, 69 pins
3        26 slew buffers in 13 nets                                    5 pins
4        2 slew buffers in 1 net                                       0 pins
=======  ============================================================  =====================================

No output port came inside the margin, so the output step had nothing to do. The stage's report on the
written database passed:

.. code-block:: text

   global route report SS: setup WNS 24.9 ps TNS 0.0 ps, hold WNS 29.8 ps TNS 0.0 ps
   global route report SS: 0 slew pins over 320 ps; over 240 ps (the 25% margin) 0 on signal nets and 0 on clock nets; 0 capacitance pins over their limit
   global route report TT: setup WNS 139.7 ps TNS 0.0 ps, hold WNS 18.4 ps TNS 0.0 ps
   global route report FF: setup WNS 209.9 ps TNS 0.0 ps, hold WNS 9.6 ps TNS 0.0 ps

Detailed routing started at 21:15 with 13 threads. At 21:43, when this record was written, it had 47,117
markers after pass 0 and 9,582 after pass 1 (release run 6: 43,050 and 8,966) and was in pass 2. The routed
block, ``eco_vt``, the GDS, the whole sign-off, the project's own checks and the views of the frozen outline
have not been made.

Fourth try (c54eff5, a new machine)
-----------------------------------

The third try's clone and build were gone when the next session started (a new machine). ``make signoff
SIGNOFF_FLAGS=--record`` ran in a clean clone of c54eff5 under /var/cache, ``build/`` empty at its start, no
swap file, no environment override, from 22:09:23. c54eff5 has the flow files of 5de1550; the commits
between change records only. Every stage ran from synthesis. Times are those of the stage stamps and of each
step's log line.

=========================  ==========  ===========  =======================================================
stage                      ended at    wall time    peak memory (largest step)
=========================  ==========  ===========  =======================================================
synthesis                  22:12:40    3:17         0.9 GB (yosys 2:47.9 at 0.7 GB)
floorplan                  22:15:19    2:39         1.2 GB
global placement           22:18:21    3:02         1.7 GB
placement                  22:25:52    7:31         1.7 GB (resizing 4:39.8, detailed 2:50.0)
scan                       22:26:08    0:16         (no line in its log)
tree                       22:31:19    5:11         (no line in its log)
global route               23:51:27    1:20:08      4.3 GB (stage 1:17:32)
route                      00:26:00    34:33        21.3 GB (detailed routing 34:16 at 13 threads)
eco_vt                     00:32:14    6:14         (three timing sessions and the apply session)
finish                     00:40:09    7:55         4.0 GB (report 7:27.2)
=========================  ==========  ===========  =======================================================

Placement, the tree and the global-route stage repeated the third try's figures: 0.899 m HPWL at the end of
detailed placement, core_clk sinks at 324.6 to 381.3 ps at SS with port registers within 16.6 ps of their
mean, and the same global-route report (setup +24.9, +139.7 and +209.9 ps at SS, TT and FF, hold +29.8,
+18.4 and +9.6 ps, no slew pin in the 25% margin, no output port in it).

The detailed router's markers after each pass were 47,117, 9,582, 8,089, 647, 73, 23, 23 and 0 (passes 0 to
7). ``eco_vt`` read the routed block at setup -46.7 ps at SS and hold -0.4 ps at FF. Its first slow session
made 593 swaps (setup -46.7 to +11.0 ps), the fast session 3 (hold -0.4 to +3.9 ps), and the
second slow session none; the 596 swaps were made on the routed database with no net routed again.

Sign-off (``build/signoff/full`` of the clone, 00:40 to 01:10:54, ``-j 8``, with ``--record``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 372 s
   PASS  clocks       16 of 16 items passed, 790 s
   PASS  electrical   13 of 13 items passed, 368 s
   PASS  routing      6 of 6 items passed, 991 s
   PASS  drc          3 of 3 items passed, 1278 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS porpoise_fec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================================  =============================================================================
figure                             fourth try (sign-off's report)
=================================  =============================================================================
setup, func                        +11.0 ps at SS (key solver to root counter), +149.6 TT, +220.3 FF;
                                   output ports +29.3 ps at SS
hold, func and shift               +3.9 ps at FF (latency line read address to row buffer 1), +11.4 TT, +21.8 SS
clocks                             core_clk port skew 20.9 ps at SS (327 port registers), 15.9 TT, 14.5 FF;
                                   clock slew 57.1 ps of 60
slew, capacitance                  0 pins over; worst slew 316.6 ps at SS of 320, worst load 17.9 fF of 23.0
routing, drc, lvs                  0 router markers, 0 shorts, 0 of 91,568 signal nets open, no net above M7;
                                   drc 258 rules, 0 judged markers; lvs 7 of 7
static IR drop                     1.70% VDD (10.7 mV), 1.26% VSS (7.95 mV)
power                              53.30 mW at SS on the workload (row buffers 19.32 mW)
size                               82,639 synthesized cells, 90,877 placed cells, cell area 15,529.8 um2,
                                   wire 1,191,572 um, die 274.752 x 139.860 um (38,426.8 um2)
=================================  =============================================================================

The project's own checks in the same ``make signoff`` passed: four-state reset, slices (largest move 0.000
um), utilization 54.44%, clock (core_clk 1,487 tree cells, slow insertion 256 to 361 ps), SLVT share 1.01%
(915 of 90,877 cells), scan shift through 9 chains, and flow timing (80 endpoints within 0.00 ps of
sign-off).

