IVTC block specification
========================

The IVTC block finds the film cadence in an interlaced luma stream and rebuilds progressive frames from the field pairs that the cadence names. It is one flat partition, ``ivtc``, on sky130hd with nine SRAM macros, clocked at 82.5 MHz and signed off at ss_100C_1v60. Fields stay in external DRAM. The frame-store DMA on the west edge sends the block three fields side by side for detection and the field pair of each output frame for reconstruction, and the file encoder on the east edge takes the rebuilt pixels.

The ports, the ring registers and every rule needed to verify the block from its pins are in the interface specification.

Data flow
---------

.. code-block:: text

   det_in --> det_front --> region_acc --> [signature store] --> cadence_dec --> region_mask
    (west)     [2 x line]                                        [survivors]        |
                                                                      |             v
   cmd_out <------------------------------------------------------ recon_ctrl <-----+
   rec_in  --> recon_path [5 x line] --------------------------------------------> enc_out (east)
   ring_in/ring_out (north) --> ring node (ring_clk) --> config shadows (core_clk)

=====================  ===========================================================  ==============================
Unit                   Function                                                     Memories
=====================  ===========================================================  ==============================
``ivtc_det_front``     Field and line framing, 2:1 decimation, difference and comb  2 x 1024x8 line buffers
``ivtc_region_acc``    Band and column counting, region sums, flags, store writes   256x32 signature store
``ivtc_cadence_dec``   Branch metrics, BANDS + 1 trellises, ACS, traceback          512x32 survivors and history
``ivtc_region_mask``   Flag history, film or video per region with hysteresis       shares the 512x32
``ivtc_recon_ctrl``    Command and mask queues                                      none
``ivtc_recon_path``    Weave and interpolation, one pixel per cycle                 5 x 1024x8 line buffer
``ivtc_ring``          Ring node, config transfer, status transfer                  none
=====================  ===========================================================  ==============================

The wrappers are ``ivtc_sram_1024x8``, ``ivtc_sram_256x32``, ``ivtc_sram_512x32``, ``ivtc_clock_gate`` (sky130_fd_sc_hd__sdlclkp), ``ivtc_sync`` (two flops) and ``ivtc_reset_sync``.

BANDS is the sizing parameter of the top, 6 to 10. COLUMNS is fixed at 6. BANDS is set from the first synthesis so that the placed design comes nearest 38,000 cells. The value in force and its reason are in the run records (run s1).

Detection front end
-------------------

Each transfer on ``det_in`` carries the luma samples of one position in fields n, n-1 and n-2 (data bits 29:20, 19:10 and 9:0). The three fields are line-aligned by line number. ``det_in_sof`` marks the first sample of a field and ``det_in_top`` on that transfer says whether field n is a top field. ``det_in_eol`` marks the last sample of a line.

Framing
~~~~~~~

A field starts with a transfer that has ``det_in_sof`` set and ends after FIELD_HEIGHT lines. A transfer with ``det_in_sof`` set while a field is still in progress ends that field early, sets the EARLY_SOF status bit, and then starts the next field. Transfers that arrive between the end of a field and the next ``det_in_sof`` are accepted and dropped. Within a line, samples at index LINE_LENGTH and above are accepted and dropped. Every line of a field must carry the same number of samples. A line longer than the one before it compares its extra positions with whatever the line buffer holds there, and the result is not defined.

Decimation
~~~~~~~~~~

Input samples 2m and 2m+1 of a line give decimated sample m of each field, ``(a + b) >> 3``, an 8-bit value. A lone last sample of an odd-length line is dropped. A line holds at most 1024 decimated samples.

Measures
~~~~~~~~

Per decimated sample the front end forms three 8-bit measures. The same-parity difference is ``diff = |n - (n-2)|``. The two combs compare a centre line of one field with the lines above and below it in the other field, using

.. code-block:: text

   comb(c, a, b) = c - max(a, b)   if c > max(a, b)
                   min(a, b) - c   if c < min(a, b)
                   0               otherwise

``comb_a`` measures the pairing (n-1, n) and ``comb_b`` the pairing (n-1, n-2). Which line is the centre depends on the field order, so that both measures are two-sided in both orders:

==============  ===========================================  ===========================================
field n         comb_a                                       comb_b
==============  ===========================================  ===========================================
top             comb(n[k], n-1[k-1], n-1[k])                 comb(n-2[k], n-1[k-1], n-1[k])
bottom          comb(n-1[k], n[k-1], n[k])                   comb(n-1[k], n-2[k-1], n-2[k])
==============  ===========================================  ===========================================

Here ``f[k]`` is the decimated sample at the same position in line k of field f. The line buffers therefore hold field n-1's previous line when n is a top field, and the previous lines of fields n and n-2 when n is a bottom field. Each buffer has a line-valid flag, cleared at reset and at the start of every field and set at the end of its first line. Without a valid previous line (line 0 of a field) the current line stands in for the line above, so line 0 compares with itself and ``comb`` reduces to one side.

Each line buffer reads and writes at the decimated rate, one access per input sample, so a single port serves both.

Region accumulators
-------------------

Lines are grouped into bands of BAND_HEIGHT lines, and decimated samples into columns of COLUMN_WIDTH. The band index saturates at BANDS - 1 and the column index at 5, so the last band and column take the leftover lines and samples. A register value of 0 for a height or width acts as 1024.

Each region (band b, column c) collects four 32-bit sums over the field: the difference sum, the comb sums of both pairings, and the count of samples whose difference exceeds MOTION_THRESH. Each band also collects the comb sum of each pairing over its six columns. At the end of a band, flags are formed:

* the region flag of a pairing is set when ``(region comb sum >> 8) > REGION_THRESH``;
* the band flag of a pairing is set when ``(band comb sum >> 8) > BAND_THRESH``.

The band's 24 sums and its flag word are then written to the signature store. One band row of accumulators is kept, and a copy of it is taken at the band end, so that the next band can start at once while the copy is written.

==============================  ===================================================================
Address                         Word
==============================  ===================================================================
``(6 b + c) * 4 + 0``           difference sum of region (b, c)
``(6 b + c) * 4 + 1``           comb sum, pairing (n-1, n)
``(6 b + c) * 4 + 2``           comb sum, pairing (n-1, n-2)
``(6 b + c) * 4 + 3``           motion count
``240 + b``                     flags of band b: bits 5:0 region flags (n-1, n) by column, bits 11:6
                                region flags (n-1, n-2), bit 12 band flag (n-1, n), bit 13 band
                                flag (n-1, n-2), bits 31:14 zero
==============================  ===================================================================

At the end of a field, whether after FIELD_HEIGHT lines or at an early ``det_in_sof``, the band in progress is written, and every band that the field did not reach is written with zero sums and zero flags. ``det_in_ready`` is low while these zero words are written. The field is then complete and its signatures are unread.

The store's one port serves the writes and the decoder's reads, which never overlap: the decoder reads only a complete, unread field, and writing of the next field's band 0 waits until that read has finished. While it waits, ``det_in_ready`` is low (the signature-store interlock). A band end that finds the copy still being written also holds ``det_in_ready`` low until the copy is free.

Cadence decoder
---------------

The decoder steps BANDS + 1 trellises once per field: trellis b (0 to BANDS - 1) on band b's sums and the global trellis (index BANDS) on the sums over all bands.

Trellis states
~~~~~~~~~~~~~~

Each trellis has 24 states. A film state is a position in the field sequence of a telecine cadence, written as the film frame that each field comes from:

=========  ======  ==============================  ==============
States     Count   Cadence                         Frame per field
=========  ======  ==============================  ==============
0 to 9     10      3:2                             A A B B B C C D D D
10 to 19   10      2:3:3:2                         A A B B B C C C D D
20, 21     2       2:2                             A A
22, 23     2       video                           every field its own
=========  ======  ==============================  ==============

The cadence repeats with new frames, so a field never shares a frame with a field of the previous repeat. For each state the table gives four bits about the current field n: A, field n-1 comes from the same frame as n (pairing (n-1, n) is clean); B, field n-1 comes from the same frame as n-2; R, n repeats n-2; and E, n is the last field of its frame. Video states have A = B = R = 0, and only state 23 has E = 1.

