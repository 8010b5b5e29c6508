Congestion over row buffer 0
============================

The placed design overflowed in global routing, nearly all of it over row buffer 0. The cause
was logic of the front end and the syndrome array placed in the channel east of that macro, so
that its wires crossed the macro on M6, the only horizontal signal layer above M4 there. The
columns west of the macro row are now sized by the area of their registers and of the logic in
front of them, and the channels east of the macros are cut from 14.4 um of row to 10 um.

How it was run
--------------

All runs use one synthesized netlist of the current RTL (17,426 flops, 13,973 um2 of standard
cells at the scan flop's size) and the flow's ``make floorplan`` and ``make place`` with four
threads, so placement includes repair_design and the setup repair of ``repair_setup.tcl``. Global
routing was run on ``3_place.odb`` before the clock tree, with the platform's settings (signals on
M2 to M7, clock on M4 to M7, layer adjustment 0.25) and
``global_route -allow_congestion -congestion_iterations 5 -verbose``. The flow's own step uses 30
iterations, so these figures are upper bounds. Scan is not stitched yet, so ``scan_in_tie``
(17,427 pins) and ``core_clk`` (3,231 pins, no tree) are routed as they stand.

Before
------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              805178        369890           45.94%             3 /  0 / 2946
   M3             1080640        554536           51.32%             1 /  6 / 2832
   M4              849371        419209           49.36%             7 /  1 / 10532
   M5              845208        298010           35.26%             1 /  6 / 1772
   M6              626845        284374           45.37%             4 /  1 / 2591
   M7              631763        100177           15.86%             1 /  4 / 904
   Total          4839005       2026196           41.87%            17 / 18 / 21577
   [INFO GRT-0018] Total wirelength: 1349244 um

Diagnosis
---------

The congestion report puts 79% of the overflow between x = 50 and 70 um, over buffer 0 (x 51.8
to 68.6 um, y 2.2 to 86.2 um) and spread evenly over its height. Nearly all the rest lies in
the syndrome column at y = 60 to 90 um, level with the top of the macro, where routes turn
around it. Three quarters of it is horizontal congestion. The per-layer split is that of the
layer assignment after the two-dimensional stage, since the macro blocks M2 and M4. Buffers 1
to 3 carry the same power grid and show no overflow.

After global placement, the nets with pins on both sides of a macro, all below its top, were
counted:

======= ============================
buffer  nets crossing (before)
======= ============================
0       1,272
1       570
2       327
3       259
======= ============================

Of the 1,272 nets over buffer 0, 402 join aligner cells to aligner cells and about 750 join
syndrome registers to logic that feeds them. The east ends are 985 syndrome-array cells and
873 aligner cells, almost all in the channel at x 70 to 90 um. Each channel had 14.4 um of row
(1,210 um2) for about 100 um2 of read capture registers, so the four channels left 13% of the
core nearly empty. The west columns had been sized by register area alone, which gave the
front end 7.3 um for 608 um2 of cells (the 16:1 rotation is mostly logic) and filled the
syndrome column to the placement density of 0.62. Global placement moved the surplus to the
nearest free rows, which lie across the macro.

The other candidates were checked against the same data and left unchanged. The global router
derates M2 to M5 by 26 to 28% with an adjustment of 25%, so the M2-to-M5 via stacks at the M5
straps cost one to three points, and the M6 straps seven points on M6. The shared write data
(128 nets) and the read data of buffers 0 to 2 cross buffers 1 to 3, which carry up to 570 nets
without overflow.

Fix
---

* ``flow/floorplan/outline.py`` traces each logic cell back from the register or macro input
  that it feeds and sizes the front-end, syndrome, lane and output columns by the whole area of
  their registers and logic. ``CHANNEL_ROWS`` is 10 um, the channel of the floorplan plan, so
  the macro pitch falls from 33.696 to 29.376 um. The columns west of the macro row grow from
  48.4 to 59.6 um (front end 9.936 um, syndrome slices 49.680 um).
* ``flow/floorplan/tapcell.tcl`` drops row segments under 8 um instead of 14 um. A limit of
  10 um removed every 10.04 um channel row (run B below).
* ``flow/floorplan/check_floorplan.py`` takes the shortest row from ``CHANNEL_ROWS`` and needed
  no change.

Runs
----

=== ======================================================= ============== ========== ========== ==============
run floorplan                                               nets over      overflow   WNS (ps)   TNS (ps)
                                                            buffer 0 [2]_
=== ======================================================= ============== ========== ========== ==============
A   register-area columns, 14.4 um channels (before)        1,272          21,577     -70.68     -268,698
B   cell-area columns, channel rows dropped by the tapper   76             1,589 [1]_ not run    not run
C   cell-area columns, 10 um channel rows (after)           824            2,359      -68.60     -248,383
=== ======================================================= ============== ========== ========== ==============

.. [1] Routed after repair_design, before legalization and setup repair.
.. [2] After global placement, counted as in the table above.

The slack is the flow's ``report_wns`` and ``report_tns`` after placement. The worst endpoints
are scan-enable pins of scan flops, since ``scan_en`` is left free in the flow's constraints.

After
-----

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              803737        357136           44.43%             2 /  0 / 31
   M3             1066163        533907           50.08%             0 /  5 / 167
   M4              842330        389395           46.23%             3 /  0 / 776
   M5              832144        281451           33.82%             1 /  3 / 128
   M6              626841        286937           45.78%             3 /  0 / 1189
   M7              631763         94692           14.99%             1 /  2 / 68
   Total          4802978       1943518           40.46%            10 / 10 / 2359
   [INFO GRT-0018] Total wirelength: 1292179 um

The floorplan check passes on run B except for the channel rows, which run C restores. The
static drop of run C, with the bump sources at 40 um pitch and 2.8 mW per macro from its
Liberty view, is 2.64% on VDD and 2.61% on VSS. This is an estimate from placement parasitics
and the typical-only macro model.

Open
----

The remaining 2,359 overflow is again over buffer 0 (x 60 to 80 um). Run C still puts 725
syndrome-array and 89 aligner cells east of buffer 0, most of them in its channel, pulled there
by wire length although the west columns are below the placement density. Run B, whose channels
had no rows, kept them west (76 crossing nets). In a further trial, soft placement blockages
over the four channels below the macro tops, with the rows kept, left 55 nets over buffer 0
after global placement. That floorplan was not carried through placement and routing, and it is
not part of the flow. A routing run with the flow's 30 iterations, the clock tree and stitched
scan has not been made for any of these floorplans.
