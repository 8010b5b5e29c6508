Run 7, second ECO: estimated wires for new nets, and a clock gate of their own for the late port registers
===========================================================================================================

This record is of the ECO stage of 763ccbd run to its end on run 7's router database (flow variant
``run7``, ``make finish FLOW_VARIANT=run7``; stage logs ``5_3_eco_ports.log``, ``5_4_eco.log`` and
``5_5_eco_route.log`` in the build cache). The first ECO of run 7 (0299085, runs/run7_eco.rst) left
setup -87.1 ps at SS, hold -46.1 ps at FF, 87 slew pins, port skew 72.9 ps and clock-pin slew 111.2 ps,
and its record traced them to two causes, which this ECO answers.

What changed in the ECO (763ccbd)
---------------------------------

- The port-register step (``flow/port_clock.tcl``) runs in a session of its own
  (``flow/eco_ports.tcl``). It reads the router's database and its extraction, edits the clock nets of the
  port registers, removes the wires of every clock net that it changed and writes
  ``5_3_eco_ported.odb``.
- The repair session (``flow/eco.tcl``) reads that database, estimates every net from placement and then
  reads its extraction over the estimate. The routed nets are so timed on their extracted wires, and every
  net without wires (the step's clock nets and each net that the repairs create) on a placement estimate.
  In one session with the step's netlist edits this had stopped with EST-0104 (run 7's trials); in a
  session of its own it runs.
- Hold is repaired within the setup margin first; only if a miss is left is it repaired at the cost of
  setup, followed by a second setup repair that removes no buffer. The session prints its slack after
  each repair and after legalisation (``eco setup``, ``eco hold``, ``eco after``).
- Clocks attempt 3: a late port register below a clock gate is no longer moved onto the gate's output
  net. It gets a copy of that gate of its own, placed beside it, with the gate's enable and test-enable
  nets, clocked from the ungated tree net whose nearest load is within 20 um of the register and reaches
  it, with the gate's delay (taken as 40 ps at SS), closest to the mean without being more than 20 ps
  late.

Port-register step
------------------

On the extraction of the router's database (about 3 minutes at 13 threads)::

   eco before: slow setup WNS -160.8 ps, hold WNS 13.7 ps
   eco before: fast setup WNS 113.4 ps, hold WNS -19.6 ps
   port clock before: 327 port registers, 4 over 50 ps, worst 114.8 ps at u_back_end.u_buffer_ports.early_write_data[122]$_DFF_P_ (slow mean 357.1 ps, fast mean 226.1 ps)
   port clock: u_back_end.u_buffer_ports.early_write_data\[122\]$_DFF_P_ gets a copy of u_back_end.u_buffer_ports.u_early_write_gate.u_icg clocked from clock_delay_net2471 (8.9 um away), about 357.8 ps
   port clock: u_back_end.u_buffer_ports.early_write_data\[1\]$_DFF_P_ gets a copy of u_back_end.u_buffer_ports.u_early_write_gate.u_icg clocked from clock_delay_net2915 (16.7 um away), about 360.3 ps
   port clock: u_back_end.u_buffer_ports.early_write_data\[27\]$_DFF_P_ gets a copy of u_back_end.u_buffer_ports.u_early_write_gate.u_icg clocked from clknet_leaf_291_core_clk_regs (7.3 um away), about 359.6 ps
   port clock: u_front_end.u_frame_aligner.recent_word\[6\]$_DFF_P_ gets a copy of u_front_end.u_frame_aligner.u_window_gate.u_icg clocked from clknet_leaf_1_core_clk_regs (19.5 um away), about 367.8 ps
   port clock: mean 357.1 ps at slow; 4 late registers with a gate of their own, 0 moved up, 0 left (no buffer above them), 78 delay buffers
   eco ports: wires of 55 clock nets removed

The 78 delay buffers in front of early port registers are the same as in the first ECO.

Repair session
--------------

The repair session read the step's database with placement estimates under its extraction::

   eco ported: slow setup WNS -160.8 ps, hold WNS -119.3 ps
   eco ported: fast setup WNS 113.0 ps, hold WNS -125.5 ps
   port clock ported: 327 port registers, 0 over 50 ps, worst 25.0 ps at u_back_end.u_buffer_ports.early_write_data[27]$_DFF_P_ (slow mean 357.2 ps, fast mean 226.1 ps)

