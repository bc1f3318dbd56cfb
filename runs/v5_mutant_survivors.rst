v5: survivors of the clock-gated decoder
========================================

The sign-off's mutants check on the clock-gated RTL (commit ec3faa4) passes its thresholds and leaves five mutants alive. Survivors 13 and 101 are the earlier draw's 13 and 100, which run v4 proved unobservable. This run answers the other three. Survivors 10 and 24 change what the block sends and now have bench cases that fail them. Survivor 30 is unobservable in function mode, and we proved it with a lemma.

======  ===================================================================  ==================================
Mutant  Sign-off's change                                                    Answer
======  ===================================================================  ==================================
10      rtl/ivtc_sram_512x32.sv:68, u_dec.u_survivors.read_data[2] stuck at  bench case read_data
        0 ($dff, pin Q)
24      rtl/ivtc_cadence_dec.sv:911, u_dec.best_index[42] stuck at 0         bench case best_index
        ($aldff, pin Q, bit 2 of 5)
30      rtl/ivtc_cadence_dec.sv:540, u_dec.total_out_count[1] inverted       proof with scan_en at 0
        ($aldff, pin Q, bit 1 of 2)
======  ===================================================================  ==================================

Each change is made again as a source edit in tests/mutants. The edits follow the sign-off's mutated netlist (mutated.v), and every reader of the pin sees the changed bit:

* read_data.patch keeps the read data in a register of its own and clears bit 2 at the output. In the netlist that bit is read by the traceback's edit select (trace_edit[2]) and by the region mask's history unpacking, for band 0 column 2 and band 8 column 2.
* best_index.patch clears bit 2 of best_index[2] where it is read, which is the launch stage (read_best_index) and the start of the traceback (trace_start). The register sits under the gate g_best[2], so flat bit 42 is trellis 2.
* total_out_count.patch inverts bit 1 where the count is compared with 3, where it is incremented, and in the hold path. The register is behind the total gate and has no enable of its own, so Yosys gives it a multiplexer that holds Q, and the mutation sits on that path too.

Survivors 10 and 24
-------------------

We ran the model with each change on the nine bench cases. It gives the same commands, masks and pixels as the unchanged model, as the sign-off found.

* 10: in no case is the traceback at state 2 with its edit flag set, and no case flags region column 2 of band 0 or band 8 in a frame where that band is film.
* 24: band 2's decided state differs in every case that decides, in 10 to 115 steps. The two states always pair the fields alike (3 and 8 of the 3:2 cycle, for example, which are five fields apart), or band 2 has no lines.

scripts/survivor_cases.py writes two stimuli with the model's case generator and runs the bench on the RTL and on each patched copy. Both start as the regions run does (24 ramp fields with a whole-field region), then set BAND_HEIGHT 4, COLUMN_WIDTH 1 and REGION_THRESH 2 and send 40 fields of bars in 3:2. The difference is in the frame decided for field 31.

* read_data: stripes over field lines 0 to 3 and input samples 4 and 5 in the 7th and 8th of the 40 fields flag region column 2 of band 0 for field 31. Its frame has band 0 film in every column but 2 (mask fffffffffffb). The mutant clears the flag and weaves column 2.
* best_index: band 2 (field lines 8 to 11) is still, so every film state of trellis 2 has the same metric. The tie rule then keeps the best state on the 2:2 pair, which alternates between 20 and 21. The traceback from 21 decides film for field 31. The mutant reads 21 as 17, a 2:3:3:2 state, and its traceback ends in state 15, which does not pair with the field before, so band 2 becomes video.

The script first checks that the model still gives the frame that each stimulus was written for.

.. code-block:: text

   read_data (mutant 10): 64 fields, 12 frames, 1644 words; field 31 mask fffffffffffb
     read_data original: BENCH PASS
     read_data mutant: [1079044000] ERROR frame 11 of epoch 0 (command 801f, mask fffffffffffb) line 0: 32 pixels, hash 729e4b41, expected 32 pixels, hash 5065bea1; first pixels 32079 96145 96149 9614d
     read_data mutant: BENCH FAIL (4 errors)
   best_index (mutant 24): 64 fields, 12 frames, 1644 words; field 31 mask ffffffffffff
     best_index original: BENCH PASS
     best_index mutant: [1085249000] ERROR frame 11 of epoch 0 (command 801f, mask ffffffffffff) line 16: 32 pixels, hash 9961b345, expected 32 pixels, hash 0c058485; first pixels 3e091 700f9 a2161 a2165
     best_index mutant: BENCH FAIL (4 errors)

