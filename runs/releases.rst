Releases
========

Porpoise-FEC has three declared releases. Release 1.2 is the current one, and the README gives its targets
against measured results. Release 1.1, at 7e27640, was built from the RTL before the trigger and row schedule
mends of 25f8195. Release 1.0, at d63b9c0, ended SIGNOFF OPEN with electrical open after four ECOs on its
routed block. Every figure here names the run that made it, and the run records named give the logs.

Release 1.2
-----------

Release 1.2 is declared at commit c54eff5, which builds it: release run 7 (runs/release_run7.rst, fourth
try), ``make signoff SIGNOFF_FLAGS=--record`` of c54eff5 with the default settings and no environment
overrides, in a clean clone whose ``build/`` started empty, on a machine with no swap file. Every stage ran
from synthesis in that build: synthesis to the tree in 22 minutes, the global-route stage 1 h 20 min (4.3 GB
peak), the route stage 35 min (0 markers after 8 passes, 21.3 GB peak), ``eco_vt`` and the finishing stage
to 00:40, 2 h 31 min from the start. Sign-off, the project's own checks and the views followed in the same
target, which ended "make signoff: every step passed; SIGNOFF PASS". The block holds the RTL of 25f8195 in
the frozen outline of the specification (Floorplan). The commits after c54eff5 change documents and records
only.

- The whole sign-off (``build/signoff/full`` of the release build, ``-j 8``, with ``--record``) ended SIGNOFF
  PASS with 27 checks passed (not applicable: lock, frozen, antenna, rebuilt, levels, faults, and record,
  which ``--record`` writes rather than compares). It wrote ``runs/signoff.csv``.
- The project's own checks passed: four-state reset, slices, utilization 54.44%, clock, SLVT share 1.01%,
  scan shift through 9 chains, and flow timing (80 endpoints within 0.00 ps of sign-off).
- The views: every view written and checked (abstract, SS and FF models against the block's timing with
  1,158 arc tables each, both SDC views read back), and the pin map, copied to doc/pinmap.rst.

The README's table of targets and results is release 1.2's, from release run 7. Against release 1.1, setup at
SS is +11.0 ps (+10.8), hold at FF +3.9 ps (+3.1), core_clk port skew 20.9 ps at SS (47.3), clock slew
57.1 ps (43.8), the worst signal slew 316.6 ps at SS (308), power 53.30 mW (57.05) and wire 1,191,572 um
(1,254,064).

Release 1.1
-----------

Release 1.1 is declared at commit 7e27640 on the block built by release run 4 (runs/release_run3.rst):
``make signoff`` of d450a8b with the default settings and no environment overrides, in a clean clone whose
``build/`` started empty, on a machine with no swap file (``make cts``, then ``make signoff`` in the same
clone). Every stage ran from synthesis in that build: synthesis to the tree in 29 minutes, the global-route
stage 1 h 38 min (4.0 GB peak), the route stage 3 h 8 min (0 markers after 13 passes, 42.5 GB peak),
``eco_vt`` and the finishing stage to 08:42, 5 h 30 min from the start. Sign-off, the project's own checks
and the views followed. 7e27640 differs from d450a8b in records and in the removal of the electrical row
from ``signoff/pending``. The commits after it fix the pin map script (04630a2) and add records,
``runs/signoff.csv`` from the passing run among them. No stage key changed.

- The release run's own sign-off (``build/signoff/full`` of its build) ended SIGNOFF FAIL with 27 checks
  passed and one failed item, electrical's pending row, as "nothing fails under the pending row
  porpoise_fec:electrical: remove the row". Every slew and capacitance item of that check passed at SS,
  TT and FF in both modes.
- With the row removed, the whole sign-off at 7e27640 on the same results folder, with ``--record``
  (``signoff run signoff/porpoise_fec.toml -D results=<release build's results> --record -j 6``, in a
  clone of 7e27640), ended SIGNOFF PASS with 27 checks passed (not applicable: lock, frozen, antenna,
  rebuilt, levels, faults, and record, which ``--record`` writes rather than compares). It wrote
  ``runs/signoff.csv``.
