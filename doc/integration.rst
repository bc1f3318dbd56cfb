IVTC integration notes
======================

The block is one hardened partition, ``ivtc``, placed between the frame-store DMA to the west and the encoder front end to the east. These notes give what the chip level needs to place, feed, clock and test it. The ports and their protocols are in the interface specification.

Outline and pins
----------------

The die is 2,002.84 x 1,349.12 um (long edges north and south), and the core of 1,994.56 x 1,343.68 um sits 4.14 um inside its west and east edges and 2.72 um inside its south and north edges. The memories at the core's ends keep tie pins and their tie wires in that margin, so the chip level should route nothing below met5 over the block. The figures come from the floorplan script, which derives them from the macro sizes and the outline settings, so a rebuilt layout carries its own numbers in its DEF and LEF. The places below are those of the base and the respin, which share the outline.

==========================================  =========  ====================================================
Pins                                        Edge       Place
==========================================  =========  ====================================================
``det_in_*``, ``cmd_out_*``, ``rec_in_*``   west       y 703.5 to 893.9 um, above the survivor memory
``enc_out_*``                               east       y 451.9 to 477.0 um, at the end of the store's pin
                                                       channel, 1.02 um apart
``ring_in_*``, ``ring_out_*``, ring_clk,    north      x 977.7 to 1,025.1 um, the middle gap of the north
ring_rst_n                                             macro row, 0.69 um apart
core_clk, core_rst_n, scan_en, test_mode,   south      x 979.6 to 1,024.7 um, the south gap nearest the
``scan_in``, ``scan_out``                              middle
VDD, VSS                                    met4       vertical straps over the core, stopping short of
                                                       the memories
==========================================  =========  ====================================================

Signal pins are on met2 (north and south) and met3 (west and east). Signals inside the block use met1 to met4 only. met5 is free over the whole block for the chip's grid.

Power feed
----------

The block's grid is met1 rails under every row and vertical met4 straps, which are its power pins. The memories' rings are joined to the nearest met4 straps by met3. We assume the chip's met5 grid over the block as follows, and the sign-off IR-drop run feeds the block at the crossings of our met4 straps with these straps:

* horizontal met5 straps, 3.2 um wide, VDD and VSS alternating;
* each net repeating every 180 um;
* the first VDD strap centred 45 um above the core's south edge, the first VSS strap 90 um above that.

The chip must place vias between its met5 straps and every met4 strap that they cross. The static drop inside the block is held to 3% per rail with 4 mW for each memory. The chip's own drop adds to it, so the chip budget must allow for the block's share.

Clocks and latency
------------------

core_clk enters at the south pin, at x 998.9 um in the D0|D1 row gap, and ring_clk at the north pin. The block's core_clk tree is a designed one (specification, section Clock tree): two roots beside the pin, each with a trunk up the gap to the band's middle line, spine and column drivers along it, taps that are buffers or copies of the wide clock gates, and clkbuf leaves. The specification caps its insertion delay at 3.5 ns at ss, the figure the DMA and the encoder front end are built to, and the block's own check holds it to 3.2 ns. The skew over the block's registers and memory clock pins is at most 0.7 ns.

==========  ==============================  ==========================  =========
Corner      Mean arrival at port registers  Earliest to latest          Skew
==========  ==============================  ==========================  =========
ss          2.554 ns                        2.354 to 2.899 ns           0.545 ns
tt          1.406 ns                        not measured by the check   —
ff          0.920 ns                        0.882 to 1.123 ns           0.241 ns
==========  ==============================  ==========================  =========

The mean is sign-off's over the 243 port registers, and the ranges the block's clock check over every register and memory clock pin, on the base of run f13; ring_clk arrives from 1.476 to 1.595 ns at ss and from 0.551 to 0.605 ns at ff, with a mean of 1.467 ns at ss over its port registers. The respin moves the latest core_clk arrival by 0.006 ns. Port delays are counted from the mean clock arrival at the port registers, with a minimum of 0 for hold; by the ranges in the table, every register stands within 0.35 ns of that mean at ss and 0.21 ns at ff. The top therefore balances the DMA's and the encoder's trees against this block flop to flop with the block's timing views, which carry these latencies at each corner, written in a session of their own. The block's mean insertion is about 0.9 ns under the cap at ss, and the top must add what its own trees need. The measured figures of each build are in the run records.

ring_clk is asynchronous to core_clk. Only held words qualified by synchronized request and acknowledge cross between them, and both resets are synchronized in each domain.

Scan
----

There are nine scan chains, stitched by location after placement.

=======  =========  ===================================================
Chain    Clock      Content
=======  =========  ===================================================
0 to 7   core_clk   core registers and core spare flops, 977 or 978 each
8        ring_clk   ring registers and ring spare flops, 351
=======  =========  ===================================================

Shift runs at 25 MHz with scan_en and test_mode at 1. scan_en is the scan enable of every flop and the test enable of every clock gate, so every gate is open and every register shifts. test_mode only bypasses the reset synchronizers, so the resets come from their pins in test. It must be set before the first shift and held for the whole test, in shift and in capture alike; the block times no switch of it. In capture (scan_en at 0, test_mode at 1) each clock gate follows its functional enable, so a register behind a closed gate holds, and a gate's enable is observed at the chains' outputs. In function mode both inputs must be held at 0. Chains never mix clocks, so no lockup latch is needed between them. No chain ends on a synchronizer's first stage.

The memory clock gates open in shift too, so every memory is clocked while the chains shift, with its select, write enable and address taken from shifting flops. The memories' contents are therefore not kept across a scan test, and a pattern generator must treat the memories' read data as unknown in capture.

