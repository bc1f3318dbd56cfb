r18: closed layout at BANDS = 10
================================

After resynthesis at BANDS = 10 the clock tree grew to 3.38 to 3.55 ns when the tree builder was given 300 um buffer spacing, and the own check failed insertion at 4.07 ns. The spacing setting was dropped, and the tree was limited to buf_4 to buf_16 (3.27 ns). A skew bound on the tree builder raised the insertion to 3.57 to 3.73 ns at 0 to 0.7 ns of bound, so the stock tree stays, and the trunk nets get double width and spacing on met3 and met4 after the tree is built.

Global-route layer adjustments of 0.45 and 0.35 on met1 and met2 left 186 edges over the adjusted capacity. 0.35, 0.3, 0.15 and 0.15 on met1 to met4 left 92, and after the memory-input buffers 414 edges, all with free tracks, and the detailed router finished with no marker.

============================  =========================  =========================
Figure                        r1 (BANDS 8)               r18 (BANDS 10)
============================  =========================  =========================
Router DRC                    120                        0
Antenna violations            3                          0
Flow WNS / TNS / hold WNS     +0.273 / 0 / +0.092 ns     +0.313 / 0 / +0.111 ns
Sign-off setup, func ss       +1.873 ns                  +1.293 ns
Sign-off hold, ff             +0.097 ns                  +0.087 ns
core_clk insertion, ss        3.108 ns                   3.181 ns
core_clk skew, ss / ff        0.353 / 0.173              0.345 / 0.117 ns
Cells with taps               37,731                     38,232
Standard-cell area            410,594 um2                413,112 um2
============================  =========================  =========================

The 38,232 cells hold 13,277 taps, 482 antenna diodes, 820 clock buffers and 336 memory-input buffers. Hold at ff has the least margin (0.087 ns), and the insertion delay moved between 2.5 and 3.5 ns across netlist changes, so the clock check is read after every resynthesis.
