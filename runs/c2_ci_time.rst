c2: CI time
===========

Release 1.5's ``make ci`` passed in 1,450 s on a fresh clone of abeb78e, over the aim of 20 minutes. Its base's mutant proofs (ci-proofs) took 1,446 s, and the lane of ci-gating, ci-checks and ci-proofs-respin took 1,018 s. We timed every part that we changed alone, at its own threads, on the shared machine of 15 cores, which other work kept at a load of 6 to 17. The whole ``make ci`` was not run.

Cause
-----

ci-proofs took 1,277 s on 4 provers at commit bea3a20, and read_address_lemma took 1,220 s of that. Its four prover calls ran one after another, and each PDR call first repeated the signal correspondence of the induction call before it, which took nearly all of the call. PDR itself took seconds, except on the control 100_window, whose counterexample lies at frame 245.

.. code-block:: text

   read_address_lemma: lemma, induction (140 s): miter                         : i/o = 4254/    1  lat = 3646  and =  37770  lev = 34
   read_address_lemma: lemma, PDR (143 s): Property proved.  Time =     0.07 sec
   read_address_lemma: miter, induction (487 s): miter                         : i/o = 4254/    1  lat = 8285  and =  81187  lev = 34
   read_address_lemma: miter, PDR (425 s): miter                         : i/o = 4254/    1  lat = 8286  and =  81191  lev = 34
   read_address_lemma: miter, PDR (425 s): Output 0 of miter "miter" was asserted in frame 3.  Time =     1.61 sec
   100_window: lemma, PDR (621 s): Output 0 of miter "miter" was asserted in frame 245.  Time =   571.53 sec

Change
------

* Commit 24c159d: induction writes the network that it leaves (an AIGER file), and PDR starts from it. With the lemma as a constraint, the file is written after ``constr -r``, and PDR takes it with ``constr -N 1; fold``. PDR saw the same network as before (lat = 8286, and = 81191 for read_address_lemma's miter) and gave the same frames.
* Commit a40b028: miter builds, prover calls and counterexample replays share MUTANT_THREADS places, given out by priority, and the rows start longest first. BMC runs beside PDR on the reduced network, and the first answer stops the other engine. A row whose lemma should hold proves its miter beside the lemma, and the miter counts only after the lemma is proved.
* Commit 8e73e07: the lanes hold 5, 2 and 8 threads. Lane 1 runs ci-proofs on 5 places. Lane 2 runs ci-checks, then ci-proofs-respin on 2 places. Lane 3 runs ci-gating and ci-layout on 8 threads, then ci-bench and ci-bench-respin side by side on 4 each. Synthesis is made in lane 3 alone, where ci-gating and ci-layout used to sit in different lanes.

.. code-block:: text

   read_address_lemma: miter, induction (397 s): miter                         : i/o = 4254/    1  lat = 8285  and =  81187  lev = 34
   read_address_lemma: miter, PDR (2 s): Output 0 of miter "miter_reduced" was asserted in frame 3.  Time =     1.21 sec
   100_window: lemma, PDR (197 s): stopped after 197 s
   100_window: lemma, BMC (144 s): Output 0 of miter "lemma_reduced" was asserted in frame 245. Time =   143.27 sec
   PASS mutant-proofs/read_address_lemma: different (expected different), 429 s
   PASS mutant-proofs/100_window: lemma fails (expected lemma fails), 340 s

Every row and control gave the outcome it gave before, with the same first differences (sig_read_address after 3 clock edges, enc_out_data after 18, enc_out_sof after 9). With a limit of 5 s (``--seconds 5 --only 100_window``), both engines stopped without an answer and the row failed, as a time-out must.

.. code-block:: text

   100_window: lemma, PDR (5 s): Property UNDECIDED.  Time =     5.12 sec
   100_window: lemma, BMC (5 s): No output asserted in 82 frames. Resource limit reached (timeout 5 sec). Time =     5.10 sec
   FAIL mutant-proofs/100_window: lemma not proved (expected lemma fails), 92 s

Part times
----------

Each part ran alone with ``make -j1 PART THREADS=8 ECO_THREADS=4 -o eco-respin``, or with the mutant-proofs call that ci-proofs makes. The load is the machine's 1-minute average at the part's start and end.

====================  ====================  ==========  ============  =========  ============
Part                  Threads before/after  Before (s)  Load before   After (s)  Load after
====================  ====================  ==========  ============  =========  ============
ci-proofs             4 / 5                 1,277       0.0 to 4.5    580        6.1 to 12.3
ci-proofs, 6 places   — / 6                 —           —             478        10.1 to 8.9
ci-proofs-respin      3 / 2                 346         6.9 to 11.8   374        12.3 to 8.4
ci-proofs-respin      3 / 3                 346         6.9 to 11.8   225        9.7 to 10.2
ci-checks             1                     237         14.0 to 17.2  —          —
ci-bench              4                     402         10.8 to 13.8  —          —
ci-bench-respin       4                     361         12.3 to 8.8   —          —
ci-gating             6 (8 in CI)           190         8.2 to 9.5    —          —
====================  ====================  ==========  ============  =========  ============

The parts marked — after did not change and were timed once.

ci-gating's four steps took 6, 6, 56 and 122 s on 6 threads (gated-count, gated-count-case, rtl-equiv and rtl-equiv-case). From these times the lanes take about 580 s (lane 1), 237 + 374 = 611 s (lane 2) and 190 + 71 + 402 = 663 s (lane 3, with ci-layout at release 1.5's 71 s). Lane 3 is now the longest, and the whole run should end near 11 minutes.

