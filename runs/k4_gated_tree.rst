k4: the clock tree for the gated registers
==========================================

Release 1.5 puts 7,260 of the 7,566 functional core_clk registers behind 102 gates written in the RTL (run record g1), where release 1.4 had 2,232 behind 22. The tree keeps release 1.4's form (run record k3, form 1): each gate whose registers spread wider than one cluster heads clkbuf leaves of its own, and copies of the gate drive groups of those leaves from the column drivers. This record gives the trials that fitted the form's sizes to the new load. Each was judged by the tree script's estimate at ss (FLW-0931 to FLW-0938), then routed and read by the clock check (``make clock-report``), and where it came near, by sign-off's slack, electrical, clocks, power and gatesim checks.

The root
--------

The first trials ran on the gated detection front end and reconstructor alone (commit 030347f with only those units merged), whose tree already put the root's stage over its budget:

===  =============  ==========  ===========  =========  =============================
Run  Roots          Pin (0.25)  Root (0.65)  Insertion  Result
===  =============  ==========  ===========  =========  =============================
k4a  one buf_16     0.213       0.659        2.997      root over its budget
k4b  two buf_16     0.307       0.556        3.028      pin over its budget
k4c  two bufbuf_16  0.178       0.795        3.093      root over its budget
k4d  two clkbuf_16  0.236       0.597        3.007      every stage within its budget
===  =============  ==========  ===========  =========  =============================

Stage figures are at ss in ns, the longest of each stage, with its budget in the header. One root drives the trunk up the D0|D1 gap and the whole spine, and its stage ran 11 ps over the budget's mark in release 1.4 already (review case R6.1). Two roots beside the pin, each with its own trunk to half the spine drivers, halve the wire behind each. The pin's port driver then sees both roots' inputs, so the roots are clkbuf_16, whose input is 0.0075 pF against buf_16's 0.0133 pF; bufbuf_16 has a smaller input still but too weak a drive.

The gated leaves
----------------

With every unit gated (commit c3e3758), release 1.4's sizes (gated leaves of at most 8 registers within 100 um, six leaves under a copy, 100 leaves under a column driver) gave 1,587 leaves, 1,363 of them behind gates, 409 copies at the taps and 864 pads, since the gated paths ran later than the free ones. Routed, the insertion reached 3.274 ns at ss and the skew 0.716 ns, and the metric banks' copies took 0.746 ns on their stage (run k4e). Sign-off's power on that build was 53.70 mW.

Gated leaves of up to 16 registers, four leaves under a copy and 80 leaves under a column driver (run k4f) put the copies' loads back near release 1.4's. The estimate took 68 pads and the routed insertion 2.991 ns with every stage within its budget; sign-off gave 51.44 mW, setup +1.951 ns and hold +0.134 ns. Runs k4g to k4i tried smaller roots on this tree to give the pin's stage more room:

===  =====================  ==========  ===========  =========  =============================
Run  Roots, west then east  Pin (0.25)  Root (0.65)  Insertion  Result
===  =====================  ==========  ===========  =========  =============================
k4f  clkbuf_16, clkbuf_16   0.234       0.589        2.991      every stage within its budget
k4g  three clkbuf_8         0.216       0.835        3.138      root over its budget
k4h  clkbuf_16, clkbuf_8    0.211       0.728        2.997      root over its budget
k4i  clkbuf_8, clkbuf_16    0.211       0.848        3.152      root over its budget
===  =====================  ==========  ===========  =========  =============================

The release keeps k4f's settings (commit 0bb1fe2).

The release build
-----------------

The clock check of the release build (run f9, on its fresh clone), by ``make clock-report``:

.. code-block:: text

   ss_100C_1v60   core_clk        7800       10     2.458     3.022   0.564  u_dec.g_bank[9].metrics[149]$_DFF_PP0_/CLK
   ff_n40C_1v95   core_clk        7800       10     0.942     1.167   0.226  u_dec.g_bank[9].metrics[149]$_DFF_PP0_/CLK
   ss_100C_1v60   pin        7810     0.232     0.233   0.250  clock_root_1
   ss_100C_1v60   root       7810     0.555     0.614   0.650  clock_root
   ss_100C_1v60   spine      7810     0.501     0.555   0.650  clock_spine_1
   ss_100C_1v60   column     7810     0.437     0.621   0.750  clock_column_0
   ss_100C_1v60   tap        7810     0.156     0.682   0.700  u_rpath.u_line1.u_read_data_gate.u_cell
   ss_100C_1v60   leaf       7810     0.202     0.457   0.700  clock_leaf_743
   ss_100C_1v60   pad        7810     0.000     0.414   0.850  clock_pad_15
   CLOCKS PASS: insertion at most 3.2 ns at the slow corner, skew at most 0.7 ns, every stage within its budget

Each stage's margin under its budget at ss is 17 ps on the pin's stage, 18 ps on the taps' (the read-data gate of the reconstructor's line buffer R1, whose input wire runs from the spine to the memory's edge), 36 ps on the root's and 95 ps or more on the others, against 11 ps on the root's and 22 ps on the copies' in release 1.4. The pin's and the taps' stages miss the aim of 30 ps. A build of the same settings before the ring's copies were held at size (commit 0bb1fe2 with the gated RTL) had 51 ps on the taps' stage and 41 ps on the root's, so these margins move by about 30 ps with the route. Every gate's enable meets its latch at ss with at least 3.855 ns to spare (a memory gate of the reconstructor's line buffers), and the metric banks' copies with 6.038 ns.

The tree script counts 1,300 leaves (1,102 behind gates), 102 register gates with 330 copies at the taps, 74 buffer taps, 30 column drivers, 4 spine drivers and two roots, 184 drivers split at their budgets and 123 pads, and the ring's two gates with 25 copies, all of them sdlclkp_4: the tree builder, which builds ring_clk, had sized two ring copies down to sdlclkp_1 until the tree script held them (commit 3693efa).

The density rebuild
-------------------

``make clock-dense`` rebuilds the base at a placement density of 0.58 against the base's 0.56 and reads it with the clock check. Against the release build, the insertion moved from 3.022 to 2.981 ns at ss (0.041 ns) and the skew from 0.564 to 0.586 ns (0.022 ns), inside the 0.1 ns that the specification allows. In the rebuild, one copy of a metric bank's gate took 0.732 ns on its stage, over the 0.70 ns budget. The split at the placement's estimate (0.5 ns for a copy) leaves a copy whose leaves spread wide short of room when the placement moves, and the check would fail such a rebuild.

Not done
--------

* No tighter budget for the copies was tried. It would add copies, which cost power when open, and the base passes.
* The trials' folders were not kept, only the figures above.
