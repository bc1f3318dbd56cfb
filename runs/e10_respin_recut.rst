e10: the respin re-cut on the base of release 1.6
=================================================

Release 1.6 redraws the floorplan, so the spare groups stand elsewhere and both respin stages, which take the free spare of each kind nearest the logic that they join, cut new layouts. We rebuilt the base and both stages (``make respin-layout FLOW_THREADS=4 ECO_THREADS=4``) and judged each cut by ``signoff run signoff/ivtc_respin.toml -j 4 --only slack,electrical,frozen``. The slews below are sign-off's, and the worst slew of each net that a spare drives or joins was read at ss from the parasitics that sign-off extracted for the run. The base's own slews come from sign-off's electrical check of the rebuilt base.

What failed
-----------

With the stages as they stood at commit 9830e1e (run e10a), slack and frozen passed with setup +1.819 ns at ss and hold +0.190 ns at ff, and electrical failed with 34 pins over the 1.0 ns slew limit in both modes, all on the lockout's nets:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 34 pins over; worst spare_g112_inv/A 1.352 ns (at most 1), spare_g106_nand2/Y 1.352 ns (at most 1)
   spare_g044_mux2/S                       1.000000    1.346885   -0.346885 (VIOLATED)
   spare_g045_nand2/A                      1.000000    1.339217   -0.339217 (VIOLATED)
   spare_g034_flop0/Q                      1.000000    1.163411   -0.163411 (VIOLATED)
   spare_g109_mux2/X                       1.000000    1.126795   -0.126795 (VIOLATED)
   spare_g045_mux2/S                       1.000000    1.104907   -0.104907 (VIOLATED)

Part of it started in the splice stage. Its feed of PENALTY bit 0 to a mux 150 um from the bit's flop took the chain with the least longest hop (103 um), which was eight inverters and 635 um long. It wound round the decoder's search and used eight NAND2 and INV spares of groups g034, g044, g084, g101, g104 and g112, so the lockout found few free inverting spares beside the preferred index and none beside the ring node's address decode:

* The tie rule's inverter for the high bits of the index, picked nearest the index register, stood 370 um from its NAND2 (1.352 ns).
* The shadow load's NOR2 drove the shadow's mux 170 um off (1.347 ns).
* The first half of the CONTROL decode comes from a 1x NOR2B whose edge was 0.54 ns in the base. A branch to the decode NAND2 120 um off took it to 1.339 ns, and the slow input took the CONTROL write enable's NAND3, which drove the register's mux 140 um off, to 1.105 ns.
* The field-set flop drove its readers 100 um south and up to 190 um east (1.164 ns).
* One MUX2 gated edit_21 for nine loads 90 um east of it and a tenth 140 um to the south-west (1.127 ns).

Changes
-------

* Inverter chains: a hop of up to 120 um counts as no longer than any shorter one, and a chain may be at most half as long again as the straight way and 50 um more, else its longest hop is allowed to grow. A chain that then does not cut the hop by a quarter is left out, as before. Bits 0 and 3 now go direct from their 2x flops (150 and 225 um), bit 4 takes two inverters, and the splice takes 15 cells instead of 25.
* A gated select whose loads stand more than 150 um apart takes a MUX2 for each cluster. edit_21 takes one MUX2 for its nine loads and one for the tenth.
* The inverter of the index's high bits stands between its two NAND2s.
* The shadow load comes from the strongest driver of its sense along its repair chain, a buf_4 after the NOR2.
* An address half from a 1x gate that is not a buffer or inverter hands its loads to a MUX2 among them. The NOR2B then drives one wire of about 60 um.
* A load enable from a 1x driver more than 100 um from its register's mux takes an inverter beside the driver's nearest pin, and the mux takes the other sense. The CONTROL write enable goes through a NAND2 of g044 and then 189 um to the register's mux.
* The field-set flop drives the cluster of readers nearest it when within 120 um, and every other cluster through a pair of inverters. The flop's own group's INV and NAND2 serve the tie rule on this base, so the first of the pair stands 85 um off (g109) and the second beside the cluster (g035).

