Run 7, third ECO: hold and slew repaired on the read-back view
================================================================

This record is of the ECO stages of e24c6a2 run to their end on run 7's router database (flow variant
``run7``, ``make finish FLOW_VARIANT=run7``; stage logs ``5_3_eco_ports.log``, ``5_4_eco.log`` and
``5_5_eco_route.log`` in the build cache). It is the third attempt at the slack and electrical classes on
the routed block. The second ECO (763ccbd, runs/run7_eco2.rst) signed off at -119.1 ps of setup at SS,
-4.1 ps of hold at FF and 84 slew pins; its record traced the setup miss to the repair session timing
every net that it touched on a placement estimate, and 678867b made the session read the extraction back
after each repair round. On that read-back view the setup repair converged, but the hold repair did not.

What changed in the ECO (e134904, e24c6a2)
------------------------------------------

- ``flow/eco_local.tcl`` (new) repairs hold and slew on the timing as it stands, without re-estimating:

  - ``eco_local::hold``: every endpoint with a hold slack under the 8 ps margin (the worst over the
    corners) gets a chain of ``BUFx2_ASAP7_75t_R`` in front of its pin, placed at the pin. The chain is as
    long as the miss needs at 11 ps per buffer (FF) and no longer than the endpoint's setup slack allows
    at 30 ps per buffer (SS), less the 10 ps setup margin; at most 12. Output ports are listed, not
    buffered.
  - ``eco_local::slew``: every net with a pin over its slew or capacitance limit in the checker's own
    report gets a ``BUFx6f_ASAP7_75t_L`` at its driver that drives all of its loads.

  The buffer delays were read on run 7's database on placement estimates in a session of 4 threads:
  ``BUFx2_ASAP7_75t_R`` with one load close by gives 11.2 to 11.4 ps at FF and 28.0 ps at SS.
- ``flow/eco.tcl``: the resizer's ``repair_design`` runs once, then up to three rounds of
  ``eco_local::slew`` each followed by the read-back; six setup rounds as before, another slew round, one
  round of the resizer's hold repair (it buffers shared drivers where many endpoints miss), then up to
  four rounds of ``eco_local::hold`` each followed by the read-back. The allow-setup hold repair is gone.
- ``eco_report`` prints the slew and capacitance miss counts (limits without margin) with the slack.
- ``flow/flow.mk``: the repair sessions (``make eco_repair``) and the ECO's routing (``make eco``) are
  stamped apart, so that a session that ends during the ECO's routing resumes there.

Why the resizer could not repair hold or slew on the read-back view
-------------------------------------------------------------------

In 678867b's repair sessions (13 threads, logs kept in the session's scratch folder) the hold repair
started each round from the read-back figure and ended at the session's estimate with nothing changed::

   [INFO RSZ-0046] Found 186 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -44.343 | -915.372 | u_front_end.u_frame_aligner.recent_word[105]$_DFF_P_/D
       final |       0 |       0 |            0 |    +0.0% |   8.002 |   0.000 | u_back_end.u_output_stage.dec_uncorrectable[8]$_SDFF_PP0_/D

``repair_design`` did the same for slew in the first session of e134904: after the first read-back it
found 59 violations, reported 57 nets repaired with 0 buffers and 0 cells resized, and the read-back view
still had 42 slew misses (``eco design round 3, extraction read back: 42 slew and 0 capacitance
misses``). The resizer re-estimates each net that it examines from placement, and the net that it then
judges is its own estimate, not the extraction that was read back. So the hold and slew misses that are
left after the resizer's first pass are repaired by ``flow/eco_local.tcl`` instead.

The slew misses of the read-back view (from the checker report of a trial session of 2 threads on the
same ported database): 42 pins on 11 nets, worst 680.4 ps at ``_092495_/A``, among them the scan nets
out of ``g_lane[6]...lambda_q[44]`` and ``g_lane[8]...omega_q[51]`` (``QN`` pins at 456.1 and 325.4 ps),
all on long nets that extract well above their placement estimate.

Repair session (e24c6a2)
------------------------

