# Porpoise-FEC

Porpoise-FEC is the OTU4 receive FEC decoder and trigger datapath of one 100G port of a transport analyzer
ASIC. It finds the OTU4 frame in a 128-bit word stream, descrambles it, corrects the sixteen interleaved
RS(255,239) codewords of every row with a reformulated inversionless Berlekamp-Massey solver and sixteen Chien
and Forney lanes, tags each word with its row, column and multiframe, and fires a trigger on a programmed
sequence of overhead fields. Every word leaves exactly 580 cycles after it arrived. The block is hardened flat
as `porpoise_fec` in ASAP7 at 1.0 GHz, with four `fakeram_256x128` row buffers, through OpenROAD-flow-scripts.

![Routed porpoise_fec of run 7, cells coloured by unit, row buffers flush south](doc/layout.png)

The picture is drawn by `flow/layout_picture.py` from the final database of run 7 with the ECO (layout stages
of 2394ea2, routed by the route stage of b56b225, ECO of 0299085). Every standard cell is coloured by its
unit, which is taken from the register names and, for the synthesized logic, from the registers that the
cell feeds. The block is routed to zero markers with no short or open, but it is not signed off: setup,
hold, port skew, clock slew and slew still miss on the extracted routed wires (runs/run7_eco.rst).

## Targets and results

Run 7 is the flow variant `run7`: RTL ff4bdb0, layout stages of 2394ea2 up to global routing, the route
stage of b56b225 (the router's own pass limit), and the ECO stage of 0299085, which repairs the routed block
on its extraction and routes it again (runs/run7_eco.rst). The figures below are those of its whole
sign-off run build/signoff/run7e (`make signoff FLOW_VARIANT=run7 SIGNOFF_FLAGS=--record
SIGNOFF_OUT=build/signoff/run7e` at 0299085); the column "before the ECO" gives run 7's figures without
the ECO (build/signoff/run7b, runs/run7_route.rst).

| Target | Specification | Result | Before the ECO | Run |
|---|---|---|---|---|
| core clock | 1.0 GHz, setup slack >= 0 at SS, 5% OCV, 30 ps uncertainty | -87.1 ps at SS on extracted routed wires (40 endpoints); output ports -7.4 ps (1 of 225) | -160.8 ps (273 endpoints); output ports -105.5 ps | run 7, sign-off |
| hold | >= 0 at SS and FF, 8 ps uncertainty | -11.5 ps at SS (1 endpoint), -13.0 ps at TT (6), -46.1 ps at FF (99) | +13.7 ps at SS; -19.6 ps at FF (84) | run 7, sign-off |
| global routing | no overflow before detailed routing | 0 overflow on M2 to M7 (M2 and M4 at an adjustment of 0.20), in the route stage and in the ECO | 0 | run 7 |
| detailed routing | no DRC marker | 0 router markers after 33 passes of the ECO's routing; no short or open in the GDS; no judged deck marker (the deck ran on 79 of 392 windows) | 0 markers after 13 passes | run 7, sign-off |
| clocks | port registers within 50 ps of the mean; clock slew 60 ps | port skew 72.9 ps at SS on 3 of 327 port registers; clock slew 111.2 ps at TT on 13 pins | 114.8 ps on 4; 51.8 ps | run 7, sign-off |
| slew | 320 ps | 87 pins over at SS (worst 611 ps) | 471 pins (worst 821 ps) | run 7, sign-off |
| latency N | <= 584 cycles, fixed | 580 cycles for every word (`bench_latency_cycles`) | same | run 7, sign-off |
| throughput | one row per 256 cycles | 256 cycles per row (`bench_cycles_per_row`) | same | run 7, sign-off |
| starting utilization | 54% | 53.98% at the floorplan | same | run 7, own check |
| outline | about twice as wide as tall | core 270.4 x 135.5 um (1.995 : 1), die 274.8 x 139.9 um | same | outline.py, fc11c86 |
| routing layers | M1 to M7 signals, M8 and M9 power | M2 to M7 used, no signal above M7 | same | run 7, sign-off |
| static IR drop | 3% per rail, 2 mW per macro | 1.71% VDD, 1.17% VSS at the bump points | 1.59%, 1.16% | run 7, sign-off |
| power | recorded, no limit | 56.6 mW at SS on the workload, 19.3 mW of it in the row buffers | 56.3 mW | run 7, sign-off |
| SLVT share | at most 28% of cells | 1.11% of the final cells (1,033 of 92,790) | 0.38% | run 7, own check |
| bit-sliced registers | in their slice, within one row after routing | 11,792 registers in place, largest move 0.000 um, on the routing with zero markers | same | run 7, own check |
| planned size | 100,000 cells | 81,269 synthesized cells, `MATCH_UNITS` = 4; cell area 15,678 um2 after the ECO | 15,574 um2 | run 7, sign-off |
| RTL tests | bench, 90% coverage, mutants | bench 16 of 16; lines 99.35%, branches 99.08%; mutants 29 of 30 and 20 of 20 (the survivor proven to change no output) | same | run 7, sign-off |

The whole sign-off run build/signoff/run7e ended with SIGNOFF OPEN: 25 checks passed (routing, drc and
lvs among them), and slack, clocks and electrical are open, each with its row in `signoff/pending`. The
project's own checks of that `make signoff` on run 7 with the ECO: four-state reset, slices (11,792
registers, largest move 0.000 um), utilization 53.98%, clock (core_clk 17,379 sinks, 3,437 tree cells 12
deep, insertion 288 to 572 ps at SS), SLVT share (1.11%) and scan shift (9 chains) passed. Its views step
failed because flow/eco.tcl was being edited for trials during the run, which gave make a new ECO key; the
views were then written by `make views-only FLOW_VARIANT=run7` and every view check passed
(runs/run7_eco.rst). `runs/signoff.csv` holds the recorded figures.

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
`make global_route`, `make route`, `make eco` and `make finish` (GDS). Each stage saves its database under
`build/porpoise_fec` and reruns only when the content of its inputs changes. `FLOW_VARIANT` in the
environment puts a run in a folder of its own (run 4 is `FLOW_VARIANT=run4`). Two settings come from the
environment and enter the stage keys:

- `ROUTE_SETTINGS` may set a pass limit for the router, e.g. `DETAILED_ROUTE_END_ITERATION=3` for a short
  run for the record. By default the router runs to its own limit (64 passes) or to zero markers.
- `ECO_SETTINGS` gives the ECO's router pass limit (default `ECO_ROUTE_END_ITERATION=64`), or `SKIP_ECO=1`,
  which passes the router's database on as it is. The ECO repairs the block on its extracted routed wires
  in one session (`flow/eco.tcl`, with the port registers' clocks of `flow/port_clock.tcl`) and routes
  the repaired block again from no wires in another (`flow/eco_route.tcl`), where every net that the
  repair left routed keeps its own global routes.

The thread counts are pinned by stage so that a run repeats: 10 for placement, 13 for detailed routing and
the ECO, 4 for the rest (`PLACE_CORES`, `ROUTE_CORES`, `NUM_CORES`). The detailed router peaks at about
44 GB at 13 threads in the route stage and at 48.7 GB in the ECO (run 7), so it runs alone, and a 48 GB
machine needs swap space for the ECO (run 7's ECO ran with a swap file of 16 GB).

`make views` writes the hand-off views after `make finish` (GDS, LEF abstract, netlist, SPEF, SDC of both
modes, SS and FF Liberty models, pin map and slice placement) to `build/porpoise_fec/views/<variant>`, and
checks the abstract against the database, each model against the block's own timing and each SDC view by
reading it back. `make views-only` does the same from a results folder as it stands, without running a flow
stage. The integration notes (doc/integration.rst) describe the views and what the top level needs from them.

`make proof` runs the formal proof of tests/formal (about 8 minutes, not part of `make ci`).

`make signoff` builds the GDS, runs the whole sign-off and then the project's own checks (four-state reset,
slices, utilization, clock, SLVT share, scan shift and the views), and fails if any step fails.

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

Closed by run 7 (runs/run7_route.rst, runs/run7_eco.rst): detailed routing, drc and lvs. The route stage
took run 7's placement to zero markers in 13 passes (2 h 35 min at 13 threads), and the ECO's routing
took the repaired block to zero markers again in 33 passes (3 h 27 min). The GDS has no short and no
open, and no deck marker outside the classes that stock blocks break too.

Still open, each with its row in `signoff/pending`:

- Setup (-87.1 ps at SS, 40 endpoints), hold (-46.1 ps at FF, 99 endpoints; -11.5 ps at SS) and slew (87
  pins at SS) on run 7's extracted routed wires after the ECO of 0299085; before it, -160.8 ps, -19.6 ps
  and 471 pins. The ECO's repair session timed every net that it created without wires, since it read the
  extraction alone (EST-0027): the worst setup path runs through three of its buffers, whose nets routed
  at 20 to 22 fF, and it had seen +10.1 ps there. Its hold repair and legalisation also gave back 27 ps of
  setup, which it did not report. The next ECO is to time the nets that it creates or changes on placement
  estimates, with the other nets on the extraction, and to report its slack after legalisation; four
  trials of that on run 7 stopped early (runs/run7_eco.rst), so the ECO stage is unchanged in this
  commit.
- The ECO runs in two sessions: the repair (about 15 minutes), then the routing of the repaired block from
  no wires, in which every net that the repair left routed gets back its own global routes (a fresh
  global route gave a third of them other ones). Routing from no wires with the block's wires not loaded
  is what fits the machine: runs that kept the wires were stopped by the kernel at 46 to 49 GB (session
  5). The ECO's router peaked at 48.7 GB resident on run 7, with a 16 GB swap file added to the machine.
- core_clk port skew 72.9 ps at SS on 3 of 327 port registers, and clock-pin slew 111.2 ps at TT on 13
  pins, after the ECO's port-register step (`flow/port_clock.tcl`, attempt 2 of the clocks class). It moved
  the 4 late early-write registers onto the output net of their clock gate, 100 um away from one of them,
  and that net's wire made the whole gated branch slower (the FF hold misses are on it too). Attempt 1 (one
  tree, run 7 without the ECO) gave 114.8 ps on 4 registers with the slew met. Attempt 3 is planned as a
  clock gate of their own beside the late registers.
- The tree of run 7 (`flow/clock_trunk.tcl`): insertion 289 to 510 ps at SS (run 4: 370 to 541 ps), 3,359
  tree cells, 12 levels, clock slew 51.8 ps at TT.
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
