f6 and e4: release 1.2 signed off from a fresh clone
====================================================

Release 1.2 changes no RTL, constraint or layout script of release 1.1: it adds to the bench (the status refresh window, the reset trials, the restart race, the regions run's column-5 frame, the lockout cases) and to the own checks. Commit 96aac6f was cloned into an empty folder beside the project, with an empty build folder and an empty HOME, and `make signoff SIGNOFF_ARGS=--record` rebuilt everything from the committed files: synthesis, the base's layout, both respin stages, the whole sign-off of the base (f6) and of the respin (e4), the splice stage's partial checks, both stages' equivalence with their patched RTL, the own checks of both revisions with their bad cases (the lockout's among them), and the layer comparison. It exited 0 in 18 minutes and changed runs/signoff.csv only in the last digit of the respin's power (74.6826 to 74.6827 mW); the next commit carries it.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  lvs          12 of 12 items passed, 362 s
   PASS  drc          3 of 3 items passed, 491 s
   PASS  mutants      2 of 2 items passed, 531 s
           note: survivor 13 (all): rtl/ivtc_cadence_dec.sv:850: '!tag2_history' stuck at 1, in the logic of u_dec.band_film
           note: survivor 100 (control): rtl/ivtc_cadence_dec.sv:422: 'data_band == 4'(b)' stuck at 1, in the logic of u_dec.band_flags
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ivtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       8 of 8 items passed, 134 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ivtc-respin: 30 passed; not applicable: rebuilt, levels, faults, record

`signoff run signoff/ivtc.toml --release` and `signoff run signoff/ivtc_respin.toml --release` on the same clone, with the new record, then read:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ivtc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ivtc-respin: 31 passed; not applicable: rebuilt, levels, faults

The clone stood beside the project's folder, so the lock check compared the locked limits and passed, where the clone of release 1.1 had read N/A.

===============================================  ===============  ===============  ===============
Figure                                           f5 / e3 (1.1)    f6 (base)        e4 (respin)
===============================================  ===============  ===============  ===============
Setup at ss, function mode                       +1.375 / +1.373  +1.375 ns        +1.373 ns
Hold at ff                                       +0.114 / +0.114  +0.114 ns        +0.114 ns
Insertion at ss, own clock check                 3.395 / 3.396    3.395 ns         3.396 ns
Skew at ss, own clock check                      0.353 / 0.354    0.353 ns         0.354 ns
Power at the workload                            74.7 mW          74.7 mW          74.7 mW
Spares, own spare check                          3.40 %           3.40 %           58 taken
Coverage, lines / branches (%)                   99.59 / 98.46    99.59 / 98.46    99.59 / 98.47
Mutants, all / control                           27, 19 / 28, 19  29/30, 19/20     29/30, 19/20
Verdict                                          PASS / PASS      PASS             PASS
===============================================  ===============  ===============  ===============

The layouts are those of release 1.1, rebuilt from the same scripts, and every layout figure repeats run f5's and e3's. The mutants that survive the sign-off's draw, 13 and 100, are proved unobservable by a sequential equivalence of the decoder (run record v4); the sign-off's own proof gives no answer on them within its limit. Nothing is pending. `make ci` passed on a fresh clone of b1108c1, which adds the mutant proofs to it, in 21.8 minutes with an empty HOME; on 815b908, before the proofs joined it, it took 8.2 minutes.
