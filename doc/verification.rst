Verification notes
==================

The bench (tb/ivtc_tb.sv) drives the block from command scripts that the reference model writes (model/gen_cases.py into tests/cases/) and compares every command, mask, pixel and ring answer with the model's. Every run also fails if the reconstruction DMA has a frame outstanding at its end. The respin's bench is the same bench with its patches, run on a patched copy in build/eco/respin. Release 1.4 changes no RTL or bench file. The clock tree, the test pins' trees and the respin's cut are new.

Continuous integration
----------------------

The test command is ``make ci``, which CI runs on every landing. On a fresh clone of 1a455c6 (release 1.9's build inputs) with an empty HOME, on an otherwise idle machine, ``.ci/run`` passed in 594 s; the lanes ended after 441, 387 and about 590 s (run record c2). It runs:

* the sign-off command's lock, design, bench, coverage and mutants checks on the base and on the respin's patched copy
* the share of registers behind clock gates and the register-by-register proof of the RTL against release 1.4's, to which the later store interlock and ring restart mends are applied by a patch ported to its ungated code (tests/rtl_equiv), each with its bad case
* the bound index and status checkers over every bench run and their bad cases (status_late among them, against the bench alone as well)
* synthesis, the layout through placement, the floorplan check and its bad case
* ``signoff run --early`` on the placed DEF
* the equivalence of the placed netlist with the RTL
* the 100 MHz grade from its own synthesis through placement in build/g100: its floorplan check, ``signoff run --early`` on its placed DEF and the equivalence of its placed netlist with the RTL (``ci-layout-grade``)
* the bench cases of the start_column mutant and of the clock-gated draw's survivors 10 and 24, and the mutant proofs of both revisions with their controls (``make mutant-proofs``)
* the bench cases of survivors 10 and 24 on the splice stage's patched copy (``make survivor-cases-splice``)

The respin's patched copy is made first. The parts then run in three lanes side by side, each lane one part after another, and the lanes hold 5, 2 and 8 threads, 15 in all. Each part is a make call of its own and writes its output to build/ci/PART.log. When the last lane ends, ``make ci`` prints every part's log whole, then the end of each failed part's log and a line for each part with its verdict and seconds. A failed part fails ``make ci``, and the other parts still run to their end.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Lane
     - Parts, in order
     - Threads
   * - 1
     - ci-proofs
     - 5 places
   * - 2
     - ci-checks, then ci-proofs-respin
     - 1, then 2 places
   * - 3
     - ci-gating, then ci-layout, then ci-layout-grade, then ci-bench and ci-bench-respin side by side
     - 8, then 4 and 4

Lane 3 holds 8 threads because synthesis and placement run on 8, as in the sign-off's build. Once placement and its checks are done, the two bench parts share those threads. Synthesis is made in lane 3 alone, so no two parts write it at once.

The mutant proofs give every miter build, prover call and counterexample replay one of MUTANT_THREADS places, and the rows take them longest first (read_address_lemma, then the rows of survivor 30 and 100_window). For each output, induction writes the network that it leaves, and PDR and BMC then start from that file side by side. The first engine to answer stops the other. BMC finds 100_window's counterexample at frame 245 in about 150 s, where PDR took about 570 s. A row whose lemma should hold proves its miter beside the lemma, and the miter's answer counts only once the lemma is proved. A control whose lemma should fail starts its miter only after a proved lemma. Every row must still end with an answer. A call that reaches its limit (MUTANT_SECONDS, 1,800 s) or fails leaves its row undecided, and the row fails, as run record c2 shows with a limit of 5 s. Every proof row, control and bench case stays in CI, and none has moved to ``make signoff``, because the proofs no longer set CI's length.

The table gives each part's time in release 1.5's CI run (a fresh clone of abeb78e with an empty HOME, in that release's lanes, where ci-proofs had 4 provers and ci-proofs-respin 3) and alone at its threads in run c2, with the shared machine's load (1-minute average) at the part's start and end. Other work loaded the machine during run c2, and the whole ``make ci`` was not run there. From these times the lanes take about 580, 611 and 663 s, with ci-gating at 190 s and ci-layout at release 1.5's 71 s, so the longest lane stays near 11 minutes. Neither part was timed on 8 threads in run c2, and ci-gating was timed on 6.

.. list-table::
   :header-rows: 1
   :widths: 16 36 6 10 10 10 12

   * - Part
     - Contents
     - Lane
     - Threads
     - Release 1.5 (s)
     - Run c2 (s)
     - Load in run c2
   * - ci-proofs
     - the base's mutant proofs and the survivors' bench cases
     - 1
     - 5 places
     - 1,446
     - 580
     - 6.1 to 12.3
   * - ci-checks
     - the bound checkers and their bad cases
     - 2
     - 1
     - 167
     - 237
     - 14.0 to 17.2
   * - ci-proofs-respin
     - the start_column case, the respin's mutant proofs and the splice copy's survivor cases
     - 2
     - 2 places
     - 350
     - 374
     - 12.3 to 8.4
   * - ci-gating
     - the gated share and the proof against release 1.4, each with its bad case
     - 3
     - 8
     - 501
     - 190 (6 threads)
     - 8.2 to 9.5
   * - ci-layout
     - synthesis to placement, the floorplan check, the early run and the equivalence
     - 3
     - 8
     - 71
     - not timed
     -
   * - ci-bench
     - the sign-off's checks on the base
     - 3
     - 4
     - 507
     - 402
     - 10.8 to 13.8
   * - ci-bench-respin
     - the sign-off's checks on the respin's copy
     - 3
     - 4
     - 333
     - 361
     - 12.3 to 8.8

In release 1.5's run, ``make ci`` passed in 1,450 s, over the aim of 20 minutes, and the base's proofs set that time. read_address_lemma ran its four prover calls one after another, and each PDR call first repeated the signal correspondence of the induction call before it. The third lane of that release (ci-gating, ci-checks and ci-proofs-respin) took 1,018 s, also over 15 minutes. Two whole sign-off runs loaded the machine (load near 22) during the first half of that run.

The splice copy's survivor cases joined ci-proofs-respin after these runs and take 8 to 10 s (run v6). The splice copy's mutant proofs (``make mutant-proofs-splice``, 628 s on three provers in run v6) are not in CI and run in a whole ``make mutant-proofs``.

CI gives the kit, the layout flow and the flow's Python in PDK_ROOT, FLOW_HOME and PYTHON_EXE, and .ci/run stops at once when one of them is missing.

Spare share and cell count
--------------------------

The spare check of the final layout gives 3.32 % of the logic area, and the floorplan check at placement 3.58 %, since repair and the clock tree add logic later. The floorplan check counts spares against the logic of the placement, before the clock tree's 253 gates and 1,049 buffers on core_clk. With its 10,579 taps the block places 36,732 cells beside the nine memories (run f8).

Metal-only respin
-----------------

The respin's RTL changes are two patches in eco/, applied in order to a copy of rtl/ by make, with the model and bench changes as patches beside them. Two layout stages cut them into the base's routed database (flow/respin): the splice rule first, then the lockout on top of the splice rule's database. Each stage rewires spare cells only, finds the nets it cuts into by their function, reroutes only the touched nets on met1 to met4 with antennas cured by metal bridges, and writes its own DEF, netlist and GDS. The specification, section Metal-only respin, gives the rules, the spare cells taken and the reasons.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Figure
     - Splice rule
     - Lockout
   * - Cells taken
     - 6 MUX2, 9 NAND2, 9 INV
     - 4 scan flops, 9 MUX2, 4 NOR2, 11 NAND2, 15 INV
   * - Use
     - halved penalty at the edit adder, selected by the base's launch-stage flag register
     - CONTROL bit 2, held word, core shadow and field-set copy; quad and edit gates of states 20 and 21; tie bar; read back; repeaters
   * - Nets rerouted by the stage
     - 52
     - 93
   * - Equivalence
     - to the RTL with eco/splice_rule.patch
     - to the RTL with both patches
   * - Bench of the patched copy
     - 12 runs, run splice added
     - 12 runs, run lockout added

Both stages' netlists are proved equivalent to the RTL with the patches up to them, by the equivalence checker (``make respin-equiv``) and by the sign-off's equiv and rtl checks. The checker proves each stage in two runs, each with its own budget, and both must end EQUIVALENT. The first proves the patched RTL against the stage's synthesized netlist, and the second that netlist against a copy of the layout netlist, register by register, so together they prove the layout against the RTL. The copy is made in two steps, each of which checks the netlist first and writes nothing when the check fails:

* Every gate copy of the clock tree is replaced by a buffer from its gate, after a check that the copy takes its gate's enable, test enable and clock.
* Every spare flop that no stage took is replaced by a tie cell, after a check that it reaches only scan inputs whose scan enable comes from scan_en, which the proof holds at 0. The check also holds the stages' lists of spares taken to the netlist: a listed flop must reach logic and an unlisted one must not.

Without the spare ties the lockout stage ended without an answer on the release 1.6 base, whose stages took other spares, and on the re-cut respin a single run against the RTL ended without an answer even with them. On release 1.8's cut all four runs end EQUIVALENT (run record e12). The bad cases are ``make gate-copies-case`` and ``make spare-ties-case`` on small netlists, and ``make respin-equiv-case`` on the stages' own. The latter must end NOT-EQUIVALENT on a swap of two status registers' inputs, and the checks must refuse a gate copy on another gate's enable, an untaken spare flop wired into logic and a list of spares that names the wrong flop.

The layer comparison (``make layer-compare``) finds no difference through li1, counts the changed shapes on mcon and met1 to met4, and finds met5 empty in both. The sign-off's frozen check holds the respin to the base's placement, fill, clock tree, pins and outline, with no cell added, removed, moved or resized; 202 nets are rerouted by its count in release 1.8 (the stages reroute 52 and 93 nets they touch, and the router moves some neighbours). On the base of release 1.3 both stages' fan-outs changed, as run record e5 gives.

Resets of one domain in traffic
-------------------------------

Each of the two resets can be asserted alone while the ports carry traffic. The table gives, for each reset and port group, the bench runs in which that reset comes while the port has a transfer in flight, the runs with an access on the port in the first cycle after the reset ends, and what the bench checks there. Runs are named as the sign-off names them, and sections by their comments in ``case_resets`` of model/gen_cases.py. The logs print the port states where each reset falls and at the first core_clk edge after it rises (lines ``core_rst_n falls``, ``first core_clk edge after`` and ``reset trial``).

The reset trials in ``resets`` place each reset at a known phase of ring_clk. The reset falls 15 ns after a rising edge of ring_clk and rises 10 ns after a later one, so the first rising edge after the release comes 40 ns later. Ring words enter the node at chosen edges counted from there, and the expected answers come from the generator:

* ring reset trial, 3 ring_clk cycles long, in band 1 of a field, with a command and a pixel held (section "each reset alone with every port busy")
* core reset trial, 4 cycles long, in the same section, cutting the field being sent, with a command and a pixel held and a ring word at every edge
* four restart race trials, 4 cycles long, with a FIELD_HEIGHT write entering at the 1st, 2nd, 4th and 3rd edge after core_rst_n rises (review case R3.9)

.. list-table::
   :header-rows: 1
   :widths: 9 8 25 25 33

   * - Reset
     - Port
     - Reset in mid-traffic
     - Access in the first cycle after
     - What is checked
   * - core_rst_n
     - det_in
     - test=resets, test=resets,stall=1,seed=7 (core reset trial, a transfer offered in line 5)
     - test=resets, test=resets,stall=1,seed=7 (core reset and restart race trials, the next field's first sample offered from the fall on; in the stall run also the first core reset, with the rest of the cut field offered)
     - det_in_ready low while core_rst_n is low, and in the trials at the first core_clk edge after it rises and up to the 3rd ring_clk edge after it, where the restart transfer starts. The waiting field is then taken whole and runs on the restart set (FIELD_COUNT, EARLY_SOF, DECISION and the active heights against the model).
   * - core_rst_n
     - rec_in
     - test=resets, test=resets,stall=1,seed=7 (first core reset, three frames outstanding and rec_in stalled behind a held pixel; core reset trial)
     - the same runs and resets (stale frames offered at the first edge)
     - rec_in_ready low in reset, and in the trial at the first edge after. Transfers for commands from before the reset are accepted and dropped, so no pixel leaves before a new command, and every later command and frame matches the model.
   * - core_rst_n
     - cmd_out
     - test=resets, test=resets,stall=1,seed=7 (core reset trial, a command held with cmd_out_ready low)
     - the same runs (core reset and restart race trials, cmd_out_ready high from the first edge)
     - cmd_out_valid low in reset, and in the trials at the first edge after. The held command is not offered again, since every command after a reset is compared with the model's first commands of the new epoch (first core reset: 38 fields follow).
   * - core_rst_n
     - enc_out
     - test=resets, test=resets,stall=1,seed=7 (first core reset and core reset trial, a pixel held)
     - the same runs (core reset trial, enc_out_ready high from the first edge; first core reset in the stall run)
     - enc_out_valid low in reset, and in the trial at the first edge after, no pixel until a frame of a new command, and later frames against the model.
   * - core_rst_n
     - ring
     - test=resets, test=resets,stall=1,seed=7 (core reset trial, a word entering at every edge from the 4th before the fall to the 6th after the rise)
     - the same runs (trial: STATUS read entering at the 1st edge after the rise; the other core resets: ID read entering at the 2nd), test=review, test=firstline (ID read entering at the 2nd edge)
     - Every word answered two edges after it enters, the config registers kept, a config write during the reset taken. CORE_IN_RESET is 1 from the 1st edge after the fall to the 1st after the rise and 0 from the 3rd. PENDING is 0 up to the 2nd edge after the rise and 1 at the 3rd to 5th. Restart race: writes entering at the 1st and 2nd edge are taken and are in the restart set; those entering at the 3rd and 4th are refused with ERROR and DATA unchanged, change no register and are taken when retried after PENDING clears.
   * - ring_rst_n
     - det_in
     - test=resets, test=resets,stall=1,seed=7 (section "ring reset alone while fields flow"; ring reset trial, a transfer offered in line 10 or 11)
     - the same runs and resets (a transfer at the first edge after ring_rst_n rises)
     - In the trial, det_in_ready high at every edge with a transfer offered, from the fall to the first edge after the rise. In both, every command, mask and pixel of the epoch against the model, and the active heights kept.
   * - ring_rst_n
     - rec_in
     - test=resets, test=resets,stall=1,seed=7 (both ring resets above, rec_in offered)
     - test=resets (ring reset while fields flow, a transfer at the first edge); the trial in both runs (offered, ready low behind the held pixel)
     - Frames and pixels against the model. rec_in_ready is not checked, since it also falls for flow control.
   * - ring_rst_n
     - cmd_out
     - test=resets, test=resets,stall=1,seed=7 (ring reset trial, a command held through the reset)
     - the same runs (the held command taken at the first edge after the rise)
     - The command stays valid with its data through the reset, is taken at the first edge and matches the model.
   * - ring_rst_n
     - enc_out
     - test=resets, test=resets,stall=1,seed=7 (ring reset while fields flow; ring reset trial, a pixel held)
     - the same runs (the held pixel taken at the first edge, pixels flowing after the other ring reset)
     - As for cmd_out, and the frame's line hashes against the model.
   * - ring_rst_n
     - ring
     - test=resets, test=resets,stall=1,seed=7 (ring reset trial, a word entering at each of the 4 edges up to the fall)
     - the same runs (trial: a word entering at each of the 1st to 6th edges after the rise; the other ring resets: an ID read, or reads at every edge, from the 2nd edge)
     - The two words still in the node when the reset falls leave no answer, the two before are answered, and ring_out_valid is low in reset. The word entering at the 1st edge after the rise is lost, the 2nd is lost or answered, later ones are answered. The first two answers read the reset values, and the config registers read their defaults.

Restart race
~~~~~~~~~~~~

The first version of the restart race trials expected a write entering at the 3rd edge to be taken, and failed on the RTL in test=resets and test=resets,stall=1,seed=7: the block answered it with ERROR. The interface specification's rule for answers (a word is judged against the registers as they stand after its entry edge) and PENDING from the 3rd edge give a refusal there, so its wording was made exact by entry edge and the trial at the 3rd edge now expects the refusal, with a fourth trial at the 1st edge. The failing run, its log lines and the reasoning are in run record v3 and design review case V3.

Cases of mended RTL faults
~~~~~~~~~~~~~~~~~~~~~~~~~~

Three runs check the store interlock, the reconstructor's input ready past a frame's end and the restart flag, each at the ports. Sign-off's design description holds twelve bench runs, its limit, so the three run as a second bench of the same testbench (``[[extra_bench]]`` in the four sign-off configurations). Sign-off runs it in its coverage and mutant checks, and ``make bench-checks`` with the index and status checkers. Each run fails on the RTL before its fault's mend and passes on the current RTL (run records v7 and v8).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Drives
     - Checks
   * - test=interlock
     - 3:2 film at LINE_LENGTH 32 and bands of 2 lines, where from the 36th field every third field is followed in the next cycle by a field of 4 or 16 transfers that the next det_in_sof ends; then fields of 4 samples a line and bands of 1 to 4 lines, three fields back to back
     - commands, pixels and DECISION against the model
   * - test=frametail
     - 3:2 film at LINE_LENGTH 32 and bands of 2 lines, fields back to back, with two lines more after each whole frame (rec_in_valid high throughout) and the next rec_in_sof once its command is taken; cmd_out_ready and enc_out_ready high
     - every transfer past a frame's end taken within 8 cycles of being offered, also after the last frame; commands, pixels and DECISION against the model
   * - test=restart
     - 127 trials of a core reset alone followed by a ring reset from 30 ns before to 250 ns after the edge at which the restart transfer's request rises, no ring word until det_in_ready rises
     - det_in_ready high within 200 ring_clk edges, one whole set in the active registers, STATUS 0, then 40 fields against the model

The status window's model of the active registers accepts the defaults where a ring reset comes before the restart transfer's acknowledge, since the ring then starts that transfer again with its registers' defaults.

Not covered by the reset trials
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Each reset is placed at one phase of ring_clk, and simulation resolves no synchronizer late.
* Where the interface specification leaves the edge open, either value is accepted: CORE_IN_RESET in a word entering at the edge before the fall and at the 2nd edge after the rise, PENDING after the 5th edge, the word at the 2nd edge after a ring reset, and EARLY_SOF after a core reset falls.
* The bench presents no ring words while ring_rst_n is low.
* The core reset trial ends three fields after the reset, so the new epoch's first command is seen only after the first core reset, where cmd_out had no command waiting.
* A core reset during a pending transfer is tried only with the detection DMA paused (section "short core reset during a pending transfer").

The 100 MHz grade
-----------------

The grade is checked as a revision of its own with ``GRADE=100``, which reads its build folder, its constraints and its sign-off configuration (``make own-checks-grade``, part of ``make signoff``):

* every own check of the base on the grade's final layout: scan shift through all nine chains and the capture case against the RTL, the spare check, the power feed points, the clock check, the scan-enable check at the shift period, the floorplan check and its views; the four-state run from reset and the bound checkers read the RTL, which the grade shares with the base
* the bad cases that read the grade's layout: the capture case with a gate's enable held low, the late scan_en switch, the clock check's tight limits and the floorplan case
* the outline check (``make outline-check``): the grade's abstract and the base's against release 1.6's outline and pins, kept as an outline summary written from run f10's abstract; its bad case plants a wider outline, a renamed pin, a pin moved by a track and a pin on another layer, and must fail on all four

Every revision's final layout is the result of the wire stage on its routed layout (specification, section Floorplan, and run record r19), and the respin is cut on the base's.

Release 1.3's weaknesses closed in release 1.4
----------------------------------------------

* The clock network's power fell from 16.12 to 12.57 mW at the workload, with the insertion at ss at 2.994 ns against 2.977 ns, since the gates' copies stand above leaf buffers of their own (run record k3). It stays 0.93 mW over release 1.2's, which remains a weakness.
* The blanket repair of the test pins' nets at a 60 % slew margin, and its 1,881 buffers, gave way to trees of scan_en and test_mode built by script, and the functional nets are repaired at the flow's own margin (run record t6).
* scan_en's switch between shift and capture is timed by an own check with a bad case, setup at ss and hold at ff over all 8,180 scan enables (run record t6). test_mode's half of review case R5.12 stays.
* Hold at ff, +0.114 ns in release 1.3, is repaired to a 0.15 ns margin at the placement's estimate (run record k3).

Release 1.2's weaknesses closed in release 1.3
----------------------------------------------

* The insertion delay of core_clk: 2.977 ns at ss against 3.395 ns, held by the own clock check to 3.2 ns, 0.3 ns inside the specification's cap, and to a budget for every stage of the tree (run record k1). Rebuilt with the placement density 0.02 higher, the tree's insertion and skew moved by at most 0.086 ns (run record k2).
* The flow timed test_mode paths that sign-off holds constant and read +0.45 ns against sign-off's +1.375 ns. It now times function mode, checks shift mode and repairs its hold in a step of its own, and reads +1.326 ns against sign-off's +1.375 ns (run record t4).
* S's back channel (60.2 %) and the shelf above V (79.4 % across its middle, 61.5 % at its west end) are under the freeze rule's 85 % at the global route of the placement (run record n1 and specification, section Floorplan). The back channel's 101.9 % of release 1.2 was a figure of run a10, before the channel was widened.
* The floorplan changes made after the outline's review were read again with the clock plan, from the requirements and the plan alone (design review, Review of the clock plan, R5.1 to R5.22).

Release 1.5's weaknesses closed in release 1.6
----------------------------------------------

* Utilization, an open row in release 1.5 at 39.9 %, is 44.4 % in a die of 2,702,072 um2 under the goal of 2,723,000 um2, and signoff/pending has no row left (run record p5).
* Every clock stage is within its budget in the base, in the respin and in the density rebuild: the gate copies' stage is 0.590 ns, 0.615 ns and 0.595 ns against 0.70 ns, since the column drivers split at 0.4 ns (run record k5). The respin's own clock check passes.
* The equivalence checker's own proof of the respin stages ends with an answer, with each gate copy checked against its gate and merged into it (run record e9).
* The gap mouths that rose in release 1.5 were traced: at D0|D1 the decoder's levels stage took the gap in place of the column sums, and at R0|R1 the rise was the spread between placements (run record n1). In the new floorplan every gap mouth reads 17 to 73 % (run record p5).
* The splice copy's survivors are answered by bench cases and proofs with controls (run record v6).
* CI's mutant proofs share their prover places and run PDR and BMC side by side, and its lanes keep to 15 threads (run record c2).

Weaknesses that remain
----------------------

* The pin's stage of the clock tree keeps 19 ps under its 0.25 ns budget at ss in the base and the respin and 12 ps in the grade, short of the aim of 30 ps: the constraints' buf_2 on the port drives both roots' inputs, and smaller roots put the root's stage over its budget (runs k4h and k5c). Every other stage keeps at least 42 ps in the base and the respin and 40 ps in the grade (run record f13).
* S's back channel reads 84.6 % of its tracks at the placement's global route, under the freeze rule's 85 % on the traffic report's count but with no margin, and the count leaves out the rows' rails and the straps' via stacks (review case R8.1). Each floorplan run was one placement at the flow's seed, and run record n1 shows up to 24 points between seeds at one mouth. S's pin channel reads 116 % at R4's west end; the detailed router leaves no violation and sign-off's electrical check passes (run record p5). On release 1.9's placement the channel report (``make place-congestion``) reads S's back channel at 87.3 % of its tracks in the base, over the freeze rule's 85 % (82.3 % on release 1.8's), and 74.7 % in the grade; the pin channel's west mouth at R4 reads 113.1 % in the base and 114.0 % in the grade. The floorplan was not changed for release 1.9, so the freeze rule is not met in the base; its detailed route has no violation and sign-off passes (run record f13). The router can take nets into the pin channel round R4 and the die's edge, which only the wire stage mends (run record r19).
* Utilization is 44.4 % and the core 1.48:1, inside the floorplan check's bounds but short of 46 % at 1.5:1: the band takes one grid step over what 1.5:1 gives, for S's channels (specification, section Floorplan).
* The shelf's figure follows the placement more than its density cap: 71 to 94 % over runs p5d to p5f, 72.1 % in the release build.
* Hold at ff rests on a repair margin of 0.22 ns at the global route, raised from 0.15 ns after scan paths under a heavy column net came out at +0.039 ns routed (run p5l).
* The test pins' trees are sized at the placement's estimate (0.30 ns); their routed slew has no margin of its own against detours, and sign-off's electrical check is what holds it (run records t6 and p5).
* The equivalence checker's own proof of the respin stages (``make respin-equiv``) answers only with the clock tree's gate copies merged into their gates, the unused spare flops tied off, and the layout proved through each stage's synthesized netlist. It then takes 3.9 and 30.1 s a stage on the re-cut respin (run e9d), where a single run against the RTL ended without an answer at its 600 s budget. Why the single run decided on earlier layouts and not on this one was not found, so a later layout may stop a step again, which fails the target. The second step pairs registers by behaviour, so it does not check which register a spare flop is named for. A fault that shows only after the status handshake or in the core also ends without an answer at the budget, which fails the target but gives no trace, so the bad case swaps two ring status bits that a read shows within a few edges (run record e9).
* ``make bench-splice``, the sign-off's bench checks on the splice stage's patched copy alone, caught 26 of 30 mutants in run v6, at the bar. An earlier run caught 25, because the trace gate's enable stuck open survived there, and the cause of the difference was not traced. Survivors 10 and 24 fail bench cases at the pins on the copy (``make survivor-cases-splice``, in CI). Survivors 13, 30 and 101 and the trace gate's enable are proved unobservable with controls (``make mutant-proofs-splice``, outside CI). Survivor 30 holds in function mode only, and the trace gate's proof has no control at that gate, since both visible changes tried there ended undecided (run record v6).
* The respin's spares drive wires with edges up to 0.996 ns at ss against the 1.0 ns limit, read by the flow's timer with sign-off's parasitics: the MUX2 that buffers PENALTY bit 3 stands 172 um from the middle of the bit's two muxes, where no nearer MUX2 was free, and drives both, 263 um to the farther. Their chains, buffers and clusters are chosen by distance rules in the respin's scripts (run record e13).
* Sign-off compares the layout with the RTL with scan_en at 0 and shifts no chain. On release 1.9's base a respin cut that moved a hold buffer shared by logic and a scan input behind the splice's mux broke scan chain 4 and still passed sign-off; the respin's own scan and spare checks failed it (run record e13).
* A gate stuck open behind registers that keep their own enables changes only power, so neither the bench nor scan can see it, and the capture case checks one capture edge from one pattern, with the memories stubbed (run record t7). No pattern generator runs, so there is no fault coverage figure.
* The simulator starts the reset synchronizers' outputs low, so a gated register whose reset value differs from its start value resets only at an edge through its gate. The decoder's step gate therefore also opens under reset, and the ring's config words stay on the free clock (review case R7.6). The bench cannot see a missing reset on a gated register whose reset value is 0.
* The memory gates open in shift, so the memories are clocked with shifting enables and addresses during a scan test, and their contents are lost (integration notes, section Test).
* The 100 MHz grade has no respin: the late changes are cut on the 82.5 MHz base only, and the respin's decoder paths miss 10.0 ns by up to 0.320 ns (run record h1, review case R9.3).
* The grade's port budgets are shares of its period (4.0 ns west, 5.0 ns east) that its limits give the neighbours at 100 MHz. With the 82.5 MHz budgets kept in ns the encoder's ready input keeps only +0.008 ns at ss with the flow's wires (run h5), on a path of 2.71 ns of logic from the pin with no register of its own.
* The wire stage reads its own worst-case extraction, which read the base's detoured net 15 % under sign-off's (0.945 against 1.109 ns), so its threshold stands 30 % under the limit; sign-off's electrical check is what holds it. A net routed again alone can come out a little slower than before (run record r19).
* The three cases of mended RTL faults run in sign-off's coverage and mutant checks and in the own bench checks, but not in ``signoff run --release`` or in sign-off's gate-level runs, which take the design description's twelve runs. test=interlock fails at the ports only without the RTL's assertions; with them, the store's own assertion stops it first. It sends no short field after a field that was itself ended early, test=frametail sends lines past whole frames only, not past a frame cut short, and runs without output stalls, and test=restart places each ring reset at one clock phase (run records v7 and v8).
* The ring starts the restart transfer again after a ring reset that comes before the core's acknowledge, and then loads the ring's defaults, since a ring reset clears the ring's registers. Software that resets the ring must write the configuration again, as before.
* The grade is not timed at speed in capture, and scan_en's switch is timed only at the shift period.
* The 262 spare flops stand on free leaves, which no gate can save while they must see every edge for a metal-only change.
* test_mode's own transition is timed in no mode, so the tester must set it before the test and hold it. scan_en's switch, to every scan enable and every gate's test enable, is timed by ``make scan-enable-check``.
* The equivalence checker's job of the respin's stages now starts from a reset of both clocks, which it needs to relate registers behind the gates' copies; power-up states are left to the sign-off's gate-level runs.
* The quad bar of the lockout changes no output, so no run can fail without it: with the forced edit branch, states 0 and 1 reach every metric that states 20 and 21 reach, and a search that kept 20 and 21 would still pick the lower index. The argument is in the block specification (Metal-only respin, 2:2 lockout), and a solver proof of one decoder step (``make lockout-quad-proof``, which fails with the forced edit branch left out) rests on a transcription of the RTL's step, not on the RTL itself. The equivalence checker's sequential check of the decoder without the bar gave no answer (tools/README.rst).
* The bench holds status reads to the 9th ring_clk edge, the interface's latest edge when no synchronizer resolves late, which is all that simulation can do; the 14th edge of a late resolution is not exercised. Mutant 8 shows changes by the 12th edge, inside the window that silicon is allowed, so it is caught only because simulation never resolves late. The bounds leave room for lateness that no read can see (FIELD_COUNT by almost a field, an active register by about five ring edges), and EARLY_SOF is not held to the window.
* The status checker's other bad case, status_early, is not visible at the ports and is still caught only by the bound checker.
* The equivalence check lets an unknown of the RTL take any value, because some reads in the decoder can pass the end of their arrays for index values that never occur, as synthesis warns. The index checker in tb/ivtc_index_check.sv asserts in every bench run that those indices stay within their arrays wherever the value read is used. It is bound into the RTL, so ``make bench-checks`` runs it outside the sign-off bench, which forbids bind. Test mode is not compared by equivalence. The scan shift simulation of each revision's netlist covers it.
* The sign-off rtl check proves all but a few of about 24,000 compare points in both revisions; those rest on 20,000 random cycles.
* The core shadow's reset value of LOCKOUT_22 is not visible at the pins.
* Timing and power figures that involve the memories rest on their typical-only Liberty views with a 10 % derate, so they are estimates.
* The clock trunk rule's double spacing is not checked by sign-off, whose routing check holds nets with a non-default rule to the LEF's spacing (its note in run f7); the router drew them to the rule. The ring clock gates' copies are held at sdlclkp_4 from the moment the tree script places them, since the tree builder otherwise sized two down on the gated base.
* The outline trials of other arrangements repeat the structure of the base's macro placement (flow/trials), though they share its procedures (flow/memories.tcl), the respin stages repeat the global-route layer settings of the base's hook, scripts/xprop_tb.sv repeats part of the bench's ring driver, and the trial of the clock tree with gates on a trunk (flow/trials/clock_gated_trunk.tcl) repeats most of the base's clock script.
