v7: bench cases for the store interlock, the frame start and the restart transfer
=================================================================================

Commit e335b5c changes the region accumulators, the reconstructor's input ready and the ring's
restart flag. We added one bench case for each change, which drives the block at its ports and
judges it there against the model, the interface's cycle bound or its handshake. Each case fails
on the RTL of 1eff37d and passes on the RTL of e335b5c.

The design's bench already holds the twelve runs that sign-off takes, so the three cases run as a
second bench of the same testbench (``[[extra_bench]]`` in signoff/ivtc.toml, ivtc_100.toml,
ivtc_splice.toml and ivtc_respin.toml). Sign-off runs a second bench in its coverage and mutant
checks, where a run that fails fails the check, but not at a release and not in gatesim.
``make bench-checks`` and the respin's own checks run it with the index and status checkers bound
in.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Case
     - Drives
     - Checks at the ports
   * - interlock
     - 3:2 film with one region of video, LINE_LENGTH 32, FIELD_HEIGHT 2 x BANDS, BAND_HEIGHT 2,
       COLUMN_WIDTH 2, HYSTERESIS 1. From the 36th field on, every third complete field is followed
       in the next cycle by a field of 4 or 16 transfers, which the next det_in_sof ends. Then
       LINE_LENGTH 4 with bands of 1 to 4 lines (FIELD_HEIGHT BANDS x BAND_HEIGHT + 3), three fields
       back to back at a time.
     - commands, frame pixels and DECISION against the model
   * - frameahead
     - 40 fields of 3:2 film the usual way, then 30 fields with each rec_in_sof transfer offered as
       soon as the field that decides its frame has been sent, and 30 with it offered right after
       the last transfer of the frame before; enc_out_ready high throughout
     - no rec_in_sof taken before its frame's command is offered, first pixel within 8 cycles of
       the rec_in_sof transfer, and the usual command and pixel checks
   * - restart
     - 127 trials: a core reset alone of 3.9 ring_clk cycles, then ring_rst_n for four ring_clk
       cycles from -30 to +57 ns (1 ns steps) and +60 to +250 ns (5 ns steps) around the 4th
       ring_clk edge after core_rst_n rises, with no ring word until det_in_ready rises; then 40
       fields of 3:2 film
     - det_in_ready high within 200 ring_clk edges of the ring reset's release, the active
       registers showing one whole set (the trial set or the defaults), STATUS 0, then commands
       and pixels against the model

The testbench gained what the cases need, and the existing runs print the same lines as before:

* OP_FIELD_JOINED, a field whose det_in_sof follows the last transfer of the field before in the
  next cycle, as the store interlock's input A has it. A plain field still starts one cycle later.
  With plain fields only, interlock fails on the RTL of 1eff37d at the same time, so that idle
  cycle does not hide the fault in this case.
* OP_FRAME_AHEAD, the reconstruction DMA walking the frame table instead of waiting for commands,
  with the two checks above.
* OP_RESTART_SWEEP and two additions to the status window's model of the active registers. A ring
  reset between the core's release and the load's acknowledge may start the restart transfer
  again with the registers' defaults, and a ring reset just after the restart's held word has
  taken the registers no longer loses that set from the model. Without them the window check
  failed the trials of the mended RTL.

On the RTL of 1eff37d
---------------------

Sign-off's own checks (``signoff run signoff/ivtc.toml --only design,bench,coverage,mutants``, in a
copy of the tree at the cases' commit with the RTL of 1eff37d) pass the design's twelve runs and
fail coverage and mutants on the second bench. The coverage build keeps the RTL's assertions, so
interlock stops at the store's own assertion there. The mutant check's build has none, and there
the port checks fail:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 62 s
   ERROR coverage     1 of 2 items passed, 60 s
           error run: run test=interlock of ivtc_tb does not pass: %Error: ivtc_region_acc.sv:516: Assertion failed in ivtc_tb.dut.u_acc.store_read_write_apart: 'assert' failed.
   ERROR mutants      0 of 1 items passed, 70 s
           error run: with no mutant on, run test=interlock of ivtc_tb does not pass on the RTL as Yosys reads it: BENCH FAIL (too many errors), after: [752422000] ERROR command 14 of epoch 0: expected 1024 (n 36 top 1 cadence 0 video 0), seen 0024 (n 36 top 0 cadence 0 video 0) (mask ffffffffffff)

frameahead and restart fail in both builds. From the runs' logs:

.. code-block:: text

   test=interlock (without assertions)
   [752422000] ERROR command 14 of epoch 0: expected 1024 (n 36 top 1 cadence 0 video 0), seen 0024 (n 36 top 0 cadence 0 video 0) (mask ffffffffffff)
   [752688000] ERROR frame 14 of epoch 0 (command 1024, mask ffffffffffff) line 0: 16 pixels, hash a02709b5, expected 32 pixels, hash 71a9a8e5; first pixels 9612f 96133 32077 3207b
   test=frameahead
   [504010000] ERROR frame 3 of epoch 0: rec_in_sof taken while its command is not yet offered (3 commands of the epoch offered)
   [512858000] ERROR frame 3 of epoch 0: first pixel left 730 cycles after its rec_in_sof transfer, over 8
   [531838000] ERROR frame 4 of epoch 0: first pixel left 548 cycles after its rec_in_sof transfer, over 8
   test=restart
   [147157000] ERROR restart sweep 0.0 ns: det_in_ready still low 200 ring_clk edges after the ring reset, STATUS 0000
   restart sweep: 88 trials from -30.0 to 57.0 ns, 52 loaded the trial set, 30 the defaults, 6 stalled
   restart sweep: 39 trials from 60.0 to 250.0 ns, 39 loaded the trial set, 0 the defaults, 0 stalled
   BENCH FAIL (6 errors)

