# IVTC block, release 1.6

The IVTC block finds the film cadence (3:2, 2:3:3:2, 2:2 or video) in an interlaced luma stream, per band and over the whole picture, and rebuilds progressive frames from the field pairs that the cadence names. Regions whose content is video are interpolated within the current field. It is one hardened partition, `ivtc`, on sky130hd with nine SRAM macros, clocked at 82.5 MHz and signed off at ss_100C_1v60. It sits between the frame-store DMA (west) and the file encoder's front end (east), and is configured over a register ring on its own 20 MHz clock.

Release 1.6 holds two revisions of one layout in the outline that 46 % utilization gives the gated design: a die of 2,002.84 x 1,349.12 um (2,702,072 um2, goal at most 2,723,000 um2). The base revision is the block as specified. The respin adds two late changes by a metal-only ECO on the base's routed database: the splice rule, which halves a band's edit penalty when both of its comb flags are set, and the 2:2 lockout, a ring bit (CONTROL bit 2) that bars both 2:2 states. The respin uses spare cells only and leaves every layer through li1 as it is. 96.0 % of the functional core_clk registers sit behind 102 clock gates written in the RTL (specification, sections Clock tree and Power).

![Final layout](doc/layout.png)

The picture is drawn by `make readme-picture` from the base's final layout of run f10, with the clock trees and without the signal wires: the reconstructor's line buffers across the north, the survivor memory on its side at the west end of the south row, the detection line buffers and the fifth reconstructor line buffer beside it, and the signature store against the east edge of the band. core_clk's two trunks rise from the pin in the middle of the south edge.

## Releases

| Release | Commit | What it holds |
|---|---|---|
| 1.0 | 71c2c05 | Base and respin in a larger core; SIGNOFF OPEN on the outline (runs f4, e2). |
| 1.1 | bf3c8e3 | The same design at the goal outline; both SIGNOFF PASS (runs f5, e3). |
| 1.2 | 96aac6f | The bench's new checks and the restart rule; both SIGNOFF PASS with `--release` (runs f6, e4). |
| 1.3 | 821a53b | A designed core_clk tree, the flow's constraints by mode, the shelf's caps; both SIGNOFF PASS with `--release` (runs f7, e6). |
| 1.4 | 9eae25b | Clock gates above leaf buffers of their own, the test pins' trees, scan_en timed, the respin re-cut; both SIGNOFF PASS with `--release` (runs f8, e7). |
| 1.5 | 26fd77c | Clock gating throughout in the RTL, scan_en on every gate's test enable, the tree refitted, the respin re-based; both SIGNOFF PASS with `--release` (runs f9, e8). |
| 1.6 | 09818e5 | The floorplan redrawn for the smaller outline, the tree's stages within budget everywhere, the respin re-cut and proved, CI shortened; both SIGNOFF PASS with `--release`, `make signoff` without an error (runs f10, e10). |

Records and documents may sit at later commits that change no RTL, bench, constraint or layout script. A release is named by its commit. To rebuild one, check out its commit in a fresh clone, make build/ a link to an empty folder outside the checkout, and run `make signoff SIGNOFF_ARGS=--record`.

## Sign-off status

Both revisions are signed off. On a fresh clone of commit 09818e5, `make signoff SIGNOFF_ARGS=--record` ended without an error in 24 minutes: SIGNOFF PASS for the base (run f10, 29 passed) and the respin (run e10, 30 passed), the respin's own proof of both stages, the own checks of both revisions and the layer comparison. `signoff run --release` then gave SIGNOFF PASS on both configurations (run record f10). signoff/pending holds no row.

## Targets and results

