e12: the respin re-cut on the base of release 1.8
=================================================

The RTL changes of release 1.8 move the base's placement, and with it the spare groups, so both respin stages cut new layouts. Each cut below was made with ``make respin-layout`` on the base of its row and judged by ``signoff run signoff/ivtc_respin.toml --only electrical``; the slews are sign-off's at ss.

What failed
-----------

With the stages as they stood at commit e335b5c, the respin failed on 19 pins, all but one on the stages' nets:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 19 pins over; worst spare_g033_mux2/A0 1.367 ns (at most 1), hold8882/A 1.367 ns (at most 1)
   spare_g084_inv/Y                        1.000000    1.122782   -0.122782 (VIOLATED)
   spare_g106_nand2/Y                      1.000000    1.093329   -0.093329 (VIOLATED)
   _10965_/X                               1.000000    1.063878   -0.063878 (VIOLATED)

* PENALTY bit 5: its register's 1x output has no stronger driver on its repair chain, so the rule that feeds the far mux of a bit from the strongest driver did not apply, and the register drove both muxes, 373 um apart, directly (1.367 ns).
* The field-set copy reached its two far clusters of readers through a pair of inverters, one beside the flop and one beside the cluster, so a 1x spare drove the 293 and 381 um between them (1.093 and 1.123 ns).
* The read back's NOR2 stood by the answer mux, 196 um from the read select's driver, an OR3 with nine loads beside it (1.064 ns on all ten pins).
* load_slew9430/A is the base's own (run record r19).

Cuts
----

======  =====================================================================  =========================================
Cut     Change                                                                 Result at ss
======  =====================================================================  =========================================
e12a    the stages as at e335b5c                                               19 pins over, worst 1.367 ns
e12b    a bit's muxes over 300 um apart each fed on its own, with a MUX2       17 pins over, worst 1.019 ns: the read
        buffer where no chain cuts the hop; the field-set copy's far           select's MUX2 buffer, a cluster's last
        clusters through an odd chain after the inverter by the flop; the      inverter (1.015 ns), the held-word
        read select through a chain to the NOR2                                flop (1.003 ns)
e12c    e12b with the slow nets of each stage routed again at double width     the stages' own readings rose, for
                                                                               example the held-word flop's net from
                                                                               0.973 to 1.256 ns; not signed off
e12d    e12b with the read select's loads handed to a MUX2 among them          14 pins over, worst 1.515 ns: the MUX2
                                                                               stood 200 um off
e12e    e12b with the NOR2 by the read select's pin nearest the mux            4 pins over, worst 1.401 ns: the NOR2's
                                                                               MUX2 buffer stood 203 um off, away from
                                                                               the mux
e12f    e12e on a base with spare groups at 4.0 % of the logic area and the    every pin within 1.0 ns, base and respin
        ring node on the decoder's finer grid (131 groups, against 118)
======  =====================================================================  =========================================

In e12e the ring node had one spare group beside it (g045) and the next ones 150 and 175 um off, and the lockout's register, held word, decode NAND2 and the register's inverter had taken g045's MUX2, NAND2 and INV. The release takes e12f's rules and spare share (commits a6a743b and 82461d1), with the base's wire stage of run record r19.

Release 1.8's cut
-----------------

The splice takes 6 MUX2, 9 NAND2 and 9 INV and reroutes 52 nets; the lockout takes 4 scan flops, 9 MUX2, 4 NOR2, 11 NAND2 and 15 INV and reroutes 93 nets. The read back's NOR2, answer mux and register inverter stand in group g045 beside the answer register, and the NOR2 reaches the mux directly.

==========================  ==================  ==========================================
Chain                       Inverters           Longest hop, length against straight
==========================  ==================  ==========================================
PENALTY bit 5, far mux      4                   105 um, 360 against 355 um
PENALTY bit 2               4                   110 um, 395 against 238 um
held word to the shadow     2                   100 um, 203 against 203 um
field-set copy, cluster 0   1, after one by     189 um, 246 against 143 um
                            the flop
field-set copy, cluster 1   1, after one by     262 um, 458 against 273 um
                            the flop
field-set copy, cluster 2   9, after one by     115 um, 995 against 678 um
                            the flop
==========================  ==================  ==========================================

The slowest spare net is cluster 1's, whose one inverter drives 262 um, since no nearer inverting spare was free: 0.97 ns at ss, read by the flow's timer with the parasitics that sign-off extracted. Sign-off's electrical check passes, and the whole sign-off of the respin is in run record f12.

Not checked
-----------

* The rules are distance rules. A cut on another base can again leave a 1x spare a hop that no free spare shortens, as cluster 1's.
* Cut e12c was judged by the stages' own worst-case reading only.
