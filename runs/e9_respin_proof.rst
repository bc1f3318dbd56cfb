e9: the respin's own equivalence proof with the gate copies merged
==================================================================

``make respin-equiv`` proves each respin stage's layout netlist against the RTL with the patches up to it. Since release 1.5 the clock step copies a register clock gate for each cluster of its registers, and the proof stopped answering (run record e8). We rebuilt the base and both stages at commit 7e77c9b (``make respin-layout FLOW_THREADS=4``) and ran the proofs on 4 threads.

Cause
-----

The layout netlist of each stage holds 114 clock gates (102 register gates, 10 memory gates and 2 ring gates) and 533 copies of 75 of them. The tree script names a copy after its gate: 355 copies over clusters end in ``_cN`` (330 on core_clk, 25 on ring_clk), and 178 twins split off at a stage budget end in ``_sN``, 133 of them after a ``_cN``. The checker's job compares free registers from a reset and reads each gate as its registers' enable. It took every copy's latch for a register without a partner, beside the 240 spare flops, and found no relation between the registers:

.. code-block:: text

   diagnosis: registers without partner (clock gates): candidate u_acc.g_column[0].u_acc_gate.u_cell_c328, ...
   diagnosis: 773 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 515 s; no-proof no relation between the registers was found

The base's synthesized netlist, which has no copies, is proved by the same job in 5 s (``make equiv``).

Formulation
-----------

A copy computes the same gated clock as its gate when it is the same kind of clock gate and its enable, test enable and clock come from the same nets. scripts/gate_copies.py checks exactly that and then merges the copies:

* A gate is a copy when a shorter name, left after removing ``_cN`` and ``_sN`` suffixes, names a gate of the netlist. The shortest such name is its gate.
* The copy must be of the gate's cell family (sdlclkp or dlclkp) with the same pins. Its GATE, SCE and CLK nets are traced back through buffers, delay cells and inverters to the first other driver, and each must end on the same net as the gate's with the same parity. Tie outputs count as constants.
* In a copy of the netlist each copy is replaced by a clkbuf_1 from its gate's GCLK to the copy's GCLK net. Nothing is written when any copy fails.

The names only pick which gate a copy is compared with. A wrong pick, or a copy rewired by a later change, fails the check, so the proof does not rest on the names. The checker then proves the merged netlist with the block's job, less the permission for cloned gates (no copy is left) and with a budget of 600 s.

Results
-------

==============================  ==================================  ===========================  =========
Netlist                         Job                                 Verdict                      Time
==============================  ==================================  ===========================  =========
splice, copies left             block job, budget 600 s             INCONCLUSIVE (exit 2)        502 s
splice, copies left             merged job                          INCONCLUSIVE (exit 2)        518 s
splice, copies merged           merged job                          EQUIVALENT (exit 0)          11.2 s
lockout, copies merged          merged job                          EQUIVALENT (exit 0)          14.6 s
==============================  ==================================  ===========================  =========

The first two rows ran before the commit on the same netlist, since the rebuilt layout netlists were identical. Their times are the checker's own and that of the make call. The last two are the checker's wall time at 7e77c9b. The copy check takes about 1 s a stage, and the whole ``make respin-equiv`` took 43 s with the layout up to date.

Bad cases
---------

``make gate-copies-case`` runs the check on a small netlist (tests/cases/gate_copies_bad) with a gate, a copy behind a buffer, a twin of that copy behind an inverter pair, and five faulty copies. It must fail on exactly those five and write no netlist:

.. code-block:: text

   FAIL \u_a.u_gate.u_cell_c3: copy of \u_a.u_gate.u_cell: GATE from load_b against load_a
   FAIL \u_a.u_gate.u_cell_c4: copy of \u_a.u_gate.u_cell: SCE from inverted scan_en against scan_en
   FAIL \u_a.u_gate.u_cell_c5: copy of \u_a.u_gate.u_cell: CLK from ring_clk against core_clk
   FAIL \u_a.u_gate.u_cell_s6: copy of \u_a.u_gate.u_cell: cell sky130_fd_sc_hd__dlclkp_4 against sky130_fd_sc_hd__sdlclkp_4; ...
   FAIL \u_a.u_gate.u_cell_c7: copy of \u_a.u_gate.u_cell: CLK from inverted core_clk against core_clk

``make respin-equiv-case`` edits the splice stage's layout netlist twice (tests/cases/respin_equiv/rewire.py). With the D inputs of ``u_ring.active_band_height[2]`` and ``[3]`` swapped, the merged netlist must end NOT-EQUIVALENT and nothing else. The two bits reset to 1 and 0 and load again while the core is held, and in this layout bit 3 sits behind the status gate's copy ``_c337``. With the first copy (``u_acc.g_column[0].u_acc_gate.u_cell_c328``) on the enable of column 1's gate, the copy check must refuse the netlist.

