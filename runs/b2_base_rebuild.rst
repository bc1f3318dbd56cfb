b2: the rebuilt base
====================

Run b2 is the whole sign-off of the base after synthesis and layout were run again for five changes. The layout is that of commit 8e4f270, the last commit touching rtl/ or flow/ before the sign-off wrote its report (14:03). That commit adds only the respin's scripts under flow/respin, so the base's own inputs are those of commit 5b0cb70. The layout's files were written before these two commits were made, and the RTL that the sign-off read is identical to theirs.

Changes
-------

* The ring side of the status handshake also resets with the core (RTL of the ring node), for fault V1 (Design review, section Found in verification), which the bench's status checker found in the ``resets`` case.
* The decoder selects the launched trellis's band flags a cycle ahead into ``launch_flags`` (RTL of the decoder), for review case R3.1 (Design review, section Review of the respin plan), after the first splice cut of run e1 missed setup by 2.198 ns at ss.
* HOLD_SLACK_MARGIN is 0.13 ns in place of 0.1 ns, because study t2 found that the flow reads the thinnest hold endpoints at ff 0.020 to 0.029 ns above sign-off.
* Memory input buffers are buf_8 in place of buf_2 (post-tree hook), because study t3 found the switching memory pins up to 9.1 times the end of their slew tables at ss.
* Every spare group beyond the covering grid goes to the decoder, since the respin trials of run e1 took some forty spare cells in its add-compare-select and search stages and found the nearest free cells up to 250 um away.

Result
------

Every check passed except the record, and the goals are open on the die area, with the reason that the configuration gives:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 180 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail die_area_um2: 3.0524e+06 (at most 2.83e+06) [open: 3,052,410 um2 (run f2) ...]
   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 7450, recorded as 7452 (within 0.02)
           fail setup_slack_ns: 1.9175, recorded as 1.293 (within 0.242)
   SIGNOFF FAIL ivtc (not signed off): 28 passed; failed: record; open: goals; not applicable: frozen, rebuilt, levels, faults

The record check compares the figures with those recorded for run f2, and failed only because two figures moved: setup at ss from +1.293 to +1.917 ns, and the excepted endpoints from 7,452 to 7,450. No check failed against a limit. The row will be recorded again at the final run from a clean clone.

Setup at ss is no longer limited by the decoder's sum over the bands. ``u_dec.total_sum[3][30]`` now has +2.577 ns, and the limit is the edit adder (``u_dec.launch_trellis[2]`` to ``u_dec.read_edit[7]``) at +1.917 ns, which was +1.925 ns in run f2. That is the path that the respin's splice joins. Hold at ff is no longer limited by the ring inputs, and the thinnest endpoints are now the west inputs of the detection front end (run record t2).

The flow's own final report reads -0.30 ns of setup (TNS -3.92 ns, 48 endpoints) on a path from ``test_mode`` to ``u_ring.config_req`` under the 12 ns bound. Sign-off holds ``test_mode`` constant in both modes and does not time it (run record t1). Its hold figure is +0.11 ns.

==================================  ===========================================  ===========================================
Figure                              f2 (de4ac67)                                 b2 (8e4f270)
==================================  ===========================================  ===========================================
Setup, func ss                      +1.293 ns (u_dec.total_sum[3][30])           +1.917 ns (u_dec.read_edit[7])
Setup, shift ss                     +7.576 ns                                    +7.606 ns
Hold, ff                            +0.087 ns                                    +0.109 ns
Hold, ss                            +0.450 ns                                    +0.515 ns
Worst hold path at ff               ring_in_data[23] to u_ring.in_data[23],      det_in_data[16] to u_det.spare_data[16],
                                    port (ring input)                            port (west input of detection)
core_clk insertion, ss / ff         2.862 / 1.046 ns (a)                         2.936 / 1.087 ns
core_clk skew                       0.282 ns (a)                                 0.249 ns
IR drop, worst rail                 0.69 %                                       0.69 % (12.4 mV)
Power at the workload               74.96 mW                                     74.67 mW
Placed cells, without / with taps   24,955 / 38,232                              25,223 / 38,500
Cell area, without / with taps      396,500 / 413,112 um2                        397,843 / 414,455 um2
Spare groups (cells)                113 (904)                                    112 (896)
Spare share of the cell area        2.78 %                                       2.75 %
Spare groups by the decoder (b)     36                                           42
Worst switching memory pin, ss      0.365 ns, u_acc.u_store.u_macro/din0[13]     0.215 ns, u_rpath.u_line0.u_macro/clk0
Worst buffered memory input, ss     same pin                                     0.115 ns, u_acc.u_store.u_macro/din0[3]
Worst switching memory pin, ff      0.149 ns, u_acc.u_store.u_macro/din0[13]     0.098 ns, u_rpath.u_line0.u_macro/clk0
Worst buffered memory input, ff     same pin                                     0.050 ns, u_acc.u_store.u_macro/din0[3]
Wire length                         1,715,590 um                                 1,708,116 um
Synthesized cells                   18,161                                       18,194
Flow's worst setup (own report)     +0.313 ns (run r18)                          -0.30 ns (test_mode path)
==================================  ===========================================  ===========================================

(a) Run f2's own report was replaced by this run. These two figures come from an earlier partial sign-off (clock, slack, electrical and antenna checks) whose setup and hold equal run f2's to the last digit.

(b) Groups whose neighbouring cells, in a 60 um square around the group, are mostly the decoder's. The reconstructor datapath fell from 20 to 12 groups on the same count. This is an estimate from cell positions, not from the flow's assignment.

Placed cells, cell areas and spare figures were counted on the two final databases with OpenROAD. Memory pin slews were measured as in study t3, and their figures are given in run record t3. Every other figure is from the sign-off's reports. With buf_8 the buffered inputs are no longer the worst switching memory pins. The gated clock pins, driven by sdlclkp_1, now are, and they did not move.

Not checked
-----------

* The 6_final.gds in the flow's results was rewritten at 14:30, after this run, and no longer matches the GDS that the sign-off's DRC and LVS read (its hash is in report.json). The DEF still matches.
* Why ``total_sum[3][30]`` gained 1.28 ns was not traced.
* Only the flow's worst setup path was read. The other 47 endpoints that it counts as violating were assumed to start at ``test_mode`` as well.
* Run f2's clock figures were not measured on its own layout (note a).
