v4: proofs for the surviving mutants 13, 24 and 100
===================================================

The sign-off's mutants check leaves mutants 13, 24 and 100 alive in both revisions. Its own proof of each mutant is bounded and short: for 24 it stopped at "No output failed in 7 frames ... Reached limit on the number of timeframes (8)", and for 13 and 100 it gave no answer within its CPU limit. Run v1 stated that all three change registers whose wrong value is always overwritten before it is read. We proved that for 13 and 100, in the base and in the respin's patched copy, and found it false for 24, which a new stimulus shows at the block's pins.

Mutants as source edits
-----------------------

The sign-off mutates the RTL as Yosys reads it, where each band of a generate loop has its own comparison cells. We apply each change to a copy of the RTL with a patch in tests/mutants.

======  ===============================================================  ==========================================
Mutant  Sign-off's change                                                Source edit
======  ===============================================================  ==========================================
13      rtl/ivtc_cadence_dec.sv:850, '!tag2_history' stuck at 1, in the  ``(b == 1 || !tag2_history)``
        logic of u_dec.band_film
24      rtl/ivtc_recon_path.sv:120, bit 1 of a constant inverted in      ``in_start ? 3'd2 : column``
        'in_start ? 3'd0 : column' ($mux pin B)
100     rtl/ivtc_cadence_dec.sv:422, 'data_band == 4'(b)' stuck at 1,    ``(b == 9 || data_band == 4'(b))``
        in the logic of u_dec.band_flags
======  ===============================================================  ==========================================

The sign-off's mutated netlist shows where each change lands. For 13 the select bit is ORed into the output of the ``!tag2_history`` cell whose AND chain ends in ``tag2_trellis == 1``, so only the load of band_film[1] loses the term. For 100 it is ORed into ``data_band == 4'h9``, which enables the load of band_flags[19:18] alone. For 24 it is XORed into bit 1 of the constant at pin B of start_column's multiplexer. The edits make the same term 1 for that band only, or the constant 3'd2. The respin's draw names the same cells (lines 867 and 427 of its decoder), and the patches apply to its copy with an offset.

Method
------

Each mutated copy is compared with the RTL at the level of the module that holds the change, ivtc_cadence_dec or ivtc_recon_path with BANDS = 10 and their submodules, with every module input free. The block reaches these modules only through their inputs, so equivalence of the module gives it at the block's pins. `make mutant-proofs` builds the miters in Yosys (scripts/mutant_miter.py) and proves them with ABC (scripts/mutant_proofs.py). Each prover call is limited to 1800 s, and three of them, one thread each, run side by side.

