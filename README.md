# Porpoise-FEC

Porpoise-FEC is the OTU4 receive FEC decoder and trigger datapath of one 100G port of a transport analyzer
ASIC. It finds the OTU4 frame in a 128-bit word stream, descrambles it, corrects the sixteen interleaved
RS(255,239) codewords of every row with a reformulated inversionless Berlekamp-Massey solver and sixteen Chien
and Forney lanes, tags each word with its row, column and multiframe, and fires a trigger on a programmed
sequence of overhead fields. Every word leaves exactly 580 cycles after it arrived. The block is hardened flat
as `porpoise_fec` in ASAP7 at 1.0 GHz, with four `fakeram_256x128` row buffers, through OpenROAD-flow-scripts.

![Routed porpoise_fec of release run 4 (d450a8b), cells coloured by unit, row buffers flush south](doc/layout.png)

The picture is drawn by `flow/layout_picture.py` from the final database of release run 4, `make signoff`
of d450a8b from an empty build (below). Every standard cell is coloured by its unit, which is taken from the register names and, for the
synthesized logic, from the registers that the cell feeds.

## Release 1.1

Release 1.1 is declared at commit 7e27640 on the block built by release run 4 (runs/release_run3.rst):
`make signoff` of d450a8b with the default settings and no environment overrides, in a clean clone whose
`build/` started empty, on a machine with no swap file (`make cts`, then `make signoff` in the same
clone). Every stage ran from synthesis in that build: synthesis to the tree in 29 minutes, the global-route stage 1 h 38 min (4.0 GB peak), the route stage
3 h 8 min (0 markers after 13 passes, 42.5 GB peak), `eco_vt` and the finishing stage to 08:42, 5 h 30 min
from the start; sign-off, the project's own checks and the views followed. 7e27640 differs from d450a8b
in records and in the removal of the electrical row from `signoff/pending`; the commits after it fix the
pin map script (04630a2) and add records, `runs/signoff.csv` from the passing run among them. No stage
key changed.

- The release run's own sign-off (`build/signoff/full` of its build) ended SIGNOFF FAIL with 27 checks
  passed and one failed item: electrical's pending row, as "nothing fails under the pending row
  porpoise_fec:electrical: remove the row". Every slew and capacitance item of that check passed at SS,
  TT and FF in both modes.
- With the row removed, the whole sign-off at 7e27640 on the same results folder, with `--record`
  (`signoff run signoff/porpoise_fec.toml -D results=<release build's results> --record -j 6`, in a
  clone of 7e27640), ended SIGNOFF PASS with 27 checks passed (not applicable: lock, frozen, antenna, rebuilt,
  levels, faults, and record, which `--record` writes rather than compares); it wrote `runs/signoff.csv`.
