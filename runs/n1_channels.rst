n1 to n3: S's back channel and the shelf above V under the freeze rule
=======================================================================

The base places V on its side at the west end of the south row and S at the east end of the band (run record a1 to a14). Release 1.2 lists two narrow places of that floorplan over the freeze rule of 85 %: S's back channel (29.6 um between S and R3, carrying R3's port-0 pins) and the shelf of band above V (215.9 um high, under the DMA pins). These runs measure both on the current base again, find what crosses them, and change the placement until both figures are under 85 %.

The measure
-----------

Both figures come from the traffic report (flow/trials/traffic.py, now also ``make place-traffic``), which reads the guides of ``make place-congestion``: a global route of the placement with a 0.2 adjustment on every layer. The report counts the guides on the cut's routing direction that cross a line across the narrow place, against its tracks less the adjustment.

* S's back channel is the row "S above, west mouth", a cut at S's west edge (x 1,534.5 um) across the channel. The channel report gives the same place as S.above west and S-R3 west, within a point.
* The shelf is the row "shelf above V, middle", a cut across its full height at x 252.4 um. The report also cuts it at V's west edge (x 44.1 um, "west end"), where the strip under the DMA pins meets it, and with ``--profile`` every 34.5 um. The channel report does not see the shelf, which is higher than its reach of 150 um.

The 101.9 % and 102.4 % of the release's weaknesses are those of run a10, when the back channel was 15.8 um. They were not taken again after a11 widened the channel to 29.6 um.

The placement is repeatable. Since small changes move its figures by several points, we also ran the base and each kept form of an attempt with the global placement seeds 2 and 3 (the flow uses 1), by adding ``-random_seed N`` to ``GLOBAL_PLACEMENT_ARGS`` on make's command line after removing the placement databases. Those runs carry the suffixes s2 and s3.

Before: run n0
--------------

Run n0 is the base at commit 7c01979, rebuilt from synthesis. Its placement, channel report and clock report repeat those of run a16.

.. code-block:: text

   [INFO GRT-9010] 65 gcell edges exceed the adjusted capacity by 68 tracks; all have free tracks.
   S above, west mouth: x = 1534.5 um, 890.9 to 920.5 um (29.6 um)
     demand 56 of 103 tracks, 54.4 %
   shelf above V, middle: x = 252.4 um, 704.6 to 920.5 um (215.9 um)
     demand 750 of 761 tracks, 98.6 %
   shelf above V, west end: x = 44.1 um, 704.6 to 920.5 um (215.9 um)
     demand 754 of 761 tracks, 99.1 %

S's back channel already meets the rule on the current base, at 54.4 % (54.4 to 70.9 % over n0, n0s2 and n0s3). It carries 56 tracks: recon path nets to R3 and R4 15, R3's port-0 pins 13, encoder 8, scan 7, accumulator 6, R4's pins 4 and clock 3. Only the shelf breaks the rule, at 95.8 to 99.5 % in the middle and 97.2 to 99.3 % at the west end over the three seeds, and its profile peaks at 117.3 to 125.8 %.

Cause at the shelf
------------------

The shelf holds 54.6k um2 of cells on its 98.6k um2 (run n0): the whole recon control (its four-deep command and mask queues, about 310 flops), the decoder's region mask (240 flops), its traceback and best-state registers, the recon path's band mask and the DMA input registers. V's read port faces the shelf and the DMA pins stand at its west edge, so this chain of logic settles there, and global placement fills the rest of the area at the block's density, as everywhere else.