Field 36 is the complete field before the first short one, and its command has the top flag of a
word that band 0 of the next field overwrote. Run alone, the short-band part of interlock fails
too, first on DECISION (``status window: DECISION 0006 is no value of steps 33 to 35``) and then on
command 10 of the epoch. frameahead's first pixel left 547 to 730 cycles after the rec_in_sof
transfer in the first mode and 548 to 2,027 in the second. The restart trials stalled at 0, 1, 3,
4, 5 and 10 ns after the request's edge.

On the RTL of e335b5c
---------------------

.. code-block:: text

   test=frameahead
   frames offered ahead: 24, 24 of them before their command, first pixel at most 6 cycles after the rec_in_sof transfer
   test=restart
   restart sweep: 88 trials from -30.0 to 57.0 ns, 0 loaded the trial set, 88 the defaults, 0 stalled
   restart sweep: 39 trials from 60.0 to 250.0 ns, 21 loaded the trial set, 18 the defaults, 0 stalled

With the mend, the ring starts the restart transfer again after every ring reset up to about
+150 ns, before the acknowledge returns, so those trials end with the defaults. Later trials keep
the trial set.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Case
     - RTL of 1eff37d
     - RTL of e335b5c
   * - interlock
     - store assertion at 433.9 us; without assertions, command 14 and its frame wrong, 40 errors
     - BENCH PASS
   * - frameahead
     - 24 frames taken before their command, first pixel 547 to 2,027 cycles after
     - BENCH PASS, first pixel at most 6 cycles after
   * - restart
     - 6 of 127 trials stalled with STATUS 0000
     - BENCH PASS, 0 stalled

Runs
----

The runs are at BANDS 10, the top's default, on a machine shared with other work. The bench
cannot override parameters and the generator writes its cases for BANDS 10, so the project runs
its bench at no other value. The BANDS 6 row ran in scratch copies of the base and the respin
with the top's default and the generator's BANDS set to 6.

.. list-table::
   :header-rows: 1
   :widths: 34 14 8 16 28

   * - Run
     - Revision
     - BANDS
     - RTL
     - Result
   * - ``make bench THREADS=4``
     - base
     - 10
     - e335b5c
     - PASS, 5 of 5 checks, 334 s
   * - ``make bench-splice ECO_THREADS=4``
     - splice copy
     - 10
     - e335b5c
     - PASS, 5 of 5 checks, 299 s
   * - ``make bench-respin ECO_THREADS=4``
     - respin
     - 10
     - e335b5c
     - PASS, 5 of 5 checks, 290 s
   * - ``make bench-checks``
     - base
     - 10
     - e335b5c
     - PASS, 45 of 45 items, 37 s
   * - sign-off's design, bench, coverage and mutants
     - base
     - 10
     - 1eff37d
     - FAIL, coverage and mutants on all three cases, 71 s
   * - the three cases in the bench-checks script, bound checkers in
     - base
     - 10
     - 1eff37d
     - FAIL, the three runs, the checkers pass
   * - the three cases in Verilator with sign-off's options
     - base, splice, respin
     - 10
     - both
     - FAIL on 1eff37d, PASS on e335b5c
   * - the same, scratch copy
     - base, respin
     - 6
     - both
     - FAIL on 1eff37d, PASS on e335b5c
   * - the three cases at +period_ns=10
     - base
     - 10
     - both
     - FAIL on 1eff37d, PASS on e335b5c

For the respin on the RTL of 1eff37d we applied that commit's splice and lockout patches to its
RTL. The respin's interlock fails the same way as the base's, at the assertion or with command 14.
In the last ``make bench`` the design's twelve runs took 20.9 s and the three cases 3.5 s (1.7 s
interlock, 1.2 s frameahead, 0.7 s restart). ``make bench`` took 275 s at e335b5c and 321 to 334 s
with the cases, most of the difference in the mutant check, which runs every run of both benches
for each mutant.

Not run and limits
------------------

* At a release, sign-off leaves the second bench out, and gatesim never runs it, so none of the
  three cases runs on the netlists. The release's bench alone does not catch these faults.
* With assertions in the build, interlock on the RTL of 1eff37d ends at the store's assertion
  before any port check can fail. The port checks catch it only where assertions are left out, as
  in the mutant check.
* interlock sends input A at BAND_HEIGHT 2 with 4 and 16 transfers in the short field only, and
  input B at LINE_LENGTH 4 only. A short field that follows a field itself ended early is not sent.
* frameahead runs with enc_out_ready high and without stalls, since the 8-cycle bound holds only
  while enc_out_ready is high. With +stall=1 (seeds 1 to 3, not a bench run) only that bound
  failed, at 9 to 12 cycles where it does not apply, and no frame was taken before its command.
  That check holds because the DMA takes every command at once, so a queued command is always
  offered.
* restart covers one phase between the clocks per offset, and the stalls of the RTL of 1eff37d fall
  at offsets that change with that phase. A late synchronizer, which silicon allows and simulation
  never gives, is not exercised.
* The whole sign-off, the layout and CI were not run. The own checks of the respin and the grade
  (``make own-checks-respin``, ``make own-checks GRADE=100``) were not run with the second bench.
