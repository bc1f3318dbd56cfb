f12, e12 and h8: release 1.8 signed off from a fresh clone
==========================================================

Release 1.8 is commit fad4100: the RTL of commit e335b5c (the store interlock, the reconstructor's input ready between frames and the ring's restart flag), the three bench cases of run record v7, and every revision laid out again from it. The base and the grade take a new flow run with the spare share of 4.0 % and the wire stage (run record r19), and the respin is cut on the base's result (run record e12).

On a fresh clone with build/ linked to an empty folder outside it, on an otherwise idle machine, ``make signoff SIGNOFF_ARGS=--record`` built the three layouts, ran the three whole sign-off runs side by side on 5 threads each, then the splice rule's checks, the respin's own proof, the own checks of all three revisions with their bad cases, and the layer comparison. It ended without an error in 39 minutes (2,364 s):

.. code-block:: text

   SIGNOFF PASS ivtc-100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ivtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ivtc-respin: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run --release`` on the three configurations of the same clone, side by side, each with its own output folder, then read:

.. code-block:: text

   SIGNOFF PASS ivtc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ivtc-respin: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ivtc-100: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each compared 19 of 19 figures with the record, which the first run left as committed. The same was first run on a fresh clone of dadc98d (2,396 s, the same verdicts, and ``make views`` without an error), whose CI then failed in the gating proof (run record c2). Commits f60c320 and 371bf0e mend that proof, and the synthesis that the changed tool include remade came out byte for byte the same; the two clones' sign-off figures and their final DEFs of all three revisions are the same.

=====================================  ==================  ==================  ==================
Figure                                 f12 (base)          e12 (respin)        h8 (100 MHz grade)
=====================================  ==================  ==================  ==================
core_clk period                        12.12 ns            12.12 ns            10.0 ns
Setup at ss, function / shift          +1.890 / +6.644 ns  +1.885 / +6.631 ns  +0.413 / +3.418 ns
Hold at ff                             +0.189 ns           +0.189 ns           +0.187 ns
Insertion at ss, own clock check       2.936 ns            2.937 ns            2.946 ns
Skew at ss / ff, own clock check       0.567 / 0.225 ns    0.564 ns at ss      0.521 / 0.256 ns
Pin stage at ss (budget 0.25 ns)       0.228 ns            —                   0.228 ns
Mean arrival at the port registers     2.565 ns            2.567 ns            2.596 ns
at ss, sign-off
Power at the workload                  50.35 mW            50.36 mW            53.64 mW
Clock network                          7.01 mW             7.01 mW             8.79 mW
Static IR drop, worst rail             0.70 % (12.7 mV)    the same            0.71 % (12.8 mV)
Cell area                              392,770 um2         the same            393,690 um2
Placed cells, taps aside               28,883              the same            28,690
Utilization, floorplan check           44.5 %              the same            44.7 %
Spares (own spare check)               3.38 %, 131 groups  taken by the        3.40 %, 132 groups
                                                           changes
Synthesized cells                      17,632              17,792              17,679
Coverage, lines / branches             99.43 / 97.86 %     99.44 / 97.89 %     99.43 / 97.86 %
Mutants caught, all / control          26 / 19             28 / 19             26 / 19
=====================================  ==================  ==================  ==================

The wire stage routed again 8 nets of the base and 3 of the grade (run record r19). The respin's own proof gave EQUIVALENT on both steps of both stages, every own check of the three revisions passed with its bad cases, the grade's abstract matched release 1.6's outline and pins (213 pins, 392 shapes), and the layer comparison found the respin's layers through li1 unchanged and met5 empty.

Against release 1.7 (runs f11, e11 and h7), setup at ss fell by 0.176 ns in the base and 0.262 ns in the grade, hold stayed within 0.01 ns in the base and the grade and rose by 0.038 ns in the respin, and power fell by 0.09 mW in the base and rose by 0.53 mW in the grade. The floorplan check's spare share at placement reads 3.96 % in the base and 3.98 % in the grade, inside its bound of 4 %.

Not run or not met
------------------

* The grade's and the base's pin stage keep 22 ps under its budget, short of the 30 ps aim.
* The late changes are cut on the base only; the grade has none (run record h1).
* The three cases of v7 run in the coverage and mutant checks above, not in the ``--release`` runs or in gate-level simulation.
* The shift figures are sign-off's setup in shift mode at ss; release 1.7's record gave +4.753 ns for the base, and the cause of the change was not traced.
