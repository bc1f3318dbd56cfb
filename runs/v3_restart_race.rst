v3: the restart race after a core reset (review case R3.9)
==========================================================

The resets case gained trials in which a FIELD_HEIGHT write races the restart transfer after a core reset alone. Each trial resets the core for 4 ring_clk cycles, releases core_rst_n 10 ns after a ring_clk edge, and presents the write so that it enters the node at a chosen edge after the release. The first version (commit 84990c0) read the interface's sentence "a config write taken up to that edge is part of the restart transfer" as a write entering the node up to the 3rd edge, and put trials at the 2nd, 4th and 3rd edge. `signoff run signoff/ivtc.toml --only lock,design,bench,coverage` failed both resets runs at the 3rd-edge trial; every other run passed. From test=resets:

.. code-block:: text

   [2479083000] ERROR core reset trial: word 49030008 at edge 7 answered e9030008, expected c9030008 (mask ffffffff)
   [2480307000] ERROR ring word 384: expected 89030008 (mask ffffffff), seen 89030010
   [2480457000] ERROR ring word 385: expected 89130008 (mask ffffffff), seen 89130010
   [2543557000] ERROR ring word 386: expected 89100000 (mask ffffffff), seen 89100004
   [2543857000] ERROR ring word 388: expected 89120003 (mask ffffffff), seen 89120002
   [2544007000] ERROR ring word 389: expected 89130008 (mask ffffffff), seen 89130010
   BENCH FAIL (6 errors)

Edge 7 of the trial is the 3rd edge after the release. The block refused the write (ERROR set), kept FIELD_HEIGHT at 16, and the fields of 8 lines that the trial then sent ended early against the set of 16 (EARLY_SOF, one field fewer counted). test=resets,stall=1,seed=7 failed the same way at 2636783 ns.

The same section of the interface specification says that the answer to a word gives the registers as they stand after the edge at which it enters, and the restart transfer starts, with PENDING, at the 3rd edge. A write entering at the 3rd edge is therefore judged with PENDING set and refused, and a write entering at the 2nd edge is taken at the 3rd, the edge at which the restart copies the registers into its held word. The block does exactly that, so the RTL was left as it is and the sentence was made exact by entry edge (design review case V3). The trials now expect writes entering at the 1st and 2nd edge to be taken and to travel with the restart, and those entering at the 3rd and 4th to be refused and taken when retried after PENDING clears. With that, all 12 runs pass (bench 16 of 16 items).
