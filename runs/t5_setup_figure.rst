t5: the setup figure that did not move
======================================

Sign-off's worst setup slack of the base, function mode at ss_100C_1v60, reads +1.375 ns in five runs: f5 (commit bf3c8e3), f6 (96aac6f), t4b (7c01979), k1 (120392b, layout of 8c7ee7a) and f7 (821a53b). Between f6 and k1 the base gained the designed core_clk tree and the shelf's placement caps. Hold at ff_n40C_1v95 reads +0.114 ns in the same five runs. This study names the path behind each figure and finds why it repeats. No design, flow, constraint or sign-off file was changed.

Sources
-------

* f6 and f7 were read from their own sign-off output: the slack items of the report, ``timing/func/<corner>/setup.rpt`` and ``hold.rpt``, and the table of every endpoint's slack beside them (``sta.tsv``).
* k1 was read from the output of its whole sign-off. Its final DEF and synthesis netlist have the same SHA-256 as f7's (9611994b and f1db20c5), and every figure is f7's. An earlier sign-off output of the k1 series belongs to an intermediate build, which failed the electrical and clock checks on faults that run record k1 lists. It reads +1.696 ns (to u_dec.read_edit[6]) and +0.106 ns, so it is not run k1's layout.
* f5 and t4b were rebuilt. Each commit was checked out in a worktree of its own with an empty build folder, built with ``make final FLOW_THREADS=4`` (70 s) and timed with ``signoff run signoff/ivtc.toml -j 4 --only timing`` (125 s). Both builds gave the DEF and netlist of f6's layout (d8aad5da and 67a80253). At ss and at ff, every endpoint in ``sta.tsv`` has exactly f6's slack. These runs read SIGNOFF PARTIAL, since only the timing checks ran:

  .. code-block:: text

     figures: period_ns=12.12 setup_slack_ns=1.3754 hold_slack_ns=0.11413 timed_endpoints=48012 exceptions=8 excepted_endpoints=7454 max_delays_ns=12

* Our own OpenSTA session (inside OpenROAD, 2 threads) loaded the f6 and f7 databases with sign-off's extraction at ss and sourced the function-mode constraints as sign-off does. With propagated clocks it repeats sign-off's worst setup to the sixth decimal (+1.375399 and +1.374890 ns). It was then run again with ideal clocks (section Reading the figure).

Two layouts, two paths
----------------------

The five runs have only two layouts. Commits 96aac6f and 7c01979 change no RTL, constraint or layout script of bf3c8e3, so f5, f6 and t4b share one layout. The commits from 8c7ee7a to 821a53b change only the respin's stages, the picture and the reports, so k1 and f7 share the other. Within each group the figure repeats because the flow rebuilds the same layout byte for byte. Between the groups the figure is not the same to five digits. The sign-off record that f5 and f6 wrote to runs/signoff.csv holds 1.3754, f7's holds 1.37489, and the run table shows both as +1.375.

Setup at ss_100C_1v60, function mode. Each path runs in group core_clk, from a rising edge to the next rising edge:

=====  ========  ==============================  ==========  ===========================  =============================
Run    Commit    Read from                       Slack (ns)  Startpoint                   Endpoint
=====  ========  ==============================  ==========  ===========================  =============================
f5     bf3c8e3   rebuilt, sign-off timing        +1.375399   u_rpath.mix_first[0]         u_rpath.pixel_data[8]/D
f6     96aac6f   release 1.2's sign-off          +1.375399   u_rpath.mix_first[0]         u_rpath.pixel_data[8]/D
t4b    7c01979   rebuilt, sign-off timing        +1.375399   u_rpath.mix_first[0]         u_rpath.pixel_data[8]/D
k1     120392b   k1's sign-off                   +1.374890   u_acc.r1_column[0]           u_acc.acc[1][1][29]/D
f7     821a53b   release 1.3's sign-off          +1.374890   u_acc.r1_column[0]           u_acc.acc[1][1][29]/D
=====  ========  ==============================  ==========  ===========================  =============================

Hold at ff_n40C_1v95, function mode. Shift mode gives the same paths:

