Hand-off views of run 4
=======================

The hand-off views were written from run 4's final database (``FLOW_VARIANT=run4``, stages of ecaa5ce) with
``make views-only FLOW_VARIANT=run4``, which reads the results folder as it stands and runs no flow stage. Run
4's detailed routing was stopped after three passes with 7,979 router markers, so every timing figure below
rests on wires that will still change. The integration notes (doc/integration.rst) use these figures.

Commands and run times
----------------------

All OpenROAD sessions ran through the flow's ``run`` target on 4 threads, one at a time. The times are those
of the last run, from an empty views folder::

    make views-only FLOW_VARIANT=run4
    make pinmap_table FLOW_VARIANT=run4

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Step
     - Script
     - Time
   * - copies of the GDS, netlist and chain list
     -
     - under 1 s
   * - SPEF
     - ``flow/views/extract.tcl``
     - 62 s
   * - LEF abstract
     - ``flow/views/abstract.tcl``
     - 13 s
   * - SDC, func and shift
     - ``flow/views/sdc.tcl``, both corners loaded
     - 2 min 10 s, 1 min 54 s
   * - Liberty and the block's port figures, SS and FF
     - ``flow/views/model.tcl``, one corner loaded
     - 5 min 42 s, 5 min 23 s
   * - pin map, slice files, abstract and model checks
     - ``flow/views/pinmap.py``, ``tests/views/abstract_check.py``, ``tests/views/model_check.py``
     - 5 s
   * - SDC read-back, func and shift
     - ``flow/views/sdc_check.tcl``, slow corner loaded
     - 11 s each
   * - whole ``make views-only`` from an empty folder, before the SDC read-back was added
     -
     - 16 min 30 s

Excerpts
--------

GDS (``porpoise_fec.gds``, read with KLayout): one top cell ``porpoise_fec``, 159 cells, 43 layers, bounding
box (0, 0; 274.752, 139.86) um.

LEF abstract (``porpoise_fec.lef``)::

    MACRO porpoise_fec
      FOREIGN porpoise_fec 0 0 ;
      CLASS BLOCK ;
      SIZE 274.752 BY 139.86 ;
      PIN rx_valid
        DIRECTION INPUT ;
        USE SIGNAL ;
        PORT
          LAYER M4 ;
            RECT  0 69.936 0.084 69.96 ;

Netlist (``porpoise_fec.v``), the end of scan chain 0::

    BUFx2_ASAP7_75t_L scan_out_buffer0 (.A(_008577_),
       .Y(scan_out[0]));

SPEF (``porpoise_fec.spef``)::

    *DESIGN "porpoise_fec"
    *DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
    *T_UNIT 1 NS
    *C_UNIT 1 PF

SDC, func mode (``porpoise_fec_func.sdc``)::

    create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
    set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin
      [get_pins {u_back_end.g_lane[0].u_correction_lane.g_bank[1].omega_q[19]$_DFF_P_/CLK}] [get_ports {core_rst_n}]
    set_case_analysis 0 [get_ports {scan_en}]