| Target | Specification | Base (f10) | Respin (e10) | Source |
|---|---|---|---|---|
| core_clk setup at ss_100C_1v60, 12.12 ns | slack >= 0 | +2.066 ns (function), +5.902 ns (shift) | +2.001 ns, +5.898 ns (1.5: +1.818) | sign-off slack |
| Hold at ff | slack >= 0; aim +0.1 ns | +0.190 ns | +0.151 ns | sign-off slack |
| Clock gating | at least 85 % of functional core_clk registers | 7,260 of 7,566 (96.0 %) | the same | own count |
| core_clk insertion at ss | <= 3.5 ns; the block's check 3.2 ns | 2.974 ns, every stage within budget, 23 ps on the pin's, 65 ps or more on the rest | 2.976 ns, every stage within budget | own clock check |
| Skew over registers and memory clock pins | <= 0.7 ns | 0.591 ns (ss), 0.245 ns (ff) | 0.593 ns (ss) | own clock check |
| Rebuild at a higher density | within 0.1 ns, stages in budget | insertion 0.077 ns, skew 0.072 ns, every stage in budget | — | own clock check |
| Power at the workload | at most 60 mW | 50.44 mW, clock network 7.11 mW | 50.45 mW | sign-off power |
| Die area | at most 2,723,000 um2 | 2,702,072 um2 | the same | sign-off goals |
| Utilization | 46 +- 2 % | 44.4 % at 1.48:1 | the same | floorplan check |
| Channels at placement | shelf and S's back channel under 85 % | shelf 72.1 %, back channel 84.6 %, gap mouths 17 to 73 % | the same | run record p5 |
| Signal layers | met1 to met4, met5 free | met5 empty, no router violation | 0 differences through li1 | sign-off routing, layer comparison |
| Static IR drop per rail | <= 3 % | 0.71 % (12.7 mV) | 0.71 % | sign-off ir |
| Spare cells | about 3 %, within 150 um | 3.6 %, 118 groups, every cell within 150 um | spares only, edges within 0.895 ns | own spare check, sign-off |
| Placed cells | about 38,000 | 28,793 and 9,765 taps, 9 macros | the same | sign-off placement |
| scan_en, capture, port budgets | met, with bad cases | met | met | own checks, sign-off |
| Throughput, latency, decision delay | >= 990/1000, <= 8, 32 fields | 1000, 1000, 5, 32 | the same | bench |
| DRC, LVS, equivalence | clean, proved | clean, proved | clean, proved by sign-off and own proof | sign-off; equivalence checker |
| Coverage, mutants | 90 %; 85 % and 70 % | 99.42 % lines, 97.83 % branches; 26 of 30, 19 of 20 | 99.43 %, 97.86 %; 28 of 30, 19 of 20 | sign-off |

## Weaknesses that remain

The verification notes give each in full, in their section Weaknesses that remain.

* The pin's clock stage keeps 23 ps under its budget at ss, short of the 30 ps aim; every other stage keeps at least 65 ps in the base, the respin and the density rebuild (run record k5).
* S's back channel reads 84.6 % of its tracks at the placement's global route, under 85 % with no margin, and S's pin channel 116 % at R4's west end, routed clean (run record p5, review case R8.1).
* Utilization is 44.4 % at 1.48:1, inside the floorplan check's bounds: the band takes one grid step more than 1.5:1 gives, for S's channels.
* The respin's own proof goes through each stage's synthesized netlist, whose registers it pairs by behaviour, not by name (run record e9).
* A gate stuck open behind registers that keep their own enables is invisible to the bench and to scan, and no fault coverage is measured (run record t7).

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It passed in 8.5 minutes (507 s) on a fresh clone of 11360fb with an empty HOME on an otherwise idle machine (run record c2). What it runs is in the verification notes, section Continuous integration.

| Target | Result |
|---|---|
| `make final`, `make respin-layout` | the base's routed layout and GDS in build/flow, and the respin's two stages on its database |
| `make signoff` | everything from a clean checkout: both layouts, both whole sign-off runs, both stages' equivalence, the own checks of both revisions and the layer comparison |
| `make own-checks`, `make own-cases` | the project's own checks of the base, and their bad cases |
| `make clock-report`, `make clock-dense` | the clock check of the base, and of the base rebuilt at a higher placement density |
| `make place-traffic`, `make check-floorplan` | the channels' and mouths' traffic at the placement's global route, and the floorplan check (run record p5) |
| `make respin-equiv` | each respin stage proved against its patched RTL in two steps, with its bad cases (run record e9) |
| `make power-table`, `make gating-table` | power by group and the gating share from a sign-off folder (run record w1) |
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
