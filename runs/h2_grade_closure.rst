h2: closing the 100 MHz grade
=============================

The grade builds from release 1.6's scripts with ``GRADE=100``, which points synthesis, the flow and the checks at build/g100 and at the grade's constraints, whose period and port shares stand in one file (specification, section 100 MHz grade). We judged each attempt at placement and global route, then routed and ran sign-off's slack and electrical checks, then the whole sign-off. Every figure below is from commit f476370 or later with the layout unchanged; the grade rebuilt from scratch gave the same final DEF and netlist (by content hash) as the first build.

Attempt 1: the flow of release 1.6 (run h2)
-------------------------------------------

Synthesis at 10.0 ns gave 17,722 cells with 7,910 registers, and its own estimate met the period with 0.06 ns to spare. The placement kept the outline, pins, memory places and spare rules of release 1.6, and its figures stayed near the base's:

=============================  ==================  ==================
Figure                         Release 1.6 (f10)   Grade, attempt 1
=============================  ==================  ==================
Placement, setup (ideal)       —                   +0.52 ns
Utilization (floorplan check)  44.4 %              44.6 %
Back channel (S-R3)            84.6 %              77.2 %
Pin channel (S), R4's end      96 %, 116 %         96.3 %, 112.1 %
Gap mouths                     17 to 73 %          14 to 83 %
Global route, setup / hold     —                   +0.601 / +0.213 ns
Router violations              0                   0
=============================  ==================  ==================

The channel figures are those of ``make GRADE=100 place-congestion``, the global route's share of the tracks at each channel's mouth. Sign-off's slack and electrical checks on the routed layout (``--only slack,electrical,clocks``):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 49 s
        fail slew/func/ss_100C_1v60: 3 pins over; worst u_acc.u_store.read_data[23]$_DFF_P_/D 1.058 ns (at most 1), ANTENNA_238/DIODE 1.004 ns (at most 1)
   PASS  slack        45 of 45 items passed, 49 s
   PASS  clocks       16 of 16 items passed, 100 s
   figures: period_ns=10 setup_slack_ns=0.67514 hold_slack_ns=0.1962

The read-data net of S's bit 23 runs from a buf_6 that the repair after global route put at (1684, 469) to its flop at (1489, 505), 231 um apart, through 0.277 pF of wire. The detailed router took it round the congestion at the east end of S's pin channel, where the global route's last incremental pass still left 20 tracks over. The flow's own extraction read that pin at 0.864 ns, so no stage of the flow saw it. The diode's net, from a bufinv_8 160 um away, is the same case. Timing was met in every class, so the fault is the slews alone.

Attempt 2: a slew stage on the routed layout (run h3)
-----------------------------------------------------

The grade's final layout now passes through ``flow/slew_eco.tcl`` (``make GRADE=100 slew-eco``): the routed wires are extracted with the kit's worst-case rules, timing repair fixes every driver within 10 % of its slew or capacitance limit with the other cells locked, the new cells are legalized, and only the nets whose pins changed are rerouted. Clock nets are left alone by the repair, and the memories' run-time views carry the SDC's 1.0 ns limit in place of their own 0.04 ns. The stage's report:

.. code-block:: text

   SLEW-ECO before: 0 slew, 0 capacitance violations; worst slew slack 0.016 ns
   SLEW-ECO repair: 2 cells added, 3 resized, 5 nets rerouted
   SLEW-ECO added load_slew9962 sky130_fd_sc_hd__buf_2
   SLEW-ECO added load_slew9963 sky130_fd_sc_hd__clkbuf_4
   SLEW-ECO after: 0 slew, 0 capacitance violations; worst slew slack 0.133 ns

Its extraction read the read-data pin at 0.984 ns against sign-off's 1.058 ns, inside the 10 % window. Sign-off's electrical and slack checks then passed (19 of 19 and 45 of 45) with setup and hold unchanged. The 82.5 MHz revisions do not run the stage: they stand as released, and their own layouts pass without it.

Sign-off (run h4)
-----------------

