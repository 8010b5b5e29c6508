Design review
=============

The plan was reviewed before design work by reading it against the statement of work in three passes
(ordinary operation; limits, errors and mode changes; budgets), and read again later for the cases
D1 to D3. Each row gives the failing case, its severity, the fix that the specification now carries, and
the testbench run or flow run that covers it. No fix eases a requirement.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With FAS offsets counted 0 to 15 in the previous word, a frame at offset 0 completes its aligned word
       only when the next valid word arrives. An idle cycle then delays output words by one or two cycles, and
       the last locators of a row reach the store after the lanes have loaded.
     - high
     - Offsets run from 1 to 16 in the window of the previous and current word, and offset 16 takes the
       current word whole, so every aligned word ends in the current input word.
     - Runs ``offsets_a`` and ``offsets_b`` (all 16 offsets, idle cycles around row boundaries) with the
       per-word latency assertion.
   * - R2
     - Out-of-frame words passed through the buffers as 255-word pseudo-rows. A re-lock just after a
       pseudo-row boundary left the read side, which counted delayed ``rx_valid``, 254 words out of step.
     - high
     - Rows enter the buffers, syndrome array and solver only in frame, as whole rows. Out-of-frame words are
       not output. The read side follows the delayed write enable and row start mark.
     - Run ``relock`` (loss of frame mid-row, re-acquisition at another offset), checked word by word.
   * - R3
     - After a short pseudo-row, row r+3 started writing the buffer that row r-1 was still being read from,
       so one single-port macro needed a read and a write in the same cycle.
     - high
     - As R2. With whole rows only, a buffer is next written at t0+1024 or later and last read at t0+879.
     - Assertion in ``porpoise_row_buffer`` (no read and write in one cycle), active in every run, and run
       ``relock``.
   * - R4
     - A fabric reset cleared the held request fields while the core, two synchronizer stages behind, could
       still be sampling them, so a torn value could be written to a torn address.
     - high
     - Held opcode, address and data have no reset and load only while request and acknowledge are both low.
       The core's held response is built the same way.
     - Runs ``reset_sweep``, ``core_reset`` and ``fabric_reset``.
   * - R5
     - The synthesis clock-gating pass converts no register with a synchronous reset, and a hand gate enabled
       only by the write strobe passes no edge during reset, so those registers stay unknown.
     - medium
     - Clock gates are instantiated through one wrapper, and every enable includes the domain's synchronized
       reset.
     - Four-state simulation of control outputs after reset, and the gated-register count of the synthesis
       report.
   * - R6
     - The strip over the macro row (about 4,170 um2) could not hold the solver, root counter and register file
       (about 3,361 um2) at a sensible density.
     - high
     - The control interface and register file move to the north edge beside the fabric pins, and the core
       grows with R7.
     - Placement density map and the floorplan check at the trial placement.
   * - R7
     - The first outline was sized with non-scan flops and reached about 58 to 60% utilization once scan
       flops were counted.
     - medium
     - The outline is computed from the first synthesis with every flop counted at the scan flop's area.
     - Utilization figure of the floorplan script at the trial placement.
   * - R8
     - The size table left out the write pipeline, the read capture and select registers and the lane stages
       (about 1,500 to 1,760 flops).
     - medium
     - The size table includes them, and the planned size is corrected after the first synthesis.
     - Cell count of the first synthesis in the run table.
   * - D1
     - Fifteen errors at x^(17i) with value alpha^(-136i) give S8 = 1 and all other syndromes 0. The locator
       is 1 + x^9, whose x^9 term lies outside the nine stored coefficients, so a degree check on the stored
       locator finds degree 0 with no roots and passes a corrupt codeword unflagged.
     - high
     - The solver's final length L = (16 - k)/2 goes with each locator. A codeword is flagged when k is
       negative (L above 8) or when the root count differs from L, in the model and in the RTL.
     - Run ``errors`` (this case, and codewords of 9 to 16 errors).
   * - D2
     - Match units programmed by row and column only hit in every frame where the overhead byte at that place
       matches, so a trigger on a multiframed byte such as PSI[0] fires in the wrong frame.
     - medium
     - Each match unit has an 8-bit MFAS value and mask, compared with the word's MFAS tag.
     - Run ``trigger`` (PSI[0] in MFAS 0 only).
   * - D3
     - Two fields of successive levels completing in one word: with one level step per word, the second hit
       is lost and the trigger fires a frame late or never.
     - medium
     - Hits of a word are applied in the order of their last byte, and one word may complete several levels.
     - Run ``trigger`` (two fields in one word completing two levels).

Review of the layout flow at c391fd9
------------------------------------

