Run 2: global routing without overflow, detailed routing stopped
================================================================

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

Hold stays short after the repair, and the number of hold buffers is large.

The repair on global routes fixed 489 slew violations with 810 buffers and left one setup endpoint
at -0.1 ps. Its hold repair then found 4,743 endpoints, the worst at -147.9 ps on the scan input of
``buffer_write_data[77]``, and worked through them at about one a second without moving the worst.
It was stopped after seven minutes, and the stage now repairs slew and setup only
(``flow/global_route.tcl``).

Detailed routing
----------------

Detailed routing was started on that database with 8 threads and was stopped in its second pass,
because at its pace it could not end within the time given to this pass. The router reported::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 47326.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing      159      0   1204      0   5682      0   1607      0    220      0     76
   Short                0      1   4620    191   2266     80   1896     65    530     39    330
   eolKeepOut           0      0   8895      0   2539      0   3108      0    333      0     60
   [INFO DRT-0267] cpu time = 05:07:43, elapsed time = 00:39:58, memory = 35805.39 (MB),
     peak = 38091.63 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 47326 violations.
       elapsed time = 00:04:54, memory = 37335.81 (MB).

Nine tenths of the markers lie on M2 to M4, which global routing had filled to 49, 50 and 45% while
M5 and M7 carried 30% and 12%. The platform's adjustment of 0.25 on every layer lets global
routing crowd the low layers, among densely packed pins. The next run raises the adjustments of M2
and M3 so that global routing moves long connections up, and is judged by its layer usage before
detailed routing starts.

=============================  ==============
figure                         run 2
=============================  ==============
setup WNS on global routes     -0.1 ps
hold repair on global routes   stopped, then left out
violations after pass 0        47,326
peak memory                    38.1 GB
=============================  ==============

Nothing here is measured with extracted parasitics, and no routed database, GDS or sign-off run
came from this run.
