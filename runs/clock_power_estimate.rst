Clock network power at global route: release run 4's tree and the new tree
==========================================================================

The clock network of porpoise_fec is being rebuilt by flow/clock_tree.tcl. Every clock gate is copied
to each leaf group of its registers, a symmetric trunk of BUFx16f buffers runs from the core's centre
to BUFx12 taps, ungated groups get BUFx8 leaf buffers, and BUFx2 delay cells even out the taps and
the leaves. Release 1.2 asks for a total power at SS on the workload below release 1.1's 57.05 mW,
with the clock network at least a quarter below release run 4's 9.854 mW, so at most 7.39 mW.
Sign-off measures both on a routed block only. This record compares the two trees on their
global-route databases, with one script run in the same way on both.

Method
------

``power_estimate.tcl`` runs as one session of the flow's ``run`` target with flow/route.mk,
``CORNERS=slow`` and 4 threads. ``run.sh VARIANT DATABASE ACTIVITY [SPEF]``, started from the
repository's root, makes that call for a database copied into the results folder of VARIANT under the
script's own build folder. The session loads the slow libraries as the flow does, the database and
flow/parasitics.tcl, then the functional constraints as the repair sessions read them
(constraints/porpoise_fec.sdc with ``::clock_tree_built`` set, then flow/test_inputs.tcl), so every
clock is propagated. A global-route database gets ``estimate_parasitics -global_routing`` from the
routes stored in it, and the session stops if it holds none. A routed block gets its SPEF.

The activity is the workload's: transitions per second and duty for each of the 328,869 pins and the
ports of release run 4's final netlist, from sign-off's simulation of release 1.1 on release run 4's
results (d450a8b). Driver pins and input ports take it by name. Every input pin takes the activity of
its net's driver, which on release run 4's own netlists equals the value by name for all 232,248 input
pins. Pins of the new tree's netlist are annotated as follows (counts from tree4's global-route
database):

===========================================  =============================================  ======
pin                                          activity taken from                            pins
===========================================  =============================================  ======
driver named in the workload                 the workload                                   84,232
output of a clock gate clone (NAME_cloneN)   the original gate's GCLK                       549
output of another copy of a clock gate       the named gate on the same enable net          0
output of a buffer or inverter not named     its input net's driver                         3,980
output of a buffer named for another net     its input net's driver                         846
other driver not named                       a named load on its net                        0
input pin, as named                          its net's driver                               209,642
input pin, connected elsewhere               its net's driver                               11,055
input pin not named                          its net's driver                               5,627
left to the tool's propagation                                                              0
===========================================  =============================================  ======

An inverter's output takes its input's rate with the duty inverted. The 846 buffers are repair
buffers of the new run (``wire``, ``hold`` and ``load_slew`` buffers, nine scan output buffers and
three port buffers) whose names belonged to other nets in release run 4's netlist, so their value by
name would have been another net's. Of the 11,055 input pins now on another net, 10,178 are scan
inputs of chains reordered on the new tree, and most of the rest are inputs of repair buffers.
The rules that were used give the value that the workload would produce in a zero-delay run of
the new netlist, since a clone has its original's clock and enable, a buffer passes its input and
an input pin carries its net.

The clock network is every buffer, inverter and clock gate met from the clock ports down to the
register and macro clock pins. Its BUFx2 cells count as delay cells. Its power is the cells'
internal power, the switching power of the nets that they drive and their leakage, as in sign-off's
clock figure. The session writes each instance's power to ``power_estimate_instances.tsv``, and
``power_groups.py`` splits the total into the clock network, registers, row buffers and logic (the
rest).

Calibration on release run 4's final block
------------------------------------------

The script was run on release run 4's 6_final.odb with 6_final.spef, the extraction that sign-off
read (the two files differ only in their date line). Powers in mW at SS:

======================  ========  ========  ==========
group                   sign-off  estimate  difference
======================  ========  ========  ==========
clock buffers (2,658)   9.1516    9.1515    -0.0001
delay cells (577)       0.5329    0.5329    0.0000
clock gates (159)       0.1695    0.1695    0.0000
clock network (3,394)   9.8539    9.8538    -0.0001
registers (17,501)      13.7821   13.7444   -0.0377
logic (75,214)          14.0894   14.0894   0.0000
row buffers (4)         19.3196   19.2760   -0.0436
total                   57.0450   56.9636   -0.0814
======================  ========  ========  ==========

The sign-off column for the clock kinds sums sign-off's instance table over the script's cells. The
script finds exactly sign-off's 3,394 clock cells, and no cell differs by more than 10 nW. The
estimate's row buffers include the 8.0 mW that sign-off adds for them (2.0 mW for each macro, the
figure of the specification and of sign-off's configuration), which the library does not model. The script itself reports the
library's power only, 48.9636 mW here, and every total below is given both ways.

