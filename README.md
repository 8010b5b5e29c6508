# Porpoise-FEC

Porpoise-FEC is the OTU4 receive FEC decoder and trigger datapath of one 100G port of a transport analyzer
ASIC. It finds the OTU4 frame in a 128-bit word stream, descrambles it, corrects the sixteen interleaved
RS(255,239) codewords of every row with a reformulated inversionless Berlekamp-Massey solver and sixteen Chien
and Forney lanes, tags each word with its row, column and multiframe, and fires a trigger on a programmed
sequence of overhead fields. Every word leaves exactly 580 cycles after it arrived. The block is hardened flat
as `porpoise_fec` in ASAP7 at 1.0 GHz, with four `fakeram_256x128` row buffers, through OpenROAD-flow-scripts.

![Routed porpoise_fec from run 3's GDS: row buffers flush south, logic around them](doc/layout.png)

The picture is drawn by `flow/layout_picture.py` from the GDS of run 3 (commit 5932e3e), whose detailed
routing was stopped after three passes with 11,010 DRC markers. The block is not signed off.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| core clock | 1.0 GHz, setup slack >= 0 at SS, 5% OCV, 30 ps uncertainty | WNS 0.0 ps, TNS 0.0 ps after placement (ideal clocks, estimated wires) | place-2, fc11c86 |
| hold | >= 0 at SS and FF, 8 ps uncertainty | +9.9 ps after the clock tree (3,954 hold buffers, estimated wires); -55.7 ps at FF on global-route parasitics, not repaired | run 3 |
| setup after the clock tree | as for the core clock | WNS 0.0 ps after the tree; -12.2 ps (dec_data output) on global-route parasitics | run 3 |
| global routing | no overflow before detailed routing | 0 overflow on M2 to M7 after the clock tree | run 3 |
| detailed routing | no DRC marker | 11,010 markers after three passes (stopped); GDS written from it | run 3 |
| latency N | <= 584 cycles, fixed | 580 cycles for every word (`bench_latency_cycles`) | CI bench, d2a161a |
| throughput | one row per 256 cycles | 256 cycles per row (`bench_cycles_per_row`) | CI bench, d2a161a |
| starting utilization | 54% | 53.98% at the floorplan | outline.py and floorplan check, fc11c86 |
| outline | about twice as wide as tall | core 270.4 x 135.5 um (1.995 : 1), die 274.8 x 139.9 um | outline.py, fc11c86 |
| routing layers | M1 to M7 signals, M8 and M9 power | held by the flow settings and the floorplan check | CI |
| static IR drop | 3% per rail, 2 mW per macro | estimate 2.64% VDD, 2.61% VSS (placement parasitics, default activity); sign-off not run | fp-congestion-1 C |
| SLVT share | at most 28% of cells | 0.6% after placement (synthesis bars SLVT) | place-1 |
| bit-sliced registers | in their slice, within one row after routing | 11,792 registers in place after placement; not routed yet | CI floorplan check |
| planned size | 100,000 cells | 81,273 synthesized cells, 17,501 flops, `MATCH_UNITS` = 4 | synth, d2a161a |
| RTL tests | bench, 90% coverage, mutants | 12 of 12 runs pass; lines 99.35%, branches 99.08%; mutants 28 of 30 and 20 of 20 | CI, d2a161a |

The whole sign-off run on run 3's GDS (`signoff run signoff/porpoise_fec.toml --record -j 6`, folder
build/signoff/full3) ended with SIGNOFF FAIL: 22 checks passed, and routing, drc, lvs, slack, clocks and
electrical failed. Its figures are in `runs/signoff.csv`, and its checks and failing items in
runs/run3_route.rst. Each failing check now has a row in `signoff/pending`.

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
`make global_route`, `make route` and `make finish` (GDS). Each stage saves its database under
`build/porpoise_fec` and reruns only when the content of its inputs changes. The stages after placement have
run through detailed routing so far (three passes in run 3). `make signoff` builds the GDS, runs the whole
sign-off and then the project's own checks (four-state reset, slices, utilization, clock, SLVT share and
scan shift), and fails if any step fails.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `porpoise_fec` |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `tests/xcheck/` | four-state reset check in Icarus |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, stage hooks, scan, floorplan, power grid and slice placement scripts |
| `signoff/` | sign-off configuration, the specification's limits (a locked copy) and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | table of runs and a record of each run that decided something |

## Open items

The figures below come from run 3 (runs/run3_route.rst) unless another run is named. `make signoff` runs the
whole sign-off (`signoff run signoff/porpoise_fec.toml`) and the project's own checks on the final layout, but it
has not completed yet.

- Detailed routing is not clean. Run 3 stopped the router after three passes with 11,010 DRC markers, most of
  them on M2 to M4, so that a routed database would exist in the time given. A full router run, the GDS and
  the whole sign-off run in both modes are still to be made.
- On run 3's extracted routed wires (the flow's final report, shorts included) hold misses by 61.2 ps at FF
  (TNS -6,637 ps) and setup by 117.5 ps at SS (TNS -16,139 ps). The global-route stage repairs no hold, and a repair stage on the routed block
  stopped with GRT-0703 on its first buffer, so it is not part of the flow yet.
- Reordering the scan chains by clock leaf after the tree cut the hold buffers from 13,920 (run 2) to 3,954.
  The reordered chains have not been shifted in simulation yet.
- The core clock tree spread 349 to 626 ps at the slow corner (skew 277 ps) in run 2, with gated branches
  ahead of the ungated ones. It is unchanged in run 3.
- The whole sign-off run on run 3's GDS ended with SIGNOFF FAIL (build/signoff/full3). These checks failed:
  - routing: 10,269 router markers;
  - drc: 878 markers from the kit's deck;
  - lvs: 577 shorts;
  - slack: setup -117.5 ps at SS, hold -61.2 ps at FF;
  - clocks: core_clk port skew 79.1 ps against 50; clock-pin slew 88.8 ps against 60 at TT;
  - electrical: 1,207 slew pins at SS.

  The other 22 passed, among them bench, coverage, mutants (28 of 30), gatesim (24 of 24), equiv, crossings,
  power (56.4 mW at SS) and ir (0.70% on VDD, 0.72% on VSS at the bumps).
- Two mutants survive the standard draw. One is a clock gate of a match unit's MFAS setting with its clock
  inverted. It changes only the hit of the word in the execute cycle, whose order the specification leaves
  free. The other is a root-counter step compare that differs only while the step is 0 after reset, and its
  count is cleared before it is read. A k-induction proof (SBY, in a scratch model of the root counter, not
  in the repository) found no output difference under an added invariant. No test was added for either.

RTL freeze is declared at commit ff4bdb0, the last RTL change. The frozen outline is given in the
specification (Floorplan). From here on an RTL change needs a reason from a report, a review or a failing test.
