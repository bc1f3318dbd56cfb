g1: clock gating in the RTL
===========================

Release 1.4 gated 2,232 of the 7,566 functional core_clk registers, and w1 showed the ungated ones taking 21.57 mW in their clock pins and 7.38 mW in their leaves at the workload (run record w1). Release 1.5 gates the RTL unit by unit through the clock-gate wrapper, takes every gate's test enable from scan_en, and leaves synthesis to infer no gate (specification, section Clock tree, paragraph Gating). This record gives the counts, the proof against release 1.4's RTL and the power before and after.

Counts
------

``make gated-count`` counts the synthesized netlist's registers behind a gate by clock and group (scripts/gated_count.py), tracing each clock pin back through buffers and inverters to its port, and fails under 85 % of the functional core_clk registers. On the release's RTL:

.. code-block:: text

   TOTAL core_clk functional: 7260 of 7566 registers behind 102 gates (96.0 %)
   TOTAL ring_clk functional: 158 of 344 registers behind 2 gates (45.9 %)
   gated-count: PASS 96.0 % of functional core_clk registers behind a gate, at least 85.0 %

Its bad case, ``make gated-count-case``, synthesizes the same RTL with release 1.4's ungated accumulator and must fail: ``gated-count: FAIL 70.6 % of functional core_clk registers behind a gate, under 85.0 %``.

==========================  =========  ==============  ==============  =====
Unit                        Registers  Release 1.4     Release 1.5     Gates
==========================  =========  ==============  ==============  =====
u_acc                       2,001      32              1,949           14
u_dec, mask and survivors   4,157      2,144           4,097           60
u_det                       419        16              287             8
u_rctl                      317        0               317             6
u_ring, core_clk            170        0               159             2
u_rpath                     500        40              451             12
Reset synchronizer          2          0               0               0
All on core_clk             7,566      2,232           7,260           102
u_ring, ring_clk            342        104             158             2
==========================  =========  ==============  ==============  =====

Release 1.4's counts include the 120 core_clk and 104 ring_clk registers behind the gates that synthesis inferred, which release 1.5 no longer has. The ring's config words went back to the free clock: with a gate on each word's write, the bench read 0 from every word after reset, since the simulator starts the ring's reset synchronizer low and a gated word resets only at an edge (review case R7.6). The synthesized netlist has 17,598 cells against 18,163, and 764 enable flops against 4,243, since a register whose enable is its gate's became a plain flop.

Registers left on the free clock, by unit, with their clock pins' power at the workload from the gating table (run record w1, section Release 1.5):

* u_det, 132 (0.50 mW): the head and skid registers, the sample index and the stage tokens, which change in nearly every cycle of a line, and the even-sample register, whose load is high 68 % of the time.
* u_acc, 52 (0.17 mW): the store's staging registers, which take an idle value on every edge and drive the memory's data pins, and three flags.
* u_dec, 60 (0.20 mW): registers that load on every edge without an enable (level sums, quantized value, launch flags, tag data), and the survivor memory's read strobe.
* u_rpath, 49 (0.19 mW): the input register, whose load follows rec_in_ready and is high 95 % of the time, its flags and the read strobes.
* u_ring, 11 on core_clk and 184 on ring_clk (0.21 mW): synchronizers, handshake flops, the ring's input and output registers and the config words.
* The two reset synchronizers' flops and the 240 spare flops, which stay on ungated leaves for the respin.

Proof against release 1.4
-------------------------

``make rtl-equiv`` proves the RTL equal to release 1.4's RTL (commit 9eae25b, read from the history) register by register, each gate read as its enable, with scan_en and test_mode at 0. Both RTLs are written as references and mapped to gate cells, with the x of a read past an array's end taken as 0 on both sides (tools/README.rst, section RTL against release 1.4). On the release's RTL:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by
   register, assuming inputs held at constants: scan_en=0, test_mode=0; control_rule: off (glitches on
   clocks and resets are not looked for); cloned_gates: allow (copies of a clock gate are taken to power
   up alike); clock_gates: as_enables (a library clock gate may stand for the enable of its flip-flops);
   boxes, compared at their pins alone: 9

The report pairs 7,920 registers, 562 of them under new names: the decoder's levels, the mask's region flags and the reconstructor's mask entries became packed arrays, whose bits the synthesizer numbers flat, because sign-off's reading of the RTL and the mutant miters kept the unpacked arrays, each element on a gate of its own, as memories with several write clocks that neither could map. The gates themselves stand unpaired on both sides. The proof took 41 s on 4 threads.

Its bad case, ``make rtl-equiv-case``, drops from the reconstructor's pipeline gate the term that opens it for pixel_second's first edge after reset, and must not pass. It gave ``Verdict: NOT-EQUIVALENT (exit 1)`` before the packed arrays, and since then ``Verdict: INCONCLUSIVE (exit 2): unmatched-registers u_rpath.pixel_second_reg:data differs, with registers that no name pairs``. An earlier form of the target proved the synthesized netlist against release 1.4's RTL from a reset with registers free; it passed that copy, since the difference lies in a state that outputs reach only after reset, so the paired proof replaced it. The paired proof also refused a gate whose enable was wider than its registers' old enable wherever the registers lacked their own, even where the difference lay only in idle cycles, so such registers (the decoder's level sums, the store's staging registers) stayed on the free clock or kept their enable.

Each unit was also proved alone while it was gated, with the other units' RTL as in release 1.4, and the whole block at the end. The sign-off's equiv and rtl checks prove the final netlist against the release's own RTL (run f9).

Power
-----

Sign-off's power at the workload (run f9, power table by ``scripts/power_table.py``):

===================  ========  ========
Group (mW)           1.4 (f8)  1.5 (f9)
===================  ========  ========
Clock network        12.57     8.08
Registers            23.15     3.53
Combinational logic  1.26      1.12
Memories             38.63     38.63
Total                75.60     51.35
===================  ========  ========

The total meets the 60 mW aim. The registers fall by 19.62 mW, nearly all in their clock pins, and the clock network by 4.49 mW, since the leaves below a closed copy are still. Run record w1, section Release 1.5, compares the saving by group with its estimate (24.11 mW measured against 24.71 mW estimated, leaves included).

Timing of the enables
---------------------

Every enable comes from flops through a few cells; in synthesis, with ideal clocks at ss, the latest reached its gate by about 2.7 ns. On the routed release build every gate's enable meets its latch at ss with at least 3.541 ns of slack (``make clock-report``, run record k4), and sign-off's slack check times the gates' enables in both modes at every corner. The decoder's step gate also opens while the core reset is asserted, because its counters reset to a value that is not zero and the simulator would otherwise never reset them; its enable therefore reaches back to the reset synchronizer's output.

Not covered
-----------

* The paired proof says nothing about reads past an array's end, which both sides take as 0. The bench's index checker covers those reads (verification notes, section Weaknesses that remain).
* A gate stuck open behind registers that keep their own enable changes only power, so no test sees it.
* The closed shares are from one workload.
