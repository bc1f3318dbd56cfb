# IVTC block, release 1.5

The IVTC block finds the film cadence (3:2, 2:3:3:2, 2:2 or video) in an interlaced luma stream, per band and over the whole picture, and rebuilds progressive frames from the field pairs that the cadence names. Regions whose content is video are interpolated within the current field. It is one hardened partition, `ivtc`, on sky130hd with nine SRAM macros, clocked at 82.5 MHz and signed off at ss_100C_1v60. It sits between the frame-store DMA (west) and the file encoder's front end (east), and is configured over a register ring on its own 20 MHz clock.

Release 1.5 holds two revisions of one layout in the outline that the top level gives the block: a die of 2,048.38 x 1,373.6 um (2,813,655 um2). The base revision is the block as specified. The respin adds two late changes by a metal-only ECO on the base's routed database: the splice rule, which halves a band's edit penalty when both of its comb flags are set, and the 2:2 lockout, a ring bit (CONTROL bit 2) that bars both 2:2 states. The respin uses spare cells only and leaves every layer through li1 as it is. Release 1.5 gates the clocks throughout: 7,260 of the 7,566 functional core_clk registers (96.0 %) sit behind 102 gates written in the RTL, proved register by register equal to release 1.4's RTL, and the block takes 51.35 mW at the workload against 75.60 mW (specification, sections Clock tree and Power). Every gate's test enable is scan_en, so scan captures each register by its functional enable, and test_mode only bypasses the reset synchronizers.

![Final layout](doc/layout.png)

The picture is drawn by `make readme-picture` from the base's final layout of run f9, with the clock trees and without the signal wires: the reconstructor's line buffers across the north, the survivor memory on its side at the west end of the south row, the detection line buffers and the fifth reconstructor line buffer beside it, and the signature store at the east end of the band. core_clk's two trunks rise from the pin in the middle of the south edge.

## Releases

| Release | Commit | What it holds |
|---|---|---|
| 1.0 | 71c2c05 | Base and respin in a larger core; SIGNOFF OPEN on the outline (runs f4, e2). |
| 1.1 | bf3c8e3 | The same design at the goal outline; both SIGNOFF PASS (runs f5, e3). |
| 1.2 | 96aac6f | The bench's new checks and the restart rule; both SIGNOFF PASS with `--release` (runs f6, e4). |
| 1.3 | 821a53b | A designed core_clk tree, the flow's constraints by mode, the shelf's caps; both SIGNOFF PASS with `--release` (runs f7, e6). |
| 1.4 | 9eae25b | Clock gates above leaf buffers of their own, the test pins' trees, scan_en timed, the respin re-cut; both SIGNOFF PASS with `--release` (runs f8, e7). |
| 1.5 | 26fd77c | Clock gating throughout in the RTL, scan_en on every gate's test enable, the tree refitted, the respin re-based; both SIGNOFF PASS with `--release` (runs f9, e8). |

Records and documents may sit at later commits that change no RTL, bench, constraint or layout script. A release is named by its commit. To rebuild one, check out its commit in a fresh clone, make build/ a link to an empty folder outside the checkout, and run `make signoff SIGNOFF_ARGS=--record`.

## Sign-off status

Both revisions are signed off. On a fresh clone of commit 26fd77c, `make signoff SIGNOFF_ARGS=--record` gave SIGNOFF PASS for the base (run f9, 29 passed) and the respin (run e8, 30 passed) and wrote runs/signoff.csv, and `signoff run --release` then gave SIGNOFF PASS on both configurations (run record f9). The make target itself ended with an error on two own items, listed below: the equivalence checker's own proof of the respin's stages, which was stopped without an answer, and the respin's clock check, whose tap stage reads 0.701 ns against its 0.70 ns budget. One own row is open: the floorplan check's utilization (signoff/pending).

## Targets and results

