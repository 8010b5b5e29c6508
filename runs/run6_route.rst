Runs 5 and 6: slice registers spread over every row, padded cells, a sparser M5 grid
=====================================================================================

Runs 5 and 6 took the synthesized netlist of runs 3 and 4 (RTL ff4bdb0) through the layout stages again,
in the flow variants ``run5`` and ``run6``, to attack the detailed-routing markers at their cause.

Where run 4's markers were
--------------------------

``flow/density_map.py`` bins the core in squares of 2.16 um (eight rows) and counts, in each, the cell
area over the free area, the signal pins per um2 and the router's markers. On run 4's routed database and
its last marker report (7,979 markers after three passes):

==========  ============  ======  ==============  ======  ========
column      density mean  p95     pins/um2 mean   p95     markers
==========  ============  ======  ==============  ======  ========
core        0.496         0.847   10.14           17.71   7,979
syndrome    0.547         0.778   11.52           17.24   3,387
lanes       0.646         0.891   12.52           18.65   3,260
==========  ============  ======  ==============  ======  ========

The syndrome column covers 6,770 um2 and the lane column 10,800 um2, so a marker was three to five times as
likely there as in the 13,400 um2 of standard-cell rows outside the slices (1,454 markers, 0.11 per um2). The
markers follow the pin density closely:

=======================  ======  ========  ==============
signal pins per um2      bins    markers   markers a bin
=======================  ======  ========  ==============
below 8                  2,126   409       0.19
8 to 12                  1,434   1,414     0.99
12 to 16                 2,360   3,811     1.61
16 to 18                 582     1,387     2.38
18 and more              306     950       3.10
=======================  ======  ========  ==============

Of the 7,979 markers, 1,963 had VDD or VSS as one of their two sources (the M2-M5 via stacks of the grid).

.. image:: run4_density.png

The maps above are, left to right, cell density, pin density and markers of run 4's routed block, each
shaded to its own maximum, with the row buffers in blue. The slice script of run 4 put each slice's
registers in every other row, 16 (syndrome) or 30 (lanes) to a row, at one register pitch for all rows, so
that the flops of a slice stood in columns at the same x, one above the other, with the slice's logic
packed into the rows between them. ``flow/slice_picture.py`` draws one window of syndrome slice 5 (x 12 to
37 um, y 88 to 96 um) from run 4's final database, slice registers red, other cells grey, signal pins black
and the markers of the last pass blue (186 in the window):

.. image:: run4_syndrome_slice.png

Changes
-------

- Slice registers (``flow/floorplan/slices.py``): every row of a slice holds registers, each bit plane gets
  an equal share of the slice's rows, and each row is shifted by a third of the register pitch against
  the row above, so that no two registers of neighbouring rows share an x. A syndrome slice now has 8
  registers in each of its 32 rows and a lane slice 14 to 17 (run 4: 16 and 30 in every other row).
  Registers take at most 40% of a row (the script stops otherwise).
- Padding (``flow/place.mk``, run 6 only): one site on each side of every cell in global and detailed
  placement. The slice script keeps two sites between a register and any other fixed cell, since the
  placer pads both; the first try of run 6 failed its placement check on 429 registers that stood one
  site from a tap cell.
- Power grid (``flow/floorplan/pdn.tcl``): M5 straps at a third of the macro pitch (9.792 um) instead of a
  sixth, which halves the M2-M5 via stacks. The platform's own grid has its M5 straps 11.88 um apart.
- Clock gate balance (``flow/clock_balance.tcl``, run 6 only): the arrivals are read at the rising edge.
  Up to run 4 the script read the worst arrival at each clock pin, which is the falling edge's (the median
  of the ungated registers read 994.2 ps from the source edge in run 4, 500 ps of it the half period), so it
  balanced the falling edges, whose branch delays differ from the rising ones.

Placement
---------

Cell and pin density after detailed placement, from ``flow/density_map.py`` (bins of 2.16 um):

=====================================  ========  ========  ========
                                       run 4     run 5     run 6
=====================================  ========  ========  ========
syndrome column, density mean          0.513     0.533     0.531
lane column, density mean              0.596     0.576     0.583
core, density p95                      0.772     0.822     0.744
bins over 0.8 (syndrome / lanes)       13 / 163  89 / 299  7 / 41
bins with 18 or more pins per um2      24 / 111  132 / 211 32 / 56
(syndrome / lanes)
=====================================  ========  ========  ========

Spread over every row without padding (run 5), the registers drew their logic into tight clusters beside
them, and the bins with 18 or more pins per um2 nearly tripled. With a site of padding on each cell
(run 6) the same assignment gave the flattest placement of the three (maps as above, after detailed
placement):

.. image:: run6_placement_density.png

Global routing
--------------

=====  ============  ============  =========================
layer  usage run 4   usage run 5   usage run 6 (M2, M4 0.20)
=====  ============  ============  =========================
M2     48.6%         51.4%         53.4%
M3     48.1%         46.3%         48.8%
M4     45.5%         47.9%         50.4%
M5     29.9%         29.9%         29.2%
M6     38.4%         37.9%         37.7%
M7     11.5%         13.9%         11.5%
=====  ============  ============  =========================

