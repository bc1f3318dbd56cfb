e1: first cuts of the respin
============================

The two layout stages were first cut by hand-picked spares on the base of run f2, then on a base rebuilt for the changes below. Each trial ran both stages (about a minute each), the flow's final report and, where it decided something, the sign-off's ``parasitics``, ``slack`` and ``electrical`` checks on the splice rule's layout with the base's configuration pointed at it.

Splice rule. The first cut took both band flags from the launch stage's combinational flag select, the same nets that load ``read_flags``, and put a NAND2, an INV and six MUX2 between them and the edit adder. The select arrives 4.5 ns into the cycle and the adder ripples 5 ns behind the lowest penalty bit, so every spare and every micron of wire on the select came on top of the stage's longest path:

.. code-block:: text

   FAIL  slack   fail setup/func/ss_100C_1v60: -2.1983 ns (at least 0),
                 u_dec.launch_trellis[0]$_DFFE_PP0P_/Q to u_dec.read_edit[7]$_DFFE_PP_/D
   FAIL  electrical   fail slew/func/ss_100C_1v60: 7 pins over; worst spare_g094_mux2/S 1.222 ns (at most 1)

Moving the NAND2 and the low bits' muxes beside the flag select and splitting the select over two drivers brought it to -1.757 ns, with 13 pins still over the slew limit. No choice of spares could close it, since the adder's ripple alone takes most of the period after the select. The base now selects the launched trellis's flags a cycle ahead into ``launch_flags``, a register of the launch stage, and the splice select starts from its outputs. With that, the splice rule's layout reads the same worst slack as the base in the flow (-0.30 ns on a path from ``test_mode``, which the sign-off holds constant) and has no slew or capacitance violation.

Lockout. The first cut reached its hooks by tracing the base netlist's structure from named registers, and broke when the base was resynthesized, because repair had restructured the hold logic in front of ``search_index[5]``. The hooks are now found by simulating the D cones of named registers against the RTL expression (flow/respin/find_hooks.py), which found all eight in both bases. The readback's CONTROL decode is split over two nets and is found as a pair. The first equivalence run found bit 2 of the ring's answer wrong, since the decode taken was the address alone and the read select is another net; both now join the term.

Slew was the main work. Spares of a kind stand 150 to 200 um apart, and a 1x spare at ss meets the 1.0 ns limit only up to about 70 fF (NOR2 and XOR2 about 35 fF). Cuts that placed each gate beside the net's driver, or repeated long nets through XOR2, left 13 to 20 pins between 1.05 and 2.6 ns. The stages now put each gate among the loads of the net it gates, so that the original driver keeps its long wire, repeat long nets through MUX2 buffers or pairs of inverters, serve the four decoder readers from one field-set flop, and take a NAND2 tied as an inverter where no INV is free. The extra spare groups of the base now all go to the decoder.

============================  ==================================  =================================
Figure                        first cut (base of run f2)          current (rebuilt base)
============================  ==================================  =================================
Splice setup at ss, sign-off  -2.198 ns                           not yet run
Splice slew pins over 1.0 ns  7                                   0 in the flow's report
Lockout slew pins over 1.0    not reached                         0 in the flow's report
Flow WNS, splice / respin     -1.85 / not reached                 -0.30 / -0.30 ns (test_mode path)
Spares taken                  8 / 17 gates and 4 flops (planned)  10 / 28 gates and 4 flops
Equivalence, both stages      splice equal, respin bit 2 wrong    both equal
============================  ==================================  =================================

The sign-off of both revisions on the rebuilt base is recorded separately.