.. code-block:: text

   Found difference for PO: ring_out_data[2] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)
   FAIL \u_acc.g_column[0].u_acc_gate.u_cell_c328: copy of \u_acc.g_column[0].u_acc_gate.u_cell: GATE from _00983_ against _00981_

We tried other faults first. Times are those of the make call.

=================================================  =======================  ======
Fault in the splice stage's merged netlist         Verdict                  Time
=================================================  =======================  ======
D inputs of active_band_height[2] and [3] swapped  NOT-EQUIVALENT (exit 1)  116 s
ring_out_valid holding its own value               NOT-EQUIVALENT (exit 1)  30 s
active_band_height[3] holding its own value        INCONCLUSIVE (exit 2)    499 s
enc_out_valid holding its own value                INCONCLUSIVE (exit 2)    482 s
reference without the splice patch                 INCONCLUSIVE (exit 2)    518 s
=================================================  =======================  ======

The first row is the committed case, in which the checker itself took 97.9 s. Each INCONCLUSIVE run named the right suspect (the register's data pin, or ``spare_g093_nand2`` on ``eco_splice_n`` for the missing patch) but found no trace to a port within the budget. The committed case accepts only NOT-EQUIVALENT.

Not covered
-----------

* A fault that shows only after the status handshake, in the core, or deep in the decoder ends INCONCLUSIVE at the budget. The target still fails, but the checker gives no trace.
* The check reads the cell kinds from sky130_fd_sc_hd's names, not from the Liberty functions. A copy that a new naming rule of the clock step no longer matches stays in the netlist, and the proof then finds no relation and fails.
* A copy's clock arrives at another time than its gate's. Timing is left to sign-off's slack and clock checks.
* The proof starts from a reset, and the 240 spare flops stay unpaired, as before.
* Neither bad case runs in ``make ci``. ``make respin-equiv`` runs in ``make signoff``, and its case does not.

On the release 1.6 base
-----------------------

The release 1.6 base has a new floorplan, so its spare groups and the stages' choices of spares differ. We rebuilt the base and both stages at commit 9830e1e (``make respin-layout FLOW_THREADS=4 ECO_THREADS=4``) and ran ``make respin-equiv`` on 4 threads (run e9b). Each stage's netlist holds 114 clock gates and 366 copies of 60 of them, all of which pass the copy check, and 236 spare flops. The splice stage was proved in 13.6 s, but the lockout stage ended INCONCLUSIVE at the budget after 471 s, with no relation found between the registers.

Cause
~~~~~

The lockout patch adds four registers (``u_ring.lockout_22``, ``u_ring.lockout_held``, ``u_ring.cfg_lockout_22`` and ``u_dec.field_lockout_22``), and the stage builds them from spare flops that have no RTL name (``spare_g045_flop0`` and ``spare_g045_flop1``, ``spare_g044_flop0`` and ``spare_g034_flop0`` on this base). The synthesis hints describe the base's registers only, so the checker has to find partners for these four by its own search among the netlist's free registers. Beside them the netlist holds the 232 spare flops that no stage took, each a free register with no partner in the RTL.

The checker's detailed log (Tools, section Respin stages) shows the four new registers of the RTL left without a counterpart by the hints and four registers of the netlist left unexplained by the search. Every register pair that the search then found to differ reads the field-set bit: ``acs_chosen`` of states 20 and 21, ``acs_edit_taken[21]``, ``search_index[5]``, ``search_metric[5]``, ``best_index`` and ``trace_start``. The search therefore did not relate the lockout's flops to their registers. With the unused spare flops replaced by tie cells, the same job explained every register and proved the stage, so we take the unused flops to be what misled the search. The splice stage adds no register and was proved either way. We did not find why the same search succeeded on the release 1.5 base, whose netlist held 240 spare flops beside the same four registers.

We also tried, by hand on the netlists of run e9b:

* Naming the four flops and their outputs after their RTL registers, as a map from spares to registers would. The job still ended INCONCLUSIVE at the budget (482 s), since the checker pairs free registers by behaviour.
* Proving the patched RTL against the stage's synthesized netlist (4.3 s with that synthesis's own hints), and that netlist against the layout copy register by register. The second step could not pair the unused spare flops (INCONCLUSIVE in 35 s), and with them tied off it was proved in 26 s. It was proved in 30 s as well with the names of two lockout flops swapped, so the pairing follows behaviour and a map of names would not be checked by it.

Formulation
~~~~~~~~~~~

scripts/spare_ties.py runs on the copy that the copy check writes and before the proof. It reads the spares_taken.csv of every stage up to the one proved and looks at every flop of the spare step (``spare_gNNN_`` names on flip-flop cells):

