Views of run 7
==============

``make signoff FLOW_VARIANT=run7 ECO_SETTINGS=SKIP_ECO=1`` ran ``make views`` on run 7's final database
(the router's database taken to GDS without the ECO, runs/run7_route.rst) and wrote every view to
``build/porpoise_fec/views/run7``; each view check passed. The views are build products and are not
committed; these are excerpts of the checks' own output.

Abstract (``porpoise_fec.lef.check``)::

    abstract: build/porpoise_fec/views/run7/porpoise_fec.lef passed: outline 274.752 x 139.860 um, 181 east, 72 north, 22 south, 129 west signal pins, supplies on M9, obstructions on M1 to M9

Pin map: 404 signal ports; the name, direction, side, layer and position of every port equal run 4's
(``pinmap.csv`` of both runs compared column by column).

SS model (``porpoise_fec_SS.lib.check``; the slack column is the block's own worst slack at the port as
signed off, so ``dec_data`` shows the output setup miss of run 7)::

    model build/porpoise_fec/views/run7/porpoise_fec_SS.lib: 406 pins, 1158 arc tables compared, tolerance 1.0 ps
    largest difference, ps: hold 0.001, setup 0.001, tree_max 0.000, tree_min 0.000
    comment: porpoise_fec, run7, SS, func mode; no OCV derate and no clock uncertainty
    core_clk rising edge latency to the registers, ps: min 296.3, mean 347.8, max 475.5 (derated 281.5, 348.1, 499.3)
    fabric_clk rising edge latency to the registers, ps: min 106.1, mean 110.1, max 114.5 (derated 100.8, 110.2, 120.2)
    dec_data,-89.0,135.8,31.1,,,-0.4,52.9
    rx_data,357.4,46.5,,25.2,25.6,,
    model_check: passed

FF model (``porpoise_fec_FF.lib.check``)::

    model build/porpoise_fec/views/run7/porpoise_fec_FF.lib: 406 pins, 1158 arc tables compared, tolerance 1.0 ps
    core_clk rising edge latency to the registers, ps: min 183.5, mean 221.7, max 330.6 (derated 174.3, 221.9, 347.2)
    fabric_clk rising edge latency to the registers, ps: min 70.5, mean 73.0, max 76.0 (derated 67.0, 73.0, 79.8)
    model_check: passed

SDC views::

    sdc_check: build/porpoise_fec/views/run7/porpoise_fec_func.sdc reads without a warning and writes back the same 1237 lines
    sdc_check: build/porpoise_fec/views/run7/porpoise_fec_shift.sdc reads without a warning and writes back the same 1239 lines

Scan chains: ``scan_chains.csv`` lists 17,502 flops in 9 chains, which the own check ``tests/scan/shift``
shifted through the final netlist (``PASS shift: 9 chains, 4351 bits checked``).

The integration notes (doc/integration.rst) still give run 4's figures. Run 7's latencies at the clock
pins are lower (core_clk mean 347.8 ps at SS against run 4's 385.9 ps), and every timing figure will move again
with the ECO, so the notes' tables are to be redrawn from the first run that completes the ECO.
