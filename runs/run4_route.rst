Run 4: power grid for the router, balanced clock gates, hold repair on global routes
====================================================================================

Run 4 took the synthesized netlist of run 3 (RTL ff4bdb0) through every layout stage again, in the flow
variant ``run4`` (``FLOW_VARIANT=run4`` in the environment), so that run 3's databases stayed in place for
its sign-off run. 8 threads were used up to global routing. What changed, and why:

- Power grid (``flow/floorplan/pdn.tcl``): the M5 straps stand at a sixth of the macro pitch (4.896 um)
  instead of a twelfth (2.448 um). Each strap meets every rail through an M2-M5 via stack, and in run 3 the
  router's M3 and M4 markers against VDD and VSS (about 4,000 of 11,010) all lay within 0.4 um of a strap:
  their x positions modulo the strap pitch fell between 1.2 and 1.6 um from the core edge. signoff's ir
  check had read 0.70% against the 3% limit with the denser straps.
- Slew and capacitance margins of 20% for repair_design (``flow/place.mk``): run 3 had 1,207 slew
  misses at SS on extracted wires.
- Clock gates (``flow/clock_balance.tcl``, from the tree stage's hook): each gate gets a chain of buffers
  at its clock input, so that its registers' mean arrival meets the median of the ungated core_clk
  registers.
- Row buffer clocks (``flow/post_cts.tcl``): each row buffer's clock pin hangs on a BUFx12 of its own,
  placed at the pin, which the register leaf drives.
- Global routing (``flow/global_route.tcl``): hold is repaired there too, 5 ps past zero, and the flops
  keep their size in that repair (the slice registers are FIRM).
