Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and a second set of cases came from a later reading of both. Each fault below was shown by a concrete case. The table keeps the case, its severity, the fix now in the block specification (or the reason for none), and the test or run that covers it. Bench runs are named by their ``+test`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - No base unit read the per-band comb flags at the ACS stage, so synthesis would remove them and the splice-rule respin would need far more than 20 gates and a flop.
     - serious
     - Band flags are stored with the band's sums, travel with the trellis index to the ACS stage and feed the status count of bands with both flags set (DECISION bits 15:8).
     - bench ``firstline`` and ``review`` (count read over the ring), and the flag registers at the ACS stage in the synthesized netlist. The respin's bench ``splice`` sets both flags in one band for one field and sees only that trellis's penalty halve.
   * - DR2
     - With field n top, n-1's line was compared with two lines above it, so a still vertical ramp combed on alternate fields and looked like 2:2.
     - serious
     - The centre line is always the top-field line of the pairing. The buffers hold n-1's previous line for a top field n, and n's and n-2's for a bottom one.
     - bench ``review`` (still ramp and fine detail in both field orders, against the model with sensitive thresholds)
   * - DR3
     - A toggle handshake misfired after a reset of one domain, and a ring write during the wait for a field boundary could load half an old and half a new set.
     - serious
     - A four-phase request and acknowledge with levels. Config writes are refused while a transfer is pending, the core ignores the request in ring reset, the ring starts a transfer after a core reset, and the held word has no reset.
     - bench ``ring`` (busy refusal, commit swept across the load, writes every ring cycle, active set old or new) and ``resets``
   * - DR4
     - With 540 lines over 8 bands at band height 68 the last band never closed and the interlock stalled ``det_in`` for good. At 67 a ninth band wrote outside the store.
     - serious
     - The band index saturates at BANDS - 1 and the column index at 5. A field ends after FIELD_HEIGHT lines or at an early ``det_in_sof``, and unreached bands get zero words.
     - bench ``leftover`` (540 lines at band heights 53, 67 and 68, every field stepped, decisions against the model), and the signature-store assertion in the RTL
   * - DR5
     - The first line of a field read the previous field's last line or unwritten SRAM, so X reached the modulo metrics for good.
     - serious
     - A line-valid flag per buffer. Without it the current line stands in for the line above, in the comb and in the interpolation.
     - bench ``firstline`` (first line of both field orders against the model), and the four-state simulation from reset with the memories at X
   * - DR6
     - V in the middle of the band choked its 45 um channels (about 240 nets against 212 tracks) and forced the clock trunk past V.
     - serious
     - V at the east end of the band, its two data buses split over the two channels, encoder pins at the channel mouths, trunk west of V. Release 1.1, at the goal outline, puts V on its side at the west end of the south row instead (R4).
     - global route of the placement, congestion at both channel mouths (run records)
   * - DR7
     - An SRAM clock pin on a trunk tap arrived 0.95 ns before a gated metric bank on the same tap, against a skew limit of 0.7 ns.
     - serious
     - Every SRAM clock pin has its own clock gate, so every sink is one gate deep.
     - the project's insertion-delay and skew script at ss and ff after the clock tree
   * - DR8
     - ``cells = 76000`` lets synthesis reach 114,000 cells.
     - none
     - Not changed. The key is a ceiling at twice the planned size, and the size is held by BANDS and the project's own counts.
     - cell counts of synthesis and placement in the run records
   * - DR9
     - ``ring_*`` also matched ring_clk and ring_rst_n, which would give an asynchronous reset a 20 ns input budget.
     - minor
     - The port entries are ``ring_in_*`` and ``ring_out_*``.
     - the early sign-off run on the first SDC
   * - DR10
     - With 32 history slots, field n+32's flags overwrote field n's before its decision read them.
     - minor
     - 33 slots.
     - bench ``review`` (region (0,0) flag encodes the field number, each update against the decided field)
   * - DR11
     - The south row did not fit with 90 um gaps, and the rounded outline gave 44%.
     - minor
     - Gaps and end clearances are derived from the outline in the floorplan script, and the outline is set from the measured cell area at RTL freeze.
     - the floorplan check script and the macros check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2.1
     - The last missing line of a top-field frame has no current line below, so a DMA that sends the paired line alone leaves the reconstructor waiting for half a line.
     - serious
     - The DMA repeats the last current-field line in that interleave, so every missing line has the same transfers.
     - bench ``cadence`` and ``workload`` (top-field frames, every pixel against the model)
   * - R2.2
     - After a core reset alone, frames already commanded took the masks of later commands, one frame off for good.
     - serious
     - After a core reset, ``rec_in`` transfers are dropped until the first new command is offered. The DMA has at most four frames outstanding, well inside the 32-field decision delay.
     - bench ``resets`` (DMA model not reset, old frames sent after the reset)
   * - R2.3
     - A band at another 3:2 phase than the global cadence was marked film for its own pairing and woven with the global one.
     - serious
     - A region is film only when its band's decision also pairs (n-1, n) and its (n-1, n) flag is clear.
     - bench ``mixed``
   * - R2.4
     - The first field after a core reset ran on the default settings, and a core reset shorter than a ring_clk period could be missed.
     - serious
     - ``det_in_ready`` stays low until a transfer has loaded the shadows, and the core reset sets the ring's restart flag asynchronously.
     - bench ``resets`` (short core reset, sof offered in the first ready cycle)
   * - R2.5
     - A ring reset just before the load edge changed the held config word while the core loaded it.
     - serious
     - The held config and status words have no reset, so a load in the window before the core sees the ring reset takes one whole set.
     - bench ``resets`` (a ring reset during a held-back transfer, and a sweep of 26 ring resets in 4 ns steps across an idle load, each leaving a whole old or new set). A load held back by a field end is not swept.
   * - R2.6
     - An early ``det_in_sof`` left bands without signatures, giving stale decisions or a hang.
     - serious
     - The band in progress is written, unreached bands get zero sums and flags with ``det_in_ready`` low, then every trellis steps as usual.
     - bench ``resets`` and ``cadence`` (early sof, EARLY_SOF set, decisions against the model)
   * - R2.7
     - In a still or all-video picture many states tie. With the lowest index winning every tie, the best state fell back to state 0 on every step, the traceback named one state for every field, and no frame ever ended.
     - serious
     - On a tie the cadence successor of the previous best state wins.
     - bench ``cadence`` (video segment) and ``review`` (still pictures)

Review of the respin plan
-------------------------

The plan of the metal-only respin was read twice more from the requirements and the plan alone, before and after its first revision.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3.1
     - The splice select came from the launch stage's combinational flag select through a NAND2, an INV and a MUX2 in front of the edit adder, the stage's longest path, with spares up to 243 um away and no buffer allowed.
     - serious
     - The base selects the launched trellis's flags a cycle ahead into ``launch_flags``, and the select starts from its outputs. The muxes stand by the PENALTY register and two INV share the select.
     - run e1 (-2.198 ns at ss with the first select), and the sign-off of the respin (``slack``)
   * - R3.2
     - With 2:2 states out of the best-state search, 2:2 material left their metrics 162 below the best after twelve steps, past the modulo range, so the order broke once the bit was cleared.
     - serious
     - Under the lockout states 20 and 21 always take the edit branch.
     - bench ``lockout`` of the respin (the model stops on any metrics more than 127 apart), and the respin's equivalence
   * - R3.3
     - The plan took LOCKOUT_22 from the shadow at a step's start, while the clocking section and the interface said every parameter of a step comes from the set in force when its field started, and a load on the step's first edge was unresolved.
     - moderate
     - The exception is stated in both documents, with the one-field-early case, and a load on the step's first edge is seen from the next step.
     - bench ``lockout`` of the respin (a load between a field's start and its step)
   * - R3.4
     - After the bit is cleared at step C, field C - 1 can be decided as state 21.
     - minor
     - The rule is stated: fields up to C - 2 never, C - 1 may.
     - bench ``lockout`` of the respin (decisions after the clear against the model)
   * - R3.5
     - A spare flop on a gated leaf would miss the load that its mux selects.
     - none
     - Spare flops hang on ungated leaves of core_clk and ring_clk, which the plan now states.
     - the sign-off's ``clocks`` and the respin bench on the final netlist (``gatesim``)
   * - R3.6
     - Hold between the shadow and the field-set copy on different leaves rests on 0.7 ns of allowed skew and a 1x MUX2.
     - none
     - No change. Hold is judged on the extracted layout.
     - the respin's sign-off, hold at ss and ff (``slack``)
   * - R3.7
     - The splice NAND2 has no trellis term, so a global trellis with flags set, or a flag register removed by synthesis, would halve or lose the penalty.
     - minor
     - The plan states that ``launch_flags`` holds zero for the global trellis and loads ``read_flags``.
     - base bench (DECISION's count of bands with both flags), the splice bench, and equivalence
   * - R3.8
     - With the held word copied on the write's own edge, CONTROL written with COMMIT and LOCKOUT_22 would transfer the old bit.
     - minor
     - The interface states that the held word is copied on the ring_clk edge after the write, so the bit goes with that transfer.
     - bench ``lockout`` of the respin (CONTROL written with COMMIT)
   * - R3.9
     - A config write in the first ring cycles after a core reset had no defined outcome against the restart transfer.
     - minor
     - The interface gives the edge at which the restart starts and which writes it takes; the wording was made exact by entry edge after case V3.
     - bench ``resets`` at both stall settings (runs test=resets and test=resets,stall=1,seed=7): a FIELD_HEIGHT write entering at the 1st, 2nd, 3rd and 4th ring_clk edge after core_rst_n rises, each after its own core reset released 10 ns after a ring_clk edge, with its answer, PENDING, the register, the active set and the fields after it against the model. Writes entering at the 1st and 2nd edge are taken and go with the restart; those entering at the 3rd and 4th are refused with ERROR and taken when retried after PENDING clears. Bench ``lockout`` of the respin covers the restart with the bit set, and CONTROL written with LOCKOUT_22 entering at the 2nd edge (taken, with the restart) and at the 3rd (refused), with the decisions after each against the model.
   * - R3.10
     - After a ring reset alone CONTROL reads 0 while the core still bars 2:2.
     - minor
     - None in the logic. The interface says that CONTROL must be written again after a ring reset alone.
     - bench ``lockout`` of the respin (ring reset alone with the bit set, and ring resets during pending transfers that carry the bit: one held back by a field in progress, which keeps the old set, and one 60 ns after the request rises with no field in progress, which takes the whole set)

Review of the outline change
----------------------------

The floorplan that takes the block into the goal outline (V on its side at the west end of the south row, S at the east end of the band, the core margin of 4 um, the channel blockages and the supply join of a memory on its side) was read once more, from the scripts, the plan and the trial records alone, before the base was built on it. Each finding below is a row, with what was changed and the run that covers it. Runs are named as in the run table. Changes made after that reading were not read again: the core width of 2,040 um, the memory-output buffers and the soft channels, the back channel of 29.6 um, the larger clock leaves, the launch stage's flag register beside the edit register and the spare share of 3.6 % (run records a1 to a14 and e3).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4.1
     - The floorplan check still held the placed design to the old arrangement, and it stopped on a setting that no longer existed.
     - serious
     - The check holds V on its side, its west channel, S's pin and back channels, the channels' fill and the new pin sides. Its bad case is written by a script from the flow's settings.
     - ``make check-floorplan`` on the base (run a16) and ``make check-floorplan-case``, which fails on exactly its seven planted faults
   * - R4.2
     - S's back channel of 15.8 um ran at 103.6 % of its tracks in the trial's global route, the figure that had ruled out p3, while the pin channel of 51.0 um ran at 79.4 %.
     - serious
     - The split is 37.2 um for the pin channel and 29.6 um for the back channel. The tap step drops the rows of a channel narrower than about 25 um, which left R3's outputs no place for a buffer beside their pins (capacitance over the memory's 27.56 fF limit while run a11 was tried).
     - the channel and traffic reports of the base's placement, and sign-off electrical and routing (run f5)
   * - R4.3
     - The shelf above V and the band-side mouths of the row gaps run near or over their capacity by the traffic measure.
     - moderate
     - None in the floorplan. The detailed router cleared them in every run.
     - the detailed route of the base with no violation, and sign-off routing and drc (run f5); the cut figures stay in run record a1 to a10
   * - R4.4
     - Nothing measured V's west channel, and as a hard blockage it left V's 32 read-data outputs no buffer beside their pins.
     - serious
     - The channels are soft-blocked, so the pins' buffers stand there, and every memory output now gets a buffer beside its pin after the clock tree. The channel's fill is checked.
     - sign-off electrical with no pin over its capacitance limit (run f5); the floorplan check's channel fill
   * - R4.5
     - The memory-input buffers were aimed 7 um outside the pin, which put some inside hard blockages or past the die edge, and legalisation moved them up to 460 um away.
     - serious
     - Each buffer goes to the nearest point of a row from that place.
     - sign-off antenna and electrical (run f5)
   * - R4.6
     - The memories at the core's ends keep their tie pins 4 um from the die edge, and nothing had routed that strip.
     - moderate
     - None. The integration notes give the 4 um margin.
     - the detailed route and sign-off drc and lvs (run f5)
   * - R4.7
     - A VDD strap runs 4 um from V's east edge, where its 72 met4 data pins stand, and their access had not been checked.
     - moderate
     - None.
     - sign-off routing, drc and lvs (run f5)
   * - R4.8
     - With port-0 control facing the shelf, V's read port (csb1, clk1 and most of addr1) stood at its south-west corner, about 600 um of gated clock from its gate.
     - moderate
     - V is turned so that the read port's control faces the shelf. The slow insertion delay fell from 3.561 ns (run a8) to 3.344 ns (run a9).
     - the clock report of the base (run a16) and sign-off clocks (run f5)
   * - R4.9
     - The spare groups' reach was checked only at placement, and cells that repair adds later in remote corners could fall outside 150 um.
     - moderate
     - Spare groups also cover a row point beside each connected memory pin, and soft-blocked channels keep their groups. In run a12 a scan-path buffer at the die's south-west corner was 261 um from any group.
     - the spare check on the base's final layout (``make spares-check``) and the floorplan check at placement
   * - R4.10
     - The power-grid check ran before the hook that cuts straps back at memory edges.
     - serious
     - The flow's final report checks the grid; it found the R2|R3 gap cut off in run a7, and now only a strap under a connected met4 pin is cut back.
     - the flow's final report and sign-off grid and ir (run f5)
   * - R4.11
     - The supply stubs of the memory on its side assume a ring whose bars stand 1.36 and 4.76 um in, join the north ends only, and take their height from a setting of a later stage.
     - minor
     - None; the stubs are right for this memory in this place.
     - sign-off drc, lvs, grid and ir (run f5); another memory or orientation is not covered
   * - R4.12
     - The encoder pins face the strip east of S, and the 97 DMA pins stand close together at the shelf's west end.
     - minor
     - With soft-blocked channels the ports' registers and buffers stand by the pins.
     - sign-off slack (port budgets) and electrical (run f5)
   * - R4.13
     - The plan, the integration notes, the pending list and the run records described the old outline.
     - minor
     - All updated. The locked limits' comment still names a 9 um margin, since the limits file is not the project's to change.
     - this revision of the documents

Review of the clock plan
------------------------

The designed core_clk tree of release 1.3 (specification, section Clock tree) changes the architecture, so it was read once more from the requirements and the plan alone, with the cell library's and the memories' Liberty to work numbers. The same reading took the floorplan changes made after the outline's review: the core width of 2,040 um, the memory-output buffers and soft channels, S's back channel of 29.6 um, the flag register beside the edit register, the spare share of 3.6 % and the shelf's density caps. Each finding is a row; rows that held are kept, briefly, as the cases that were checked. Runs are named as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5.1
     - A pad counted in the stage of the cell that it feeds: one buf_2 pad (about 0.40 ns at ss) in front of a tap with 16 leaves gives 1.03 ns against that stage's 0.75 ns, so the clock check would fail wherever balancing acts.
     - serious
     - The pads on a path form a stage of their own with a budget of 0.85 ns, and the tap and leaf stages hold their cell alone (0.70 ns each). A leaf buffer of more than 8 registers stays at buf_8 or larger.
     - the clock check's stage table on every build, which passes in run k1 (pads 0.570 ns at most), and ``make clock-report-case``
   * - R5.2
     - The stage budgets add up to 3.85 ns, over the insertion limit of 3.2 ns, so a path whose every stage is at its budget passes the stages and fails the path.
     - minor
     - None: the stage budgets bound each stage, the plan says so, and the path is held by the insertion limit, which the same check applies.
     - the clock check's insertion limit (2.977 ns at ss in run k1)
   * - R5.3
     - The stated cells and loads were worked stage by stage at ss; the longest path came to about 3.11 ns, and a gate's copy to 0.03 to 0.13 ns slower than a leaf buffer, not the 0.2 ns stated.
     - no fault
     - The plan gives the copy's lag as worked.
     - run k1: 2.443 to 2.977 ns at ss
   * - R5.4
     - The tree is balanced at ss only. At ff a pad scales to about a third and the other cells to about 0.43, so a path balanced with pads comes about 0.12 ns early; the plan gave no ff figures.
     - no fault
     - The budget table now has the ff column.
     - the clock check's skew at ff, 0.163 ns in run k1
   * - R5.5
     - The section Memories gave the memory gates as sdlclkp_1 at 0.215 ns, the section Clock tree as sdlclkp_4.
     - minor
     - Both sections now state sdlclkp_4, and the Memories section the slew of run k1.
     - run k1: 0.138 ns at ss at the worst memory clock pin, V's clk0
   * - R5.6
     - V's write port faces a strip of 16 um without rows, so its gate and input buffers cannot stand beside the pins; a pin 200 um along the edge would see about 0.13 ns of slew, and a pin in the middle of the edge about 208 um from any spare group.
     - moderate
     - None in the floorplan. The gate and the buffers stand at the nearest rows, and the figures are those of the layout, not of the plan's estimate.
     - sign-off electrical and macros (run f7); V's clk0 at 0.138 ns in run k1; ``make spares-check``, which holds every connected memory pin within 150 um of a spare group
   * - R5.7
     - The spine line, y 688.4 um, crosses V west of x 460 um, where no driver can stand.
     - minor
     - The plan says that a driver whose centre falls over V stands at the nearest row, on the shelf.
     - the script places every driver at a row (detailed placement legal in run k1)
   * - R5.8
     - Memory read and write at the memory clock pins against the registers: read keeps about 4.3 ns at ss, and write hold at ff fails only if a memory pin comes 0.32 ns after its launching register.
     - no fault
     - None; the margins rest on the memories' typical-only view.
     - sign-off slack at ss and ff (run f7)
   * - R5.9
     - The memory-output buffers need a row within about 140 um of each output (27.56 fF); the back channel leaves 10 rows, 1.6 um over the 28 um floor. The Floorplan section also put V's clk1 on the west channel while its read control faces the shelf.
     - minor
     - The plan cites the output limit and no longer puts clk1 in the west channel.
     - sign-off electrical (run f7)
   * - R5.10
     - The encoder port registers cannot stand in the soft strip east of S beside their pins, and their 22 nets may take S's pin channel to 92 %.
     - moderate
     - None in the floorplan. The ports meet their budgets, and S's pin channel at R4's west end runs at 100 % at the placement's global route, over the freeze rule, which stays listed.
     - sign-off slack and constrained (run f7); the channel report of run k1
   * - R5.11
     - Each bank gate's enable drives about 70 copies (0.66 pF) and arrives about 1.96 ns after its clock, which leaves about 8.8 ns at ss before the latch's setup.
     - no fault
     - None.
     - sign-off slack and the gating checks (run f7)
   * - R5.12
     - test_mode opens every gate in capture as in shift, so no enable can be observed by scan, and scan_en's transition is timed in no mode.
     - minor
     - None in release 1.4, whose RTL was frozen. Release 1.5 takes every gate's test enable from scan_en, so capture clocks each register by its functional enable, and test_mode keeps only the reset bypass, constant in both modes.
     - the capture case of the scan simulation and its bad case, ``make scan-check`` and ``make scan-capture-case``; ``make scan-enable-check`` over the gates' test enables (run f9)
   * - R5.13
     - Chains are stitched by location, so a chain link can cross taps; at ff a link has about 0.22 ns of hold margin, which balancing and pads can use up. The plan described no hold repair.
     - moderate
     - The plan states hold repair at ff after the tree, in function mode with a margin of 0.13 ns and in shift mode by a step of its own.
     - sign-off hold in both modes at ss and ff (run f7: at least 0.114 ns at ff)
   * - R5.14
     - Port hold: with the port registers up to 0.5 ns from the mean arrival at ss, a chip-level case fails hold by 0.15 ns at ff; the plan gave no insertion per corner for the top.
     - moderate
     - The constraints hold every port with a minimum delay of 0 from the mean arrival, which sign-off times. The integration notes give the insertion and skew at ss, tt and ff, and the timing views carry the latency.
     - sign-off slack (output and input hold) and clocks (port registers within 0.5 ns of the mean at every corner, run f7)
   * - R5.15
     - Utilization's stage was not stated; the tree adds about 2 points of area in gate copies.
     - minor
     - The floorplan check reads utilization at placement, before the tree: 44.8 % in run k1. The final cell area is in the run table.
     - ``make check-floorplan``; sign-off figures (run f7)
   * - R5.16
     - In the respin the splice's select reaches the edit adder through a MUX2 some 2.9 ns after the clock, and the plan said that it adds nothing to the adder's path; a metal-only change cannot recover slack.
     - serious
     - The plan now gives the respin's setup on that stage instead of the claim. Neither the base nor the respin changed for it.
     - sign-off slack of the respin (run e6)
   * - R5.17
     - The lockout's bit reaches the best-state search gates some 2.85 ns after the clock, with no stated slack or exception.
     - moderate
     - As R5.16: the respin's sign-off times the path, which has no exception.
     - sign-off slack of the respin (run e6)
   * - R5.18
     - The flag register beside the edit register puts 640 um nets on its input and output.
     - no fault
     - None; both are base nets that repair buffers.
     - sign-off slack (run f7)
   * - R5.19
     - The respin's new flops stand on leaves without touching the tree; in spare group g049 two flops on ring_clk have about 0.40 ns of hold between them.
     - minor
     - None; the ring tree's skew at ff is 0.056 ns (run k1).
     - sign-off hold of the respin at ff (run e5)
   * - R5.20
     - The spare share of 3.6 % works out to 131 groups; some of the plan's slew figures for the spare gates are off by a few fF.
     - minor
     - None; the figures were an estimate of release 1.1, and sign-off checks the respin's slews.
     - sign-off electrical of the respin (run e6)
   * - R5.21
     - The plan did not give the shelf's density caps.
     - open
     - The Floorplan section now gives them, with their reason and figures.
     - run record n1; the traffic report of run k1
   * - R5.22
     - The eleven metric banks imply BANDS = 10, against "9 trellises" and a 9:1 read mux elsewhere; the band holds 76 % of the registers, not nine in ten.
     - minor
     - Both corrected.
     - this revision of the documents

Review of the power recovery
----------------------------

Release 1.4 moved the clock gates above leaf buffers of their own and gave the test pins trees of their own (specification, sections Clock tree and Power). The new plan was read once more from the requirements and the specification alone, without the trial records or the scripts. Each finding is a row, with what was changed or why nothing was, and what covers it. Runs are named as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6.1
     - The routed tree has little room at ss: 0.077 ns of skew, 11 ps on the root's stage and 22 ps on the gate copies'. A rebuild after a late netlist change may move skew by up to 0.1 ns and fail the clock check, and nothing in the balance resizes the root.
     - moderate
     - None in this release. Wider margins cost power (run record k3, trials k3v3 and k3c2), and the density rebuild moved the skew by 0.021 ns and the worst copy's stage by 0.037 ns. The margins are listed as a weakness.
     - the clock check of every build, ``make clock-dense`` (run record k3)
   * - R6.2
     - The plan allowed 0.14 ns from the estimate to the routed layout over a whole path, but a gate copy held to 0.5 ns at the estimate reads 0.678 ns routed, and the estimate's latest arrival was not given.
     - minor
     - The specification gives the estimate's latest register (2.819 ns) beside the routed one (2.994 ns), and says that the target came from the routed trials. The per-stage gap is larger on the copies, whose input edge the estimate underrates.
     - run record k3; the clock check of run f8
   * - R6.3
     - Hold is repaired at ff only, while the skew at ss is 2.5 times that at ff; a scan hop from an early leaf to a padded register could meet hold at ff and fail at ss.
     - no fault
     - None. Sign-off times hold at ss and ff in function and shift mode; at ss the base keeps +0.560 ns in both modes and the respin +0.557 ns.
     - sign-off slack of runs f8 and e7, hold at ss in both modes
   * - R6.4
     - The clock slew is held at typical only, and one ring gate's copy is sdlclkp_1 against the rule that every gate stays sdlclkp_4.
     - minor
     - The specification names the checks: sign-off's clocks check at typical (150 ps) and its electrical check at every pin at ss (1.0 ns). The ring copy is stated in the specification and listed as a weakness; its registers meet both limits.
     - sign-off clocks and electrical (run f8)
   * - R6.5
     - The test_mode tree was described from SCE pins only, which would leave the reset synchronizers' bypass selects without a driver sized for them, and nothing times reset recovery and removal in shift mode.
     - minor
     - The tree takes every load of the pin (275, the four bypass muxes among them); the specification now says so. Recovery and removal are timed by sign-off as asynchronous paths.
     - the flow's FLW-0867 line of run f8; sign-off slack
   * - R6.6
     - test_mode keeps every gate open in capture as in shift, so a stuck enable of a metric bank passes the scan test.
     - minor
     - None in release 1.4 (case R5.12). Release 1.5 takes the gates' test enable from scan_en.
     - ``make scan-capture-case``, which holds one open gate's enable low and must fail at the chains' outputs (run f9)
   * - R6.7
     - ring_clk has no insertion or skew limit, and shift mode's phase of ring_clk against core_clk and scan_en is not given.
     - no fault
     - None. The clock check holds ring_clk to the same insertion and skew limits, and the shift constraints give both clocks at 40 ns with the tester's delays; the scan-enable check times scan_en against each flop's own clock.
     - the clock check and ``make scan-enable-check`` (run f8)
   * - R6.8
     - The respin changes met1 to met4, where the clock nets run, in row-gap mouths already over-full, so a clock net could be moved.
     - minor
     - None. The respin's clock check reads the whole tree again, and its figures are compared with the base's in the release record.
     - ``clock-report-respin`` in the respin's own checks (run e7); the layer comparison
   * - R6.9
     - The clock power of 12.57 mW came from a trial, and release 1.4 had no column in the power table.
     - minor
     - The figure is sign-off's ``clock_power_mw`` of the release build, and the power table has the 1.4 column from the same run.
     - run f8; run record w1
   * - R6.10
     - The IR limit is shared between the block and the chip, but the block takes the whole 3 %.
     - no fault
     - None. The block's 3 % is its own share, and the integration notes tell the chip that its own drop adds to it.
     - sign-off ir (run f8)

Review of the clock gating
--------------------------

Release 1.5 puts 96 % of the functional core_clk registers behind gates written in the RTL and moves every gate's test enable to scan_en (specification, sections Clocks, resets and modes, Clock tree and Power). The plan was read once more from the requirements and the specification alone, before the tree was fitted and the respin cut again. Each finding is a row, with what was changed or why nothing was, and what covers it. Runs are named as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7.1
     - The respin's stages find the nets they cut into in D cones and at DE pins. The core shadows, the decoder's field set and the ring's held word are now plain flops behind gates on exactly their load enables, so those enables appear only at gates' enable pins, and the lockout stage would stop on the new base.
     - serious
     - The stages follow a gated register's clock pin back through the tree to its gate and take the net on the gate's enable pin, which every copy shares. The patched RTL puts each new register on the free clock as an enable flop, as a spare flop on an ungated leaf behaves.
     - the respin re-cut and its equivalence with the patched RTL (run record e8)
   * - R7.2
     - The section Clock tree gave release 1.4's counts. With 96 % of the registers gated, a leaf rule of 8 registers under a copy needs several hundred more copies, and 1.4's routed spread was already 0.623 ns against 0.7 ns.
     - serious
     - The tree was fitted to the gated registers before release (gated leaves of up to 16 registers, four under a copy, columns of 80 leaves, two roots), and the section gives release 1.5's counts and stage figures at ss and ff.
     - the clock check at ss and ff and the density rebuild (run record k4, run f9)
   * - R7.3
     - With most registers gated, the spare flops stand on small free leaves of their own across the block, and their clock power is left out of the plan.
     - moderate
     - None in the RTL: the spares must see every edge for a metal-only change. Sign-off's power counts them with everything else, and the power table gives the free registers and spares apart.
     - sign-off power and the gating table (run f9, run record w1, section Release 1.5)
   * - R7.4
     - The respin's figures came from the 1.4 base, and hold at the spares' inputs rests on distance alone.
     - moderate
     - The respin is cut again on the 1.5 base, and its sign-off times hold at ff at every used spare's data and scan pins.
     - the respin's sign-off (run e8)
   * - R7.5
     - The 60 mW aim rests on an estimate from release 1.3 with other gate forms, and the estimate is quoted three ways.
     - moderate
     - The release quotes only sign-off's power on the 1.5 netlist, and the gating table compares w1's estimate with the measured saving by group.
     - sign-off power (run f9), run record w1, section Release 1.5
   * - R7.6
     - A gated register with an asynchronous reset that the reset holds from power-up sees no clock edge while its gate is closed, and the plan did not say whether that is a simulator effect or a silicon fault.
     - moderate
     - Every gated register keeps its asynchronous reset at the flop, so silicon resets it with no edge. The simulator starts the reset synchronizer's output low, so it never falls, and a register whose reset value differs from its start value resets only at an edge: the decoder's step gate also opens while the core reset is asserted, and the ring's config words stay on the free clock.
     - the bench, gatesim from three random starts and all ones, and the four-state reset check (run f9)
   * - R7.7
     - A fault-free capture cannot show that a stuck enable would be detected, and a gate stuck open behind registers that keep their own enables cannot be detected at all.
     - moderate
     - The capture case checks one capture against the RTL, and its bad case holds an open gate's enable low and must fail at the chains' outputs. No pattern generator runs in this flow, so there is no coverage figure, and stuck-open faults of the wider enables are listed as untestable.
     - ``make scan-check`` and ``make scan-capture-case`` (run f9); the verification notes, section Weaknesses that remain
   * - R7.8
     - The memory gates open in shift, so every memory is clocked while the chains shift, with enables and addresses from shifting flops.
     - moderate
     - None. The memories' contents are not kept across a scan test, and their outputs are unknown to a pattern generator. The integration notes say so.
     - the integration notes, section Test
   * - R7.9
     - The crossings' destinations (the core shadows and the ring's status capture) are now plain flops whose qualifier is a gate's enable.
     - moderate
     - None in the RTL. Sign-off's crossings check accepts the gated destinations as qualified by their load.
     - sign-off crossings (run f9)
   * - R7.10
     - Some accumulator gates are closed in only 34 % of cycles, under the plan's own rule of one half.
     - minor
     - Kept: their registers lost their enable multiplexers, which saves area and the multiplexers' power, and the power table gives the measured figure.
     - sign-off power and the power table (run f9)
   * - R7.11
     - The enable timing is checked by a project report at ss only.
     - minor
     - Sign-off's slack check times every gate's enable and test enable at ss and ff in both modes, copies included. The clock check's enable table is kept for reading.
     - sign-off slack (run f9)
   * - R7.12
     - Several statements contradict each other: spare flops in clusters like any register against ungated leaves, release 1.4's counts, the ring registers priced at core_clk's rate.
     - minor
     - The specification was brought up to date with release 1.5's figures.
     - this revision of the documents
   * - R7.13
     - scan_en as every gate's test enable, with its switch timed in shift at ss and ff.
     - no fault
     - None. The integration notes state that the tester changes scan_en while the test clock is high.
     - ``make scan-enable-check`` (run f9)

Review of the outline at 46 %
-----------------------------

Release 1.6 redraws the floorplan for the outline that 46 % gives at the second RTL freeze, a die of at most 2,723,000 um2 (specification, section Floorplan). The plan was read from the requirements and the specification alone, with the memories' LEF and Liberty views and the cell library at hand, before the layout was released. The reading took the first form of the plan, with a band of 443.64 um and S's channels of 30.3 and 15.84 um; rows R8.1 and R8.5 led to the band of 450.54 um. Each finding is a row, with what was changed or why nothing was, and what covers it. Runs are named as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8.1
     - The track counts leave out the row rails that the plan puts in S's channels and on the shelf, and the straps' via stacks. Counted with them, the back channel of 15.84 um ran at 88 % and the shelf of 195.24 um at 89.5 %, against the freeze rule of 85 %, and the figures moved by up to 20 points between placements.
     - serious
     - The band was taken one grid step higher: the back channel is 22.74 um (84.6 % on the traffic report's count) and the shelf 202.14 um (72.1 %). The freeze rule keeps the count of releases 1.3 to 1.5, so that figures compare across releases, and the routed layout is the judge: no router violation, and sign-off's electrical and slack checks. Counted with the rails, the back channel is still near its tracks, and this is listed as a weakness.
     - the traffic report and the channel report (run p5m), the detailed route and sign-off's electrical check (run f10)
   * - R8.2
     - The pin channel's demand was under-counted, with three memory clocks that do not face it (only S's clk0 does), and the rule for mouths over 100 % has no number. At R4's west end the channel reads about 50 nets more than at S's.
     - serious
     - The table gives S's 66 signals, R4's 19 and the encoder's 24, and the channel now reads 96 % at S's mouth and 116 % at R4's west end. The middle 8.1 um of the pin channel holds no row, so that its met1 carries the wires along it; before that, detours of up to 1,597 um of wire in it broke sign-off's slew limit on S's read data (run p5i). A mouth over 100 % is accepted only with a clean detailed route and sign-off's electrical check passing.
     - the channel report (run p5m), the detailed route and sign-off's electrical check (run f10)
   * - R8.3
     - A pin placer rounds a spacing up to whole tracks, so the encoder's 24 ports at 1.02 um and the ring's 68 pins at 0.69 um would not fit their stretches.
     - no fault
     - None. The floorplan script places each pin by itself on a track at the given spacing, with no pin placer, and fails where the pins do not fit. The floorplan check finds every port on its edge and stretch.
     - the floorplan check (``make check-floorplan``, run p5m)
   * - R8.4
     - Tie pins of unused memory ports face the core edges, where a 2.3 um margin has room for a few wires and no row, so their tie wires run up to 400 um along the margin.
     - serious
     - Seen in run p5j: one of R0's port-1 tie inputs, facing the west core edge, reached a slew of 1.105 ns. The core margin at the west and east edges is back to 4.14 um, and the north and south margin of 2.72 um keeps the short ties of the address pins there.
     - sign-off's electrical check (runs p5k to p5m, f10)
   * - R8.5
     - S's channels need spare groups of their own for the reach rule, and their scan and clock nets add to the back channel's count after the placement's route; R3's output buffers need rows that the narrow back channel did not have.
     - serious
     - The rows of S's channels are now cut by the floorplan step with 2 um above and below each memory, so the back channel keeps three rows, and it is 22.74 um. At 15.84 um the tap step had dropped its rows and R3's outputs drove 48 to 53 fF against 27.56 fF (run p5h). The spare check holds every logic cell, channels included, within 150 um of a group.
     - the floorplan check's spare reach and sign-off's electrical check (runs p5m, f10)
   * - R8.6
     - The encoder's port registers cannot stand beside their pins while S's pin channel is a soft blockage.
     - minor
     - None. The encoder's outputs are registered in the reconstructor, and their wires run the pin channel with buffers placed by repair; the port budgets are met.
     - sign-off's slack check with the port budgets (run f10)
   * - R8.7
     - The row gaps over S join the rest of the grid only through the rails of S's channels, a resistance of a few ohms, and the plan names neither the IR source model nor the block's share of the 3 %.
     - minor
     - None in the grid. Sign-off's IR check reads every rail with the block's straps as sources; the figure is in the release table.
     - sign-off's IR check (run f10)
   * - R8.8
     - The clock pin's stage depends on the driving cell that the constraints give the port, which the plan did not name.
     - minor
     - The constraints set a buf_2 on every input, core_clk included, and the roots stand within 10 um of the pin. The pin's stage keeps 19 ps under its budget of 0.25 ns in the base and 12 ps in the grade, short of the 30 ps aim, which is listed as a weakness.
     - the clock check (runs k5, f10, f13)
   * - R8.9
     - Figures in the clock and power sections were release 1.5's (the spine at y 688.4 um, the pin at x 1,020.5 um, the sink table, the stage table), and some counts disagreed.
     - minor
     - The sections were brought up to release 1.6's figures.
     - this revision of the specification
   * - R8.10
     - Some of V's read-port control pins face the west channel and the east gap rather than the shelf, and V's write-port address pins stand 155 to 190 um from the nearest row.
     - minor
     - The specification says that most of the read port's control faces the shelf. The memory inputs are driven by buffers beside their pins, whose reach the spare check covers.
     - the floorplan check and sign-off's electrical check (run f10)
   * - R8.11
     - 44.4 % at 1.48:1 misses the requirement's 46 % at 1.5:1.
     - minor
     - Kept: both within the floorplan check's bounds (46 +- 2 %, 1.5:1 within 2 %), and the specification derives why the band needs the extra grid step. The README gives both figures.
     - the floorplan check (run p5m)

Review of the 100 MHz grade
---------------------------

Release 1.7 adds a 100 MHz grade of the base (specification, section 100 MHz grade). Its plan was read from the requirements and the specification alone, after run h1 and before the grade was released. Each finding is a row, with what was changed or why nothing was, and what covers it. Runs are named as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9.1
     - The grade's port shares (4.0 ns west, 5.0 ns east) move 0.8 and 1.0 ns of the 82.5 MHz budgets onto the neighbours. With the requirement's 4.8 and 6.0 ns kept in ns, release 1.6 at 10.0 ns would read -0.003 ns on the encoder's ready input.
     - serious
     - Kept as locked: the grade's limits give the neighbours, which run at the grade's clock too, the same shares of the period as at 82.5 MHz, and the 82.5 MHz revisions keep 4.8 and 6.0 ns. The integration notes give each neighbour's share at 100 MHz. The grade's layout also meets 4.8 and 6.0 ns: the ready input reads +0.008 ns with the flow's wires (run h5).
     - sign-off's port budgets (run h4); run h5 with the ns budgets (``tests/cases/grade_ports_absolute``)
   * - R9.2
     - The encoder's ready input uses about 4 of its 5 ns, and drives the skid buffer and the output registers' data muxes with no register of its own, in the congested east end of S's pin channel, where a detour like the read-data net's would take the margin.
     - serious
     - Measured rather than changed, since the RTL is frozen: in the grade the path is 2.71 ns from the pin through an input buffer, three inverters for the fanout, the skid select (and2), the data mux (a22oi) and the output register's enable (o21ai), +1.008 ns at ss with the flow's wires. A register on the ready would change the interface's timing and is not part of this release.
     - the timing classes of the grade (run h3, port in, east) and sign-off's slack (run h4)
   * - R9.3
     - The respin's worst path (+2.001 ns at 12.12 ns) would miss 10.0 ns, so the grade cannot take the late changes as they are cut.
     - serious
     - Stated: the grade carries the base's function, and the late changes are cut on the 82.5 MHz base only. Release 1.6's respin timed at 10.0 ns fails 55 endpoints, worst -0.320 ns on ``u_dec.best_index[0][2]`` through the lockout's tie gate (run h6). The README and the integration notes say that the grade has no respin; its spare map is in its views.
     - run h6; the README and the integration notes
   * - R9.4
     - The rebuild reopens a floorplan that was frozen with the back channel at 84.6 %, although release 1.6's layout already meets 10.0 ns, and no acceptance rule says when the rebuild is better.
     - serious
     - Rule: the grade takes its own layout only if its routed sign-off beats release 1.6 at 10.0 ns (+0.060 ns setup, +0.182 ns hold) with the electrical checks clean and the back channel under 85 %. The grade's layout reads +0.675 ns setup and +0.196 ns hold at sign-off, back channel 77.2 %, pin channel 96.3 %, R4's west end 112.1 % (1.6: 84.6, 96 and 116 %). Release 1.8's grade reads +0.413 ns and +0.187 ns, back channel 57.0 %, pin channel 106.5 %, R4's west end 111.2 % by the channel report (run h8).
     - runs h1, h3 and h4; ``make GRADE=100 place-congestion``
   * - R9.5
     - The slew stage's 10 % window may miss its own case if its extraction reads like the flow's (0.86 ns for sign-off's 1.058 ns), it could take clock nets or hold the memory pins to their 0.04 ns limit, and nothing re-checks hold, antennas, DRC, LVS and equivalence after it.
     - moderate
     - The stage extracts with the kit's worst-case rules, which read 0.984 ns on that pin, within the window. Timing repair leaves clock nets alone, and the memories' run-time views carry the SDC's 1.0 ns limit. The stage added 2 buffers and resized 3 cells, lists them in its report, and the whole sign-off runs on its result. From release 1.8 every revision runs the wire stage in its place, which changes no cell and reroutes only the nets over 0.7 ns by the same extraction.
     - run h4 (every check, on the stage's layout); the stage's report; run record r19
   * - R9.6
     - At 10.0 ns the memories' read data, launched on the falling edge, gets 5.0 ns, the high phase shrinks to 5.0 ns, and the views are typical only.
     - moderate
     - Timed as any path, with the memories' 10 % derate and sign-off's minimum pulse width check; the memory class keeps +1.735 ns in the grade. Figures through the memories are estimates, as sign-off notes, since no slow view exists.
     - sign-off's slack and clocks checks (run h4); the timing classes (run h3)
   * - R9.7
     - Hold at the ports is judged against a minimum delay that the documents do not give.
     - moderate
     - The constraints set a minimum input and output delay of 0 from the mean clock arrival, the least that a neighbour can give. Port hold at ff reads at least +0.22 ns on the inputs in the grade.
     - sign-off's slack (run h4); the integration notes' port table
   * - R9.8
     - The clock tree's paragraph gives a hold repair margin of 0.15 ns, and the grade's table 0.22 ns. Hold buffers sized for 0.22 ns at ff cost about 0.5 ns at ss.
     - moderate
     - The margin is 0.22 ns since release 1.6 (the flow's settings); the clock tree's paragraph was corrected. The grade's setup keeps +0.675 ns at sign-off with the hold repair in place.
     - the specification, section Clock tree; run h4
   * - R9.9
     - Nothing tests the grade at speed: capture is checked logically, and scan_en's switch only at the shift period.
     - moderate
     - Not required: the requirements ask for shift at 25 MHz and a capture check. The README says that the grade is not tested at speed.
     - the README's list of weaknesses
   * - R9.10
     - Power and IR drop at 100 MHz can't be judged from the documents (about 53.5 mW with the memories' fixed 4 mW, 61.2 mW if it scaled).
     - moderate
     - Sign-off's power and IR checks run the workload at 10.0 ns on the grade, with the memories' fixed 4 mW as the grade's limits state.
     - run h4 and the specification's power table
   * - R9.11
     - The aim of 30 ps inside every clock stage can't be met on the pin stage (23 ps in release 1.6).
     - minor
     - Accepted and listed, as in release 1.6; the grade's pin stage reads 0.228 ns against 0.25 ns.
     - the clock check (``make GRADE=100 clock-report``)
   * - R9.12
     - The budget table's figures leave out the uncertainty and the port registers' offset, and seven levels is generous.
     - minor
     - The table now says about six levels, with the base's flop and wire overhead.
     - the specification, section 100 MHz grade
   * - R9.13
     - The crossings' bound of one period and the synchronizers' settling time at 10.0 ns are not explained.
     - minor
     - The bound is the grade's locked 10.0 ns. The requirements set no MTBF, and the two-flop synchronizers keep their structure; removal at ff is timed with hold.
     - sign-off's crossings and slack checks (run h4)
   * - R9.14
     - The integration notes say nothing of the grade's views, clock arrival, port timing and neighbours.
     - minor
     - The integration notes have a section for the grade.
     - the integration notes, section 100 MHz grade

Found in verification
---------------------

The bench's status checker found one more fault after the reviews, and the respin's model a second. The restart race trials added for release 1.2 found a third, in the interface specification's wording. The respin's own scan check found a fourth, in the respin's scripts, on the base of release 1.9.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A short core reset left the ring side's status acknowledge high, so it answered the core's first new request, and the ring could load the held status word while the core wrote it. In ``resets`` ACTIVE_FIELD_HEIGHT changed at the first ring_clk edge after the core's change, two edges before the synchronizer allows.
     - serious
     - The ring side of the status handshake (request synchronizer and acknowledge) is reset by the ring's view of the core reset as well as by the ring reset, in the RTL of the ring node. The refresh window is given in the interface specification, section Registers.
     - the status checker over every bench run (``make bench-checks``), and its bad case ``status_early``, which restores the old reset and fails in ``resets`` at both stall settings while the bench itself passes
   * - V2
     - The plan said that no decision names a 2:2 state once the bit has been in the field set for 32 steps. In the lockout case one did after exactly 32, since the last survivor word of a traceback holds the best state of the step before it.
     - minor
     - 33 steps.
     - the respin model's assertion in bench ``lockout``
   * - V3
     - The interface said that a config write "taken up to" the 3rd ring_clk edge after a core reset goes with the restart transfer. Read as a write entering the node at that edge, the restart race trial at the 3rd edge failed in ``resets`` at both stall settings: the block answered the write with ERROR and kept the old FIELD_HEIGHT (run record v3). The same section says that a word is judged against the registers as they stand after its entry edge, and PENDING stands from the 3rd edge, so a write entering there is refused and one entering at the 2nd edge, taken at the 3rd, goes with the restart, which is what the block does.
     - minor
     - The interface specification, section Registers, now states the outcome by entry edge. The RTL is unchanged.
     - bench ``resets`` at both stall settings, writes entering at the 1st to 4th edge (review case R3.9)
   * - V4
     - On the base of release 1.9, repair had put one hold buffer after PENALTY bit 0's register in front of both a logic input and the next flop's scan input. The splice stage moved the buffer behind its mux with the bit's logic loads, so scan chain 4 ran through the mux and broke in shift. Sign-off, which compares with scan_en at 0 and shifts no chain, passed.
     - serious
     - The respin's stages keep a buffer that feeds a scan input and other loads on its net and move only its other loads (flow/respin/eco_steps.tcl, eco_move_loads).
     - the respin's own scan and spare checks (``make own-checks-respin``), run record e13