- The project's own checks of the release run passed: four-state reset, slices, utilization, clock, SLVT
  share and scan shift. Its views stopped at the pin map, whose script took the resets, held constant in
  shift since the reset constraints' change, for ports on no clock there; 04630a2 fixed the script, and
  `make views-only` in the release clone at 04630a2 then wrote every view and passed their checks (the
  abstract, the SS and FF models against the block's timing, both SDC views read back). Its pin map is
  byte for byte doc/pinmap.rst, as the pins do not depend on the routing.

| Target | Specification | Release 1.1 (release run 4) |
|---|---|---|
| core clock | 1.0 GHz, setup slack >= 0 at SS, 5% OCV, 30 ps uncertainty | +10.8 ps at SS on extracted routed wires, func; output ports +35.3 ps; shift +744.1 ps |
| hold | >= 0 at SS and FF, 8 ps uncertainty | +3.1 ps at FF, +11.9 ps at TT, +14.4 ps at SS, both modes |
| detailed routing | no DRC marker | 0 router markers after 13 passes; routing check 0 violations, 0 shorts, 0 of 96,800 nets open, no net above M7 |
| drc, lvs | no class beyond a stock block's; no short | drc passed (258 rules), lvs passed (7 of 7) |
| clocks | port registers within 50 ps of the mean; clock slew 60 ps | core_clk port skew 47.3 ps at SS, 35.5 ps at TT, 35.7 ps at FF; clock slew 43.8 ps |
| slew, capacitance | 320 ps; Liberty capacitance | 0 pins over at SS, TT and FF; worst slew 308 ps at SS, worst load 15.2 fF of 23.0 fF |
| static IR drop | 3% per rail | 1.75% VDD (11.0 mV), 1.11% VSS (7 mV) |
| power | recorded | 57.05 mW at SS on the workload, row buffers 19.32 mW |
| SLVT share | at most 28% | 1.12% (1,076 of 96,109 cells; own check) |
| latency, throughput | N <= 584 fixed; one row per 256 cycles | 580 cycles; 256 cycles per row |
| outline, die goal | frozen 274.752 x 139.860 um | die 38,427 um2 (goal met), utilization 53.98% |
| size | 100,000 cells planned | 81,269 synthesized cells; 96,109 placed cells, cell area 16,052 um2; wire 1,254,064 um |

## Release 1.0

Release 1.0 is declared at commit d63b9c0. `make signoff` with the default settings and no environment
overrides ran at that commit in a clean clone of the repository whose `build/` held only what clean-clone
runs of this repository had built (runs/release_run2.rst): the stages up to global routing of 0299085, the
route stage and the ECO of 4ac4e95, and `eco_vt` and the finishing stage of 046099b, each with the same
content-keyed stage stamp as at d63b9c0, which changes records only. It ended with:

- sign-off: SIGNOFF OPEN, 27 checks passed, electrical open (21 slew pins at SS, 14 at TT and 11 at FF,
  worst 482.7 ps against 320 ps, on seven long nets), with its row in `signoff/pending`;
- the project's own checks: four-state reset, slices, utilization, clock, SLVT share and scan shift passed;
- the views: every view written and checked (abstract, SS and FF models against the block's timing, both SDC views read back), and the pin map.

The block is not signed off: SIGNOFF PASS needs the electrical class, which is open after four ECOs
(see Open items).

## Targets and results of release 1.0

Every figure in the column "Release 1.0" comes from the release run of d63b9c0 (its sign-off in
`build/signoff/full` of the release build, its own checks in the log of the same `make signoff`). The
block there is run 7's design: RTL ff4bdb0, layout stages of 2394ea2 up to global routing, the route
stage of b56b225, the ECO stages of d80ea89, which set the port registers' clocks, repair the routed block
on its extraction and route it again, and the `eco_vt` stage of 046099b, which swaps threshold-voltage
flavours on the routed block (runs/run7_eco4.rst). The column "Before the ECO" gives run 7's figures
without any ECO (build/signoff/run7b, runs/run7_route.rst).

| Target | Specification | Release 1.0 (d63b9c0) | Before the ECO |
|---|---|---|---|
| core clock | 1.0 GHz, setup slack >= 0 at SS, 5% OCV, 30 ps uncertainty | +10.4 ps at SS on extracted routed wires, both modes; output ports +34.4 ps | -160.8 ps (273 endpoints); output ports -105.5 ps |
| hold | >= 0 at SS and FF, 8 ps uncertainty | +3.1 ps at FF, +13.9 ps at SS, both modes | +13.7 ps at SS; -19.6 ps at FF (84) |
| global routing | no overflow before detailed routing | 0 overflow on M2 to M7 in the route stage and in the ECO (flow logs of the release build) | 0 |
| detailed routing | no DRC marker | 0 router markers in the route stage (13 passes) and the ECO's routing; sign-off's routing check: 0 violations, 0 shorts, 0 of 93,867 nets open | 0 markers after 13 passes |
| drc, lvs | no class beyond a stock block's; no short | drc passed (258 rules run), lvs passed (7 of 7 items) | passed |
| clocks | port registers within 50 ps of the mean; clock slew 60 ps | passed: port skew 23.3 ps at SS; clock slew 54.0 ps | 114.8 ps on 4; 51.8 ps |
| slew, capacitance | 320 ps; Liberty capacitance | open: 21 pins over at SS (worst 482.7 ps), 14 at TT, 11 at FF; capacitance met | 471 pins (worst 821 ps); capacitance met |
| latency N | <= 584 cycles, fixed | 580 cycles for every word (`bench_latency_cycles`) | same |
| throughput | one row per 256 cycles | 256 cycles per row (`bench_cycles_per_row`) | same |
| starting utilization | 54% | 53.98% (own utilization check) | same |
| outline | about twice as wide as tall; frozen 274.752 x 139.860 um | die 38,427 um2 (goal met), core 270.4 x 135.5 um (1.995 : 1) | same |
| routing layers | M1 to M7 signals, M8 and M9 power | no signal net above M7 | same |
| static IR drop | 3% per rail, 2 mW per macro | 1.62% VDD (10.2 mV), 1.17% VSS (7.4 mV) at the bump points | 1.59%, 1.16% |
| power | recorded, no limit | 56.75 mW at SS on the workload, row buffers 19.32 mW | 56.3 mW |
| SLVT share | at most 28% of cells | 0.83% of the final cells (771 of 93,176; own check) | 0.38% |
| bit-sliced registers | in their slice, within one row after routing | 11,792 registers in place, largest move 0.000 um (own check) | same |
| planned size | 100,000 cells | 81,269 synthesized cells, `MATCH_UNITS` = 4; 93,176 placed cells, cell area 15,789 um2 | 15,574 um2 |
| RTL tests | bench, 90% coverage, mutants | bench 16 of 16; lines 99.35%, branches 99.08%; mutants 29 of 30 and 20 of 20 (the survivor proven to change no output) | same |

`runs/signoff.csv` holds the recorded figures; sign-off's record check of the release run found all 17
equal to that run's. Earlier whole sign-off runs are listed in runs/runs.csv: the third ECO's
(build/signoff/run7g, SIGNOFF OPEN with 26 checks passed) and the release run of 4ac4e95 (SIGNOFF FAIL
on wire ends that `eco_vt`'s database lost, fixed in 046099b; runs/release_run1.rst).

## Build and test

The project needs these tools, all installed on the build machine:

- `signoff`, the sign-off command that judges the design (`signoff help` describes it);
- OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD and Yosys with `read_slang`;
- Verilator 5 and Icarus Verilog 13;
- KLayout with its Python module;
- Python 3.11 with pytest (installed by `.ci/run`).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's own tests, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through global placement with `check_unconstrained` and the floorplan check, and `signoff run --early`
on the placed database. It takes about 17 minutes on 15 cores.

Other targets: `make synth`, `make floorplan`, `make global_place`, `make place`, `make scan`, `make cts`,
`make global_route`, `make route`, `make eco_vt` and `make finish` (GDS), and
`make rc_calibration` and `make rc_check` (wire parasitics of the estimate against an extraction). Each stage saves its database under
`build/porpoise_fec` and reruns only when the content of its inputs changes. `FLOW_VARIANT` in the
environment puts a run in a folder of its own (run 4 is `FLOW_VARIANT=run4`). `ROUTE_SETTINGS` in the
environment enters the route stage's key and may set a pass limit for the router, e.g.
`DETAILED_ROUTE_END_ITERATION=3` for a short run for the record. By default the router runs to its own
limit (64 passes) or to zero markers.

The router's database goes as it is to `eco_vt`, and the detailed router runs once. Release 1.0's ECO,
  which repaired the routed block on its extraction and routed it again, is no longer in the flow; it
  builds from its own commit, d63b9c0. The stage `eco_vt` (`flow/eco_vt.tcl`) mends the setup, hold and
  slew misses that the routed block still has, on its own extraction, by swapping cells between the
  kit's R, L and SL flavours, which share one layout, so that nothing is routed again (its log says
  so); a session of its own (`flow/eco_vt_apply.tcl`) makes the chosen swaps on the routed block as the
  router wrote it.

From run 8 on, the stages from the scan stitching read wire parasitics fitted to an extraction of this
design (`flow/rc/layer_rc.tcl`, written by `make rc_calibration` from a global-route database and the
extraction of the block routed from it; fit and tables in runs/rc_calibration.rst), and `make rc_check`
makes the same comparison for a later routed block without fitting. The port registers' clocks are set
after the tree (`flow/post_cts.tcl`), and the global-route stage repairs in rounds of slew and
capacitance, setup and hold with margins (`flow/global_route_repair.tcl`); its report at SS, TT and FF
(`flow/global_route_report.tcl`) fails the stage on a slew pin inside the 25% margin.

The thread counts are pinned by stage so that a run repeats: 10 for placement, 13 for detailed routing,
4 for the rest (`PLACE_CORES`, `ROUTE_CORES`, `NUM_CORES`). The detailed router peaks at about 42 to 44 GB
at 13 threads in the route stage, so it runs alone. Release 1.0's ECO routing peaked at 47.7 GB and
needed a 16 GB swap file on a 48 GB machine; it is no longer in the default flow.

`make views` writes the hand-off views after `make finish` (GDS, LEF abstract, netlist, SPEF, SDC of both
modes, SS and FF Liberty models, pin map and slice placement) to `build/porpoise_fec/views/<variant>`, and
checks the abstract against the database, each model against the block's own timing and each SDC view by
reading it back. `make views-only` does the same from a results folder as it stands, without running a flow
stage. The integration notes (doc/integration.rst) describe the views and what the top level needs from them.

`make proof` runs the formal proof of tests/formal (about 8 minutes, not part of `make ci`).

`make signoff` builds the GDS, runs the whole sign-off and then the project's own checks (four-state reset,
slices, utilization, clock, SLVT share, scan shift and the views), and fails if any step fails. Its last
line names sign-off's verdict, since `signoff run` ends with status 0 on SIGNOFF OPEN as well as on PASS.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `porpoise_fec` |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `tests/xcheck/` | four-state reset check in Icarus |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, stage hooks, scan, floorplan, power grid, slice placement and view scripts |
| `signoff/` | sign-off configuration, the specification's limits (a locked copy) and the pending list |
| `doc/` | specification, interface, integration notes, pin map and the design review |
| `runs/` | table of runs and a record of each run that decided something |

## Open items

Closed by run 7 (runs/run7_route.rst, runs/run7_eco.rst to runs/run7_eco4.rst): detailed routing, drc
and lvs, the clocks class, and slack. The route stage took run 7's placement to zero markers in 13 passes
(2 h 35 min at 13 threads), and the ECO's routing took the repaired block to zero markers again (15
passes, 2 h 39 min of detailed routing in the fourth ECO). The GDS of the third ECO has no short and no
open, and no deck marker outside the classes that stock blocks break too. The clocks check passed at every
corner in both modes with the second, third and fourth ECOs (clocks attempt 3): each late port register
below a clock gate gets a copy of that gate beside it, clocked from a nearby ungated tree net; core_clk port
skew is 23.3 ps at SS with a clock slew of 54.0 ps after the fourth ECO and `eco_vt`. The two attempts
before it missed: one tree for gated and ungated registers (run 7 without the ECO, 114.8 ps on 4 registers)
and moving the late registers onto their gate's output net (first ECO, 72.9 ps, and a clock-pin slew of
111.2 ps). Slack is met in both modes at every corner after the fourth ECO and the `eco_vt` stage
(build/signoff/run7i_timing: setup +10.4 ps at SS, hold +3.1 ps at FF), the fifth attempt at that class.

