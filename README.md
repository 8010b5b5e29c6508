# Porpoise-FEC

Porpoise-FEC is the OTU4 receive FEC decoder and trigger datapath of one 100G port of a transport analyzer
ASIC. It finds the OTU4 frame in a 128-bit word stream, descrambles it, corrects the sixteen interleaved
RS(255,239) codewords of every row with a reformulated inversionless Berlekamp-Massey solver and sixteen Chien
and Forney lanes, tags each word with its row, column and multiframe, and fires a trigger on a programmed
sequence of overhead fields. Every word leaves exactly 580 cycles after it arrived. The block is hardened flat
as `porpoise_fec` in ASAP7 at 1.0 GHz, with four `fakeram_256x128` row buffers, through OpenROAD-flow-scripts.

![Routed porpoise_fec of run 4, cells coloured by unit, row buffers flush south](doc/layout.png)

The picture is drawn by `flow/layout_picture.py` from the final database of run 4 (stages of ecaa5ce).
Every standard cell is coloured by its unit, which is taken from the register names and, for the synthesized
logic, from the registers that the cell feeds. That run's detailed routing was stopped after three passes
with 7,979 DRC markers. The block is not signed off.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| core clock | 1.0 GHz, setup slack >= 0 at SS, 5% OCV, 30 ps uncertainty | -97.9 ps at SS on extracted routed wires (83 ps of it clock skew, ungated launch to gated capture); 0.0 ps after the tree, +0.045 ps on global routes | run 4, sign-off |
| hold | >= 0 at SS and FF, 8 ps uncertainty | met at SS and TT; -9.1 ps at FF on 33 endpoints (row buffer address inputs), extracted routed wires | run 4, sign-off |
| global routing | no overflow before detailed routing | 0 overflow on M2 to M7 | run 4 |
| detailed routing | no DRC marker | 7,979 router markers after three passes (stopped); 459 deck markers and 556 shorts in the GDS | run 4, sign-off |
| clocks | port registers within 50 ps of the mean; clock slew 60 ps | port skew 65.1 ps at SS; clock slew 39.0 ps at TT | run 4, sign-off |
| slew | 320 ps | 156 pins over at SS (worst 584 ps) | run 4, sign-off |
| latency N | <= 584 cycles, fixed | 580 cycles for every word (`bench_latency_cycles`) | run 4, sign-off |
| throughput | one row per 256 cycles | 256 cycles per row (`bench_cycles_per_row`) | run 4, sign-off |
| starting utilization | 54% | 53.98% at the floorplan | run 4, own check |
| outline | about twice as wide as tall | core 270.4 x 135.5 um (1.995 : 1), die 274.8 x 139.9 um | outline.py, fc11c86 |
| routing layers | M1 to M7 signals, M8 and M9 power | M2 to M7 used, no signal on M8 or M9 | run 4, sign-off |
| static IR drop | 3% per rail, 2 mW per macro | 0.92% VDD, 0.96% VSS at the bump points | run 4, sign-off |
| power | recorded, no limit | 56.7 mW at SS on the workload, 19.3 mW of it in the row buffers | run 4, sign-off |
| SLVT share | at most 28% of cells | 0.92% of the final cells | run 4, own check |
| bit-sliced registers | in their slice, within one row after routing | 11,792 registers in place, largest move 0.000 um (detail-routed, markers left) | run 4, own check |
| planned size | 100,000 cells | 81,269 synthesized cells, 17,501 flops, `MATCH_UNITS` = 4; 93,860 placed cells | run 4, sign-off |
| RTL tests | bench, 90% coverage, mutants | bench 16 of 16; lines 99.35%, branches 99.08%; mutants 29 of 30 and 20 of 20 (the survivor proven to change no output) | b10065a bench, `--only bench,coverage,mutants`; CI |

The whole sign-off run on run 4's GDS (`make signoff` with `FLOW_VARIANT=run4`, folder build/signoff/run4)
ended with SIGNOFF OPEN: 22 checks passed, and routing, drc, lvs, slack, clocks and electrical are open, each
with its row in `signoff/pending`. Its figures are in `runs/signoff.csv`, and the comparison with run 3's
whole run (SIGNOFF FAIL, before the pending rows were written) is in runs/run4_route.rst.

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
- `ECO_SETTINGS` gives the ECO's router passes (default `ECO_ROUTE_END_ITERATION=20`), or `SKIP_ECO=1`,
  which passes the router's database on as it is.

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

The figures in the table come from run 4 (runs/run4_route.rst, stages of ecaa5ce), the last run that reached
GDS and a whole sign-off run. The layout stages of the current checkout are those of run 6
(runs/run6_route.rst), which has not reached GDS.

- Detailed routing is not clean, and no router run has converged. Run 4 was stopped after three passes with
  7,979 markers (41,902 after the first pass). Its markers sat three to five times as densely in the syndrome
  and lane slices as elsewhere and rose with the signal-pin density. Run 6 spread each slice's registers over
  every row of the slice, padded every cell by a site and halved the M5 straps. Its placement was the flattest
  so far, but the router's first pass left 52,179 markers, with more wire and every M2 class higher. Its
  routing was stopped in the second pass and wrote no database.
- Global routing of the spread slices needed the horizontal M2 and M4 at an adjustment of 0.20: at 0.25 one
  track of overflow stayed in the GCell columns of two M5 strap pairs in the lane column. With the VDD and VSS
  straps of M5 half a pitch apart (run 7's first try), global placement diverged twice (GPL-0305).
- The ECO stage (`flow/eco.tcl`) repairs slew, setup and hold on the extracted routed wires and routes the
  changed nets again. On run 3's routed database its repair reached setup +0.02 ps and hold +3.0 ps before
  routing. Its router pass and its end (fill, extraction, database) have not completed a run yet.
- Setup misses by 97.9 ps at SS in run 4, 83 ps of it clock skew between an ungated launch and a gated
  capture. About 60 ps of that comes from the 5% derates acting on two clock trees that share nothing below
  the port, and 23.6 ps from wires. Hold misses by 9.1 ps at FF on 33 row-buffer address inputs.
- core_clk port skew is 65.1 ps against 50 ps at SS (run 3: 79.1 ps). 156 pins miss the slew limit at SS
  (run 3: 1,207). Up to run 4 the clock gates were balanced at the falling edge. Run 6 balances the rising
  edge. The tree stage now joins the gates' tree to the
  register tree and drops the builder's delay buffers (`flow/clock_trunk.tcl`, run 7). On global-route
  parasitics that brought the median insertion from 483.8 to 395.1 ps and the hold buffers from 3,394 to
  2,022, but the spread is still wider than the 50 ps port bound and one tree net's slew is 264.5 ps at SS.
  It has not been routed yet.
- The scan chains of runs 3 and 4, ordered by clock leaf, shifted correctly through each final netlist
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
