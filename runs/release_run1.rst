Release run of 4ac4e95
======================

``make signoff`` with the default settings, in a clean clone of the repository at 4ac4e95 whose ``build/``
pointed to a folder that held only the stages of an earlier clean-clone run (0299085, synthesis to global
routing, 25 December) with the same stage keys. The route stage started at 03:47 (the clone was then at
39bdcbb and was fast-forwarded to 4ac4e95 before ``make signoff`` began at 06:16; the route stage's key is
the same at both). Every stage key from there on equals run 7's, and each stage repeated run 7's figures:

- route: 53,645 markers after pass 0, 0 after 13 passes, 1,238,551 um of wire and 1,339,232 vias (run 7:
  the same), 2 h 28 min at 13 threads, peak 41.4 GB;
- ECO repair: the same lines as run 7's fourth ECO (9 buffers at 6 endpoints, 91,020 nets read back);
- ECO routing: 90,270 nets, 58,142 of them with guides equal to the new global routes; 56,972 markers
  after pass 0, 0 at the end;
- ``eco_vt``: 335 swaps kept, 0 swapped back.

Sign-off (``build/signoff/full`` of the release build; SIGNOFF FAIL, 24 checks passed):

- passed: size, placement, structure, grid, bench, design, crossings, equiv, coverage, macros, power
  (56.75 mW), parasitics, slack (36 of 36 items: setup +10.4 ps at SS, hold +3.1 ps at FF), corners,
  gatesim, ir (1.62% VDD, 1.17% VSS), exceptions, constrained, clocks (port skew 23.3 ps, clock slew
  54.0 ps), sdc, mutants, rtl, record;
- open: electrical, 21 slew pins at SS, 14 at TT and 11 at FF (its pending row);
- failed: routing (51,489 markers of the rule check, corner spacing on M2 to M7 and end-of-line keep-out),
  drc (V1.M2.EN.2 21,667, M3.S.6 3,433, M2.S.6 589, V1.S.3 27, M2.S.2 4, and gds/wires), and lvs
  (gds/wires: 5 wires, vias or pins of the database missing from the GDS, on M2 at the SI pins of five
  SDFHx1 registers).

The project's own checks of the same ``make signoff`` passed: xcheck, slices (11,792 registers, largest
move 0.000 um), utilization, clock (core_clk 17,379 sinks, 3,441 tree cells 12 deep, insertion 287 to 514
ps at SS), SLVT share (0.83%), scan shift (9 chains, 4,351 bits) and the views (abstract, SS and FF models
and both SDC views checked). The target ended with ``make signoff: failed: signoff`` at 10:47.

Cause
-----

The third ECO's database passed routing, drc and lvs (build/signoff/run7g), and the fourth ECO's routing
wrote its database the same way. ``eco_vt`` extracts the block in its own session, and the extraction puts
every net's wire into one ordered path before it wrote the database (``5_6_eco_vt.odb`` was 287 MB against
the router's 326 MB). The wire of net ``_015476_`` shows it:

- as the router wrote it (``5_5_eco_routed.odb``), each segment is a path of its own, with its end
  extensions;
- after ``eco_vt`` the segments are one path: an M2 segment from x = 142.785 to 142.500 um keeps its 9 nm
  extension to 142.491 um at a point where the path turns into a 3 nm piece to 142.497 um with no
  extension.

The DEF of that database gives the path's points only, so the GDS, streamed from the DEF, ends the M2 wire
at 142.497 um; the database's metal from 142.491 um lies only in the register's own SI pin in the GDS
(that the merged GDS has M2 at all five points was read with KLayout). Ends and corners of this kind
throughout the block account for the rule check's markers and the deck's enclosure and corner-spacing
markers.

Fix (this commit)
-----------------

``flow/eco_vt.tcl`` no longer writes the database: it writes the swaps it chose
(``5_6_eco_vt_swaps.txt``, one line each: instance, tab, new master). ``flow/eco_vt_apply.tcl`` reads the
routed block as the router wrote it, makes those swaps (``swapMaster`` between flavours of one cell, and
nothing else; it stops on a line it cannot read, a name it cannot find or a swap between two different
cells) and writes ``5_6_eco_vt.odb``. On run 7 (``make finish FLOW_VARIANT=run7``, 10:15 to 10:27): 334
swaps written and made (335 kept, one instance swapped twice). Sign-off's layout checks on run 7's GDS after the fix
(build/signoff/run7j_layout, ``--only drc,lvs,routing``): lvs passed (7 of 7 items), drc passed (3 of 3
items; its other markers lie in rules that stock blocks break too). The finishing stage's report is
unchanged (setup +10.2 ps at SS, hold +3.1 ps at FF), and ``5_6_eco_vt.odb`` is again the router's size
(325.7 MB).