* A flop that a stage lists as taken must reach a pin other than a scan input.
* Every other flop must reach, through buffers, inverters and assigns, only SCD pins and the scan_out port, and the SCE pin of each flop whose SCD it reaches must come from scan_en through buffers and inverters of even parity. A listed flop that the netlist lacks fails too.
* Each unused flop is replaced by a tie cell on its output, and nothing is written when any flop fails.

The job holds scan_en at 0, so no SCD pin is read and the tie cells change nothing that the proof compares. The names only pick the flops to look at, and the stages' own lists are checked against the connections rather than trusted, so a stage that takes other spares is proved the same way and a list that disagrees with the netlist stops the target before the proof.

Results
~~~~~~~

Run e9c is ``make respin-equiv`` and its cases at commit ac878ef on the layout of run e9b, on 4 threads. The checker's job is unchanged, with its 600 s budget.

.. code-block:: text

   480 clock gates: 114 originals and 366 copies of 60 of them, of which 366 match their gate and 0 do not
   236 spare flops: 4 taken by the respin, 232 unused that reach only scan inputs, 0 failed
   PASS spares: every unused spare flop reaches only scan inputs enabled by scan_en

==================================  ==============  ===========================  =========  =====
Netlist                             Spare flops     Verdict                      Time       Run
==================================  ==============  ===========================  =========  =====
splice, copies merged               left in         EQUIVALENT (exit 0)          13.6 s     e9b
lockout, copies merged              left in         INCONCLUSIVE (exit 2)        471 s      e9b
lockout, copies merged, named       left in         INCONCLUSIVE (exit 2)        482 s      e9b
splice, copies merged               tied off        EQUIVALENT (exit 0)          9.0 s      e9c
lockout, copies merged              tied off        EQUIVALENT (exit 0)          12.6 s     e9c
==================================  ==============  ===========================  =========  =====

Times are the checker's wall time. Both sides of each proof now hold as many registers (8,024 in the splice stage and 8,028 in the lockout stage). The whole ``make respin-equiv`` took 39 s with the layout up to date.

Bad cases
~~~~~~~~~

``make gate-copies-case`` fails as before. ``make spare-ties-case`` runs the spare check on a small netlist (tests/cases/spare_ties_bad) with a list of taken spares, one good unused flop behind a hold buffer, one on scan_out, one taken flop in use, and six faults. It must fail on exactly those six and write no netlist:

.. code-block:: text

   FAIL spare_g002_flop0: reaches A of u_logic (sky130_fd_sc_hd__nand2_1), yet no stage took it
   FAIL spare_g003_flop0: taken by the respin, yet it reaches no pin but scan inputs
   FAIL spare_g004_flop0: reaches SCD of \u_a.reg_c$_DFF_P_, whose SCE is from inverted scan_en
   FAIL spare_g005_flop0: reaches SCD of \u_a.reg_d$_DFF_P_, whose SCE is from constant 1
   FAIL spare_g007_flop0: reaches net out_b through an assign, yet no stage took it
   FAIL spare_g008_flop0: taken by the respin, yet not a spare flop of the netlist

``make respin-equiv-case`` now builds its proved netlist through both checks and has two more parts. The spare check must refuse the splice stage's netlist with the NAND2 of the first free spare group on that group's first flop, and the lockout stage's netlist with a list of spares in which the first taken flop's row names the other flop of its group:

.. code-block:: text

   FAIL spare_g000_flop0: reaches A of spare_g000_nand2 (sky130_fd_sc_hd__nand2_1), yet no stage took it
   FAIL spare_g045_flop0: reaches A1 of spare_g045_mux2 (sky130_fd_sc_hd__mux2_1), yet no stage took it; ...

==============================================================  =======================  ======  =====
Case                                                            Result                   Time    Run
==============================================================  =======================  ======  =====
D inputs of active_band_height[2] and [3] swapped               NOT-EQUIVALENT (exit 1)  30.7 s  e9c
first gate copy on column 1's enable                            refused by copy check    1 s     e9c
untaken spare flop on a spare NAND2                             refused by spare check   1 s     e9c
lockout's list naming spare_g045_flop1 for spare_g045_flop0     refused by spare check   1 s     e9c
==============================================================  =======================  ======  =====

The swapped bits show at ``ring_out_data[2]`` as on the release 1.5 base, where the case took 97.9 s. The whole ``make respin-equiv-case`` took 53 s.

Not covered
~~~~~~~~~~~