Of the 750 tracks at the middle, 690 belong to nets whose pins all lie on the shelf. Only 60 are traffic that passes through, from the DMA ports and V's read port into the band. At the middle cut the decoder's own nets take 232 tracks, the recon control's 107, nets between them 82 and the front end's 73. At the west end 572 of 754 tracks join cells in the 40 um strip under the DMA pins (the command queue's head and part of the region mask) with cells on the shelf. The shelf therefore runs as full as the band east of V, whose cuts read 88 to 110 %, because its wires are those of its own cells at the block's density.

Attempts
--------

All attempts keep the outline, the macro places and sizes, the die and the channels. Every run passed ``make check-floorplan`` except n2p60, whose spare reach failed (22,737 of 22,811 cells within 150 um).

- **n1: place for 85 % of the tracks.** The placer's routability mode makes room for wires where its own global route (the same 0.2 adjustment) passes the target, which is 1.0 by default. We set ``-routability_target_rc_metric 0.85`` (``GLOBAL_PLACEMENT_ARGS``). The global route of the placement fell to 13 to 15 gcell edges over (42 to 97 in n0), and the mouths of the V|D0 and R0|R1 gaps on the band by 31 to 33 points. The shelf stayed at 96.7 to 99.1 % in the middle, since the placer can only trade its cells with neighbours that are as full.
- **n2: fewer cells on the shelf.** On top of n1, global placement must leave part of the shelf free. A soft blockage is closed to global placement whatever its density (n2p60 at 60 % without n1, n2p85 at 85 %): 8.4k um2 of cells stayed on the shelf and 1,025 and 2,293 gcell edges were over. A soft-blocked strip across the middle quarter of the shelf (n2q from V's west edge, n2qf from the core's) brought the middle to 63.7 to 75.7 %, but left the west end at 86.1 to 86.3 %. A hard blockage with a density limit cannot exist from the floorplan on, since the tap step cuts the rows under a hard blockage and the detailed placer refuses taps that stand under one. A hook before global placement therefore adds it, and the hook after global placement removes it. At 83 % (n2c) it took 13 % of the shelf's cells off and left the middle at 88.3 %. At 70 % (n2) it took 25 % off, and over three seeds the middle read 56.8 to 64.5 % and the west end 80.4 to 88.3 %, with 77 to 148 gcell edges over.
- **n3: keep the strip under the DMA pins for the ports.** In n2 the west end still carried the recon control's command queue and the region mask under the pins (recon control 166 to 237 tracks). With that strip soft-blocked (n3q on n2q, n3a on n2) the west end fell to 30.5 to 34.2 %, but the recon control moved east (its centre from x 213 to 297 um) and its queues' buses crossed the middle, which rose to 85.3 to 91.2 % in n3a. A region in the band for the recon control (n3r) emptied that part of the shelf for the decoder, whose nets then took 321 to 428 tracks at the western cuts: middle 83.6 %, worst cut 118.5 %, 97 edges over. A density limit of 30 % on the strip (n3) leaves room for the ports' buffers and the queue's head only. It is kept (commit 808b4af).

=======  ===========================================  =============  =============  =============  ==========  ===========  ===========  ==========
Run      Change                                       Back channel   Shelf middle   Shelf west     Worst cut   Over (edges  Cells on     WNS at
                                                                                    end            on shelf    / tracks)    shelf (um2)  placement
=======  ===========================================  =============  =============  =============  ==========  ===========  ===========  ==========
n0       base                                         54.4 %         98.6 %         99.1 %         123.0 %     65 / 68      54,574       +1.007
n0s2     seed 2                                       70.9 %         99.5 %         97.2 %         125.8 %     42 / 42      54,273       +1.333
n0s3     seed 3                                       65.0 %         95.8 %         99.3 %         117.3 %     97 / 102     54,657       +1.427
n1       placer aims at 85 %                          63.1 %         98.7 %         99.1 %         122.5 %     13 / 13      54,674       +0.371
n1s2     seed 2                                       60.2 %         99.1 %         105.8 %        117.2 %     15 / 15      54,575       +0.679
n1s3     seed 3                                       66.0 %         96.7 %         105.1 %        114.3 %     13 / 13      55,382       +0.652
n2p60    soft blockage at 60 % on the shelf, no n1    61.2 %         50.7 %         42.4 %         79.9 %      1025 / 1760  8,448        +0.897
n2p85    n1, soft blockage at 85 % on the shelf       65.0 %         61.0 %         49.3 %         75.3 %      2293 / 3580  8,408        +0.561
n2q      n1, soft strip, middle quarter, from V       59.2 %         75.7 %         86.3 %         95.7 %      59 / 61      43,288       +0.708
n2qf     n1, the same strip from the core's edge      66.0 %         63.7 %         86.1 %         104.6 %     35 / 35      41,908       -0.070
n2c      n1, shelf limited to 83 %                    70.9 %         88.3 %         85.8 %         116.8 %     8 / 8        47,166       +0.610
n2       n1, shelf limited to 70 %                    64.1 %         64.5 %         80.4 %         102.9 %     77 / 78      40,941       -0.286
n2s2     seed 2                                       57.3 %         63.6 %         88.3 %         101.4 %     148 / 181    41,029       +0.443
n2s3     seed 3                                       63.1 %         56.8 %         88.2 %         102.0 %     96 / 96      41,612       +1.305
n3q      n2q with the strip under the pins soft       70.9 %         87.8 %         33.8 %         102.8 %     152 / 167    38,193       +0.097
n3a      n2 with the strip under the pins soft        60.2 %         91.2 %         34.2 %         107.8 %     169 / 194    38,003       +1.103
n3as2    seed 2                                       70.9 %         87.5 %         32.2 %         106.7 %     36 / 41      38,657       +1.049
n3as3    seed 3                                       62.1 %         85.3 %         30.5 %         95.5 %      20 / 22      37,749       +0.504
n3r      n2 with the recon control in the band        67.0 %         83.6 %         73.1 %         118.5 %     97 / 118     40,633       +0.467
n3       n2, strip under the pins limited to 30 %     55.3 %         82.1 %         56.8 %         99.9 %      122 / 146    39,876       +0.878
n3s2     seed 2                                       61.2 %         85.2 %         60.4 %         100.1 %     22 / 23      39,649       -0.026
n3s3     seed 3                                       65.0 %         80.3 %         59.7 %         104.5 %     110 / 125    40,165       +0.665
=======  ===========================================  =============  =============  =============  ==========  ===========  ===========  ==========

Figures are at the global route of each placement. The cells on the shelf are the standard cells above V from the core's west edge to V's east edge, taps aside. The worst cut is the highest of the profile's cuts over the shelf. The slack is the flow's own at placement, before the clock tree and repair; the negative ones are a register path of the accumulator (n2) and test_mode paths (n2qf, n3s2), which sign-off holds constant. Utilization read 44.7 to 45.0 % in every run, with 23,755 to 24,081 placed cells without taps.

Outcome
-------

Run n3 keeps both places under 85 % at the global route of the placement, at the flow's seed: S's back channel at 55.3 % (channel report 54.8 %) and the shelf at 82.1 % in the middle and 56.8 % at its west end.

.. code-block:: text

   [INFO FLW-0962] density caps: 70 % on the shelf, 30 % under the DMA pins
   [INFO GRT-9010] 122 gcell edges exceed the adjusted capacity by 146 tracks; all have free tracks.
   S above, west mouth: x = 1534.5 um, 890.9 to 920.5 um (29.6 um)
     demand 57 of 103 tracks, 55.3 %
   shelf above V, middle: x = 252.4 um, 704.6 to 920.5 um (215.9 um)
     demand 625 of 761 tracks, 82.1 %
   shelf above V, west end: x = 44.1 um, 704.6 to 920.5 um (215.9 um)
     demand 432 of 761 tracks, 56.8 %

Both builds were taken through the layout to GDS and the clock report, n0 at 7c01979 and n3 at 808b4af.

=============================================  ===================  =====================
Figure                                         n0 (base)            n3
=============================================  ===================  =====================
S's back channel, west mouth (traffic report)  54.4 %               55.3 %
Shelf above V, middle                          98.6 %               82.1 %
Shelf above V, west end                        99.1 %               56.8 %
Worst cut across the shelf                     123.0 % (x 348.4)    99.9 % (x 175.9)
S's pin channel, west mouth                    80.2 %               84.7 %
S's pin channel at R4's west end (R4-S west)   85.5 %               94.7 %
V|D0 north mouth                               168.8 %              139.2 %
R0|R1 south mouth                              167.9 %              158.4 %
D0|D1 north mouth                              142.3 %              135.4 %
Global route of the placement                  65 edges, 68 tracks  122 edges, 146 tracks
The flow's own global route                    1,128 edges          435 edges
Detailed route                                 0 violations         0 violations
Utilization at placement                       44.8 %               45.0 %
Cells at the final layout, without taps        26,116               26,066
Area at the final layout, with taps            416,052 um2          416,059 um2
Worst setup slack, flow's final report         +0.45 ns             +0.46 ns
Worst hold slack at ff, flow's final report    +0.25 ns             +0.17 ns
core_clk insertion at ss (clock report)        3.395 ns             3.198 ns
core_clk skew at ss (clock report)             0.353 ns             0.362 ns
=============================================  ===================  =====================

What limits the rest
--------------------

The worst cut across the shelf stayed at 95.5 % or more in every run with fewer than 1,000 gcell edges over, and at 99.9 to 104.5 % in n3 over three seeds. Whatever logic stands on the shelf wires among itself as densely as the decoder does in the band, and the cells that leave the shelf raise the density everywhere else. Two limits follow from the seed runs.

* The middle stays within a few points of the limit (80.3 to 85.2 %, n3s2 over it by 0.2).
* The global route of the placement leaves 22 to 122 gcell edges over, against 42 to 97 for the base and 13 to 15 for n1 alone.

Noted and left alone
--------------------

* S's pin channel at R4's west end reads 85.5 to 90.8 % on the base and 87.8 to 94.7 % in n3. It carries the accumulator's nets to S's port-0 pins (47 to 56 tracks), those pins themselves (25 to 36), R4's port-0 pins and scan. One grid step of S's place would give the pin channel 44.1 um, but the back channel 22.7 um, under the 28 um that R3's output buffers need.
* The mouths of the row gaps V|D0, R0|R1 and D0|D1 on the band stay at 124 to 198 % in every run with fewer than 1,000 gcell edges over, as in the base (Design review, section Review of the outline change, item R4.3).
* The remaining weaknesses of release 1.2 still give the back channel's figure of run a10.

Unchecked: the sign-off was not run on n3, so its slack, hold at ff (+0.114 ns on the base by sign-off) and electrical figures are open. The respin's stages were not cut into n3's layout. The outline trials (flow/trials) now run with the same placement settings and were not run again.

On the base of release 1.3
--------------------------

The base of release 1.3 (run k1) keeps n3's caps on a new netlist, since synthesis now reads the function mode's constraints (run record t4). Its placement's traffic report, by ``make place-traffic``:

.. code-block:: text

   [INFO GRT-9010] 38 gcell edges exceed the adjusted capacity by 38 tracks; all have free tracks.
   S above, west mouth: x = 1534.5 um, 890.9 to 920.5 um (29.6 um)
     demand 62 of 103 tracks, 60.2 %
   shelf above V, middle: x = 252.4 um, 704.6 to 920.5 um (215.9 um)
     demand 604 of 761 tracks, 79.4 %
   shelf above V, west end: x = 44.1 um, 704.6 to 920.5 um (215.9 um)
     demand 468 of 761 tracks, 61.5 %

The channel report of the same placement gives S's pin channel at R4's west end at 131 of 131 tracks (100 %) and the band-side mouths of the gaps V|D0, R0|R1 and D0|D1 at 142.9 %, 132.6 % and 146.6 %, over the freeze rule; the detailed router leaves no violation.

On the base of release 1.4
--------------------------

Release 1.4 changes no floorplan setting, but placement's repair no longer frees the test pins' nets (run record t6), and the placement moved. Its traffic report, by ``make place-traffic`` on the release build (run f8):

.. code-block:: text

   [INFO GRT-9010] 36 gcell edges exceed the adjusted capacity by 37 tracks; all have free tracks.
   S above, west mouth: x = 1534.5 um, 890.9 to 920.5 um (29.6 um)
     demand 63 of 103 tracks, 61.2 %
   shelf above V, middle: x = 252.4 um, 704.6 to 920.5 um (215.9 um)
     demand 645 of 761 tracks, 84.8 %
   shelf above V, west end: x = 44.1 um, 704.6 to 920.5 um (215.9 um)
     demand 498 of 761 tracks, 65.4 %

Every place that the channel report gives over 85 %:

===================================  ===============  ===============
Place                                Release 1.3      Release 1.4
===================================  ===============  ===============
S's back channel (traffic report)    60.2 %           61.2 %
Shelf above V, middle                79.4 %           84.8 %
S's pin channel at R4's west end     100 %            97.7 %
Gap V|D0, north mouth                142.9 %          145.5 %
Gap R0|R1, south mouth               132.6 %          137.9 %
Gap D0|D1, north mouth               146.6 %          139.7 %
Gap V|D0, south mouth                not listed       96.8 %
Gap R1|R2, south mouth               not listed       91.1 %
S's pin channel, S's west end        not listed       90.8 %
===================================  ===============  ===============

The shelf keeps under the freeze rule, but 5.4 points over release 1.3, and S's back channel, two gap mouths and the shelf read higher than in release 1.3. The last three rows were not listed for release 1.3, so whether they moved is not known. The cause of the shelf's rise was not traced, and no other placement seed was run. The detailed router of run f8 leaves no violation.

On the base of release 1.5
--------------------------

Release 1.5 changes no floorplan setting, but the gated RTL places 3,479 fewer enable multiplexers, and the placement moved again. Its traffic report, by ``make place-traffic`` on a build of the release's RTL and scripts:

.. code-block:: text

   S above, west mouth: x = 1534.5 um, 890.9 to 920.5 um (29.6 um)
     demand 72 of 103 tracks, 69.9 %
   shelf above V, middle: x = 252.4 um, 704.6 to 920.5 um (215.9 um)
     demand 576 of 761 tracks, 75.7 %
   shelf above V, west end: x = 44.1 um, 704.6 to 920.5 um (215.9 um)
     demand 384 of 761 tracks, 50.5 %

The places of release 1.4's table, from the same traffic report and the channel report (FLW-0960):

===================================  ===============  ===============
Place                                Release 1.4      Release 1.5
===================================  ===============  ===============
S's back channel (traffic report)    61.2 %           69.9 %
Shelf above V, middle                84.8 %           75.7 %
S's pin channel at R4's west end     97.7 %           94.7 %
Gap V|D0, north mouth                145.5 %          140.7 %
Gap R0|R1, south mouth               137.9 %          158.9 %
Gap D0|D1, north mouth               139.7 %          159.3 %
Gap V|D0, south mouth                96.8 %           75.1 %
Gap R1|R2, south mouth               91.1 %           84.7 %
S's pin channel, S's west end        90.8 %           76.3 %
===================================  ===============  ===============

The gap R1|R2's north mouth reads 91.1 %, and no other place over 85 % is new. The shelf falls by 9 points and S's pin channel by 3, but S's back channel rises by 9 points, still under the freeze rule, and the band-side mouths of the gaps R0|R1 and D0|D1 by about 20 points each. Those two mouths hold the wires from the decoder's west half to the memories R0, R1, D0 and D1 and the trunk's gap. The nets that cross them are mostly repair buffers' and unnamed nets, and we did not trace what moved them; the clock gates' output nets are not in the placement's global route. The detailed router of run f9 leaves no violation.

Cause of the mouths' rise in release 1.5
----------------------------------------

We placed release 1.4 (commit 9eae25b, run n4) and release 1.5 (commit 26fd77c, run n5) again with ``make place-traffic``, at the flow's seed and at the global placement seeds 2 and 3, given as for n0 to n3. Run n5d is release 1.5 with ``PLACE_DENSITY=0.56`` on make's command line, at the same three seeds. At the flow's seed both releases repeat the channel report's figures of the two sections above exactly. Every placement was then read by the traffic report of commit f0661d8, which cuts the band-side mouth of every row gap. Its demand and capacity there equal the channel report's. With ``--near=60 --ends`` it also lists the cells near each mouth, the registers in the gap, and the register group at the gap's end of each net that passes the mouth.

=======  =======  ===========  ===========  ===========  ============  ============
Run      Release  R0|R1        D0|D1        V|D0         S's back      Over (edges
                  south mouth  north mouth  north mouth  channel       / tracks)