The remaining 0.081 mW, 0.14% of the total, comes from the clock definitions. Sign-off's power run
defines no clocks. With the clocks defined, the tool leaves the 512 read-data outputs of the row
buffers at zero activity whatever is annotated, which removes 0.044 mW of their switching and 0.038 mW
of internal power at the 512 capture registers that they feed. Pins of ungated clock nets (4,801 here)
likewise take the constraints' clock rate, which for fabric_clk at 4 ns is 0.3% below the workload's
3.988 ns, within the 0.1 uW on the clock network. Both effects are the same for the two trees, as the
same 1,024 pins are left at zero in both.

Old and new tree at global route
--------------------------------

The same script was run on release run 4's 5_1_grt.odb and on 5_1_grt.odb of tree4, the new tree's
flow variant, which starts from release run 4's placement (the same 3_place.odb) and went through
the same global-route stage. Powers in mW at SS, estimated from the global routes:

========================  ====================  ====================  =======
group                     release run 4         tree4                 change
========================  ====================  ====================  =======
clock buffers             9.3791 (2,658 cells)  3.3362 (297 cells)    -6.0429
delay cells               0.5596 (577 cells)    0.4285 (256 cells)    -0.1311
clock gates               0.1761 (159 cells)    2.0926 (704 cells)    +1.9165
clock network             10.1148 (3,394)       5.8573 (1,257)        -4.2575
clock network, internal   5.7932                1.9602                -3.8330
clock network, switching  4.1552                3.8573                -0.2979
clock network, leakage    0.1664                0.0398                -0.1266
registers                 13.6281               13.8001               +0.1720
logic                     14.1545 (75,214)      13.3433 (70,337)      -0.8112
row buffers, library      11.2760               11.2760               0.0000
total, library            49.1734               44.2767               -4.8967
total with 8.0 mW         57.1734               52.2767               -4.8967
========================  ====================  ====================  =======

The new tree's clock network is 0.579 times the old one at global route, 42% lower. Its internal
power falls to a third with 1,257 cells against 3,394, while its switching power falls by 7% only,
since the gate clones now drive the register clock pins directly and take on the switching that
the BUFx12 buffers below the gates carried. The total falls by 4.90 mW (10.0%), of which 4.26 mW is
the clock network and 0.81 mW the logic. The logic has 4,877 fewer cells, nearly all repair
buffers (the scan hold buffers fall from 2,107 to 189 and the other hold buffers from 3,196 to
1,448). The registers gain 0.17 mW (internal +0.22 mW, switching -0.04 mW) from their clock pins'
slews and the reordered scan chains, which were not separated.

On release run 4 the global-route estimate put the clock network 2.6% above the final block's
extraction (10.1148 against 9.8538 mW, switching 6.2% above, internal 0.3% above) and the total
0.4% above (49.1734 against 48.9636 mW). If routing moves the new tree by the same ratios, its
sign-off figures would be near 5.71 mW for the clock network (58% of 9.854 mW, against the 75%
allowed) and near 52.17 mW in total with the row buffers' 8.0 mW and the 0.081 mW above, against
57.05 mW. This is a projection from one tree's ratios, not a measurement.

What is estimated
-----------------

The wires are the global-route estimate with the per-layer values of flow/parasitics.tcl, not an
extraction, and the routed block has other lengths, vias and coupling. The new tree's figure leans
more on that estimate than the old one's, as switching is 66% of its clock network against 41% of
the old one's. The blocks at global route also lack the router's changes, the threshold voltage
swaps of ``eco_vt`` and the filler cells, which moved release run 4's total by 0.4%.

The activity comes from a simulation of release run 4's netlist without cell delays, so glitch power
is left out, as in sign-off. The new netlist's pins take their activity by the rules above, which
follow the logic, but the workload was not simulated on tree4's netlist.

Not run
-------

Tree4 has not been routed, extracted or signed off, so no sign-off power exists for the new tree and
the 2.6% step from global route to the final block is release run 4's, not tree4's. Only the slow
corner and the functional mode were estimated. The gate clones' gated clocks rest on the rule
above, as the workload was not simulated on tree4's netlist.

Files
-----

``power_estimate.tcl`` (the session), ``run.sh`` (the flow call) and ``power_groups.py`` (the groups
above) are in runs/clock_power_estimate/. Each run writes to
``build/power_estimate/porpoise_fec/reports/asap7/porpoise_fec/VARIANT/``
the instance table, the pins left unannotated (none in these runs), the buffers named for another
net (``power_estimate_renamed.txt``), the input pins connected elsewhere
(``power_estimate_rewired.txt``) and every pin whose activity did not come from the annotation
(``power_estimate_origins.txt``), and its log to ``build/power_estimate/porpoise_fec/logs/asap7/porpoise_fec/VARIANT/``.
The variants are release4_final, release4_grt and tree4_grt. Each session took about four minutes.
Two inputs were run to see the session fail: a placement database without global routes (variant
release4_cts, "holds no global route") and an activity file with an unknown command (variant
bad_input, "invalid command name"). Both stopped with an error and no figure.
