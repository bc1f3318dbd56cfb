# IVTC block, release 1.9

The IVTC block finds the film cadence (3:2, 2:3:3:2, 2:2 or video) in an interlaced luma stream, per band and over the whole picture, and rebuilds progressive frames from the field pairs that the cadence names. Regions whose content is video are interpolated within the current field. It is one hardened partition, `ivtc`, on sky130hd with nine SRAM macros, signed off at ss_100C_1v60. It sits between the frame-store DMA (west) and the file encoder's front end (east), and is configured over a register ring on its own 20 MHz clock.

Release 1.9 holds three revisions built from one RTL, in one outline and pin plan, a die of 2,002.84 x 1,349.12 um (2,702,072 um2, goal at most 2,723,000 um2):

* **Base** at 82.5 MHz, the block as specified.
* **Respin** at 82.5 MHz: the base with two late changes cut by a metal-only ECO on its routed database, the splice rule and the 2:2 lockout (CONTROL bit 2). It uses spare cells only and leaves every layer through li1 as it is.
* **100 MHz grade**: the base's RTL closed at 10.0 ns in its own build (`GRADE=100`, build/g100), with the same outline and pins, so the top can place either grade in the same slot. It carries the base's function: the late changes are cut on the 82.5 MHz base only.

Release 1.9 mends one RTL fault of release 1.8: after a frame's 2 FIELD_HEIGHT lines, rec_in_ready stayed low until the next frame's mask was queued, so transfers that the interface specification accepts and drops waited for the next command, and after the last frame were never taken. They are taken again whether or not a mask is queued, and the interface specification now requires the DMA not to offer a frame's rec_in_sof before its command. Every revision was laid out again from the new RTL, the respin re-cut with two mended rules, and all three are signed off to the same limits. The bench's case of frame starts offered ahead of their commands, an input that the specification now forbids, gave way to a case of lines past each frame's end.

96.0 % of the functional core_clk registers sit behind 102 clock gates written in the RTL (specification, sections Clock tree and Power).

![Final layout of the base](doc/layout.png)

The base's final layout (run f13), drawn by `make readme-picture` with the clock trees and without the signal wires: the reconstructor's line buffers across the north, the survivor memory on its side at the west end of the south row, the detection line buffers and the fifth reconstructor line buffer beside it, and the signature store against the east edge of the band. The grade's layout (run h9) is in [doc/layout_100.png](doc/layout_100.png).

## Releases

| Release | Commit | What it holds |
|---|---|---|
| 1.0 to 1.5 | 71c2c05, bf3c8e3, 96aac6f, 821a53b, 9eae25b, 26fd77c | Base and respin; from 1.1 at the goal outline, from 1.2 SIGNOFF PASS with `--release`; the designed tree (1.3), test pins' trees (1.4), clock gating in the RTL (1.5). |
| 1.6 | 09818e5 | The floorplan for the smaller outline, the tree's stages within budget, the respin re-cut and proved (runs f10, e10). |
| 1.7 | 7a7006e | The 100 MHz grade beside the unchanged base and respin (runs f11, e11, h7). The grade's slew stage (flow/slew_eco.tcl) runs at this commit only. |
| 1.8 | fad4100 | The three RTL faults mended, every revision laid out again with the wire stage and a 4.0 % spare share, the respin re-cut; all three SIGNOFF PASS with `--release`, `make signoff` without an error (runs f12, e12, h8). |
| 1.9 | ea1606d | rec_in_ready past a frame's end mended, every revision laid out again, the respin re-cut with its scan path kept and PENALTY feeds buffered by their muxes; all three SIGNOFF PASS with `--release`, `make signoff` without an error (runs f13, e13, h9). |

Records and documents may sit at later commits that change no RTL, bench, constraint or layout script. To rebuild a release, check out its commit in a fresh clone, make build/ a link to an empty folder outside the checkout, and run `make signoff SIGNOFF_ARGS=--record`.

## Sign-off status

All three revisions are signed off. On a fresh clone of commit ea1606d, `make signoff SIGNOFF_ARGS=--record` ended without an error in 35 minutes: SIGNOFF PASS for the base (run f13, 29 passed), the respin (run e13, 30 passed) and the 100 MHz grade (run h9, 29 passed), the respin's own proof of both stages, the own checks of all three revisions, the grade's outline check and the layer comparison. `signoff run --release` then gave SIGNOFF PASS on all three configurations (run record f13). signoff/pending holds no row.

## Targets and results