What was not checked
--------------------

* The whole ``make ci`` was not run, and its time on an idle machine is still to be taken.
* ci-gating and ci-layout run on 8 threads in CI and were not timed on 8. ci-gating took 190 s on 6 threads, against 501 s in release 1.5's run at a load near 22.
* ci-bench and ci-bench-respin now run side by side on 4 threads each, which was not timed. Alone on 4 threads they took 402 and 361 s. Side by side on 3 threads each (load 8.7 to 12.4) both passed, in 447 and 444 s, so the two sign-off runs do not disturb each other.
* No mutant proof moved to ``make signoff``. Five places leave the proofs about 80 s short of lane 3. With 6 places they took 478 s, which would leave 1 thread for lane 2.

The whole run
-------------

``.ci/run`` on a fresh clone of 11360fb (release 1.6 with its records), with an empty HOME and no other work on the machine, passed in 507 s. The lanes ended after 382 s (ci-proofs), 332 s (ci-checks 120 s, then ci-proofs-respin 212 s) and 505 s (ci-gating 176 s, ci-layout 46 s, then ci-bench 273 s and ci-bench-respin 282 s side by side).

Release 1.7
-----------

Release 1.7 adds the 100 MHz grade's part, ci-layout-grade, to lane 3 after ci-layout: the grade's synthesis and placement in build/g100, its floorplan check, ``signoff run --early`` on its placement and the proof of its placed netlist. ``.ci/run`` on a fresh clone of 76977a2 (run c3), with an empty HOME and no other work on the machine, passed in 776 s, under the aim of 20 minutes. The lanes ended after 623 s (ci-proofs), 497 s (ci-checks 181 s, then ci-proofs-respin 316 s) and 772 s (ci-gating 270 s, ci-layout 68 s, ci-layout-grade 76 s, then ci-bench 351 s and ci-bench-respin 358 s side by side).

Every part took longer than in release 1.6's run of 507 s, the proofs by 241 s and the benches by about 75 s, though neither changed and the grade's part took 76 s. The machine's load during the run was not recorded, so the cause of that spread was not found; lane 3 now sets the run's length.

Release 1.8
-----------

Release 1.8 adds three bench runs to ci-bench and ci-bench-respin (a second bench of the same testbench, run record v7) and gives the gating proof in ci-gating a golden RTL with the release's mends. A first ``.ci/run`` on a fresh clone of df80f2a failed ci-gating: its proof against release 1.4's RTL ended INCONCLUSIVE on unmatched registers, since the mended RTL has a register (restart_sent) and logic that release 1.4's lacks. With the mends ported to the golden side (commit f60c320 and 371bf0e), ``.ci/run`` on a fresh clone of 371bf0e (run c4), with an empty HOME and no other work on the machine, passed in 694 s. The lanes ended after 606 s (ci-proofs), 447 s (ci-checks 182 s, then ci-proofs-respin 265 s) and about 690 s (ci-gating 206 s, ci-layout 48 s, ci-layout-grade 53 s, then ci-bench 378 s and ci-bench-respin 382 s side by side). The benches took about 30 s more than in release 1.7's run, for the three new runs.


Release 1.9
-----------

Release 1.9 swaps one run of the second bench (frametail for frameahead, run record v8) and drops the
reconstructor's hunk from the gating proof's golden side. ``.ci/run`` on a fresh clone of 1a455c6
(run c5), whose build inputs are release 1.9's, with an empty HOME and no other work on the machine,
passed in 594 s. The lanes ended after 441 s (ci-proofs), 387 s (ci-checks 136 s, then
ci-proofs-respin 251 s) and about 590 s (ci-gating 166 s, ci-layout 49 s, ci-layout-grade 64 s,
then ci-bench 311 s and ci-bench-respin 306 s side by side).
