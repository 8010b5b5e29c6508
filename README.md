# Porpoise-FEC

Porpoise-FEC is the OTU4 receive FEC decoder and trigger datapath of one 100G port of a transport analyzer
ASIC. It finds the OTU4 frame in a 128-bit word stream, descrambles it, corrects the sixteen interleaved
RS(255,239) codewords of every row with a reformulated inversionless Berlekamp-Massey solver and sixteen Chien
and Forney lanes, tags each word with its row, column and multiframe, and fires a trigger on a programmed
sequence of overhead fields. Every word leaves exactly 580 cycles after it arrived. The block is hardened flat
as `porpoise_fec` in ASAP7 at 1.0 GHz, with four `fakeram_256x128` row buffers, through OpenROAD-flow-scripts.

![Routed porpoise_fec of run 7, cells coloured by unit, row buffers flush south](doc/layout.png)

The picture is drawn by `flow/layout_picture.py` from the final database of run 7 (layout stages of 2394ea2,
routed by the route stage of b56b225, finished without the ECO). Every standard cell is coloured by its unit,
which is taken from the register names and, for the synthesized logic, from the registers that the cell feeds.
Run 7's detailed routing converged to zero markers. The block is not signed off: setup, hold, port skew and
slew miss on the extracted routed wires, since the ECO stage that repairs them has not completed.

## Targets and results