Closed by release run 4 (runs/release_run3.rst): electrical, at its cause, and the rebuild from an empty
build. Run 8 (runs/run8_global_route.rst) changed the stages from the tree on: the estimate fitted to
release 1.0's extraction (runs/rc_calibration.rst), the port registers' clocks set after the tree, and the
global-route stage repairing slew, setup and hold in rounds with margins; its fifth try, routed once, left
no slew or capacitance pin over its limit and hold -40.1 ps at FF on 23 scan shift paths across clock
gates. Since d450a8b the global-route stage gives every scan shift input across clock gates under 30 ps
at any corner a chain of hold buffers (runs/run8_hold_eco.rst; 2,107 buffers in release run 4). Release
run 4's router database held hold -6.3 ps at FF in `eco_vt`'s view, which its 602 swaps (no net routed
again) took to a sign-off hold of +3.1 ps at FF, and no slew or capacitance pin over its limit at any
corner; the electrical row left `signoff/pending` at 7e27640. The flow ran from an empty build with no
swap file in 5 h 30 min to the finishing stage, the router peaking at 42.5 GB.

Still open or listed:

- Margins of release 1.1 are thin in three places: core_clk port skew 47.3 ps at SS against 50 ps (the
  port registers' step runs on placement estimates after the tree, and its target was not changed),
  hold +3.1 ps at FF, and the worst signal slew 308 ps at SS against 320 ps. A change that moves the
  tree or the routing can cross any of them.
- The global-route stage's scan step inserts hold chains with `insert_buffer -location`, which stops the
  session with a floating-point exception in the legaliser when no detailed placement has run earlier
  in it (runs/run8_hold_eco.rst); in the stage the legalisation always runs first, and
  `eco_local::hold_insert` has no guard of its own.
- The flow's `eco_vt` view read hold -0.4 ps at FF on an input-port path (line_data[83]) where sign-off
  and the finishing stage's report (`flow/final_report.tcl`, on the final database's extraction) read
  +3.1 ps at worst on another path; `eco_vt` times its own extraction of the router's database with SS
  and FF in one session. The difference was not traced.
