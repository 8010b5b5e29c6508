Release run 4: hold movement of the scan shift inputs from global route to the routed block
===========================================================================================

The global-route stage gives every scan shift input (SI) whose launching flop sits below another clock
gate than its capturing flop a chain of hold buffers when its hold slack is under
``::grt_scan_hold_margin`` (30 ps) at any corner, and repairs every other endpoint to 10 ps at FF
(``::grt_hold_margin``). Release run 4 (d450a8b) inserted 2,107 such scan buffers. The margin was set
from run 8's fifth try, where routing took up to 28.5 ps off the SI endpoints across gates (record
"Run 8: hold on scan shift paths across clock gates"). With the clock tree being rebuilt, this record
measures the same movement on release run 4's databases for every SI endpoint and splits it into a
clock part, which belongs to the tree, and a data part, which carries over to a new tree.

Method
------

Three databases of release run 4 were copied into a results folder of variant ``m1`` under a scratch
build folder and timed by ``scan_hold_paths.tcl`` with the repair sessions' constraints
(``eco_constraints``) at SS and FF, one session each through the flow's ``run`` target with
flow/route.mk, 4 threads:

===============  ==========================================  ==========  ===========
database         parasitics                                  wall time   peak memory
===============  ==========================================  ==========  ===========
5_1_grt.odb      ``estimate_parasitics -global_routing``     1:33        2.4 GB
5_route_drt.odb  5_6_eco_vt.spef, the router's wires         2:39        3.2 GB
6_final.odb      6_final.spef                                2:41        3.2 GB
===============  ==========================================  ==========  ===========

Each extraction was read with ``read_spef -corner`` at both corners. 5_6_eco_vt.spef is ``eco_vt``'s
extraction of the router's database before its swaps, which change no wire.

