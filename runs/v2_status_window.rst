v2: the status refresh window in the bench
==========================================

Mutant 8 of the base's draw (rtl/ivtc_ring.sv:455, ``status_loaded`` inverted in ``status_req <= 1'b1``) lets the core raise its status request while the ring's acknowledge is still high. The request then toggles until the acknowledge falls, and some rounds reload a held word captured before the previous round, so in the runs we measured a change showed as late as the 12th ring_clk edge. Only the bound status checker of ``make bench-checks`` saw it, and it survived the sign-off draw.

The bench now holds every status read that the node answers to the refresh window, judged from port events alone (commits e24e00d and 0334062). No RTL was changed. The core edge of a change cannot be seen, so each bound starts from an event that must come before or after it:

==========================================  ====================================================  ================
Port event                                  Bound on a read entering at ring edge E               Registers
==========================================  ====================================================  ================
reset, ring side out at edge R              reset values up to R + 2; after a ring reset, not     all four
                                            from R + 9 on unless current
first cycle of step k's command             from its 9th ring edge on, DECISION of step k or      DECISION,
                                            later and FIELD_COUNT of at least k                   FIELD_COUNT
``det_in_sof`` of field j                   before its 3rd ring edge, nothing of step j           DECISION,
                                                                                                  FIELD_COUNT
commit entering the node                    before its 3rd ring edge, not the committed set       active registers
STATUS read of PENDING 0 at edge P          from P + 8 on, no set older than the commit's         active registers
first ``det_in_ready`` after a core reset   from its 9th ring edge on, not the reset set          active registers
==========================================  ====================================================  ================

The generator writes DECISION after every step into the case data, with the global decision of a field without FILM_ENABLE left unchecked. While a step is under way DECISION may also show the step's band count with the previous decision. Every quiet point reads DECISION and FIELD_COUNT at the 9th and 10th ring edge after each command, and every core reset the active registers after the load, so that the reads fall where a late round shows.

The window's latest edge is taken as the 9th, the interface's figure when no synchronizer resolves late, which holds in simulation. With the 14th the mutant passes every run.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 216 s
           note: survivor 13 (all): rtl/ivtc_cadence_dec.sv:850: '!tag2_history' stuck at 1, in the logic of u_dec.band_film
           note: survivor 24 (all): rtl/ivtc_recon_path.sv:120: bit 1 of a constant inverted in 'in_start ? 3'd0 : column', ...
           note: survivor 100 (control): rtl/ivtc_cadence_dec.sv:422: 'data_band == 4'(b)' stuck at 1, in the logic of u_dec.band_flags

==============================  ================  ================
Figure                          bc122ec           0334062
==============================  ================  ================
Mutants, all                    27 of 30          28 of 30
Mutants, control                19 of 20          19 of 20
Mutant 8                        survived          caught (review)
Respin, all / control           28 / 19 (e3)      28 / 19
Bench runs, time                12, 11.4-16.5 s   12, 9.4-12.1 s
==============================  ================  ================

The times are the sums of the runs' wall times over three bench checks each on a shared machine. Simulated time grew by at most 128 core cycles in a run.

The hand-written copy of the mutant (bad case status_late) fails 7 of the 12 runs of the bench alone, without the bound checkers, in ``make bench-checks-case``. The respin's bad case lockout_ignored now also fails the DECISION check, since its decisions differ from the model's.

Not checked: EARLY_SOF, and DECISION in the ring run, whose fields the model does not follow. The bounds leave room for lateness that no read can see: FIELD_COUNT may be late by almost a field, since its proof is the next step's command, and an active register by the handshake's return, about five ring edges, since its proof is the PENDING read. A late change that a later change overtakes before the next read is not seen either.