Run 5 routed with 0 overflow in 935 s (run 4: 423 s) and 1,374,574 um of wire (run 4: 1,323,836 um, 3.8%
less). Its repair then inserted 1,762 buffers in 729 nets (933 s), the incremental routing after it took
1,217 s, and the incremental routing after the timing repair (1,171 s) ran into overflow that the router
fought by stripping the clock rule from gated lane clock nets, round after round. It was stopped there.

Run 6's first global route did not converge. The overflow stayed horizontal and in the lane column:

========================  ==============================  ============================
extra iterations          GCells over capacity            where
========================  ==============================  ============================
5 (first round)           419                             x 218.9 (101), 228.6 (44), 222.3 (32), ...
15                        62                              x 218.9 to 219.5
20                        35                              x 218.9, y 60 to 135 um
25                        16, each one track over          x 218.9
second and third rounds   89, 85, 46, 34, 20              same
========================  ==============================  ============================

After 30 iterations the router took the clock rule off a gated lane clock net and started again, twice.
The GCell column at x 218.88 to 219.45 um holds a VSS and a VDD M5 strap (218.868 to 218.988 and 219.06 to
219.18 um) and with them two M2-M5 via stacks on every row, and the lane column around it carries the
slices' horizontal traffic; the strap pair at 228.6 um is the second hot spot. The run was stopped after
70 minutes, and the global-route stage was started again with the horizontal M2 and M4 at an adjustment of
0.20 instead of 0.25 (``flow/global_route.tcl``). Run 7 (below) puts the VDD and VSS straps of M5 half a
pitch apart, so that no GCell column holds two via stacks.

The second global route of run 6 reached 0 overflow in 555 s with 1,417,267 um of wire, 7.1% more than
run 4: the padding and the registers in every row spread the slices' logic.

Clock tree: where estimated and extracted latency part (run 4)
----------------------------------------------------------------

The rising-edge arrival at every core_clk register was read at SS twice on run 4's final database, once
with the placement estimate that the tree stage balances on (``set_wire_rc -clock -layer M5``) and once with
sign-off's SS extraction. Mean arrival by unit, in ps:

=================================  ======  =========  =========  ======================
registers                          count   estimated  extracted  extracted range
=================================  ======  =========  =========  ======================
lane slices                        7,696   471.6      458.7      423.4 to 488.0
syndrome slices                    4,096   478.6      496.6      455.6 to 540.9
latency line                       1,226   461.4      435.9      422.0 to 480.8
control plane                      1,178   444.4      440.1      160.4 to 488.5
row buffer ports                   928     475.6      470.6      423.0 to 511.2
key solver                         897     469.3      455.3      444.1 to 475.4
front end                          757     481.1      480.8      423.2 to 524.5
clock gates of the syndrome slices 32      368.4      387.1      348.4 to 427.9
clock gates of the lane slices     48      344.1      332.1      323.6 to 349.2
=================================  ======  =========  =========  ======================

Over all registers the extracted arrival differs from the estimate by -4.7 ps on average (standard deviation
20.6 ps, 95th percentile +48.4 ps). Only the syndrome column comes out later than estimated, and there the
clock gates' own pins are already 18.7 ps late on average and up to 50 ps, where the clock nets detoured
around the column's markers. The tree's nets themselves route on M4 to M7: the net of one level-5 buffer
of the register tree (clknet_5_3_0) has 90.8 um of half-perimeter and 134 um of wire, 48 um of it on M5
and 38 um on M7.

The worst setup path of run 4 (ungated read_select_bank0 to a gated delta_hold, -97.9 ps) is launched at
475.4 ps and captured at 392.3 ps. Without the derates, the capture clock reaches 451.8 ps: 23.6 ps of the
83 ps is skew on the wires, and the rest is the 5% early and late derates of the constraints acting on two
clock paths that share nothing below the port. The tree builder takes the 155 clock gates as sinks of a tree
of their own (``Clock net "core_clk" for macros has 155 sinks``) beside the register tree, and balances the
two with 45 delay buffers, five of them (125 ps) at the head of the register tree, so the whole insertion
delay is uncommon to an ungated launch and a gated capture.

Tree builder settings and restructuring tried on run 4's placement (estimated wires, SS, rising arrival at
the registers, after the tree builder alone or with the named step):

=====================================================  ======  ======  ======  ======
variant                                                p5      median  p95     max
=====================================================  ======  ======  ======  ======
stage settings (run 4)                                 405.9   447.4   474.6   507.6
``-balance_levels``                                    405.9   447.4   474.6   507.6
gates clustered by 4 within 20 um                      411.0   458.4   512.0   535.7
``-no_insertion_delay`` (gates on the register tree)   304.8   426.5   454.3   493.2
stage settings, then the balance of this run           449.6   460.6   475.6   506.6
delay buffers removed, then the balance                335.0   395.0   415.5   476.3
gates raised up to 25 um on the register tree, lag     381.7   399.1   458.7   477.6
added at the ungated leaves, then the balance
=====================================================  ======  ======  ======  ======

