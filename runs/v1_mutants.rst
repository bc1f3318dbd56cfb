v1: first mutant run and the tests it called for
================================================

The first mutant run on the passing bench (eleven runs, commit 953645d) caught 25 of 30 mutants over all modules, one short of the 85% bar, and 15 of 20 in control logic.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 263 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
           note: survivor 17 (all): bit 4 of '(q_total > 8'd63) ? 6'd63 : q_total[5:0]' stuck at 0, in the logic of u_dec.level_r
           note: survivor 21 (all): rtl/ivtc_cadence_dec.sv:512: 'q_valid && q_trellis == TRELLIS_BITS'(t)' inverted, in the logic of u_dec.level_cb
           note: survivor 30 (all): rtl/ivtc_region_mask.sv:67: 'read_valid && read_word == 2'(POSITION / 32)' stuck at 1, in the logic of u_dec.u_mask.flag_a

Every old case had one cadence over most bands, no region flags in the last history word and no R-state level between 16 and 62, so per-band levels, the last history word and the middle of the level range were never observed. We added bands at another 3:2 phase to the mixed run, a regions run (one-region ramp with motion on every sample, saturated video in band 0, stripes over region (9,5)), early frame starts in the cadence run, and band height 53 in the leftover run. No RTL was changed.

==========================  ==============  ==============
Figure                      before          after
==========================  ==============  ==============
Mutants, all                25 of 30        28 of 30
Mutants, control            15 of 20        18 of 20
Line coverage               99.75 %         99.75 %
Branch coverage             98.45 %         98.61 %
Bench runs, time            11, 15 s        12, 19 s
==========================  ==============  ==============

Four survivors remain. Mutants 13, 24 and 100 change registers whose wrong value is always overwritten before it is read, so no input shows them. Mutant 92 shows DECISION two ring cycles sooner with correct values, and no specified figure bounds that latency.
