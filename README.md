# Porpoise-FEC

Porpoise-FEC is the OTU4 receive FEC decoder and trigger datapath of one 100G port of a transport analyzer
ASIC. It finds the OTU4 frame in a 128-bit word stream, descrambles it, corrects the sixteen interleaved
RS(255,239) codewords of every row with a reformulated inversionless Berlekamp-Massey solver and sixteen Chien
and Forney lanes, tags each word with its row, column and multiframe, and fires a trigger on a programmed
sequence of overhead fields. Every word leaves exactly 580 cycles after it arrived. The block is hardened flat
as `porpoise_fec` in ASAP7 at 1.0 GHz, with four `fakeram_256x128` row buffers, through OpenROAD-flow-scripts.

![Routed porpoise_fec of release run 7 (c54eff5), cells coloured by unit, row buffers flush south](doc/layout.png)

`flow/layout_picture.py` draws it from release run 7's final database, colouring each standard cell by its
unit, which is taken from the register names and, for the synthesized logic, from the registers it feeds.

## Release 1.2

Release 1.2 is declared at commit c54eff5, which builds it: release run 7, `make signoff
SIGNOFF_FLAGS=--record` of c54eff5 from an empty build in a clean clone on a machine with no swap file,
2 h 31 min from synthesis to the finishing stage (runs/release_run7.rst, fourth try). Its whole sign-off
ended SIGNOFF PASS with 27 checks passed (not applicable: lock, frozen, antenna, rebuilt, levels, faults, and
record, which `--record` writes rather than compares), and wrote `runs/signoff.csv`. The project's own checks
and the views passed in the same `make signoff`. The commits after c54eff5 change documents and records only.
Release 1.2 is the first block of the RTL of 25f8195, with the trigger and row schedule mends. Release 1.1
(7e27640), release 1.0 (d63b9c0) and the details of each release are in runs/releases.rst.

