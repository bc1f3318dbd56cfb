p1: first placement and the channel mouths
==========================================

The first run of the flow through detailed placement used the BANDS = 8 netlist (commit 6c4e89a) on the planned outline, a core of 2,115.08 x 1,408.96 um. Macros, pins, the grid, taps, the scan swap, 104 spare groups and the nine chains all came out as the plan asks, and the floorplan check passed every item but utilization.

============================  ==============================================
Figure                        Value
============================  ==============================================
Placed cells (no taps)        21,689, of which 832 spare cells
Taps                          13,277
Scan flops                    7,528 (208 spare), chains of 895 to 896 and 364
Utilization (plan's terms)    33.9 % (366,803 um2 over 1,081,899 um2)
WNS / TNS at ss               +0.263 ns / 0
Worst register path           +1.262 ns (u_rpath.mix_second to pixel data)
Global-route congestion       29 % used, 8 gcell edges over capacity
============================  ==============================================

The congestion at V's channel mouths was read from a global route of this placement with a 0.2 adjustment on every layer.

.. code-block:: text

   channel mouth layer  demand  capacity  usage
   below   west  met3       53        53 100.0%
   below   west  all       133       161  82.6%
   above   west  all       108       153  70.6%
   below   east  all        38       161  23.6%
   above   east  all        25       153  16.3%

Every mouth is under the 85% that the plan sets before the floorplan is frozen, so the floorplan stands. The lower west mouth is the tightest, with its met3 tracks full, and one 6.9 um step of core height is the fix if later stages push it over.

Utilization is low because the outline is set by the macros and not by the logic. Two rows of four macros with gaps of at least 60 um need a core about 2,030 um wide, and V with its two channels needs about 1,410 um of band and rows, so 1.5:1 gives back the plan's outline. At 46% the free area would need about 498,000 um2 of cells, 36% more than the logic has. The miss stays in the pending list with its figure.