From ``5_4_eco.log`` (13 threads, 20:08 to 20:27, after the port-register step from 20:05)::

   eco ported: slow setup WNS -160.8 ps, hold WNS -119.3 ps
   eco ported: fast setup WNS 113.0 ps, hold WNS -125.5 ps
   eco ported: 471 slew and 0 capacitance misses (all corners, limits without margin)
   [INFO RSZ-0038] Inserted 896 buffers in 664 nets.
   eco design, extraction read back: 42 slew and 0 capacitance misses (all corners, limits without margin)
   eco slew design round 1: 42 pins over their slew or capacitance limit on 11 nets, 11 buffers
   eco slew design round 1, extraction read back: 0 slew and 0 capacitance misses (all corners, limits without margin)
   eco setup round 1, extraction read back: slow setup WNS -55.1 ps, hold WNS -119.3 ps
   eco setup round 2, extraction read back: slow setup WNS -26.3 ps, hold WNS -119.3 ps
   eco setup round 3, extraction read back: slow setup WNS -5.1 ps, hold WNS -119.3 ps
   eco setup round 4, extraction read back: slow setup WNS 10.0 ps, hold WNS -119.3 ps
   [INFO RSZ-0098] No setup violations found
   eco hold, resizer, extraction read back: slow setup WNS 10.0 ps, hold WNS -25.0 ps
   eco hold, resizer, extraction read back: fast setup WNS 214.6 ps, hold WNS -56.2 ps
   eco hold round 1: 240 endpoints under 8.0 ps, 407 buffers at 240 endpoints, 0 short of their need for setup
   eco hold round 1, extraction read back: fast setup WNS 214.6 ps, hold WNS -8.4 ps
   eco hold round 2: 47 endpoints under 8.0 ps, 53 buffers at 47 endpoints, 0 short of their need for setup
   eco hold round 2, extraction read back: fast setup WNS 214.6 ps, hold WNS -2.4 ps
   eco hold round 3: 2 endpoints under 8.0 ps, 2 buffers at 2 endpoints, 0 short of their need for setup
   eco hold round 3, extraction read back: fast setup WNS 214.6 ps, hold WNS 8.0 ps
   eco hold round 4: 0 endpoints under 8.0 ps, 0 buffers at 0 endpoints, 0 short of their need for setup
   eco after, extraction read back: slow setup WNS 10.0 ps, hold WNS 18.0 ps
   eco after, extraction read back: fast setup WNS 214.6 ps, hold WNS 8.0 ps
   eco after, extraction read back: 0 slew and 0 capacitance misses (all corners, limits without margin)
   eco: 2201 new, resized or moved cells; 3709 nets to route again

The setup rounds resized 138, 44, 13 and 5 cells (2 and 5 buffers inserted, 1, 2 and 1 removed) and the
fifth found no violation. The resizer's hold round inserted 61 buffers as before. So the session's
read-back view, with every net that kept its routed pins on its extraction and the rest on placement
estimates, meets the setup margin (10 ps), the hold margin (8 ps at FF) and every slew and capacitance
limit before the routing. The port-register step gave the same figures as in 678867b's trial (61 clock
nets rerouted).

Routing session
---------------

``eco route: wires of 90351 nets removed`` and ``guides of 90351 routed nets restored (58218 of them equal
to the new global routes)``; the global router gave 1,434,822 um with no overflow (M2 53.9%, M3 50.5%, M4
50.8% used). The detailed router ran from no wires at 13 threads and reached zero markers after pass 21:

=====================  ============================================================================
passes                 markers after each
=====================  ============================================================================
0 to 9                 56,227; 14,099; 12,625; 1,298; 399; 230; 177; 136; 131; 113
10 to 21               74; 33; 25; 21; 21; 21; 3; 3; 3; 1; 1; 0
=====================  ============================================================================

The detailed routing took 2 h 14 min (``DRT-0267 ... elapsed time = 02:14:11``), the routing session ran
from 20:27 to 22:50, and the router's peak was 47.8 GB (``peak = 47787.20 (MB)``), with the swap file in
use. ``make finish`` ended at 22:55. The flow's final report (``6_corners.rpt``) gave setup -85.8 ps and
hold +14.8 ps at SS, hold -3.4 ps at FF, where the session's last read-back view had +10.0, +18.0 and
+8.0 ps.