==================  ==========  ====================================  ============================
Runs                Slack (ns)  Startpoint                            Endpoint
==================  ==========  ====================================  ============================
f5, f6, t4b         +0.114128   rec_in_data[5] (input, core_clk)      u_rpath.in_data[5]/D
k1, f7              +0.114155   ring_in_data[23] (input, ring_clk)    u_ring.in_data[23]/D
==================  ==========  ====================================  ============================

The report's slack items setup/func/ss_100C_1v60 and hold/func/ff_n40C_1v95 name these paths, and ``setup.rpt`` and ``hold.rpt`` give them in full.

The two setup paths
-------------------

In f6 the path is the reconstruction path's mean of two lines, ``(mix_first + mix_second + 1) >> 1``. Bit 0 of mix_first enters the carry and ripples through nine full adders to pixel_data[8]:

.. code-block:: text

                       3.2138 ^ u_rpath.mix_first[0]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
       0.7460    5.2850 v _18933_/COUT (sky130_fd_sc_hd__fa_2)
       1.0201   12.4073 v _18941_/SUM (sky130_fd_sc_hd__fa_1)
                14.9056 ^ u_rpath.pixel_data[8]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_4)
      -0.3600   14.5456   clock uncertainty
       0.1364   14.6821   clock reconvergence pessimism
      -0.8993   13.7828   library setup time
                 1.3754   slack (MET)

In f7 the path is the region accumulator's update. r1_column selects the column's accumulator, and the 32-bit sum reaches bit 29 of acc[1][1]:

.. code-block:: text

                       2.7838 ^ u_acc.r1_column[0]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
       0.7490    7.1110 v _16697_/COUT (sky130_fd_sc_hd__fa_2)
       0.3384   11.7031 v _16866_/X (sky130_fd_sc_hd__xor2_1)
                14.4867 ^ u_acc.acc[1][1][29]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
      -0.3600   14.1267   clock uncertainty
       0.1346   14.2613   clock reconvergence pessimism
      -0.9012   13.3601   library setup time
                 1.3749   slack (MET)

==========================================  ============  ============
Part of the path (ns)                       f5, f6, t4b   k1, f7
==========================================  ============  ============
Launch clock at the startpoint              3.2138        2.7838
Data path                                   9.1936        9.2014
Capture clock, less the period              2.7856        2.3667
Capture ahead of launch                     0.4282        0.4171
Reconvergence credit                        0.1364        0.1346
Setup time                                  0.8993        0.9012
Slack                                       +1.3754       +1.3749
==========================================  ============  ============

Nothing in the design or the constraints holds either slack at a fixed value. Both are register-to-register paths inside one clock domain, with no port, memory pin or exception on them. Their slack depends on the logic's placement, on the repair's sizing and on the skew between the two registers. The function-mode constraints were the same in f6, k1 and f7 (ivtc_func.sdc, efe51e37). Each worst endpoint moved by at least 0.2 ns in the other layout:

==============================  ================  ================
Endpoint, setup at ss (ns)      f5, f6, t4b       k1, f7
==============================  ================  ================
u_rpath.pixel_data[8]/D         +1.375            +1.575
u_acc.acc[1][1][29]/D           +2.690            +1.375
u_dec.read_edit[6]/D            +2.050            +1.414
u_dec.total_sum[3][31]/D        +1.707            +1.493
==============================  ================  ================

Other layouts of the same RTL and constraints read other figures as well. t4n reads +1.349 ns and t4a +1.634 ns (run record t4), and the intermediate build of the k1 series reads +1.696 ns. The accumulator path lost 1.315 ns between the two layouts, and the mean of two lines gained 0.200 ns. That the two worst paths end 0.0005 ns apart is chance, and the run table's three decimals make it look like one figure.

Hold at ff
----------

Hold also comes from two different paths, on two clocks, 0.03 ps apart. Here a common cause pulls the figure toward one value, as run record t2 found. Both paths run from an input port through its input buffer to the interface's first register, with no hold buffer. The -min input delay of 0 counts from the early clock arrival at the reference register of the port budget, and the capture register's clock is taken late:

==========================================  ==================  ==================
Part of the path (ns)                       f5, f6, t4b         k1, f7
==========================================  ==================  ==================
Reference register, early arrival           1.0616              0.5756
Port and input buffer                       0.1804 (buf_1)      0.1637 (buf_2)
Capture register, late arrival              1.1908              0.6581
Hold uncertainty                            0.05                0.05
Hold time                                   -0.1129             -0.0830
Slack                                       +0.1141             +0.1142
==========================================  ==================  ==================

