r1: first routed layout
=======================

The first pass from placement to GDS (BANDS = 8 netlist, stock clock tree, post-CTS repair with the SDC read again) reached a merged GDS in 164 s. Timing was already met at both corners, so the run decided what to fix in the layout rather than in the RTL.

==========================  ====================================================
Figure                      Value
==========================  ====================================================
Flow WNS / TNS / hold WNS   +0.273 ns / 0 / +0.092 ns
Sign-off setup / hold       +1.873 ns at ss / +0.097 ns at ff
core_clk insertion, skew    3.108 ns, 0.353 ns at ss (own clock check)
Global-route overflow       92 gcell edges over the adjusted capacity
Router DRC                  120 markers (12 signal, 108 supply)
Cells, area                 37,731 with taps, 410,594 um2
==========================  ====================================================

The sign-off routing check listed the markers by layer:

.. code-block:: text

   rules/Metal_Spacing/met3   7   _00044_ and inst:u_dec.u_survivors.u_macro at 1692.340 924.880 um
   rules/Metal_Spacing/met4   9   VSS and net1126 at 375.820 968.368 um
   rules/Short/met3           3   _00166_ and inst:u_rpath.u_line0.u_macro at 212.060 969.480 um
   shorts                     1   VDD to VSS on met3 at 470.580 19.040 um

Three causes were found:

* The memory supply stubs on met3 crossed the memories' met3 obstruction frame and the grid's via stacks of the other net (108 supply markers and the VDD-VSS short). The memories' own GDS has no met3 in those corridors, so the run-time LEF copies now carve the corridors out (the script stops if the GDS has met3 there), the stubs join on the west side only, and crossed via stacks of the other net are removed.
* The met4 straps ended under the memories' met4 pins (12 signal markers). They now stop 8 um short of the pins.
* Three nets into memory inputs broke the antenna rule (ratios up to 2,081 against 400), and ``scan_out[5]`` had no port buffer. A buffer beside each of the 336 memory inputs and a buffer on every unbuffered output fixed both. Diodes alone did not.
