Run 1: global route overflow over the first row buffer
======================================================

Run 1 took the floorplan of 3431ecb with the RTL of ff4bdb0 through the scan stitching, the clock
tree and into global routing. Placement was given a blockage over each channel east of a row
buffer beyond a 5.4 um strip at the macro pins, since a trial route of the earlier placement had
overflowed by 14,172 over the first macro with 3,258 cells in the channel east of it.

The clock tree stage met setup and left hold short at the slow corner::

   [INFO RSZ-0032] Inserted 13267 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   tns max 0.00
   wns max 0.00
   worst slack min -70.48

Global routing did not converge. The congestion report after ten of its thirty extra iterations
still held 9,619 overflow in 4,627 gcells, 8,561 of it horizontal over row buffer 0
(x = 52.3 to 69 um), where M6 is the only horizontal layer, with a capacity of 6 against a usage
of 7 to 10 in most of those gcells. The run was stopped there.

The nets in those gcells were syndrome accumulator outputs at x = 49 um and front end registers
whose loads the placer had put in the 5.4 um strip east of the macro (x = 70 to 75 um), for
example ``_009503_`` from ``g_slice[9]`` at (49.0, 57.0) to two gates at (70.4, 57.5) and
(71.6, 57.0). The syndrome column was full, and the strip was the nearest free row.

A fence (an exclusive region) that kept the strip for the read capture registers alone was
tried next and made global placement diverge::

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative
     to minimum,and the HPWL has significantly worsened.

It was dropped, and the blockage beyond the strip stays. The floorplan of 43bc633 widens the
syndrome column by the logic it owns and narrows the channels to 10 um of row, which run 2 uses.

==========================  ==============  ==============
figure                      trial route     run 1
==========================  ==============  ==============
cells in channel 0          3,258           1,090
overflow (iterations)       14,172 (10)     9,619 (10)
overflow over macro 0       13,743          8,561
setup WNS after the tree                    0.0 ps
hold WNS after the tree                     -70.5 ps
==========================  ==============  ==============