The four errors of each mutant are the missing lines of the band (lines 0 to 6 for band 0, 16 to 22 for band 2). The two cases and their four runs take 7 s (`make survivor-cases`).

Survivor 30
-----------

total_out_count times the four totals that follow a field's last sum word. In the mutant the count that readers see steps 2, 1, 0, 3 where the RTL's steps 0, 1, 2, 3. It reaches 3 on the same edge, so total_out_active ends as it does in the RTL. While the sums are read, the total gate opens once for each sum word and the hold path flips bit 1. A field has 240 sum words, an even number, so the bit is back at the end of the sums. The stored count of the mutant is therefore the RTL's count negated (modulo 4), with bit 1 flipped after an odd sum word.

The plain miter does not close. Induction leaves 7,069 flip-flops, because the relation between the two counts is not a correspondence of registers. tests/mutants/total_out_count_lemma.sv states it, together with what makes it inductive. While total_out_active is high, the flag words are being read, the sum word is even and the flag band is not ahead of the count. scan_en is held at 0 (MITER_HOLD in scripts/mutant_miter.py). With it free, a gate that scan_en opens flips the mutant's bit 1 in a cycle without a sum word. That breaks the relation, and the next totals would end on another edge. The bench ties scan_en to 0.

`python3 scripts/mutant_proofs.py --threads 3 --seconds 900 --only total_out_count total_out_count_scan total_out_count_negated` ran the three rows in 9 minutes 4 s. Two controls are false lemmas, as 100_window is in run v4. The first is the same lemma with scan_en free. The second, tests/mutants/total_out_count_negated.sv, claims the negated count in every cycle, without the sum word's parity.

=======================  ================  =============================================  ======
Row                      Module            Outcome                                        Time
=======================  ================  =============================================  ======
total_out_count          ivtc_cadence_dec  equivalent: lemma and miter by induction       267 s
total_out_count_scan     ivtc_cadence_dec  lemma fails (frame 2)                          306 s
total_out_count_negated  ivtc_cadence_dec  lemma fails (frame 5)                          544 s
=======================  ================  =============================================  ======

.. code-block:: text

   total_out_count: MITER inputs held at 0: scan_en
   total_out_count: lemma, induction (93 s): miter : i/o = 4253/    1  lat =    0  and =      0  lev =  0
   total_out_count: lemma, induction (93 s): UNSATISFIABLE  Time =     0.00 sec
   total_out_count: miter, induction (154 s): miter : i/o = 4253/    1  lat =    0  and =      0  lev =  0
   total_out_count: miter, induction (154 s): UNSATISFIABLE  Time =     0.00 sec
   total_out_count_scan: lemma, PDR (151 s): Output 0 of miter "miter" was asserted in frame 2.  Time =     0.11 sec
   total_out_count_negated: lemma, PDR (250 s): Output 0 of miter "miter" was asserted in frame 5.  Time =     0.10 sec

`make mutant-proofs` runs these rows with the others.

What did not close, and what is not covered
-------------------------------------------

* Survivor 30 is proved for function mode only (scan_en 0 in every cycle). With scan_en free, the lemma fails. We have not shown the difference at the block's pins with scan_en toggled, and the sign-off bench cannot drive scan_en.
* For 10, the stimulus shows the change through the region flags. The traceback path of the change (an edit into state 2 on the traced path) is not covered by any case. The model's random stimuli reached it in 6 of 400 runs. In the one we examined, the global trellis traced through a cadence change in the first fields.
* The plain miter of 30 with scan_en at 0 did not close. Induction left 7,069 flip-flops, and PDR reached frame 214 in its 900 s without an answer.
* The rows were run on their own. A whole `make mutant-proofs`, now with three more rows, was not run.
* The model's mutant copies used to find the stimuli are not kept in the project. The bench runs on the patched RTL are the check.