- The project's own checks of the release run passed: four-state reset, slices, utilization, clock, SLVT
  share and scan shift. Its views stopped at the pin map, whose script took the resets, held constant in
  shift since the reset constraints' change (a2f6fb8), for ports on no clock there. 04630a2 fixed the
  script, and ``make views-only`` in the release clone at 04630a2 then wrote every view and passed their
  checks (the abstract, the SS and FF models against the block's timing, both SDC views read back). Its
  pin map is byte for byte doc/pinmap.rst, as the pins do not depend on the routing.

Release 1.1's targets and results, from release run 4 (the README's table until release 1.2):

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.1 (release run 4)
   * - core clock
     - 1.0 GHz, setup slack >= 0 at SS, 5% OCV, 30 ps uncertainty
     - estimate: +10.8 ps at SS on extracted routed wires, func; output ports +35.3 ps; shift +744.1 ps (row buffer paths on the typical-only ``fakeram_256x128`` Liberty model, one condition of 0.7 V and 25 C, its delays derated by 10% in the constraints)
   * - hold
     - >= 0 at SS and FF, 8 ps uncertainty
     - estimate: +3.1 ps at FF, +11.9 ps at TT, +14.4 ps at SS, both modes (row buffer paths on the same model)
   * - detailed routing
     - no DRC marker
     - 0 router markers after 13 passes; routing check 0 violations, 0 shorts, 0 of 96,800 nets open, no net above M7
   * - drc, lvs
     - no class beyond a stock block's; no short
     - drc passed (258 rules), lvs passed (7 of 7)
   * - clocks
     - port registers within 50 ps of the mean; clock slew 60 ps
     - core_clk port skew 47.3 ps at SS, 35.5 ps at TT, 35.7 ps at FF; clock slew 43.8 ps
   * - slew, capacitance
     - 320 ps; Liberty capacitance
     - 0 pins over at SS, TT and FF; worst slew 308 ps at SS, worst load 15.2 fF of 23.0 fF
   * - static IR drop
     - 3% per rail
     - 1.75% VDD (11.0 mV), 1.11% VSS (7 mV)
   * - power
     - recorded
     - estimate: 57.05 mW at SS on the workload, row buffers 19.32 mW (the row buffers' power from the typical-only ``fakeram_256x128`` model at 0.7 V and 25 C)
   * - SLVT share
     - at most 28%
     - 1.12% (1,076 of 96,109 cells; own check)
   * - latency, throughput
     - N <= 584 fixed; one row per 256 cycles
     - 580 cycles; 256 cycles per row
   * - outline, die goal
     - frozen 274.752 x 139.860 um
     - die 38,427 um2 (goal met), utilization 53.98%
   * - size
     - 100,000 cells planned
     - 81,269 synthesized cells; 96,109 placed cells, cell area 16,052 um2; wire 1,254,064 um

Release 1.0
-----------

Release 1.0 is declared at commit d63b9c0, which builds it, ECO included. ``make signoff`` with the default
settings and no environment overrides ran at that commit in a clean clone of the repository whose
``build/`` held only what clean-clone runs of this repository had built (runs/release_run2.rst): the stages
up to global routing of 0299085, the route stage and the ECO of 4ac4e95, and ``eco_vt`` and the finishing
stage of 046099b, each with the same content-keyed stage stamp as at d63b9c0, which changes records only.
It ended with:

- sign-off: SIGNOFF OPEN, 27 checks passed, electrical open (21 slew pins at SS, 14 at TT and 11 at FF,
  worst 482.7 ps against 320 ps, on seven long nets), with its row in ``signoff/pending``;
- the project's own checks: four-state reset, slices, utilization, clock, SLVT share and scan shift
  passed;
- the views: every view written and checked (abstract, SS and FF models against the block's timing, both
  SDC views read back), and the pin map.

The block was not signed off: SIGNOFF PASS needed the electrical class, which stayed open after four
ECOs.

Every figure in the column "Release 1.0" below comes from the release run of d63b9c0 (its sign-off in
``build/signoff/full`` of the release build, its own checks in the log of the same ``make signoff``). The
block there is run 7's design: RTL ff4bdb0, layout stages of 2394ea2 up to global routing, the route stage
of b56b225, the ECO stages of d80ea89, which set the port registers' clocks, repair the routed block on its
extraction and route it again, and the ``eco_vt`` stage of 046099b, which swaps threshold-voltage flavours
on the routed block (runs/run7_eco4.rst). The column "Before the ECO" gives run 7's figures without any ECO
(build/signoff/run7b, runs/run7_route.rst).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0 (d63b9c0)
     - Before the ECO
   * - core clock
     - 1.0 GHz, setup slack >= 0 at SS, 5% OCV, 30 ps uncertainty
     - +10.4 ps at SS on extracted routed wires, both modes; output ports +34.4 ps
     - -160.8 ps (273 endpoints); output ports -105.5 ps
   * - hold
     - >= 0 at SS and FF, 8 ps uncertainty
     - +3.1 ps at FF, +13.9 ps at SS, both modes
     - +13.7 ps at SS; -19.6 ps at FF (84)
   * - global routing
     - no overflow before detailed routing
     - 0 overflow on M2 to M7 in the route stage and in the ECO (flow logs of the release build)
     - 0
   * - detailed routing
     - no DRC marker
     - 0 router markers in the route stage (13 passes) and the ECO's routing; sign-off's routing check:
       0 violations, 0 shorts, 0 of 93,867 nets open
     - 0 markers after 13 passes
   * - drc, lvs
     - no class beyond a stock block's; no short
     - drc passed (258 rules run), lvs passed (7 of 7 items)
     - passed
   * - clocks
     - port registers within 50 ps of the mean; clock slew 60 ps
     - passed: port skew 23.3 ps at SS; clock slew 54.0 ps
     - 114.8 ps on 4; 51.8 ps
   * - slew, capacitance
     - 320 ps; Liberty capacitance
     - open: 21 pins over at SS (worst 482.7 ps), 14 at TT, 11 at FF; capacitance met
     - 471 pins (worst 821 ps); capacitance met
   * - latency N
     - <= 584 cycles, fixed
     - 580 cycles for every word (``bench_latency_cycles``)
     - same
   * - throughput
     - one row per 256 cycles
     - 256 cycles per row (``bench_cycles_per_row``)
     - same
   * - starting utilization
     - 54%
     - 53.98% (own utilization check)
     - same
   * - outline
     - about twice as wide as tall; frozen 274.752 x 139.860 um
     - die 38,427 um2 (goal met), core 270.4 x 135.5 um (1.995 : 1)
     - same
   * - routing layers
     - M1 to M7 signals, M8 and M9 power
     - no signal net above M7
     - same
   * - static IR drop
     - 3% per rail, 2 mW per macro
     - 1.62% VDD (10.2 mV), 1.17% VSS (7.4 mV) at the bump points
     - 1.59%, 1.16%
   * - power
     - recorded, no limit
     - 56.75 mW at SS on the workload, row buffers 19.32 mW
     - 56.3 mW
   * - SLVT share
     - at most 28% of cells
     - 0.83% of the final cells (771 of 93,176; own check)
     - 0.38%
   * - bit-sliced registers
     - in their slice, within one row after routing
     - 11,792 registers in place, largest move 0.000 um (own check)
     - same
   * - planned size
     - 100,000 cells
     - 81,269 synthesized cells, ``MATCH_UNITS`` = 4; 93,176 placed cells, cell area 15,789 um2
     - 15,574 um2
   * - RTL tests
     - bench, 90% coverage, mutants
     - bench 16 of 16; lines 99.35%, branches 99.08%; mutants 29 of 30 and 20 of 20 (the survivor proven
       to change no output)
     - same

``runs/signoff.csv`` held the recorded figures then, and sign-off's record check of the release run found
all 17 equal to that run's (release run 4's whole sign-off with ``--record`` has since rewritten it).
Earlier whole sign-off runs are listed in runs/runs.csv: the third ECO's (build/signoff/run7g, SIGNOFF OPEN
with 26 checks passed) and the release run of 4ac4e95 (SIGNOFF FAIL on wire ends that ``eco_vt``'s database
lost, fixed in 046099b; runs/release_run1.rst).