======  ==========================================================================  ==============================================
Cut     Change                                                                      Result at ss
======  ==========================================================================  ==============================================
e10a    the stages as at commit 9830e1e                                             34 pins over, worst 1.352 ns
e10b    bounded chains (then twice the straight way and 100 um), a MUX2 for each    19 pins over: the field-set bit 1.169 ns, the
        cluster of a gate's loads, the high bits' inverter between its NAND2s,      decode half 1.123 ns, the write enable
        the shadow load from its repair buffer                                      1.115 ns; bit 3 through four inverters and
                                                                                    548 um against 225 um straight
e10c    e10b with the chains' bound at twice and 50 um, the decode half behind a    every pin within 1.0 ns, worst 0.895 ns; the
        MUX2, the write enable through an inverter, the field-set bit through       field set's enable through four inverters and
        pairs of inverters                                                          403 um against 197 um straight
e10d    e10c with the chains' bound at half as long again and 50 um                 every pin within 1.0 ns, worst 0.895 ns
======  ==========================================================================  ==============================================

A cut between e10b and e10c took the decode half's MUX2 nearest the NAND2, which stood at g055, 210 um from the half's loads, and was not signed off. The release takes e10d (commit 82b66ef). The splice takes 6 MUX2, 3 NAND2 and 6 INV, and the lockout 4 scan flops, 9 MUX2, 5 NOR2, 9 NAND2 and 7 INV (specification, section Spare cells taken).

Results
-------

=================================================  ============  ============
Net (driver to far load)                           e10a          e10d
=================================================  ============  ============
Index high bits, NAND2 to its inverter             1.352 ns      0.461 ns
Shadow load to the shadow's mux                    1.347 ns      0.537 ns
CONTROL decode half (NOR2B)                        1.339 ns      0.832 ns
Field-set bit                                      1.164 ns      0.736 ns
edit_21 gate                                       1.127 ns      0.721 ns
CONTROL write enable (NAND3)                       1.105 ns      0.766 ns
Worst spare-driven or spare-joined pin             1.352 ns      0.895 ns
=================================================  ============  ============

In e10d the worst pin is ``spare_g108_mux2/A0``, where PENALTY bit 4's second inverter drives the muxes of bits 3 and 4, 200 um apart. The next is the decode half's MUX2, which drives the half's four loads and the NAND2 180 um off at 0.886 ns.

==============================  ==========  ==========
Figure                          e10a        e10d
==============================  ==========  ==========
Setup at ss, function mode      +1.819 ns   +2.001 ns
Setup at ss, shift mode         +4.745 ns   +4.749 ns
Hold at ff, both modes          +0.190 ns   +0.151 ns
Hold at ss, function mode       +0.667 ns   +0.667 ns
Pins over 1.0 ns at ss          34          0
Nets rerouted                   182         199
Cells added, removed, moved     0           0
==============================  ==========  ==========

The worst setup path of both cuts runs from ``u_dec.search_metric[3][2]`` through the best-state search and the lockout's tie gate to ``u_dec.best_index[0][2]``. In e10d the tie gate's NOR2 and INV (g034) stand 70 um from the NAND4 that drives them, against 120 um for g085's in e10a, which gives the path 0.18 ns. The worst hold path at ff in e10d is the scan hop from ``u_dec.field_penalty[4]`` to ``u_det.item_x[6]``. Bit 4's first inverter now stands 20 um from the flop, where the bit's 186 um branch to its muxes loaded it in e10a, so the flop's edge is faster.

On e10d, sign-off's equiv, antenna, routing, drc and lvs checks passed (``--only equiv,drc,lvs,antenna,routing``). ``make respin-equiv`` proved both stages EQUIVALENT, ``make layer-compare`` found every layer through li1 unchanged and met5 empty in both layouts, and ``make own-checks-respin`` passed its scan, spare, clock, scan-enable, four-state, bench and lockout checks.

Not covered
-----------

* ``make own-checks-respin`` fails its power sources check (134 VDD and 162 VSS crossings missing against the sign-off configuration's lists). The check fails the same way on the base's layout of release 1.6 against the base's configuration, so the lists predate the redrawn floorplan and the respin does not touch them.
* Sign-off's other checks (bench, coverage, mutants, power, ir, corners and the rest) were not run on e10d.