Release 1.0 (d63b9c0) was SIGNOFF OPEN on the electrical class after five ECOs. A review of main at
c391fd9 read the records, scripts, constraints and layout picture, and ran ``make signoff`` in a clean
clone with an empty build as far as the route stage. Its four findings, and the run or change that
answers each:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Finding
     - Severity
     - Change
     - Run
   * - F1
     - The slew misses are made before the ECO: run 7's route stage left 471 slew pins (worst 821 ps) and
       -160.8 ps of setup at SS. The global-route stage repaired slew before its last incremental routing
       and its timing repair, with nothing after them, and its estimate carried 9% less wire capacitance
       than the extraction (16% on nets over 40 um). Every ECO worked downstream of that.
     - high
     - The estimate's per-layer values and the placement estimate are fitted to release 1.0's extraction
       (flow/rc, ``make rc_calibration``). The global-route stage repairs in rounds of slew and
       capacitance (25% margin, wires over 170 um buffered), setup (25 ps) and hold (10 ps), each
       legalised and routed incrementally, with the clock tree's cells held in place, and a report at SS,
       TT and FF fails the stage on a slew pin inside the margin. The port registers' clock step runs
       after the tree instead of in the ECO.
     - runs/rc_calibration.rst and runs/rc_check_run8.rst (extracted over estimated capacitance 1.02 to
       1.04 on nets of 20 um and more of a block routed after the fit); run 8's fifth try, routed once
       with no ECO: no slew or capacitance pin over its limit at SS, TT or FF in sign-off's electrical
       check, clocks passed (runs/run8_global_route.rst). Hold on scan shift paths (-40.1 ps at FF) was
       left; since d450a8b the stage gives scan shift inputs across clock gates hold chains to 30 ps
       (runs/run8_hold_eco.rst). Release run 4 (d450a8b from an empty build, runs/release_run3.rst): the
       router's database held 0 slew and 0 capacitance pins over their limits and hold -6.3 ps at FF in
       ``eco_vt``'s view; after its swaps setup +10.8 ps at SS and hold -0.4 ps at FF on one input-port
       path.
   * - F2
     - The release cannot be rebuilt on a fresh machine: from an empty build ``make signoff`` runs about
       8 h, and the ECO's router peaked at 47.3 to 47.8 GB with a 16 GB swap file that the machine does
       not have.
     - high
     - The ECO that routed the whole block again left the default flow (``ECO_SETTINGS=SKIP_ECO=1``) and
       later the repository (release 1.0 builds it from d63b9c0): the router's database goes to the
       threshold-voltage swaps, which route nothing.
     - Release run 4 (runs/release_run3.rst): ``make signoff`` of d450a8b from an empty build in a clean
       clone on a machine with no swap file; synthesis to the global-route stage's end 2 h 9 min, route
       stage 3 h 8 min at a peak of 42.5 GB, ``eco_vt`` and the finishing stage to 08:42, 5 h 30 min
       from the start, before sign-off and the views. Its sign-off failed only on the electrical row of
       the pending list, under which nothing failed; with the row removed (7e27640) the whole sign-off on
       the same results ended SIGNOFF PASS. The run of 94492e2 in session 12 (release run 3) was ended
       by the session's end in its route stage.
   * - F3
     - The detailed router ran over the whole block twice (route stage and ECO), so each attempt at a
       late miss cost about six hours.
     - medium
     - As F2: one detailed routing; the ECO is ``eco_vt`` (swaps only, 0 nets routed again, said in its log).
     - Run 8: one route stage (2 h 16 min, 44.0 GB peak), then ``eco_vt`` with 551
       swaps and ``nets routed again: 0`` (runs/run8_global_route.rst). Release run 4: one route stage
       (3 h 8 min, 0 markers after 13 passes), ``eco_vt`` with 602 swaps and ``nets routed again: 0``
       (runs/release_run3.rst).
   * - F4
     - ``set_case_analysis 1`` on core_rst_n and fabric_rst_n was taken to hold in both modes, and the reset
       ports' input delays to bind nothing.
     - low
     - Checked with the timer on release 1.0's final database at SS: the case analysis is in the shift
       mode's file only (constraints/shift.sdc); in func each reset pin has one timing endpoint, the D
       input of the first register of its reset synchronizer, so the input delays bind there (setup
       +476.1 ps and +2,268.1 ps, hold -29.9 ps and +23.5 ps in that session, which estimates wires from
       placement; release 1.0's sign-off on the extraction met hold everywhere); in shift no path starts
       at either pin. The SDC now says so and sets the reset budgets in func only.
     - ``constraints/checks/reset_paths.tcl`` on release 1.0's 6_final.odb in func and shift, with the
       SDC before and after the change (the same paths and figures).

Review of the clock tree plan
-----------------------------

The clock tree of the specification (Clock tree) was reviewed before the release build by a reviewer who
had only the statement of work and the plan's floorplan, clocks and clock tree sections. The reviewer
recomputed the plan from the ASAP7 Liberty tables (RVT at SS unless stated) with an RC model of each
net, 32 ohm/um and 0.17 fF/um of clock wire, and ran no layout tool. The plan then stated the first trial
tree (trial 4 of runs/clock_tree.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - An ICGx4 leaf of 22 fF has an output transition of 85 to 87 ps at SS, above the 60 ps clock slew
       limit; ICGx4 reaches 60 ps at about 15 fF.
     - high
     - Leaves are ICGx5 (gated) and BUFx12 (ungated) under 19 fF. The limit applies to register clock pins
       at TT.
     - Trial 4, routed, failed sign-off's clock slew at TT (65.4 ps on 30 of 17,501 pins); trial 9, the
       tree kept: 62.5 ps at SS and 42.6 ps at TT at the tree stage, against trial 4's 85.3 and 58.1
       (runs/clock_tree.rst).
   * - C2
     - The east outputs miss their 500 ps budget at SS if the launch clock's insertion delay (340 to 420 ps)
       is added to the output path.
     - high
     - No change to the tree. The constraints count the port budgets from the mean clock arrival at the
       port registers, so the insertion delay does not enter them; the plan now says so.
     - Sign-off's port budgets: release 1.1 met output setup by 35.3 ps with an insertion of 281 to 480 ps,
       and trial 4's routed block passed sign-off's slack check (36 of 36 items, ports included) with 248
       to 384 ps.
   * - C3
     - The last trunk level has no load limit. A region buffer driving 16 to 20 taps over 67.6 x 67.8 um
       sees a far-tap slew of 70 to 85 ps at SS.
     - high
     - Tried and not kept: a fourth trunk halving (trial 6, sixteen regions) took the tap input slew from
       143.7 ps (trial 5) to 66.4 ps at SS, but its extra level and nets gave later arrivals on the global
       routes (up to 426 ps) and port registers up to 64.6 ps from their mean there. The tree kept has
       three halvings and taps under 32 fF, about ten leaf drivers, and its tap inputs reach 108.2 ps at SS,
       within the 320 ps limit; the slow region nets stay a listed weakness.
     - Trials 5, 6 and 9 (runs/clock_tree.rst).
   * - C4
     - The insertion delay is understated: 370 to 434 ps at SS by the library tables against the plan's
       325 to 360 ps.
     - medium
     - The plan gives the tree's own figures on the calibrated placement estimate instead of a forecast.
     - Trial 6: 277 to 368 ps at SS (clock check, early derate on the earliest pin, late on the latest).
   * - C5
     - The west inputs fail hold at SS when the insertion delay exceeds the 350 ps input delay.
     - medium
     - As C2: the input budgets also count from the mean arrival.
     - As C2: trial 4's routed block met hold at SS and FF in sign-off, input ports included.
   * - C6
     - A tap is bounded only by count (ten leaf drivers); sparse units at 15 to 20 um spacing reach 63 to
       73 ps at the far leaf driver.
     - medium
     - Taps are bounded by load (32 fF with the wire estimate) as well as by the count it gives.
     - Trial 9: worst gate clock pin slew 48.6 ps at SS.
   * - C7
     - A BUFx2 delay cell is 38 to 45 ps at SS (RVT), twice the plan's 20 ps, so whole-cell balancing
       leaves up to 40 ps.
     - medium
     - The plan names LVT, whose BUFx2 was measured at 20 to 25 ps at SS on the tree's loads.
     - Trial 9: late arrivals 324.0 to 366.6 ps at SS after 212 delay cells.
   * - C8
     - The gating checks of the gate copies lose about 110 to 125 ps against a register path (leaf stage
       and the gate's 48 to 72 ps enable setup), not 50 ps.
     - medium
     - The plan states about 100 ps; timing repair after the tree covers the enable paths.
     - Trials 4 to 6: setup met after the tree stage's repair (0.0 ps), +25.1 ps at SS after trial 4's
       global-route stage and +11.8 ps in sign-off on its routed block.
   * - C9
     - The walk order leaves a subtree on its earliest leaf and enters the next on its latest, so the
       shift path at each tap boundary has the later capture clock.
     - low
     - No change to the order. Those are the shift paths across taps, which get hold chains under 30 ps
       at global route; a global descending order would cross taps at nearly every step instead.
     - Trial 4: 189 hold buffers at 132 SI pins across taps (release run 4: 2,107 at 1,400 pins
       across gates).
   * - C10
     - The plan does not say whether chains are split by clock; a fabric-to-core shift path would fail
       hold by about 180 ps.
     - low
     - No change: the chains are split by clock (Scan, eight on ``core_clk`` and one on ``fabric_clk``);
       the clock tree section now says so.
     - ``tests/scan/shift`` and sign-off's shift mode.
   * - C11
     - Trunk points lie on SRAMs; the plan gives neither the SRAM positions nor the channel width.
     - low
     - The plan gives both and which trunk points the legaliser moves (up to 12 um); the delay cells even
       out the difference.
     - Trials 6 and 9: the west trunk-1 buffer at x 61.4 um instead of 69.8 um, 6 ps later than the east
       one.
   * - C12
     - The plan's cell counts do not add up.
     - low
     - The plan gives the counts of the built tree.
     - Trial 9: 1,372 cells (340 buffers, 820 gates, 212 delay cells).

Review of main at e1a0838
-------------------------

After release 1.1 a review of main at e1a0838 read the records, scripts, constraints, the README and the
layout picture, and ran no flow. Its four findings, and the change or run that answers each:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Finding
     - Severity
     - Change
     - Run
   * - T1
     - The core_clk tree is deep, heavy and wide: 3,441 cells 12 levels deep in release 1.0, every level
       BUFx12, about 570 delay buffers, an insertion spread of 226 ps at SS, 10.3 mW of the clock network
       in run 3, and port registers 47.3 ps from their mean against 50 ps in release 1.1.
     - high
     - The tree is built by ``flow/clock_tree.tcl`` (specification, Clock tree): copies of each clock gate
       at its leaf groups, a symmetric trunk of three halvings, taps by load, and delay cells only where
       a branch is early.
     - runs/clock_tree.rst. Trial 9 (kept) at the tree stage: 1,372 cells 9 deep, 277 to 367 ps at SS
       (release run 4's tree: 3,369 cells 13 deep, 335 to 459 ps). Trial 4 routed: clock network 5.64 mW
       against 9.85 mW, total 52.06 mW against 57.05 mW, port registers 36.5 ps from their mean. The
       targets of at most 400 ps of insertion and 100 ps of spread at SS are met at the tree stage and
       missed on the global routes (best: trial 4, 272 to 404 ps), where clock nets detour round the lane
       slices' congestion.
   * - T2
     - 2,107 hold buffers sit on scan shift inputs across clock gates, from the tree's local skew and a
       chain order that does not follow the tree.
     - medium
     - The chains follow the built tree (``flow/scan/reorder.tcl``), and the 30 ps scan margin at global
       route applies across taps only, below one tap the hold repair's 10 ps.
     - Trial 4 at global route: 189 scan-step buffers at 132 SI pins, 278 hold buffers ahead of SI pins in
       all (release run 4: 2,107 and 3,363). On its routed block the clock part of the SI hold movement is
       at most 8.1 ps (release run 4: 19.0 ps), and sign-off's hold at FF is +3.5 ps
       (runs/scan_hold_movement.rst).
   * - T3
     - ``eco_vt`` read hold -0.4 ps at FF at line_data[83] where sign-off read +3.1 ps at worst, so the flow
       could not be trusted to close what sign-off reads.
     - high
     - The global-route report, ``eco_vt`` and the finishing report each read one corner in a session of
       their own, with the constraints read after the parasitics. ``tests/layout/flow_timing.py`` compares
       the 20 worst setup and hold endpoints at SS and FF with sign-off's and runs in ``make signoff``.
     - runs/flow_timing.rst: line_data[83] moved by 13.82 ps through the port budget's reference register,
       picked with both corners loaded before the extraction. Release run 4's block: every endpoint within
       0.001 ps. Trial 4's routed block: 80 endpoints within 0.00 ps of sign-off, for the finishing report
       and for ``eco_vt``.
   * - T4
     - The hand-off is hard to read: a 299-line README with two release tables and five ECOs' history,
       scripts opening with run narratives, release 1.0's ECO on no default path, and no guard in
       ``eco_local::hold_insert`` against the legaliser's floating-point exception.
     - medium
     - A README of about 120 lines, earlier releases and the ECO history in runs/releases.rst, run history
       moved from the scripts to the records, release 1.0's ECO removed (d63b9c0 builds it), and a guard
       that runs a detailed placement before the first insertion of a session that has had none.
     - runs/run8_hold_eco.rst: the insertion stops with SIGFPE without the guard and inserts its buffers
       with it; CI on the merged main.