Release 1.0's ECO
-----------------

Release 1.0's flow had ECO stages after the route stage, which main no longer has. ``ECO_SETTINGS``
defaulted to ``SKIP_ECO=1``, which passed the router's database on as it was to ``eco_vt``.
``ECO_SETTINGS=ECO_ROUTE_END_ITERATION=64`` ran the ECO instead, in three sessions on the router's database:
the port registers' clocks were set to the mean arrival on its extraction (``flow/eco_ports.tcl`` with
``flow/port_clock.tcl``); slew, setup and hold were repaired with the routed nets on their extracted wires
and every other net on a placement estimate (``flow/eco.tcl``, ``flow/spef_subset.py``,
``flow/eco_local.tcl``); and the repaired block was routed again from no wires (``flow/eco_route.tcl``).
Those scripts are at d63b9c0. Release 1.0's ECO routing peaked at 47.7 GB and needed a 16 GB swap file on
a 48 GB machine.

Electrical stayed open after five ECOs on run 7's design (release 1.0), each routed to zero markers:

.. list-table::
   :header-rows: 1

   * - ECO
     - setup at SS
     - output setup
     - hold at FF
     - slew pins at SS
     - what its repair session missed
   * - 1, 0299085 (run7e)
     - -87.1 ps
     - -7.4 ps
     - -46.1 ps
     - 87
     - new nets timed with no wire (EST-0027)
   * - 2, 763ccbd (run7f)
     - -119.1 ps
     - -18.2 ps
     - -4.1 ps
     - 84, 1 capacitance pin
     - nets on touched cells re-estimated from placement
   * - 3, e24c6a2 (run7g)
     - -80.4 ps
     - -61.6 ps
     - -3.4 ps
     - 61
     - the read-back of the routed nets removed every other net's wire
   * - 4, d80ea89 (flow report)
     - -100.6 ps
     - -100.6 ps
     - -0.1 ps
     - 37 (flow's count)
     - a few tens of nets routed again much longer than read back or estimated
   * - 4 and ``eco_vt``, 65e200e (run7i_timing)
     - +10.4 ps
     - met
     - +3.1 ps
     - 21
     - (threshold-voltage swaps, no routing)
   * - 5 and ``eco_vt``, c624991 on branch eco6 (whole sign-off)
     - +10.2 ps
     - met
     - +3.4 ps
     - 17 (17 at TT and FF)
     - the load split leaves the trunk to the group buffers

The fourth ECO merges the placement estimate of the nets that are not read back into each read-back, and
scales the estimate's wire capacitance by 1.3. Its session met +10.0 ps of setup and +7.8 ps of hold at FF
with 75 resizer and 14 endpoint hold buffers (462 in the third). On the routed block 21 endpoints missed
setup, the worst three being output ports at about -100 ps: nets on a resized cell were read back at their
old extraction and then routed again up to 16 fF longer (runs/run7_eco4.rst). The whole sign-off of the
fourth ECO alone was stopped at its routing check to free memory for the release run, and has no figures.

``eco_vt`` swaps cells between the kit's R, L and SL flavours, which share one layout, on the extraction of
the routed block. On release 1.0 it made 320 cells on the worst setup paths and 8 slew drivers one flavour
faster, and 7 cells on hold paths one flavour slower, with nothing to route. SLVT went from 0.60% to 0.83%
of the cells.

The 21 slew pins at SS (14 at TT, 11 at FF; worst 482.7 ps against 320 ps) are the loads of seven long nets
whose drivers are already SL: two slew-step buffers driving 110 and 124 um, three BUFx2 output-stage
drivers over about 90 um, and two nets routed round congestion (44.6 fF of wire over 67.6 um, 25.2 fF over
27.3 um). Each needed a wire change (a larger driver of another footprint, or the loads split along the
net), and so another ECO with routing (about 3 hours). A fifth ECO (branch eco6, c624991, not on main)
split such loads in its slew step and gave the nets on cells resized in place their old guides beside the
new global routes. Its ``make signoff`` in a second clean clone ended SIGNOFF OPEN with 27 checks passed
and 17 slew pins at every corner (worst 460.5 ps), on four nets with BUFx16f SL drivers, against the
release's 21 at SS, 14 at TT and 11 at FF (runs/run7_eco5.rst). It was better at SS and worse at TT and FF,
so it was not merged. The split leaves the trunk from the driver to the group buffers, and the far loads
see the same slew at every corner, so the next attempt on that block would have needed repeaters along the
routed trunk or those nets on the upper layers.

The ECO ran in three sessions and a swap stage: the port registers' clocks, the repairs (about 25 minutes
together at 13 threads), the routing of the repaired block from no wires, in which every net that the
repairs left routed got back its own global routes, and ``eco_vt`` (3 minutes). Routing from no wires with
the block's wires not loaded is what fitted the machine: runs that kept the wires were stopped by the
kernel at 46 to 49 GB (runs/run7_route.rst). The ECO's router peaked at 47.7 GB resident on run 7, with a
16 GB swap file added to the machine.

