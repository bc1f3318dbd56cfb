# IVTC block, release 1.1

The IVTC block finds the film cadence (3:2, 2:3:3:2, 2:2 or video) in an interlaced luma stream, per band and over the whole picture, and rebuilds progressive frames from the field pairs that the cadence names. Regions whose content is video are interpolated within the current field. It is one hardened partition, `ivtc`, on sky130hd with nine SRAM macros, clocked at 82.5 MHz and signed off at ss_100C_1v60. It sits between the frame-store DMA (west) and the file encoder's front end (east), and is configured over a register ring on its own 20 MHz clock.

Release 1.1 holds two revisions of one layout in the outline that the top level gives the block: a die of 2,048.38 x 1,373.6 um (2,813,655 um2). The base revision is the block as specified. The respin adds two late changes by a metal-only ECO on the base's routed database: the splice rule, which halves a band's edit penalty when both of its comb flags are set, and the 2:2 lockout, a ring bit (CONTROL bit 2) that bars both 2:2 states. The respin uses spare cells only and leaves every layer through li1 as it is.

![Final layout](doc/layout.png)

The picture is drawn by `make readme-picture` from the base's final layout: the reconstructor's line buffers across the north, the survivor memory on its side at the west end of the south row, then the two detection line buffers and the fifth reconstructor line buffer, and the signature store at the east end of the middle band. The respin's changed wires are too few to show at this scale.

## Releases

| Release | Commit | Tag | What it holds |
|---|---|---|---|
| 1.0 | 71c2c05 | v1.0 | Base and metal-only respin in a core of 2,115 x 1,409 um; SIGNOFF OPEN on the outline (runs f4, e2). Its README, at the later commit 3a350cb, changes only documents. |
| 1.1 | bf3c8e3 | v1.1 | The same design at the goal outline, both revisions SIGNOFF PASS (runs f5, e3). Its sign-off record (runs/signoff.csv) and README are at a later commit that changes only those and the documents. |

A release builds from a checkout of its tag with `make`; main carries the newest.

## Sign-off status

Both revisions are signed off. `make signoff SIGNOFF_ARGS=--record` on a fresh clone of commit bf3c8e3 gave SIGNOFF PASS for the base (run f5) and for the respin (run e3), passed every own check of both revisions, both stages' equivalence and the layer comparison, and wrote runs/signoff.csv. `signoff run --release` then gave SIGNOFF PASS on both configurations (record f5_release_signoff). There are no pending rows. Release 1.0's open items, the utilization and the die area, are closed; what changed to close them is in the run records a1 to a14 and e3.

## Targets and results

