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
