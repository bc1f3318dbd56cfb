p3: the signature store in the band, the survivor memory on its side
======================================================================

Run p2 put V in the middle band of the goal outline and found channels of 18 and 23 um beside it. This run keeps the goal outline and moves S into the band instead, since S is the lowest memory (397.5 um) and has one port, so its data pins need one channel and not two. V then has to stand in a row. It is 683.1 um wide, and with three line buffers that makes 2,049.0 um against a core of 2,034.12 um, so it stands on its side (MYR90, 416.54 um wide, 683.1 um high) in the second place of the south row. The orientation is read from V's pins: port-0 control faces the band, port-0 data faces east into the gap to D1, port-1 data faces west into the gap to D0, and the six port-1 control pins face the south edge, 17.5 um away.

The core is 2,034.12 x 1,354.56 um (498 rows, die 2,052.52 x 1,376.32 um, 2,824,925 um2). A core height of 1,356 um rounds up to 499 rows and a die of 2,830,508 um2, over the goal, which is the die that p2 had. The flow ran through detailed placement with the netlist of r18 and the trial scripts of commit de314fd (`make outline-trial TRIAL=store_band TRIAL_CHANNEL_MIN=35`, build/flow-trial-store_band), followed by a global route of the placement with a 0.2 adjustment on every layer, as in the base channel report.

.. code-block:: text

    north  R0 |71| R1 |71| R2 |71| R3                (pins face south)
                                  +-- back channel 15.8 --+
    west   DMA   band 450.5 um high   |  S 256x32          |  enc_out   east
                 202 um above V       +-- pin channel 37.2 +
              +----+
    south  D0 |84| V  |84| D1 |84| R4                (pins face north)
              +----+  on its side, 683.1 um high

Both rows fit, with gaps of 83.9 um (south) and 71.0 um (north). Between the rows the band is 450.5 um high once the memories' top edges keep to the 6.9 um grid, and S leaves 53.0 um of it. On the grid that gives a pin channel of 37.2 um with a back channel of 15.8 um, or 43.4 um with 9.6 um, so the pin channel misses the 40 um bound by 2.8 um:

.. code-block:: text

   [INFO FLW-0912] channels beside S: pin channel 37.20 um, back channel 15.84 um
   [ERROR FLW-0904] The pin channel beside S is 37.20 um, under 40 um; change the outline.

With the bound lowered to 35 um for this trial the memories and pins were placed, except that the 68 ring pins no longer fit in one north gap at two tracks a pin, so their outputs moved to the next gap:

.. code-block:: text

   [WARNING FLW-0991] Ring pins need 62.56 um and the middle north gap gives 60.97; the outputs take the next gap.

Placement then finished at +1.325 ns and 45.6 % utilization (391,106 um2 of cells and taps over 857,174 um2), but the global route of the placement overflowed:

.. code-block:: text

   [INFO GRT-9010] 1726 gcell edges exceed the adjusted capacity by 2572 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (772.8, 690.0) (800.4, 717.6) um: 135% of what detailed routing can fill; 2.6% of the die is above 100%.

.. image:: p3_store_band.png
   :alt: Placement of p3, with S at the east end of the band and V on its side in the south row

Almost all of the overflow lies in the band over and beside V (x 400 to 1,000 um, y 600 to 900 um). V on its side stands 248 um into the band, so the band above it is 202 um high, and the decoder's cells and all the traffic that crosses the band from west to east meet there. The channels beside S read as follows (guides that cross each mouth, counted as in the base report):

.. code-block:: text

   channel  mouth  width layer  demand  capacity  usage
   S.below  west   37.20 all       105       131  80.2%
   S.below  east   37.20 all        38       131  29.0%
   S.above  west   15.84 all        58        55 105.5%
   S.above  east   15.84 all        41        55  74.5%
   V|D1     north  83.89 all       107       217  49.3%
   D0|V     north  83.89 all        93       217  42.9%

For comparison we ran the base script on the base outline in the same way (build/flow-trial-reference): its placement routed with 21 gcell edges over by 22 tracks, and its mouths beside V read 69.6 % (below, west) and 100.7 % (above, west). The full tables of both are in each folder's reports/.../3_place_channels.txt.

