Integration notes
=================

``porpoise_fec`` is hardened as a flat block with its own power grid up to M9, and the ASIC's top level places
four copies, one per 100G port. These notes give what the top level needs beyond the interface
specification.

Views
-----

The hand-off views are the GDS, the LEF abstract, Liberty timing models at the SS and FF corners, the netlist,
SPEF at both corners, the SDC of both modes and a pin map. The flow in this repository reaches detailed
placement so far, and the SDC (constraints/porpoise_fec.sdc) and the synthesized netlist
(build/porpoise_fec/results/asap7/porpoise_fec/base/1_synth.v) are the only views written today. The Liberty
models are to be written one corner per session from an SDC without driving cells, so that the clock port's
driver is not counted into every arc.

Pins
----

The line input is on the west edge and the decoded output on the east edge, each in byte order from byte 0
at the north end to byte 15 at the south end, so that a gearbox to the west and a capture memory controller
to the east connect without crossing. ``rx_valid`` sits between bytes 7 and 8. On the east edge each byte's
``dec_corrected`` and ``dec_uncorrectable`` bits sit beside it, and the word tags and ``trig_fire`` sit in the
middle. The control ports, ``fabric_clk`` and ``fabric_rst_n`` are on the north edge above the macro row. ``core_clk`` enters at the middle of the south edge, with ``core_rst_n``, ``scan_en``, ``test_mode`` and
the scan ports beside it.

Timing at the boundary
----------------------

The port budgets below count from the mean clock arrival at the block's registers, so the top level must
give each input at least the stated part of the period after that arrival, and take each output at most the
stated delay before the next edge.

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

Every input is driven by a BUFx2_ASAP7_75t_R, and every output drives 10 fF in the block's own analysis.

The two clocks are asynchronous. The block bounds every path between them at 1.0 ns and needs no constraint
between its clocks from the top level. In the scan shift mode both clocks run at 100 MHz.

Resets
------

Both resets may be asserted and released asynchronously, because each is synchronized inside the block.
Each must be held for at least 64 ns with both clocks running. The control side can be reset on its own
without disturbing the data path, and a core reset aborts a control access in flight with status 3.

Power
-----

The supply pins are the M9 straps of the block's mesh. The static drop limit of 3% of the supply is the
block's own share, and the top level's drop adds to it. The block's analysis feeds the mesh at bump points on a
40 um pitch, VDD and VSS alternating, which flow/floorplan/power_sources.py writes from the database.

Test
----

``test_mode`` is held high and ``scan_en`` toggled for scan. Chains 0 to 7 are clocked by ``core_clk`` and
chain 8 by ``fabric_clk``. The scan flop has only an inverted output, so a chain inverts data at each flop, and
the chain list written by the stitching step gives each chain's length and polarity.