Run 7 is the flow variant `run7`: RTL ff4bdb0, layout stages of 2394ea2 up to global routing, the route
stage of b56b225 (the router's own pass limit), and the finishing stages with `ECO_SETTINGS=SKIP_ECO=1`,
since the ECO stage ran out of memory (runs/run7_route.rst). The figures below are those of its whole
sign-off run build/signoff/run7b, at 71dc7f4 with the pending list of this change (`signoff run ... -D
results=build/porpoise_fec/results/asap7/porpoise_fec/run7 --record`); an earlier whole run on the same
database, build/signoff/run7 from `make signoff`, gave the same figures.

| Target | Specification | Result | Run |
|---|---|---|---|
| core clock | 1.0 GHz, setup slack >= 0 at SS, 5% OCV, 30 ps uncertainty | -160.8 ps at SS on extracted routed wires (273 endpoints; a long routed net on an INVx1); output ports -105.5 ps; +0.6 ps at global route | run 7, sign-off |
| hold | >= 0 at SS and FF, 8 ps uncertainty | +13.7 ps at SS, +1.8 ps at TT; -19.6 ps at FF on 84 endpoints, extracted routed wires | run 7, sign-off |
| global routing | no overflow before detailed routing | 0 overflow on M2 to M7 (M2 and M4 at an adjustment of 0.20) | run 7 |
| detailed routing | no DRC marker | 0 router markers after 13 passes; no short or open in the GDS; no judged deck marker (the deck ran on 79 of 392 windows) | run 7, sign-off |
| clocks | port registers within 50 ps of the mean; clock slew 60 ps | port skew 114.8 ps at SS on 4 of 327 port registers; clock slew 51.8 ps at TT | run 7, sign-off |
| slew | 320 ps | 471 pins over at SS (worst 821 ps) | run 7, sign-off |
| latency N | <= 584 cycles, fixed | 580 cycles for every word (`bench_latency_cycles`) | run 7, sign-off |
| throughput | one row per 256 cycles | 256 cycles per row (`bench_cycles_per_row`) | run 7, sign-off |
| starting utilization | 54% | 53.98% at the floorplan | run 7, own check |
| outline | about twice as wide as tall | core 270.4 x 135.5 um (1.995 : 1), die 274.8 x 139.9 um | outline.py, fc11c86 |
| routing layers | M1 to M7 signals, M8 and M9 power | M2 to M7 used, no signal above M7 | run 7, sign-off |
| static IR drop | 3% per rail, 2 mW per macro | 1.59% VDD, 1.16% VSS at the bump points | run 7, sign-off |
| power | recorded, no limit | 56.3 mW at SS on the workload, 19.3 mW of it in the row buffers | run 7, sign-off |
| SLVT share | at most 28% of cells | 0.38% of the final cells | run 7, own check |
| bit-sliced registers | in their slice, within one row after routing | 11,792 registers in place, largest move 0.000 um, on the routing with zero markers | run 7, own check |
| planned size | 100,000 cells | 81,269 synthesized cells, `MATCH_UNITS` = 4; 91,422 placed cells | run 7, sign-off |
| RTL tests | bench, 90% coverage, mutants | bench 16 of 16; lines 99.35%, branches 99.08%; mutants 29 of 30 and 20 of 20 (the survivor proven to change no output) | run 7, sign-off |

The whole sign-off run build/signoff/run7b ended with SIGNOFF OPEN: 25 checks passed, and slack, clocks
and electrical are open, each with its row in `signoff/pending`. The first whole run (build/signoff/run7)
had failed routing, drc and lvs only on their pending rows, which nothing failed under any more; those
rows were removed. The project's own checks of `make signoff` passed on run 7: four-state reset, slices,
utilization, clock, SLVT share and scan shift (9 chains, 4,351 bits); the views are recorded in
runs/run7_route.rst. `runs/signoff.csv` holds the recorded figures.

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
  the repaired block again from no wires in another (`flow/eco_route.tcl`).

The thread counts are pinned by stage so that a run repeats: 10 for placement, 13 for detailed routing and
the ECO, 4 for the rest (`PLACE_CORES`, `ROUTE_CORES`, `NUM_CORES`). The detailed router peaks at about
43 GB at 13 threads, so it runs alone on a 48 GB machine.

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

Closed by run 7 (runs/run7_route.rst): detailed routing, drc and lvs. The router took run 7's placement to
zero markers in 13 passes and 2 h 35 min at 13 threads (53,645 markers after the first pass, 11,057 after
the third, 976 after the fourth); runs 3 and 4 had been stopped after their third pass. The GDS has no
short and no open, and no deck marker outside the classes that stock blocks break too.

Still open, each with its row in `signoff/pending`:

- Setup (-160.8 ps at SS, 273 endpoints), hold (-19.6 ps at FF, 84 endpoints) and slew (471 pins at SS) on
  run 7's extracted routed wires. The global-route estimate met setup and hold; the routed nets carry 1.09
  times the estimated wire capacitance in all, 1.11 to 1.16 times on nets over 20 um, and up to 3.4 times
  on detoured nets, and the worst paths run through such nets on small drivers.
- The ECO stage, which repairs these on the extracted block, has not completed a run. Its repair session
  (`flow/eco.tcl`) ran twice on run 7: slew and capacitance 857 buffers, setup -103.6 to +0.35 ps, hold
  -74.1 to +3.0 ps with 175 buffers, on the extracted parasitics before rerouting. Its routing kept the
  block's wires and routed the changed nets, and the kernel stopped it twice for memory (49.0 GB in one
  session; 46.1 GB at 13 threads and 34.7 GB at 6 threads within the first pass in a session of its own;
  34.7 GB with jemalloc in place of the C library's allocator as well). The routing session
  (`flow/eco_route.tcl`) now routes the repaired block again from no wires, as the route stage does (44.2
  GB at its peak). On run 7 its first pass left 51,596 markers in 24:47 within 40.4 GB, and it was stopped
  in its second pass at the end of the session, so the ECO has not completed a run.
- core_clk port skew 114.8 ps at SS on 4 of 327 port registers (run 4: 65.1 ps on 55), the buffer ports'
  write data behind a clock gate and three buffer levels. `flow/port_clock.tcl`, in the ECO, measures the
  same figures as sign-off and moves late port registers up the tree and delays early ones; on run 7 it
  moved the 4 registers and placed 78 delay cells, but only the finished ECO will show the routed result.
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
