Placement at 1.0 GHz after the fan-out copies and the new columns
==================================================================

Run: ``make place`` with 6 threads on commit fc11c86 (``MATCH_UNITS`` = 4, the per-slice and per-lane copies of
the row controls, the floorplan columns sized by registers and logic, and the placement repair timing the
functional paths). Timing at the slow corner with estimated placement parasitics, ideal clocks, 5% derates and
30 ps setup uncertainty, read back in the sign-off ``func`` mode.

.. code-block:: text

   tns max 0.0
   wns max 0.0
   worst slack min -17.7
   u_decoder_core.u_root_counter.engine_lambda[86]$_DFF_P_/D   931.61  931.14    0.48 (MET)
   u_decoder_core.u_root_counter.g_engine[1].root_q[29]$_DFF_P_/D   931.25  929.98    1.27 (MET)
   u_decoder_core.u_key_solver.g_element[1].u_solver_element.delta[3]$_DFF_P_/D   939.49  936.99    2.49 (MET)
   Design area 20200 um^2 55% utilization.

A run on the previous commit, with the same RTL but the repair still timing ``scan_en`` at the core period,
ended at -78.3 ps in ``func``. Its repair had worked on the scan enable's tree (flow view -88 ps at the
``SE`` pins) and left the solver's discrepancy broadcast into the root counter's Lambda registers unrepaired.
With the test inputs taken out of the repair's view, the same broadcast path now meets with 0.5 ps to spare, and
the worst paths are all in the solver and the root counter. Hold (-17.7 ps, fast corner, ideal clocks) is left
to the repair after the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS func (ps)
     - TNS func (ps)
     - placed cells
     - utilization
   * - place-1 (86559de, eight match units)
     - -56.4
     - -11,394
     - 83,529
     - 55.4%
   * - place-1b (43bc633, scan enable in the repair's view)
     - -78.3
     - -2,644
     -
     -
   * - place-2 (fc11c86)
     - 0.0
     - 0.0
     - 88,700
     - 55.1%

Not checked in this run: the clock tree, hold after it, routing and extracted parasitics.
