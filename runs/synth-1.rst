First synthesis and the number of match units
=============================================

Run: ``make synth`` on the RTL of commit a23f271 with the unit RTL of 01:10 (``MATCH_UNITS`` = 8), Yosys with the
slow-corner LVT, RVT and SLVT Liberty of the asap7 platform, no adder map, clock 1000 ps.

.. code-block:: text

       92815 1.94E+04 cells
       18154 5.29E+03   DFFHQNx1_ASAP7_75t_L
         179   46.977   ICGx1_ASAP7_75t_R
           4  5.5E+03   fakeram_256x128
   Chip area for module '\porpoise_fec': 19397.979120

The plan's size table gave about 69,000 cells and 17,870 flops. The count is 34% over the plan and 86% over the
statement of work's estimate of 50,000 cells. The largest parts are the syndrome array (16,122 cells in its
unit synthesis, against about 12,100 planned), the solver and root counter (18,288 together) and the lanes
(16 x 1,814). XNOR2 and XOR2 cells of the constant and general GF multipliers make up 27% of the count.

A match unit synthesizes to about 1,300 to 1,430 cells (170 flops), not the 760 of the plan, so the range of
``MATCH_UNITS`` moves the block by about 12,700 cells. No value in the range brings the block near 50,000
cells, and 4 comes nearest, so ``MATCH_UNITS`` is set to 4. The specification's planned size is corrected to the
synthesized count.

.. list-table::
   :header-rows: 1

   * - MATCH_UNITS
     - control plane cells (unit synthesis)
   * - 4
     - 8,114
   * - 8
     - 14,447
   * - 12
     - 20,860
