# IVTC block, release 1.3

The IVTC block finds the film cadence (3:2, 2:3:3:2, 2:2 or video) in an interlaced luma stream, per band and over the whole picture, and rebuilds progressive frames from the field pairs that the cadence names. Regions whose content is video are interpolated within the current field. It is one hardened partition, `ivtc`, on sky130hd with nine SRAM macros, clocked at 82.5 MHz and signed off at ss_100C_1v60. It sits between the frame-store DMA (west) and the file encoder's front end (east), and is configured over a register ring on its own 20 MHz clock.

Release 1.3 holds two revisions of one layout in the outline that the top level gives the block: a die of 2,048.38 x 1,373.6 um (2,813,655 um2). The base revision is the block as specified. The respin adds two late changes by a metal-only ECO on the base's routed database: the splice rule, which halves a band's edit penalty when both of its comb flags are set, and the 2:2 lockout, a ring bit (CONTROL bit 2) that bars both 2:2 states. The respin uses spare cells only and leaves every layer through li1 as it is. Release 1.3 keeps the RTL and the bench of release 1.2 and rebuilds the layout around a designed core_clk tree (specification, section Clock tree): the insertion delay at ss fell from 3.395 to 2.977 ns and holds within 0.1 ns when the placement changes. The layout flow now times function mode as sign-off does, and the shelf above V keeps under the freeze rule's 85 %.

![Final layout](doc/layout.png)

The picture is drawn by `make readme-picture` from the base's final layout, with the clock trees and without the signal wires: the reconstructor's line buffers across the north, the survivor memory on its side at the west end of the south row, then the two detection line buffers and the fifth reconstructor line buffer, and the signature store at the east end of the middle band. core_clk's trunk rises from the pin in the middle of the south edge up the gap between the two detection line buffers, and its spine, column and tap nets (met3 across, met4 up and down) spread over the band and the row gaps. The respin's changed wires are too few to show at this scale.

## Releases

| Release | Commit | What it holds |
|---|---|---|
| 1.0 | 71c2c05 | Base and metal-only respin in a core of 2,115 x 1,409 um; SIGNOFF OPEN on the outline (runs f4, e2). Its README, at the later commit 3a350cb, changes only documents. |
| 1.1 | bf3c8e3 | The same design at the goal outline, both revisions SIGNOFF PASS (runs f5, e3). Its sign-off record (runs/signoff.csv) and README are at later commits, up to bc122ec, that change only those and the documents. |
| 1.2 | 96aac6f | Release 1.1's RTL and layouts with the bench's new checks (status refresh window, reset trials, restart race, lockout cases) and the interface's restart rule stated by entry edge; both revisions SIGNOFF PASS with `--release` (runs f6, e4). Its sign-off record (runs/signoff.csv), README, run records, the mutant proofs and their place in CI are at later commits, up to 6056a98, which change no RTL, bench, constraint or layout script. |
| 1.3 | 821a53b | Release 1.2's RTL and bench with a designed core_clk tree, the flow's constraints by mode, the shelf's placement caps, and the respin re-cut on the new base; both revisions SIGNOFF PASS with `--release` (runs f7, e6). Its sign-off record (runs/signoff.csv) and README are at later commits, up to the one that carries this line, which change no RTL, bench, constraint or layout script. |

The repository holds no tags: a release is named by its commit. To rebuild one, clone the repository, `git checkout COMMIT` (detached), make build/ a link to an empty folder outside the checkout, and run `make signoff SIGNOFF_ARGS=--record`; that rebuilds synthesis, both layouts and every check from the committed files, as the release's sign-off record describes. main carries the newest.

## Sign-off status

Both revisions are signed off. `make signoff SIGNOFF_ARGS=--record` on a fresh clone of commit 821a53b gave SIGNOFF PASS for the base (run f7) and for the respin (run e6) in 19 minutes, passed every own check of both revisions with their bad cases, both stages' equivalence and the layer comparison, and wrote runs/signoff.csv. `signoff run --release` then gave SIGNOFF PASS on both configurations, with the record check 19 of 19 and the lock check passing (record f7_release_signoff). There are no pending rows.

## Targets and results

