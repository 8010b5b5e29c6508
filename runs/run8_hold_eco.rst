Run 8: hold on scan shift paths across clock gates
==================================================

Run 8's fifth try of the global-route stage (70ab35c, build b11) routed with hold misses at FF on scan
shift inputs (runs/run8_global_route.rst): 23 endpoints down to -40.1 ps on the router's database
(sign-off --only, run8-drt in runs/runs.csv), and six down to -27.6 ps after the threshold-voltage swaps
of ``eco_vt`` (run8-vt). This record holds the trials made on that block in session 12 to repair them
after routing, and the measurement that moved the repair to the global-route stage. The scripts named
here are in runs/run8_hold_eco/; none of them is a stage of the flow.

Hold buffers on the routed block
--------------------------------

``hold_plan.tcl`` read the block after the swaps (5_route.odb of b11), extracted it and timed it at SS,
TT and FF in one session (4 min 26 s, 4.4 GB peak). It read setup +10.2 ps at SS and hold +4.5, -12.6
and -27.6 ps at SS, TT and FF, the figures that sign-off gave at TT and FF, and planned 88 hold buffers
at the 81 endpoints under 5 ps (flow/eco_local.tcl, ``eco_local::hold_plan``).

Two routing sessions were tried on that plan, each inserting the buffers, legalising them with every
other cell locked (41.9 um of displacement in all, 1.5 um at most) and removing the wires of the 169
nets on them:

- Wires kept: the router ran on the block with the other 94,505 nets' wires in place and their guides
  restored after a global routing (which routed 1,519 um for the nets without wires). At 8 threads it
  held 8.4 GB after track assignment, 31.2 GB seven minutes into its first pass, 34.4 GB at a tenth of
  it and 36.9 GB at a fifth, and was stopped by hand while still growing.
- Wires held (``hold_route_held.tcl``): each of the 94,505 other nets' wires was detached and laid as
  obstructions (5,260,230 of them), its guides taken off, and the net marked special, so that the
  routers saw only the 178 nets without wires. At 4 threads the router held 19.3 GB after reading the
  obstructions, ended its first pass in 6 min 12 s with 682 violations (1,373 um of wire, 1,714 vias)
  at 38.2 GB peak, and was stopped by hand at 43.2 GB in its second pass, with the machine at 44 of
  its 47 GB.

Neither can run beside anything else on this machine, nor is known to end under its memory; the route
stage itself peaks at 44.0 GB at 13 threads. The repair was moved before routing.

Where the misses come from
--------------------------

``scan_hold_slack.tcl`` lists every scan shift input (SI) within 80 ps of a hold miss, at the worst of
SS, TT and FF, and whether the launching flop (or port) and the capturing flop sit below different
clock gates (``eco_local::clock_gate``: the nearest ICG above the clock pin, through the tree's
buffers). It ran on b11's global-route database (its estimate, as the stage's report reads it) and on
its router's database with sign-off's extraction of run8-drt (b11/signoff/run8_drt/parasitics/FF.spef
at every corner); ``scan_hold_compare.py`` compares the two:

================  =========  =======  ===============  ===============  ======  ================  ======
SI endpoints      in both    worst    1st percentile   5th percentile   median  95th percentile   best
================  =========  =======  ===============  ===============  ======  ================  ======
across gates      2,141      -28.5    -14.8            -9.2             +0.9    +9.4              +19.2
below one gate    15,281     -16.6    -5.4             -2.0             0.0     +3.1              +13.9
================  =========  =======  ===============  ===============  ======  ================  ======

(routed minus global-route hold slack, ps). The routed block has 23 SI endpoints under zero, the 23 of
sign-off, and every one is across gates: the worst, lane 8's bank 1 omega_q[21], went from -31.8 ps at
global route to -40.1 ps routed; lane 7's lambda_term[65] from +2.9 to -14.4 ps, and lane 7's bank 1
lambda_q[67] from +19.5 to -2.3 ps. Hold repaired to a margin of 10 ps at global route does not cover
paths whose launch and capture clocks take different routed branches.

The global-route stage's scan step
----------------------------------