| Target | Specification | Base (f5) | Respin (e3) | Source |
|---|---|---|---|---|
| core_clk setup at ss_100C_1v60, 12.12 ns | slack >= 0 | +1.375 ns (function), +7.449 ns (shift) | +1.373 ns (function), +7.072 ns (shift) | sign-off slack |
| Hold at ss and ff | slack >= 0 | +0.114 ns (ff), +0.500 ns (ss) | +0.114 ns (ff), +0.501 ns (ss) | sign-off slack |
| Uncertainty | 0.36 ns setup, 0.05 ns hold | as specified in every mode | the same | sign-off sdc |
| core_clk insertion delay at ss | <= 3.5 ns | 3.395 ns latest | 3.396 ns | own clock check |
| Skew over registers and memory clock pins | <= 0.7 ns | 0.353 ns (ss), 0.158 ns (ff) | 0.354 ns, 0.159 ns | own clock check |
| West ports, in and out | 4.8 ns | met | met | sign-off slack and sdc |
| East ports, out and ready in | 6.0 ns | met | met | sign-off slack and sdc |
| Ring ports | 20 ns | met | met | sign-off slack and sdc |
| Utilization, 1.5:1 outline | 46 % | 44.8 % at placement in 2,040.1 x 1,362.72 um (1.497:1) | the same outline | floorplan check |
| Die area | at most 2,830,000 um2 | 2,813,655 um2 | the same | sign-off goals |
| Signal layers | met1 to met4, met5 free | met1 to met4, met5 empty | the same | sign-off routing, layer comparison |
| Static IR drop per rail, 4 mW per SRAM | <= 3 % | 0.71 % (12.9 mV) | 0.71 % | sign-off ir |
| Spare cells | about 3 %, every cell within 150 um | 3.40 %, 135 groups, all within 150 um | 58 spares taken, no cell added, removed, moved or resized | own spare check, sign-off frozen |
| Placed cells | about 38,000 | 36,695 with taps (26,116 without), 9 macros | the same | sign-off placement |
| Layers through li1 in the respin | unchanged | — | unchanged, 0 differences | layer comparison |
| Detection throughput | >= 990 per 1000 cycles | 1000 | 1000 | bench workload |
| Reconstructor throughput | >= 990 pixels per 1000 cycles | 1000 | 1000 | bench workload |
| Reconstructor latency | <= 8 cycles | 5 | 5 | bench workload |
| Decision delay | 32 fields | 32 | 32 | bench workload |
| DRC and LVS | clean | clean (memories as the kit's black boxes) | clean | sign-off drc, lvs |
| Equivalence | netlist = RTL | proved | each stage proved against its patched RTL | sign-off equiv, rtl; equivalence checker |
| Coverage | 90 % lines and branches | 99.59 % lines, 98.46 % branches | 99.59 %, 98.47 % | sign-off coverage |
| Mutants | 85 % of 30, 70 % of 20 in control | 27 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off mutants |
| Power at the workload | none | 74.7 mW | 74.7 mW | sign-off power |

The spare check of the final layout gives 3.40 % of the logic area, and the floorplan check at placement 3.57 %, since repair adds logic later. The share is over release 1.0's because in this floorplan the decoder spreads over the band and the row gaps and the respin's spares stood too far apart at 3 % and 3.3 % (run record e3). With its 10,579 taps the block places 36,695 cells beside the nine memories.

## The respin

The respin's RTL changes are two patches in eco/, applied in order to a copy of rtl/ by make, with the model and bench changes as patches beside them. Two layout stages cut them into the base's routed database (flow/respin): the splice rule first, then the lockout on top of the splice rule's database. Each stage rewires spare cells only, finds the nets it cuts into by their function, reroutes only the touched nets on met1 to met4 with antennas cured by metal bridges, and writes its own DEF, netlist and GDS. The specification (doc/plan.rst, section Metal-only respin) gives the rules, the spare cells taken and the reasons.

| Figure | Splice rule | Lockout |
|---|---|---|
| Cells taken | 6 MUX2, 2 NAND2, 3 INV | 4 scan flops, 6 MUX2, 6 NOR2, 15 NAND2, 16 INV |
| Use | halved penalty at the edit adder, selected by the base's launch-stage flag register | CONTROL bit 2, held word, core shadow and field-set copy; quad and edit gates of states 20 and 21; tie bar; read back; repeaters |
| Equivalence | to the RTL with eco/splice_rule.patch | to the RTL with both patches |
| Bench of the patched copy | 12 runs, run splice added | 12 runs, run lockout added |

Both stages' netlists are proved equivalent to the RTL with the patches up to them, by the equivalence checker (`make respin-equiv`) and by the sign-off's equiv and rtl checks. The layer comparison (`make layer-compare`) finds no difference through li1, counts the changed shapes on mcon and met1 to met4, and finds met5 empty in both. The sign-off's frozen check holds the respin to the base's placement, fill, clock tree, pins and outline, with no cell added, removed, moved or resized; 168 nets are rerouted.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks on the base and on the respin's patched copy, the bound index and status checkers over every bench run and their bad cases, then synthesis, the layout through placement, the floorplan check and its bad case, `signoff run --early` on the placed DEF, and the equivalence of the placed netlist with the RTL. It took 9.5 minutes on a fresh clone of bf3c8e3.

| Target | Result |
|---|---|
| `make synth`, `make final` | the base: synthesized netlist, routed layout and GDS in build/flow |
| `make respin-layout` | the respin's two stages on the base's database, in build/flow/results/.../splice and .../respin, copied to build/eco/STAGE/layout |
| `make respin-equiv` | equivalence of both stages with their patched RTL |
| `make views` | hand-off views of both revisions in build/views/base and build/views/respin |
| `make signoff` | everything above from a clean checkout, both whole sign-off runs, the own checks of both revisions and the layer comparison |
| `make own-checks`, `make own-checks-respin`, `make own-cases` | the project's own checks, and their bad cases |
| `make mutant-proofs` | sequential equivalence of the RTL with the surviving mutants in both revisions, with controls, and the bench run that shows mutant 24 (run record v2) |

build/ should be a link to a folder outside the checkout (we use /var/cache). A stage is redone when the content of its inputs changes.

The project needs the machine's installed tools: the sign-off command `signoff`, OpenROAD with OpenROAD-flow-scripts, Verilator, Yosys, KLayout, Magic and Netgen, and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are in [tools/README.rst](tools/README.rst).

## Documents

| Document | Content |
|---|---|
| doc/plan.rst | the block specification: function, pipelines, memories, clocks, floorplan, budgets and the metal-only respin |
| doc/interface.rst | ports, ring registers and what happens where requests meet |
| doc/integration.rst | pins, power feed, clock latency, scan chains, the spare-cell map and the hand-off views |
| doc/design_review.rst | the review cases and what covers each |
| runs/ | the run table and a record of each run that decided something |

## Verification notes

The bench (tb/ivtc_tb.sv) drives the block from command scripts that the reference model writes (model/gen_cases.py into tests/cases/) and compares every command, mask, pixel and ring answer with the model's. The respin's bench is the same bench with its patches, run on a patched copy in build/eco/respin.

* Mutants that survive: 8, 13, 24 and 100 in the base, and 13, 24 and 100 in the respin's draw. Mutants 13 and 100 are proved equivalent to the RTL of their module in both revisions (`make mutant-proofs`, run record v2), so no input shows them. Mutant 24 changes line 0 of a bottom-field frame whose band 0 has another mask bit in column 3 than in column 4 or 5, which no bench run has. scripts/start_column_case.py writes such a stimulus, on which the bench fails with the mutant and passes without it, but the sign-off bench does not have it yet. Mutant 8 lets the core raise its status request before the ring's acknowledge has fallen, so status changes arrive late. The status checker of `make bench-checks` fails on a hand-written copy of it in every run (bad case status_late), but the sign-off bench has no port-level check of the status refresh window.
* The equivalence check lets an unknown of the RTL take any value, because some reads in the decoder can pass the end of their arrays for index values that never occur, as synthesis warns. The index checker in tb/ivtc_index_check.sv asserts in every bench run that those indices stay within their arrays wherever the value read is used. It is bound into the RTL, so `make bench-checks` runs it outside the sign-off bench, which forbids bind. Test mode is not compared by equivalence. The scan shift simulation of each revision's netlist covers it.
* The sign-off rtl check proves all but 11 of about 24,000 compare points in both revisions; those 11 (bits of the decoder's best-state search registers) rest on 20,000 random cycles.
* The respin's lockout case does not cover a config write that races the restart transfer after a core reset, the tie-rule bar at the first locked step (a model without it gives the same outputs), the core shadow's reset value (not visible at the pins) or a ring reset during a load with the bit set. Its check that no command or DECISION read names a 2:2 state under the lockout fails on the bad case lockout_ignored (the lockout left off the global trellis, `make lockout-case`), but only after the comparison with the model has failed: the model bars 2:2 decisions from the 33rd locked step, and the check is switched on later. Leaving out the quad bar or the tie bar alone passes the bench, so neither is covered by a test.
* The status refresh window of 3 to 14 ring_clk edges is derived by hand; simulation, which resolves no synchronizer late, shows 3 to 9.
* Timing and power figures that involve the memories rest on their typical-only Liberty views with a 10 % derate, so they are estimates.
* The thinnest margins are the core_clk insertion delay (3.395 ns against 3.5 ns; it moved between 3.24 and 3.66 ns with small changes of the placement, run record a1 to a14) and hold at ff (+0.114 ns) in both revisions.
* The flow's own final report of the base reads +0.45 ns of worst slack, against sign-off's +1.375 ns, since the flow's constraints leave test_mode free and its extraction differs (study t1).
* S's back channel and the shelf above V run at or over their capacity by the channel reports' measure at the global route of the placement (run record a1 to a14); the detailed router clears them, and the plan's freeze rule of 85 % is not met there.
* The outline trials of other arrangements repeat the structure of the base's macro placement (flow/trials), though they share its procedures (flow/memories.tcl), the respin stages repeat the global-route layer settings of the base's hook, and scripts/xprop_tb.sv repeats part of the bench's ring driver.
