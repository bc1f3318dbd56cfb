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
     - bench ``firstline`` and ``review`` (count read over the ring), and the flag registers at the ACS stage in the synthesized netlist. The respin case waits for the respin.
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
     - V at the east end of the band, its two data buses split over the two channels, encoder pins at the channel mouths, trunk west of V.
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

Found in verification
---------------------

The bench's status checker found one more fault after the reviews.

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
