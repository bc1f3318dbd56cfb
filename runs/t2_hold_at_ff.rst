t2: hold at ff in run f2
========================

Hold at ff_n40C_1v95 is the thinnest margin of run f2 (layout of commit de4ac67), +0.087 ns. This study names its causes from sign-off's reports of that run and from OpenSTA on the same layout with sign-off's constraints and extraction, and checks the paths that the metal-only respin will join. The layout was not changed.

Worst paths
-----------

Seventeen endpoints are below 0.100 ns at ff: fifteen bits of the ring's input register and two scan data pins. The west inputs follow just above 0.1 ns, and every other class has at least 0.137 ns.

=======================================  ================================  ========  ===========
Endpoint                                 Startpoint                        Slack     Flow's view
=======================================  ================================  ========  ===========
u_ring.in_data[23]/D (and 14 more bits)  ring_in_data[23]                  +0.087    +0.112
u_dec.read_metrics[101]/SCD              u_dec.g_bank[8].metrics[102]      +0.097    +0.118
u_acc.store_address[4]/SCD               u_dec.g_bank[8].metrics[84]       +0.099    +0.119
u_det.spare_top/D                        det_in_top                        +0.100    +0.125
u_dec.tag1_trellis[3]/D                  u_dec.trace_trellis[3]            +0.137    —
=======================================  ================================  ========  ===========

**Ring inputs.** The input delay of 0 ns counts from the early clock arrival at the reference register of the port budgets (u_ring.config_held[99] at ff, 0.602 ns), and the input register's capture clock is taken late (0.676 ns). The two leaves are within about 0.01 ns of each other, so nearly all of the 0.074 ns is the 5% early and late derate on the two clock paths. Of that, 0.032 ns lies on the shared trunk and earns no reconvergence credit, because an input delay is not a launch through the tree:

.. code-block:: text

   0.6022 ^ u_ring.config_held[99]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
   0.0000    0.6022 ^ input external delay
   0.0547    0.7755 ^ hold6478/X (sky130_fd_sc_hd__clkbuf_2)
             0.6759 ^ u_ring.in_data[23]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
   0.0500    0.7259   clock uncertainty
   0.0000    0.7259   clock reconvergence pessimism
  -0.0375    0.6884   library hold time
             0.0871   slack (MET)

The flow had already put a hold buffer on these inputs (hold6478 on bit 23) and stopped there, because it read 0.11 to 0.13 ns against its margin of 0.1 ns.

**Scan data from the gated metric banks.** The metric banks sit behind their own clock gates, and the next flop of the chain is on an ungated leaf. The launch is taken early (0.984 ns at u_dec.g_bank[8].metrics[102]) and the capture late (1.124 ns at u_dec.read_metrics[101]), less 0.033 ns of reconvergence credit. About 0.035 ns of that is the gated branch being early, and the rest is derate on the clock paths that the two do not share. The scan connection is a bare wire from Q to SCD, so the data path is the flop's clock-to-output alone (0.196 ns). All twelve scan paths below 0.13 ns in the flow's view start in a gated bank. In function mode the path is never exercised, but sign-off times SCD in both modes.

**Not causes.** No memory path is near the limit: SRAM inputs have at least 0.317 ns (u_dec.u_survivors.u_macro/addr0), and read data launches on the falling edge, so memory read paths have more than 6 ns. The 10% early derate on the memories' clock-to-output therefore costs no hold margin, and changing it would gain none. Clock-gate enables have 0.265 ns.

**Repair margin.** The flow repaired hold to HOLD_SLACK_MARGIN = 0.1 ns in its own view, and its view at ff is optimistic by 0.020 to 0.029 ns on exactly these endpoints (run record t1). It times ff with the single extraction of its final report, where sign-off uses the minimum rules, whose nets are 28% lighter. That difference takes the repaired 0.11 ns down to sign-off's 0.087 ns.

Proposed change
---------------

The change is proposed only and was not applied. The flow settings in flow/config.mk, stage TIMING REPAIR, would read

.. code-block:: make

   export HOLD_SLACK_MARGIN = 0.13

in place of 0.1 (line 83), so that the flow's repair covers the 0.03 ns by which its ff timing reads these paths above sign-off. The worst endpoints would then reach at least 0.10 ns at sign-off. In the flow's view 33 endpoints lie below 0.13 ns, against none below 0.1 ns: 17 ring inputs, 12 scan data pins fed from gated banks and 4 west inputs of the detection front end. Each needs at most 0.019 ns more in the flow's view, and the least setup slack among them at ss is 5.41 ns, so the buffers fit. The effect can only be measured by a layout run, which this study did not make, and the metal-only respin cannot add buffers, so the change serves the next full layout only. Moving the clock gates or the chain order was not pursued, since the margin alone covers both groups.

