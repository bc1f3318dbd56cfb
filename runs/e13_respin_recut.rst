e13: the respin re-cut on the base of release 1.9
=================================================

The RTL of a32e584 moves the base's placement again, and with it the spare groups, so both respin
stages cut new layouts on the base's routed database. Each cut below was made with
``make respin-layout`` and judged by the sign-off of the respin (``signoff run
signoff/ivtc_respin.toml``) and the respin's own checks (``make own-checks-respin``); cut e13d's
electrical check was first run alone (``--only electrical``).

What failed
-----------

With the stages as at release 1.8 (cut e13a), sign-off of the respin failed only its record check,
whose figures had moved with the new base, and read setup +0.923 ns at ss on a path through the
lockout's NOR2 and INV in group g108. The own checks failed:

.. code-block:: text

   FAIL scan/chain4: length 1288, 3558 of 7085 outputs differ, first at cycle 1288
   FAIL scan/flops: 7196 flops shifted through 8 chains, 8173 scan flops in the netlist
   FAIL spares/chains: 232 of 262 spare flops in chains, first outside spare_g004_flop1

A trace of the chains on the netlist stopped in chain 4 after 375 flops, at PENALTY bit 0's
register: its output reached no scan input. Repair had put one hold buffer (hold6365) after that
register in front of both an XOR2 and the next flop's scan input (u_ring.status_held[48]/SCD). The
splice stage moves every load of the bit but the scan path behind its mux, and took the buffer as a
logic load because not all of its loads were scan inputs, so the chain ran through the mux's A1 and
its select chose another bit in shift. Sign-off compares the layout with the RTL at scan_en 0, so
its checks passed.

Cuts
----

======  =====================================================================  =========================================
Cut     Change                                                                 Result at ss
======  =====================================================================  =========================================
e13a    the stages as at release 1.8                                           own scan and spare checks fail (chain 4
                                                                               through the splice's mux); sign-off
                                                                               passes but for the record
e13b    a buffer that feeds a scan input and logic stays on its net, and its   chains whole; electrical fails, 4 pins
        logic loads move (b765e4a)                                             over, worst spare_g108_mux2/A0 1.309 ns:
                                                                               bit 3's 1x register fed both its muxes
                                                                               directly over 232 um
e13c    e13b with a MUX2 buffer beside the driver for every feed over 150 um   3 pins over, worst 1.43 ns: the MUX2
        that no chain cuts (c770486)                                           beside the register drove 390 um to the
                                                                               farther mux
e13d    e13c with that MUX2 nearest the two muxes instead (ea1606d)            electrical 19 of 19 items passed
======  =====================================================================  =========================================

In e13b the bits' muxes shifted by one group from e13a's, since bit 0's mux followed its XOR2 load
to g085, which bit 1 had taken, and bit 2's mux came to stand 390 um from bit 3's register. A far
mux fed on its own keeps its MUX2 beside the driver, as in run record e12.

Release 1.9's cut
-----------------

The splice takes 9 MUX2, 7 NAND2 and 7 INV and reroutes 49 nets; the lockout takes 4 scan flops, 8
MUX2, 5 NOR2, 10 NAND2 and 9 INV and reroutes 78 nets.

==========================  ==========================================================
Feed or chain               Stage's report
==========================  ==========================================================
PENALTY bits 0, 1 and 3     buffered by spare_g106_mux2, spare_g043_mux2 and
                            spare_g130_mux2
PENALTY bit 2               4 inverters, longest hop 113 um, 363 against 210 um
PENALTY bit 5               4 inverters, longest hop 103 um, 298 against 290 um
held word to the shadow     2 inverters, longest hop 89 um, 187 against 187 um
field-set copy, cluster 0   1 inverter, longest hop 111 um, 168 against 168 um
field-set copy, cluster 1   5 inverters, longest hop 106 um, 492 against 486 um
==========================  ==========================================================

The slowest spare net is PENALTY bit 3's buffer, spare_g130_mux2, which stands 172 um from the
middle of the bit's two muxes, since no free MUX2 stood nearer, and drives both, 263 um to the
farther: 0.996 ns at ss against the 1.0 ns limit, read by the flow's timer with the parasitics that
sign-off extracted in run f13. Sign-off's electrical check passes. The respin's setup at ss reads
+1.317 ns, on a decoder path from u_dec.search_metric[4][1] to u_dec.best_index[10][0] through the
lockout's NOR2 and INV. Its scan chains trace whole (977 or 978 flops in chains 0 to 7, 351 in
chain 8), and its own scan, spare and bench checks pass; the whole sign-off of the respin is in run
record f13.

Not checked
-----------

* The rules are distance rules. A cut on another base can again leave a 1x spare a hop that no
  free spare shortens.
* Sign-off does not shift the scan chains; the respin's own scan check is what found cut e13a's
  broken chain.