| Target | Specification | Base (f13) | Respin (e13) | 100 MHz grade (h9) |
|---|---|---|---|---|
| core_clk setup at ss | slack >= 0 | +1.787 ns at 12.12 ns; shift +6.562 ns | +1.317 ns; +6.557 ns | +0.437 ns at 10.0 ns; +4.126 ns |
| Hold at ff | >= 0; aim +0.1 ns | +0.179 ns | +0.174 ns | +0.198 ns |
| Port budgets | 4.8/6.0 ns; grade 40/50 % | met | met | met |
| Clock gating | >= 85 % of core_clk registers | 96.0 % | the same | 96.0 % |
| Insertion at ss, skew | <= 3.2 ns; <= 0.7 ns | 2.899 ns; 0.545/0.241 ns | 2.905 ns; 0.551 ns | 2.906 ns; 0.520/0.216 ns |
| Clock stages | in budget, aim 30 ps | pin 19 ps, others >= 42 ps | pin 19 ps, others >= 42 ps | pin 12 ps, others >= 40 ps |
| Power at the workload | 60 mW; grade 65 mW | 50.56 mW | 50.57 mW | 53.64 mW |
| Die, outline, pins | <= 2,723,000 um2 | 2,702,072 um2 | the same | the same, LEF matches 1.6 |
| Utilization | 46 +- 2 % | 44.5 % at 1.48:1 | the same | 44.7 % |
| IR drop per rail | <= 3 % | 0.71 % | 0.71 % | 0.71 % |
| Spare cells | >= 3 %, within 150 um | 3.39 %, 131 groups | spares only | 3.39 %, 132 groups |
| Placed cells | about 38,000 | 28,885 and 9,765 taps (38,650) | the same | 29,171 and 9,765 taps (38,936) |
| DRC, LVS, antennas, met5 | clean, empty | clean | clean, layers through li1 unchanged | clean |
| Equivalence, bench, own checks | proved, passed | passed | passed, own proof | passed, with bad cases |
| Coverage, mutants | 90 %; 85 and 70 % | 99.43 %; 26/30, 19/20 | 99.43 %; 28/30, 19/20 | 99.43 %; 26/30, 19/20 |

## Weaknesses that remain

The verification notes give each in full, in their section Weaknesses that remain.

* The pin's clock stage keeps 19 ps under its budget at ss in the base and the respin and 12 ps in the grade, short of the 30 ps aim (run records k5 and f13).
* S's back channel reads 87.3 % of its tracks at the placement's global route in the base (`make place-congestion`), over the freeze rule's 85 % in the block specification (section Floorplan); it read 82.3 % in release 1.8, and the floorplan was not changed for release 1.9. The detailed route has no violation and sign-off passes. The grade reads 74.7 %. The pin channel's west mouth at R4 reads 113.1 % (the grade 114.0 %, release 1.8's base 123.4 %), and what crosses it was not traced again (run record f13).
* S's pin channel is crowded at its west end, and the router can take nets into it round R4 and the die's edge. A wire stage after the flow's finish routes every net over 0.7 ns by the kit's worst-case extraction again alone (4 nets in the base, 2 in the grade), and that threshold rests on one net's reading against sign-off's (run record r19).
* The spare share at placement reads 3.96 % in the base, just inside the floorplan check's bound of 4 %. The respin's slowest spare net reads 0.996 ns at ss against the 1.0 ns limit: the MUX2 that buffers PENALTY bit 3 stands 172 um from its two muxes' middle, since no free MUX2 stands nearer, and drives both, 263 um to the farther (run record e13).
* Sign-off compares the layout with the RTL at scan_en 0 and shifts no chain, so the respin's own scan check is what holds its chains: a cut that moved a shared hold buffer behind a new mux broke chain 4 and passed sign-off (run record e13).
* The three cases of mended RTL faults (interlock, frametail, restart) run as a second bench in sign-off's coverage and mutant checks and in the own bench checks, but not in a `--release` run or in gate-level simulation; the store case fails at the ports only without the RTL's assertions, and frametail sends lines past whole frames only, without output stalls (run records v7 and v8).
* The grade has no respin: the respin's decoder paths miss 10.0 ns (run record h1). The grade is not timed at speed in capture.
* The respin's own proof pairs registers by behaviour, not by name, in its second step (run record e9).
* A gate stuck open behind registers that keep their own enables is invisible to the bench and to scan, and no fault coverage is measured (run record t7).

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It passed in 9.9 minutes (594 s) on a fresh clone of 1a455c6, whose build inputs are release 1.9's, with an empty HOME on an otherwise idle machine (run record c2). What it runs is in the verification notes, section Continuous integration.

| Target | Result |
|---|---|
| `make wire-eco`, `make respin-layout` | the base's routed layout and its wire stage in build/flow, and the respin's two stages on it |
| `make grade-layout` | the 100 MHz grade's routed layout and its wire stage in build/g100 |
| `make signoff` | everything from a clean checkout: the three layouts and their whole sign-off runs, the respin's proof, the own checks of all three and the layer comparison |
| `make own-checks`, `make own-checks-grade` | the project's own checks of the base, and of the grade with its bad cases |
| `make clock-report`, `make outline-check` | the clock check; the grade's abstract against release 1.6's outline and pins |
| `make timing-classes` | a layout's endpoints by class (`TIMING_SDC`, `GRADE=100`; run records h1 and h2) |
| `make respin-equiv` | each respin stage proved against its patched RTL in two steps (run record e9) |
| `make power-table`, `make views` | power by group from a sign-off folder; hand-off views of all three revisions |

Any target takes `GRADE=100` to act on the grade. build/ should be a link to a folder outside the checkout. A stage is redone when its inputs' content changes.

The project needs the machine's installed tools: the sign-off command `signoff`, OpenROAD with OpenROAD-flow-scripts, Verilator, Yosys with ABC, Z3, KLayout, Magic and Netgen, and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are in [tools/README.rst](tools/README.rst).

## Documents

| Document | Content |
|---|---|
| doc/plan.rst | the block specification, with the metal-only respin and the 100 MHz grade |
| doc/interface.rst | ports, ring registers and what happens where requests meet |
| doc/integration.rst | pins, power feed, clock latency, scan, spares, the hand-off views and the grade |
| doc/design_review.rst | the review cases and what covers each |
| doc/verification.rst | the bench, CI, the respin's and the grade's checks and the weaknesses in full |
| runs/ | the run table and a record of each run that decided something |
