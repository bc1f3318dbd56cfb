f11, e11 and h7: release 1.7 signed off from a fresh clone
==========================================================

Release 1.7 is commit 7a7006e: release 1.6's base and respin, unchanged, and the 100 MHz grade of the base (run records h1 and h2). On a fresh clone with build/ linked to an empty folder outside it and an empty HOME, on an otherwise idle machine, ``make signoff SIGNOFF_ARGS=--record`` built the three layouts, ran the three whole sign-off runs side by side on 5 threads each, then the splice rule's checks, the respin's own proof, the own checks of all three revisions with the grade's bad cases, and the layer comparison. It ended without an error in 47 minutes (2,845 s):

.. code-block:: text

   SIGNOFF PASS ivtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ivtc-respin: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ivtc-100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run --release`` on the three configurations of the same clone, side by side, each with its own output folder, then read:

.. code-block:: text

   SIGNOFF PASS ivtc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ivtc-respin: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ivtc-100: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each compared 19 of 19 figures with the record. The clone's runs/signoff.csv came out the same as the committed one, row for row.

=====================================  ==================  ==================  ==================
Figure                                 f11 (base)          e11 (respin)        h7 (100 MHz grade)
=====================================  ==================  ==================  ==================
core_clk period                        12.12 ns            12.12 ns            10.0 ns
Setup at ss, function / shift          +2.066 / +4.753 ns  +2.001 / +4.749 ns  +0.675 / +4.326 ns
Hold at ff                             +0.190 ns           +0.151 ns           +0.196 ns
Insertion at ss, own clock check       2.974 ns            2.976 ns            2.997 ns
Skew at ss / ff, own clock check       0.591 / 0.245 ns    0.593 ns at ss      0.661 / 0.268 ns
Pin stage at ss (budget 0.25 ns)       0.227 ns            —                   0.228 ns
Power at the workload                  50.44 mW            50.45 mW            53.11 mW
Clock network                          7.11 mW             7.12 mW             8.33 mW
Static IR drop, worst rail             0.71 % (12.7 mV)    the same            0.71 % (12.8 mV)
Cell area                              389,786 um2         the same            390,687 um2
Placed cells, taps aside               28,793              the same            28,419
Utilization, floorplan check           44.4 %              the same            44.6 %
Spares (own spare check)               3.06 %, 118 groups  taken by the        3.08 %, 119 groups
                                                           changes
Synthesized cells                      17,598              17,761              17,713
Coverage, lines / branches             99.42 / 97.83 %     99.43 / 97.86 %     99.42 / 97.83 %
Mutants caught, all / control          26 / 19             28 / 19             26 / 19
=====================================  ==================  ==================  ==================

The base's and the respin's figures are release 1.6's: ``scripts/same_build.py`` found the clone's 18 result files of both (netlists, DEF, parasitics, databases and GDS without their dates) the same as run f10's, and the clone's grade the same as run h4's (synthesized netlist, final DEF, netlist and GDS). The respin's own proof gave EQUIVALENT on both steps of both stages, every own check of the three revisions passed with its bad cases, the grade's abstract matched release 1.6's outline and pins (213 pins, 392 shapes), and the layer comparison found the respin's layers through li1 unchanged.

Not run or not met
------------------

* The grade's pin stage keeps 22 ps under its budget, the base's 23 ps, short of the 30 ps aim.
* The late changes are cut on the base only; the grade has none (run record h1).
* ``make views`` was run on the same clone after the sign-off; its checks are part of the own checks above.