* Memories are cut. Each SRAM macro instance is removed, its outputs become inputs that both copies share, and its input pins, clocks included, become outputs that the miter compares. As long as both copies drive equal values on every macro pin, two real memories with the same content return equal data, which is one of the sequences that the shared inputs can take. The miter proves that the pins stay equal, so the cut is sound.
* A register behind a clock gate (the decoder's metric banks) becomes a register on clk with GATE | SCE as its enable, which is what the latch-based gate does for it. Gates that drive only memory clocks are cut with the memories.
* Both copies start in one state. Every register reads an input named after it in the first cycle, which both copies share, and rst_n is held asserted in that cycle. Both copies thus start from one state after a reset, for every power-up value of the registers that have no reset (the sign-off's proofs start from zeros, one of these states). After the first cycle every input, rst_n and test_mode included, is free. Asynchronous resets act at once.
* Reads past the end of an array are x in Yosys's reading (6,690 bits in the decoder, 1,348 in the reconstructor). Both copies take 0 there, as the sign-off's proofs do. With the survivor memory cut, traceback can read past the end of trace_edit (a memory word with a best index above 23), but in operation that memory holds only indices below 24.

The plain miters of 13 and 100 did not close (see the last section). Each of these proofs therefore has a lemma, a small module that watches the copies (tests/mutants/13_lemma.sv and 100_lemma.sv) and raises its output bad where the lemma is broken. The prover first shows that bad never rises, from the same start and for every input. The miter is then proved with the lemma as a constraint, which therefore excludes no run. Both steps try induction first, ABC's signal correspondence (scorr, with the constraint for the miter), and go on to PDR where induction leaves logic behind.

* 13: the mutant also loads band_film[1] when tag2_valid, tag2_history, tag2_last and tag2_trellis = 1 meet in one cycle. The lemma says they never do, on the original copy, because history reads run with the trace step and trellis at 0. PDR proves it with an invariant of 4 clauses. Under it, induction merges every register of the two copies, and the miter's output has no logic left.
* 100: band 9's flags take every band's flags in the mutant, so they differ from the RTL's from a flag write of another band until band 9's own. The lemma says that band 9 is never selected for the launch stage (launch_next = 9) while such a write is outstanding, and that the two copies' band 9 flags agree while none is. To be inductive it also holds the read address, the reads in flight and the data position in step, and keeps signature_read and launch_valid low while a write is outstanding. Induction proves the lemma and then the miter.

Results
-------

`make mutant-proofs` ran the stimulus and every row of both revisions in 16 minutes 46 s at commit a39f28b. The times include building each miter (40 to 80 s for the decoder) and, for a counterexample, replaying it on the miter to name the port.

========================  ================  ============================================  ======
Row                       Module            Outcome                                       Time
========================  ================  ============================================  ======
13                        ivtc_cadence_dec  equivalent: lemma by PDR, miter by induction  173 s
100                       ivtc_cadence_dec  equivalent: lemma and miter by induction      148 s
24                        ivtc_recon_path   different, shown at the pins below            6 s
25 (control)              ivtc_recon_path   different                                     4 s
read_address (control)    ivtc_cadence_dec  different                                     283 s
read_address_lemma        ivtc_cadence_dec  lemma proved, miter different                 665 s
100_window (control)      ivtc_cadence_dec  lemma fails                                   138 s
13, respin                ivtc_cadence_dec  equivalent: lemma by PDR, miter by induction  191 s
100, respin               ivtc_cadence_dec  equivalent: lemma and miter by induction      150 s
24, respin                ivtc_recon_path   different, after 17 clock edges               6 s
========================  ================  ============================================  ======

.. code-block:: text

   13:  lemma, PDR        Invariant F[6] : 4 clauses with 0 flops (out of 3736) (cex = 0, ave = 10.20)
                          Verification of invariant with 4 clauses was successful.  Time =     0.00 sec
                          Property proved.  Time =     0.05 sec
        miter, induction  miter : i/o = 4416/    1  lat =    0  and =      0  lev =  0
                          UNSATISFIABLE  Time =     0.00 sec
   100: lemma, induction  miter : i/o = 4416/    1  lat =    0  and =      0  lev =  0
                          UNSATISFIABLE  Time =     0.00 sec
        miter, induction  miter : i/o = 4416/    1  lat =    0  and =      0  lev =  0
                          UNSATISFIABLE  Time =     0.00 sec
   24:  miter, PDR        Output 0 of miter "miter" was asserted in frame 17.  Time =     0.74 sec
                          first difference: enc_out_data is 0x1 in the original and 0x2 in the mutant after 17 clock edges

After induction an output with "lat = 0, and = 0" has no logic left, and the solver's "UNSATISFIABLE" says that it is the constant 0: the property holds in every cycle of every run.

Mutant 24 at the pins
---------------------

With in_start the mutant sets the column register to 2 for the frame's first transfer. In a top-field frame, line 0 is a current line, whose pixels ignore the region row, and every line end resets the column, so nothing shows. In a bottom-field frame, line 0 is a missing line. Its column starts at 2, reaches 5 after three column ends instead of five and stops shifting the row there, so region columns 4 and 5 of band 0 take column 3's mask bit. No bench case has a bottom-field frame whose band-0 mask differs between column 3 and columns 4 or 5, as the model shows for all nine cases.

scripts/start_column_case.py writes the stimulus with the model's case generator into build/mutant_proofs/start_column and runs the bench on the RTL and on the mutated copy. It starts as the regions run does (24 ramp fields with a whole-field region), then sets BAND_HEIGHT 4, COLUMN_WIDTH 1 and REGION_THRESH 2 and sends 40 fields of bars in 3:2, with stripes over field lines 0 to 3 and input samples 10 to 31 in the 8th to 11th of them. The frame decided for field 31, a bottom field, has band 0 film in columns 0 to 4 and video in column 5.

.. code-block:: text

   original: 95311 cycles, 64 fields sent, 35 ring words
   original: BENCH PASS
   mutant: [1079044000] ERROR frame 11 of epoch 0 (command 801f, mask ffffffffffdf) line 0: 32 pixels, hash 17f8d225, expected 32 pixels, hash a2dbcba9; first pixels 32079 96145 96149 9614d
   mutant: BENCH FAIL (1 errors)

Controls
--------

The same flow returns a counterexample, not a proof, on visible changes. Mutant 25 of the sign-off (caught by the review run) clears enc_out_sof after 7 clock edges. A change that stops the signature read address (``+ 8'd0``, tests/mutants/read_address.patch) shows at sig_read_address after 3. With 13's lemma attached, that change still gives its counterexample once the lemma is proved, so a lemma does not turn a visible change into a proof. A false lemma fails its own proof: tests/mutants/100_window.sv claims that the window which 100's lemma watches never opens, and PDR opens it in frame 245.

What did not close, and what is not covered
-------------------------------------------

* The sequential mode of the equivalence checker ended without an answer on mutant 13 (exit 2 after 12 minutes 45 s, tools/README.rst).
* PDR on the plain miters, without lemmas, did not decide: 100 reached frame 191 in 2300 s, and 13 reached frame 86 in about 15 minutes before it was stopped. A gate-level abstraction of 13 grew to 44 flip-flops in 900 s, and PDR found a counterexample of that abstraction only.
* An earlier lemma for 100 named the original copy alone. It proved 100 in the base, where band 9's flags reach only the both-flags count, but in the respin they also set the launch penalty, and PDR ended undecided after 1800 s (frame 258). The lemma now states that both copies' flags agree while no write is outstanding.
* The proofs are about the RTL as Yosys reads it, with reads past an end taken as 0, the clock gates taken as enables and memories that behave alike for equal pins. The netlist's equivalence with the RTL is the sign-off's and `make equiv`'s.
* The lemmas are written for each mutant. A lemma that did not hold would fail its own proof, as the control 100_window does.
* `make mutant-case` runs the start_column stimulus in the team's simulator, on the base only. A build of the same bench by hand with Verilator 5.046 (--binary --timing, the kit's cell and memory models) gave the same two results, BENCH PASS in 0.52 s of wall time and the same error line on the mutant. The sign-off bench takes the same frame as the end of its regions run (commits 3eeca5c and 96aac6f), with the band threshold at 64 so that the respin's splice rule leaves its decisions: the sign-off's mutants check then catches mutant 24 in both revisions (runs f6 and e4).
* `make mutant-proofs` took 16 minutes 46 s at a39f28b with three provers side by side. `make ci` runs it with eight (target ci-proofs, added after this record).
