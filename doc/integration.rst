Integration notes
=================

``porpoise_fec`` is hardened as a flat block with its own power grid up to M9, and the ASIC's top level places
four copies, one per 100G port. These notes, the interface specification and the hand-off views give what the
top level needs to place, connect, clock, supply and time the copies without reading the flow.

The figures below are release 1.2's unless a section names another run: release run 7, ``make signoff
SIGNOFF_FLAGS=--record`` of c54eff5 from an empty build in a clean clone, flow variant ``base``, which wrote
the views in the same target (runs/release_run7.rst, fourth try). Its whole sign-off ended SIGNOFF PASS with
27 checks passed: setup +11.0 ps at SS and hold +3.9 ps at FF (estimates, see Power), core_clk port skew
20.9 ps at SS, no slew or capacitance pin over its limit, routing, drc, lvs and ir among them. The clock
latencies, the per-bus margins and the boundary slacks come from the views' model checks
(``porpoise_fec_SS.lib.check`` and ``porpoise_fec_FF.lib.check`` of its build), and power and drop from its
sign-off. The outline and the M9 straps are frozen; the pins are those of release run 7, placed by the flow
from the same outline, and the pin map document is its table.

Views
-----

``make views`` writes the views from the final database once ``make finish`` has run. ``make views-only``
writes them from a results folder as it stands and runs no flow stage, for example
``make views-only FLOW_VARIANT=run4``. Both write to ``build/porpoise_fec/views/<variant>``, and ``make
signoff`` fails when a view is missing or one of the view checks fails.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - File
     - Written by
   * - layout
     - ``porpoise_fec.gds``
     - The flow's final GDS, copied.
   * - abstract
     - ``porpoise_fec.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` (``flow/views/abstract.tcl``), held against the database
       by ``tests/views/abstract_check.py``.
   * - netlist
     - ``porpoise_fec.v``, ``scan_chains.csv``
     - The final netlist with the scan chains stitched, and the chain list of the stitching step.
   * - parasitics
     - ``porpoise_fec.spef``
     - ``extract_parasitics`` with the platform's rules (``flow/views/extract.tcl``).
   * - constraints
     - ``porpoise_fec_func.sdc``, ``porpoise_fec_shift.sdc``
     - ``write_sdc`` in each mode (``flow/views/sdc.tcl``), read back in a fresh session by
       ``flow/views/sdc_check.tcl``, which fails on a warning or on a constraint that does not write back the
       same.
   * - timing models
     - ``porpoise_fec_SS.lib``, ``porpoise_fec_FF.lib``
     - ``write_timing_model``, one corner a session (``flow/views/model.tcl``), held against the block's own
       timing by ``tests/views/model_check.py``.
   * - pin map
     - ``pinmap.csv``, ``pinmap.rst``
     - ``flow/views/pinmap.py`` from the database and both SDC views. The pin map document
       (doc/pinmap.rst) is the table of the release run (variant ``base``), copied by ``make pinmap_table``.
   * - slice placement
     - ``slices/``
     - ``slices.py`` and ``slices.tcl`` of the checkout, and the table of positions that the run placed.

The platform's extraction rules hold one corner, so one SPEF serves the slow and the fast corner. For
release run 7 it equals the flow's final SPEF and sign-off's extraction at SS, TT and FF apart from the date
line.

The SDC views are the committed constraints as the timer reads them in each mode, with both corners and the
extracted parasitics loaded. Each port budget is written against its reference pin (the register nearest the
mean clock arrival at both corners), so the files read without the project's Tcl or environment. They keep
the block's own driving cell and load.

The abstract has the die as its outline (CLASS BLOCK, no SYMMETRY), all 404 signal pins as placed, VDD and
VSS as 51 M9 straps each, and obstructions over the whole outline on M1 to M9, because the block uses every
routing layer. The top routes nothing over the block and reaches each pin at the die edge.

Outline and orientation
-----------------------

The die is 274.752 um wide (west to east) and 139.860 um tall, with its origin at the lower left corner. The
core is inset by 2.160 um on every side. Each copy is placed unmirrored (R0), which keeps the line input on
the west edge and the decoded output on the east edge, the order in which data flows through the block. A
mirrored copy would need an abstract with a SYMMETRY statement, its own pin map and its own drop analysis,
because the bump pattern below is not symmetric.

Pins
----

The pin map document lists every port with its side, layer, position, clock and budget in each mode. All
pins are 24 nm by 84 nm at the die edge, on M4 on the west and east edges and on M5 on the north and south
edges.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Order
   * - west
     - 129
     - ``rx_data`` from byte 0 (bits 127:120) at the north end to byte 15 at the south end, bit 7 of a byte
       first, with ``rx_valid`` between bytes 7 and 8. y runs from 137.196 um down to 2.700 um.
   * - east
     - 181
     - ``dec_data`` in the same byte order, each byte followed by its ``dec_corrected`` and
       ``dec_uncorrectable`` bit, and ``dec_valid``, ``dec_locked``, ``dec_row``, ``dec_word``, ``dec_mfas``
       and ``trig_fire`` between bytes 7 and 8.
   * - north
     - 72
     - ``ctl_in_data`` (bit 31 west), ``ctl_in_valid``, ``ctl_in_last``, ``ctl_in_ready``, ``fabric_clk``,
       ``fabric_rst_n``, ``ctl_out_ready``, ``ctl_out_valid``, ``ctl_out_last`` and ``ctl_out_data`` (bit 31
       west), from x = 80.988 um to 149.148 um, above the macro row.
   * - south
     - 22
     - ``scan_en``, ``core_rst_n``, ``core_clk`` and ``test_mode`` at x = 139.9 um to 142.8 um, the middle
       of the edge. The scan ports of chains 0 to 2 lie in the gap west of the macro row and those of chains
       3 to 8 in the gap east of it, each ``scan_in`` west of its ``scan_out``.

Several inputs present a large load to the top's drivers, the port's net inside the block. In the SS model the
largest pin capacitances are 24.4 fF on ``ctl_in_data``, 14.3 fF on ``ctl_out_ready``, 10.8 fF on
``ctl_in_valid``, 9.7 fF on ``test_mode``, 7.0 fF on ``ctl_in_last`` and 5.0 fF on ``core_rst_n``. The
``rx_data`` pins are at most 2.3 fF, ``core_clk`` is 2.6 fF and ``fabric_clk`` 2.5 fF.

Clocks at the block's pins
--------------------------

The top drives ``core_clk`` and ``fabric_clk`` at the block's pins, and the block's own tree takes them to
its registers. The port budgets count from the mean arrival at those registers, so the top balances its
tree to deliver the edge at the block's clock pin that much earlier than at its own registers that exchange
data with the block. The latencies below are measured from an ideal edge at the pin, without derates, in the
sessions that wrote the models.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - ``core_clk``
     - SS
     - 257.0
     - 291.7
     - 327.9
   * - ``core_clk``
     - FF
     - 159.9
     - 183.0
     - 215.0
   * - ``fabric_clk``
     - SS
     - 126.6
     - 140.3
     - 147.1
   * - ``fabric_clk``
     - FF
     - 81.3
     - 89.2
     - 93.6

The earliest and latest figures are the models' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
Sign-off's own mean arrival at the port registers, which drives each clock pin from the SDC's
BUFx2_ASAP7_75t_R, is later than the models' means: ``core_clk`` 306.8 ps at SS and 190.1 ps at FF,
``fabric_clk`` 154.8 ps and 96.1 ps, against 291.7, 183.0, 140.3 and 89.2 ps. The models have no driver on
the clock pins, and the difference (7 ps to 15 ps) is taken to be that driver's edge; on release run 4's
block a session that differed from the models' only in keeping the driver gave sign-off's figures exactly,
and that session was not repeated for release run 7. A top that balances against sign-off's figures is off
by that much, and a top whose edge at the pin is slower than an ideal one adds its own share the same way.

Timing at the boundary
----------------------

The port budgets count from the mean clock arrival at the block's registers. An input's outside delay is the
time after that arrival by which the top must have the input at the pin, and an output's outside delay is the
part of the period before the next edge that the top may take from the pin onward. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Ports
     - Clock
     - Outside delay
     - Reason
   * - ``rx_*``
     - ``core_clk``
     - 350 ps
     - The gearbox flops sit next to the block.
   * - ``dec_*``, ``trig_fire``
     - ``core_clk``
     - 500 ps
     - Route to the capture memory controller.
   * - ``ctl_*``
     - ``fabric_clk``
     - 1600 ps
     - 40% of the fabric period each way.
   * - other ports
     - their clock
     - 40% of the period
     - Resets and test ports.

In the block's own analysis every input is driven by a BUFx2_ASAP7_75t_R and every output drives 10 fF. The
two clocks are asynchronous. The block bounds every path between them at 1.0 ns and needs no constraint
between its clocks from the top level. In the scan shift mode both clocks run at 100 MHz and every budget is
40% of the 10 ns period.

Timing models
~~~~~~~~~~~~~

Each model was written in a session with one corner loaded (the slow or the fast libraries and the row
buffer's Liberty), the extracted parasitics and the func SDC view, and with no driving cell on any input,
because the top drives the clock pins from its own tree and the data pins from its own cells. A model holds
a setup and a hold arc on every data input against its clock, one clock-to-output table over load on every
output, and the clock tree arcs on both clock pins. ``scan_en`` and ``test_mode`` are held low in the func
mode and have no arcs. VDD and VSS appear as pins without arcs.

The models carry neither the 5% OCV derate nor the clock uncertainty. The top applies its own uncertainty to
its clocks and derates the models' delay arcs like its own cells, but a check arc takes no derate, so the
block's share of OCV on an input path is missing from it. An output arc has one delay, taken from the latest
path, and counts the port's net inside the block into its driver's load (the pin's capacitance is that net,
and the top adds it), so the arc reads up to 1.5 ps later than the block's own path at SS and 0.7 ps at FF,
since each output's buffer stands beside its pin. That errs safe for setup at the top's registers and unsafe
for hold. No arc of either model passes a row
buffer, so neither rests on the row buffer's typical-only view and neither is marked as an estimate.

``tests/views/model_check.py`` holds every arc table against the block's own timing in the same session and
on the model's own terms: setup, hold and clock-tree arcs must equal it within 1 ps for each transition, and
an output arc must not be earlier than it by more than 1 ps. In release run 7 it compared 1,158 tables at each
corner, and the largest difference on setup, hold and clock-tree arcs was 0.001 ps. It also prints what
the top must keep beyond the models, per bus, taking the top to derate the models' delay arcs by the same 5%
as its own cells.

.. list-table:: Margin the top must keep beyond the models (release run 7, the largest of each group's buses, ps)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Ports
     - Input setup SS
     - Input setup FF
     - Input hold SS
     - Input hold FF
     - Output hold SS
     - Output hold FF
   * - ``rx_data``, ``rx_valid``
     - 23.9
     - 13.9
     - 24.5
     - 14.3
     -
     -
   * - ``ctl_*`` inputs
     - 29.1
     - 15.5
     - 13.9
     - 8.3
     -
     -
   * - ``core_rst_n``, ``fabric_rst_n``
     - 18.8
     - 11.2
     - 19.2
     - 11.4
     -
     -
   * - ``scan_in``
     - 25.2
     - 14.5
     - 25.9
     - 14.9
     -
     -
   * - ``dec_*``
     -
     -
     -
     -
     - 30.9
     - 16.7
   * - ``trig_fire``
     -
     -
     -
     -
     - 18.2
     - 10.2
   * - ``ctl_*`` outputs
     -
     -
     -
     -
     - 18.5
     - 9.8
   * - ``scan_out``
     -
     -
     -
     -
     - 20.1
     - 10.8

Setup at the top's registers that take the block's outputs needs no margin beyond the models. The hold margin
to leave at the boundary is therefore 25.9 ps at SS and 14.9 ps at FF on the block's inputs (``scan_in``; 24.5
ps and 14.3 ps on ``rx_*``), and 30.9 ps at SS and 16.7 ps at FF at the top's registers that take its outputs
(``dec_data``). Timing the boundary flat, with the block's netlist and SPEF, removes the need for these
margins. That flat run has not been made.

In the same sessions, on the block's own terms with derates and uncertainty but without driving cells, every
port met its setup and its hold budget at both corners. The least setup slack was 30.3 ps (``dec_data`` at
SS). The least hold slack was 1.9 ps (``rx_data`` at FF), the next 4.7 ps (``core_rst_n`` at FF); at SS it
was 22.9 ps (``core_rst_n``). A top that drives ``rx_data`` with a sharper edge than the SDC's driving cell
has less than those 1.9 ps and should time that input flat.

Resets
------

Both resets may be asserted and released asynchronously, because each is synchronized inside the block.
Each must be held low for at least 64 ns (16 ``fabric_clk`` cycles) with both clocks running. The control side
can be reset on its own without disturbing the data path, and a core reset aborts a control access in flight
with status 3. In the shift mode both resets are held high.

Power
-----

The supply pins are the M9 straps of the block's mesh: 1.6 um wide, VDD and VSS alternating every 2.7 um, 51
of each across the core. The block's analysis feeds them at bump points on a 40 um grid with VDD and VSS
alternating like a checkerboard, 20 um pads, and a VDD bump centred at (20 um, 20 um) of the block. That
gives 11 VDD and 10 VSS bumps on each copy, with one source point on each strap of the bump's net under the
pad (``flow/floorplan/power_sources.py`` writes them). Each copy must therefore sit with its origin 20 um
south and west of a VDD bump of the ASIC's grid. A copy placed otherwise needs its drop analysis run again
with its own points.

At SS, with the testbench workload at 1.0 GHz, one copy takes 53.30 mW, 19.32 mW of it in the row buffers
(release run 7, sign-off's power check). These figures and the block's setup and hold
slack at SS and FF are estimates, because the row buffers enter them through the typical-only
``fakeram_256x128`` Liberty model. It has one condition, 0.7 V and 25 C, and the constraints derate its
delays by 10% at both corners. The static drop from the bumps to the cells is 1.70% on VDD (10.7 mV) and
1.26% on VSS (7.95 mV) in the same run, against the specification's 3% per rail. That is the block's own
share of the drop, and the drop of the top's grid and package up to the bumps adds to it.

Test
----

``test_mode`` is held high and ``scan_en`` toggled for scan. The scan flop has only an inverted output, so
data is inverted at each flop. The chain list (``scan_chains.csv``) gives every flop of every chain in
shift order.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 16 18

   * - Chain
     - Clock
     - Input
     - Output
     - Flops
     - Output inverted
   * - 0 to 2, 4 to 6
     - ``core_clk``
     - ``scan_in[i]``
     - ``scan_out[i]``
     - 2,190 each
     - no
   * - 3 and 7
     - ``core_clk``
     - ``scan_in[i]``
     - ``scan_out[i]``
     - 2,191 each
     - yes
   * - 8
     - ``fabric_clk``
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 126
     - no

Slice placement
---------------

The registers of the syndrome array (4,096) and of the correction lanes (7,696) are placed by
script before global placement and fixed there (FIRM), and the rest of the logic is placed around them.
``flow/floorplan/slices.tcl`` runs as the flow's ``PRE_GLOBAL_PLACE_SKIP_IO_TCL`` hook on the floorplanned
database. It writes the rows, the cells already placed and the slice registers to ``slices.txt`` in the
objects folder, calls ``flow/floorplan/slices.py`` to assign a position to each register, places and fixes
them, and writes the table of positions to ``slices.csv`` in the results folder.

``slices.py`` takes the two column spans from ``FLOORPLAN_SYNDROME_X`` and ``FLOORPLAN_LANE_X``, splits the
rows of each column into 16 bands, codeword 0 at the north edge as on the west pins, and gives each bit
plane of a slice an equal share of its rows, bit 7 to the north. Every row of a slice holds registers, spread
evenly over the column, and each row is shifted by a third of the register pitch against the row above. A
register keeps two sites clear of every other fixed cell when the placers pad cells (``--padding``, from
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``), counting the width of the widest drive of its flop type (SDFHx4,
1.674 um), so that a register that the repair upsizes in place keeps that room. The script stops with an error when a slice's registers would need
more of a row than ``ROW_FILL`` (40%) allows. Nothing in it depends on the outline beyond those spans and the rows,
so a derivative with another outline writes its own ``outline.mk`` (die, core and the ``FLOORPLAN_*``
spans), as ``flow/floorplan/outline.py`` does for this block's frozen outline, and runs the flow in a variant of
its own. ``make check-slices`` then holds the routed registers to the table, within one row of their
assigned positions.

What was run and what was not
-----------------------------

Release run 7 (``make signoff`` of c54eff5 from an empty build, runs/release_run7.rst) wrote every view of
release 1.2 and passed the checks of the abstract (404 signal pins, supplies on M9, obstructions on M1 to
M9), both models (1,158 arc tables each, largest difference 0.001 ps) and both SDC views (read back without a
warning, 1,237 and 1,235 lines written back the same). The release runs of releases 1.1 and 1.0 wrote and
passed the same views of their blocks (runs/releases.rst). On run 4's final database each check was also
seen to fail on a hand-edited copy of its view (runs/views_run4.rst).

Not run: reading the views into a top-level design, routing a top against the abstract, DRC and LVS of a
top with the GDS, flat timing of a top with the block's netlist and SPEF, the top's drop analysis, and timing
in the shift mode with the models, which were written for the func mode only.
