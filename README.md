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

The spare check of the final layout gives 3.17 % of the logic area, and the floorplan check at placement 3.57 %, since repair and the clock tree add logic later. The floorplan check counts spares against the logic of the placement, before the clock tree's 794 gates and 700 buffers. With its 10,579 taps the block places 38,504 cells beside the nine memories.

## The respin

The respin's RTL changes are two patches in eco/, applied in order to a copy of rtl/ by make, with the model and bench changes as patches beside them. Two layout stages cut them into the base's routed database (flow/respin): the splice rule first, then the lockout on top of the splice rule's database. Each stage rewires spare cells only, finds the nets it cuts into by their function, reroutes only the touched nets on met1 to met4 with antennas cured by metal bridges, and writes its own DEF, netlist and GDS. The specification (doc/plan.rst, section Metal-only respin) gives the rules, the spare cells taken and the reasons.

| Figure | Splice rule | Lockout |
|---|---|---|
| Cells taken | 6 MUX2, 2 NAND2, 5 INV | 4 scan flops, 6 MUX2, 6 NOR2, 14 NAND2, 10 INV |
| Use | halved penalty at the edit adder, selected by the base's launch-stage flag register | CONTROL bit 2, held word, core shadow and field-set copy; quad and edit gates of states 20 and 21; tie bar; read back; repeaters |
| Equivalence | to the RTL with eco/splice_rule.patch | to the RTL with both patches |
| Bench of the patched copy | 12 runs, run splice added | 12 runs, run lockout added |

Both stages' netlists are proved equivalent to the RTL with the patches up to them, by the equivalence checker (`make respin-equiv`) and by the sign-off's equiv and rtl checks. The layer comparison (`make layer-compare`) finds no difference through li1, counts the changed shapes on mcon and met1 to met4, and finds met5 empty in both. The sign-off's frozen check holds the respin to the base's placement, fill, clock tree, pins and outline, with no cell added, removed, moved or resized; 134 nets are rerouted by its count (the stages reroute 28 and 86 nets they touch, and the router moves some neighbours). On the base of release 1.3 both stages' fan-outs changed, as run record e5 gives.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks on the base and on the respin's patched copy, the bound index and status checkers over every bench run and their bad cases (status_late among them, against the bench alone as well), then synthesis, the layout through placement, the floorplan check and its bad case, `signoff run --early` on the placed DEF, the equivalence of the placed netlist with the RTL, and the mutant proofs of both revisions with their controls (`make mutant-proofs`, eight provers side by side). It passed in 25.1 minutes on a fresh clone of 63a216d with an empty HOME (21.8 minutes for release 1.2, of which the mutant proofs took 13); the commits after it change documents only.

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
| runs/ | the run table and a record of each run that decided something |

## Verification notes

The bench (tb/ivtc_tb.sv) drives the block from command scripts that the reference model writes (model/gen_cases.py into tests/cases/) and compares every command, mask, pixel and ring answer with the model's. The respin's bench is the same bench with its patches, run on a patched copy in build/eco/respin. Release 1.3 changes no RTL or bench file; the layout and the respin's cut are new.

### Release 1.2's weaknesses closed in release 1.3

* The insertion delay of core_clk: 2.977 ns at ss against 3.395 ns, held by the own clock check to 3.2 ns, 0.3 ns inside the specification's cap, and to a budget for every stage of the tree (run record k1). Rebuilt with the placement density 0.02 higher, the tree's insertion and skew moved by at most 0.086 ns (run record k2).
* The flow timed test_mode paths that sign-off holds constant and read +0.45 ns against sign-off's +1.375 ns. It now times function mode, checks shift mode and repairs its hold in a step of its own, and reads +1.326 ns against sign-off's +1.375 ns (run record t4).
* S's back channel (60.2 %) and the shelf above V (79.4 % across its middle, 61.5 % at its west end) are under the freeze rule's 85 % at the global route of the placement (run record n1 and specification, section Floorplan). The back channel's 101.9 % of release 1.2 was a figure of run a10, before the channel was widened.
* The floorplan changes made after the outline's review were read again with the clock plan, from the requirements and the plan alone (design review, Review of the clock plan, R5.1 to R5.22).

### Weaknesses that remain

