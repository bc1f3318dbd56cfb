f1 to f3: first whole sign-off runs
===================================

Run f1 was the first whole ``signoff run signoff/ivtc.toml`` on the closed layout of run r18 (layout of commit 0e1d281, whose scripts are those of 38074f8). Every check passed but two:

.. code-block:: text

   ERROR ir           1 of 2 items passed, 371 s
           error drop/VSS: power.sources: ['met4', 1434.05, 505.88] lies on no wire of VSS
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ivtc: run once with --record, and commit it
   SIGNOFF FAIL ivtc (not signed off): 28 passed; failed: ir, record

The feed points had been computed from the placed layout. The routing stage later cut the met4 straps back where they end under memory pins, so one VSS point no longer lay on a strap. The points are now computed from the final layout (239 on VDD, 207 on VSS), and the own feed-point check compares them with that layout. The record check needs a run with ``--record``, which run f2 made.

Run f2 repeated the whole run with ``--record`` on the corrected configuration.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 411 s
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed, 512 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ivtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ============  ============
Figure                      f1            f2
==========================  ============  ============
Verdict                     FAIL          PASS
IR drop, worst rail         not judged    0.69 %
Setup, func ss              +1.293 ns     +1.293 ns
Hold, ff                    +0.087 ns     +0.087 ns
Power at the workload       74.96 mW      74.96 mW
==========================  ============  ============

The own checks ran on the same layout and passed, with utilization open at 36.6%.

Run f3 was ``make signoff`` in a fresh clone of commit ba36b51 with an empty build folder: synthesis, layout, views, the whole sign-off run and the own checks, about 25 minutes on 8 threads. It gave SIGNOFF PASS, and its record check passed all 19 items, with every recorded figure within 2% of run f2's, so the build repeats from committed files.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ivtc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable there because the clone's location had no folder of locked limits beside it.