==============  ===================================  =====  =====  =====  =====
State           Position                             A      B      R      E
==============  ===================================  =====  =====  =====  =====
0, 10           first field of A                     0      1      0      0
1, 11           second field of A                    1      0      0      1
2, 12           first field of B                     0      1      0      0
3, 13           second field of B                    1      0      0      0
4, 14           third field of B                     1      1      1      1
5, 15           first field of C                     0      1      0      0
6               second field of C (3:2)              1      0      0      1
7               first field of D (3:2)               0      1      0      0
8               second field of D (3:2)              1      0      0      0
9               third field of D (3:2)               1      1      1      1
16              second field of C (2:3:3:2)          1      0      0      0
17              third field of C (2:3:3:2)           1      1      1      1
18              first field of D (2:3:3:2)           0      1      0      0
19              second field of D (2:3:3:2)          1      0      0      1
20              first field of a 2:2 frame           0      1      0      0
21              second field of a 2:2 frame          1      0      0      1
22, 23          video                                0      0      0      0, 1
==============  ===================================  =====  =====  =====  =====

Each state has one cadence predecessor: state s - 1 within its group, with wrap-around (0 from 9, 10 from 19, 20 from 21, 22 from 23).

Branch metrics
~~~~~~~~~~~~~~

For each trellis the decoder reads its difference, comb and motion sums (``D``, ``CA``, ``CB``, ``M``, each summed over the band's six regions, or over all regions for the global trellis, modulo 2^32) and forms 6-bit levels ``q = min(63, S >> shift)``, with BAND_SHIFT for band trellises and GLOBAL_SHIFT for the global one. The branch metric of a film state is

.. code-block:: text

   bm(s) = min(63, A(s) * qCA + B(s) * qCB + R(s) * (qD + qM))

and that of a video state is VIDEO_COST. A film state pays for combing in a pairing that it expects to be clean and for differences in a field that it expects to repeat.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Metrics are 8-bit and compared modulo 256: ``a`` is below ``b`` when bit 7 of ``a - b`` is set. Each trellis keeps the index and metric of its best state from the previous step (state 0 and metric 0 after reset, when every state's metric is 0). With ``edit = best + PENALTY``, every state takes

.. code-block:: text

   old  = metric[pred(s)]
   e(s) = edit is below old
   new  = (e(s) ? edit : old) + bm(s)

so the edit branch enters every state from the previous best state. After the new metrics are written back, the best state of the new metrics is searched and kept for the next step. On a tie the cadence successor of the previous best state wins, and otherwise the lowest index. Without that rule a still or all-video picture, where many states tie, would send the best state back to state 0 on every step, the traceback would name the same state for every field, and no frame would ever end. The successor of s is the state whose predecessor is s.

Every state's metric is at most PENALTY + 63 above the best of the previous step, and the new best is at least that best, so the metrics of one trellis always lie within 63 + 63 = 126 of each other. The modulo comparison is then exact. This is why PENALTY and the branch metrics are limited to 6 bits.

Each step writes one survivor word per trellis into the 512x32 at ``t * 32 + (k mod 32)``, where k counts the fields stepped since the core reset: bits 23:0 the edit flags e(s), bits 28:24 the best state index that the edit branch came from, and bits 31:29 zero.

Traceback and decision delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After step k with k >= 32, each trellis is traced back from its new best state through the survivor words of steps k down to k - 31. At each word the state becomes the stored best index if its edit flag is set, and its cadence predecessor otherwise. After 32 words the state is the decided state of field k - 32. The decision for field n is therefore made when field n + 32 has been stepped, which is the 32-field decision delay. The first 32 fields after a core reset give no decision.

Band flags and the status count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each band's two band flags travel with its trellis index through the decoder pipeline to the add-compare-select stage. There a count of the band trellises whose flags are both set is formed for each step and reported in the DECISION register.

Region mask
-----------

The region mask keeps, for each field, the region flags of both pairings and the field's parity in a history of 33 slots in the 512x32. Slot ``k mod 33`` holds field k as a bit string: bits ``12 b + 5 : 12 b`` the region flags (n-1, n) of band b, bits ``12 b + 11 : 12 b + 6`` those of (n-1, n-2), and bit ``12 BANDS`` the top flag, packed into ``W = ceil((12 BANDS + 1) / 32)`` words from base ``(BANDS + 1) * 32`` (slot s, word w at ``base + s W + w``, bit 0 of the string in bit 0 of word 0). The 33rd slot lets field k write its flags before the decision of field k - 33 has been read.

At step k (k >= 32) the decided field is n = k - 32 and the decided global state is g. If FILM_ENABLE is 0, g is taken as video (state 23 when n is odd, 22 when even) and every band counts as video. When E(g) is set, an output frame ends at field n and the mask is updated. Each output frame weaves field n with field n-1, so each region (b, c) is evidence of film when

.. code-block:: text

   film(d_b) and A(d_b) and not flagA[b][c](n)

where d_b is band b's decided state. A band whose decision names another pairing is evidence of video. Each region keeps its state (1 film, 0 video, 0 after reset) and a 2-bit count. Evidence equal to the state clears the count. Otherwise the count rises, and when it reaches or exceeds HYSTERESIS (0 counts as 1) the state takes the evidence and the count clears. The updated states form the frame's mask.

Pairing command
~~~~~~~~~~~~~~~

Each output frame gives one 16-bit command on ``cmd_out`` and one mask entry for the reconstructor, pushed together. Bits 11:0 are n mod 4096, bit 12 the top flag of field n, bits 14:13 the cadence of g (0 for 3:2, 1 for 2:3:3:2, 2 for 2:2, 3 for video), and bit 15 is set when any region of the mask is video. Both queues hold four entries. A decision that finds either queue full waits, and the decoder holds its next step until then.

Reconstructor
-------------

For each command the DMA sends one frame on ``rec_in``: 2 x FIELD_HEIGHT output lines, each transfer two 4:2:2 pixels (bits 19:0 first). A pixel is luma in bits 19:10 and chroma in bits 9:0. The current field is n and the paired field n-1. Output line j is a current-field line when its parity matches field n (even j for a top field), and a missing line otherwise.

* A current-field line is sent as it is: one transfer per two pixels. Its pixels are output unchanged and kept in the line buffer.
* A missing line is sent as the paired field's line interleaved with the current-field line below it: paired word, current word, paired word, and so on. For the last missing line of a top-field frame, which has no current line below, the DMA repeats the last current-field line in the interleave, so every missing line has the same number of transfers.
* Each line ends with ``rec_in_eol`` on its last transfer, and the frame starts with ``rec_in_sof``.

A missing-line pixel of a film region is the paired field's pixel. A pixel of a video region is interpolated within the current field, ``(above + below + 1) >> 1`` for luma and chroma alike, where below is the interleaved current word and above is the line-buffer word. Without a valid line above (line 0 of a bottom-field frame) the line below stands in for it. The region of pixel p is band ``min((j >> 1) / BAND_HEIGHT, BANDS - 1)`` and column ``min((p >> 1) / COLUMN_WIDTH, 5)``, from FIELD_HEIGHT, BAND_HEIGHT and COLUMN_WIDTH in force at the frame's ``rec_in_sof``.

A current-field line takes one transfer for two output pixels and a missing line two, so at one pixel per cycle the input runs at three quarters of its capacity. The latency from a transfer to its first output pixel is at most 8 cycles: input register, alignment with the prefetched line-buffer word, average, select, output register and a two-entry skid buffer.

Clocks, resets and modes
------------------------

==========  ====================================  ==========
Clock       Function mode                         Shift mode
==========  ====================================  ==========
core_clk    12.12 ns (82.5 MHz)                   40 ns
ring_clk    50 ns, asynchronous to core_clk       40 ns
==========  ====================================  ==========

Uncertainty is 0.36 ns for setup and 0.05 ns for hold on every clock. In the ``func`` mode scan_en and test_mode are 0, and in ``shift`` both are 1. Every reset is asserted asynchronously and released through a synchronizer in its own domain, which test_mode bypasses. test_mode has no other load, and it is static in both modes: the tester sets it before the first shift and holds it, and the constraints hold it constant. scan_en is the test enable of every clock gate. In shift every gate is open, so every register shifts. In capture (scan_en 0, test_mode 1) each gate follows its functional enable, so a register behind a closed gate holds, as in function mode, and a stuck enable shows at the chains' outputs.

Only two things cross between the clocks, each a held word qualified by a four-phase request and acknowledge whose levels return to zero: the config transfer (ring to core) and the status transfer (core to ring). The two resets cross as well.

* **Core reset alone.** Both streams are dropped, the decoder history and the mask are cleared, and the queues empty. The shadows return to their defaults and ``det_in_ready`` stays low until a config transfer has loaded them. A core reset sets a flag in the ring domain asynchronously, and once the core is out of reset the ring starts that transfer by itself. ``rec_in`` accepts and drops transfers until the first new command is offered on ``cmd_out``. The ring keeps its registers, and CORE_IN_RESET shows the reset.
* **Ring reset alone.** The registers return to their defaults and nothing is forwarded while the reset lasts. The request drops at once, but the held config word has no reset, so a core that loads in the two cycles before it sees the ring reset still loads one complete set. The core ignores the request while its synchronized ring reset is asserted, and keeps its shadows until the next transfer. The core reset's flag has no ring reset and clears only when the core acknowledges a transfer that started after the core reset, so a restart transfer cut off by a ring reset starts again.
* **Transfer during writes.** A ring write to a config register while a transfer is outstanding is refused with a busy answer. A shadow therefore never loads from a register that is being written.

The core loads its shadows at the next field boundary, or at once while no field is in progress. Everything that a field's detection uses, and the decoder's and region mask's parameters for that field's step (FILM_ENABLE and HYSTERESIS included), come from the set in force when the field started. The respin's LOCKOUT_22 is the one exception (see Metal-only respin).

Memories
--------

===========  ====================  ====================================================  =========
Instance     Macro                 Use                                                   Ports
===========  ====================  ====================================================  =========
D0, D1       1024x8                detection line buffers                                0
S            256x32                signature store, 24 BANDS + BANDS words               0
V            512x32                survivors (BANDS + 1) x 32, mask history 33 W         0 and 1
R0 to R4     1024x8                reconstructor line buffer, one 40-bit word each       0
===========  ====================  ====================================================  =========

At BANDS = 10 the 512x32 holds 352 survivor words and 132 history words, 484 of 512. Port 1 of V serves the traceback and history reads, so that its two data buses leave on opposite edges. Unused ports are deselected with their clocks tied low. Each clock pin has its own clock gate, enabled in the cycle before an access.

Read data is valid after the falling edge of the access cycle (about 6.5 ns into the 12.12 ns cycle at ss, with the 10% derate of a typical-only view). It is registered in the wrapper on the next rising edge before any logic. Their views are characterized at typical only, for input slews up to 0.04 ns, and set that value as the limit on address and mask pins, which no cell meets. Every memory input is driven by a buf_8 that the post-tree hook places at the macro edge. In run b2 the switching inputs reach 0.115 ns at ss (median 0.067 ns) and 0.050 ns at ff, where 221 of the 234 are inside the table, and the gated clock pins, each driven by an sdlclkp_4 at the nearest row, reach at most 0.138 ns at ss in run k1 (V's write clock, whose edge faces a strip of 16 um without rows). The views' setup and hold tables are flat, so the timer neither charges nor credits these slews, and every timing figure at a memory pin rests on that extrapolation. The memory pins keep at least 3.598 ns of setup at ss and 0.367 ns of hold at ff, more than the slews' excess over the table. Those pins are listed in the sign-off configuration, and the SDC sets its own limit.

Pipelines and timing budget
---------------------------

The detection path accepts one triple per cycle with no bubbles, apart from the waits that the interface specification lists, and the reconstructor delivers one pixel per cycle. The decoder steps once per field, so its pipeline has no recurrence inside a field and is cut freely: register after the (BANDS + 1):1 read mux of the metric banks, two add-compare-select stages, write-back, and two stages of best-state search on the new metrics.

At ss the 12.12 ns period leaves 11.76 ns after setup uncertainty, less 5% derate. A full adder or a mux4 takes about 1.2 ns there, so a path holds about eight such levels. Every port has a register next to its pin. An input budget of 4.8 ns leaves about 7 ns for the input register's path, and the 6.0 ns east budgets leave about 6 ns.

Floorplan
---------

Utilization is the placed standard-cell area, taps included and fill and decap excluded, over the core area less the nine macros. The macros take 1.90 mm2: seven 1024x8 at 455.3 x 446.46 um, one 256x32 at 479.78 x 397.5 um and one 512x32 at 683.1 x 416.54 um. The outline was set at the first RTL freeze from 395,807 um2 of cells and taps. The clock gates took the enable multiplexers out, and about 347,000 um2 remain at placement, so the outline at 46 % is a die of at most 2,723,000 um2 at 1.5:1. The macros take about 70 % of the core, and the logic lives in a band between two rows of macros and in the gaps of those rows.

.. code-block:: text

    north  R0 |58| R1 |58| R2 |58| R3                  (pins face south)
                                   +-- back channel 22.7 --+
    west   DMA   shelf |  decoder, mask, recon   |  S 256x32  | enc_out east,
           +----+ 202  |  band 450.5 um high     +-- pin channel 30.3 at its end
    south  | V  | |57| D0 |57| D1 |57| R4                (pins face north)
       40  |on its side, 683.1 um high|
       um channel

The core is 1,994.56 x 1,343.68 um (1.48:1) in a die of 2,002.84 x 1,349.12 um (2,702,072 um2). The core margin is 2.72 um, one row, at the south and north edges and 4.14 um at the west and east, where the tie wires of the memories' port-1 pins that face the core edge run along the margin to a row.

* The north row stands flush with both core ends: R0, R1, R2 and R3, port 0 (their LEF south and west edges) facing the band, R0 mirrored so that its west-edge pins face the first gap.
* The south row starts 40 um in from the west core edge with V on its side (R90), then D0, D1 and R4 with port 0 facing north; R4 is flush with the east core edge. V's port-0 data face east into the gap to D0, its port-1 data face west into the 40 um channel along the core edge, most of its read port's control faces the shelf above it, and its write port's control faces the south core edge, 11.9 um away.
* Both rows share what is left as equal gaps, 57.79 um in the north row and 57.37 um in the south.
* S stands in the band against the east core edge with its port-0 pins facing south. Its pin channel is 30.3 um and its back channel, under R3, 22.74 um. Every memory's top edge is 0.8 um above a line of the 6.9 um global-route grid.
* The DMA ports are on the west edge of the shelf above V, the encoder's 24 ports on the east edge at the end of S's pin channel, the ring pins and ring_clk in the middle north gap, and core_clk, core_rst_n and the test pins in the south gap nearest the middle.

S's channels and V's west channel are soft blockages, so global placement leaves them to the pins' wires and the buffers beside the pins, and so are the two row gaps that open onto S's channels and the ring pins' gap. The middle 8.1 um of S's pin channel has no row, so that cells leave its met1 to the wires along it, and three rows beside each memory hold the buffers and ties of its pins. Rows stop 5 um beside a memory and 2 um above and below it; they are cut before the tap step, whose own keep-out dropped every row of the back channel. The placer meets no density below 0.62 in this outline, which is the setting. During global placement only, partial blockages hold the shelf above V to 70 % and the strip under the DMA pins west of it to 30 %.

The floorplan is frozen when the shelf and S's back channel run under 85 % of their tracks at the global route of the placement, with a 0.2 adjustment on every layer and the tracks counted as in releases 1.3 to 1.5, and every other mouth over 100 % is explained by what crosses it. The detailed route then must end with no violation, and sign-off's electrical check must pass.

The router can still send a net that joins S's pin channel late, after the channel's mouth has filled, round R4 and the die's edge: with the RTL of release 1.8 a net of 355 um between its pins ran 2,080 um and reached 1.109 ns at sign-off. After the flow's finish, every revision therefore extracts its routed wires with the kit's worst-case rules and routes again alone each signal net whose slew at a load reads over 0.7 ns, which then takes the straight way. That extraction read the net above 15 % under sign-off, hence the threshold 30 % under the 1.0 ns limit. No cell changes, and the respin is cut on the result (run record r19).

Sizes and margins
~~~~~~~~~~~~~~~~~

**Outline.** At 46 %, 347,000 um2 of cells and taps need 754,000 um2 of free core, 2,652,000 um2 of core with the macros. The band is the core height less two rows and the grid lifts, and it comes in steps of the 6.9 um grid: both rows' top edges sit 0.8 um above a grid line, so the band is 6.9 k - 446.46 um. A core of 1,332.5 um, the height that 1.5:1 gives at 46 %, leaves a band of 436.74 um and 39.24 um for S's two channels. The next step, 443.64 um and 46.14 um, left S's back channel at 80 to 91 % of its tracks (run p5). We take one step more, a band of 450.54 um and 53.04 um for S, with a core of 494 rows (1,343.68 um) and a south margin of one row. The width is the least that keeps the ring pins in one north gap at 1.5 tracks a pin, 1,994.56 um, so the core stands at 1.48:1 and utilization at 44.5 % (release 1.8), inside 46 +- 2 %. The die is 21,000 um2 under the goal.

**S's channels.** S takes 397.5 um of the band, and its top edge keeps to the grid, so the 53.04 um split as 30.3 and 22.74 um, or 37.2 and 15.84 um. What must cross the mouth at S's west end, counted from the netlist's connections:

========================  ============================================  ======  ========  ===============
Channel                   Nets from the pins facing it                  Width   Tracks    Demand (p5m)
========================  ============================================  ======  ========  ===============
Pin channel (south)       S's 66 port-0 signals (clk0, addr0[0],        30.3    107       102 (96 %)
                          32 din, 32 dout), R4's 19, the encoder's 24
Back channel (north)      R3's 19 port-0 signals and its read data      22.74   79        66 (85 %)
========================  ============================================  ======  ========  ===============

Tracks count met1 and met3 across the channel, less the 0.2 adjustment; the row rails and the straps' via stacks take some of them, which the count leaves out. S's four wmask pins, R4's and R3's wmask0, and the port-1 inputs are tied. S's and R4's read data, 40 outputs, each need a buffer within about 140 um of wire of the pin, since a memory output drives at most 27.56 fF, so the pin channel needs rows; R3's 8 need the same in the back channel, where at 15.84 um the buffers stood outside the channel and R3's outputs drove 48 to 53 fF (run p5). The pin channel carries the encoder's outputs and runs near its tracks at its west end (96 %) and over them at R4's west end (116 %), where the D1|R4 gap's wires join; the back channel carries only R3's traffic.

S stands against the east core edge. With the 30 um strip east of it of release 1.5, the strip drew the encoder's pin buffers and spare groups, whose wires came back through both channels, and the row gaps R2|R3 and D1|R4 opened onto the band by 30 um less (run p5). The encoder's 24 ports then have no edge beside S, so they take the east end of the pin channel at 1.5 tracks a pin (1.02 um).

**Shelf.** V's top edge, 11.9 um above the south core edge and lifted to the grid, is 697.7 um, so the shelf above it is 202.14 um, against 215.9 um in release 1.5. V's write port's control, 10 inputs, runs in the 11.9 um under V. The shelf carries the DMA ports' wires east, V's read data from the west channel, and the decoder's cells on the shelf; at its middle 513 of its 712 tracks are used (72.1 %). The figure moves with the placement: one grid step lower, at density caps of 55 and 80 %, it read 94.0 and 86.6 %, and at 70 % 70.8 to 76.7 % (run p5).

**Gaps.** The gaps carry each memory's west-edge address and control pins (10 for a 1024x8) and the ties of its neighbour, and take logic. At 57.4 to 57.8 um their band-side mouths run at 17 to 73 % of their tracks (run p5), against 85 to 159 % in release 1.5, whose rise at the D0|D1 mouth came from the decoder's levels stage taking that gap (run record n1). The ring pins, 68 in all, stand in the middle north gap at 1.5 tracks a pin (0.69 um). V's west channel stays at 40 um: it carries V's 32 read-data outputs to the shelf, each with a buffer beside its pin.

**Power grid.** met1 rails on every row and met4 straps at a 27.14 um pitch; met5 stays empty for the chip's grid. The memories' supply rings join the straps by 36 stubs. The rows in S's channels carry the rails that join the straps of the row gaps over S. A strap cut back at both memory edges of a channel to under 4 um keeps no via and is removed whole.

**Taps and spares.** Taps every 14 um on every row, 9,765 in all. Spare groups of a tie, NAND2, NOR2, INV, MUX2, XOR2 and two scan flops take 4.0 % of the logic area, 131 groups, 3 of them on ring_clk; 81 groups cover every logic cell within 135 um, channels included, and the rest go to the decoder and the ring node, where the late changes land.

**Clock.** core_clk enters in the middle of the D0|D1 gap, at x 998.9 um on the south edge. Two clkbuf_16 roots beside the pin feed trunks up that gap to the spine, the band's middle line at y 674.6 um, where four spine drivers feed the column drivers, split at 0.4 ns of estimated stage (section Clock tree).

Arrangements at the goal outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seven 1024x8 (455.3 um wide), S (479.78 um) and V (683.1 um) together are 4,349.98 um wide, against twice the core width. One memory must therefore leave the rows, and the band holds S or V. V in the band needs channels on both data edges, 416.54 + 2 x 40 um, more than the band (run p2). Columns need 2,664 um of core width (run p4). S in the band with V on its side second in the south row (run p3) placed, but the shelf of 202 um above V could not carry the decoder's traffic beside the recon streams (1,165 tracks against 712), and 1,726 gcell edges were over. Wherever S stands in the band, it stands between two 1024x8 whose port-0 pins face it, so its two channels share the band less S whatever the order of the rows.

==================================  ================================  =====================================
Run                                 Arrangement                       Result
==================================  ================================  =====================================
p2                                  V in the band                     channels of 18 and 23 um, not placed
p3                                  S in the band, V second in row    placed at 45.6 %, 1,726 gcell edges over
p4                                  columns                           2,664 um needed, not placed
a1 to a16                           S in the band, V at the west end  routed and signed off at 2,040 um wide
                                                                      (releases 1.1 to 1.5)
p5a to p5c                          the same at 2,007 x 1,338 um,     no rows in S's channels, then its
                                    S 30 um from the east edge, then  channels at 117 to 128 %, then the
                                    against it                        back channel at 78 %
p5d to p5k                          S against the east edge, band     back channel 76 to 100 %, shelf 71 to
                                    443.64 um, 1,994.6 to 2,007.4 um  94 %; routed clean, but detoured nets
                                    wide                              broke sign-off's slew and capacitance
p5l, p5m                            band 450.54 um, 1,994.6 x         back channel 84.6 %, shelf 72.1 %;
                                    1,343.7 um                        routed clean, slack and electrical pass
==================================  ================================  =====================================

With V at the west end, the shelf lies under the DMA pins and the decoder keeps the band's whole height. The run records give each step with its figures (run record p5).

Clock tree
~~~~~~~~~~

core_clk's tree is designed, not left to the tree builder. A script of the layout flow builds it after placement, from the pin, the memories and the placed sinks, and the tree builder then builds ring_clk, whose 360 registers stand together in the ring node. Given the taps' nets of an earlier form of this plan, the builder built each net alone and balanced none against another, and the registers arrived over about 1 ns at the placement's estimate (run record k1). The respin leaves the tree as it is.

**Pin.** core_clk enters on the south edge at x 998.9 um, in the middle of the D0|D1 row gap, with core_rst_n and the test pins. That gap is the one nearest the middle of the band, which holds three quarters of the registers, and it leads straight up into the band with no memory to cross. The port's driver, a buf_2 in the constraints, sees only the two roots' inputs, within 10 um of the pin.

**Gating.** Release 1.5 puts every register group that holds most of the time behind a clock gate written in the RTL, through the clock-gate wrapper (one sdlclkp cell for each gate), and synthesis infers none. A gate pays when its registers hold in most cycles: at the workload a core_clk register's clock pin takes about 4 uW, and a gate copy for 8 registers 0.7 uW when closed and about 15 uW when open on every edge (run record w1). We gate a group when it has about 8 or more registers and its enable is low in more than about half of the cycles. Each gate's enable is one of three kinds:

* a pipeline stage's valid or token, for the stage's data (the decoder's read, add-compare-select, new-metric and search stages, the front end's stages, the reconstructor's mix and pixel stages)
* the decoder's field step, for the groups that work only while a field is stepped: the sequencer's phase together with the group's own valid bits
* a register's write enable, for state loaded by an event (a column's accumulators on an accepted sample of that column, the band copy, the field set at a field start, the shadows on a config load, each mask entry on its load or shift, the memory wrappers' read data on the cycle after a read)

Where a gate's enable is exactly a register's load enable, the register is a plain flop on the gated clock, which synthesis makes a plain scan flop with no enable mux. Where a group shares a wider enable, each register keeps its own load enable, so it holds by its own logic whenever the gate is open. A register that loads on every edge (a staging register that takes an idle value, an input register that follows its pin) stays on the free clock, because gating it would change what it holds while idle. So do the synchronizers, the reset synchronizers, the crossing's handshake flops, the ring's input and output registers, the ring's config words, whose gated form kept its power-up value in the simulator when the ring reset is low from power-up, and the spare flops, which stay on ungated leaves of both clocks for the respin.

=======================  =========  ============  =====  ========================================  ===============
Unit                     Registers  Behind gates  Gates  Enables                                   Closed (%)
=======================  =========  ============  =====  ========================================  ===============
u_acc                    2,001      1,949         14     a column's accepted sample, accumulate,   34 to 99.98
                                                         band copy, writer, accept, field start,
                                                         field end, store read
u_dec, with the mask     4,157      4,097         60     stage valids, field step, search write    93 to 99.99
and the survivors                                        of a trellis, flag capture of a band,
                                                         metric banks (11, as in release 1.4)
u_det                    419        287           8      line start or end, odd sample, stage      66
                                                         tokens, line buffers' read
u_rctl                   317        317           6      push, pop, a mask entry's load or shift   99.99
u_rpath                  500        451           12     fire, mask pop, stage loads, read         79 to 99.8
u_ring, core_clk         170        159           2      config load, status capture               96 to 100
Reset synchronizer       2          0             0      free, samples every edge                  —
All on core_clk          7,566      7,260         102                                              
u_ring, ring_clk         342        158           2      config copy, status capture               87 to 100
=======================  =========  ============  =====  ========================================  ===============

Counts are from the synthesized netlist of the gated RTL at BANDS = 10, spare flops aside, and the closed shares from the workload test in the simulator. The gates are those of registers; each memory clock pin keeps its own gate besides, ten in all. 96.0 % of the functional core_clk registers are behind a gate, against 29.5 % in release 1.4. The 306 that stay free take about 1.2 mW at the workload: 132 in the front end's skid buffers, index and tokens, which change in nearly every cycle of a line, 52 staging registers and flags of the accumulator's store writer, 60 decoder registers that load every cycle, 49 of the reconstructor's input register and flags, 11 synchronizer and handshake flops of the ring, and the reset synchronizer.

Each enable comes from flops through at most about seven cells, and in synthesis it reaches its gate by 2.7 ns at ss with an ideal clock; the longest are the mask state's update and the writer's enable. A gate's copy stands a tap above its leaf buffers, so its clock arrives about 0.5 ns before its registers' clock, and the latch must close with the copy's clock edge. The clock check reports every gate's enable slack at its latch at ss on the routed tree (``make clock-report``), and each must be positive. Enables that cross units (the reconstructor's mask pop, the accumulator's ready into the front end's accept, field_active into the shadow load) are the longest wires among them.

The register-by-register proof of the gated RTL against release 1.4's RTL (``make rtl-equiv``) pairs every register by name and reads each gate as its enable, with scan_en and test_mode held low. A superset enable that let a register load where release 1.4 held it fails that proof even where the difference lies only in idle states.

**Sinks.** From the placement of the base (run k1), before the tree:

==============================================  =========  ============  ==========
Region                                          Registers  Behind gates  Clock pins
==============================================  =========  ============  ==========
Band, west half (x 460 to 1,024 um)             1,511      1,755
Band, east half (x 1,024 to 1,534 um)           2,605      85
Shelf above V                                   757        25
Row gaps V|D0, south and R0|R1, north           299        359
Row gap D0|D1, south (the trunk's gap)          332        2
Other row gaps                                  34
S's channels, the strip east of S, V's channel  50         6
Memories (V has two clock pins)                                          10
==============================================  =========  ============  ==========

The table is release 1.3's placement, before the gating. There are 7,800 registers on core_clk in release 1.5, 240 of them spare flops, and 7,260 of the functional ones are behind 102 gates (paragraph Gating). The decoder fills the band's west half and the gaps beside it, and each of its BANDS + 1 metric banks (11 at BANDS = 10) has one gate for 192 registers spread over about 500 x 1,150 um. The accumulator fills the east half. The ring node's core side, 170 registers, stands in the band's middle under the north gap R1|R2, astride the pin's column. Each memory clock pin has its own gate. On ring_clk the ring node has two gates.

**Structure.** Each level is grouped from the one below by halving at the median of the longer side, so that every driver stands at the centre of what it drives. The spine is the band's middle line, y 674.6 um. West of x 460 um that line crosses V, so a driver whose centre falls there stands at the nearest row, on the shelf. A gate whose registers spread wider than one cluster stands at the tap level: its registers fall into leaf buffers of their own, and a copy of the gate drives a group of those leaves from a column driver, so that the whole subtree below a closed copy is still. Counts are those of the release build (run f10, run record k5):

=================  ======================  =====  ================================================================
Level              Cell                    Count  Place and load
=================  ======================  =====  ================================================================
Root               clkbuf_16               2      beside the pin, each with a trunk up the D0|D1 gap to the spine
                                                  and along it to half the spine drivers
Spine              buf_8 to buf_12         4      on the spine at the centre of their column drivers, about 270
                                                  leaves each
Column             buf_12 to buf_16        32     on the spine at the centre of their taps, at most 80 leaves,
                                                  twins included, split at 0.4 ns of estimated stage
Tap, buffer        buf_8                   66     at the centre of at most 16 leaves of free registers
Tap, gate copy     sdlclkp_4               366    a gate's copy over at most 4 of its own leaves within 200 um,
                                                  twins included
Leaf               clkbuf_4 to clkbuf_16   1,070  a cluster of registers: at most 30 free registers within 80 um,
                                                  or at most 16 of one gate within 100 um
Leaf, gate         sdlclkp_4               114    the 102 register gates, the 10 memory gates beside their clock
                                                  pins and the ring's 2, each in a leaf's place or above its copies
Pad                buf_2                   115    in front of an early tap or leaf
=================  ======================  =====  ================================================================

Every register is five cells from the pin, six behind a pad. A gate copy takes the gate's enable and test enable. The 102 register gates have 366 copies, twins included. Every gate's enable meets its latch at ss, the metric banks' with at least 4.16 ns to spare and the others with at least 3.83 ns (``make clock-report``, run f10). Sign-off proves clock gates as enables and takes cloned gates as a permitted difference, and the equivalence job is told the same.

**Cell sizes.** Every clock gate, memory gates first, is sdlclkp_4, the largest, and is held at that size through repair. The ring's gate copies are held at that size from the moment the tree script places them, since the tree builder, which builds ring_clk, sized two of them down to sdlclkp_1 on the gated base. A memory's gate drives one clock pin beside it (study t3: sdlclkp_4 takes the worst clock pin's slew at ss from 0.218 to 0.122 ns). Leaves are clkbuf, sized by their registers (clkbuf_4 up to 8, clkbuf_8 up to 20, clkbuf_16 above). Sign-off's clocks check holds the clock slew at the registers to 150 ps at typical, and its electrical check every pin to 1.0 ns at ss; with the placement's wires at ss a leaf whose registers see more than 0.21 ns takes the next larger size, since that limit left every register at 142 ps or less when routed (run record k3). The ring's gates drive their registers without a buffer below them, so each is copied into clusters of 8 registers within 60 um.

**Trunk rule.** Clock nets route on met3 and met4 only. The nets of the root and the spine drivers have twice the width and spacing there; the nets from the column drivers down keep the default rule.

**Balance.** With the wires estimated from the placement at ss, a spine driver, column driver or tap whose stage is over its budget (spine 0.55 ns, column 0.4 ns, tap 0.5 ns, a gate's copy 0.5 ns) gives half of its load to a twin of its size, beside it for the spine and column drivers. Then, from the top down over four rounds, each driver whose registers all arrive more than 0.25 ns before the latest, or before 3.06 ns if the latest is earlier, takes the next smaller size. A smaller cell is taken back if its registers come within 0.05 ns of that mark, if its stage goes over budget, or, for a leaf, if its slew goes over 0.21 ns. Last, each tap and each leaf whose registers all arrive more than 0.5 ns before the latest gets a buf_2 in front of it. The target of 3.06 ns at the estimate was set from the routed trials, whose latest register ran 0.15 to 0.2 ns over the estimate; in the release build the estimate's latest register is at 2.819 ns and the routed one at 2.994 ns (run record k3). The balance works at ss only; at ff a pad scales to about a third and the other cells to about 0.43, so the ff skew is checked on its own.

**Budget.** A stage ends at the output of a tree cell and counts from the output of the cell before it, so it holds the wire into that cell. The pads on a path, each with the wire into it, make one stage. On the routed layout of the release build (run f10):

==========================  ============  =======================  =======================
Stage                       Budget at ss  At ss, shortest-longest  At ff, shortest-longest
==========================  ============  =======================  =======================
Pin to the roots' inputs    0.25          0.227                    0.102
Root                        0.65          0.536-0.580              0.210-0.228
Trunk and spine driver      0.65          0.502-0.585              0.196-0.237
Column driver               0.75          0.377-0.604              0.136-0.249
Tap (buffer or gate copy)   0.70          0.154-0.590              0.055-0.205
Leaf (buffer or gate)       0.70          0.203-0.459              0.073-0.175
Pads (none or one)          0.85          0-0.481                  0-0.172
Leaf net to the pin         0.05          0.016                    0.016
Insertion, pin to register  3.2           2.383-2.974              0.907-1.152
==========================  ============  =======================  =======================

The margins under the budgets at ss are 23 ps on the pin's stage, short of the aim of 30 ps, and 65 ps or more on every other (run record k5). The pin's stage is the constraints' buf_2 driving the two roots' inputs, 14.9 fF; smaller roots break the root's budget (runs k4h and k5c). The skew is 0.591 ns at ss and 0.245 ns at ff.

The stage budgets bound each stage alone and add up to more than 3.2 ns. Balancing trades stages along a path, since a path through a heavy column has a light tap, a small leaf or no pad, so the path is held by the insertion limit of 3.2 ns, 0.3 ns inside the cap. The clock check of the sign-off flow holds every routed build to both, and to a skew of at most 0.7 ns at ss and ff over registers and memory clock pins. The margin belongs to the structure: a rebuild whose placement moves, as a late netlist change would move it, should change the insertion and the skew by at most 0.1 ns (run records k2 and k3). Port budgets count from the mean arrival at the registers, and sign-off holds the port registers within 0.5 ns of that mean at every corner.

**Clock power.** The clock network takes 8.08 mW at the workload, against 12.57 mW in release 1.4 and 11.64 mW in release 1.2, and the registers' own clock pins fall with it (section Power). The leaves below a closed copy are still, and most copies are closed in nearly every cycle. What remains is the trunk, the columns and taps, which see every edge, the copies' clock pins, and the free leaves of the spare flops and the 492 free registers.

**Test pins.** scan_en and test_mode are built after the tree, from every load of each pin, found by query: the scan flops' and every clock gate's and copy's SCE pins on scan_en, and the reset synchronizers' bypass selects on test_mode up to a buffer beside each pin: leaf drivers over clusters of at most 40 loads within 100 um, and drivers of at most 6 drivers above them, each grown from buf_4, or split at buf_16, until its loads see at most 0.35 ns at ss with the placement's wires. The trees are held through repair, and the functional nets are repaired after them at the flow's 40 % slew margin, with the test pins held constant. scan_en's switch between shift and capture is timed by an own check (``make scan-enable-check``) in shift mode with scan_en free: from the pin to every scan enable and every gate's test enable, setup at ss and hold at ff, with the tester driving scan_en at 40 % of the 40 ns shift period (run record t6).

**Hold, scan and the respin.** Timing repair after the tree fixes hold at ff with a margin of 0.22 ns in function mode, and a step of the flow checks shift mode at its own period and repairs its hold. Shift mode uses the same tree: scan_en opens every gate and copy through its test enable, so every register shifts on the tree's arrival at the 40 ns shift period. In capture each gate follows its enable, and the scan simulation checks one capture cycle against the RTL, so a stuck enable shows at the chains' outputs. Spare flops stand in leaf clusters like any register, core spares on core_clk and the ring node's on ring_clk, so the respin's new registers are clocked by the frozen tree without touching it.

Power
~~~~~

Signals use met1 to met4, and met5 belongs to the chip's grid. The block's grid is met1 rails and met4 vertical straps, which are its power pins, with macro rings joined on met3 and met4. An upright memory's met3 ring bars are joined at their west ends to the nearest strap; V, on its side, has its met3 bars upright along its long edges, and each is joined at its north end by a met3 stub that rises past the straps' cutback and turns inward to the nearest strap of its net, the outer bar higher than the inner one. Straps that end at a memory edge under a connected met4 pin stop 8 um short of it. The supplies are VDD and VSS. Static IR drop is at most 3% per rail at the workload's power, with 4 mW for each SRAM, fed at the crossings of the met4 straps with the chip's met5 straps as the integration notes state them.

Sign-off's power check runs the bench's workload test (``test=workload``, 3.78 ms) on the final netlist with its extracted parasitics at tt_025C_1v80, and gives the block's power by group. Each memory counts with the 4 mW that the sign-off configuration states for it, on top of the 0.29 mW that its view gives on average, so 36 mW of the memories' 38.63 mW is that allowance. ``make power-table`` prints the table from the sign-off folders (run record w1).

===================  ========  ========  ========  ========  =========  =========  =========  ===============
Group (mW)           1.2 (f6)  1.3 (f7)  1.4 (f8)  1.5 (f9)  1.6 (f10)  1.8 (f12)  1.9 (f13)  1.9, 100 MHz
                                                                                              (h9)
===================  ========  ========  ========  ========  =========  =========  =========  ===============
Clock network        11.64     16.12     12.57     8.08      7.11       7.01       7.18       8.72
Registers            23.19     23.14     23.15     3.53      3.52       3.63       3.63       4.36
Combinational logic  1.22      1.39      1.26      1.12      1.19       1.09       1.13       1.38
Memories             38.63     38.63     38.63     38.63     38.63      38.63      38.62      39.16
Total                74.68     79.28     75.60     51.35     50.44      50.35      50.56      53.64
===================  ========  ========  ========  ========  =========  =========  =========  ===============

Release 1.4 takes 0.92 mW more than release 1.2, all of it in the clock network (section Clock tree). Release 1.5 takes 24.25 mW less than release 1.4, inside the 60 mW aim: the registers' group, which holds their clock pins, falls by 19.62 mW, and the clock network by 4.49 mW, since most leaves now sit below closed gates. Release 1.6 takes 0.91 mW less than release 1.5, nearly all of it in the clock network (7.11 against 8.08 mW); its tree has 366 gate copies where release 1.5's had 604, and the saving was not split further. Release 1.8 takes 0.09 mW less than release 1.6, and release 1.9 0.21 mW more than release 1.8, 0.17 mW of it in the clock network. The 100 MHz grade runs the same workload at 10.0 ns: its clock network, registers and logic take 14.47 mW, 1.21 times the base's 11.94 mW against the frequency's 1.21, and the memories keep their fixed 4 mW each, so the grade stays at 53.64 mW against its cap of 65 mW.

Release 1.5 aims at 60 mW at the workload. The memories take 38.63 mW of it as the sign-off configuration states them, so the registers, the logic and the clock network must come to about 21.4 mW, against 36.97 mW in release 1.4. The gating of the section Clock tree takes that difference: w1's method estimated about 24.7 mW for gating every ungated group in its better form, and sign-off measures 24.25 mW on the release build, with the registers, the logic and the clock network at 12.73 mW. The tree keeps release 1.4's form, with each gate's copies above leaf buffers of their own, so a closed copy stills its whole subtree. The 492 registers left on the free clock, spare flops aside, take 1.29 mW in their clock pins and 0.64 mW in their leaves, and the 240 spare flops, which must see every edge for a metal-only change, take 1.60 mW (run record w1, section Release 1.5).

Before release 1.5, most of the 5,574 ungated registers (spare flops aside) held their value in nearly every cycle, yet their clock pins and leaf buffers took 29.2 mW, mainly in the accumulator and the decoder outside its metric banks. w1's estimate of the saving, from release 1.3's run f7 before any gate was built, is the plan that release 1.5 follows (``make gating-table``, run record w1):

==============================  =========  =====================  ===============  ===========
Ungated registers, run f7       Registers  Clock pins, leaf (mW)  Group holds (%)  Saving (mW)
==============================  =========  =====================  ===============  ===========
u_acc                           1,969      10.45                  30.3             8.9
Decoder outside its banks       2,013      11.03                  93.2 to 99.99    10.3
u_rpath                         460        2.56                   79.0             1.9
u_rctl                          317        1.77                   99.99            1.7
u_det                           403        2.17                   31.6             0.9
u_ring and reset synchronizers  412        1.23                   0 to 100         0.7
Total                           5,574      29.21                                   24.3
==============================  =========  =====================  ===============  ===========

A group holds in a cycle when none of its registers changes. Each saving is the better of one gate for the group and a gate on each enable that synthesis left on its enable flops, with copies of 8 registers at the leaves as in the tree above. The accumulator as a whole holds in only 30 % of cycles, but its 1,852 enable flops see their enables low 95.7 % of the time, so its saving comes from gates on those enables.

Spare cells and scan
--------------------

Spare groups of NAND2, NOR2, INV, MUX2, XOR2 and two scan flops, inputs tied, total 4.0 % of the logic area, on a grid over every standard-cell area so that each logic cell and each connected memory pin is within 150 um of a group, and denser over the decoder and the ring node, where both late changes land. In this floorplan the decoder spreads over the band and the row gaps, and the reach alone takes 81 groups. At 3 % and 3.3 % the respin's spares stood so far apart that 1x cells drove its wires with edges over 1 ns at ss. At 3.6 % with the decoder alone on the finer grid, the lockout's registers and read back used up the one group at the ring node, and the read back's select reached its mux through a MUX2 200 um away (1.40 ns, run e12). The share is therefore 4.0 %, which leaves 50 groups for the decoder and the ring node, and measures 3.96 % at placement and 3.38 % of the final logic area. Groups inside the ring node's area have ring_clk flops. They are placed after global placement and before scan stitching, so their flops are in the chains and on clock-tree leaves.

There are nine scan chains: chains 0 to 7 on core_clk and chain 8 on ring_clk, so shift needs no lockup latches. Chains are stitched by location, and none ends on a synchronizer's first stage.

Metal-only respin
-----------------

The base revision ships without the two late changes. The respin adds both on the base's routed database with spare cells only: no instance is added, removed or moved, the clock tree and the layers through li1 stay as they are, and only mcon, met1 to met4 and their vias change. Each change has its own RTL patch and its own layout stage, so the splice-rule database exists on its own and the lockout is cut on top of it.

Splice rule
~~~~~~~~~~~

When both band flags of a band trellis are set for a step, that trellis's edit branch pays half the penalty on that step:

.. code-block:: text

   edit = best + (flagA[b] and flagB[b] ? PENALTY >> 1 : PENALTY)

The halving rounds down, so a PENALTY of 1 becomes 0. The flags are the band flags of the field being stepped, the same two bits that the DECISION register counts. The global trellis carries no band flags, so its penalty is never halved. The halved penalty is at most the full one, so the metric range of the add-compare-select (126) and the modulo comparison are unchanged.

The change sits in the launch stage of the decoder pipeline, which forms ``best + PENALTY`` into the edit register. The base selects the launched trellis's two band flags a cycle ahead, by the next trellis index, into a register of that stage (``launch_flags``), so the halving select starts from flops at the start of the cycle. In the respin the penalty still reaches the edit adder through a MUX2 whose select comes through spare cells, about 2.9 ns after the clock at ss (review case R5.16), so the base's slack on that stage must carry it. In release 1.8 the respin meets setup at ss with +1.885 ns over the whole block (review case R5.17, run e12). The flop of the requirement's estimate is that register, and it is part of the base. It holds zero for the global trellis, whose flags are zero, and it loads ``read_flags``, so synthesis keeps it. The base places it beside the edit register after global placement, since in the base it only feeds ``read_flags`` and would otherwise stand by its own input logic, 640 um from the adder in this floorplan. A first trial that took the flags from the combinational select in the same cycle missed setup by 1.76 ns at ss (review case R3.1).

2:2 lockout
~~~~~~~~~~~

CONTROL bit 2, LOCKOUT_22, reset 0, bars both 2:2 states (20 and 21) from every trellis's best state. With the bit clear the respin behaves exactly as the base. The bit travels like every config bit: the ring keeps it in the register, copies it into the held word, and the core loads it into its shadow under the same load as the rest of the set. The decoder copies the shadow into its field set when a step starts, in the same cycle as PENALTY and the other field parameters. Those come from the set in force when the field started, while LOCKOUT_22 comes from the shadow at the step's start, so a transfer loaded between the start of field n and its step applies the lockout to step n, one field before its other parameters. A load in the same cycle as the step's start is seen from the next step. This saves two flops, and the bit is a product setting that is written once. The global trellis, whose flags are zero, is barred like the band trellises.

While the field set has the bit, every trellis treats states 20 and 21 as follows:

* Both always take the edit branch, ``e(20) = e(21) = 1``, so their new metrics are ``best + PENALTY + bm`` and stay within 126 of every other state, as in the base.
* The best-state search leaves them out. The quad of states 20 to 23 takes the better of 22 and 23.
* The tie rule applies only where the successor of the previous best is neither 20 nor 21. Otherwise the lowest index of the minimum wins.

Without the forced edit branch the two states, which can no longer become the best, would drift below it on 2:2 material until their metrics lay more than 128 from the best, and the modulo order would break once the bit is cleared (review case R3.2). Since no edit branch can come from a 2:2 state and both 2:2 states leave for the stored best at once, the traceback never stays in one across a step that had the bit. The last survivor word of a traceback holds the best state of the step before it, so once the bit has been in the field set for 33 consecutive steps and stays there, no decision names state 20 or 21. Before that, decisions can still describe fields stepped without it. After the bit is cleared at step C, decisions for the fields up to C - 2 still never name a 2:2 state, while field C - 1 may be decided as state 21 when state 20 is the best at step C.

The successor of the previous best can be a 2:2 state only at the first locked step, since every later step follows a best state that the search chose with the bit. The tie bar therefore acts at that step alone, and it is needed there. On 2:2 film whose last free step leaves state 20 as the best, state 21 can tie with the minimum at the first locked step, and without the bar the traceback at the 33rd locked step names it. The quad bar changes no best state while the forced edit branch holds. States 0 and 1 take the branch metrics of states 20 and 21, and their chosen predecessor metrics never exceed ``best + PENALTY``, so their new metrics are no higher, and a search that kept 20 and 21 would still find a lower index at the same minimum.

=======================  ==========================================================================
Event                    Effect on LOCKOUT_22
=======================  ==========================================================================
Ring reset alone         The register returns to 0. The held word and the core's shadow keep their
                         value until the next transfer, as for every config bit.
Core reset alone         The core's shadow returns to 0 and the field set keeps no value. The
                         restart transfer then loads the register's value before the first field
                         is accepted.
Transfer                 The core loads the bit with the rest of the set at a field boundary, and
                         the decoder uses it from the next step.
=======================  ==========================================================================

Spare cells taken
~~~~~~~~~~~~~~~~~

The layout stages take, for each new cell, the free spare of its kind nearest the logic that it joins, so the instances follow the base layout. The nets that the lockout cuts into are found by their function rather than their names: the stage simulates the D cones of named registers with the cells' Liberty functions against the RTL expression and takes the one net that computes it. A register that is a plain flop on a gated clock has no load enable in its D cone, so a load enable is also sought on the GATE pin of the register's clock gate, found from its clock pin back through the tree's buffers to the nearest gate copy. The held word's and the field set's load enables are taken from their gates in this way, and the same walk tells each spare flop's clock and whether its leaf is gated. The stages stop on a spare or a net that they cannot find. In the base layout of this revision they take the cells below. The hand-off's spare-cell map lists every spare, and for the respin the change, output net and distance of each one taken.

=======  ======================================================  =============================================
Change   Cells                                                   Use
=======  ======================================================  =============================================
Splice   6 MUX2, 9 NAND2, 9 INV                                  penalty bits 0 to 5 at the edit adder, both
                                                                 flags, select and its fanout, chains of
                                                                 inverters for bits 0, 2, 3 and 5
Lockout  4 scan flops, 9 MUX2, 4 NOR2, 11 NAND2, 15 INV          register, held word, shadow, field set, quad
                                                                 and edit gates, tie bar, read back and
                                                                 chains of inverters
=======  ======================================================  =============================================

==================  =====================  =================================  =========================
Flop                Holds                  Clock leaf                         Scan chain, position
==================  =====================  =================================  =========================
spare_g126_flop0    LOCKOUT_22 register    ring_clk, clknet_leaf_5_ring_clk   8, 85th from scan_in
spare_g126_flop1    held-word bit          ring_clk, clknet_leaf_5_ring_clk   8, 86th
spare_g035_flop0    core shadow            core_clk, clock_leaf_151_core_clk  4, 630th
spare_g107_flop0    field-set copy         core_clk, clock_leaf_59_core_clk   4, 259th
==================  =====================  =================================  =========================

The lockout takes 36 cells on release 1.9's base (43 on release 1.8's) against the requirement's estimate of 15 gates, for three reasons. The four registers take a MUX2 each for their load enables, the forced edit branch of states 20 and 21 and the quad take a MUX2 or an INV and a NOR2 each, and a MUX2 more for each further cluster of a gate's loads, the tie bar ten with the repeat of its match, and the read back six. The decoder spreads over the band and the row gaps in this floorplan, and the cells that the lockout joins stand up to 680 um apart, so the held word's bit and the field-set copy's bit cross the decoder through chains of spare inverters (16 cells in run e12), which keeps most hops of a 1x spare within about 120 um. Two 1x drivers of the base would not carry a new load that far: the CONTROL write enable takes an inverter beside its driver, and the first half of the CONTROL decode hands its loads to a MUX2. A NAND2 whose second input moves to its group's high tie serves as an inverter where it is nearer than a free INV. Each register takes the MUX2 of its own group for its load enable where it is free. The held word's bit shares its group with the LOCKOUT_22 register, so its MUX2 stands in the next group, about 100 um off.

The core shadow stands by the held-word flop and the shadow load, on the ring node's side of the decoder, and the field-set copy in the middle of its readers, the shadow and the nearest pin of the field set's load enable, a copy of the field set's clock gate. Only the shadow's bit and that enable then cross to the field-set copy, within about 200 um each. The copy drives the cluster of its readers nearest it when within 120 um, and every other cluster through an inverter beside it and an odd chain of inverters to the cluster: a pair alone left a 1x spare driving 380 um with an edge of 1.12 ns at ss (run e12). A read of CONTROL answers bit 2 through a MUX2 in front of the answer register, which selects the register where the base answers 0: its select is a NOR2 of the inverted read select and a NAND2 of the two halves of the CONTROL decode, and the register's bit reaches it through a pair of inverters. The NOR2 stands by the read select's pin nearest the mux and reaches the mux's select through a chain where it stands farther than 120 um, since the read select comes from an OR3 with nine loads beside it, which a branch of 200 um took to 1.06 ns.

Each spare's inputs are tied to its group's tie cell. The stages move only the inputs that a change uses to their new nets, and leave every other input tied. The LOCKOUT_22 register takes its reset pin from the nearest ring reset net of the ring node's registers, and the core shadow from the nearest core reset net of the core's shadows, each a net that reaches RESET_B pins alone. The held-word bit and the field-set copy keep their reset pins on the high tie, like the held word and the field set of the base. Every used flop keeps its clock leaf, its scan input and its scan output net, which is renamed for the bit it now holds and gains the functional loads. A stage that moves a net's loads leaves its scan path in place: a buffer that feeds a scan input and other loads stays on the net and only its other loads move, since behind a new mux it would cut its scan chain, as a hold buffer on PENALTY bit 0 did on the base of release 1.9 (run e13). Spare flops hang on ungated leaves of core_clk and ring_clk, so they see every edge. The held word and the field set of the base are plain flops behind their clock gates, and their copies load through their MUX2 on the same enable as those gates, in the same cycles. The transfer's exceptions are set between the clocks, so they cover the held-word bit without naming it.

Timing, hold and antennas
~~~~~~~~~~~~~~~~~~~~~~~~~

No buffer, diode or resized cell may be added, so every rule is met by the choice of spare and by routing. The base places the launch stage's flag register beside the edit register, and the splice's muxes stand at the adder's end of the repeater chains that carry PENALTY, so the select reaches them within about 150 um through a NAND2, a chain of one spare inverter for each half of the groups and a select INV beside each group of muxes. Where a bit's two muxes stand over 300 um apart, each is fed on its own, the far one from the strongest driver of its sense along the repair's chain, through a chain of inverters or a MUX2 as a buffer: a 1x repair buffer drove bit 4 to both of its muxes with an edge of 1.40 ns at ss on an earlier base, and bit 5's 1x register, with no stronger driver on its chain, 1.37 ns on the base of release 1.8 (run e12). A feed to both of a bit's muxes that no chain cuts over 150 um takes the free MUX2 nearest the muxes as a buffer, so that the driver carries one wire to it and the MUX2 the two branches: on the base of release 1.9 bit 3's 1x register drove its muxes 232 um off directly at 1.31 ns, and through a MUX2 beside the register at 1.43 ns (run e13). A hop that no chain of inverters cuts takes a spare MUX2, its select on the low tie, as a buffer where the stage asks for one, as on the held bit's way to the shadow, which takes a chain of two inverters on this base (run e12). A select with many loads is gated by a MUX2 for each cluster of its loads within 150 um, whose output has the sharpest edge of the spare cells; one with one or two loads by an INV and a NOR2 half way between its driver and its loads, which adds least delay on the best-state search. A 1x spare at ss keeps its output within the 1.0 ns slew limit up to about 70 fF (a NOR2 or XOR2 to about 35 fF), which is why long nets are repeated. A chain starts from the pin of the net nearest its end, and is left out where the free spares would not cut its longest hop by a quarter, since a chain that wanders round taken spares only adds wire. Hops of up to 120 um count as equal, and a chain may be at most half as long again as the straight way and 50 um more: the chain with the least longest hop took PENALTY bit 0 through eight inverters and 635 um on the base of release 1.6, and used the spares that the lockout needed (run e10). A 1x driver of the base is not given a far load. The shadow load comes from the strongest driver of its sense, a register's load enable from a 1x driver more than 100 um off takes an inverter beside the driver's nearest pin, and a decode half from a 1x gate hands its loads to a MUX2 among them, since the NOR2B of the CONTROL decode went from 0.54 to 1.34 ns with a branch of 120 um. Hold is met by distance: every new flop input comes from another flop through at least one spare and tens of microns of wire, and the config bit crosses between the clocks under the transfer's timing exception like the held word. Antennas are repaired by the router with metal bridges, never with diodes. The respin is signed off to the same limits as the base, and any miss stays listed with its figure.

100 MHz grade
-------------

The grade is the base at 100 MHz: the same RTL, outline, pin places, memories, floorplan and scripts, closed at a core_clk period of 10.0 ns in a build of its own, so that the top can place either grade in the same slot. Its inputs differ from the base's in the period and the port shares alone, which one constraints file of the grade holds for the flow, synthesis and sign-off. The late changes are cut on the 82.5 MHz base only.

Budgets at 10.0 ns
~~~~~~~~~~~~~~~~~~

=============================  =====================================  ==========================
Budget                         100 MHz grade                          82.5 MHz base
=============================  =====================================  ==========================
core_clk period                10.0 ns                                12.12 ns
Setup uncertainty, hold        0.36 ns, 0.05 ns                       the same
Derate (OCV)                   5 % on cells and wires, 10 % on the    the same
                               memories, whose views are typical
Left for a path at ss          about 9.2 ns, and with the base's      about 11.2 ns, eight
                               1.6 ns of flop and wire, six levels
                               of 1.2 ns (a full adder or a mux4)
West ports (DMA)               4.0 ns in and out (40 %), 6.0 ns of    4.8 ns, 7.3 ns of the
                               the period left                        period left
East ports (encoder)           5.0 ns in and out (50 %), 5.0 ns of    6.0 ns, 6.1 ns of the
                               the period left                        period left
Ring ports, ring_clk           20.0 ns of 50 ns                       the same
Scan shift                     40 ns, ports at 40 %                   the same
Crossings, asynchronous pins   10.0 ns, one period                    12.0 ns
Clock insertion, skew          at most 3.2 ns at ss, 0.7 ns           the same
Clock stages                   the budgets of the clock tree table,   the same
                               aim 30 ps inside each
Hold at ff                     at least 0, aim +0.1 ns; repair        the same
                               margin 0.22 ns
Power at the workload          at most 65 mW                          50.56 mW (release 1.9)
IR drop                        under 3 %                              the same
=============================  =====================================  ==========================

Port budgets count from the mean clock arrival at the registers, as in the base. The clock gates' enables, the memory pins and the reset recovery checks are timed at the period like any register path. Function mode holds scan_en and test_mode at 0; scan_en's switching is checked at the shift period, which the grade keeps.

Release 1.6 at 10.0 ns
~~~~~~~~~~~~~~~~~~~~~~

Release 1.6's routed base, timed at 10.0 ns with the grade's port shares and no other change (run h1, ``make timing-classes TIMING_SDC=constraints/ivtc_100_func.sdc``), fails no endpoint: setup +0.059 ns at ss with the flow's extracted wires, +0.060 ns with sign-off's, and hold +0.182 ns at ff. The classes within 0.5 ns, and their causes from the paths:

===================  ======  ===========  =================================================================
Class                Worst   Within 0.5   Cause
===================  ======  ===========  =================================================================
u_acc registers      +0.059  46           logic depth: the band sums' 32-bit adds ripple through seven full
                                          adders of 0.77 ns each, as synthesis mapped them for 12.12 ns
u_rpath registers    +0.085  5            logic depth: the mix into the output pixel
u_dec registers      +0.185  17           logic depth: the band sums into the level sum
u_det registers      +0.250  5            logic depth: the differences of the measure stage
===================  ======  ===========  =================================================================

Every other class keeps more than 0.9 ns: the encoder's ready input +0.997 ns (the encoder's budget took 1.12 ns of the 2.12 ns that the period lost; the ready fans out to the skid buffer and the output registers beside the east pins), the encoder outputs +1.033 ns, the memory pins +1.037 ns (an address from u_acc's kind register into D1), the DMA inputs +1.450 ns, the gates' enables +1.700 ns, register paths of the command queue +1.972 ns, the DMA outputs +2.643 ns, reset recovery +2.861 ns (the synchronized reset's buffer tree), the test pins over 3.3 ns and the crossings +8.106 ns under their 10.0 ns bound. Hold does not depend on the period; its worst endpoints are the scan outputs and scan inputs, as in the base.

Plan
~~~~

- Synthesis at the grade's period, so that the mapper builds the adders and muxes of the four register classes for 10.0 ns. Its estimate meets 10.0 ns with 0.01 ns to spare, with 17,688 cells against the base's 17,641 (release 1.8).
- The same floorplan and flow: outline, band, channels, keep-outs, pin places and layers, memory places and orientations, tree structure and stage budgets, spare groups (4.0 % of the logic area within 150 um of every logic cell), scan chains, test-net trees and the hold margin, all as in the base.
- The wire stage of every revision after the flow's finish (section Floorplan), which routes again alone the nets that the router took round S's pin channel.
- A class that still fails after three recorded physical attempts stands in the pending list with its best figure, beside the RTL change that would close it.