Liberty, SS (``porpoise_fec_SS.lib``)::

    library (porpoise_fec_SS) {
      comment : "porpoise_fec, run4, SS, func mode; no OCV derate and no clock uncertainty";
    ...
        pin("core_clk") {
          direction : input;
          clock : true;
          capacitance : 11.0275;
          timing() {
            timing_sense : positive_unate;
            timing_type : min_clock_tree_path;
            cell_rise(scalar) {
              values("336.93503");

Pin map (``pinmap.csv``)::

    port,direction,side,layer,x_um,y_um,clock,func_max_ps,func_min_ps,shift_max_ps,shift_min_ps,func_constant,shift_constant
    rx_data[127],input,west,M4,0.042,137.196,core_clk,350,0,4000,0,,
    scan_en,input,south,M5,140.748,0.042,core_clk,400,0,4000,0,0,1

Check output, SS::

    model build/porpoise_fec/views/run4/porpoise_fec_SS.lib: 406 pins, 1158 arc tables compared, tolerance 1.0 ps
    largest difference, ps: hold 0.001, setup 0.001, tree_max 0.000, tree_min 0.000
    core_clk rising edge latency to the registers, ps: min 336.9, mean 385.9, max 462.7 (derated 320.1, 386.3, 485.8)
    dec_data,59.9,125.4,32.4,,,-0.4,57.4
    rx_data,260.5,79.2,,37.4,37.8,,
    model_check: passed
    abstract: build/porpoise_fec/views/run4/porpoise_fec.lef passed: outline 274.752 x 139.860 um, 181 east,
      72 north, 22 south, 129 west signal pins, supplies on M9, obstructions on M1 to M9

What the views showed
---------------------

``write_timing_model`` leaves out the OCV derates and the clock uncertainty. In a scratch session on a toy
block of three cells the model was the same with and without ``set_timing_derate``, and on the block every arc equals the block's own timing with
both removed, to 0.001 ps. The model check therefore compares on those terms, and prints the rest as the
margin that the top must keep: a check arc takes no derate at the top, so the block's own OCV on an input path
is lost (up to 37.8 ps of hold at SS on ``rx_data``).

An output arc is a single table built from the latest path, and the top evaluates it at its own load plus the
pin's capacitance, which is the port's net inside the block. Against the block's own path, with the SDC's
10 fF, it reads the same where that net is short and up to 32.4 ps later at SS where it is long
(``dec_data``). Evaluated at 10 fF alone it read up to 19.5 ps
early on those ports, which was the first form of the check and failed. A toy block whose output also fed
internal loads showed that the top adds the pin capacitance, and with it the model matched exactly. The
check now allows an output arc to be later than the block, never earlier, and the lateness adds to the
output hold margin (57.4 ps at SS, 31.2 ps at FF on ``dec_data``).

The mean clock arrival of the models' sessions is 52 ps (``core_clk``) and 57 ps (``fabric_clk``) below
sign-off's at SS, and 19 ps and 18 ps at FF. A scratch session (not in the repository) that kept the SDC's
BUFx2_ASAP7_75t_R on the clock pins and changed nothing else reproduced sign-off's 438.2 ps and 257.1 ps for
``core_clk`` and 154.0 ps and 83.3 ps for ``fabric_clk``. The notes give the
latency from an ideal edge at the pin.

The SPEF of the views equals the flow's ``6_final.spef`` and sign-off's ``parasitics/SS.spef`` byte for byte
apart from the date line, because the database already carries the platform's via resistances.

No arc of either model passes a row buffer, so neither model is an estimate.

Checks seen to fail
-------------------

- ``tests/views/abstract_check.py`` on a copy of the LEF with ``rx_data[5]`` moved from M4 to M3 and the M7
  obstruction removed: exit 1, ``FAIL abstract: rx_data[5]: abstract shapes [('M3', ...)], database
  [('M4', ...)]`` and ``FAIL abstract: no obstruction over the outline on M7``.
- ``tests/views/model_check.py`` on a copy of the SS model with the rising setup constraint of ``rx_data[5]``
  raised by 20 ps: exit 1, ``FAIL rx_data[5] setup_rising rise: model -156.17 ps, block -176.17 ps,
  difference +20.00 ps beyond 1.0 ps``. The first form of the check, which compared only the worse of the two
  transitions, missed this edit, and the block's figures are now taken for each transition.
- ``tests/views/model_check.py`` on a copy of the SS model marked as an estimate: exit 1, ``FAIL the model is
  marked as an estimate and no block path passes a row buffer``.
- ``flow/views/sdc_check.tcl`` on a copy of the shift SDC view with ``rx_data[5]`` misspelt in its two
  input delays: exit 1, ``[ERROR FLW-0718] ... [WARNING STA-0366] port 'rx_date[5]' not found``. Its first
  form, which compared the written-back file line by line, failed on the good view too, because a view
  written with both corners loaded repeats the row buffer's derates once for each library. It now compares
  the sets of lines.
- A model session that failed part way (the script was changed while it ran) left no Liberty file, and
  ``make`` stopped.

Not checked
-----------

``make views``, which first brings the flow up to date, was not run, because run 4's stage stamps are stale
against the current flow scripts and it would have rebuilt the block. Nor was ``make signoff`` with the views
in it. The views were not read into a top-level design: no top was routed against the abstract, no top's GDS went
through DRC or LVS, and no flat timing of a top with the block's netlist and SPEF was run, so the boundary
margins above are not confirmed there. The shift mode has an SDC view and no timing model. The check that
``write_timing_model`` leaves out derates rests on the toy session and on the block's match with derates
removed, not on the tool's source.