- The FF model session of release run 4's views, which reads the func SDC view without driving cells,
  gives fabric_rst_n a hold slack of -3.7 ps at its port; sign-off, with the driving cells, met hold at
  FF on every path (+3.1 ps at worst). The integration notes say so and ask a top with a sharper edge at
  that pin to time it flat.

- History: electrical after five ECOs on run 7's design (release 1.0), each routed to zero markers:

  | ECO | setup at SS | output setup | hold at FF | slew pins at SS | what its repair session missed |
  |---|---|---|---|---|---|
  | 1, 0299085 (run7e) | -87.1 ps | -7.4 ps | -46.1 ps | 87 | new nets timed with no wire (EST-0027) |
  | 2, 763ccbd (run7f) | -119.1 ps | -18.2 ps | -4.1 ps | 84, 1 capacitance pin | nets on touched cells re-estimated from placement |
  | 3, e24c6a2 (run7g) | -80.4 ps | -61.6 ps | -3.4 ps | 61 | the read-back of the routed nets removed every other net's wire |
  | 4, d80ea89 (flow report) | -100.6 ps | -100.6 ps | -0.1 ps | 37 (flow's count) | a few tens of nets routed again much longer than read back or estimated |
  | 4 and `eco_vt`, 65e200e (run7i_timing) | +10.4 ps | met | +3.1 ps | 21 | (threshold-voltage swaps, no routing) |
  | 5 and `eco_vt`, c624991 on branch eco6 (whole sign-off) | +10.2 ps | met | +3.4 ps | 17 (17 at TT and FF) | the load split leaves the trunk to the group buffers |

  The fourth ECO merges the placement estimate of the nets that are not read back into each read-back, and
  scales the estimate's wire capacitance by 1.3; its session met +10.0 ps of setup and +7.8 ps of hold at
  FF with 75 resizer and 14 endpoint hold buffers (462 in the third). On the routed block 21 endpoints
  missed setup, the worst three being output ports at about -100 ps: nets on a resized cell were read back
  at their old extraction and then routed again up to 16 fF longer (runs/run7_eco4.rst). The whole sign-off
  of the fourth ECO alone was stopped at its routing check to free memory for the release run, and has no
  figures.
- `eco_vt` swaps cells between the kit's R, L and SL flavours, which share one layout, on the extraction of
  the routed block: 320 cells on the worst setup paths and 8 slew drivers one flavour faster, 7 cells on
  hold paths one flavour slower, with nothing to route. SLVT went from 0.60% to 0.83% of the cells.
- Slew: the 21 pins at SS (14 at TT, 11 at FF; worst 482.7 ps against 320 ps) are the loads of seven long
  nets whose drivers are already SL: two slew-step buffers driving 110 and 124 um, three BUFx2 output-stage
  drivers over about 90 um, and two nets routed round congestion (44.6 fF of wire over 67.6 um, 25.2 fF
  over 27.3 um). Each needs a wire change (a larger driver of another footprint, or the loads split along
  the net), and so another ECO with routing (about 3 hours). A fifth ECO (branch eco6, c624991, not on
  main) split such loads in its slew step and gave the nets on cells resized in place their old guides
  beside the new global routes. Its `make signoff` in a second clean clone ended SIGNOFF OPEN with 27 checks
  passed and 17 slew pins at every corner (worst 460.5 ps), on four nets with BUFx16f SL drivers, against
  the release's 21 at SS, 14 at TT and 11 at FF (runs/run7_eco5.rst): better at SS, worse at TT and FF, so
  it was not merged. The split leaves the trunk from the driver to the group buffers, and the far loads
  see the same slew at every corner, so the next attempt needs repeaters along the routed trunk or those
  nets on the upper layers.
- The ECO runs in three sessions and a swap stage: the port registers' clocks, the repairs (about 25
  minutes together at 13 threads), the routing of the repaired block from no wires, in which every net that
  the repairs left routed gets back its own global routes, and `eco_vt` (3 minutes). Routing from no wires
  with the block's wires not loaded is what fits the machine: runs that kept the wires were stopped by the
  kernel at 46 to 49 GB (runs/run7_route.rst). The ECO's router peaked at 47.7 GB resident on run 7,
  with a 16 GB swap file added to the machine.