=======  =======  ===========  ===========  ===========  ============  ============
n4       1.4      137.9 %      139.7 %      145.5 %      61.2 %        36 / 37
n4s2     1.4      149.5 %      151.9 %      149.7 %      76.7 %        178 / 195
n4s3     1.4      137.4 %      133.3 %      160.3 %      64.1 %        64 / 65
n5       1.5      158.9 %      159.3 %      140.7 %      69.9 %        367 / 476
n5s2     1.5      134.7 %      161.4 %      124.9 %      52.4 %        284 / 337
n5s3     1.5      134.2 %      161.4 %      137.0 %      64.1 %        187 / 191
n5d      1.5      171.6 %      157.7 %      155.6 %      60.2 %        69 / 69
n5ds2    1.5      181.1 %      147.6 %      164.6 %      57.3 %        136 / 152
n5ds3    1.5      169.5 %      153.4 %      174.6 %      53.4 %        222 / 265
=======  =======  ===========  ===========  ===========  ============  ============

The mouths are those of the channel report (FLW-0960), and the back channel is the traffic report's "S above, west mouth". Over counts the gcell edges of the placement's global route over the adjusted capacity (GRT-9010).

Only the D0|D1 mouth moves with the release. It reads 159.3 to 161.4 % on every seed of release 1.5 against 133.3 to 151.9 % on release 1.4. The R0|R1 mouth and S's back channel read high in n5 alone, and n5s2 and n5s3 put both under every seed of release 1.4. Their rise of 21 and 9 points in the sections above is therefore the placement's spread between seeds, not a change of the release.

