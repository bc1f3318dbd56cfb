k2: the clock tree against a changed placement
==============================================

A later netlist change, behind an ECO or in a derivative, moves the placement. To show that the insertion margin of run k1 comes from the tree's structure and not from one placement, the base was rebuilt from synthesis with a placement density 0.02 higher than the base's: ``make clock-dense`` at commit 120392b, in a build folder of its own. The base sets 0.53, which the placer raises to 0.56 as the least it can meet beside the shelf's caps; the rebuild sets 0.58 and gets it. Every cell then stands elsewhere, and the clock script builds its tree afresh from the new places.

.. code-block:: text

   [INFO GPL-0023] Placement target density:       0.5800
   [INFO FLW-0931] 1217 leaves: 418 buffers, 22 register clock gates with 767 copies, 10 memory gates
   [INFO FLW-0933] 4 spine drivers, 16 column drivers, 128 taps
   [INFO FLW-0937] 2 drivers split at their stage budgets

Both routed layouts by the clock check (core_clk over 7,820 and 7,826 registers and 10 memory clock pins):

==============================  ==================  ==================  ==========
Figure                          k1 (base, 0.56)     k2 (0.58)           Difference
==============================  ==================  ==================  ==========
Insertion at ss                 2.443 to 2.977 ns   2.414 to 2.989 ns   0.012 ns
Skew at ss                      0.534 ns            0.575 ns            0.041 ns
Insertion at ff                 0.932 to 1.095 ns   0.919 to 1.168 ns   0.073 ns
Skew at ff                      0.163 ns            0.249 ns            0.086 ns
ring_clk insertion at ss        1.639 to 1.769 ns   1.491 to 1.617 ns   0.152 ns
==============================  ==================  ==================  ==========

The core_clk figures move by at most 0.086 ns, inside 0.1 ns. The stages of k2 at ss, against the same budgets:

.. code-block:: text

   ss_100C_1v60   pin        7836     0.216     0.216   0.250  clock_root
   ss_100C_1v60   root       7836     0.601     0.601   0.650  clock_root
   ss_100C_1v60   spine      7836     0.448     0.596   0.650  clock_spine_3
   ss_100C_1v60   column     7836     0.328     0.723   0.750  clock_column_1
   ss_100C_1v60   tap        7836     0.268     0.662   0.700  clock_tap_97
   ss_100C_1v60   leaf       7836     0.170     0.545   0.700  u_dec.g_bank[10].u_gate.u_cell_c689
   ss_100C_1v60   pad        7836     0.000     0.588   0.850  clock_pad_151
   ss_100C_1v60   wire       7836     0.000     0.009   0.050  u_acc.copy[5][3][4]$_DFFE_PP_/CLK

The stage that moved most is the column driver's (0.731 ns in k1, 0.723 ns here, on other drivers), and the latest register moved from a bank register to a memory clock pin; neither passed its budget. ring_clk is the builder's, on the ring node's own placement, and moved by 0.152 ns; its skew stayed at 0.13 ns.

Before the stage splits and the leaf buffers' least size were added, the same pair of builds moved by 0.086 ns at ss (2.845 against 2.931 ns), with a column driver's stage at 0.650 ns in the rebuild against 0.585 ns in the base; the split of over-budget drivers was added at that level.