* The clock network takes 16.1 mW at the workload against 11.6 mW in release 1.2 (+4.5 mW, 38 %), and the block 79.3 mW against 74.7 mW. The 794 copies of clock gates at the leaves take their clock every cycle, where release 1.2's bank gates held subtrees still. A tree that keeps those gates high took 10.9 mW but missed the insertion limit by 0.17 ns and moved by up to 0.64 ns with the placement (run record k1, runs k1g1 to k1g3).
* The skew at ss is 0.534 ns against 0.353 ns in release 1.2 (limit 0.7 ns), since a gate's copy is the slower leaf.
* The freeze rule of 85 % is not met at S's pin channel where R4's west end meets it (100 %), nor at the band-side mouths of the row gaps V|D0, R0|R1 and D0|D1 (133 to 147 %); the detailed router clears them with no violation.
* The respin's setup at ss is +0.612 ns, on the best-state search that the lockout's bars cut into, against the base's +1.375 ns (run record e5, review cases R5.16 and R5.17). Its stages' fan-outs were changed for the new base, where the decoder's spare inverters are scarce between the lockout's readers.
* test_mode opens every clock gate in capture as in shift, so scan cannot observe a gate's enable, and scan_en's transition is timed in no mode (review case R5.12).
* The repair of the test pins' nets after the tree runs with a wider slew margin over every net and adds 1,881 buffers (run record t4).
* The equivalence checker's job of the respin's stages now starts from a reset of both clocks, which it needs to relate registers behind the gates' copies; power-up states are left to the sign-off's gate-level runs.
* The quad bar of the lockout changes no output, so no run can fail without it: with the forced edit branch, states 0 and 1 reach every metric that states 20 and 21 reach, and a search that kept 20 and 21 would still pick the lower index. The argument is in the block specification (Metal-only respin, 2:2 lockout), and a solver proof of one decoder step (`make lockout-quad-proof`, which fails with the forced edit branch left out) rests on a transcription of the RTL's step, not on the RTL itself. The equivalence checker's sequential check of the decoder without the bar gave no answer (tools/README.rst).
* The bench holds status reads to the 9th ring_clk edge, the interface's latest edge when no synchronizer resolves late, which is all that simulation can do; the 14th edge of a late resolution is not exercised. Mutant 8 shows changes by the 12th edge, inside the window that silicon is allowed, so it is caught only because simulation never resolves late. The bounds leave room for lateness that no read can see (FIELD_COUNT by almost a field, an active register by about five ring edges), and EARLY_SOF is not held to the window.
* The status checker's other bad case, status_early, is not visible at the ports and is still caught only by the bound checker.
* The equivalence check lets an unknown of the RTL take any value, because some reads in the decoder can pass the end of their arrays for index values that never occur, as synthesis warns. The index checker in tb/ivtc_index_check.sv asserts in every bench run that those indices stay within their arrays wherever the value read is used. It is bound into the RTL, so `make bench-checks` runs it outside the sign-off bench, which forbids bind. Test mode is not compared by equivalence. The scan shift simulation of each revision's netlist covers it.
* The sign-off rtl check proves all but a few of about 24,000 compare points in both revisions; those rest on 20,000 random cycles.
* The core shadow's reset value of LOCKOUT_22 is not visible at the pins.
* Timing and power figures that involve the memories rest on their typical-only Liberty views with a 10 % derate, so they are estimates.
* Hold at ff (+0.114 ns) is the thinnest margin in both revisions.
* The clock trunk rule's double spacing is not checked by sign-off, whose routing check holds nets with a non-default rule to the LEF's spacing (its note in run f7); the router drew them to the rule.
* The spare share is 3.17 % of the final logic area against about 3 %.
* The outline trials of other arrangements repeat the structure of the base's macro placement (flow/trials), though they share its procedures (flow/memories.tcl), the respin stages repeat the global-route layer settings of the base's hook, scripts/xprop_tb.sv repeats part of the bench's ring driver, and the trial of the clock tree with gates on a trunk (flow/trials/clock_gated_trunk.tcl) repeats most of the base's clock script.

### Resets of one domain in traffic

Each of the two resets can be asserted alone while the ports carry traffic. The table gives, for each reset and port group, the bench runs in which that reset comes while the port has a transfer in flight, the runs with an access on the port in the first cycle after the reset ends, and what the bench checks there. Runs are named as the sign-off names them, and sections by their comments in `case_resets` of model/gen_cases.py. The logs print the port states where each reset falls and at the first core_clk edge after it rises (lines `core_rst_n falls`, `first core_clk edge after` and `reset trial`).

The reset trials in `resets` place each reset at a known phase of ring_clk. The reset falls 15 ns after a rising edge of ring_clk and rises 10 ns after a later one, so the first rising edge after the release comes 40 ns later. Ring words enter the node at chosen edges counted from there, and the expected answers come from the generator:

* ring reset trial, 3 ring_clk cycles long, in band 1 of a field, with a command and a pixel held (section "each reset alone with every port busy")
* core reset trial, 4 cycles long, in the same section, cutting the field being sent, with a command and a pixel held and a ring word at every edge
* four restart race trials, 4 cycles long, with a FIELD_HEIGHT write entering at the 1st, 2nd, 4th and 3rd edge after core_rst_n rises (review case R3.9)