The D0|D1 gap holds another stage of the decoder in each release. In n4 to n4s3 the gap holds the column sums (128 band_sum and 123 to 125 total_sum registers, all 32 level_sum registers and their adders), and the levels stage stands in the band at the mouth, with 4 to 8 of its 198 level registers in the gap. In n5 to n5s3 the gap holds the levels stage with its 11 level gates (140 to 198 of the 198 level registers), and in n5 and n5s2 also 63 and 50 registers of the metric banks. The sums stand east of the gap, nearer S, with 5, 22 and 125 of their 288 registers left in it. The traffic report of n4 and n5 at the mouth:

.. code-block:: text

   D0|D1 gap, north mouth: y = 456.2 um, 988.5 to 1061.1 um (72.5 um)       (n4)
     demand 264 of 189 tracks, 139.7 %
     through traffic 69 tracks
     registers and clock gates in the gap: 314, largest groups
       u_dec.band_sum[][]                                   128
       u_dec.total_sum[][]                                  125
       u_dec.level_sum[]                                     32
       u_dec.level_ca[][]                                     8

   D0|D1 gap, north mouth: y = 456.2 um, 988.5 to 1061.1 um (72.5 um)       (n5)
     demand 301 of 189 tracks, 159.3 %
     through traffic 108 tracks
     registers and clock gates in the gap: 350, largest groups
       u_dec.level_cb[]                                      66
       u_dec.level_r[]                                       66
       u_dec.level_ca[]                                      65
       u_dec.g_bank[].metrics[]                              63
       u_dec.g_levels[].u_level_gate.u_cell                  11