``grt::have_routes`` was true after ``read_db`` of 5_1_grt.odb, so the estimate used the global routes
stored in the database, as the stage's own report does. No global routing was made again and the guide
file was not read (route.guide was written before the stage's repairs, so it lacks the nets that
they added). Each session's worst slacks equal the flow's own figures for that database: setup +16.1 ps
at SS and hold +17.9 and -0.9 ps at SS and FF on the global-route database (the stage's report),
-40.6, +14.4 and -6.3 ps on the router's database and +10.8, +14.4 and -0.4 ps on the final block
(``eco_vt``'s log before and after its swaps).

For each endpoint the hold slack is written as data minus clock minus check:

- data: data arrival less the launch clock arrival (clock to Q and the shift path);
- clock: capture less launch clock arrival, plus the 8 ps hold uncertainty, less the reconvergence
  credit;
- check: the library hold time of the SI pin.

The launch arrival and the credit are solved from the path end's required time and clock skew, and in
each session 14 sample paths were compared with their full report (``report_checks -format
full_clock_expanded``) to 0.01 ps. A copy of the script with the uncertainty set to 7 ps stopped at its first
sample, whose launch arrival it put 2 ps off the report. For the eight chain heads fed from ``scan_in`` ports the launch is the
input delay's reference arrival. Across gates is decided by ``eco_local::clock_gate`` on the
launching and the capturing pin, as ``eco_local::scan_across_gates`` does. The 17,501 SI pins all
have a hold path in the three databases, with the same startpoints and the same gate classes: 2,219
across gates and 15,282 below one gate. ``scan_hold_movement.py`` computes the changes (routed minus
global route) and compares the final block with sign-off.

Movement at FF
--------------

Global-route database to the final block, ps (negative is slack lost in routing):

================================================  =====  =======  =======  =======  =======  ======
SI endpoints                                      part   min      0.1%     1%       5%       median
================================================  =====  =======  =======  =======  =======  ======
all (17,501)                                      total  -24.2    -16.9    -9.1     -3.5     +0.1
\                                                 clock  -19.0    -14.1    -7.0     -0.6     0.0
\                                                 data   -17.6    -11.2    -5.9     -2.5     0.0
across gates (2,219)                              total  -24.2    -21.3    -15.9    -10.4    +0.9
\                                                 clock  -19.0    -17.3    -13.4    -8.5     +0.5
\                                                 data   -17.6    -16.8    -9.9     -5.0     +0.2
below one gate (15,282)                           total  -19.2    -10.1    -5.8     -2.2     0.0
\                                                 clock  -10.2    -3.2     -0.7     -0.3     0.0
\                                                 data   -12.1    -8.4     -5.2     -2.1     -0.1
across gates, under 40 ps at global route (793)   total  -23.7    -23.7    -17.1    -10.8    +0.5
\                                                 clock  -19.0    -19.0    -13.8    -8.8     +0.3
\                                                 data   -11.7    -11.7    -9.8     -3.8     0.0
================================================  =====  =======  =======  =======  =======  ======

The check part is small: -3.0 ps at worst across gates, -7.7 ps below one gate, where the threshold
voltage swaps changed some SI pins' own flops. The router's database gives the same lower tails
across gates (total -24.2, -21.3, -15.9 and -10.4 ps, clock and data parts equal to the final
block's to 0.3 ps), so the movement is routing's and not the 602 swaps'.

Across gates the clock part is as large as the data part, and it leads near the margin. Of the 793
endpoints under 40 ps at global route, the data part moved at most -11.7 ps and the clock part up to
-19.0 ps (lane 14's bank 1 ``lambda_q[0]``, data part -1.6 ps). The largest data parts, down to
-17.6 ps, are on long shift paths with slack to spare
(``theta_q[6]`` of key solver element 19, launched from element 23, from +49.3 to +28.0 ps). The worst
total, -24.2 ps, is lane 13's bank 1 ``lambda_q[23]`` (clock -17.1 ps, data -7.0 ps, from +69.6 to
+45.5 ps). The least routed slack across gates is lane 7's bank 1 ``lambda_q[67]``, from +32.1 to
+8.4 ps (clock -12.4 ps, data -11.2 ps), the endpoint that run 8 left at -2.3 ps. Below one gate the
clock part is nearly nil, the data part reaches -12.1 ps, and the 10 ps repair margin left every
endpoint met: the least is ``u_output_stage.dec_locked`` at +3.5 ps.

Movement at SS
--------------

================================================  =====  =======  =======  =======  =======  ======
SI endpoints                                      part   min      0.1%     1%       5%       median
================================================  =====  =======  =======  =======  =======  ======
all (17,501)                                      total  -34.1    -25.7    -15.4    -5.5     +0.2
\                                                 clock  -26.3    -16.9    -7.8     -0.6     0.0
\                                                 data   -33.2    -21.8    -13.3    -4.6     +0.1
across gates (2,219)                              total  -34.1    -32.4    -23.5    -15.9    +1.2
\                                                 clock  -26.3    -24.1    -15.9    -10.0    +0.7
\                                                 data   -33.2    -32.8    -20.1    -9.9     +0.4
================================================  =====  =======  =======  =======  =======  ======

The movement at SS is larger in picoseconds, as every delay is, but it falls on slack to spare. Every
SI endpoint across gates had at least +32.9 ps at SS at global route (2,190 of the 2,219 over 60 ps)
and kept at least +34.7 ps routed, so FF sets the margin.

The nine ``scan_out`` ports were compared on their totals only (no split, as an output delay gives no
launch arrival in the path end): -13.9 to +15.0 ps at FF and -25.8 to +20.6 ps at SS, on slacks of
+58.1 ps and more at FF.

Against sign-off
----------------

Sign-off's shift-mode hold slacks of the final block (``sta.tsv`` at FF and SS of release 1.1's whole
sign-off, 7e27640 on release run 4's results, whose slack lines equal those of release run 4's own
sign-off) were compared with the final session for every SI endpoint. 17,493 of the 17,501 agree
within 0.5 ps (median difference 0.00 ps), among them the worst at FF in both, ``dec_locked`` at +3.52
ps and lane 7's bank 1 ``lambda_q[67]`` at +8.44 ps. The eight chain heads fed from ``scan_in[0]`` to
``scan_in[7]`` read 13.82 ps more in sign-off at FF and 13.31 ps more at SS, the same on all eight.
The constraints set those ports' input delays against a register clock pin picked from the timing of
the session that reads them. Sign-off's shift sessions name lane 9's ``omega_term[8]`` at FF and lane
0's bank 0 ``lambda_q[50]`` at SS, and in the final session these two pins' early clock arrivals are
13.82 and 13.31 ps later than the arrival of the final session's own reference, so the offset is in
the constraints and not in the wires.

Margin
------

The data and check parts carry over to a new tree. On the 793 endpoints across gates under 40 ps at
global route they took at most 11.7 and 3.0 ps, about 15 ps together, so a margin of 30 ps leaves
15 ps for the clock part. This tree's clock part went past 15 ps at three of them (16.4 to 19.0 ps),
each with a data part of 2 ps or less, and the worst total there was 23.7 ps, 6 ps inside the margin.
The margin stays at 30 ps for the rebuilt tree as long as its routed clock part across gates is no
larger than this one's. The scripts are to be run again on the new tree's first routed block, and the
margin raised by any excess.

The rebuilt tree puts a copy of the gate at every leaf, so nearly every shift path that leaves its leaf
crosses clock gates, and most of those stay below one tap, where two leaves share all but their own
driver and wire. That is the case of the paths below one gate here, whose clock part moved by at most
10.2 ps and whose 10 ps repair margin left every endpoint met. The global-route stage therefore gives
the 30 ps chains to SI pins whose flops hang below different taps, and leaves the others to the hold
repair's 10 ps margin.

Not measured
------------

- TT, and sign-off's functional mode (where ``scan_en`` is held at 0 and the SI paths are not timed).
- The split of the ``scan_out`` paths, and setup on any scan path.
- The rebuilt tree's own clock part, which needs its routed block.
- The SI paths of a global routing made afresh, or read from the guide file.
- Which part of the data movement lies in the scan chains inserted by the stage and which in the
  shift path before them.

Commands
--------

From the repository's top, with the three databases and their SDC files copied from release run 4's
results folder into ``$work/results/asap7/porpoise_fec/m1`` with the two extractions beside them, and
``$signoff`` the sign-off folder of release 1.1's whole sign-off::

   m1=$work/results/asap7/porpoise_fec/m1
   runs/scan_hold_movement/scan_hold_session.sh $work hold_grt 5_1_grt
   runs/scan_hold_movement/scan_hold_session.sh $work hold_drt 5_route_drt $m1/5_6_eco_vt.spef
   runs/scan_hold_movement/scan_hold_session.sh $work hold_final 6_final $m1/6_final.spef
   python3 runs/scan_hold_movement/scan_hold_movement.py $work/hold_grt.tsv $work/hold_drt.tsv \
     $work/hold_final.tsv --signoff fast=$signoff/timing/shift/FF/sta.tsv \
     --signoff slow=$signoff/timing/shift/SS/sta.tsv

The first two sessions ran one after the other beside the third. ``scan_hold_movement.py`` stops on a
table line that it cannot read, an SI endpoint missing from a table or from sign-off's, or a kind of
path that changed between tables; it did so on a table with one value replaced by text, on a table cut
short, and on a ``sta.tsv`` with one endpoint removed.