scan_en and test_mode each drive a tree of their own inside the block, from a buffer beside the pin to every load (scan_en: the scan enables of 8,173 scan flops and the test enables of 512 clock gates and copies in the base; test_mode: 4 reset bypass selects), built to at most 0.30 ns of slew at ss with the placement's wires. The block's own check times scan_en's switch between shift and capture at the 25 MHz shift clock, from the pin to every scan enable and gate test enable against the clock of its own flop or gate (core_clk for chains 0 to 7, ring_clk for chain 8), setup at ss and hold at ff, with the tester driving scan_en at most 16 ns (40 % of the period) after the clock edge and at least 0 ns. The chip's test logic must drive scan_en within that window. test_mode's switch is not timed in any mode, so it must be changed with the clocks stopped.

Spare-cell map
--------------

Each build writes ``spare_cells.csv`` beside its placed and final layouts. It has one row per spare cell, with these columns:

=========  ====================================================
Column     Meaning
=========  ====================================================
instance   instance name (``spare_gNNN_`` and the cell kind, such as ``spare_g000_flop0``)
cell       library cell
group      group name (``gNNN``)
x_um       lower-left x in um
y_um       lower-left y in um
clock      clock of a spare flop, empty for gates
=========  ====================================================

A group holds a NAND2, NOR2, INV, MUX2, XOR2, two scan flops and a tie cell that holds every input. Groups cover every standard-cell area so that each logic cell is within 150 um of one, and groups in the ring node's area have ring_clk flops. A metal-only change uses these cells and moves or adds no instance.

Hand-off views
--------------

``make views`` writes the views of all three revisions from the flow's final results, the base to build/views/base, the metal-only respin to build/views/respin and the 100 MHz grade to build/views/g100 (``make views-base``, ``make views-respin`` and ``make views-g100`` write one). The base and the respin have the same outline, pins and cell placement, and the grade has the same outline and pins, so the top can swap one set of views for another without a new floorplan. Every file is named ``ivtc`` in all three.

======================  ====================================================================
View                    Use at the top
======================  ====================================================================
``ivtc.gds``            merged layout with the memories, pins drawn on metal, for the chip's
                        GDS merge, DRC and LVS
``ivtc.lef``            abstract with the pins and every used layer closed up to met4, for
                        placement and routing over the block on met5
``ivtc.v``              final netlist, with the spare cells, for chip-level LVS and
                        simulation
``ivtc_CORNER.lib``     timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each
                        written in its own session, for chip timing without the block's
                        parasitics
``ivtc_CORNER.spef``    the block's parasitics at each corner (max, nom and min rules), for
                        flat chip timing with the netlist
``sdc/``                constraints of both modes (``ivtc_func.sdc`` and ``ivtc_shift.sdc``, for
                        the grade ``ivtc_100_func.sdc`` and ``ivtc_100_shift.sdc``) with the
                        files they source, for budgeting the ports against the top
``spare_map.csv``       every spare cell by group with its final place, its clock for a flop
                        and, for the respin, the change that took it (``splice`` or
                        ``lockout``)
``signoff/``            the revision's sign-off ``report.json`` and its setup and hold reports
                        of both modes at ss and ff
======================  ====================================================================

The spare map has the columns of the spare-cell map, with places and cells from the final DEF, and the respin adds a ``change`` column. A spare that is free in the respin can still be taken by a later metal-only change. The sign-off copies come from the revision's own sign-off run, and ``make views-base`` or ``make views-respin`` fails while that run is missing.

The respin's layers through li1 must be the same as the base's. ``make layer-compare`` checks this by comparing the two merged GDS files layer by layer, and lists the shapes that changed on mcon, met1 to met4 and their vias.

100 MHz grade
-------------

The grade is the base closed at 100 MHz (core_clk 10.0 ns) in the same outline and with the same pins, so it fits the base's slot. ``make outline-check`` compares its abstract with release 1.6's outline and pins (size, pin names, directions, layers, shapes and places). Its function is the base's: the late changes are cut on the 82.5 MHz base only, since the respin's decoder paths miss 10.0 ns by up to 0.32 ns, and the grade has no respin. Its spare map is in its views, and its spares can take a later metal-only change of its own.

The neighbours must run at 100 MHz too. The grade's port budgets keep the 82.5 MHz shares of the period, counted from the mean clock arrival at the registers, with a minimum of 0 for hold:

==========================================  ================================  ======================
Ports                                       Grade, 10.0 ns                    Base, 12.12 ns
==========================================  ================================  ======================
``det_in_*``, ``rec_in_*``, ``cmd_out_*``   4.0 ns in and out (40 %)          4.8 ns
``enc_out_*``                               5.0 ns in and out (50 %)          6.0 ns
``ring_in_*``, ``ring_out_*``               20.0 ns of ring_clk               the same
``scan_in``, ``scan_out``                   40 % of the shift period          the same
==========================================  ================================  ======================

Release 1.7's grade also met the base's budgets in ns (4.8 and 6.0 ns) at 10.0 ns, with the encoder's ready input at +0.008 ns (run record h2); releases 1.8 and 1.9's grades were not timed against them.

==========  ==============================  ==========================  =========
Corner      Mean arrival at port registers  Earliest to latest          Skew
==========  ==============================  ==========================  =========
ss          2.562 ns                        2.386 to 2.906 ns           0.520 ns
tt          1.409 ns                        not measured by the check   —
ff          0.921 ns                        0.899 to 1.115 ns           0.216 ns
==========  ==============================  ==========================  =========

The means are sign-off's over the port registers and the ranges the clock check's, on the grade of run h9. By the ranges, every register stands within 0.35 ns of the mean at ss. The power at the workload is 53.64 mW at tt with each memory at 4 mW, and the static drop inside the block is 0.71 %, with the same feed points as the base.