Sign-off
--------

``make signoff FLOW_VARIANT=run7 SIGNOFF_FLAGS=--record SIGNOFF_OUT=build/signoff/run7g SIGNOFF_CORES=10``
at e24c6a2 (23:06 to 23:56)::

   SIGNOFF OPEN porpoise_fec (not signed off): 26 passed; open: slack, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

=======================  ==========================  ==========================  ==========================
figure                   first ECO, 0299085 (run7e)  second ECO, 763ccbd (run7f) third ECO, e24c6a2 (run7g)
=======================  ==========================  ==========================  ==========================
setup at SS              -87.1 ps, 40 endpoints      -119.1 ps, 135 endpoints    -80.4 ps, 79 endpoints
                                                     (TNS -4.06 ns)              (TNS -2.48 ns)
output setup at SS       -7.4 ps, 1 of 225           -18.2 ps, 1 of 225          -61.6 ps, 2 of 225
hold at SS / TT          -11.5 / -13.0 ps            +16.6 / +10.5 ps            +14.8 / +11.4 ps
hold at FF               -46.1 ps, 99 endpoints      -4.1 ps                     -3.4 ps, 2 endpoints
setup at TT / FF         not recorded here           +123.9 / +201.4 ps          +90.1 / +157.4 ps
slew at SS / TT / FF     87 pins, worst 611 ps       84 / 61 / 57 pins           61 / 43 / 38 pins, worst
                                                                                 537 ps at ``_092968_/A``
capacitance              met                         1 pin, 46.09 fF (46.08)     met
core_clk port skew, SS   72.9 ps, 3 of 327           21.5 ps, 0 of 327           20.0 ps, 0 of 327
clock-pin slew, TT       111.2 ps, 13 pins           52.3 ps, 0 of 17,501        51.7 ps, 0 of 17,501
cell area                15,678 um2                  15,744 um2                  15,782 um2
=======================  ==========================  ==========================  ==========================

The worst setup path runs from ``read_select_bank0[4]`` to ``g_element[3]...theta_hold_q[6]``; the worst
output path is ``dec_data[72]``; the two hold misses at FF end at ``early_write_data[3]``, -3.4 ps through
one of the session's hold buffers. Routing, drc, lvs, gatesim (24 of 24), equiv, clocks, ir (1.79% VDD,
1.18% VSS) and power (56.72 mW) passed. Own checks of the same ``make signoff``: four-state reset, slices
(11,792 registers, largest move 0.000 um), utilization 53.98%, clock (core_clk 3,441 tree cells 12 deep,
insertion 286 to 512 ps at SS), SLVT share (0.60%, 556 of 93,382 cells) and scan shift (9 chains, 4,351
bits) passed. Every view check passed; the SS model gives core_clk latency 293.2 to 478.1 ps to the
registers, the FF model 184.2 to 332.9 ps.

Why the read-back view was still too good
-----------------------------------------

The output path of ``dec_data[72]``, read in sessions of 2 threads on the repaired database with the
session's read-back and on the final database with its extraction:

=====================  =====================================  =========================================
driver                 session's last view                    final extraction
=====================  =====================================  =========================================
``_074148_`` BUFx2     26.0 fF, slew 173.8 ps, 76.7 ps        41.5 fF, slew 278.4 ps, 91.6 ps
``_074149_`` INVx2     21.7 fF, slew 164.3 ps, 158.8 ps       25.9 fF, slew 228.8 ps, 278.6 ps
slack                  +59.8 ps                               -85.8 ps
=====================  =====================================  =========================================

The cause is in the read-back itself. A SPEF read replaces the parasitics of every net, not only of the
nets in the file: on the repaired database, ``net7569`` (a 10-pin net across 92 um) estimates at 19.11 fF
of wire, and after the read of the routed nets' part ``report_net`` gives ``Wire capacitance: 0.00``. So
after each read-back the 3,174 nets that were not read back (the nets that the repairs made or whose pins
they changed) were timed with no wire at all, as in the first ECO, and each repair after a read-back
worked on that view. Over those nets the final extraction is 1.53 fF above the session's view at the
median, 11.0 fF at the 90th percentile and up to 48.7 fF. The read-back nets match the final extraction
to within 0.9 fF for 98% of them.

