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

Found in verification
---------------------

The bench's status checker found one more fault after the reviews, and the respin's model a second. The restart race trials added for release 1.2 found a third, in the interface specification's wording.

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
