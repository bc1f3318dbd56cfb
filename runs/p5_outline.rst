p5: the floorplan at 46 %
=========================

The locked limits give release 1.6 a die of at most 2,723,000 um2, the outline that 46 % utilization gives at the second RTL freeze: about 347,000 um2 of cells and taps at placement, against 395,807 um2 at the first. Release 1.5's die of 2,813,655 um2 fails it. The floorplan keeps its arrangement (specification, section Floorplan: V on its side at the west end of the south row, S in the band at its east end), so the runs below change the outline, S's place and channels, the rows beside the memories and the repair margins. Each was judged by the global route of its placement (``make place-traffic``, the channel report FLW-0960 and the traffic report), then routed, and from p5h on by sign-off's slack and electrical checks.

The fixed quantity
------------------

S stands in the band between R3 above and R4 below, whose port-0 pins face it, so its two channels share the band less S's 397.5 um whatever the order of the rows. The band comes in steps of the 6.9 um grid: a core of 1,338.24 um gives 443.64 um and 46.14 um for the channels, one of 1,343.68 um gives 450.54 um and 53.04 um. Release 1.5 gave S 66.84 um. At the first height the channels carry, at S's west end, S's 66 port-0 signals, R3's 19, R4's 19 and the encoder's 24, about 130 nets over 161 tracks.

Runs
----

====  ==================================================  =========  =========  =====  ======  ============================================
Run   Change                                               Back       Pin        Shelf  Util.   Result
====  ==================================================  =========  =========  =====  ======  ============================================
p5a   2,007.4 x 1,338.24 um, S 30 um from the east edge    —          —          —      —       the tap step left no row in S's channels
      (15.84 or 22.74 um back channel)                                                          and the grid of the gaps over S was cut off
p5b   rows 2 um above and below memories                   128 %      117 %      77 %   —       both channels over
p5c   S against the east edge, encoder ports at the        78 %       106 %      84 %   —       pin channel 170 % at R4's west end
      channels' ends, 23.4 / 22.74 um
p5d   30.3 / 15.84 um, V a grid step lower                 76 %       110 %      92 %   44.0 %  routed clean; shelf over
p5e   shelf cap 60 %                                       100 %      113 %      93 %   —       worse
p5f   1,994.52 um wide, shelf caps 70, 80, 55 %            87-98 %    106-115 %  71-94 %  45.0 %  back channel over at every cap
p5g   every encoder port at the pin channel's end          80 %       109 %      75 %   45.0 %  routed clean
p5h   p5g with the tree of run record k5                   —          —          —      45.0 %  R3's outputs 48 to 53 fF, limit 27.56
p5i   rows cut before the tap step; short straps removed   80 %       109 %      75 %   45.1 %  S's read data 1.178 ns over a 1,597 um
                                                                                                detour
p5j   no row in the pin channel's middle 8.1 um            93 %       110 %      77 %   —       scan_en leaves 1.043 ns, a tie of R0
                                                                                                1.105 ns
p5k   4.14 um margin west and east, scan_en to 0.30 ns     91 %       100 %      77 %   45.0 %  back channel over; one net 1.114 ns
p5l   core 1,343.68 um: band 450.54, 30.3 / 22.74 um       84.6 %     96 %       72 %   44.4 %  hold +0.039 ns, one net 1.065 ns
p5m   hold repaired with 0.22 ns of margin                 84.6 %     96 %       72 %   44.4 %  slack and electrical pass
====  ==================================================  =========  =========  =====  ======  ============================================

Back and Pin are S's back and pin channels at its west mouth and Shelf the shelf's middle, each as demand over tracks on the traffic report's count (met1 and met3 less 0.2). Util. is the floorplan check's utilization where it was read; p5d's is computed from its cell area over its core. p5a to p5g ran at commit 5d1ee23 or before with the changes on the command line, p5h to p5l at later commits up to 972fcfc, and p5m is commit 972fcfc.