| Reset | Port | Reset in mid-traffic | Access in the first cycle after | What is checked |
|---|---|---|---|---|
| core_rst_n | det_in | test=resets, test=resets,stall=1,seed=7 (core reset trial, a transfer offered in line 5) | test=resets, test=resets,stall=1,seed=7 (core reset and restart race trials, the next field's first sample offered from the fall on; in the stall run also the first core reset, with the rest of the cut field offered) | det_in_ready low while core_rst_n is low, and in the trials at the first core_clk edge after it rises and up to the 3rd ring_clk edge after it, where the restart transfer starts. The waiting field is then taken whole and runs on the restart set (FIELD_COUNT, EARLY_SOF, DECISION and the active heights against the model). |
| core_rst_n | rec_in | test=resets, test=resets,stall=1,seed=7 (first core reset, three frames outstanding and rec_in stalled behind a held pixel; core reset trial) | the same runs and resets (stale frames offered at the first edge) | rec_in_ready low in reset, and in the trial at the first edge after. Transfers for commands from before the reset are accepted and dropped, so no pixel leaves before a new command, and every later command and frame matches the model. |
| core_rst_n | cmd_out | test=resets, test=resets,stall=1,seed=7 (core reset trial, a command held with cmd_out_ready low) | the same runs (core reset and restart race trials, cmd_out_ready high from the first edge) | cmd_out_valid low in reset, and in the trials at the first edge after. The held command is not offered again, since every command after a reset is compared with the model's first commands of the new epoch (first core reset: 38 fields follow). |
| core_rst_n | enc_out | test=resets, test=resets,stall=1,seed=7 (first core reset and core reset trial, a pixel held) | the same runs (core reset trial, enc_out_ready high from the first edge; first core reset in the stall run) | enc_out_valid low in reset, and in the trial at the first edge after, no pixel until a frame of a new command, and later frames against the model. |
| core_rst_n | ring | test=resets, test=resets,stall=1,seed=7 (core reset trial, a word entering at every edge from the 4th before the fall to the 6th after the rise) | the same runs (trial: STATUS read entering at the 1st edge after the rise; the other core resets: ID read entering at the 2nd), test=review, test=firstline (ID read entering at the 2nd edge) | Every word answered two edges after it enters, the config registers kept, a config write during the reset taken. CORE_IN_RESET is 1 from the 1st edge after the fall to the 1st after the rise and 0 from the 3rd. PENDING is 0 up to the 2nd edge after the rise and 1 at the 3rd to 5th. Restart race: writes entering at the 1st and 2nd edge are taken and are in the restart set; those entering at the 3rd and 4th are refused with ERROR and DATA unchanged, change no register and are taken when retried after PENDING clears. |
| ring_rst_n | det_in | test=resets, test=resets,stall=1,seed=7 (section "ring reset alone while fields flow"; ring reset trial, a transfer offered in line 10 or 11) | the same runs and resets (a transfer at the first edge after ring_rst_n rises) | In the trial, det_in_ready high at every edge with a transfer offered, from the fall to the first edge after the rise. In both, every command, mask and pixel of the epoch against the model, and the active heights kept. |
| ring_rst_n | rec_in | test=resets, test=resets,stall=1,seed=7 (both ring resets above, rec_in offered) | test=resets (ring reset while fields flow, a transfer at the first edge); the trial in both runs (offered, ready low behind the held pixel) | Frames and pixels against the model. rec_in_ready is not checked, since it also falls for flow control. |
| ring_rst_n | cmd_out | test=resets, test=resets,stall=1,seed=7 (ring reset trial, a command held through the reset) | the same runs (the held command taken at the first edge after the rise) | The command stays valid with its data through the reset, is taken at the first edge and matches the model. |
| ring_rst_n | enc_out | test=resets, test=resets,stall=1,seed=7 (ring reset while fields flow; ring reset trial, a pixel held) | the same runs (the held pixel taken at the first edge, pixels flowing after the other ring reset) | As for cmd_out, and the frame's line hashes against the model. |
| ring_rst_n | ring | test=resets, test=resets,stall=1,seed=7 (ring reset trial, a word entering at each of the 4 edges up to the fall) | the same runs (trial: a word entering at each of the 1st to 6th edges after the rise; the other ring resets: an ID read, or reads at every edge, from the 2nd edge) | The two words still in the node when the reset falls leave no answer, the two before are answered, and ring_out_valid is low in reset. The word entering at the 1st edge after the rise is lost, the 2nd is lost or answered, later ones are answered. The first two answers read the reset values, and the config registers read their defaults. |

#### Restart race

The first version of the restart race trials expected a write entering at the 3rd edge to be taken, and failed on the RTL in test=resets and test=resets,stall=1,seed=7: the block answered it with ERROR. The interface specification's rule for answers (a word is judged against the registers as they stand after its entry edge) and PENDING from the 3rd edge give a refusal there, so its wording was made exact by entry edge and the trial at the 3rd edge now expects the refusal, with a fourth trial at the 1st edge. The failing run, its log lines and the reasoning are in run record v3 and design review case V3.

#### Not covered by the reset trials

* Each reset is placed at one phase of ring_clk, and simulation resolves no synchronizer late.
* Where the interface specification leaves the edge open, either value is accepted: CORE_IN_RESET in a word entering at the edge before the fall and at the 2nd edge after the rise, PENDING after the 5th edge, the word at the 2nd edge after a ring reset, and EARLY_SOF after a core reset falls.
* The bench presents no ring words while ring_rst_n is low.
* The core reset trial ends three fields after the reset, so the new epoch's first command is seen only after the first core reset, where cmd_out had no command waiting.
* A core reset during a pending transfer is tried only with the detection DMA paused (section "short core reset during a pending transfer").