The first release run, of 4ac4e95, failed routing, drc and lvs: ``eco_vt`` then wrote its database after
the extraction had put every wire into one ordered path, and the GDS streamed from that database's DEF lost
wire ends (51,489 markers of the routing check, 21,667 V1 enclosures by M2, 5 wire ends at SI pins in lvs;
runs/release_run1.rst). Since 046099b the stage writes only its list of swaps, which a session of its own
makes on the database as the router wrote it (``flow/eco_vt_apply.tcl``). The release run of d63b9c0
passed routing, drc and lvs (runs/release_run2.rst).

Closing of the open classes
---------------------------

Run 7 closed detailed routing, drc and lvs, the clocks class, and slack (runs/run7_route.rst,
runs/run7_eco.rst to runs/run7_eco4.rst). The route stage took run 7's placement to zero markers in 13
passes (2 h 35 min at 13 threads), and the ECO's routing took the repaired block to zero markers again (15
passes, 2 h 39 min of detailed routing in the fourth ECO). The GDS of the third ECO has no short and no
open, and no deck marker outside the classes that stock blocks break too. The clocks check passed at every
corner in both modes with the second, third and fourth ECOs (clocks attempt 3): each late port register
below a clock gate gets a copy of that gate beside it, clocked from a nearby ungated tree net. core_clk
port skew is 23.3 ps at SS with a clock slew of 54.0 ps after the fourth ECO and ``eco_vt``. The two
attempts before it missed: one tree for gated and ungated registers (run 7 without the ECO, 114.8 ps on 4
registers) and moving the late registers onto their gate's output net (first ECO, 72.9 ps, and a
clock-pin slew of 111.2 ps). Slack is met in both modes at every corner after the fourth ECO and the
``eco_vt`` stage (build/signoff/run7i_timing: setup +10.4 ps at SS, hold +3.1 ps at FF), the fifth attempt
at that class.

