k1: the designed core_clk tree
==============================

Release 1.2's tree was the tree builder's, steered by cluster settings. Its insertion delay at ss was 3.395 ns against the specification's cap of 3.5 ns, and it had moved between 3.24 and 3.66 ns with small placement changes (run record a1 to a14, a11 to a16). Run k1 is the base with the tree that the specification's section Clock tree now describes, built by ``flow/clock_top.tcl`` before the tree builder, which builds ring_clk alone. Its figures are those of commit 120392b; the layout is that of 8c7ee7a, and the later commits change reports and the respin only.

The cause
---------

The tree of run f6 was eight or nine cells deep from the pin to every register (``make clock-structure``):

.. code-block:: text

   CLOCK core_clk nets 1456 cells 1455 wire_um 162567
   LEVELS core_clk 8 7072
   LEVELS core_clk 9 768

Each of the decoder's eleven metric banks has one clock gate for 192 registers spread over about 500 x 1,150 um, since each register sits by the add-compare-select logic of its bit, among the same bit of the other banks. Built alone below its gate, such a bank needed 56 to 64 leaf buffers of 3 or 4 registers each and three to five levels, 1.23 to 1.68 ns below the gate at the placement's estimate (run k1a below). The builder balanced the rest of the tree to those branches, and it spent fanout-one stages doing so.

Attempts
--------

All at the placement of the base, judged at the placement's estimate with the flow's constraints at ss (arrivals at every core_clk register and memory clock pin), then routed where they were near.

=======  ========================================================================  ====================================
Run      Tree                                                                      core_clk arrivals at ss
=======  ========================================================================  ====================================
k1a      root, spine driver and 6 taps by script, bank gates on the spine;         up to 4.46 ns at the estimate; bank
         the builder below taps and gates                                          subtrees 1.23 to 1.68 ns below gates
k1b      the same with 32 taps and each gate copied once in each tap's group        2.3 to 3.4 ns at the estimate
k1c      leaves, taps, columns and spine drivers all by script, each gate copied    2.1 to 2.93 ns at the estimate
         into clusters of 12 registers
k1d      k1c with early cells made smaller and early taps and leaves padded         2.40 to 2.99 ns routed
k1       k1d with clusters of 8 for copies, over-budget drivers split, gates kept   2.443 to 2.977 ns routed
         at sdlclkp_4, ring gates copied
=======  ========================================================================  ====================================

