a1 to a14: V on its side at the west end of the south row
===========================================================

The diagnosis of run p3 showed that the decoder needs the band's whole height and that the shelf of 202 um above V on its side, second in the south row, could not carry the decoder's traffic beside the recon streams (1,165 tracks against 712). The first untried arrangement of p3's record moves V to the west end of the south row: the shelf then lies under the DMA pins, and the decoder keeps the full band east of it. V's port-1 data then face the core's west edge, so the row starts 40 um in, with a channel there for them. S stays in the band at its east end.

The same runs gave the die's core margin back to the core. The 9 um margin was a round figure, and the pins on the die edge and the memories' ties beside them need about 4 um, so the goal die of 2,059.88 x 1,373.6 um (2,829,451 um2, 1.5:1) holds a core of 2,051.6 x 1,362.72 um, whose band is 464.3 um high against p3's 450.5 um. Every run used the netlist of release 1.0 and was judged as p3 was, by a global route of the placement with a 0.2 adjustment on every layer (`make outline-trial TRIAL=west_side ...`, commits c8f64e6 and 56568c1, then `make place-congestion` on the base from b0ac117 on).

.. code-block:: text

    north  R0 |77| R1 |77| R2 |77| R3                  (pins face south)
                                     +-- back channel 15.8 --+
    west   DMA  shelf 216 high |        band 464 um high     |  S 256x32  | enc_out  east
           +----+              |                             +-- pin channel 51.0
    south  |V on|  |76| D0 |76| D1 |76| R4                  (pins face north)
     40 um |its |
     channel side, 683.1 um high

Each run below changed what the one before showed to be the cause. The traffic report (flow/trials/traffic.py) and the congestion report of each are in the run's build folder.

======  ==================================================================  ===========  =============
Run     Change                                                              Over at GR   Tightest place
======  ==================================================================  ===========  =============
a1      V at the west end, core margin 4 um, S's channels soft-blocked      228 (360)    S's west mouths
a2      hard blockages in S's channels and V's west channel, spares kept    116 (207)    S's north-west corner
        out of every blockage
a2r     a2 with the ring's gap widened to 100 um                            565 (848)    ring gap, rejected
a3      a2 with the row gaps that open onto S's channels soft-blocked       376 (455)    V|D0 gap
a4      a3 with a placement density of 0.53 for 0.58                        58 (58)      ring gap mouth
a5h     a2 with density 0.53                                                50 (61)      S's corner
a6      a4, hard blockages east of those row gaps only, real supply join    5 (5)        V|D0 gap
======  ==================================================================  ===========  =============

Figures are gcell edges over the adjusted capacity, with the tracks over in brackets.

- a1. The overflow lay at S's west mouths: 126 spare cells and 155 buffers stood in S's soft-blocked channels and the strip east of it, since the spare grid and repair do not see soft blockages, and the accumulator's cells in the row gaps above and below S's west end reached the band only through S's channels (S.above west mouth 104 of 54 tracks, 66 of them the accumulator's). The shelf, now at the west end, ran at 83.8 %.
- a2. Hard blockages cut the rows under S's channels and V's west channel before the taps go in (flow/tapcell.tcl), and spare groups take no site in a blockage (flow/spares.tcl). The rest lay at S's north-west corner, where accumulator cells in the R2|R3 gap reached the band through the back channel's mouth.
- a2r. A wider ring gap (100 um, the other north gaps 65 um) drew more ring logic into it and overflowed at its mouth.
- a3. Soft blockages on the R2|R3 and D1|R4 gaps cleared S's corner, but the decoder, pushed west, packed the V|D0 gap and its mouth. The free area after blockages was 743,860 um2, of which the cells need 49 %, while the placer packed to 0.58.
- a4. At a density of 0.53 the decoder spread over the row gaps; 58 edges were left. The grid check then found the R2|R3 and D1|R4 gaps cut off from the grid: their rails reach the rest only through rows in S's channels, which the hard blockage had cut. a5h (no gap blockages) gave 50 edges with the same fault.
- a6. The hard blockage now starts east of any row gap that opens onto S's channels, and a soft blockage covers the stretch before it, so those gaps keep their rails' way to the grid. With the supply join of the memory on its side (flow/memory_supply.tcl) in place of the trial's, the grid check passes and 5 edges are left over.

