f13, e13 and h9: release 1.9 signed off from a fresh clone
==========================================================

Release 1.9 is commit ea1606d: the RTL of commit a32e584 (the reconstructor's input ready takes the
transfers past a frame's end again without waiting for a mask), the bench of run record v8, and
every revision laid out again from it. The base and the grade take a new flow run with release
1.8's floorplan, spare share and wire stage, and the respin is cut on the base's result with the
two mended rules of run record e13.

On a fresh clone with build/ linked to an empty folder outside it, ``make signoff
SIGNOFF_ARGS=--record`` built the three layouts, ran the three whole sign-off runs side by side on
5 threads each, then the splice rule's checks, the respin's own proof, the own checks of all three
revisions with their bad cases, and the layer comparison. It ended without an error in 35 minutes
(2,079 s); another respin sign-off ran on the machine during its first 15 minutes:

.. code-block:: text

   SIGNOFF PASS ivtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ivtc-respin: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ivtc-100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run --release`` on the three configurations of the same clone, side by side, each with
its own output folder, then read:

.. code-block:: text

   SIGNOFF PASS ivtc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ivtc-respin: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ivtc-100: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each compared 19 of 19 figures with the record that the first run wrote (runs/signoff.csv, copied
from the clone). ``make views`` on the same clone then ended without an error.

=====================================  ==================  ==================  ==================
Figure                                 f13 (base)          e13 (respin)        h9 (100 MHz grade)
=====================================  ==================  ==================  ==================
core_clk period                        12.12 ns            12.12 ns            10.0 ns
Setup at ss, function / shift          +1.787 / +6.562 ns  +1.317 / +6.557 ns  +0.437 / +4.126 ns
Hold at ff                             +0.179 ns           +0.174 ns           +0.198 ns
Insertion at ss, own clock check       2.899 ns            2.905 ns            2.906 ns
Skew at ss / ff, own clock check       0.545 / 0.241 ns    0.551 / 0.243 ns    0.520 / 0.216 ns
Pin stage at ss (budget 0.25 ns)       0.231 ns            0.231 ns            0.238 ns
Mean arrival at the port registers     2.554 ns            2.557 ns            2.562 ns
at ss, sign-off
Power at the workload                  50.56 mW            50.57 mW            53.64 mW
Clock network                          7.18 mW             7.19 mW             8.72 mW
Static IR drop, worst rail             0.71 % (12.7 mV)    the same            0.71 % (12.8 mV)
Cell area                              391,377 um2         the same            395,389 um2
Placed cells, taps aside               28,885              the same            29,171
Utilization, floorplan check           44.5 %              the same            44.7 %
Spares (own spare check)               3.39 %, 131 groups  taken by the        3.39 %, 132 groups
                                                           changes
Synthesized cells                      17,678              17,728              17,768
Coverage, lines / branches             99.43 / 97.84 %     99.43 / 97.87 %     99.43 / 97.84 %
Mutants caught, all / control          26 / 19             28 / 19             26 / 19
=====================================  ==================  ==================  ==================

The wire stage routed again 4 nets of the base (the slowest from 0.928 to 0.335 ns by its
worst-case reading) and 2 of the grade. The respin's own proof gave EQUIVALENT on both steps of both
stages, every own check of the three revisions passed with its bad cases, the grade's and the base's
abstracts matched release 1.6's outline and pins (213 pins, 392 shapes), and the layer comparison found the respin's layers through
li1 unchanged and met5 empty. The base's and the grade's sign-off figures are the same as those of
a sign-off of the same layouts in the working build before the respin's re-cut.

Against release 1.8 (runs f12, e12 and h8), setup at ss fell by 0.103 ns in the base and rose by
0.024 ns in the grade, and the respin's fell by 0.568 ns, now on a decoder path through the
lockout's NOR2 and INV (run record e13). Hold stayed within 0.015 ns, and power rose by 0.21 mW in
the base and stayed at 53.64 mW in the grade. The floorplan check's spare share at placement reads
3.96 % in the base and 3.98 % in the grade, inside its bound of 4 %.

Channels
--------

The channel report at the placement's global route (``make place-congestion``, 0.2 adjustment on
every layer) reads:

=============================================  ==============  ==============  ================
Channel, mouth                                 Base            Grade           Base, release 1.8
=============================================  ==============  ==============  ================
S's back channel (S-R3, 22.74 um), west        69 of 79,       59 of 79,       82.3 %
                                               87.3 %          74.7 %
S's pin channel (R4-S, 30.30 um), west         121 of 107,     122 of 107,     123.4 %
                                               113.1 %         114.0 %
=============================================  ==============  ==============  ================

The base's back channel is over the freeze rule's 85 % (block specification, section Floorplan).
The floorplan was not changed for this release, whose change to the RTL is small, and the detailed
route has no violation and sign-off passes; the rule is listed as unmet. What crosses the pin
channel's west mouth was not traced again.

Not run or not met
------------------

* S's back channel in the base, as above.
* The pin stage keeps 19 ps under its budget in the base and the respin and 12 ps in the grade,
  short of the 30 ps aim.
* The late changes are cut on the base only; the grade has none (run record h1).
* The three cases of mended RTL faults run in the coverage and mutant checks above, not in the
  ``--release`` runs or in gate-level simulation.
