# Porpoise-FEC

Porpoise-FEC is the OTU4 receive FEC decoder and trigger datapath of one 100G port of a transport analyzer
ASIC. It finds the OTU4 frame in a 128-bit word stream, descrambles it, corrects the sixteen interleaved
RS(255,239) codewords of every row with a reformulated inversionless Berlekamp-Massey solver and sixteen Chien
and Forney lanes, tags each word with its row, column and multiframe, and fires a trigger on a programmed
sequence of overhead fields. Every word leaves exactly 580 cycles after it arrived. The block is hardened flat
as `porpoise_fec` in ASAP7 at 1.0 GHz, with four `fakeram_256x128` row buffers, through OpenROAD-flow-scripts.

![Routed porpoise_fec of release run 4 (d450a8b), cells coloured by unit, row buffers flush south](doc/layout.png)

`flow/layout_picture.py` draws it from release run 4's final database, colouring each standard cell by its
unit, which is taken from the register names and, for the synthesized logic, from the registers it feeds.

## Release 1.1

Release 1.1 is declared at commit 7e27640 on the block built by release run 4, `make signoff` of d450a8b
from an empty build in a clean clone on a machine with no swap file, 5 h 30 min to the finishing stage
(runs/release_run3.rst). The whole sign-off at 7e27640 on that run's results ended SIGNOFF PASS with 27
checks passed. The project's own checks passed, and the views passed with the pin map script of 04630a2.
Release 1.0 (d63b9c0, which still builds it), the ECO history and the details of both releases are in
runs/releases.rst.