The flow repairs hold to HOLD_SLACK_MARGIN = 0.13 ns in its own view, and at these ports its view reads above sign-off's. Its final report times f7's path at +0.13 ns, with its reference register at 0.60 ns where sign-off's is at 0.576 ns. The repair therefore leaves a group of endpoints just above 0.13 ns in the flow's view. At sign-off, 19 endpoints (f6) and 24 (f7) are below 0.13 ns, and 110 and 109 are below 0.15 ns. The worst hold is the low edge of that group, which is why every sign-off of the base since the margin was raised has read between +0.092 and +0.121 ns (b2, f4, a10, f5 to f7, t4n and t4a in the run table). The endpoints still trade places: rec_in_data[5] reads +0.139 ns on the k1 layout, and ring_in_data[23] reads +0.170 ns on f6's. The match to 0.03 ps is chance on top of the margin.

Reading the figure
------------------

In both layouts the worst setup path is register to register, so the worst register-to-register figure is the headline itself. The worst of each class at ss, from sign-off's ``sta.tsv``:

======================  ========================================================  ========================================================
Class                   f6                                                        f7
======================  ========================================================  ========================================================
Register to register    +1.375 (u_rpath.mix_first[0] to pixel_data[8])            +1.375 (u_acc.r1_column[0] to acc[1][1][29])
Input port              +1.577 (enc_out_ready to u_rpath.rec_in_ready)            +2.059 (the same)
Memory pins             +2.711 (u_acc.r1_band[3] to u_det.u_line0 addr0[4])       +3.124 (u_acc.r1_band[3] to u_det.u_line0 addr0[6])
Output port             +3.159 (u_rpath.rec_in_ready to rec_in_ready)             +3.310 (u_rpath.enc_out_data[17] to its port)
Recovery                +7.442                                                    +4.088
======================  ========================================================  ========================================================

Two other measures show what the single figure hides:

* **Slack with ideal clocks.** Our OpenSTA session kept sign-off's extraction, derates and 0.36 ns setup uncertainty, and left the clocks ideal. The worst register-to-register slack is then +1.711 ns in f6 (the same pixel_data[8] path) and +1.394 ns in f7, from u_acc.u_store.read_data[2] to u_dec.total_sum[3][31], which sign-off reads at +1.493 ns. The logic's own margin fell by 0.317 ns at the k1 base while the sign-off figure stayed the same. With ideal clocks the accumulator path reads +2.858 ns in f6 and +1.671 ns in f7, so its data path grew by 1.18 ns, and k1's tree takes another 0.297 ns from it. The mean of two lines reads +1.711 and +1.691 ns, so its gain at sign-off came from the tree alone.
* **The crowd near the worst.** Counted over timed data pins with a setup check (20,748 in f6, 21,519 in f7):

  ============================================  ==========  ==========
  Setup at ss                                   f6          f7
  ============================================  ==========  ==========
  Pins within 0.1 ns of the worst (included)    1           20
  Pins within 0.25 ns of the worst (included)   4           46
  Pins below +2.0 ns                            23          148
  Slack of the 10th pin                         +1.817      +1.442
  Slack of the 100th pin                        +2.265      +1.848
  ============================================  ==========  ==========

We therefore read a setup figure together with its path. A run record that compares setup between layouts gives five digits, the startpoint and endpoint from sign-off's slack item, the ideal-clock register-to-register slack and the number of pins within 0.25 ns of the worst. Equal figures on different paths say nothing about whether the layout held its margin. The same applies to hold, where the repair margin holds the figure near +0.11 ns whatever the endpoint.

Not checked
-----------

k1 was not rebuilt, and its figures come from its sign-off output, whose layout hashes match f7's. The ideal-clock figures come from our own session, not from sign-off, and cover setup at ss in function mode only. With ideal clocks the port budgets count from the clock's edge. Shift mode's setup and the typical corner were not examined, nor were the respins, of which e3 and e4 read +1.37312 ns, a third figure close to these. Why the k1 base's flow left the accumulator path 1.3 ns slower was not traced. The run table gets no row for t5, because this study made no new layout and its rebuilds repeat runs f5 and t4b figure for figure.