Release run 4 closed electrical, at its cause, and the rebuild from an empty build (runs/release_run3.rst).
Run 8 (runs/run8_global_route.rst) changed the stages from the tree on: the estimate fitted to release
1.0's extraction (runs/rc_calibration.rst), the port registers' clocks set after the tree, and the
global-route stage repairing slew, setup and hold in rounds with margins. Its fifth try, routed once, left
no slew or capacitance pin over its limit and hold -40.1 ps at FF on 23 scan shift paths across clock
gates. Since d450a8b the global-route stage gives every scan shift input across clock gates under 30 ps at
any corner a chain of hold buffers (runs/run8_hold_eco.rst; 2,107 buffers in release run 4). Release run
4's router database held hold -6.3 ps at FF in ``eco_vt``'s view, which its 602 swaps (no net routed again)
took to a sign-off hold of +3.1 ps at FF, and no slew or capacitance pin over its limit at any corner. The
electrical row left ``signoff/pending`` at 7e27640. The flow ran from an empty build with no swap file in
5 h 30 min to the finishing stage, the router peaking at 42.5 GB.

Earlier findings
----------------

The tree of run 7 (``flow/clock_trunk.tcl``): insertion 286 to 512 ps at SS after the third ECO (run 4:
370 to 541 ps), 3,441 tree cells, 12 levels, clock slew 51.7 ps at TT. Its level-2 nets carry about 50 fF
of wire each, 260 um for clknet_2_0_0_core_clk (mostly on M5 and M6), on one BUFx12 each. At FF the far
leaf buffer of that net sees a 298.6 ps slew (runs/run7_eco.rst). This is the tree as built and was not
changed.

The scan chains of runs 3, 4 and 7, ordered by clock leaf, shifted correctly through each final netlist
(tests/scan/shift, 9 chains), as did release run 4's (runs/release_run3.rst).

One mutant survives the standard draw (29 of 30 caught, 20 of 20 in the control draw, in a
``signoff run --only bench,coverage,mutants`` on b10065a's test bench). The inverted MFAS gate clock, which
survived until then, is caught by the ``settings_order`` case, which times a settings write against the
word output in the execute cycle as the interface specification (Meeting rules) now fixes it.

``constraints/checks/reset_paths.tcl`` on release 1.0's 6_final.odb (doc/design_review.rst, F4) found in
func one timing endpoint for each reset pin, the D input of the first register of its reset synchronizer.
Propagation also ends at the data input of the test_mode bypass multiplexer, where the case analysis on
test_mode stops it. In shift no path starts at either pin.
