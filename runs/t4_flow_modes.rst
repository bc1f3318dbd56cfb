t4: the layout flow's constraints by mode
=========================================

The layout flow times one set of constraints through placement, the clock tree, its repairs and its final report. Up to commit 7c01979 that set left test_mode and scan_en free, while sign-off times function mode with both held at 0 and shift mode with both at 1 and a 40 ns period. Study t1 traced the flow's low final slack to paths from test_mode that sign-off never times. Commit 7dd2c10 makes the flow's constraints source the function mode's file, and adds a hook (flow/hooks/shift_mode.tcl) that loads the shift constraints after the tree's repair, repairs hold there, and loads the function constraints again. The final report repeats the shift check on the routed layout, where it only reports. This record repeats t1's comparison on the layouts built before and after that commit.

Runs
----

Each layout was built to the end with ``make final`` at 4 threads, and sign-off's slack check (``signoff run signoff/ivtc.toml -j 4 --only slack``) timed it.

* t4b, commit 7c01979. The flow reran from synthesis and gave the same DEF and netlist, byte for byte, as the build of that commit at 8 threads. Its sign-off figures are those of run f6.
* t4a, commit 7dd2c10. Synthesis reads the flow's constraints too, so its netlist changed as well (18,172 cells against 18,203).
* t4n, the flow of commit 7dd2c10 on the synthesis netlist of 7c01979, built in a work folder of its own and timed through a copy of the sign-off configuration whose files point there. It parts the effect of the flow's constraints from that of the new netlist.

Results
-------

Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, in ns. The flow's figures are those of its final report, and the shift check's are the lines that the hook writes (setup, then hold).

=====================================  ==========  ==========  ==========
Figure                                 t4b         t4n         t4a
=====================================  ==========  ==========  ==========
Flow, setup                            +0.452      +1.278      +1.557
Flow, hold                             +0.089      +0.101      +0.116
Sign-off function mode, setup          +1.375      +1.349      +1.634
Sign-off function mode, hold           +0.114      +0.092      +0.113
Flow less sign-off, setup              -0.923      -0.071      -0.077
Flow less sign-off, hold               -0.025      +0.009      +0.003
Sign-off shift mode, setup             +7.449      +6.171      +4.629
Sign-off shift mode, hold              +0.114      +0.092      +0.113
Flow's shift check after the tree      —           +6.324,     +4.660,
                                                   +0.133      +0.131
Flow's shift check, final report       —           +6.259,     +4.630,
                                                   +0.097      +0.116
=====================================  ==========  ==========  ==========

The worst endpoints:

===  ========  ======  ===================================  ===============================  =======
Run  Timer     Check   Endpoint                             Startpoint                       Slack
===  ========  ======  ===================================  ===============================  =======
t4b  flow      setup   u_ring.config_req/D                  test_mode                        +0.452
t4b  flow      hold    u_dec.u_mask.flag_a[45]/SCD          u_dec.u_mask.flag_a[44]          +0.089
t4b  sign-off  setup   u_rpath.pixel_data[8]/D              u_rpath.mix_first[0]             +1.375
t4b  sign-off  hold    u_rpath.in_data[5]/D                 rec_in_data[5]                   +0.114
t4n  flow      setup   u_rpath.pixel_data[9]/D              u_rpath.mix_second[0]            +1.278
t4n  flow      hold    u_dec.read_metrics[70]/SCD           u_dec.g_bank[4].metrics[169]     +0.101
t4n  sign-off  setup   u_rpath.pixel_data[9]/D              u_rpath.mix_second[0]            +1.349
t4n  sign-off  hold    u_dec.read_metrics[70]/SCD           u_dec.g_bank[4].metrics[169]     +0.092
t4a  flow      setup   u_dec.band_sum[3][31]/D              u_acc.u_store.read_data[0]       +1.557
t4a  flow      hold    u_dec.g_bank[7].metrics[99]/SCD      spare_g069_flop1                 +0.116
t4a  sign-off  setup   u_dec.read_edit[6]/D                 u_dec.launch_trellis[0]          +1.634
t4a  sign-off  hold    u_ring.in_data[24]/D                 ring_in_data[24]                 +0.113
===  ========  ======  ===================================  ===============================  =======

In t4a sign-off reads u_dec.band_sum[3][31] at +1.635 ns, 0.001 ns behind its worst, and the flow reads u_ring.in_data[24] at +0.121 ns. Shift mode's worst setup is a reset path in every run: core_rst_n through the synchronizer bypass to the ring's registers (u_ring.active_band_height[9] in t4b, u_ring.field_count[4] in t4n, u_ring.both_flags[6] in t4a), under the 12 ns bound.

Cause
-----

In t4b the flow's worst path starts at test_mode, enters the reset bypass multiplexer at its select, and ends at the ring's request flop under the 12 ns bound from core_clk to ring_clk. Sign-off never times it, because both modes hold test_mode constant:

.. code-block:: text

   Startpoint: test_mode (input port clocked by core_clk)
   Endpoint: u_ring.config_req$_DFFE_PP0P_
                             4.85    8.24 ^ input external delay
                                    10.90   data arrival time
                            12.00   12.00   max_delay
                                     0.45   slack (MET)