The mouth's line at y 456.2 um lies 0.8 um inside a gcell row (455.4 to 462.3 um), so the figure counts every vertical guide of that row as well as guides that reach only into the gap or only into the band. These make 193 to 229 of the mouth's tracks in both releases. The rise is carried by the through traffic, the guides that reach more than a gcell (6.9 um) into both the gap and the band. The sums reached the band mostly over S's read data. The levels reach it over the branch metrics that feed the add-compare-select stage (acs_bm_a, acs_bm_b and acs_bm_r, 18 bits), the trellis index that selects a trellis's levels, and the clock nets of their gates.

==============================  =====  =====  =====  =====  =====  =====
Tracks at the D0|D1 mouth       n4     n4s2   n4s3   n5     n5s2   n5s3
==============================  =====  =====  =====  =====  =====  =====
decoder                         173    191    135    147    188    199
clock                           17     18     24     37     42     29
scan                            26     27     37     32     32     28
front end                       17     12     13     35     11     17
decoder-front end               5      1      5      19     0      0
memory D0 and D1                10     16     17     22     17     6
accumulator, alone or mixed     13     19     13     2      1      24
reset                           3      2      1      5      12     0
other                           0      1      7      2      2      2
all classes                     264    287    252    301    305    305
through traffic                 69     58     56     108    90     87
ending at the column sums       38     34     38     1      3      12
ending at the levels            6      3      2      48     49     53
ending at the metric banks      0      0      1      25     9      0
ending at D0's and D1's pins    12     12     8      12     13     9
ending at spares, other         3      2      1      3      2      3
with no end in the gap          10     7      6      19     14     10
==============================  =====  =====  =====  =====  =====  =====