The whole sign-off of the grade (``signoff run signoff/ivtc_100.toml -j 8 --record``) passed: ``SIGNOFF PASS ivtc-100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. The shift figures are sign-off's worst setup in shift mode at ss, crossings included; run record f10's table gives +5.902 ns for the base, which is not that figure of run f10's report (+4.753 ns), and where it came from was not traced. An earlier whole run, with the base's design description, failed power and IR drop alone, because the workload ran at 12.12 ns; the grade now has its own description, written from design.json with its period.

=============================  ===================  ===================
Figure                         Release 1.6 (f10)    Grade (h4)
=============================  ===================  ===================
Setup at ss, hold at ff        +2.066, +0.190 ns    +0.675, +0.196 ns
Shift setup at ss              +4.753 ns            +4.326 ns
Power at the workload          50.44 mW             53.11 mW
Clock network                  7.11 mW              8.33 mW
IR drop                        0.71 %               0.71 %
Placed cells, taps aside       28,793               28,419
Cell area                      389,790 um2          390,687 um2
Mean clock arrival (ss)        2.556 ns             2.565 ns
Port skew (ss)                 0.168 ns             0.292 ns
Clock slew (tt)                —                    141.8 ps
Mutants, controls              26 of 30, 19 of 20   26 of 30, 19 of 20
=============================  ===================  ===================

Closure by class
----------------

Setup at ss with the flow's extracted wires (``make timing-classes``), release 1.6 at 10.0 ns (run h1) against the grade's final layout:

=====================  =================  ===========
Class                  Release 1.6 (h1)   Grade (h3)
=====================  =================  ===========
u_acc registers        +0.059             +1.001
u_rpath registers      +0.085             +0.626
u_dec registers        +0.185             +0.603
u_det registers        +0.250             +0.755
East inputs            +0.997             +1.008
East outputs           +1.033             +1.276
Memory pins            +1.037             +1.735
West inputs            +1.450             +1.462
Clock gate enables     +1.700             +1.855
u_rctl registers       +1.972             +2.001
West outputs           +2.643             +1.248
Reset recovery         +2.861             +4.248
Hold at ff, worst      +0.182             +0.194
=====================  =================  ===========

Synthesis at the grade's period took the four register classes from under 0.25 ns to over 0.6 ns. The west outputs lost 1.4 ns on ``rec_in_ready``, whose register the grade's placement put farther from its pin, and keep +1.248 ns.

The encoder's ready input keeps +1.008 ns with the grade's 5.0 ns budget. With the 82.5 MHz budgets kept in ns, 4.8 ns west and 6.0 ns east (run h5, ``TIMING_SDC=tests/cases/grade_ports_absolute/func.sdc``), the grade still meets every port, the ready input at +0.008 ns, the east outputs at +0.276 ns and ``rec_in_ready`` at +0.448 ns. The ready path is 2.71 ns from the pin: an input buffer, three inverters for its fanout, the skid select, the output data's mux and the output register's enable.

The 82.5 MHz revisions rebuilt
------------------------------

The constraints were split so that the base, the respin and the grade share their bodies, and the grade's files were added; every stage of the base and both respin stages was therefore redone. ``scripts/same_build.py`` compared the results with release 1.6's build (run f10's build folder) file by file, byte for byte, and record by record for the GDS files with the dates of their library and structure records left out:

.. code-block:: text

   SAME synth/ivtc.v: bytes 6069aeb0f912f994
   SAME flow/results/sky130hd/ivtc/base/6_final.def: bytes e5086e3c022e962a
   SAME flow/results/sky130hd/ivtc/base/6_final.gds: records without dates c2742a7c06470479
   SAME flow/results/sky130hd/ivtc/respin/6_final.def: bytes e66409aab9a8bdd7
   SAME flow/results/sky130hd/ivtc/respin/6_final.gds: records without dates 1e1e1f340222fa53
   same-build: 18 of 18 files the same

The 18 files are the base's synthesized netlist, placed DEF, final DEF, netlist, parasitics, database, GDS and spare list, both stages' final DEF and GDS, the respin's final netlist, parasitics and database, both stages' synthesized netlists and the respin's list of taken spares. The whole GDS files differ only in those dates. The comparison failed, as it must, on a copy of the base's GDS with one byte changed and on a missing file.

What was not done
-----------------

No class failed, so no third attempt and no RTL change was needed. The grade's clock pin stage keeps 22 ps under its budget, as release 1.6's, short of the 30 ps aim. The grade is not timed at speed in capture.