Cause and fix
-------------

* The tap step cuts rows within its halo of a memory, and in a channel under about 25 um it dropped every row. Without rows, the row gaps R2|R3 and D1|R4, which open onto S's channels, had no rails to the rest of the grid, and the pdn step stopped (p5a). With a halo of 2 um above and below (p5b) the pin channel kept rows, but the back channel under R3 still lost them, and R3's output buffers stood outside it with 130 to 370 um of wire from the pins (p5h). The floorplan step now cuts the rows by the memories' keep-outs itself, 5 um beside and 2 um above and below, and runs the tap step with no halo; the back channel keeps three rows (p5i).
* A strap cut back 8 um at both memory edges of the back channel was left as a piece of met4 with no via, which the final report's connectivity check refused; such a strap is removed whole.
* With S 30 um from the east edge, the strip east of it took the encoder's pin buffers and spare groups, whose wires crossed both channels twice, and both channels ran over (p5b). S against the east edge moves the row gaps R2|R3 and D1|R4 30 um further onto the band. The encoder's ports then stand at the channels' ends. Split by the channels' widths, 8 of them at the back channel's end took it to 87 to 98 % (p5f); all 24 at the pin channel's end, at 1.5 tracks a pin, leave the back channel R3's traffic alone (p5g).
* The shelf cap moved the shelf's figure between 71 and 94 % with no trend (p5d to p5f): the figure follows the placement more than the cap, which stays 70 %.
* Routed, the pin channel over its tracks made the router take S's read data round the band: one net of 225 um ran 1,597 um, 802 um of it on met1, and reached a slew of 1.178 ns (p5i). Three rows beside each memory and none in the middle 8.1 um leave the middle's met1 to the wires (p5j).
* R0 is mirrored, so its port-1 pins face the west core edge, and their tie wires run along the margin to the shelf's rows; at 2.3 um one reached 1.105 ns (p5j). The west and east margins are 4.14 um again, as in release 1.5.
* One grid step more for the band (p5l) brings the back channel under 85 % and the pin channel under its tracks at S's mouth, for 0.6 points of utilization. At the same width the core stands at 1.48:1; a narrower one would put the ring pins in two gaps.
* Hold on scan paths under a heavy column net fell to +0.039 ns after routing with the flow's 0.15 ns margin; 0.22 ns gives +0.190 ns (p5m).

Channel mouths against release 1.5 (run p5m)
--------------------------------------------

===================================  ===============  ===============
Place                                Release 1.5      Release 1.6
===================================  ===============  ===============
S's back channel (traffic report)    69.9 %           84.6 %
Shelf above V, middle                75.7 %           72.1 %
S's pin channel at R4's west end     94.7 %           115.9 %
S's pin channel, S's west end        76.3 %           95.3 %
Gap V|D0, north mouth                140.7 %          53.0 %
Gap V|D0, south mouth                75.1 %           22.1 %
Gap R0|R1, south mouth               158.9 %          17.3 %
Gap R1|R2, south mouth               84.7 %           73.3 %
Gap R2|R3, south mouth               20.6 %           26.0 %
Gap D0|D1, north mouth               159.3 %          31.5 %
Gap D1|R4, north mouth               38.1 %           55.3 %
===================================  ===============  ===============

The one place over 100 % is S's pin channel at R4's west end. It carries S's 66 signals and R4's 19 from their pins, the encoder's 24 ports, S's clock and gate nets, and there the wires of the D1|R4 gap (R4's ten west-edge inputs and D1's ties) join it. The detailed router leaves no violation there, and sign-off's electrical check passes (run p5m).

Not checked
-----------

* Each run is one placement at the flow's seed; run record n1 shows a spread of up to 24 points between seeds at one mouth, so p5m's 84.6 % in the back channel has no margin against another seed.
* The track counts leave out the rows' rails and the straps' via stacks (design review, R8.1).

.. image:: p5_outline.png

The picture is the placement of run p5m.