The classes are the traffic report's. A net's end is the register group that it reaches in the gap through unnamed cells and buffers. The column sums are band_sum, total_sum and level_sum with the registers that bring in S's read data. The levels are level_ca, level_cb and level_r with q_value, q_partial and the branch-metric registers (read_bm and acs_bm). The metric banks are the registers of g_bank.

The netlist differs at this stage as follows. In release 1.5 the 18 level registers of each trellis share a clock net of 19 pins from their own gate, where in release 1.4 they hung on core_clk (5,621 pins at placement) and each register took its enable through its own pin. The two kinds of sum got a gate each as well (129 and 132 pins), where release 1.4's hung on core_clk. We did not test whether these nets draw the levels into the gap and the sums out of it, so why the placer swaps the two stages remains open.

These were ruled out:

* The floorplan. The memories' places, orientations and gaps are the same (FLW-0910 to FLW-0912). The scripts and settings up to the placement differ only in a report of the test pins' nets, and the clock tree's changes act after the placement.
* The placement density. Release 1.4's cells need 55.7 % of the free area (GPL-0019), so the placer raised the target of 0.53 to 0.56, while release 1.5's need 49.3 % and keep 0.53. At 0.56 (n5d to n5ds3) the levels still take the D0|D1 gap (149 to 198 of their 198 registers) and its mouth reads 147.6 to 157.7 %. The R0|R1 and V|D0 mouths rise to 169.5 to 181.1 % and 155.6 to 174.6 %, since a target over the need packs the mouths.
* The memories' own pins. The through traffic that ends at D0's and D1's pins is 8 to 12 tracks in release 1.4 and 9 to 13 in release 1.5.
* The scan chains. The scan class at the mouth reads 26 to 37 tracks against 28 to 32. The chains are stitched by location after global placement, so they follow the cells.
* The spare groups. Release 1.5 places 120 groups against 134 and 135 (FLW-0942), because its logic area is smaller, and 1 to 3 tracks of the through traffic end at a spare in both releases.
* Crowding at the mouth. The cells within 60 um of it number 508 to 557 in release 1.4 and 448 to 538 in release 1.5.