==================================  ===============  ===============  ========================
Figure                              r18              p2               p3
==================================  ===============  ===============  ========================
Core (um)                           2,115 x 1,409    2,034 x 1,357    2,034 x 1,355
Die area (um2)                      3,052,413        2,830,508        2,824,925
Memory in the band                  V                V                S (V on its side)
Channels beside it (um)             45.8, 43.4       18.2, 22.7       37.2 (pins), 15.8 (back)
Setup slack at ss                   +0.313 (GDS)     not reached      +1.325 ns (placement)
Utilization                         36.6 %           not placed       45.6 %
Global route of the placement       21 edges (ref.)  not reached      1,726 edges, 2,572 tracks
Tightest west mouth                 100.7 % (ref.)   not reached      105.5 % (back channel)
==================================  ===============  ===============  ========================

S's pin channel at 37.2 um stays under the 85 % that the plan asks, but the back channel at 15.8 um does not, and the band above V on its side cannot carry the band's traffic. This arrangement places at the goal outline and does not route, so the outline stays at r18's.

Unchecked: V's data pins are met4 on a vertical edge in this orientation, and their access was judged only by the global router. V's supply ring was left unjoined, since the join reaches a memory through met3 bars that run upright once it is turned (FLW-0989), and the grid check fails for that reason. S's pins facing north (43.4 um with a back channel of 9.6 um) and V on its side at the west end of the row were not tried.

Diagnosis: what crosses the shelf and S's back channel
-------------------------------------------------------

The global route of p3's placement was repeated with the same 0.2 adjustment (2,572 tracks over, as before) and its guides were written out. flow/trials/traffic.py counts the guides that cross a cut across each narrow place, on the layers of the cut's direction, and gives each crossing net one class: clock, scan (a net whose only loads are scan inputs), reset, a memory's pins, a port group, or the logic of one unit or between units. The same was done for the reference placement of the base arrangement (build/flow-trial-reference). Capacity is the cut's tracks less the 0.2 adjustment.

.. code-block:: text

   shelf above V, middle: x = 756.7 um, 711.5 to 913.6 um (202.1 um)
     demand 1165 of 712 tracks, 163.6 %
     decoder                                434   61.0 %
     recon control                          135   19.0 %
     decoder-recon control                  134   18.8 %
     recon control-recon path                94   13.2 %
     recon path                              81   11.4 %
     front end                               49    6.9 %
     ring                                    43    6.0 %
     scan                                    38    5.3 %
     clock                                   29    4.1 %
     (24 more of other classes, memory pins 28)

   S above, west mouth: x = 1533.5 um, 897.8 to 913.6 um (15.8 um)
     demand 58 of 54 tracks, 107.4 %
     recon path 20, memory R3 13, memory R4 7, accumulator 6, clock 4, encoder 4, scan 4

   S below, west mouth: x = 1533.5 um, 463.1 to 500.3 um (37.2 um)
     demand 105 of 130 tracks, 80.8 %
     accumulator 45, memory S 22, memory R4 10, recon path 9, memory R3 6, scan 6, encoder 5, clock 2

The profile along the band, one cut every 34.5 um, shows where the load comes from. West of V (x 38 to 521 um) the whole band of 450.5 um carries 1,274 to 1,821 tracks against 1,589, of which the decoder's own nets are 800 to 1,400: the decoder's add-compare-select and search logic fills that stretch and spreads onto the shelf. Over the shelf (x 555 to 935 um) the same decoder traffic meets the recon control and the recon path, which run from the DMA pins to the line buffers in the north row, and reaches 931 to 1,212 tracks against 712. In the reference arrangement the decoder lies in a band of 505.7 um (1,783 tracks), where its stretch reads 1,368 to 2,026 tracks and the router still finished with 21 edges over: the decoder needs the band's whole height, not two fifths of it.

Scan, clock and reset nets are small everywhere (under 6 % of any cut) once a register's output that also feeds the next scan input is counted as functional. Memory buses are small at the shelf (R0, R1 and R2 together 27). S's back channel carries R3's port-0 pins and recon path nets that reach R3 and R4, plus encoder nets from the pins beside S; its pin channel carries the accumulator's nets to S and R4's pins.

Where each class would run in another arrangement:

- Decoder metric traffic: in the band's full height, which it gets only if no memory stands in the band beside it. V on its side at the west end of the south row leaves the shelf under the DMA pins and gives the decoder the band from the end of the shelf eastwards.
- Recon control and recon path streams: from the DMA pins on the west edge along the band to the line buffers; with V at the west end they cross the shelf at its west end only, where the decoder is not.
- Memory buses of R3, R4 and S: in S's two channels, as now. Keeping cells, spares and buffers out of those channels leaves their tracks to the pins; the row gaps that open onto them should hold no logic, since that logic reaches the band only through the channels.
- Encoder streams: to the east edge through S's channels or the strip east of S; the pins stay on the east edge of the band.
- Scan, clock and reset: wherever their registers are; no arrangement changes them.
