Run 7 design, fifth ECO (branch eco6, c624991)
==============================================

The fifth attempt at the electrical class: ``make signoff`` with the default settings in a second clean
clone of the repository, checked out at c624991 on the branch ``eco6`` (not on main). Its ``build/`` was
seeded with a copy of the release build's stage folders (results, logs, reports, scan and the stage stamps
of the release run of d63b9c0, runs/release_run2.rst); the stamps are keyed on the content of each
stage's inputs, so make kept every stage up to the route stage and ran the ECO from its first session.
Started at 11:52; ECO repair 11:52 to 12:21, ECO routing 12:21 to 15:19, ``eco_vt`` and the finishing
stage to 15:29, then sign-off, the own checks and the views to 16:17. Thread counts as pinned (13 for the ECO,
8 for sign-off). Logs: ``signoff.log`` beside that clone, stage logs in its build.

Changes against d80ea89's ECO (the fourth)
------------------------------------------

- e382aaa, slew step of the repair session (``eco_local::slew``): where the loads of a net with a slew or
  capacitance miss span more than 30 um, they are split into groups of at most 30 um along the longer
  side of their bounding box, and each group gets a BUFx6f at its centre; the driver then drives the
  group buffers. In the third ECO a driver buffer on a 104 um net still gave 537 ps at the far load.
- c624991, repair session and ECO routing: a net whose pins are those it was routed with, on cells that
  are unchanged or resized where they stand, keeps its old guides beside the new global routes
  (``5_4_eco_old_guides.txt``, read by ``flow/eco_route.tcl``). In the fourth ECO 745 such nets were read
  back at their old extraction and then routed up to 16.0 fF longer on new global routes alone.

Repair session
--------------

The session's figures equal the fourth ECO's step for step (runs/run7_eco4.rst) apart from the slew step::

   eco slew design round 1: 13 pins over their slew or capacitance limit on 4 nets, 11 buffers (4 nets split into groups of loads)
   eco slew design round 1, extraction read back: 0 slew and 0 capacitance misses (all corners, limits without margin)
   eco after, second legalisation, extraction read back: slow setup WNS 10.0 ps, hold WNS 18.0 ps
   eco after, second legalisation, extraction read back: fast setup WNS 218.0 ps, hold WNS 7.8 ps
   eco: 2089 new, resized or moved cells; 3591 nets to route again, 696 of them on cells resized in place, which keep their old guides beside the new ones

Routing (``5_5_eco_route.log``)::

   eco route: guides of 90270 routed nets restored (58220 of them equal to the new global routes); the other 0 routed nets had no guides and take the new ones
   eco route: 20603 old guides added to the new ones of 696 nets on cells resized in place

58,237 markers after pass 0 (fourth ECO: 56,972), 15,319 after pass 1, one marker from pass 14 to pass 21
(M4 spacing between VDD and a clock net of a lane's bank clock), 0 after pass 22; 2 h 45 min of
detailed routing at 13 threads, peak 47.3 GB; 1,230,983 um of wire and 1,354,460 vias.

``eco_vt`` (``5_6_eco_vt.log``)::

   eco routed: slow setup WNS -107.8 ps, hold WNS 15.7 ps
   eco routed: fast setup WNS 111.2 ps, hold WNS -1.2 ps
   eco routed: 22 slew and 0 capacitance misses (all corners, limits without margin)
   eco vt setup round 1: 238 cells on the worst paths of endpoints under 10.0 ps at SS
   eco vt: 223 swaps kept, 0 swapped back
   eco vt apply: 217 swaps made on 5_5_eco_routed.odb

Against the fourth ECO on its routed block (-100.6 ps, 378 cells on the worst paths, 37 slew misses), the
routed block had fewer endpoints to mend and fewer slew misses, but a worse worst path. The finishing
stage's report (``6_corners.rpt``)::

   corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps
   slow 9.5 0.0 15.7 0.0
   fast 155.6 0.0 3.4 0.0

Sign-off
--------

``build/signoff/full`` of that clone::

   SIGNOFF OPEN porpoise_fec (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Passed as in the release run: routing (0 violations, 0 shorts, 0 of 93,874 nets open), drc, lvs, slack
(setup +10.2 ps at SS, output setup +35.1 ps, hold +3.4 ps at FF), clocks (port skew 21.8 ps, clock slew
52.2 ps), ir (1.59% VDD, 1.17% VSS), power (56.73 mW), record (every figure within its tolerance of
runs/signoff.csv) and the other checks. The target's own checks passed: xcheck, slices (largest move
0.000 um), utilization (53.98%), clock, SLVT share (0.79%) and scan shift (9 chains, 4,351 bits); its views
step wrote every view and each check passed (abstract, SS and FF models, both SDC views), with core_clk
latency at SS of 295.2 / 346.4 / 476.8 ps (min, mean, max; release 1.0: 294.1 / 347.4 / 479.3). The target
ended at 16:17 with ``make signoff: every step passed``, the old wording, on an OPEN verdict.

Electrical, against the release run:

=================  ===================  ===================
slew pins over     release 1.0          fifth ECO
=================  ===================  ===================
SS                 21 (worst 482.7 ps)  17 (worst 460.5 ps)
TT                 14                   17
FF                 11                   17
=================  ===================  ===================

The 17 pins are the loads of four nets, each driven by a BUFx16f_ASAP7_75t_SL (final netlist of the run):

=============  =====  ============================================  ===================================
net            loads  driver                                        pins over
=============  =====  ============================================  ===================================
``net7632``    7      ``load_slew7633`` (repair_design's buffer)    6 (``_093012_/B`` 443.4 ps at SS)
``net7585``    8      ``wire7586`` (repair_design's repeater)       8 (``_092983_/A1`` 460.5 ps)
``net4831``    3      ``load_slew4832``                             1, the input of a group buffer
``net4830``    3      ``wire4831``                                  2, inputs of group buffers
=============  =====  ============================================  ===================================

Why it missed
-------------

- Five of the release's seven nets no longer miss: ``net510`` (a slew-step buffer's net of 124 um, 16.8
  fF in this run's final SPEF against 42.7 fF of wire before), the three output-stage nets with BUFx2
  drivers (``_020603_``: 21.3 fF) and ``_009503_``. The session's slew step split four nets (13 pins) and
  the routing differs throughout, and this run does not tell which change mended each. On ``net4830`` and
  ``net4831`` the pins over are now the inputs of the group buffers: the split shortens the wire behind
  each group, not the trunk from the driver to the groups, and the trunk is what is slow.
- Every net left is driven by the strongest SL buffer already and carries 41 to 44 fF (total
  capacitance in the final SPEF), and its far loads see 0.37 to 0.46 ns at every corner alike, which
  points to the wire's own RC rather than the driver's strength.
- Keeping the old guides of the nets on cells resized in place left the routed block's worst setup path
  at -107.8 ps (fourth ECO: -100.6 ps), so that change did not mend the paths it was aimed at either;
  ``eco_vt`` closed setup as before.

The next attempt has to cut the trunk itself: repeaters along the routed path of a net at a fixed
distance from the driver, placed on the extraction of the routed wire rather than on the loads' box,
or those nets held to the upper layers (M5 to M7) in the ECO's routing.

Conclusion
----------

The fifth ECO missed the electrical class: 17 slew pins at every corner against the release's 21 at SS,
14 at TT and 11 at FF. It is better at SS and worse at TT and FF, so it does not replace the release's
ECO, and the branch ``eco6`` stays off main. Every other check passed as in the release run.
