t1: worst paths of run f2 and the flow's timer against sign-off
================================================================

This study reads the timing of run f2 (layout of commit de4ac67) without changing the layout. The sign-off figures come from that run's reports. The flow's figures were repeated in OpenSTA (inside OpenROAD, 4 threads) on sign-off's copy of the final database, once with the flow's written constraints and extraction and once with sign-off's, and then with each half swapped. The repeats match both reports: +0.316 ns against the flow's +0.313 ns, and +1.293 ns against sign-off's +1.293 ns.

Worst paths
-----------

Classes are memory read (from an SRAM data output), memory input (into an SRAM pin), ACS (the decoder's metric banks and add-compare-select pipeline), port, crossing (between core_clk and ring_clk under the 12 ns bound), scan (scan data pins and scan ports), reset (recovery and removal) and other. A clock-gate enable is its own class (gate).

Setup at ss_100C_1v60, the worst endpoint of each class:

===========  ============  =================================  ================================  ========
Mode         Class         Startpoint                         Endpoint                          Slack
===========  ============  =================================  ================================  ========
func         other         u_dec.total_sum[0][0]              u_dec.total_sum[3][30]/D          +1.293
func         port          enc_out_ready                      u_rpath.rec_in_ready/D            +1.504
func         ACS           u_dec.launch_trellis[2]            u_dec.read_edit[7]/D              +1.925
func         gate          u_rpath.line[0]                    u_rpath.u_line4.u_gate/GATE       +2.843
func         memory input  u_rpath.line[0]                    u_rpath.u_line4.u_macro/csb0      +2.905
func         memory read   u_rpath.u_line3.u_macro/dout0[1]   u_rpath.u_line3.read_data[1]/D    +4.265
func         scan          u_acc.acc[4][2][24]                scan_out[0]                       +4.880
func         reset         u_core_reset.second                u_dec.g_bank[7].metrics[128]      +7.624
func         crossing      u_ring.config_held[95]             u_ring.cfg_field_height[10]/D     +9.046
shift        reset         core_rst_n                         u_ring.config_req/D               +7.576
shift        crossing      u_ring.config_held[95]             u_ring.cfg_field_height[10]/D     +9.046
shift        memory read   u_rpath.u_line3.u_macro/dout0[1]   u_rpath.u_line3.read_data[1]/D    +18.205
shift        scan          scan_in[8]                         u_ring.config_held[50]/SCD        +21.422
===========  ============  =================================  ================================  ========

The function-mode limit is the decoder's sum over all bands for the global trellis (``total_sum``), 25 cells deep with five full adders. In shift mode the 40 ns period leaves only the 12 ns bounds: the reset pin, which test_mode lets straight through to the ring's request flop, and the config transfer.

Hold, the worst endpoint of each class. Func and shift give the same figures at both corners, because the scan data pins are timed in both, except that shift has no reset paths:

=========  ============  =================================  ================================  ========
Corner     Class         Startpoint                         Endpoint                          Slack
=========  ============  =================================  ================================  ========
ff         port          ring_in_data[23]                   u_ring.in_data[23]/D              +0.087
ff         scan          u_dec.g_bank[8].metrics[102]       u_dec.read_metrics[101]/SCD       +0.097
ff         other         u_dec.trace_trellis[3]             u_dec.tag1_trellis[3]/D           +0.137
ff         ACS           u_dec.new_metrics[148]             u_dec.g_bank[5].metrics[148]/D    +0.220
ff         reset         u_ring.u_core_flag.second          u_ring.restart_due/SET_B          +0.245
ff         gate          u_det.u_line1.read_pending         clockgate$_16/GATE                +0.265
ff         memory input  u_dec.new_trellis[3]               u_dec.u_survivors.u_macro/addr0   +0.317
ff         memory read   u_rpath.u_line1.u_macro/dout0[7]   u_rpath.u_line1.read_data[7]/D    +6.224
ss         port          ring_in_data[23]                   u_ring.in_data[23]/D              +0.450
ss         scan          scan_in[6]                         u_acc.u_store.read_pending/SCD    +0.579
ss         other         u_dec.trace_trellis[3]             u_dec.tag1_trellis[3]/D           +0.681
ss         ACS           u_dec.new_metrics[148]             u_dec.g_bank[5].metrics[148]/D    +0.828
=========  ============  =================================  ================================  ========

Crossings have no hold check (false path between the clocks). Hold causes are taken up in run record t2.

Why the flow reads +0.313 ns
----------------------------

The flow's worst path is not one that sign-off times. It starts at test_mode, which the flow's constraints leave free, and ends at the ring's request flop under the 12 ns bound from core_clk to ring_clk:

.. code-block:: text

   Startpoint: test_mode (input port clocked by core_clk)
   Endpoint: u_ring.config_req$_DFFE_PP0P_
                             4.85    8.02 v input external delay
                                    11.05   data arrival time
                            12.00   12.00   max_delay
                                     0.31   slack (MET)

Sign-off holds test_mode and scan_en by case analysis in both modes (0 in func, 1 in shift), so none of the 11,557 endpoints whose worst flow path starts at those two pins is timed there. Without them the flow's worst is the same endpoint as sign-off's, u_dec.total_sum[3][30], at +1.120 ns. The flow's repair after global routing also worked on that test_mode path (61 resized cells and 50 buffers, with u_ring.config_req as the worst endpoint in every round).

The remaining 0.173 ns on u_dec.total_sum[3][30] is all parasitics. Swapping the halves gives:

============================================  ===========================
Constraints and extraction                    Setup slack, total_sum[3][30]
============================================  ===========================
Flow SDC, flow extraction (flow report)       +1.120 ns
Flow SDC, sign-off extraction at ss           +1.293 ns
Sign-off SDC, flow extraction                 +1.120 ns
Sign-off SDC and extraction (sign-off)        +1.293 ns
============================================  ===========================

On that path the flow's data path is 0.126 ns slower (9.750 against 9.624 ns from clock pin to D), and its capture clock 0.054 ns earlier (14.719 against 14.773 ns). Launch latency (2.972 against 2.980 ns), clock reconvergence credit (0.125 ns), setup time (0.641 ns) and uncertainty (0.36 ns) agree.

The two extractions differ in their rules. The flow's final report extracts once with the platform's pattern rules and uses that one file at both corners. Sign-off extracts each corner afresh with the kit's rules for that corner (max at ss, min at ff) and its own via resistances. Over all 24,534 nets the flow's total capacitance is 2.7% higher than sign-off's at ss, and per net sign-off's is lower by a median of 11% (sign-off over flow: median 0.89, 10th to 90th percentile 0.72 to 1.03). At ff sign-off uses the min rules, and its nets are 28% lighter (median 0.72) than the flow's single extraction. Examples:

=================================  ==============  ================  ================
Net                                Flow (fF)       Sign-off ss (fF)  Sign-off ff (fF)
=================================  ==============  ================  ================
u_dec.total_sum[0][0]              9.04            7.55              —
clknet_leaf_310_core_clk           20.14           16.65             —
_08257_ (remap6418/Y)              31.82           36.37             30.16
_01783_ (_12237_/X)                3.71            3.23              2.61
=================================  ==============  ================  ================

Every other term is the same in both timers. Both read clocks.sdc, so the 5% cell and net derates, the 10% on the memories and the uncertainties (0.36 and 0.05 ns) are identical, and both propagate the built tree. SETUP_SLACK_MARGIN (0.05 ns) and HOLD_SLACK_MARGIN (0.1 ns) are targets of the repair and do not enter a reported slack. The flow's run-time memory views differ only in lacking the 0.04 ns pin limit, which moves no slack. The false paths and bounds come from the same crossings.sdc. The port budgets count from a different reference register in each timer (u_dec.search_metric[0][6] in the flow, u_acc.copy[0][3][20] at ss and u_dec.g_bank[4] at ff in sign-off), which moved port slacks by up to 0.05 ns with the flow's extraction and by at most 0.009 ns with sign-off's.

The flow is therefore the pessimistic timer for setup, by a median of 0.068 ns over the 546 endpoints below 3 ns at sign-off (range 0.229 ns pessimistic to 0.182 ns optimistic). The optimistic ones are few (23, most under 0.025 ns). The largest are on the fanout of u_rpath.line[0] to the line buffers' clock gates and chip selects (0.176 to 0.182 ns) and on rec_in_sof to u_rpath.in_start (0.120 ns), where sign-off's extraction gives the nets more delay. For hold at ff the flow is optimistic, because its ff timing keeps the heavier single extraction: by a median of 0.012 ns over the 7,659 endpoints below 0.3 ns, 0.020 to 0.029 ns at the worst endpoints, and 0.066 ns at most. Its hold figure, +0.111 ns at u_ring.in_data[16], is +0.090 ns at sign-off, and sign-off's worst, +0.087 ns at bit 23, reads +0.112 ns in the flow.

Reading a flow slack
--------------------

The respin's changes will be timed by the flow's timer. Its figures read against sign-off as follows.

* Paths that start at test_mode or scan_en are never timed at sign-off. Leave them out of the flow's worst slack.
* A flow setup slack s at ss means about s + 0.07 ns at sign-off, and never less than s - 0.18 ns in this layout. A new path with at least 0.2 ns in the flow is safe.
* A flow hold slack h at ff means about h - 0.03 ns at sign-off on the thin paths, and never less than h - 0.07 ns in this layout.
* Timed with sign-off's own per-corner extraction (read_spef of the sign-off parasitics for each corner), the flow's constraints give sign-off's slacks within 0.009 ns for setup and 0.011 ns for hold, the rest being the port reference register. The respin's check should be run that way.

Not checked
-----------

The repeat used sign-off's copy of the final database, because the flow's own database is of a newer schema than the OpenROAD build here reads. Its netlist and wiring are the same layout, and both reports were matched. The typical corner was not compared. scan_en switching between shift and capture is timed in no sign-off mode, since both modes hold it constant. Only the flow times it (worst +1.414 ns, to the ring's scan enable pins).