Without the delay buffers every gated branch was late, by 3 to 126 ps (45 ps on average), so the balance,
which can only delay a gate, had nothing to do. Moving the gates onto upper register-tree nets without a
distance limit loaded those nets so much that the ungated registers came 70 to 217 ps later. None of the
restructured trees held the spread of the stage's own tree, so run 6 keeps it, with the balance read at the
rising edge.

Detailed routing (run 6)
------------------------

The router ran with the stage's default limit of 30 passes on 13 threads. Its first pass left more
markers than run 4's, not fewer (``[INFO DRT-0199] Number of violations``, pass 0):

================  ========  ========
marker, layer     run 4     run 6
================  ========  ========
all               41,902    52,179
eolKeepOut M2     9,462     11,151
eolKeepOut M3     2,460     3,724
eolKeepOut M4     2,368     3,367
short M2          4,778     7,097
short M3          2,025     2,350
spacing M3        3,422     2,793
spacing M2        1,241     1,561
cut spacing V3    789       965
wire after pass   1,152 mm  1,237 mm
pass 0 time       25 min    24 min (13 threads, peak 38.4 GB)
================  ========  ========

Only the M3 spacing markers fell, which fits the sparser grid (fewer M2-M5 via stacks). Every M2 class
rose, with 7.4% more wire. Registers in every row with padded cells gave the slices more wire and more
pin-access conflicts on M2, not fewer, although no 2.16 um bin was as dense as in run 4. The first attempt
on the routing class (registers spread over every row, padding, a sparser M5 grid) is therefore a miss at
the router's first pass.

The router was stopped halfway through its second pass (44 minutes, peak 43.2 GB), when its memory left
too little for the tree experiment below; it wrote no database. A router run to convergence is still to
be made.

Run 7: one clock tree for the gates and the registers
-----------------------------------------------------

Run 7 took run 6's scan-stitched placement (same stage keys up to the scan stage) through the tree and
global-route stages with ``flow/clock_trunk.tcl`` sourced in the tree stage's hook before the balance, and
the tree builder's dummy loads turned off (``-dont_use_dummy_load``). The script removes the builder's delay
buffers, puts a BUFx12 at the core_clk pin, merges the gates' tree into the register tree where their
buffers lie within 20 um, swaps the 155 clock gates to ICGx4 (LVT), takes short branching buffers out of
gated branches that are still late, and then delays every tree cell whose registers are early, from the
port down, to one target arrival (the 90th percentile of the gated registers). Its own report on run 6's
placement (estimated wires, SS):

.. code-block:: text

   clock trunk: 50 delay buffers removed
   clock trunk: 3 buffers of the gates' tree merged into the register tree
   clock trunk: 155 clock gates now ICGx4_ASAP7_75t_L
   clock trunk before delays: 17375 registers, 272.4 to 439.4 ps, median 356.0 (5% and 95% 288.6 and 374.1)
   clock trunk: round 1, 201 delay buffers at 176 places (24.0 ps a buffer)
   clock trunk: round 2, 371 delay buffers at 371 places (27.3 ps a buffer)
   clock trunk after delays: 17375 registers, 347.3 to 419.2 ps, median 368.6 (5% and 95% 357.1 and 380.4)

On run 4's placement the same script gave 354.5 to 404.2 ps (median 366.5) against 439.3 to 506.6 ps
(median 460.6) for the builder's tree with the balance, and about 121 ps of clock path common to gated and
ungated registers, where the builder's tree shares none.

Both runs were measured again on the global-route stage's database, with global-route parasitics at SS
(rising arrival at the 17,379 core_clk register clock pins):

=========================================  ==================  ==================
                                           run 6 (builder)     run 7 (one tree)
=========================================  ==================  ==================
arrival min / p5 / median                  456.9 / 465.7 /     348.6 / 369.2 /
                                           483.8 ps            395.1 ps
arrival p95 / max                          523.6 / 584.8 ps    443.4 / 525.1 ps
clock buffers and inverters                2,838               3,229
hold buffers, tree stage / global route    3,270 / 124         1,839 / 183
setup / hold at the end of global route    +0.098 / +5.0 ps    +0.58 / +0.02 ps
worst slew at a register clock pin         54.2 ps             56.6 ps
worst slew at a tree buffer input          182.0 ps            264.5 ps
global route                               0 overflow,         0 overflow,
                                           1,417,267 um        1,413,910 um
=========================================  ==================  ==================

The insertion delay fell by about 89 ps at the median and the hold buffers by 1,372. The spread grew on
global-route wires (p5 to p95 74 ps against 58 ps), as it does for the builder's tree, whose 26 ps on
estimated wires became 58 ps: neither tree meets the 50 ps port-register bound on routed-wire estimates
yet, and the slew inside the tree (264.5 ps at SS at one leaf buffer's input, on a net of the gates' tree)
needs a buffer. ``flow/clock_trunk.tcl`` is in the flow from this commit on; its balance on extracted
wires, the clock-slew check at TT and the port skew are to be measured on the next routed run. The
global-route stage's timing repair closed both runs at global route.
