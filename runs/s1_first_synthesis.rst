s1: first synthesis and the choice of BANDS
===========================================

The first synthesis of the full RTL at BANDS = 8 (commit 4cc508c, slow corner, clock gates inferred, registers kept) gave 17,096 cells, far below the plan's estimate of about 25,000 logic cells before scan and the tree.

.. code-block:: text

   cells                             17096
   macros                                9
   clock gates                          40
   flip-flops                         7320
   logic without buffers and ties     9716

We then synthesized BANDS = 6 and 10 with the same settings.

=======  =======  ===========  ===========  ================================
BANDS    cells    flip-flops   clock gates  slack by the layout estimate (ns)
=======  =======  ===========  ===========  ================================
6        16,062   6,727        38           +0.01
8        17,096   7,320        40           +0.04
10       18,191   7,908        42           +0.01
=======  =======  ===========  ===========  ================================

BANDS adds about 550 cells a step, mostly metric banks and mask registers, so no legal value reaches 38,000 placed cells. The placement of the BANDS = 8 netlist (run p1) held 21,689 cells (no taps), with 13,277 taps beside them. We set BANDS = 10, the value nearest the planned size, and added nothing to the logic. The planned size is corrected against the measured counts in the README, section Targets and results.

The worst register paths at BANDS = 8 were the band comb sums in the accumulators (+0.038 ns by the estimate), a chain of four full adders followed by carry logic. The placed timing (run p1) showed them with margin, so the RTL was left as it is.
