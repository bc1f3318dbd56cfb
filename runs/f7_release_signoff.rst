f7 and e6: release 1.3 signed off from a fresh clone
====================================================

Release 1.3 is commit 821a53b: release 1.2's RTL and bench with the designed core_clk tree (run record k1), the layout flow's constraints by mode (run record t4), the shelf's placement caps (run record n1) and the respin re-cut on the new base (run record e5). A fresh clone of it stood beside the project's folder, with build/ a link to an empty folder, and ran ``make signoff SIGNOFF_ARGS=--record``: synthesis, both layouts, both whole sign-off runs, the splice stage's checks, both stages' equivalence, the own checks of both revisions with their bad cases and the layer comparison. It exited 0 after 19 minutes.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  rtl          7 of 7 items passed, 474 s
           note: not a full proof: 11 of 24176 compare points rest on 20000 random cycles (u_dec.search_index[0][2], u_dec.search_index[0][3], u_dec.search_index[0][4] and 8 more)
   PASS  mutants      2 of 2 items passed, 554 s
           note: survivor 13 (all): rtl/ivtc_cadence_dec.sv:850: '!tag2_history' stuck at 1, in the logic of u_dec.band_film
           note: survivor 100 (control): rtl/ivtc_cadence_dec.sv:422: 'data_band == 4'(b)' stuck at 1, in the logic of u_dec.band_flags
   SIGNOFF PASS ivtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       8 of 8 items passed, 110 s
   SIGNOFF PASS ivtc-respin: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run signoff/ivtc.toml --release`` and ``signoff run signoff/ivtc_respin.toml --release`` on the same clone, with the new record, then read:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ivtc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ivtc-respin: 31 passed; not applicable: rebuilt, levels, faults

===============================================  ===============  ===============  ===============
Figure                                           f6 / e4 (1.2)    f7 (base)        e6 (respin)
===============================================  ===============  ===============  ===============
Setup at ss, function mode                       +1.375 / +1.373  +1.375 ns        +0.612 ns
Setup at ss, shift mode                          +7.449 / +7.072  +3.831 ns        —
Hold at ff                                       +0.114 / +0.114  +0.114 ns        +0.114 ns
Insertion at ss, own clock check                 3.395 / 3.396    2.977 ns         2.981 ns
Skew at ss / ff, own clock check                 0.353 / 0.158    0.534 / 0.163    0.537 / 0.164
Clock power at the workload                      11.6 mW          16.1 mW          16.1 mW
Power at the workload                            74.7 mW          79.3 mW          79.3 mW
Spares, own spare check                          3.40 %           3.17 %           53 taken
Nets rerouted by the respin                      168              —                134
Coverage, lines / branches (%)                   99.59 / 98.46    99.59 / 98.46    99.59 / 98.47
Mutants, all / control                           29/30, 19/20     29/30, 19/20     29/30, 19/20
Verdict                                          PASS / PASS      PASS             PASS
===============================================  ===============  ===============  ===============

The base's layout figures repeat run k1's, and the respin's run e5's, since make rebuilds them from the same files: every sign-off figure of f7 equals k1's, and the clock check reads the same table. runs/signoff.csv holds the record that the ``--release`` runs compared with.