Paths the respin joins
----------------------

The respin's registers take functional inputs through a MUX2 and at least 60 um of wire (specification, section Metal-only respin). In the base the spare flops' D pins are tied, so the existing paths into and out of the logic they join were timed instead. Every one has positive hold margin at ff, and each spare's clock arrives within 18 ps of the registers beside it.

=============================  ====  =============================  =============================  ==========
Registers                      Bits  Worst hold into D/DE at ff     Worst hold of paths they       Setup at ss
                                                                    launch, at ff                  into D/DE
=============================  ====  =============================  =============================  ==========
u_dec.read_flags               2     +0.347                         +0.187 (scan)                  +6.399
u_dec.read_edit                8     +0.391                         +0.219 (scan)                  +1.925
u_dec.search_index[5]          6     +0.308                         +0.200 (scan)                  +3.249
u_dec.best_index               55    +0.302                         +0.155 (scan)                  +2.037
u_ring.film_enable             1     +0.348                         +0.274 (scan)                  +43.232
u_ring.config_held[0]          1     +0.324                         +0.222 (scan)                  +45.790
u_ring.cfg_film_enable         1     +0.327                         +0.311                         +5.987
u_dec.field_penalty            6     +0.230                         +0.235 (scan)                  +6.325
=============================  ====  =============================  =============================  ==========

The worst path that each group launches is a scan connection into the next chain element. The existing paths out of the spare flops, which are also scan connections, have +0.241 ns (spare_g057_flop1 to flop0), +0.248 ns (spare_g097_flop0 to spare_g097_flop1) and +0.176 ns (spare_g089_flop0 to u_dec.g_bank[2].metrics[130]) at ff.

Clock arrival at ff, rise, early and late, in ns:

=================================  ===============  ===============  ==========================================
Flop                               Leaf             Early / late     Neighbour, early / late
=================================  ===============  ===============  ==========================================
spare_g057_flop0, flop1            ring_clk 27      0.608 / 0.672    u_ring.film_enable, config_held[0] (leaf 24): 0.612 / 0.676
spare_g097_flop0                   core_clk 258     0.988 / 1.092    u_ring.cfg_film_enable (leaf 294): 1.004 / 1.110; u_dec.field_film_enable (leaf 258): 0.988 / 1.092
spare_g089_flop0                   core_clk 293     0.982 / 1.085    u_dec.field_penalty[0]: 0.992 / 1.097; u_dec.best_index[0][0]: 0.983 / 1.087; u_dec.search_index[5][0]: 0.983 / 1.087
=================================  ===============  ===============  ==========================================

The spares sit at the same clock arrival as their neighbours. A new path from one of them starts with at least the flop's own clock-to-output (about 0.2 ns at ff) plus a MUX2 and the wire, so the respin's new paths begin with the margin that the present scan connections show. This is an estimate until the respin's own timing.

After the rebuild
-----------------

Run b2 rebuilt the base with the margin at 0.13 ns. Hold at ff is now +0.109 ns at sign-off, against +0.087 ns in run f2, above the 0.10 ns that the proposal expected. No endpoint is below 0.100 ns, and 35 are below 0.13 ns, against 82 in run f2 (from the OpenSTA repeat of run record t1). The final layout has 73 hold buffers where run f2 had 57.

The thinnest paths moved. The ring inputs left the list, and the west inputs of the detection front end now lead, having gained least. Their worst, ``det_in_data[16]``, went from +0.129 to +0.109 ns, while ``det_in_top`` went from +0.100 to +0.116 ns. Of the 35 endpoints below 0.13 ns, 21 are west inputs, 13 are scan connections from the gated metric banks and one is a scan connection from a spare flop (``spare_g015_flop0`` to ``u_acc.u_store.read_data[22]``, +0.123 ns).

========================================  ==================================  ===============================
Class, worst endpoint at ff               f2                                  b2
========================================  ==================================  ===============================
Ring inputs                               +0.087 (u_ring.in_data[23])         +0.134 (u_ring.in_data[28])
Scan data from the gated banks            +0.097 (u_dec.read_metrics[101])    +0.117 (u_dec.read_bm_b[2])
West inputs of the detection front end    +0.100 (u_det.spare_top)            +0.109 (u_det.spare_data[16])
========================================  ==================================  ===============================

Hold at ss went from +0.450 to +0.515 ns. The flow's own final report reads +0.11 ns at ff, below its target of 0.13 ns, so the flow's figure after routing is not held to the margin. The paths that the respin joins (section Paths the respin joins) were not timed again on the new layout.

Not checked
-----------

The margin change was not run through the layout, so its cost in buffers and area is estimated from the endpoint count only. The paths out of the tied spare gates do not exist in the base and were not timed. The typical corner was not examined.
