Trial placement at 1.0 GHz
==========================

Run: ``make place`` on commit 86559de (``MATCH_UNITS`` = 8) with the floorplan scripts of that time, scan flops
swapped in after the floorplan, setup repair after detailed placement, 4 threads. Timing at the slow corner with
estimated placement parasitics, ideal clocks, 5% derates and 30 ps setup uncertainty, in the sign-off ``func``
mode (``scan_en`` and ``test_mode`` held at 0).

.. code-block:: text

   tns max -11393.6
   wns max -56.4
   worst slack min -17.4
      slack depth  endpoint
      -56.4    13  u_decoder_core.u_syndrome_array.g_slice[12].u_syndrome_slice.syndrome_bank1[89]$_DFF_P_/D
      -56.1    15  u_decoder_core.u_syndrome_array.g_slice[6].u_syndrome_slice.syndrome_bank0[94]$_DFF_P_/D
      -55.5    12  u_decoder_core.u_key_solver.g_element[1].u_solver_element.delta_hold[2]$_DFF_P_/D

The worst path starts at ``fe_first``, which drives the word-0 load select of all 4,096 syndrome accumulators
(2,289 loads after synthesis). Ten of its thirteen cells are buffers that repair placed in a chain along the
syndrome column. ``fe_row[0]`` (the bank select, 4,520 loads in an earlier run) and the lanes' load and step
selects (about 2,200 term bits each) had the same form. The logic between the registers is three to four gates.

Fix: the descrambler registers one copy of the word-0 and bank controls for each syndrome slice, and the latency
line one copy of the load and step selects for each lane, each marked ``keep`` so that synthesis does not merge
them again (commit ff4bdb0). Each copy drives one slice or lane, 256 or about 140 loads.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - cells placed
     - utilization
   * - place-1, before the fix
     - -56.4
     - -11.4
     - 83,529
     - 55.4%

The same run timed with ``scan_en`` and ``test_mode`` free, as the flow's own repair sees it, gave -70.7 ps,
all on the scan enable's buffer tree, a path that exists in neither sign-off mode.