The clock class at the mouth reads 29 to 42 tracks in release 1.5 against 17 to 24. It follows the stage in the gap, since release 1.4's sums hung on core_clk and release 1.5's levels and banks hang on their gates. Note that the gates' output nets are in the placement's global route after all. The guides hold, for example, _00280_ from u_dec.g_bank[0].u_gate.u_cell with its 193 pins.

At the R0|R1 mouth the through traffic ends at the recon control's queue entries (60 to 66 mask_entry registers stand in the gap in release 1.5), the recon path and the metric banks in both releases, and reads 120 to 124 tracks against 129 to 142. The global route of release 1.5's placements leaves 187 to 367 gcell edges over against 36 to 178, most of them vertical edges in the R0|R1 gap by the congestion report. That rise was not traced.

For a redrawn floorplan this means:

* The open row gaps (V|D0, R0|R1 and D0|D1) hold whichever stage of the decoder global placement puts there, and a change of the netlist can swap the stages with no change of the floorplan. A stage that reaches the band over one bus suits a gap. At the D0|D1 mouth the column sums cost 34 to 38 through tracks and the levels 48 to 53.
* The gaps should therefore be assigned. A region for the column sums in the D0|D1 gap is one way, and soft blockages like those of the gaps that open onto S's channels are another, with the band sized for the cells that leave the gaps.
* Most of a band-side mouth's figure does not pass the mouth. At D0|D1 the guides that do not reach through take 193 to 229 tracks against a capacity of 189, and they hardly change with what the gap holds. The gaps should be judged by their through traffic as well, or the mouth cut at a gcell boundary.
* Each floorplan should be judged over three seeds, since one seed moved the R0|R1 mouth by 24 points (n5 against n5s2 and n5s3), and the placement density kept at the cells' need.

Unchecked: why global placement swaps the stages, and whether the gates' clock nets are the reason. Nothing was taken past the placement's global route, so the clock tree, which rebuilds the gates' nets, the detailed route and the sign-off of these placements were not run. A cell counts as in the gap by its origin.