| Target | Specification | Release 1.1 (release run 4) |
|---|---|---|
| core clock | 1.0 GHz, setup slack >= 0 at SS, 5% OCV, 30 ps uncertainty | estimate: +10.8 ps at SS on extracted routed wires, func; output ports +35.3 ps; shift +744.1 ps (row buffer paths on the typical-only `fakeram_256x128` Liberty model, one condition of 0.7 V and 25 C, its delays derated by 10% in the constraints) |
| hold | >= 0 at SS and FF, 8 ps uncertainty | estimate: +3.1 ps at FF, +11.9 ps at TT, +14.4 ps at SS, both modes (row buffer paths on the same model) |
| detailed routing | no DRC marker | 0 router markers after 13 passes; routing check 0 violations, 0 shorts, 0 of 96,800 nets open, no net above M7 |
| drc, lvs | no class beyond a stock block's; no short | drc passed (258 rules), lvs passed (7 of 7) |
| clocks | port registers within 50 ps of the mean; clock slew 60 ps | core_clk port skew 47.3 ps at SS, 35.5 ps at TT, 35.7 ps at FF; clock slew 43.8 ps |
| slew, capacitance | 320 ps; Liberty capacitance | 0 pins over at SS, TT and FF; worst slew 308 ps at SS, worst load 15.2 fF of 23.0 fF |
| static IR drop | 3% per rail | 1.75% VDD (11.0 mV), 1.11% VSS (7 mV) |
| power | recorded | estimate: 57.05 mW at SS on the workload, row buffers 19.32 mW (the row buffers' power from the typical-only `fakeram_256x128` model at 0.7 V and 25 C) |
| SLVT share | at most 28% | 1.12% (1,076 of 96,109 cells; own check) |
| latency, throughput | N <= 584 fixed; one row per 256 cycles | 580 cycles; 256 cycles per row |
| outline, die goal | frozen 274.752 x 139.860 um | die 38,427 um2 (goal met), utilization 53.98% |
| size | 100,000 cells planned | 81,269 synthesized cells; 96,109 placed cells, cell area 16,052 um2; wire 1,254,064 um |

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

The flow's stages are `make synth`, `make floorplan`, `make global_place`, `make place`, `make scan`, `make
cts`, `make global_route`, `make route`, `make eco_vt` and `make finish` (GDS). Each saves its database under
`build/porpoise_fec` and reruns only when the content of its inputs changes, and `FLOW_VARIANT` puts a run in
a folder of its own. The tree stage (`flow/cts.tcl`) builds both clock trees with `flow/clock_tree.tcl`,
orders the scan chains along them and repairs timing. The global-route stage repairs slew and capacitance,
setup and hold in rounds with margins, on an estimate fitted to an extraction of this design (`make
rc_calibration`, checked by `make rc_check`), and fails on a slew pin inside the 25% margin at SS, TT or FF.
The detailed router runs once, and `eco_vt` mends what the routed block still misses by swapping cells between
the kit's R, L and SL flavours, which share one layout, so that nothing is routed again. The flow's timing
sessions (the global-route report, `eco_vt` and the finishing stage's report) read each corner in an openroad
session of its own, with the constraints read after the parasitics, as sign-off does; on release run 4's block
the last two read sign-off's slack at every endpoint within 0.001 ps (runs/flow_timing.rst). `ROUTE_SETTINGS`
in the environment may set a pass limit for the router (e.g. `DETAILED_ROUTE_END_ITERATION=3`). Threads are
pinned by stage so that a run repeats: 10 for placement, 13 for detailed routing, 4 for the rest
(`PLACE_CORES`, `ROUTE_CORES`, `NUM_CORES`). The detailed router peaks at about 42 to 44 GB at 13 threads, so
it runs alone.

`make signoff` builds the GDS, runs the whole sign-off and then the project's own checks (four-state reset,
slices, utilization, clock, SLVT share, scan shift, the flow's slack against sign-off's and the views), and
fails if any step fails. Its last line names sign-off's verdict, since `signoff run` ends with status 0 on
SIGNOFF OPEN as well as on PASS. `make views` (after `make finish`) and `make views-only` (from a results
folder as it stands) write and check the hand-off views described in the integration notes
(doc/integration.rst). `make proof` runs the formal proof of tests/formal (about 8 minutes, not part of `make
ci`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `porpoise_fec` |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the vector generator |
| `tests/` | vectors, four-state reset check, scan shift, layout and view checks, formal proof |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, stage hooks, scan, floorplan, power grid, slice placement and view scripts |
| `signoff/` | sign-off configuration, the specification's limits (a locked copy) and the pending list |
| `doc/` | specification, interface, integration notes, pin map and the design review |
| `runs/` | table of runs, the release record and a record of each run that decided something |

RTL freeze is declared at commit ff4bdb0, the last RTL change, and the specification (Floorplan) gives the
frozen outline. From there on an RTL change needs a reason from a report, a review or a failing test.

## Open items

- Margins of release 1.1 (release run 4) are thin in three places: core_clk port skew 47.3 ps at SS
  against 50 ps (the port registers' step runs on placement estimates after the tree, and its target was
  not changed), hold +3.1 ps at FF, and the worst signal slew 308 ps at SS against 320 ps. A change that
  moves the tree or the routing can cross any of them.
- Main carries a new clock tree (`flow/clock_tree.tcl`, specification section Clock tree) that has not
  yet been through a release run, so release 1.1 above stands. On release run 4's placement the tree kept
  has 1,372 cells 9 deep and an insertion of 277 to 367 ps at SS at the tree stage, against 3,369 cells 13
  deep and 335 to 459 ps (runs/clock_tree.rst). A routed trial with heavier leaves (trial 4) read 52.06 mW
  in sign-off, 5.64 mW of it in the clock network (release 1.1: 57.05 and 9.85 mW), setup +11.8 ps at SS,
  hold +3.5 ps at FF and port registers within 36.5 ps of their mean, and failed only the clock slew at
  TT (65.4 ps on 30 pins), which the kept tree's lighter leaves address. A whole sign-off of the new tree
  is still to be run.
- On the global routes the clock nets that cross the lane slices detour round their congestion, and whole
  regions of the tree arrive up to 40 ps late, differently from one global routing to the next. No trial met
  a spread of 100 ps at SS there (best 272 to 404 ps in the clock check), against which the tree was to be
  judged before routing. In the committed flow's global-route stage on release run 4's placement, the output
  port register `dec_valid` lay 65.1 ps from the port registers' mean, beyond the specification's 50 ps, and
  the stage's own report failed on four tap inputs over 320 ps of slew on one detoured region net, so the
  flow as committed stops at the global-route stage there. With the clock nets globally routed alone the
  same tree reads 308.6 to 366.2 ps and 25.9 ps, so routing the clock nets ahead of the signals is the next
  step (runs/clock_tree.rst).
- The FF model session of release run 4's views, which reads the func SDC view without driving cells, gives
  fabric_rst_n a hold slack of -3.7 ps at its port. Sign-off, with the driving cells, met hold at FF on every
  path (+3.1 ps at worst). The integration notes ask a top with a sharper edge at that pin to time it flat.
- The scan shift test simulates the final netlist with a zero-delay clock tree, so shift hold rests on the
  static timing of sign-off's shift mode.
- One mutant survives the standard draw (29 of 30 caught, 20 of 20 in the control draw, in a `signoff run
  --only bench,coverage,mutants` on b10065a's test bench). It sticks bit 0 of the root counter's step
  compare at 1, which differs only while the step is 0 after a core reset, and every count is cleared at
  step 1 before step 9 reads it. `make proof` proves that the mutated root counter and the original give the
  same outputs in every cycle from any shared state, with a variant that must fail.