* The cause on the release 1.5 base is not known, so we cannot say that the copies and spares merged and tied off are all that the search will ever need. A later base that stops the proof again ends INCONCLUSIVE and fails the target.
* The spare check follows the cells of sky130_fd_sc_hd by their names, as the copy check does. A spare flop of another kind, or an unused one that a later stage renames, stays in the netlist, and the proof may again end without an answer.
* The proof holds scan_en and test_mode at 0, as before, so the scan chains through the spares are not compared. The scan check of the respin's netlist shifts every chain, the spare flops among them.
* ``make spare-ties-case`` and ``make respin-equiv-case`` are not run by ``make ci``.

On the re-cut respin
--------------------

Run record e10 re-cut both stages on the release 1.6 base, and the lockout stage now takes nine spares, its two flops among them (``spare_g045_flop0`` and ``spare_g045_flop1``). We rebuilt the stages at commit ee82b5c (``make respin-layout FLOW_THREADS=4 ECO_THREADS=4``), and the single run of run e9c on 4 threads gave its verdict on the lockout stage. Both checks passed as in run e9c (366 copies of 60 gates, 232 unused spare flops tied off), and the splice stage was proved, but the lockout stage ended at the budget again:

.. code-block:: text

   diagnosis: no trace: runs made paired registers differ, but no port showed it; 3309 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 518 s; no-proof no relation between the registers was found

We did not look further for the cause. The proof now takes the two-step form that had decided on the layout of run e9b:

1. The patched RTL is proved against the stage's own synthesized netlist (build/eco/STAGE/synth/ivtc.v), with the block's job and that synthesis's own hints in place of the base's.
2. That netlist is proved against the proof's copy of the layout netlist, copies merged and unused spares tied off, register by register with every clock gate kept as a cell.

Each step is a checker run with its own 600 s budget, and both must end EQUIVALENT (exit 0). Together they give the layout netlist equal to the RTL. The copy check and the spare check still run before the second step and stop the target when they fail.

Results
~~~~~~~

Run e9d is ``make respin-equiv`` and its cases at commit 8087350 on 4 threads. The stages' scripts are those of ee82b5c. Times are the checker's wall time.

==================================  ====================================  ===========================  =========
Stage                               Proof                                 Verdict                      Time
==================================  ====================================  ===========================  =========
lockout, one step (e10 layout)      RTL against layout copy               INCONCLUSIVE (exit 2)        518 s
splice                              RTL against synthesized netlist       EQUIVALENT (exit 0)          2.9 s
splice                              synthesized against layout copy       EQUIVALENT (exit 0)          1.0 s
lockout                             RTL against synthesized netlist       EQUIVALENT (exit 0)          2.8 s
lockout                             synthesized against layout copy       EQUIVALENT (exit 0)          27.3 s
==================================  ====================================  ===========================  =========

The first row is the single run as it stood before the change, a make call of 8 min 40 s. The second step's pass reads ``mode strict, register by register``, so every register of the layout copy has a partner in the synthesized netlist. The whole ``make respin-equiv`` took 57 s with the layout up to date. A first run, in which make also redid the stages' layout, gave the same verdicts in 3.8, 1.5, 3.6 and 33.7 s.

Bad cases
~~~~~~~~~

``make respin-equiv-case`` is unchanged apart from the two steps. The swapped D inputs of ``u_ring.active_band_height[2]`` and ``[3]`` pass the first step, which does not read the layout, and fail the second at the two registers:

.. code-block:: text

   Found difference for PO: u_ring.active_band_height[2]$_DFF_PP1_:data (index 0)
   Found difference for PO: u_ring.active_band_height[3]$_DFF_PP0_:data (index 1)
   Verdict: NOT-EQUIVALENT (exit 1)

==============================================================  =======================  ======
Case                                                            Result                   Time
==============================================================  =======================  ======
D inputs of active_band_height[2] and [3] swapped               NOT-EQUIVALENT (exit 1)  1.5 s
first gate copy on column 1's enable                            refused by copy check    1 s
untaken spare flop on a spare NAND2                             refused by spare check   1 s
lockout's list naming spare_g045_flop1 for spare_g045_flop0     refused by spare check   1 s
==============================================================  =======================  ======

The whole ``make respin-equiv-case`` took 24 s. ``make gate-copies-case`` and ``make spare-ties-case`` fail as before.

Not covered
~~~~~~~~~~~

* The second step pairs registers by behaviour, not by name (run e9b), so it does not check which RTL register a spare flop stands for. It does prove that the layout copy acts as the synthesized netlist, which the first step ties to the RTL.
* Both steps hold scan_en and test_mode at 0, as before.
* The first step's answer rests on the stage's synthesis. A change of synthesis redoes it, and a stage whose synthesized netlist the layout no longer follows fails the second step.
* Why the single run decided on the layout of run e9c and not on the re-cut one was not found.
