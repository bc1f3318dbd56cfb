t3: transitions at the memory pins in run f2
============================================

The SRAM views are characterized at typical only, for input slews of 0.00125 to 0.04 ns and output loads of 1.7 to 27.6 fF. This study measures how far the pins of the final layout of run f2 (commit de4ac67) lie beyond that range, and which figures depend on it. Slews were read in OpenSTA from sign-off's extraction and constraints of that run at each corner, and agree with sign-off's max_slew reports where those list a pin.

Slews at the pins
-----------------

Pins that switch, worst of each kind, at ss_100C_1v60 and ff_n40C_1v95:

=======  ====  ================================  =======  =======  ========================================
Pin      Pins  Worst at ss                       ss (ns)  ff (ns)  Driver of the worst pin
=======  ====  ================================  =======  =======  ========================================
din0     120   u_acc.u_store.u_macro/din0[13]    0.365    0.149    memory_input5225, buf_2, 155 um away
csb0     9     u_rpath.u_line3.u_macro/csb0      0.346    0.141    memory_input5799, buf_2, 135 um away
addr0    87    u_rpath.u_line3.u_macro/addr0[8]  0.265    0.112    memory_input5775, buf_2, 137 um away
web0     8     u_rpath.u_line0.u_macro/web0      0.234    0.100    memory_input5611, buf_2, 91 um away
clk0     9     u_rpath.u_line0.u_macro/clk0      0.218    0.097    u_rpath.u_line0.u_gate, sdlclkp_1
clk1     1     u_dec.u_survivors.u_macro/clk1    0.198    0.091    u_dec.u_survivors.u_read_gate, sdlclkp_1
addr1    9     u_dec.u_survivors.u_macro/addr1   0.118    0.052    memory_input5391, buf_2, 16 um away
csb1     1     u_dec.u_survivors.u_macro/csb1    0.106    0.046    memory_input5411, buf_2
=======  ====  ================================  =======  =======  ========================================

Against the table's end of 0.04 ns, the worst pins are 9.1 times over at ss and 3.7 times at ff. The medians of the 234 switching data, address, chip-select and write-enable pins are 0.124 ns at ss and 0.054 ns at ff, and none of them is inside the table at either corner. Only the survivor memory's port-1 address and select come near it at ff.

Port 1 of the eight single-port memories, every wmask0 pin and the survivor memory's web0 are tied. Their slews reach 0.722 ns (u_det.u_line0.u_macro/csb1, ss), and they head sign-off's max_slew report (u_rpath.u_line0.u_macro/addr1[0] at 0.654 ns), but a constant pin times nothing. Apart from the tied clocks, those nets go from a tie cell through a memory-input buffer, which the flow's hook inserts on every non-clock input.

What depends on it
------------------

All three views give flat constraint tables: setup 0.103 ns and hold -0.056 ns at every pair of clock and data slews. The clock-to-output (0.34 to 0.53 ns, by macro and load) has identical rows for every clock slew and varies with load only. The timer therefore carries the table's values unchanged to any slew, and neither charges nor credits the pins' real slews. The largest data-output load is 22.1 fF (u_dec.u_survivors.u_macro/dout1[12]), inside the 27.6 fF of the table, so the clock-to-output is interpolated, though from a typical view with the 10% derate.

The slacks at the memory pins are wider than the slews' excess over the table. Setup at ss is at least 2.905 ns (csb0) and hold at ff at least 0.317 ns (u_dec.u_survivors.u_macro/addr0[8]), against an excess of 0.325 ns at ss and 0.109 ns at ff. A constraint that grew by the whole excess would still be met. Read data reaches its register with at least 4.265 ns of setup at ss and 6.224 ns of hold at ff.

Could the drivers do better
---------------------------

They are not as low as the buffers beside the pins allow. Every switching input is driven by a buf_2 that the post-tree hook places 7 um outside the macro edge. Legalization then spread the buffers along crowded edges: of the 234 switching inputs, the median buffer is 16 um from its pin, but 35 are more than 60 um away and 7 more than 100 um. The buffers' own inputs arrive at 0.37 to 0.50 ns on the worst nets.

With the same wires, larger buffers in place of every memory-input buf_2 give, in OpenSTA, over the 234 switching pins:

==================  ==============  ==============  ==============  ==============
Memory-input cell   Worst ss (ns)   Median ss       Worst ff (ns)   Median ff
==================  ==============  ==============  ==============  ==============
buf_2 (as built)    0.365           0.124           0.149           0.054
buf_4               0.223           0.093           0.092           0.041
buf_8               0.145           0.071           0.062           0.033
buf_16              0.115           0.072           0.055           0.036
==================  ==============  ==============  ==============  ==============

A buf_8 would lower the worst pin by 0.22 ns at ss and bring 202 of the 234 pins inside the table at ff, and a buf_16 lowers the worst pin by only 0.03 ns more at ss and nothing at ff. Even with buf_16 every pin stays above 0.04 ns at ss, as the listing of the address and mask pins in the sign-off configuration assumes. The clock pins are driven by sdlclkp_1 and sdlclkp_2 gates. An sdlclkp_4 would take the worst clock pin from 0.218 to 0.122 ns at ss, but it changes the tree's balance and was timed for slew only. The setup slack did not move in either trial (+1.29 ns). Both changes need a new layout, since the respin keeps every cell, and neither was run through the flow.

After the rebuild
-----------------

Run b2 rebuilt the base with buf_8 as every memory-input buffer. Slews were read in the same way from that run's sign-off extraction and constraints (setup +1.92 ns at ss, as in its report). The layout placed the new buffers afresh, and the pins came out a little better than the trial on run f2's wires:

=============================  ===========  ==============  ===========
Switching inputs (234 pins)    f2, buf_2    Trial, buf_8    b2, buf_8
=============================  ===========  ==============  ===========
Worst at ss (ns)               0.365        0.145           0.115
Median at ss (ns)              0.124        0.071           0.067
Worst at ff (ns)               0.149        0.062           0.050
Median at ff (ns)              0.054        0.033           0.032
Inside the table at ff         0            202             221
=============================  ===========  ==============  ===========

The worst switching input is now ``u_acc.u_store.u_macro/din0[3]``, 0.115 ns at ss and 0.050 ns at ff, which is 2.9 and 1.3 times the table's end of 0.04 ns. Its buffer is about 100 um from the pin, and the slew at the buffer's own input is 0.36 ns. The 13 inputs still outside the table at ff are six data pins of the store memory, four pins of the reconstructor's lines 0 and 1, two addresses of the detection front end's line 0 and one port-1 address of the survivor memory. Every switching input is still above 0.04 ns at ss.

The gated clock pins did not move (0.215 ns at ss and 0.098 ns at ff on ``u_rpath.u_line0.u_macro/clk0``), so they are now the worst switching memory pins. The tied pins reach 0.244 ns at ss in place of 0.722 ns. The slacks at the memory pins grew: setup at ss is at least 3.598 ns and hold at ff at least 0.367 ns (``u_dec.u_survivors.u_macro/addr0[4]``).

Not checked
-----------

Slews were taken as the worst of rise and fall at each pin. The typical corner, at which the views were characterized, was not examined. Whether the real macros' setup, hold and clock-to-output grow with slew cannot be checked without a characterized view.
