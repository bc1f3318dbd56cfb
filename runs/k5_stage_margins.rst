k5: the clock stages in the outline of release 1.6
===================================================

Release 1.5's tree (run record k4) left 17 ps under the pin's stage budget and 18 ps under the taps', and its density rebuild put a metric bank's gate copy at 0.732 ns against 0.70 ns. Rebuilt unchanged in the floorplan of run p5g, the tree broke the taps' budget on the base itself. The trials below were routed on p5g's placement and read by the clock check (``make clock-report``) at ss.

==== ======================================  =====  =====  =====  ======  =====  =========  ======================
Run  Change from release 1.5's settings       Pin    Root   Spine  Column  Tap    Insertion  Result
==== ======================================  =====  =====  =====  ======  =====  =========  ======================
k5a  none                                     0.228  0.580  0.507  0.643   0.709  3.003      tap over its budget
k5b  gate copies split at 0.45 ns             0.227  0.579  0.515  0.649   0.715  3.008      tap over its budget
k5c  roots clkbuf_16 and clkbuf_8, 3:1        0.207  0.651  0.544  0.648   0.731  3.035      root and tap over
k5d  column drivers split at 0.45 ns          0.227  0.593  0.517  0.615   0.705  3.018      tap over its budget
k5e  columns at 0.40 ns, copies at 0.45 ns    0.227  0.575  0.589  0.610   0.670  2.953      within, tap 30 ps
k5f  column drivers split at 0.40 ns          0.228  0.560  0.580  0.575   0.633  2.894      within
k5g  columns at 0.45 ns, 3 leaves a copy      0.227  0.576  0.570  0.634   0.603  2.890      within
==== ======================================  =====  =====  =====  ======  =====  =========  ======================

Budgets at ss: pin 0.25, root 0.65, spine 0.65, column 0.75, tap 0.70 ns; insertion 3.2 ns. k5a's worst tap was a copy of the ring's shadow gate, 180 um from its column driver, whose column net had 49 loads; the worst copies of the metric banks stood at 150 um under a column of 39 loads. A copy's stage rides on the edge that it gets from its column net, so splitting the copies' own loads (k5b) did not help, and splitting the column drivers did (k5d to k5f). k5g reached the same with more copies. The release takes k5f: column drivers split at 0.40 ns of estimated stage, every other setting as in release 1.5 (commit dcd7867).

Smaller roots cut the pin's stage (k5c, as in run k4h), but a clkbuf_8 root over a quarter of the spine broke the root's budget, so the roots stay two clkbuf_16. The pin's stage is the constraints' buf_2 on the port driving both roots' inputs, 14.9 fF, and keeps 22 to 23 ps under its budget, short of the 30 ps aim.

On the release floorplan
------------------------

The floorplan changed after these trials (runs p5h to p5m). On p5m's routed base and on its rebuild at a placement density of 0.64, 0.02 over the 0.62 that the placer takes (``make clock-dense``):

==========================  ============  =========  =============
Stage at ss (ns)            Budget        Base       Density 0.64
==========================  ============  =========  =============
Pin                         0.25          0.227      0.228
Root                        0.65          0.580      0.591
Spine driver                0.65          0.585      0.562
Column driver               0.75          0.604      0.572
Tap (buffer or gate copy)   0.70          0.590      0.595
Leaf                        0.70          0.459      0.464
Pads                        0.85          0.481      0.377
Leaf net                    0.05          0.016      0.013
Insertion at ss             3.2           2.974      2.897
Skew at ss and ff           0.7           0.591 / 0.245  0.519 / 0.222
==========================  ============  =========  =============

Every stage is within its budget in both, and every stage but the pin's keeps at least 65 ps. The rebuild moves the insertion by 0.077 ns and the skew by 0.072 ns, within 0.1 ns. The release build's figures are in run record f10.
