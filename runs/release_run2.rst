Release run of d63b9c0 (release 1.0)
====================================

``make signoff`` with the default settings and no environment overrides, in the clean clone of the
repository used for the release run of 4ac4e95 (runs/release_run1.rst), fast-forwarded to d63b9c0. Its
``build/`` is a folder of its own that held only what clean-clone runs of this repository had built
there, each stage stamped by the content of its inputs:

- synthesis to global routing: the clean-clone run of 0299085 (25 December), whose stage keys equal
  d63b9c0's;
- route stage and ECO (repair and routing): the release run of 4ac4e95 (26 December, 03:47 to 09:41);
- ``eco_vt``, its apply session and the finishing stage: ``make signoff`` of 046099b, which changed
  ``flow/eco_vt.tcl`` and added ``flow/eco_vt_apply.tcl`` (10:53 to 11:01).

d63b9c0 changes records only, so every stage key of ``make signoff`` at d63b9c0 equals those stamps, and
the target ran sign-off, the layout picture, the project's own checks and the views (11:51 to 12:49,
sign-off at 8 threads, the other sessions at 4). The log is ``signoff2.log`` beside the clone.

Stage figures
-------------

From the stage logs of the release build (``logs/asap7/porpoise_fec/base``):

- route: 0 markers after 13 passes (release run of 4ac4e95);
- ECO: the repair session's lines equal run 7's fourth ECO (``5_4_eco.log``); its routing ended at 0
  markers (``5_5_eco_route.log``, 09:41);
- ``eco_vt``: 335 swaps kept, 0 swapped back, 334 written to ``5_6_eco_vt_swaps.txt`` and made on the
  routed block by ``flow/eco_vt_apply.tcl`` ("eco vt apply: 334 swaps made on 5_5_eco_routed.odb");
- finishing stage's report (``6_corners.rpt``)::

     corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps
     slow 10.2 0.0 13.9 0.0
     fast 183.3 0.0 3.1 0.0

Sign-off
--------

``build/signoff/full`` of the release build::

   SIGNOFF OPEN porpoise_fec (not signed off): 27 passed; open: electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

Passed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained,
exceptions, goals and record. Figures from its ``report.json`` and item lines:

==========================  ==========================================================================
item                        result
==========================  ==========================================================================
setup, func, SS             +10.4 ps (``engine_lambda[107]`` to ``g_engine[0].root_q[2]``)
output setup, func, SS      +34.4 ps at ``dec_data[118]``
hold, FF (both modes)       +3.1 ps (``fe_data[8]`` to ``early_write_data[8]``)
hold, SS                    +13.9 ps
clocks                      core_clk port skew 23.3 ps at SS (0 of 327 port registers over 50 ps),
                            clock slew 54.0 ps at TT (limit 60)
routing                     0 rule violations, 0 shorts, 0 of 93,867 signal nets open, no net above M7
drc                         258 rules run; no wire, via or pin of the database missing from the GDS
lvs                         7 of 7 items
ir                          1.62% VDD (10.2 mV), 1.17% VSS (7.4 mV), limit 3%
power                       56.75 mW at SS on the workload (row buffers 19.32 mW)
cell area                   15,789 um2, 93,176 placed cells, 1,232,271 um of wire
die area (goal)             38,427 um2 (274.752 x 139.860 um)
bench                       16 of 16; latency 580 cycles; 256 cycles per row
coverage, mutants           lines 99.35%, branches 99.08%; mutants 29 of 30, control 20 of 20
record                      17 of 17 recorded figures equal runs/signoff.csv
==========================  ==========================================================================

Open: electrical, the same 21 slew pins at SS, 14 at TT and 11 at FF in each mode as run 7 after
``eco_vt`` (worst ``_093012_/B`` 482.7 ps at SS against 320 ps), with its row in ``signoff/pending``.

Own checks and views
--------------------

The project's own checks of the same ``make signoff``, in its log::

   PASS xcheck: no unknown control output in 1680 core and 418 fabric samples, 155 clock gates open in 56 reset samples, 28 accesses answered (10 s)
   PASS slices: 4096 syndrome and 7696 lane registers inside their slices, largest move 0.000 um (one row is 0.270 um)
   PASS utilization: utilization 53.98% (cells 14009.9, taps 158.1, macros 5617.9 um2 over core 36654.4 um2), outline 274.752 x 139.860 um, aspect 1.964 (core 1.995)
   PASS clock: core_clk 17379 sinks, 3441 tree cells 12 deep, slow insertion 287 to 514 ps skew 226 ps, fast insertion 179 to 355 ps skew 176 ps; fabric_clk 126 sinks, 25 tree cells 3 deep, slow insertion 157 to 183 ps skew 26 ps, fast insertion 85 to 100 ps skew 15 ps (extracted parasitics from 6_final.spef)
   PASS vt_share: 771 SLVT of 93176 standard cells, 0.83% (LVT 30397, RVT 62008, macros 4 not counted)
   PASS shift: 9 chains, 4351 bits checked at the expected inversion, every flop at its listed place, lengths 2171 2172 2172 2172 2172 2172 2172 2172 126 (481 s)

The views step (``make views``) wrote every view to ``build/porpoise_fec/views/base`` and every check passed::

   abstract: build/porpoise_fec/views/base/porpoise_fec.lef passed: outline 274.752 x 139.860 um, 181 east, 72 north, 22 south, 129 west signal pins, supplies on M9, obstructions on M1 to M9
   model build/porpoise_fec/views/base/porpoise_fec_SS.lib: 406 pins, 1158 arc tables compared, tolerance 1.0 ps
   core_clk rising edge latency to the registers, ps: min 294.1, mean 347.4, max 479.3 (derated 279.4, 347.7, 503.2)
   fabric_clk rising edge latency to the registers, ps: min 106.0, mean 110.0, max 114.6 (derated 100.7, 110.2, 120.4)
   model_check: passed
   model build/porpoise_fec/views/base/porpoise_fec_FF.lib: 406 pins, 1158 arc tables compared, tolerance 1.0 ps
   core_clk rising edge latency to the registers, ps: min 184.3, mean 221.3, max 333.6 (derated 175.1, 221.5, 350.3)
   fabric_clk rising edge latency to the registers, ps: min 70.5, mean 73.0, max 75.8 (derated 67.0, 73.0, 79.6)
   model_check: passed
   sdc_check: build/porpoise_fec/views/base/porpoise_fec_func.sdc reads without a warning and writes back the same 1237 lines
   sdc_check: build/porpoise_fec/views/base/porpoise_fec_shift.sdc reads without a warning and writes back the same 1239 lines
   pinmap: 404 ports, 129 west, 72 north, 181 east, 22 south

Both models and their port figures equal those of run 7's views (``make views-only FLOW_VARIANT=run7`` at
fb09db0) apart from the variant's name (``diff`` after replacing the name: no line differs), so the
integration notes' tables stand; doc/pinmap.rst is now the release run's table. The layout picture that
the target drew (doc/layout.png) is committed with the release record.

The target's last line read ``make signoff: every step passed``, since ``signoff run`` ends with status 0
on SIGNOFF OPEN; the line spoke of the steps, not of the verdict, which is OPEN. The commit that adds this
record makes the target name the verdict in that line (tests/checks.mk).

Conclusion
----------

Release 1.0 is d63b9c0: GDS, hand-off views and sign-off from one ``make signoff`` with the default
settings. Sign-off is OPEN with electrical as its only open check (signoff/pending), and the block is not
signed off.