flow/global_route_repair.tcl now gives every SI pin across gates under 30 ps at any corner (the worst
difference above, 28.5 ps) a chain of hold buffers at the pin, in each round after the resizer's hold
repair (``grt_scan_hold``). An SI pin's setup slack is most of the period, so the chains cost no setup.

The step was tried in session 13 on the tree's database of the release run of d450a8b
(runs/release_run3.rst) with ``scan_hold_test.tcl``, in a session of its own at 4 threads beside the
release run's global-route stage:

- First run, without a detailed placement in the session: the first insertion stopped the session with
  a floating-point exception in the legaliser (``dpl::Opendp::pointOffMacro`` under
  ``rsz::Resizer::insertBufferPostProcess``), as ``insert_buffer -location`` legalises the new cell with
  a legaliser that has not been set up. In the stage, ``grt_legalise`` runs ``detailed_placement``
  twice in each round before the step, so the legaliser is set up there. ``eco_local::hold_insert``
  had no guard of its own then; it has one now (below).
- Second run, with ``detailed_placement`` first: after the first global routing (12 min 31 s, 1,422,001
  um), the plan held 1,278 SI pins across gates of the 13,823 endpoints under 30 ps (no hold repair had
  run, so the chains were up to 8 buffers long). The chains of the first five pins, 38 buffers, were
  inserted, legalised and routed incrementally: each of the 38 new nets had global-route guides (2 to 10
  each), and the five pins' hold slack, reported at SS and FF (the corners the session loads) after the routing, was +43.3 to
  +50.4 ps.

The guard in ``eco_local::hold_insert``
---------------------------------------

``flow/eco_local.tcl`` notes every detailed placement that ends without error in the session (an
execution trace on the legaliser's ``dpl::detailed_placement_cmd``), and ``eco_local::hold_insert`` runs
``detailed_placement`` once before its first insertion when none has. In the global-route stage the
legalisation of each round's setup repair comes first, so the guard adds nothing there.

``hold_insert_guard.tcl`` shows it on release run 4's global-route database (5_1_grt.odb, copied to a
build folder of its own), in a session at 4 threads: it times the block on global-route parasitics,
plans the scan shift inputs across gates under 60 ps (the stage had left none under its 30 ps: 2,047
planned of 25,012 endpoints under 60 ps) and inserts the first chain, 4 buffers at
``u_front_end.u_frame_aligner.recent_word[6]`` SI:

=====================================  ===============================  ==========================================
eco_local.tcl                          detailed placement before        result
=====================================  ===============================  ==========================================
e1a0838, without the guard             none                             floating-point exception at the first buffer
with the guard                         none                             the guard's placement (0.0 um moved), 4 buffers
with the guard, ``PLACE_FIRST=1``      one, before the plan             no placement by the guard, 4 buffers
=====================================  ===============================  ==========================================

Without the guard::

   guard test: inserting the chain of {{u_front_end.u_frame_aligner.recent_word[6]$_DFF_P_/SI} 4}
   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
    3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin
   ... Floating point exception ...

With it::

   eco hold: no detailed placement earlier in the session, one runs before the first insertion
   total displacement          0.0 u
   guard test: 4 buffers inserted, session still running

``scan_hold_test.tcl`` itself, without its ``detailed_placement`` line and with the first chain only, on
release run 4's 4_cts.odb (first global routing in the session, then the plan of 1,278 SI pins across
gates of 13,823 endpoints under 30 ps, as in the trial above) stopped the same way with the copy of e1a0838
(``Signal 8 received``, ``Floating point exception``), and with the guard printed its line, moved nothing
(``total displacement 0.0 u``) and inserted the chain's 8 buffers (``T13 inserted 8``).

A first form of ``hold_insert_guard.tcl`` read the tree's database (4_cts.odb) on placement estimates
instead. There the insertion did not stop without the guard: ``insert_buffer -location`` left the 3 new
cells off the site grid (``check_placement``: ``Site aligned check failed (3)``) and called no legaliser.
Only the sessions on global-route parasitics reached the legaliser, as the global-route stage does.