.. image:: a1_west_side.png
   :alt: Placement of run a1, with V on its side at the west end of the south row and S at the east end of the band

.. image:: a6_west_side.png
   :alt: Placement of run a6, with S's channels and V's west channel empty and the decoder spread into the row gaps

From placement to the base
--------------------------

a6's floorplan became the base's (commit b0ac117, run a7) and went through the whole flow in 1.5 minutes. Three faults showed on the way, each fixed in the flow before the next run:

- The flow's final report found the R2|R3 gap and R3 cut off from VDD. The hook before global routing cut back every strap that ends at a memory edge, and the straps of that gap ended at S's top edge, so their vias on the back channel's rows went. Now only a strap under a connected met4 pin is cut back (18 straps, 20 before).
- A fresh reading of the change (see the design review, R4) found the memory-input buffers aimed at places in the hard blockages or past the die edge, from where legalisation moved them up to 460 um. They now go to the nearest point of a row, which is a legal place.
- Utilization read 43.6 % (391,320 um2 of cells and taps over 897,593 um2) against 46 +- 2 %. A narrower core raises it: at 2,030 um (run a7n) it read 45.1 % but the global route of the placement overflowed 237 edges, at 2,044.24 um (a7w) 22 edges, at 2,040 um (a8) 27 edges and 44.4 %. The base takes 2,040 um (die 2,048.38 x 1,373.6 um, 2,813,655 um2, 1.491:1).

At 2,040 um the clock report read 3.561 ns of insertion at ss (run a8), over the 3.5 ns limit, latest at a decoder register (u_dec.g_bank[3].metrics[117]). The fresh reading had pointed out that with port-0 control facing the shelf, V's read port (csb1, clk1 and most of addr1) stood at its south-west corner, so that about 600 um of gated clock ran from the read clock gate to clk1. Turned so that the read port's control faces the shelf (R90, run a9) the insertion fell to 3.344 ns, but the ring's logic then packed its gap and the global route of the placement overflowed 345 edges at the gap's mouth. With the ring's gap soft-blocked, so that only the pins' wires run there, the same orientation gave 56 edges (run a10), and the base was built so.

.. code-block:: text

   [INFO FLW-0983] V stands on its side in R90 at the west end, csb1 to the north
   [INFO FLW-0911] south row: 1782.44 um of memories from x 44.14, gaps of 72.55 um
   [INFO FLW-0911] north row: 1821.20 um of memories from x 4.14, gaps of 72.97 um
   [INFO FLW-0912] channels beside S: pin channel 51.00 um, back channel 15.84 um
   [INFO GRT-9010] 56 gcell edges exceed the adjusted capacity by 56 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (524.4, 414.0) (552.0, 441.6) um: 104% of what detailed routing can fill; 0.2% of the die is above 100%.

====================================  ===============  ===============  ===============  ===============
Figure                                r18 / f4         p3               a6               a10 (base)
====================================  ===============  ===============  ===============  ===============
Core (um)                             2,115 x 1,409    2,034 x 1,355    2,052 x 1,363    2,040 x 1,363
Die area (um2)                        3,052,410        2,824,925        2,829,451        2,813,655
Band height (um)                      505.7            450.5            464.3            464.3
Utilization at placement              36.6 %           45.6 %           43.6 %           44.3 %
Global route of the placement         21 (reference)   1,726            5                56
S's back channel, west mouth          —                107.4 %          105.6 %          101.9 %
S's pin channel, west mouth           —                80.8 %           79.4 %           54.4 %
Shelf above V, middle                 —                163.6 %          90.5 %           102.4 %
Detailed route                        0 DRC            not run          not run          0 DRC
Insertion delay at ss (clock report)  3.171 ns (f4)    not run          not run          3.393 ns
====================================  ===============  ===============  ===============  ===============