- Release 1.0 (d63b9c0) is SIGNOFF OPEN with electrical its only open check. The first release run, of
  4ac4e95, failed routing, drc and lvs: `eco_vt` then wrote its database after the extraction had put
  every wire into one ordered path, and the GDS streamed from that database's DEF lost wire ends (51,489
  markers of the routing check, 21,667 V1 enclosures by M2, 5 wire ends at SI pins in lvs;
  runs/release_run1.rst). Since 046099b the stage writes only its list of swaps, which a session of its own
  makes on the database as the router wrote it (`flow/eco_vt_apply.tcl`); the release run of d63b9c0
  passed routing, drc and lvs (runs/release_run2.rst).
- The tree of run 7 (`flow/clock_trunk.tcl`): insertion 286 to 512 ps at SS after the third ECO (run 4:
  370 to 541 ps), 3,441 tree cells, 12 levels, clock slew 51.7 ps at TT. Its level-2 nets carry about 50
  fF of wire each, 260 um for clknet_2_0_0_core_clk (mostly on M5 and M6), on one BUFx12 each; at FF the
  far leaf buffer of that net sees a 298.6 ps slew (runs/run7_eco.rst). This is the tree as built and was
  not changed.
- The scan chains of runs 3, 4 and 7, ordered by clock leaf, shifted correctly through each final netlist
  (tests/scan/shift, 9 chains). The shift was simulated with a zero-delay clock tree, so shift hold
  rests on the static timing (the shift mode of sign-off).
- One mutant survives the standard draw (29 of 30 caught, 20 of 20 in the control draw, in a
  `signoff run --only bench,coverage,mutants` on b10065a's test bench). It sticks bit 0 of the root
  counter's step compare at 1, which differs only while the step is 0 after a core reset, and every count
  is cleared at step 1 before step 9 reads it. `make proof` runs an SBY proof (tests/formal) that the
  mutated root counter and the original give the same outputs in every cycle from any shared state, with a
  variant that must fail; it takes about 8 minutes and is not part of `make ci`. The inverted MFAS gate
  clock, which survived until then, is caught by the `settings_order` case, which times a settings write
  against the word output in the execute cycle as the interface specification (Meeting rules) now fixes it.

RTL freeze is declared at commit ff4bdb0, the last RTL change. The frozen outline is given in the
specification (Floorplan). From here on an RTL change needs a reason from a report, a review or a failing test.