| Target | Specification | Release 1.2 (release run 7) |
|---|---|---|
| core clock | 1.0 GHz, setup slack >= 0 at SS, 5% OCV, 30 ps uncertainty | estimate: +11.0 ps at SS on extracted routed wires, func; output ports +29.3 ps; shift +743.4 ps (row buffer paths on the typical-only `fakeram_256x128` Liberty model, one condition of 0.7 V and 25 C, its delays derated by 10% in the constraints) |
| hold | >= 0 at SS and FF, 8 ps uncertainty | estimate: +3.9 ps at FF, +11.4 ps at TT, +21.8 ps at SS, both modes (row buffer paths on the same model) |
| detailed routing | no DRC marker | 0 router markers after 8 passes; routing check 0 violations, 0 shorts, 0 of 91,568 nets open, no net above M7 |
| drc, lvs | no class beyond a stock block's; no short | drc passed (258 rules), lvs passed (7 of 7) |
| clocks | port registers within 50 ps of the mean; clock slew 60 ps | core_clk port skew 20.9 ps at SS, 15.9 ps at TT, 14.5 ps at FF; clock slew 57.1 ps |
| slew, capacitance | 320 ps; Liberty capacitance | 0 pins over at SS, TT and FF; worst slew 316.6 ps at SS, worst load 17.9 fF of 23.0 fF |
| static IR drop | 3% per rail | 1.70% VDD (10.7 mV), 1.26% VSS (7.95 mV) |
| power | recorded | estimate: 53.30 mW at SS on the workload, row buffers 19.32 mW (the row buffers' power from the typical-only `fakeram_256x128` model at 0.7 V and 25 C) |
| SLVT share | at most 28% | 1.01% (915 of 90,877 cells; own check) |
| latency, throughput | N <= 584 fixed; one row per 256 cycles | 580 cycles; 256 cycles per row |
| outline, die goal | frozen 274.752 x 139.860 um | die 38,427 um2 (goal met), utilization 54.44% (own check) |
| size | 100,000 cells planned | 82,639 synthesized cells; 90,877 placed cells, cell area 15,530 um2; wire 1,191,572 um |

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
a folder of its own. After global placement each output port's buffer is moved beside its pin (`flow/port_buffers.tcl`). The tree stage (`flow/cts.tcl`) builds both clock trees with `flow/clock_tree.tcl`,
orders the scan chains along them and repairs timing. The global-route stage routes every net, then routes the
clock nets again with only each other's wires on the grid and the signal nets around them, then repairs slew and capacitance, setup and hold in
rounds with margins, on an estimate fitted to an extraction of this design (`make rc_calibration`, checked by
`make rc_check`), and fails on a slew pin inside the 25% margin at SS, TT or FF. The detailed router runs
once, and `eco_vt` mends what the routed block still misses by swapping cells between the kit's R, L and SL
flavours, which share one layout, so that nothing is routed again. The flow's timing sessions (the
global-route report, `eco_vt` and the finishing stage's report) read each corner in an openroad session of its
own, with the constraints read after the parasitics, as sign-off does; on release run 7's block the finishing
stage's report read sign-off's slack within 0.00 ps on the 80 endpoints that `make check-flow-timing` compares
(the 20 worst setup and hold at SS and FF), and on release run 4's block the last two sessions read it within
0.001 ps at every endpoint (runs/flow_timing.rst). `ROUTE_SETTINGS` in the
environment may set a pass limit for the router (e.g. `DETAILED_ROUTE_END_ITERATION=3`). Threads are pinned by
stage so that a run repeats: 10 for placement, 13 for detailed routing, 4 for the rest (`PLACE_CORES`,
`ROUTE_CORES`, `NUM_CORES`). The detailed router peaks at about 21 GB at 13 threads (release run 7: 34 min,
21.3 GB).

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

Scripts of ECOs that the current layout does not use stay in `runs/`, outside the build and CI: release
1.0's ECO (`runs/release_1_0_eco/`, which runs at d63b9c0, the commit that builds release 1.0 with it) and
the hold ECO trials on run 8's routed block (`runs/run8_hold_eco/`, which run with the flow of d450a8b).

RTL freeze was declared at commit ff4bdb0, and the specification (Floorplan) gives the frozen outline. The one
RTL change since, 25f8195, mends three faults that tests at the ports showed (a level setting applied in two
halves, a fire lost to an arm write, and rows admitted over more than 299 cycles after a slip); the
testbench's tests that fail without it are level_order, level_start_order, arm_order, arm_window_order,
slip_pause and slip_budget. An RTL change needs a reason from a report, a review or a failing test.

## Open items

- Release 1.2's margins are thin in four places (release run 7's sign-off): clock slew 57.1 ps against 60
  ps, the worst signal slew 316.6 ps at SS against 320 ps, hold +3.9 ps at FF and setup +11.0 ps at SS. A
  change that moves the tree or the routing can cross any of them.
- Setup, hold and power are estimates wherever a path or a figure passes a row buffer: `fakeram_256x128`
  has only a typical Liberty model (0.7 V, 25 C), which the constraints derate by 10% at both corners.
- In the FF model session of release 1.2's views, which reads the func SDC view without driving cells,
  `rx_data` meets its hold budget by 1.9 ps at its port. A top that drives it with a sharper edge than the
  SDC's driving cell should time that input flat (integration notes, Timing at the boundary).
- The scan shift test simulates the final netlist with a zero-delay clock tree, so shift hold rests on the
  static timing of sign-off's shift mode.
- One mutant survives the standard draw (29 of 30 caught, 20 of 20 in the control draw, in release run 7's
  sign-off). It sticks bit 0 of
  the root counter's step compare at 1, which differs only while the step is 0 after a core reset, and every
  count is cleared at step 1 before step 9 reads it. `make proof` proves that the mutated root counter and
  the original give the same outputs in every cycle from any shared state, with a variant that must fail.
