Clock tree trial on an early placement
======================================

The clock tree and the repair after it were first run on a placement of the netlist before the row
controls were copied per slice, with the chains stitched by ``flow/scan/stitch.tcl``. The tree was
built with fixed clustering (20 sinks, 40 um) and ``-balance_levels``, and the repair read the
constraints with ``scan_en`` and ``test_mode`` free, as the placement stages do.

The tool reported::

   [WARNING CTS-0132] -balance_levels is obsolete.
   [INFO CTS-0205] Better solution may be possible if either -sink_clustering_size,
     -sink_clustering_max_diameter, or both options are omitted to enable automatic clustering.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12594 hold buffers.
   tns max -25641.09
   wns max -130.24
   worst slack min -64.30

The worst setup path started at ``core_rst_n`` and crossed the reset bypass multiplexer into the
fabric side's copy of the core reset state, 130 ps over the 1.0 ns crossing bound. The next ones
ran from the same pin into the clock gate enables, which see the clock about 190 ps before the
registers that launch their enables. Both paths exist only with ``test_mode`` high, which is static
in a test session, and sign-off times ``func`` with it low. The worst hold misses were the line
input registers behind ``rx_data``, whose clock arrived 84 ps after the mean that the port budget
counts from.

The repair after the tree now holds ``test_mode`` low and leaves the setup of ``scan_en`` to
sign-off's shift mode, whose clock gives it ten core periods. The shift paths keep their hold
repair. The tree is built with automatic clustering and without the obsolete option.

=============================  ==========  ===========
figure                         trial       next run
=============================  ==========  ===========
setup WNS, slow (ps)           -130.2      see run 1
setup TNS, slow (ps)           -25641      see run 1
hold WNS, fast (ps)            -64.3       see run 1
hold buffers                   12594
run time of the stage          16 min
=============================  ==========  ===========

The port skew of the line input registers was not corrected in this pass.