| Target | Specification | Base (f9) | Respin (e8) | Source |
|---|---|---|---|---|
| core_clk setup at ss_100C_1v60, 12.12 ns | slack >= 0 | +1.822 ns (function), +5.159 ns (shift) | +1.818 ns (function; 1.4: +0.562) | sign-off slack |
| Hold at ff | slack >= 0; the release's aim +0.1 ns | +0.131 ns | +0.130 ns | sign-off slack |
| Clock gating | at least 85 % of functional core_clk registers | 7,260 of 7,566 (96.0 %), proved equal to 1.4's RTL | the same | own count; equivalence checker |
| core_clk insertion delay at ss | <= 3.5 ns; the block's check 3.2 ns | 3.022 ns, every stage within its budget | the same tree | own clock check |
| Skew over registers and memory clock pins | <= 0.7 ns | 0.564 ns (ss), 0.226 ns (ff) | the same tree | own clock check |
| Insertion after a placement change | within 0.1 ns | 0.041 ns, skew 0.022 ns | — | own clock check |
| Power at the workload | at most 60 mW | 51.35 mW, clock network 8.08 mW | 51.36 mW | sign-off power |
| scan_en's switch in shift mode | slack >= 0 | setup +19.176 ns (flops), +18.761 ns (gates) at ss; hold +0.735 ns at ff | — | own scan-enable check |
| Capture by scan | a stuck enable seen | 1,259 registers captured behind open gates, 6,159 held; a gate held closed fails | — | own scan check, its bad case |
| Port budgets | met | met | met | sign-off slack, sdc |
| Channels at placement | no worse than release 1.4 | shelf 75.7 %, S's back channel 69.9 %; two gap mouths 20 points worse | the same | run record n1 |
| Die area | at most 2,830,000 um2 | 2,813,655 um2 | the same | sign-off goals |
| Utilization | 46 % | 39.9 % (open) | the same | floorplan check |
| Signal layers | met1 to met4, met5 free | met5 empty | 0 differences through li1 | sign-off routing, layer comparison |
| Static IR drop per rail | <= 3 % | 0.71 % (12.8 mV) | 0.71 % | sign-off ir |
| Spare cells | about 3 %, within 150 um | 3.18 %, 120 groups, all within 150 um | spares only, edges within 1.0 ns | own spare check, sign-off |
| Placed cells | about 38,000 | 26,206 without taps, 9 macros | the same | sign-off placement |
| Throughput, latency, decision delay | >= 990/1000, <= 8, 32 fields | 1000, 1000, 5, 32 | the same | bench |
| DRC, LVS, equivalence | clean, proved | clean, proved | clean, proved by sign-off | sign-off; equivalence checker |
| Coverage, mutants | 90 %; 85 % and 70 % | 99.42 % lines, 97.83 % branches; 26 of 30, 19 of 20 | 99.43 %, 97.86 %; 28 of 30, 19 of 20 | sign-off coverage, mutants |

## Weaknesses that remain

The verification notes give each in full, in their section Weaknesses that remain.

* The pin's clock stage has 17 ps and the taps' 18 ps under their budgets at ss, short of the 30 ps aim, and a metric bank's gate copy went over its stage budget in the density rebuild (run record k4).
* Utilization reads 39.9 % against 46 %: the gates took out the enable multiplexers and the outline is fixed (open row in signoff/pending).
* Two row-gap mouths read about 20 points higher at the placement's global route than in release 1.4, and S's back channel 9 points higher (run record n1).
* The sign-off's mutant draw left survivors 10, 24 and 30: the first two are shown at the pins by bench cases, and 30 is proved unobservable only with scan_en held at 0 (run record v5).
* A gate stuck open behind registers that keep their own enables is invisible to the bench and to scan, and no fault coverage is measured (run record t7).
* The equivalence checker's own proof of the respin's layout netlists, with 620 gate copies, no longer ends; sign-off's equiv and rtl checks prove both stages (run record e8). The respin's own clock check fails by 1 ps on a tap stage that the base meets with 18 ps.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It passed in 24 minutes (1,450 s) on a fresh clone of abeb78e with an empty HOME, over the aim of 20, set by the base's mutant proofs on a loaded machine; run record c2 then shortened the proofs. What it runs is in the verification notes, section Continuous integration.

| Target | Result |
|---|---|
| `make final`, `make respin-layout` | the base's routed layout and GDS in build/flow, and the respin's two stages on its database |
| `make signoff` | everything from a clean checkout: both layouts, both whole sign-off runs, both stages' equivalence, the own checks of both revisions and the layer comparison |
| `make own-checks`, `make own-cases` | the project's own checks of the base, and their bad cases |
| `make clock-report`, `make clock-dense` | the clock check of the base, and of the base rebuilt at a higher placement density |
| `make power-table`, `make gating-table` | power by group and the gating share from a sign-off folder (run record w1) |
| `make gated-count`, `make rtl-equiv` | the share of registers behind gates, and the paired proof against release 1.4's RTL, with their bad cases (run record g1) |
| `make views` | hand-off views of both revisions |

build/ should be a link to a folder outside the checkout. A stage is redone when its inputs' content changes.

The project needs the machine's installed tools: the sign-off command `signoff`, OpenROAD with OpenROAD-flow-scripts, Verilator, Yosys with ABC, Z3, KLayout, Magic and Netgen, and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are in [tools/README.rst](tools/README.rst).

## Documents

| Document | Content |
|---|---|
| doc/plan.rst | the block specification: function, pipelines, memories, clocks, floorplan, budgets and the metal-only respin |
| doc/interface.rst | ports, ring registers and what happens where requests meet |
| doc/integration.rst | pins, power feed, clock latency, scan chains, the spare-cell map and the hand-off views |
| doc/design_review.rst | the review cases and what covers each |
| doc/verification.rst | the bench, CI, the respin's checks, the reset trials and the weaknesses in full |
| runs/ | the run table and a record of each run that decided something |