S's back channel of 15.8 um stays at about its capacity by this measure in every run, and the shelf runs near its capacity across its width. Both were judged by the detailed route and the sign-off of the base (run f5). The back channel was later widened for another reason (a11 below). The flow's own global route, with its lower-layer adjustments, reports 876 to 1,500 edges over in these floorplans, and the detailed router cleared every one of them. The trial scripts ran as committed in 56568c1 for a2 to a6; the runs a7 to a10 ran with flow changes that were committed in 9e6c6f0.

Channels, spares and the clock tree (a11 to a14)
------------------------------------------------

The whole sign-off of a10 (figures below) passed every check but electrical: 62 memory outputs broke their 27.56 fF limit, worst V's read data at 86.5 fF. With the channels hard-blocked, V's west channel and S's channels had no rows, so no buffer could stand beside those pins, and the wires ran hundreds of microns.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 144 s
           fail capacitance/func/ss_100C_1v60: 64 pins over; worst u_dec.u_survivors.u_macro/dout1[2] 86.49 fF (at most 27.56)

- a11 (from flow-soft and flow-soft3): the channels soft-blocked again and a buffer beside every connected memory output after the clock tree. 5, then 3 outputs of R3 stayed over, because the tap step had dropped every row of S's back channel at 15.8 and 22.7 um: their buffers stood 140 to 300 um away. A test of the tap step on the floorplan kept rows in a back channel of 29.6 um and none at 22.7 um, so the split became 37.2 um for the pin channel and 29.6 um for the back channel (flow-soft4): no capacitance or slew miss, 38 gcell edges over, 3.240 ns of insertion. The floorplan check now bounds the fill of a soft-blocked channel (20 %) instead of asking it to be empty.
- a12: the spare check found a scan-path buffer at the die's south-west corner 261 um from any group, since the grid took no site in any blockage. Soft-blocked channels now keep their grid sites, and a row point beside each connected memory pin counts as a cell to cover.
- a13: with the new spare places the clock report read 3.656 ns of insertion at ss, over the limit. The tree had ten levels with leaf clusters of 8 to 13 sinks. Clusters of 20 within 60 um read 3.547 ns (run a13a), 40 within 100 um gave a slew of 249 ps at a register in the tree builder's own estimate (a13b), a buffer distance of 300 um with clusters of 30 gave fourteen levels (a13c), and 30 within 80 um gave nine levels and 3.375 ns.
- a14 is the base: the settings of a13 with those clusters. A second build in another folder gave the same final DEF byte for byte.

========================================  ===============  ===============  ===============
Figure                                    a10              a13              a14 (base)
========================================  ===============  ===============  ===============
S's channels (pin, back)                  51.0, 15.8 um    37.2, 29.6 um    37.2, 29.6 um
Channel blockages                         hard             soft             soft
Global route of the placement             56 edges         39 edges         39 edges
Utilization at placement                  44.3 %           44.6 %           44.6 %
Capacitance misses (flow report)          62               0                0
Insertion at ss (clock report)            3.393 ns         3.656 ns         3.375 ns
Skew at ss (clock report)                 0.297 ns         0.373 ns         0.371 ns
Setup at ss (sign-off)                    +1.322 ns        not run          see run f5
========================================  ===============  ===============  ===============

Two changes for the respin (a15, a16)
-------------------------------------

The respin's first cut on a14's floorplan (run record e3) showed two faults of the base. The launch stage's flag register, which exists in the base for the splice rule, stood by its own input logic 640 um from the edit adder, so after global placement it now moves beside the edit register (a15: 3.353 ns of insertion, 67 gcell edges over). And the spare share of 3 % left only 20 groups for the decoder once the reach had taken 93, so the share is 3.6 % (a16, with 38 groups for the decoder). At 3.3 % (a15s) the clock report read 3.300 ns but the respin still had 17 slew misses; at 3.5 % the clock report read 3.599 ns of insertion and that base was not used. a16 is the base of release 1.1: 3.395 ns of insertion and 0.353 ns of skew at ss by the clock report, 65 gcell edges over at the global route of its placement, no DRC.

The insertion delay moved between 3.24 and 3.66 ns at ss with small changes of the placement (a11 to a16) while the tree builder's own estimate moved between 2.56 and 2.87 ns; the limit is 3.5 ns, and the base keeps 0.105 ns of it.
