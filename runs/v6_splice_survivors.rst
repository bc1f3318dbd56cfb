v6: survivors of the splice stage's copy
========================================

``make bench-splice ECO_THREADS=3`` at commit bea3a20 ran the sign-off's bench checks on the splice stage's patched copy alone. This time its mutants check passed, with 26 of 30 caught over all modules and one more proved equivalent by the sign-off's own proof, and 19 of 20 caught in control logic. The whole run took 7 minutes, 416 s of them for the mutants. The earlier run in the verification notes caught 25 of 30. Its extra survivor was mutant 23, the trace gate's enable stuck open, which the sign-off's proof replaced as equivalent in this run. We did not find out why the two runs differ.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 416 s
           note: survivor 10 (all): .../eco/splice/rtl/ivtc_sram_512x32.sv:68: u_dec.u_survivors.read_data[2] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 32)
           note: survivor 13 (all): .../eco/splice/rtl/ivtc_cadence_dec.sv:1041: '!tag2_history' stuck at 1, in the logic of u_dec.band_film
           note: survivor 24 (all): .../eco/splice/rtl/ivtc_cadence_dec.sv:915: u_dec.best_index[42] stuck at 0 (Yosys's $aldff, pin Q, bit 2 of 5)
           note: survivor 30 (all): .../eco/splice/rtl/ivtc_cadence_dec.sv:541: u_dec.total_out_count[1] inverted (Yosys's $aldff, pin Q, bit 1 of 2)
           note: survivor 101 (control): .../eco/splice/rtl/ivtc_cadence_dec.sv:492: 'data_band == 4'(b)' stuck at 1, in the logic of u_dec.band_flags

The five survivors are the base's survivors, on the same cells. The sign-off's mutated netlist shows the mutation of 24 on the register behind g_best[2], that of 13 in the AND chain that ends in tag2_trellis == 1, and that of 101 on data_band == 9. Line numbers are those of the splice copy, up to 4 lines below the base's. We answered two survivors with bench cases at the pins and three with proofs. Mutant 23 is proved as well, in case a later run leaves it alive again.

======  ======================================================================  ====================================
Mutant  Sign-off's change in the splice copy                                    Answer
======  ======================================================================  ====================================
10      ivtc_sram_512x32.sv:68, u_dec.u_survivors.read_data[2] stuck at 0       bench case read_data
13      ivtc_cadence_dec.sv:1041, '!tag2_history' stuck at 1 (band_film[1])     proof 13, with its lemma
23      ivtc_cadence_dec.sv:938, the enable's first two terms stuck at 1        proof trace_enable
        (u_dec.trace_enable), earlier run only
24      ivtc_cadence_dec.sv:915, u_dec.best_index[42] stuck at 0                bench case best_index
30      ivtc_cadence_dec.sv:541, u_dec.total_out_count[1] inverted              proof total_out_count, scan_en at 0
101     ivtc_cadence_dec.sv:492, 'data_band == 4'(b)' stuck at 1 (band 9)       proof 100, with its lemma
======  ======================================================================  ====================================

Bench cases
-----------

The two cases of run v5 (scripts/survivor_cases.py) now take the RTL, the model that writes the stimuli and a case's patch as options. ``make survivor-cases-splice`` writes both stimuli with the splice copy's model and runs the splice copy's bench on the copy and on each mutated copy. The splice model gives the same frames for both stimuli as the base's model, since the splice rule does not act in them. read_data.patch applies to the copy as it is. best_index.patch does not, because the splice rule changed the line before the launch stage's read of best_index (read_edit now adds launch_penalty). tests/mutants/best_index_splice.patch makes the same edit in the copy.

.. code-block:: text

   read_data (mutant 10): 64 fields, 12 frames, 1644 words; field 31 mask fffffffffffb
     read_data original: BENCH PASS
     read_data mutant: [1079044000] ERROR frame 11 of epoch 0 (command 801f, mask fffffffffffb) line 0: 32 pixels, hash 729e4b41, expected 32 pixels, hash 5065bea1; first pixels 32079 96145 96149 9614d
     read_data mutant: BENCH FAIL (4 errors)
   best_index (mutant 24): 64 fields, 12 frames, 1644 words; field 31 mask ffffffffffff
     best_index original: BENCH PASS
     best_index mutant: [1085249000] ERROR frame 11 of epoch 0 (command 801f, mask ffffffffffff) line 16: 32 pixels, hash 9961b345, expected 32 pixels, hash 0c058485; first pixels 3e091 700f9 a2161 a2165
     best_index mutant: BENCH FAIL (4 errors)

The error lines are those of run v5. The two cases and their four runs took 8 to 10 s in each of three runs, on a machine at a load near 12.

Proofs
------

``make mutant-proofs-splice MUTANT_THREADS=3`` runs scripts/mutant_proofs.py on the splice copy with rows 13, 100, total_out_count and trace_enable, and with the controls 24 and total_out_count_scan. The patches of runs v4 and v5 apply to the copy with offsets of up to 4 lines. Row 100 is the draw's survivor 101, which the draw of run v4 numbered 100. In the splice copy, band 9's flags also select the halved penalty of its trellis. The lemma of 100 already covers that, because run v4 wrote it for the respin, which holds the splice rule.

Row trace_enable is new. tests/mutants/trace_enable.patch ties the trace gate's enable to 1. Every register behind that gate loads only under a condition that the enable already holds, except tag1_valid and tag2_valid, which load a 0 while the enable is low and are 0 then. The plain miter therefore closes by induction, with no lemma. The row also runs in the base's ``make mutant-proofs``, where it passed in 76 s.

====================  ================  ===============================================  ======
Row                   Module            Outcome                                          Time
====================  ================  ===============================================  ======
13                    ivtc_cadence_dec  equivalent: lemma by PDR, miter by induction     336 s
100                   ivtc_cadence_dec  equivalent: lemma and miter by induction         248 s
total_out_count       ivtc_cadence_dec  equivalent: lemma and miter by induction         330 s
trace_enable          ivtc_cadence_dec  equivalent: miter by induction                   95 s
24 (control)          ivtc_recon_path   different, after 18 clock edges                  10 s
total_out_count_scan  ivtc_cadence_dec  lemma fails (frame 2)                            380 s
====================  ================  ===============================================  ======

.. code-block:: text

   13: lemma, PDR (67 s): Invariant F[32] : 4 clauses with 0 flops (out of 3668) (cex = 0, ave = 12.92)
   13: miter, induction (182 s): miter : i/o = 4254/    1  lat =    0  and =      0  lev =  0
   100: miter, induction (159 s): miter : i/o = 4254/    1  lat =    0  and =      0  lev =  0
   total_out_count: MITER inputs held at 0: scan_en
   total_out_count: miter, induction (184 s): miter : i/o = 4253/    1  lat =    0  and =      0  lev =  0
   trace_enable: miter, induction (71 s): miter : i/o = 4254/    1  lat =    0  and =      0  lev =  0
   24: first difference: enc_out_data is 0x3 in the original and 0x0 in the mutant after 18 clock edges
   total_out_count_scan: lemma, PDR (145 s): Output 0 of miter "miter" was asserted in frame 2.  Time =     0.21 sec

The target took 628 s on three provers, at a load near 12. total_out_count_scan, which starts when 100 ends, sets that time. CI runs the bench cases (part ci-proofs-respin) but not these proofs, which run in a whole ``make mutant-proofs``.

What did not close, and what is not covered
-------------------------------------------

* Survivor 30 is proved for function mode only, as in the base (run v5).
* trace_enable has no control at its own gate. Two visible changes of that enable were tried, one without tag2_valid and one without the history write phase. Both ended undecided after 900 s of PDR, at frames 190 and 251, because the first difference lies a whole decoder step or more after reset. Its controls are the visible change 24 on the same copy and those of the base.
* v4's false lemma 100_window failed on the splice copy as it must, but took 1,019 s (frame 245), so the target leaves it out. total_out_count_negated was not run on the copy.
* Neither bench case exercises the splice rule. The splice run of the bench does.
* A whole ``make ci`` with the new part was not run. The change in the score of ``make bench-splice`` between the two runs was not traced.
