e8: the respin re-based on the gated base of release 1.5
========================================================

Release 1.5 gates the RTL (run record g1), so the respin's two RTL patches and its two layout stages met a new RTL and a new layout. Each change below was judged by ``signoff run signoff/ivtc_respin.toml --only electrical,slack,frozen`` on the re-cut layout, and the last by the whole sign-off of the release (run f9).

The patches
-----------

* The splice rule's halved penalty enters ``read_edit`` in the read stage, which is now a plain register behind the read stage's gate, so the hunk moved into that block. It adds no register.
* The lockout's held bit, core shadow and field-set copy are spare flops on ungated leaves, so in the patched RTL each is an enable flop on the free clock (the held bit loads on ``copy_due``, the field-set copy on the field set's enable), where their neighbours of the base are plain flops behind gates on the same enables. Both patches apply again, and the patched copies pass their benches, coverage and mutants.

The stages
----------

* A register that is a plain flop on a gated clock has no load enable in its D cone or at a DE pin. The stages now also seek a load enable on the enable pin of the register's clock gate, found from its clock pin back through the tree to the gate copy, which every copy shares with the gate.
* On the release's base, three spare-driven nets went over the 1.0 ns edge limit at ss (12 pins, worst 1.401 ns). A 1x repair buffer drove PENALTY bit 4 to both of its muxes, 330 um apart. The held bit's flop drove its own mux, of another group 180 um off, and the shadow's mux 190 um off (1.05 ns). A NAND2 at the end of the field bit's chain drove three readers 200 um apart (1.02 ns).

======  ===========================================================================  ==========================================
Cut     Change                                                                       Result at ss
======  ===========================================================================  ==========================================
e8a     the stages as re-based                                                       12 pins over, worst 1.401 ns
e8b     a feed of its own for each mux pin of a bit                                  bit 4's muxes still on the 1x buffer, 1.48 ns
e8c     a spare MUX2 as a buffer on every hop that no chain cuts                     39 pins over: the buffers loaded gate enables
e8d     a bit's far mux fed from the strongest driver of its sense                   9 pins over, worst 1.05 ns (the held bit)
e8e     the held and register bits each on a flop of a group whose MUX2 is free      7 pins over: the register's enable 198 um
e8f     e8d, and a MUX2 buffer on the held bit's way to the shadow                   5 pins over, the field bit's NAND2 1.02 ns
e8g     e8f, and the field bit's readers in clusters of 150 um against 220 um         every pin within 1.0 ns
======  ===========================================================================  ==========================================

The release keeps e8g (commit 26fd77c). The splice takes 6 MUX2, 5 NAND2 and 6 INV and reroutes 37 nets, and the lockout 4 scan flops, 10 MUX2, 3 NOR2, 6 NAND2 and 5 INV and reroutes 64 nets (specification, section Spare cells taken).

Results
-------

The release's sign-off of the respin (run e8, from the fresh clone of run f9):

.. code-block:: text

   SIGNOFF PASS ivtc-respin: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=51.36 period_ns=12.12 setup_slack_ns=1.818 hold_slack_ns=0.13013 ...

===============================  =================  =================
Figure                           e7 (release 1.4)   e8 (release 1.5)
===============================  =================  =================
Setup at ss, function mode       +0.562 ns          +1.818 ns
Setup at ss, shift mode          +5.085 ns          +5.157 ns
Hold at ff                       +0.130 ns          +0.130 ns
Worst spare-driven edge at ss    0.924 ns           within 1.0 ns
Power at the workload            75.61 mW           51.36 mW
Cells added, removed, moved      0                  0
===============================  =================  =================

The worst setup path of the respin is the base's own, from ``u_rpath.mix_first[0]`` to ``u_rpath.pixel_data[8]``, so the spliced and locked paths have more slack than the block's worst; in release 1.4 the best-state search through the lockout's bars set it. Sign-off's electrical check holds every pin, spare-driven ones among them, to 1.0 ns at ss; the figure of the worst spare-driven pin was not read on its own.

Not covered
-----------

* The equivalence checker's own sequential proof of each stage's netlist against its patched RTL (``make respin-equiv``), which took 16 s a stage in release 1.4, had not ended after 22 minutes on the splice stage of this base and was stopped, whose netlist holds 620 gate copies; the same job on the base's final netlist ran over 4 minutes, while the synthesized netlist, without copies, is proved in 5 s. A pairing of the layout netlist with the stage's synthesized netlist stopped on the spare flops and the gates without partners. The sign-off's equiv and rtl checks prove both stages against their patched RTL (run f9).
* The spare MUX2 used as a buffer has its select on the group's low tie; a later change that needs that group's MUX2 finds it taken.
