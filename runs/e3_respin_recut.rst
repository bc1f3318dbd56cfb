e3: the respin re-cut on the base at the goal outline
=====================================================

The respin's two stages find their hook nets by function, so they ran unchanged on the new base (run a10, commit 9e6c6f0): both routed with no DRC and no antenna violation, and the sign-off of the respin then failed on setup and slew.

.. code-block:: text

   FAIL  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -1.8398 ns (at least 0), u_dec.launch_flags[1]$_DFF_P_/Q to u_dec.read_edit[7]$_DFFE_PP_/D
   FAIL  electrical   9 of 19 items passed
           fail slew/func/ss_100C_1v60: 49 pins over; worst spare_g100_inv/A 2.138 ns (at most 1)

In the new floorplan the decoder spreads over the band and the row gaps. The launch stage's flag register stood at the foot of the V|D0 gap, 640 um from the edit adder and 1,000 um from the PENALTY register, beside which the splice's muxes stood; a NAND2 and an inverter drove that wire with 2.1 ns edges. The lockout's readers, its shadow and field-set copy and the tie bar's index register stood up to 400 um apart, and the free spare of each kind nearest a point was often 150 to 250 um off the straight line, so 1x spares drove long wires.

Each change below was judged by `signoff run signoff/ivtc_respin.toml --only slack,electrical` on the re-cut layout (runs e3s1 to e3s8 of the run table):

=====  ===============================================================  ==========  ===========
Step   Change                                                           Setup (ns)  Slew misses
=====  ===============================================================  ==========  ===========
1      as in release 1.0, on base a10                                   -1.84       49
2      select carried by spare MUX2 buffers 150 um apart                -6.57       36
3      the same by pairs of inverters                                   -3.15       27
4      the muxes at the adder's end of the PENALTY repeater chains      -0.79       29
5      the flag register beside the edit register in the base (a15)     met         38
       and the tie bar's match formed beside the index register
6      spare share 3.3 % (base sp33)                                    met         17
7      spare share 3.6 % (base sp36, which becomes a16)                 met         7
8      register and its mux from one group, the read back placed        +1.373      0
       first, a stage more in each pair of inverters
=====  ===============================================================  ==========  ===========

- A spare MUX2 used as a buffer takes about 1 ns at ss, so it serves only where its drive is needed: as the gate of a select with many loads, where a NOR2 drove nine loads with a 1.5 ns edge.
- The splice's muxes now stand at the end of the chain of repeaters that carries each PENALTY bit to the adder, on the last net of the bit's own sense, and the select's inverters number an odd count so that no extra inverter is needed at the muxes. With the flag register moved beside the edit register in the base (commit a0454ac), the select is local.
- The tie bar's index match is formed beside the index register, whose 1x flops could not carry four bits 250 um, and the lockout bit meets the match at the tie gate, beside the other readers, instead of the field-set copy's bit running to the index register and back. A gate with one or two loads stands half way between the select's driver and its loads.
- A NOR2 or XOR2 used as an inverter drove long wires with edges of 1.1 to 1.6 ns and was dropped.
- At 3 % and 3.3 % of the logic area, after the 93 groups that the reach takes, only 20 and 31 groups were left for the decoder, and the nearest free spares stood too far apart. 3.6 % leaves 38.
- `eco_repeat` placed its first and last inverter at the ends of the straight line, so two inverters left one segment of the whole length; it now places one more stage than the hops between them.

The whole sign-off of the respin on base a16 is run e3, beside the base's f5, both from a fresh clone (record f5_release_signoff).

=================================  =================  ================
Figure                             e2 (release 1.0)   e3
=================================  =================  ================
Setup at ss, function mode         +0.899 ns          +1.373 ns (quick run)
Splice cells                       10                 11
Lockout cells                      28 gates, 4 flops  43 gates, 4 flops
Nets rerouted                      247                see record f5_release_signoff
=================================  =================  ================