The placement estimate itself, net by net against the extraction of the same wires (the 90,901 nets
that kept their routed pins), and against the final extraction for the 3,174 nets that the ECO routed
again:

===================  ==================  ==================  =====================  =====================
estimate (wire)      routed nets         extraction / est.   rerouted nets          final / est.
===================  ==================  ==================  =====================  =====================
0 to 1 fF            57,212              1.08 (sum)          1,468                  1.00
1 to 2 fF            8,304               1.20                251                    1.15
2 to 5 fF            11,527              1.24                353                    1.22
5 to 10 fF           10,149              1.28                910                    1.32
10 to 20 fF          3,457               1.23                176                    1.49
20 to 40 fF          252                 1.20                5                      1.29
===================  ==================  ==================  =====================  =====================

So the estimate is 20% to 30% short of the extraction on nets of a few femtofarads and more, and the
nets that the ECO routed again come out longer still.

Fourth ECO (d80ea89)
--------------------

- Each read-back writes the placement estimate (``estimate_parasitics -placement -spef_file``) and merges
  the estimate of every net that is not read back into the part that it reads (``flow/spef_subset.py``,
  which converts the estimate's FF and kohm to the extraction's pF and ohm).
- The repair session scales the signal wire capacitance of the estimate by 1.3, from the table above;
  the estimate's resistance is kept (``eco: signal wire estimate at slow: 0.2253 fF/um, 32.3151
  ohm/um``).
- Hold is read again after legalisation; endpoints under the margin get buffers and a second
  legalisation.

Its repair session without the last change was run on run 7's ported database (4 threads, 23:33 to 23:54,
in a separate worktree)::

   [INFO RSZ-0038] Inserted 1193 buffers in 666 nets.
   eco design, extraction read back: 13 slew and 0 capacitance misses (all corners, limits without margin)
   eco slew design round 1: 13 pins over their slew or capacitance limit on 4 nets, 4 buffers
   eco setup round 1, extraction read back: slow setup WNS -11.6 ps, hold WNS -134.2 ps
   eco setup round 2, extraction read back: slow setup WNS -2.7 ps, hold WNS -134.2 ps
   eco setup round 3, extraction read back: slow setup WNS 10.0 ps, hold WNS -134.2 ps
   [INFO RSZ-0032] Inserted 75 hold buffers.
   eco hold, resizer, extraction read back: fast setup WNS 218.0 ps, hold WNS -19.6 ps
   eco hold round 1: 6 endpoints under 8.0 ps, 9 buffers at 6 endpoints, 0 short of their need for setup
   eco hold round 1, extraction read back: fast setup WNS 218.0 ps, hold WNS 8.0 ps
   eco after, extraction read back: slow setup WNS 10.0 ps, hold WNS 18.0 ps
   eco after, extraction read back: fast setup WNS 218.0 ps, hold WNS 4.2 ps
   eco: 2077 new, resized or moved cells; 3574 nets to route again

With the estimates in place, the session's own figure and its read-back now part by 21.6 ps after the
first setup round (68 ps in the third ECO) and meet after the third. The hold misses that the earlier
read-backs showed (-44.3 ps at FF) were mostly an effect of the missing wires; 9 endpoint buffers
replace the 462 of the third ECO. The 4.2 ps at FF after legalisation is what the post-legalisation hold
round of d80ea89 answers. ``make finish FLOW_VARIANT=run7`` with d80ea89 was started at 23:58; its result
is not part of this record.

Slew: the driver buffer of ``eco_local::slew`` does not mend a long net. ``_092968_/A``, the worst pin at
537 ps, is on ``net4830``, which the slew step's ``BUFx6f_ASAP7_75t_L`` drives across 104 um to seven
NAND2 inputs (53.2 fF extracted); the wire's own resistance sets that slew, and the session never saw it
because the new net had no wire in its view. With the estimates in place, the next session's view shows
such nets; splitting their loads along the wire is not yet in the ECO.
