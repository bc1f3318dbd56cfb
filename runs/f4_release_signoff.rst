f4 and e2: sign-off of both revisions for release 1.0
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran once on a fresh clone of commit 71c2c05 with an empty build folder and an empty HOME. It rebuilt the base from synthesis to GDS, cut both respin stages, synthesized both patched copies of the RTL, ran the whole sign-off of the base (f4) and of the respin (e2) side by side, the splice rule's equivalence and layout checks, both stages' equivalence, the own checks of both revisions and the layer comparison, and exited 0 in 27 minutes. ``make ci`` on the same clone before it passed in 11 minutes. The recorded figures are in runs/signoff.csv.

.. code-block:: text

   SIGNOFF OPEN ivtc (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ivtc-respin (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record
   OPEN  goals   fail die_area_um2: 3.0524e+06 (at most 2.83e+06)
   OPEN utilization: 36.4 % (394043 um2 of cells and taps over 1081899 um2), 46 +- 2 % wanted

The lock check had nothing to compare on a clone outside the project's folder, and says so. In the project's own checkout it passes.

==============================  ====================  ====================
Figure                          base (f4)             respin (e2)
==============================  ====================  ====================
Setup, func at ss               +1.917 ns             +0.899 ns
Worst setup path                launch_trellis to     launch_flags to
                                read_edit[7]          read_edit[7]
Hold at ff                      +0.109 ns             +0.109 ns
core_clk insertion, ss          3.171 ns              3.173 ns
core_clk skew, ss / ff          0.335 / 0.126 ns      0.336 / 0.133 ns
IR drop                         0.69 % (12.4 mV)      0.69 %
Power at the workload           74.67 mW              74.67 mW
Placed cells (without taps)     25,223                25,223
Cells added, removed, moved,    —                     0, 0, 0, 0
resized
Nets rerouted                   —                     247
Crossings                       170                   171
Coverage, lines / branches      99.59 / 98.46 %       99.59 / 98.47 %
Mutants, all / control          27 of 30 / 19 of 20   28 of 30 / 19 of 20
DRC, LVS, antennas              clean                 clean
==============================  ====================  ====================

The respin's worst path is the splice rule's: the flag register, the NAND2 and two INV of the select, a MUX2 by the PENALTY register and its wire to the edit adder take 1.02 ns of the base's 1.92 ns on that path. Every other path of the respin is within a few picoseconds of the base. The layer comparison found no difference on any layer through li1, changed shapes on mcon (1,225 XOR polygons), met1 to met4 and via to via3, none on via4, and met5 empty in both. Equivalence of the splice rule's netlist with the RTL and its patch, and of the respin's with both patches, passed in the equivalence checker and in the sign-off's equiv and rtl checks.

``signoff run signoff/ivtc.toml --release`` then ran on the same clone. It ends with SIGNOFF FAIL: 28 checks pass, the record check finds all 19 recorded figures within 2 % of f4, and goals fails on the die area, because the release bars take no open item.

Not checked or open: the outline's two rows, listed in signoff/pending; the three base and three respin mutant survivors, listed in the README; 11 of about 24,000 compare points of the rtl check rest on random cycles in both revisions; memory figures rest on typical-only views.
