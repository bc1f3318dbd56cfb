f10 and e10: release 1.6 signed off from a fresh clone
======================================================

Release 1.6 is commit 09818e5: the floorplan redrawn for the outline that 46 % gives at the second RTL freeze (run record p5), the column drivers of the core_clk tree split at 0.4 ns (run record k5), the respin re-cut on the new base (run record e10) and proved by the equivalence checker in two steps (run record e9), the splice copy's survivors answered (run record v6) and CI's lanes rebalanced (run record c2). A fresh clone of it stood beside the project's folder, with build/ a link to an empty folder, and ran ``make signoff SIGNOFF_ARGS=--record`` on an otherwise idle machine: synthesis, both layouts, both whole sign-off runs, the splice stage's checks, both stages' equivalence, the own checks of both revisions and the layer comparison.

.. code-block:: text

   SIGNOFF PASS ivtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ivtc-respin: 30 passed; not applicable: rebuilt, levels, faults, record

It ended without an error in 24 minutes (1,455 s). The respin's own proof gave EQUIVALENT on both steps of both stages (the lockout stage's layout against its synthesized netlist in 28 s), every own check of both revisions passed (scan with its capture case, four-state reset, spares, power sources, the clock check, scan-enable, floorplan with no open row, views, bench checks), the respin's clock check passed with every stage within its budget, and the layer comparison found no difference through li1 and met5 empty in both. The build's layout is byte for byte the one of run p5m, on which run records p5 and k5 measured the channels and the tree.

``signoff run signoff/ivtc.toml --release`` and ``signoff run signoff/ivtc_respin.toml --release`` on the same clone, each with its own output folder and the new record, then read:

.. code-block:: text

   signoff/ivtc.toml --release:
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ivtc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff/ivtc_respin.toml --release:
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ivtc-respin: 31 passed; not applicable: rebuilt, levels, faults

===============================================  ===============  ===============  ===============
Figure                                           f9 / e8 (1.5)    f10 (base)       e10 (respin)
===============================================  ===============  ===============  ===============
Die area                                         2,813,655 um2    2,702,072 um2    the same
Utilization, floorplan check                     39.9 %           44.4 %           the same
Setup at ss, function mode                       +1.822 / +1.818  +2.066 ns        +2.001 ns
Setup at ss, shift mode                          +5.159 / +5.157  +5.902 ns        +5.898 ns
Hold at ff                                       +0.131 / +0.130  +0.190 ns        +0.151 ns
Hold at ss                                       +0.502 / +0.501  +0.711 ns        +0.695 ns
Insertion at ss, own clock check                 3.022 ns         2.974 ns         2.976 ns
Skew at ss / ff, own clock check                 0.564 / 0.226    0.591 / 0.245    0.593 at ss
Clock power at the workload                      8.08 mW          7.11 mW          7.12 mW
Power at the workload                            51.35 / 51.36    50.44 mW         50.45 mW
Cell area                                        381,007 um2      389,790 um2      the same
Placed cells, taps aside                         26,206           28,793           the same
Synthesized cells                                17,598 / 17,761  17,598           17,761
Static IR drop, worst rail                       0.71 %           0.71 % (12.7 mV) the same
Coverage, lines / branches                       99.42 / 97.83 %  99.42 / 97.83 %  99.43 / 97.86 %
Mutants caught, all / control                    26 / 19          26 / 19          28 / 19
===============================================  ===============  ===============  ===============

The base's worst setup path at ss runs from the encoder's ready input to ``u_rpath.enc_out_data[11]``, within its port budget; the respin's from ``u_dec.search_metric[3][2]`` through the lockout's tie gate to ``u_dec.best_index[0][2]`` (run record e10). The hold figure at ff is a scan path between two of the accumulator's copy registers in the base, and in the respin the scan hop from ``u_dec.field_penalty[4]`` to ``u_det.item_x[6]``. The clock figures are the own clock check's on the same layout, which the release build reproduced byte for byte from the build of run p5m (run record k5). With the taps the placement holds 38,558 cells and 9 memories, against about 38,000 in the specification.

The mutants check passes with 26 of 30 (the bar is 26) and 19 of 20 control mutants. Its survivors are 10, 13, 24 and 30 and the control's 101, answered as in release 1.5 (run records v4 and v5); the respin's copy catches 28 of 30.

Not run or not met
------------------

* The sign-off's record check was written, not compared, by this run (``--record``); the ``--release`` runs compared it.
* The pin's stage of the core_clk tree keeps 23 ps under its budget, short of the 30 ps aim (run record k5).
* S's back channel reads 84.6 % at the placement's global route, under the 85 % rule with no margin (run record p5).
