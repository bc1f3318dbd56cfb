t7: the capture case of the scan simulation
===========================================

Until release 1.4, test_mode held every clock gate's test enable, so every gate stayed open in capture as in shift: scan could not observe a gate's enable, and a stuck enable passed the scan test (review cases R5.12 and R6.6). Release 1.5 takes every gate's test enable from scan_en, so in capture each gate follows its functional enable, and the scan simulation gains a capture case that shows it.

The case
--------

``make scan-check`` (scripts/scan_shift.py with scripts/scan_shift_tb.sv, in the simulator) first shifts a pattern through every chain of the final netlist, as before. It then traces each chain, shifts a seeded random state into every flop, holds scan_en at 0 and test_mode at 1 for one capture edge of both clocks with the inputs at fixed values, and shifts the chains out. The reference is the RTL, loaded with the same state register by register, by the names that the netlist keeps, and clocked once with the same inputs. Memories are stubs with their outputs at 0 in both. Every bit shifted out is compared with the RTL's register, bits that the RTL leaves X are counted and skipped, and the spare flops, which the RTL lacks, are not compared.

On the release build (run f9):

.. code-block:: text

   PASS scan/capture/chain0: 975 flops, 922 of 922 RTL registers as in the RTL after capture, 0 left X by the RTL, 53 outside the RTL
   ...
   PASS scan/capture/chain8: 350 flops, 344 of 344 RTL registers as in the RTL after capture, 0 left X by the RTL, 6 outside the RTL
   PASS scan/capture/gates: 7418 RTL registers behind 647 clock gates, 647 with the test enable low in capture: 1259 behind 108 open gates captured (378 changed value), 6159 behind 529 closed gates held
   SCAN PASSED: 0 check(s) failed

The gates counted are the gates and their copies in the netlist. In the capture edge 108 of them were open, and 378 of their 1,259 registers took a new value, while the registers behind the 529 closed ones held, as the RTL did.

Two changes made it run on the gated RTL. The random state is not one that the RTL reaches, so an assertion of the accumulator (a store write and a signature read in one cycle) fired in the reference run; the reference now turns the RTL's assertions off. The packed arrays of the gated decoder and reconstructor (run record g1) keep their bits under flat indices in the netlist, so the reference reaches those bits through a flat copy of the whole array.

The bad case
------------

``make scan-capture-case`` takes the open gate whose registers changed most in that capture, holds its enable pin low in a copy of the netlist (tests/cases/capture_gate_low/hold_gate.py), and runs the same capture. It must fail at the chains' outputs and nowhere else. On the release build it holds the decoder's band-sum gate (``held the enable of u_dec.u_band_gate.u_cell low: 32 registers behind it, 14 of them change in capture``):

.. code-block:: text

   FAIL scan/capture/chain5: 975 flops, 943 of 957 RTL registers as in the RTL after capture, 0 left X by the RTL, 18 outside the RTL; first differing u_dec.band_sum[2][3] (loaded 0, netlist 0, RTL 1)

On release 1.4's netlist, whose gates took test_mode, the same capture with test_mode at 1 failed in seven chains: the registers behind synthesis's inferred gates captured where the RTL held them, which is the weakness of case R5.12 seen at the pins.

Not covered
-----------

* One capture edge from one pattern (seed 1): 378 registers changed value, a fault that no register of this pattern exposes passes. No pattern generator runs in this flow, so there is no fault coverage figure.
* The memories are stubs, so the read paths are not checked, and a stuck enable on a gate whose only load is a memory cannot be seen at the chains.
* A gate stuck open behind registers that keep their own enables changes nothing that scan can see (review case R7.7).
* The simulation has no delays and edges both clocks at once, so it checks no timing of the capture; scan_en's switch is timed by ``make scan-enable-check``.
