v8: lines past a frame's end
============================

Commit a32e584 takes back the terms that release 1.8 (e335b5c) added to the reconstructor's input
ready. Those terms lowered the rec_in_ready flop once a frame's last line was in and kept it low
until the next frame's mask was queued, so transfers past a frame's 2 FIELD_HEIGHT lines, which the
interface specification (section Reconstruction stream) says are accepted and dropped, waited for
the next command, and after the last frame were never taken. The same section now forbids a frame
start before its command, the input that case frameahead of run record v7 drove, so that case is
taken out and frametail takes its place in the second bench (``[[extra_bench]]`` in the four
sign-off configurations).

Case
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Case
     - Drives
     - Checks at the ports
   * - frametail
     - LINE_LENGTH 32, FIELD_HEIGHT 2 x BANDS, BAND_HEIGHT 2, COLUMN_WIDTH 2, HYSTERESIS 1; 37
       fields of 3:2 film back to back, a wait until every frame is out, then 5 more fields. After
       each whole frame the DMA sends two lines more (a current-field line and a missing line, or
       the other way round, as the frame's next lines would be), rec_in_valid high throughout,
       and the next frame's rec_in_sof once its command is taken; cmd_out_ready and enc_out_ready
       high throughout
     - each transfer past a frame's end taken within TAIL_WAIT = 8 cycles of being offered (the
       requirements' reconstructor bound, which the DMA schedules around), the usual command,
       pixel and DECISION checks, and no frame outstanding at the end

Every run of the bench now also fails if the reconstruction DMA has frames outstanding at its end
(``rec_outstanding``). Before, a run whose last frame's trailing transfers were never taken still
ended with BENCH PASS, since every pixel of the frame had left.

Runs
----

BANDS 10 unless stated. The BANDS 6 row ran in a scratch copy of the respin with the top's default
and the generator's BANDS set to 6. The RTL of 9ddc05c differs from a32e584's in
ivtc_recon_path.sv alone, so that file was given in its place (``--rtl-dir``).

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Run (``scripts/bench_checks.py --runs``)
     - Revision
     - RTL of 9ddc05c
     - RTL of a32e584
   * - test=frametail
     - base
     - FAIL, 5 errors
     - PASS
   * - test=frametail,cases=build/eco/splice/tests/cases
     - splice copy
     - FAIL, 5 errors
     - PASS
   * - test=frametail,cases=build/eco/respin/tests/cases
     - respin copy
     - FAIL, 5 errors
     - PASS
   * - test=frametail (scratch copy)
     - respin, BANDS 6
     - FAIL, 5 errors
     - PASS
   * - all fifteen runs of both benches, with the index and status checkers
     - base
     - not run
     - PASS, 15 of 15

From the base's log on the RTL of 9ddc05c::

   [425994000] ERROR frame 0 of epoch 0, line 0 past its end: transfer not taken within 8 cycles
   [457748000] ERROR frame 1 of epoch 0, line 0 past its end: transfer not taken within 8 cycles
   [549460000] ERROR frame 2 of epoch 0, line 0 past its end: transfer not taken within 8 cycles
   [580621000] ERROR frame 3 of epoch 0, line 0 past its end: transfer not taken within 8 cycles
   [632276000] ERROR the reconstruction DMA has not finished: 1 frames outstanding at the end
   lines past a frame's end: 144 transfers, each taken at most 6239 cycles after it was offered
   BENCH FAIL (5 errors)

and on the RTL of a32e584::

   lines past a frame's end: 192 transfers, each taken at most 1 cycles after it was offered
   BENCH PASS

The run takes about 1.4 s. The generator writes every other case byte for byte as before, and the
respin's bench patches were regenerated against the changed bench with the same content.

Limits
------

* frametail sends trailing lines only after whole frames, not after a frame that a rec_in_sof cuts
  short, and runs without output stalls, where the 8-cycle bound applies. The stall runs' random
  trailing transfers (one to three after some frames) are bounded only by the watchdog.
* TAIL_WAIT is the requirements' 8-cycle bound applied to dropped transfers; the interface
  specification gives no own bound for them. The mended RTL takes them within one cycle.