In k1a and k1b the builder built each listed net alone: its own report gave each tap's tree a skew of 20 to 200 ps, but nothing balanced one tree against another, nor a gate's branch against the tap that fed it (a memory gate on a tap arrived 0.9 ns before the tap's registers). With ``-max_skew`` the figures did not move. The tree is therefore built by script down to the leaves, and the builder builds ring_clk.

Sign-off of the intermediate builds found four faults, each fixed at its cause:

* The test pins' nets broke the 1 ns slew limit (1.299 ns at SCE pins): with function mode in the flow, the pins are constant and repair passes over their nets. A hook before placement's repair frees them, and the post-tree hook repairs them again after the gate copies, with 20 points more slew margin for the antenna diodes that follow.
* Clock slew at typical reached 193 ps at ring registers whose gates drove 10 to 16 registers alone, and 162 ps at a leaf buffer downsized to buf_4 on 11 registers, against sign-off's 150 ps. Ring gates are copied in clusters of 8, and a leaf of more than 8 registers stays at buf_8 or larger.
* The respin's lockout and splice stages met new spare places: the field-set flop's 1x output drove 122 fF (limit 115.4) and one spare inverter drove four mux clusters with a 1.06 ns edge. Both stages' scripts changed (run record e5).
* The equivalence job of the respin's stages gave no answer with the gates' copies until it was told to pair copies and to start from a reset (tools' notes).

The tree of run k1
------------------

.. code-block:: text

   [INFO FLW-0930] pin at (1020.5, 0.6) um; band from y 456.2 to 920.5 um, spine at y 688.4 um
   [INFO FLW-0931] 1210 leaves: 416 buffers, 22 register clock gates with 762 copies, 10 memory gates
   [INFO FLW-0933] 4 spine drivers, 16 column drivers, 128 taps
   [INFO FLW-0937] 3 drivers split at their stage budgets
   [INFO FLW-0935] leaf level: 130 padded; latest register at 2.726 ns
   [INFO FLW-0936] 10 ring clock gates with 8 copies

The clock check on the routed layout, with the stage table against the budgets:

.. code-block:: text

   corner         clock      registers memories  earliest    latest    skew  latest pin
   ff_n40C_1v95   core_clk        7820       10     0.932     1.095   0.163  u_dec.g_bank[2].metrics[79]$_DFF_PP0_/CLK
   ss_100C_1v60   core_clk        7820       10     2.443     2.977   0.534  u_dec.g_bank[2].metrics[79]$_DFF_PP0_/CLK
   ss_100C_1v60   ring_clk         360        0     1.639     1.769   0.131  u_ring.region_thresh[5]$_DFFE_PP0P_/CLK
   corner         stage     paths  shortest   longest  budget  longest at
   ss_100C_1v60   pin        7830     0.217     0.217   0.250  clock_root
   ss_100C_1v60   root       7830     0.602     0.602   0.650  clock_root
   ss_100C_1v60   spine      7830     0.428     0.580   0.650  clock_spine_3
   ss_100C_1v60   column     7830     0.358     0.731   0.750  clock_column_2
   ss_100C_1v60   tap        7830     0.277     0.580   0.700  clock_tap_111
   ss_100C_1v60   leaf       7830     0.170     0.529   0.700  u_dec.g_bank[6].u_gate.u_cell_c214
   ss_100C_1v60   pad        7830     0.000     0.570   0.850  clock_pad_17
   ss_100C_1v60   wire       7830     0.000     0.011   0.050  u_acc.acc[0][0][5]$_DFFE_PP_/CLK
   CLOCKS PASS: insertion at most 3.2 ns at the slow corner, skew at most 0.7 ns, every stage within its budget

Before and after
----------------

Release 1.2 is run f6; k1 is the base of this record, timed by sign-off where the row says so.

==========================================  ==========================  ==========================
Figure                                      Release 1.2 (f6)            k1
==========================================  ==========================  ==========================
core_clk insertion at ss (clock check)      3.042 to 3.395 ns           2.443 to 2.977 ns
core_clk skew at ss / ff                    0.353 / 0.158 ns            0.534 / 0.163 ns
core_clk insertion at ff                    1.180 to 1.339 ns           0.932 to 1.095 ns
ring_clk insertion and skew at ss           1.527 to 1.677, 0.150 ns    1.639 to 1.769, 0.131 ns
Cells from the pin to a register            8 or 9                      5, 6 behind a pad, 7 behind two
core_clk tree cells                         1,423 buffers, 32 gates     687 buffers, 794 gates
ring_clk tree cells                         59 buffers, 10 gates        38 buffers, 18 gates
Clock wire, routed (core_clk / ring_clk)    162,567 / 5,574 um          121,324 / 5,820 um
Clock power at the workload (sign-off)      11.64 mW                    16.12 mW
Total power (sign-off)                      74.68 mW                    79.28 mW
Hold at ff (sign-off)                       +0.114 ns                   +0.114 ns
Setup at ss, function / shift (sign-off)    +1.375 / +7.449 ns          +1.375 / +3.831 ns
Cell area (sign-off)                        402,820 um2                 430,251 um2
==========================================  ==========================  ==========================

The insertion delay fell by 0.42 ns at ss, three cells fewer on every path, and the clock wire by a quarter. The skew at ss grew from 0.353 to 0.534 ns, since a gate's copy is a slower leaf than a buffer and the balance leaves up to 0.35 ns before a pad is worth its delay.

The clock's power rose by 4.48 mW, 38 %. The 794 gate copies take their clock every cycle, where the eleven bank gates of release 1.2 each held a subtree of about 60 buffers still, as the banks write once a field. The area grew by 27,431 um2, mostly the copies (18,284 um2) and the test pins' repair (1,881 buffers).

Power trials: wide gates on a trunk of their own
-------------------------------------------------

``make clock-gated-trunk`` builds the trial ``flow/trials/clock_gated_trunk.tcl``: each gate whose registers spread wider than a leaf cluster hangs on the trunk at the spine, drives a buffer beside it as its column driver, and heads taps and leaves of its own, so its subtree is still while the gate is closed. The path keeps five cells.

=======  =========================================================  ==================  ==========  ===========
Run      Form                                                       Insertion at ss     Skew at ss  Clock power
=======  =========================================================  ==================  ==========  ===========
k1g1     gates and spine drivers on one root; a copy of a gate for  2.750 to 3.371 ns   0.621 ns    10.88 mW
         each 700 um of its registers' spread
k1g2     as k1g1, one gate each, its taps' leaves within 200 um     2.697 to 3.770 ns   1.073 ns    not run
k1g3     as k1g2, the gates on a second root beside the pin         2.643 to 3.394 ns   0.751 ns    not run
=======  =========================================================  ==================  ==========  ===========

k1g1 took 10.88 mW, 0.76 mW under release 1.2, but missed the insertion limit by 0.17 ns; k1g2 moved by 0.64 ns between the base (3.770 ns) and the rebuild at a higher density (3.128 ns). The gate root drives every wide gate across the band (0.72 to 0.78 ns), and a bank's registers are sparse over 500 x 1,150 um, so its taps and the buffer beside the gate carry long wires (up to 0.89 ns a stage). The release keeps k1's tree, which meets the insertion limit with 0.22 ns to spare, and lists the clock's power.
