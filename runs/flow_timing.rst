Flow timing against sign-off on release run 4's block
=====================================================

After the clock tree, the flow times the block in three places: the global-route stage's report on
the global-route estimate (``flow/global_route_report.tcl``), the threshold-voltage swaps on the
extraction of the routed block (``flow/eco_vt.tcl``), and the finishing stage's report on
``6_final.spef`` (``flow/final_report.tcl``). Sign-off extracts the final database afresh and reads
the committed SDC in one openroad session for each mode and corner, with clocks propagated. On release
run 4 (d450a8b, ``runs/release_run3.rst``), ``eco_vt`` read hold -0.4 ps at FF at the D input of
``u_front_end.u_line_input.line_data[83]``, where sign-off (``build/signoff/full`` of the release
build) read +13.4 ps, and +3.1 ps at its worst endpoint.

This record traces that difference and the change that followed. Every session below ran on copies
of release run 4's results; sign-off's figures are its own ``timing/func/SS`` and ``FF`` records
(``sta.tsv``, every endpoint's slack).

Cause
-----

The path runs from the port ``rx_data[83]`` through five BUFx2_ASAP7_75t_R to the register. The two
readings agree on all but the start of the port budget:

==================  =====================================  =================================  ===========
item                ``eco_vt`` of release run 4            sign-off                           on the path
==================  =====================================  =================================  ===========
extraction          of ``5_5_eco_routed.odb``, the         of ``6_final.odb``, the same       0.00 ps
                    platform's rules, cuts V1 to V3 at     rules and cut resistance
                    17.2, V4 and V5 at 11.8, V6 and V7
                    at 8.2 ohm
database            ``5_5_eco_routed.odb`` with its 602    ``6_final.odb``                    0.00 ps
                    swaps
constraints         the SDC and ``flow/test_inputs.tcl``   the SDC in its func mode           0.00 ps
case analysis       test_mode 0                            test_mode 0, scan_en 0             0.00 ps
derates             the SDC's 0.95 and 1.05                the same                           0.00 ps
driving cell        BUFx2_ASAP7_75t_R                      the same                           0.00 ps
SPEF                read for SS and for FF                 one corner a session               0.00 ps
libraries           SS and FF in one session               FF alone                           0.00 ps
budget reference    ``g_lane[2]`` ``g_bank[1]``            ``g_lane[9]`` ``omega_term[8]``    -13.82 ps
                    ``flag_q``, 201.66 ps early at FF      215.48 ps early at FF
==================  =====================================  =================================  ===========

The two SPEF files are equal line for line, but for the masters of the swapped cells and the date.
The port's own delay (1.31 ps), the data path to D (58.53 ps), the capture clock (250.57 ps), the
uncertainty (8.00 ps) and the hold time (2.00 ps) are the same in both. From ``eco_vt``'s session and
from a session at FF alone::

   10.12    0.34  201.66 ^ u_back_end.g_lane[2].u_correction_lane.g_bank[1].flag_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                  0.00  201.66 v input external delay
                        -0.38   slack (VIOLATED)

   14.41    2.89  215.48 ^ u_back_end.g_lane[9].u_correction_lane.omega_term[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                  0.00  215.48 v input external delay
                         13.45   slack (MET)

and sign-off's own lines::

   slack    min  hold  0  0.013445  u_front_end.u_line_input.line_data[83]$_DFF_P_/D  rx_data[83]
   nearest  core_clk,u_back_end.g_lane[9].u_correction_lane.omega_term[8]$_DFF_P_/CLK

The SDC's ``at_mean_arrival`` picks the reference register from the clock arrivals at the moment the
SDC is read. ``eco_vt`` read the constraints before its extraction, when the arrivals came from pin
capacitance alone, and with both corners loaded, where it takes the register whose worse distance
from the two corners' means is the least. Either alone moves the reference:

=====================  =====================  ==========================================  ================  ========
corners in session     constraints read       reference register                          early at FF (ps)  slack
=====================  =====================  ==========================================  ================  ========
SS and FF              before the extraction  ``g_lane[2].g_bank[1].flag_q``              201.66            -0.38
FF                     before the extraction  ``g_lane[12].g_bank[0].flag_q``             221.06            +19.03
SS and FF              after the extraction   ``g_lane[11].g_bank[0].omega_q[29]``        215.91            +13.88
FF                     after the extraction   ``g_lane[9].omega_term[8]``                 215.48            +13.45
=====================  =====================  ==========================================  ================  ========

The reread of the constraints replaced the reference registers of ``5_route.sdc``, which the session
had loaded first (``g_lane[15].lambda_term[2]``, 8 ps late at FF): none was left in the SDC that the
session wrote. The finishing stage's stock report kept them, since it reads ``6_final.sdc`` as written,
and read the output paths at FF 8.5 ps better than sign-off.

With both corners in one session, the libraries cost more than the reference. OpenSTA maps the fast
corner's cells onto the slow library's, and the fast RVT library (``asap7sc7p5t_SIMPLE_RVT_FF``, whose
library is the 250407 edition against the slow one's 211120) gives each input of XOR2, XNOR2 and
HAxp5 a non-unate arc more, which the session reports as STA-1111. With the constraints read after the extraction in a
session of both corners, the port paths were at most 1.7 ps from sign-off, but 7,372 register paths
at FF were not: 5,281 read better in hold, by up to 6.2 ps (the largest in the syndrome array), and
2,445 better in setup, by up to 14.0 ps. At ``g_lane[7]`` ``g_bank[1]`` ``lambda_q[55]``, FF alone
times the path through the XNOR's A input, and both corners the one through B::

   FF alone:   _083676_/A (XNOR2x2_ASAP7_75t_R)   18.662  248.360   ...   5.243 slack (MET)
   SS and FF:  _083676_/B (XNOR2x2_ASAP7_75t_R)   19.551  248.947   ...   6.081 slack (MET)

Fix
---

Each of the three timing reads now runs one openroad session for each corner, with only that corner's
libraries (``eco_corner_session`` in ``flow/eco_common.tcl``, which starts the same script again with
the one corner in ``CORNERS``). A session reads the database without the SDC written with it, reads
the parasitics (the extraction, or the global-route estimate), then the committed SDC with
``SIGNOFF_MODE`` at func and clocks propagated, then the parasitics again, as sign-off does. Each
writes the setup and hold slack of every endpoint to ``RESULTS_DIR``: ``5_1_grt_slack_CORNER.tsv``,
``5_6_eco_vt_slack_CORNER.tsv`` and ``6_final_slack_CORNER.tsv``.

``eco_vt`` picks setup swaps at SS and hold swaps at FF, each checked against the other kind of slack.
It now alternates sessions at SS (setup and slew rounds) and at FF (hold rounds). Each session starts
from the routed block with the swaps so far, and first times the previous session's swaps at its own
corner, swapping back and banning those that break the other kind of slack, as the rounds do. The
stage ends after a session that changes no swap. Its outputs and ``flow/flow.mk``'s two runs are as
before.

``tests/layout/flow_timing.py RESULTS SIGNOFF`` compares the flow's lists with sign-off's records:
the 20 worst setup and hold endpoints at SS and FF in sign-off's func mode, and the flow's own 20
worst, each against the other's figure. It fails on a difference over 2 ps and on anything it cannot
read (``--stage 5_6_eco_vt`` takes ``eco_vt``'s lists).

Results
-------

On release run 4's block, against the release build's sign-off (every endpoint: 71,876 at each
corner; the comparison's endpoints: 20 worst of each side):

======================================  ======  ===================  ============  ==================================
session                                 corner  endpoints over 2 ps  largest (ps)  ``flow_timing.py``
======================================  ======  ===================  ============  ==================================
``eco_vt``, release run 4               SS      654                  17.2          FAIL, 40 of 100 over 2 ps
                                        FF      4,749                16.2
finishing report, stock                 SS      654                  8.2           FAIL, 20 of 80 over 2 ps
                                        FF      4,749                14.0
both corners, SDC after the extraction  SS      0                    1.7           (not run)
                                        FF      4,095                14.0
``eco_vt``, one corner a session        SS      0                    0.001         PASS, 80, largest 0.00 ps
                                        FF      0                    0.001
finishing report, one corner a session  SS      0                    0.001         PASS, 80, largest 0.00 ps
                                        FF      0                    0.001
======================================  ======  ===================  ============  ==================================

On inputs it cannot use, ``flow_timing.py`` fails: release run 4's own results folder (written before
the flow kept slack lists), a sign-off folder without its FF record, and a record cut short::

   FAIL flow_timing: cannot read <release build>/porpoise_fec/results/asap7/porpoise_fec/base/6_final_slack_slow.tsv: No such file or directory
   FAIL flow_timing: cannot read <copy>/timing/func/FF/sta.tsv: No such file or directory
   FAIL flow_timing: <copy>/timing/func/FF/sta.tsv does not end as a finished session's does

The ``eco_vt`` rows time ``5_5_eco_routed.odb`` with release run 4's 602 swaps; the new sessions made
no swap there (setup +10.8 ps at SS and hold +3.1 ps at FF, above the 10 ps and 3 ps margins). The
old session also timed 17,534 endpoints that sign-off holds constant (scan_en to the scan flops' SE
pins). In the old reading of ``eco_vt`` the line_data registers' D inputs read 13.82 ps under
sign-off's at FF, and the outputs 16.21 ps under at FF and 17.19 ps at SS::

   FF  hold   u_front_end.u_line_input.line_data[83]$_DFF_P_/D    13.45   -0.38   -13.82  over
   FF  setup  dec_data[125]                                      226.48  210.27   -16.21  over
   SS  setup  dec_data[95]                                        35.27   18.08   -17.19  over

The finishing stage, run whole (``do-6_report``) on the copy, took 11 min 36 s at 4 threads, 4.1 GB
(release run 4: 7 min 7 s) and wrote::

   corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps
   slow 10.8 0.0 14.4 0.0
   fast 226.5 0.0 3.1 0.0

``eco_vt`` from the routed block, with flow/flow.mk's run and ``NUM_CORES=4``, settled after three
sessions in 9 min 47 s (release run 4: one session, about 4 min at 13 threads):

=======  =====================================================  ==========================================
session  swaps                                                  after
=======  =====================================================  ==========================================
SS       478 setup swaps (547 cells on endpoints under 10 ps)   setup -40.6 to +10.7 ps, hold +14.4 ps
FF       478 kept at FF; 11 and 4 hold swaps                    hold -6.3 to +3.1 ps, setup +219.0 ps
SS       15 kept at SS; no setup or slew swap                   setup +10.7 ps, hold +14.4 ps
=======  =====================================================  ==========================================

Release run 4's session made 507 setup and 95 hold swaps, among them ``input156`` (L to R) on the
line_data[83] path. ``flow/eco_vt_apply.tcl`` made the 493 swaps ("nets routed again: 0"), and the
finishing stage (``do-6_report`` on the copy, 12 min 37 s) read setup +10.7 ps at SS and hold +3.1 ps
at FF, equal to ``eco_vt``'s last sessions at every endpoint (within 0.001 ps). Sign-off's slack
check on that block (``signoff run signoff/porpoise_fec.toml --only slack -D results=...``, 9 min at
3 cores) passed 36 of 36 items, with setup +10.71 ps at SS in func and hold +3.12 ps at FF in both
modes. ``flow_timing.py`` passed both ``6_final`` and ``5_6_eco_vt`` against it (80 endpoints, largest
difference 0.00 ps), and at every one of the 71,876 endpoints of each corner the flow's lists were
within 0.001 ps of its records.

The global-route report on release run 4's ``5_1_grt.odb``:

======  ===================  ===================  ===================  ===================
corner  setup WNS, single    setup WNS, one a     hold WNS, single     hold WNS, one a
        session (ps)         session (ps)         session (ps)         session (ps)
======  ===================  ===================  ===================  ===================
SS      16.1                 25.0                 17.9                 17.9
TT      135.1                148.9                14.8                 14.8
FF      206.2                219.5                -0.9                 +9.3
======  ===================  ===================  ===================  ===================

The single session took ``g_lane[2]`` ``g_bank[1]`` ``flag_q`` as its reference too, and its worst
paths were ``dec_data[90]`` at SS and ``line_data[75]`` D at FF. Both ways found no slew or
capacitance pin over its limit and the same six clock-net pins inside the margin; a copy of the script
with the margin at 150 ps failed the stage on 21,307 signal pins at SS, as it should. It took 3 min 20 s
(about 2 min before).

Not run or not checked
----------------------

- Shift mode was not compared: the flow's sessions time func only, as they did before.
- TT was not compared: the finishing report has SS and FF, and sign-off has no reading at global
  route.
- Sign-off reads its sequential libraries with the clock gates' ``when`` conditions removed. The flow
  reads the platform's; in func mode this changed no endpoint's slack.
- No stage ran through ``make``: the sessions ran with the flow's own ``run`` target and
  ``do-6_report`` on copies of release run 4's results, as ``flow/flow.mk`` calls them. The block that
  the new ``eco_vt`` made had no whole sign-off, only the slack check above.
- ``tests/layout/clock.tcl`` still reads both corners in one session for its latency figures.
- The next routed block did not exist yet; ``flow_timing.py`` is to be run on it.
