Run 2: clock tree and global routing without overflow
=====================================================

Run 2 took the RTL of ff4bdb0 and the floorplan of 43bc633 (columns sized by registers and the logic that
they own, 10 um channels) through placement, scan stitching, the clock tree and global routing with the stage
scripts of a0e06cf, 8 threads. Placement kept the blockage beyond the 5.4 um strip east of each row buffer.

Placement ended within 3 ps of the period in the flow's view, and the tree met setup with the constraints read
again from the built tree::

   tns max -4.40
   wns max -3.09
   Took 66 seconds: source flow/repair_setup.tcl
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 13920 hold buffers.
   tns max 0.00
   wns max 0.00
   worst slack min -83.87

Global routing converged on M2 to M7 with no overflow, where run 1 had stopped with 9,619 after ten of its
thirty extra iterations::

   Total          4995603       1966767           39.37%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1329340 um

The floorplan change removed the cause that run 1 found: the syndrome column now holds its own logic, so no
accumulator net has to cross row buffer 0 on M6 to reach a gate in the strip east of it.

============================  ==============  ==============
figure                        run 1           run 2
============================  ==============  ==============
overflow (iterations)         9,619 (10)      0
setup WNS after the tree      0.0 ps          0.0 ps
hold WNS after the tree       -70.5 ps        -83.9 ps
hold buffers                  13,267          13,920
============================  ==============  ==============

Hold stays short after the repair, and the number of hold buffers is large. Detailed routing was started
after this run and had not finished when these figures were recorded, so nothing here is measured with
extracted parasitics.
