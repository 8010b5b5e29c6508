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
