# IVTC block

The IVTC block finds the film cadence (3:2, 2:3:3:2, 2:2 or video) in an interlaced luma stream, per band and over the whole picture, and rebuilds progressive frames from the field pairs that the cadence names. Regions whose content is video are interpolated within the current field. It is one hardened partition, `ivtc`, on sky130hd with nine SRAM macros, clocked at 82.5 MHz and signed off at ss_100C_1v60. It sits between the frame-store DMA (west) and the file encoder's front end (east), and is configured over a register ring on its own 20 MHz clock.

![Final layout](doc/layout.png)

The picture is drawn by `make readme-picture` from the final layout: the reconstructor's line buffer across the north, the detection line buffers, the signature store and the fifth line-buffer macro across the south, and the survivor memory at the east end of the middle band.

## Targets and results

Figures are from the whole sign-off run `signoff run signoff/ivtc.toml --record` (run f2 in the run records) on commit de4ac67, with BANDS = 10, unless the row names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup at ss_100C_1v60, 12.12 ns | slack >= 0 | +1.293 ns (function), +7.576 ns (shift) | sign-off slack |
| Hold at ss and ff | slack >= 0 | +0.087 ns (ff) | sign-off slack |
| Uncertainty | 0.36 ns setup, 0.05 ns hold | as specified in every mode | sign-off sdc |
| core_clk insertion delay at ss | <= 3.5 ns | 3.181 ns latest, 2.862 ns mean | own clock check, sign-off clocks |
| Skew over registers and memory clock pins | <= 0.7 ns | 0.345 ns (ss), 0.117 ns (ff) | own clock check |
| West ports, in and out | 4.8 ns | met | sign-off slack and sdc |
| East ports, out and ready in | 6.0 ns | met | sign-off slack and sdc |
| Ring ports | 20 ns | met | sign-off slack and sdc |
| Utilization, 1.5:1 outline | 46 % | 36.6 % in 2,115 x 1,409 um | floorplan check, run r18 (open) |
| Signal layers | met1 to met4 | met1 to met4 | sign-off routing |
| Static IR drop per rail, 4 mW per SRAM | <= 3 % | 0.69 % (12.4 mV) | sign-off ir |
| Spare cells | about 3 %, every cell within 150 um | 2.87 %, 113 groups, all within 150 um | own spare check |
| Placed cells | about 38,000 | 38,232 with taps (24,955 without), 9 macros | run r18, sign-off placement |
| Detection throughput | >= 990 per 1000 cycles | 1000 | bench workload |
| Reconstructor throughput | >= 990 pixels per 1000 cycles | 1000 | bench workload |
| Reconstructor latency | <= 8 cycles | 5 | bench workload |
| Decision delay | 32 fields | 32 | bench workload |
| DRC and LVS | clean | clean (memories as the kit's black boxes) | sign-off drc, lvs |
| Coverage | 90 % lines and branches | 99.59 % lines, 98.45 % branches | sign-off coverage |
| Mutants | 85 % of 30, 70 % of 20 in control | 27 of 30, 19 of 20 (`make bench` at commit f0462cc) | sign-off mutants |
| Power at the workload | none | 75.0 mW | sign-off power |

## Status

The RTL is frozen at BANDS = 10. The sign-off command gives SIGNOFF PASS on the layout of commit de4ac67 (run f2), and again from a fresh clone of commit ba36b51 by `make signoff` (run f3, every recorded figure within 2%). The own checks pass except the one open item below. The design is therefore not signed off.

Closed:

* function: the bench's twelve runs against the reference model, coverage, mutants, and gate-level runs of the synthesized and the final netlist from random and all-ones starts;
* logic: equivalence of the final netlist with synthesis and with the RTL, structure, crossings;
* timing at ss and ff in both modes, clocks, port budgets, electrical limits;
* layout: placement, macros, grid, routing, antennas, power, IR drop, DRC and LVS;
* own checks: scan shift through all nine chains of the final netlist, a four-state run with no unknown control output after reset, clock insertion and skew, spare cells, feed points and the hand-off views.

Open, each listed in `signoff/pending`:

* Utilization is 36.6 % against 46 %. The nine macros fix the outline: two rows of macros with gaps of at least 60 um and the survivor memory with its two channels need a core of about 2,115 x 1,409 um, and the logic at BANDS = 10 is smaller than the plan's estimate. The outline that 46 % would give (2,034 x 1,356 um, run p2) leaves channels of 18 and 23 um beside the survivor memory, against the 40 um that the channel mouths need, and the encoder pins no longer fit at the mouths. Three layouts (p1, r18, p2) have tried it.

Not yet done: the metal-only respin for the splice rule and the 2:2 lockout. Known weaknesses are listed in the verification notes below.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks, then synthesis, the layout through placement, the floorplan check and its bad case, `signoff run --early` on the placed DEF, and the equivalence of the placed netlist with the RTL. It takes about five minutes on 8 threads.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in build/synth |
| `make place`, `make final` | placed layout, routed GDS in build/flow |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF per corner, SDC by mode |
| `make signoff` | everything above from a clean checkout, the whole sign-off run, and the own checks |
| `make own-checks`, `make own-cases` | the project's own checks on the final layout, and on their bad cases |

build/ should be a link to a folder outside the checkout (we use /var/cache). A stage is redone when the content of its inputs changes.

The project needs the machine's installed tools: the sign-off command `signoff`, OpenROAD with OpenROAD-flow-scripts, Verilator, Yosys, KLayout, Magic and Netgen, and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros. The synthesis, layout, simulation and equivalence tools, their versions and which step each runs are in [tools/README.rst](tools/README.rst).

## Documents

| Document | Content |
|---|---|
| doc/plan.rst | the block specification: function, pipelines, memories, clocks, floorplan and budgets |
| doc/interface.rst | ports, ring registers and what happens where requests meet |
| doc/integration.rst | pins, power feed, clock latency, scan chains and the spare-cell map |
| doc/design_review.rst | the review cases and what covers each |
| runs/ | the run table and a record of each run that decided something |

## Verification notes

The bench (tb/ivtc_tb.sv) drives the block from command scripts that the reference model writes (model/gen_cases.py into tests/cases/) and compares every command, mask, pixel and ring answer with the model's.

* After run f2 the resets runs gained a sweep of 26 ring resets across the config load. The bench, coverage, mutants and gate-level checks were run again on that bench and pass, with the same figures.
* Four mutants survive `make bench` at commit f0462cc. Three of them (13, 24 and 100) change registers whose wrong value is always overwritten before it is used, so we found no input that shows them. The fourth (8) lets the core raise its status request before the ring's acknowledge has fallen, so status changes arrive late. The status checker of `make bench-checks` fails on a hand-written copy of it in every run (bad case status_late), but the sign-off bench has no port-level check of the status refresh window. Mutant 92, which loaded the status registers early, is now caught by the reads after each ring reset in `resets`.
* The bench covers BANDS = 10 only, since it may not override the design's parameters.
* The equivalence check lets an unknown of the RTL take any value, because some reads in the decoder can pass the end of their arrays for index values that never occur, as synthesis warns. The index checker in tb/ivtc_index_check.sv asserts in every bench run that those indices stay within their arrays wherever the value read is used. It is bound into the RTL, so `make bench-checks` runs it outside the sign-off bench, which forbids bind. Test mode is not compared by equivalence. The scan shift simulation covers it.
* Timing and power figures that involve the memories rest on their typical-only Liberty views with a 10 % derate, so they are estimates.
* Hold at ff has the least margin, 0.087 ns.
* The sign-off rtl check proves all but 11 of 24,170 compare points; those 11 (bits of the decoder's best-state search registers) rest on 20,000 random cycles.
