f5 and e3: release 1.1 signed off from a fresh clone
====================================================

Commit bf3c8e3 was cloned into an empty folder with an empty build folder, and `make signoff SIGNOFF_ARGS=--record` rebuilt everything from the committed files: synthesis, the base's layout (run a16), both respin stages, the whole sign-off of the base (f5) and of the respin (e3), the splice stage's partial checks, both stages' equivalence with their patched RTL, the own checks of both revisions with their bad cases, and the layer comparison. It exited 0 in 18 minutes and wrote runs/signoff.csv, which the next commit carries.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 112 s
   PASS  lvs          12 of 12 items passed, 393 s
   PASS  drc          3 of 3 items passed, 518 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ivtc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   PASS  slack        45 of 45 items passed, 112 s
   PASS  frozen       8 of 8 items passed, 134 s
   PASS  lvs          12 of 12 items passed, 392 s
   PASS  drc          3 of 3 items passed, 544 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ivtc-respin: 29 passed; not applicable: lock, rebuilt, levels, faults, record

`signoff run signoff/ivtc.toml --release` and `signoff run signoff/ivtc_respin.toml --release` on the same clone, with the new record, then read:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ivtc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ivtc-respin: 30 passed; not applicable: lock, rebuilt, levels, faults

===============================================  ===============  ===============  ===============
Figure                                           f4 / e2 (1.0)    f5 (base)        e3 (respin)
===============================================  ===============  ===============  ===============
Die area (um2)                                   3,052,410        2,813,655        2,813,655
Setup at ss, function mode                       +1.917 / +0.899  +1.375 ns        +1.373 ns
Hold at ff                                       +0.109 / +0.109  +0.114 ns        +0.114 ns
Insertion at ss, own clock check                 3.171 ns         3.395 ns         3.396 ns
Skew at ss, own clock check                      0.335 ns         0.353 ns         0.354 ns
IR drop, worst rail                              0.69 %           0.71 %           0.71 %
Power at the workload                            74.7 mW          74.7 mW          74.7 mW
Placed cells without taps                        25,223           26,116           26,116
Spares, own spare check                          2.98 %           3.40 %           58 taken
Nets rerouted by the respin                      247              —                168
Verdict                                          OPEN / OPEN      PASS             PASS
===============================================  ===============  ===============  ===============

Nothing is pending. The lock check had no locked files to compare in a clone outside the project's parent folder and reads N/A there; in the working tree it passed with every locked file equal. `make ci` passed on a second fresh clone of bf3c8e3 in 9.5 minutes with an empty HOME. The figures of release 1.1's README are this run's.