=====================  ====================================================================================
step                   result
=====================  ====================================================================================
slew and capacitance   694 slew and 5 capacitance violations; 892 buffers in 662 nets, 57 cells resized,
                       no EST-0027 (first ECO: 857 buffers in 665 nets, on nets without wires)
setup (margin 10 ps)   268 endpoints; WNS -103.6 to +10.1 ps; 147 cells resized (19 up, 128 to a faster
                       Vt), 2 buffers removed, 3 inserted
hold (margin 8 ps)     431 endpoints; -125.5 ps at FF to +8.0 ps with 79 hold buffers, within the setup
                       margin (setup stays +10.1 ps), so the second round did not run (first ECO: 432
                       buffers with setup violations allowed)
legalisation           1,662 new, resized or moved cells; largest move 13.6 um; 0 placement failures;
                       ``eco after``: setup +10.1 ps at SS, hold +18.0 ps at SS and +8.0 ps at FF
nets to route again    2,960 (55 of them the step's clock nets, and 1 net whose pins changed otherwise)
=====================  ====================================================================================

The hold misses that the step leaves (-119.3 ps at SS) are on the paths into the early port registers
that it delays and out of the registers that its gate copies clock earlier; the repair closed them with
79 buffers.

Routing session
---------------

``eco route: wires of 90599 nets removed`` and ``guides of 90599 routed nets restored (58302 of them equal
to the new global routes)``; the global router gave 1,436,630 um with no overflow. The detailed router then
ran from no wires at 13 threads and reached zero markers in pass 21:

=====================  ============================================================================
passes                 markers after each
=====================  ============================================================================
0 to 9 (optimization)  55,812; 14,052; 12,876; 1,251; 441; 293; 240; 157; 120; 47
10 to 21               45; 44; 14; 14; 1 (passes 14 to 20); 0
=====================  ============================================================================

Pass 0 took 27:43 (first ECO: 55,681 markers in 23:04). The routing session ran from 14:06 to 17:24 (3 h 18
min, against 3 h 27 min and 33 passes in the first ECO), and the router's peak was 47.8 GB
(``peak = 47814.27 (MB)``), with the 16 GB swap file of the machine in use. ``make finish`` ended at 17:37.

Sign-off
--------

``make signoff FLOW_VARIANT=run7 SIGNOFF_FLAGS=--record SIGNOFF_OUT=build/signoff/run7f SIGNOFF_CORES=10``
at 763ccbd, with the pending list of 9061972::

   SIGNOFF FAIL porpoise_fec (not signed off): 25 passed; failed: clocks; open: slack, electrical; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

``clocks`` failed only because every one of its 17 items passed while the list still had a pending row for
it (``nothing fails under the pending row porpoise_fec:clocks: remove the row``); the row is removed in the
commit of this record. Routing, drc, lvs, gatesim (24 of 24, on the netlist with the gate copies), equiv,
ir and power passed.

=======================  ==========================  ==========================  ==========================
figure                   before any ECO (run7b)      first ECO, 0299085 (run7e)  second ECO, 763ccbd (run7f)
=======================  ==========================  ==========================  ==========================
setup at SS              -160.8 ps, 273 endpoints    -87.1 ps, 40 endpoints      -119.1 ps, 135 endpoints
                                                                                 (TNS -4.06 ns)
output setup at SS       -105.5 ps, 13 of 225        -7.4 ps, 1 of 225           -18.2 ps, 1 of 225
hold at SS / TT          +13.7 / +1.8 ps             -11.5 / -13.0 ps            +16.6 / +10.5 ps
hold at FF               -19.6 ps, 84 endpoints      -46.1 ps, 99 endpoints      -4.1 ps
setup at TT / FF         not recorded here           not recorded here           +123.9 / +201.4 ps
slew at SS               471 pins, worst 821 ps      87 pins, worst 611 ps       84 pins, worst 737 ps
capacitance              met                         met                         1 pin, 46.09 fF (46.08)
core_clk port skew, SS   114.8 ps, 4 of 327          72.9 ps, 3 of 327           21.5 ps, 0 of 327
core_clk port skew, FF   not recorded here           73.2 ps                     20.5 ps
clock-pin slew, TT       51.8 ps                     111.2 ps, 13 pins           52.3 ps, 0 of 17,501
cell area                15,574 um2                  15,678 um2                  15,744 um2
=======================  ==========================  ==========================  ==========================

Own checks of the same ``make signoff``: four-state reset, slices (11,792 registers, largest move 0.000 um),
utilization 53.98%, clock (core_clk 17,379 sinks, 3,441 tree cells 12 deep, insertion 288 to 512 ps at SS
and 178 to 354 ps at FF; first ECO: 288 to 572 and 178 to 377 ps) and SLVT share (0.56%, 517 of 92,881
cells) passed. The flow's final report (``6_corners.rpt``) gives the same slack: setup -119.1 ps and hold
+16.6 ps at SS, hold -4.1 ps at FF.

Views
-----

The views step of the same ``make signoff`` wrote the hand-off views of the ECO's database
(``build/porpoise_fec/views/run7``), and every view check passed::

   abstract: build/porpoise_fec/views/run7/porpoise_fec.lef passed: outline 274.752 x 139.860 um, 181 east, 72 north, 22 south, 129 west signal pins, supplies on M9, obstructions on M1 to M9
   model build/porpoise_fec/views/run7/porpoise_fec_SS.lib: 406 pins, 1158 arc tables compared, tolerance 1.0 ps
   core_clk rising edge latency to the registers, ps: min 294.6, mean 346.9, max 477.6 (derated 279.9, 347.2, 501.5)
   model build/porpoise_fec/views/run7/porpoise_fec_FF.lib: 406 pins, 1158 arc tables compared, tolerance 1.0 ps
   core_clk rising edge latency to the registers, ps: min 184.1, mean 220.9, max 332.4 (derated 174.9, 221.1, 349.0)
   sdc_check: build/porpoise_fec/views/run7/porpoise_fec_func.sdc reads without a warning and writes back the same 1237 lines
   sdc_check: build/porpoise_fec/views/run7/porpoise_fec_shift.sdc reads without a warning and writes back the same 1239 lines

The latest core_clk register at SS is at 477.6 ps (first ECO 535.2 ps, before any ECO 475.5 ps).

Clocks: attempt 3 closes the class
----------------------------------

With a gate copy beside each late port register, every core_clk port register is within 21.5 ps of the
mean at every corner in both modes, and the clock-pin slew is back to the tree's own 52.3 ps. The latest
core_clk register is 60 ps earlier at SS than after the first ECO, and the FF hold misses of the
early-write branch are gone.

Why setup and slew still miss
-----------------------------

The worst setup path, ``read_select_bank1[3]`` to ``g_element[1]...delta_hold[6]``, runs through the key
solver's read-select fan-out tree: five buffers, each driving 10 loads. That endpoint was at -129.8 ps
before the ECO (from ``read_select_bank1[9]``), the repair session saw +10.1 ps after its repairs, and it
signed off at -119.1 ps. Read in sessions of 2 threads on the same path:

============  ===========================================  =========================================
net driver    placement estimate of the repaired block     extraction of the final block (6_final)
              (``5_4_eco_placed.odb``)
============  ===========================================  =========================================
_101482_      28.9 fF, slew 127.6 ps                       42.3 fF, slew 185.1 ps
_101571_      23.0 fF, 131.4 ps                            28.0 fF, 160.0 ps
_101572_      21.0 fF, 94.0 ps                             47.4 fF, 211.9 ps
_102193_      18.8 fF, 125.6 ps                            23.8 fF, 164.9 ps
_102194_      21.3 fF, 139.1 ps                            23.9 fF, 161.8 ps
data arrival  1,155.7 ps                                   1,383.1 ps
============  ===========================================  =========================================

The capture clock reaches the register at 1,302.6 ps in the extraction and the launch clock at 361.6 ps;
the estimate's clock arrivals differ from those by less than 3 ps at the launch. The repair session
estimates every net from placement and reads the extraction over that; but each net on a cell that a
repair resizes or buffers is then taken as changed, and the estimator replaces its extracted parasitics
with a placement estimate. The nets of a high-fanout tree in the congested solver area route at 1.1 to 2.3
times their estimate, so the session repaired those paths on wires that were too short. In the first ECO
the same nets kept their extraction (no estimator ran), but the nets that the repairs created had no wire
at all.

A trial of the next step (``eco_restore.tcl`` in the session's scratch folder, 4 threads, on the same
ported database and extraction): after each setup repair, the nets whose pins are still those of the
routed block (91,476 of 92,086 after the first round) get their extracted parasitics back from a subset of
the SPEF, and the slack is read again::

   eco round 1: slow setup WNS 10.1 ps
   eco round 1 restored: slow setup WNS -58.0 ps
   eco round 2: slow setup WNS 10.1 ps
   eco round 2 restored: slow setup WNS -38.9 ps
   eco round 3: slow setup WNS 10.1 ps
   eco round 3 restored: slow setup WNS -29.3 ps

So the session's own figure was 68 ps too good after one round, and each round of repair on the restored
view takes back a part of what is left (19.1 ps, then 9.6 ps). The rest of the gap to sign-off (-58.0
against -119.1 ps after one round) lies in the 610 nets that the repairs changed, which are timed on
estimates and which the router then lays on new global routes; this was not measured net by net.

The slew misses: the four worst (733 to 737 ps at SS) are the enable pins of the port-register step's
gate copies and of the early-write gate itself. The step joined each copy to its gate's enable and
test-enable nets but did not count those nets as changed, so their wires were neither removed nor timed
again, and the router then stretched the enable net out to the copies, up to 100 um away. The other 80
pins are on nets that the repairs timed on placement estimates, as above; they were not traced one by one.

The repair session with the extraction read back (after this sign-off)
-----------------------------------------------------------------------

The commit after the sign-off above changes the ECO: ``flow/port_clock.tcl``
counts the enable and test-enable nets of each gate copy as changed (``eco ports: wires of 61 clock nets
removed``, 55 before), and ``flow/eco.tcl`` reads the extraction back (``flow/spef_subset.py``) after the
slew repair, after each of six setup repair rounds, after each of three hold repair rounds and after
legalisation, and repairs slew once more after the first read-back. Only the two repair sessions were run
on run 7's router database (13 threads, 18:31 to 19:04; the routing session was not run)::

   eco design, extraction read back: slow setup WNS -103.6 ps
   eco setup round 1: slow setup WNS 10.1 ps
   eco setup round 1, extraction read back: slow setup WNS -55.1 ps
   eco setup round 2, extraction read back: slow setup WNS -29.3 ps
   eco setup round 3, extraction read back: slow setup WNS -24.1 ps
   eco setup round 4, extraction read back: slow setup WNS -17.2 ps
   eco setup round 5, extraction read back: slow setup WNS -19.9 ps
   eco setup round 6, extraction read back: slow setup WNS 10.0 ps
   eco hold round 1: slow setup WNS 10.0 ps, hold WNS 18.0 ps
   eco hold round 1, extraction read back: slow setup WNS 10.0 ps, hold WNS -25.0 ps
   eco hold round 3, extraction read back: fast setup WNS 214.6 ps, hold WNS -44.3 ps
   eco after, extraction read back: slow setup WNS 10.0 ps, hold WNS -25.0 ps
   eco after, extraction read back: fast setup WNS 214.6 ps, hold WNS -44.3 ps

Each round read +10.0 to +10.1 ps on its own view; the read-back view reached the setup margin after six
rounds (each read back on 91,460 to 91,479 nets). The repairs: 896 slew buffers and 2 more after the first
read-back (59 slew violations found then), setup rounds resizing 157, 40, 14, 6, 1 and 2 cells (with 5 and 1
buffers inserted), 61 and 2 hold buffers, and ``eco: 1824 new, resized or moved cells; 3217 nets to route
again``. Read-back logs about 1,000 warnings ``STA-1650 ... net _043462_ not found``: coupling capacitances
in the SPEF to nets that the repairs removed, which are left out.

Hold does not converge the same way. The first hold round inserts 61 buffers and reads +18.0 ps at SS; the
read-back gives -25.0 ps at SS and -44.3 ps at FF, and the next rounds read the same two figures again. The
last hold repair (with setup violations allowed) found 186 endpoints from -44.3 ps (worst
``u_front_end.u_frame_aligner.recent_word[105]``) and reported +8.0 ps with 0 cells resized and 0 buffers
inserted: the repair's own re-estimation of the nets that it examined, not a change of the netlist, moved
its figure. For these short hold paths the placement estimate is larger than the extraction, the opposite
of the long setup nets. The ECO with this session was therefore not routed: its hold, read on the
extraction, would miss by about 44 ps at FF.

Next
----

- Hold in the repair session: find why the endpoints at -44.3 ps (``recent_word[105]`` of the frame
  aligner and 185 more) are not repaired on the read-back view, and repair hold with
  the routed nets' extraction in place (for example with the paths' own nets kept from re-estimation, or
  with hold buffers inserted by ``insert_buffer`` on the endpoints that the read-back view lists).
- Then the ECO again on run 7 (about 4 hours with its routing) and the whole sign-off; the release
  checkout continues from its global-route stage once an ECO result signs off.
- The tree's level-2 nets (about 50 fF of wire each on one BUFx12) are left as built.