The repair after the tree chased the same class of paths. It began at -0.961 ns on spare_g060_flop1/SCE, a scan enable, and ended with u_ring.config_req as its worst endpoint, which the global-route repair worked on again. With the test pins held, the flow's worst endpoint in t4n is sign-off's own (u_rpath.pixel_data[9]), and the flow reads setup 0.07 ns low, as t1 found for register paths. The gap fell from 0.923 ns to 0.071 and 0.077 ns. Hold now agrees within 0.009 ns, where t4b's flow read 0.025 ns low on a different endpoint.

The repair's work:

==========================================  ===============  ===============  ===============
Repair                                      t4b              t4n              t4a
==========================================  ===============  ===============  ===============
After the tree, setup at start (ns)         -0.961           +0.680           +0.929
Buffers removed, cells resized              1,002, 2,279     1,004, 1,634     1,255, 1,821
Buffers inserted, pins swapped              483, 7           530, 69          733, 33
Area                                        -0.1 %           -0.1 %           -0.1 %
Hold buffers, function mode                 146              54               69
Hold buffers, shift mode                    —                6                9
Global route, setup: cells resized          0                0                146
Global route, setup: buffers in, out        8, 2             0, 0             0, 0
Global route, hold buffers (resized)        72 (20)          22 (1)           60 (4)
Hold buffers in all                         218              82               138
Standard cells without taps                 26,116           25,917           25,977
Standard-cell area with taps (um2)          416,052          414,858          415,679
==========================================  ===============  ===============  ===============

The repair after the tree sizes every path for slack and area even when nothing fails, so its counts stay large with nothing to repair. The global-route repair in t4b first tried config_req, took that attempt back, and then put 8 buffers on it. In the two runs with the new constraints no setup endpoint failed at either repair.

Shift mode's hold check found 9 endpoints (t4a) and 6 (t4n) between 0.121 and 0.13 ns, all on scan data pins, after function mode's repair had brought function mode to 0.130 ns. Why shift mode reads those pins up to 0.009 ns lower was not looked into.

Costs
-----

* Shift mode's setup margin fell from +7.449 to +6.171 ns (t4n) and +4.629 ns (t4a), because the repairs no longer see the reset bypass, which only shift mode times. The hook checks shift setup but repairs only hold. The flow's final shift check reads it within 0.09 ns of sign-off (+4.630 against +4.629 ns in t4a).
* Sign-off's setup moved from +1.375 to +1.349 ns (t4n) with the old netlist, and to +1.634 ns (t4a) with the new one. We take the 0.285 ns between t4n and t4a to be the netlist's and the placement's, not a gain of the constraints.
* Hold at ff stays the thinnest margin and moves by up to 0.022 ns from layout to layout (+0.092 to +0.114 ns).

Checks of the hook
------------------

The hook was also sourced into sessions of its own on t4b's databases. With HOLD_SLACK_MARGIN at 0.3 ns it found 7,360 shift-mode endpoints below the margin and inserted 6,577 buffers, and on the routed layout it reported and changed nothing. A copy of the constraints with 0.5 ns of hold uncertainty read -0.361 ns and gave the warning, and a missing shift file stopped the session with an error. Loading the function constraints, then the shift ones, then the function ones again gave the first figures exactly (+1.592 and +0.118 ns on t4b's tree database), and the shift figures matched a session that loaded only the shift constraints.

Not checked
-----------

Only sign-off's slack check was run. DRC is the router's count (0 in every run). The equivalence and RTL checks of t4a's new netlist, the clock and electrical checks, and the typical corner were not run or compared. The released layout of run f6 was built before this change, and a rebuild from commit 7dd2c10 gives layout t4a, which has had no full sign-off. scan_en switching between shift and capture is still timed in no mode.

On the base of release 1.3 (run t4k)
------------------------------------

Run k1 is the base with the designed clock tree and the shelf's caps, at commit 120392b, timed by its whole sign-off. Run t4k sets the flow's final report of that layout beside it.

==========================================  ===============  ===============
Figure                                      t4b (release     t4k (base of
                                            1.2's flow)      release 1.3)
==========================================  ===============  ===============
Flow's final worst setup at ss              +0.452 ns        +1.326 ns
Sign-off's worst setup at ss, function      +1.375 ns        +1.375 ns
Difference                                  0.923 ns         0.049 ns
Flow's final worst hold at ff               +0.089 ns        +0.105 ns
Sign-off's worst hold at ff                 +0.114 ns        +0.114 ns
Flow's shift check, final (setup / hold)    —                +3.889 / +0.105 ns
Sign-off's setup in shift mode at ss        +7.449 ns        +3.831 ns
Repair after the tree: test pins' nets      —                1,881 buffers in 1,756 nets
Repair after the tree: buffers out, in      1,002, 483       1,368, 887
Repair after the tree: cells resized        2,279            4,881
Repair after the tree: area                 -0.1 %           +0.4 % and +0.2 %
Hold buffers, function and shift mode       146, —           94, 2
Hold buffers at global route                72               26
==========================================  ===============  ===============

The flow now reads within 0.05 ns of sign-off at ss and within 0.01 ns at ff. The repair of the test pins' nets, which both modes hold constant so that no timer sees them, is new: with function mode in the flow, placement's repair had passed over scan_en's tree and sign-off found 108 SCE pins at 1.299 ns against the 1 ns limit (run record k1). The hook before placement's repair and the post-tree repair now run with those pins free; the post-tree one also repairs other nets within its 60 % slew margin, which is most of the 1,881 buffers.