| Target | Specification | Base (f7) | Respin (e6) | Source |
|---|---|---|---|---|
| core_clk setup at ss_100C_1v60, 12.12 ns | slack >= 0 | +1.375 ns (function), +3.831 ns (shift) | +0.612 ns (function) | sign-off slack |
| Hold at ss and ff | slack >= 0 | +0.114 ns (ff), +0.468 ns (ss) | +0.114 ns (ff) | sign-off slack |
| Uncertainty | 0.36 ns setup, 0.05 ns hold | as specified in every mode | the same | sign-off sdc |
| core_clk insertion delay at ss | <= 3.5 ns; the block's check 3.2 ns | 2.977 ns latest, every stage within its budget | 2.981 ns | own clock check |
| Skew over registers and memory clock pins | <= 0.7 ns | 0.534 ns (ss), 0.163 ns (ff) | 0.537 ns, 0.164 ns | own clock check |
| Insertion after a placement change | within 0.1 ns | 0.012 ns at ss, skew 0.041 ns (run k2) | — | own clock check |
| Clock power at the workload | none (release 1.2: 11.6 mW) | 16.1 mW | 16.1 mW | sign-off power |
| West ports, in and out | 4.8 ns | met | met | sign-off slack and sdc |
| East ports, out and ready in | 6.0 ns | met | met | sign-off slack and sdc |
| Ring ports | 20 ns | met | met | sign-off slack and sdc |
| Utilization, 1.5:1 outline | 46 % | 44.8 % at placement in 2,040.1 x 1,362.72 um (1.497:1) | the same outline | floorplan check |
| Channels at the placement's global route | <= 85 % | S's back channel 60.2 %, shelf above V 79.4 %; S's pin channel and three gap mouths over | the same layout | channel and traffic reports |
| Die area | at most 2,830,000 um2 | 2,813,655 um2 | the same | sign-off goals |
| Signal layers | met1 to met4, met5 free | met1 to met4, met5 empty | the same | sign-off routing, layer comparison |
| Static IR drop per rail, 4 mW per SRAM | <= 3 % | 0.71 % (12.9 mV) | 0.71 % | sign-off ir |
| Spare cells | about 3 %, every cell within 150 um | 3.17 %, 135 groups, all within 150 um | 53 spares taken, no cell added, removed, moved or resized | own spare check, sign-off frozen |
| Placed cells | about 38,000 | 38,504 with taps (27,925 without), 9 macros | the same | sign-off placement, flow report |
| Layers through li1 in the respin | unchanged | — | unchanged, 0 differences | layer comparison |
| Detection throughput | >= 990 per 1000 cycles | 1000 | 1000 | bench workload |
| Reconstructor throughput | >= 990 pixels per 1000 cycles | 1000 | 1000 | bench workload |
| Reconstructor latency | <= 8 cycles | 5 | 5 | bench workload |
| Decision delay | 32 fields | 32 | 32 | bench workload |
| DRC and LVS | clean | clean (memories as the kit's black boxes) | clean | sign-off drc, lvs |
| Equivalence | netlist = RTL | proved | each stage proved against its patched RTL | sign-off equiv, rtl; equivalence checker |
| Coverage | 90 % lines and branches | 99.59 % lines, 98.46 % branches | 99.59 %, 98.47 % | sign-off coverage |
| Mutants | 85 % of 30, 70 % of 20 in control | 29 of 30, 19 of 20; survivors 13 and 100 proved unobservable (run record v4) | 29 of 30, 19 of 20, the same survivors | sign-off mutants; `make mutant-proofs` |
| Power at the workload | none | 79.3 mW | 79.3 mW | sign-off power |

## Weaknesses that remain

Each is given in full in the verification notes, section Weaknesses that remain.

* Clock power is 16.1 mW (11.6 mW in release 1.2) and the skew at ss 0.534 ns (0.353 ns), both from the clock gates' copies at the leaves (run record k1).
* S's pin channel and three row-gap mouths exceed the freeze rule's 85 % (run record n1, section On the base of release 1.3).
* The respin's setup at ss is +0.612 ns, 0.76 ns under the base's (run record e5).
* Scan cannot observe a clock gate's enable (design review case R5.12), and the test pins' repair adds 1,881 buffers (run record t4).
* Some proofs are partial: the respin's equivalence starts from a reset, a few rtl compare points rest on random cycles, and the lockout's quad bar is proved on a transcription of the RTL (specification, section 2:2 lockout).
* The bench never resolves a synchronizer late and places each reset at one phase of ring_clk (run record v2, and the verification notes, section Not covered by the reset trials).
* Hold at ff (+0.114 ns) is the thinnest margin, memory figures rest on typical-only views, and sign-off does not check the clock trunk's double spacing (run record f7).

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It passed in 25.1 minutes on a fresh clone of 63a216d with an empty HOME (21.8 minutes for release 1.2, of which the mutant proofs took 13), and the commits after it change documents only. What it runs is in the verification notes, section Continuous integration.

| Target | Result |
|---|---|
| `make synth`, `make final` | the base: synthesized netlist, routed layout and GDS in build/flow |
| `make respin-layout` | the respin's two stages on the base's database, in build/flow/results/.../splice and .../respin, copied to build/eco/STAGE/layout |
| `make respin-equiv` | equivalence of both stages with their patched RTL |
| `make views` | hand-off views of both revisions in build/views/base and build/views/respin |
| `make signoff` | everything above from a clean checkout, both whole sign-off runs, the own checks of both revisions and the layer comparison |
| `make own-checks`, `make own-checks-respin`, `make own-cases` | the project's own checks, and their bad cases |
| `make mutant-proofs` | sequential equivalence of the RTL with the surviving mutants in both revisions, with controls, and the bench run that shows mutant 24 (run record v4) |

build/ should be a link to a folder outside the checkout (we use /var/cache). A stage is redone when the content of its inputs changes.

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
