IVTC interface specification
============================

The block takes detection and reconstruction streams from the frame-store DMA, returns pairing commands to it and sends output pixels to the encoder, all on core_clk, and is configured over a register ring on ring_clk. The function behind the ports is in the block specification, and a testbench can be written from the two.

Ports
-----

Every stream uses valid and ready. A transfer takes place at a rising edge of core_clk where both are high. Valid, once high, and its data stay until the transfer. Every output is driven by a flop and every input is captured in a flop next to its pin.

=====================  ====  =====  =========  ==============================================================
Port                   Dir   Width  Clock      Meaning
=====================  ====  =====  =========  ==============================================================
``core_clk``           in    1                 core clock, 82.5 MHz
``core_rst_n``         in    1                 core reset, asserted low, asynchronous
``ring_clk``           in    1                 ring clock, 20 MHz, asynchronous to core_clk
``ring_rst_n``         in    1                 ring reset, asserted low, asynchronous
``det_in_valid``       in    1      core_clk   detection triple valid
``det_in_ready``       out   1      core_clk   detection triple accepted
``det_in_data``        in    30     core_clk   luma of fields n (29:20), n-1 (19:10), n-2 (9:0)
``det_in_sof``         in    1      core_clk   first sample of a field
``det_in_eol``         in    1      core_clk   last sample of a line
``det_in_top``         in    1      core_clk   with sof: field n is a top field
``rec_in_valid``       in    1      core_clk   reconstructor transfer valid
``rec_in_ready``       out   1      core_clk   reconstructor transfer accepted
``rec_in_data``        in    40     core_clk   two pixels, the first in 19:0 (each luma 19:10, chroma 9:0)
``rec_in_sof``         in    1      core_clk   first transfer of a frame
``rec_in_eol``         in    1      core_clk   last transfer of a line
``cmd_out_valid``      out   1      core_clk   pairing command valid
``cmd_out_ready``      in    1      core_clk   pairing command taken
``cmd_out_data``       out   16     core_clk   pairing command
``enc_out_valid``      out   1      core_clk   output pixel valid
``enc_out_ready``      in    1      core_clk   output pixel taken
``enc_out_data``       out   20     core_clk   output pixel, luma 19:10, chroma 9:0
``enc_out_sof``        out   1      core_clk   first pixel of a frame
``enc_out_eol``        out   1      core_clk   last pixel of a line
``ring_in_valid``      in    1      ring_clk   ring word valid
``ring_in_data``       in    32     ring_clk   ring word
``ring_out_valid``     out   1      ring_clk   ring word valid
``ring_out_data``      out   32     ring_clk   ring word
``scan_en``            in    1                 scan shift enable, 0 in function mode
``test_mode``          in    1                 bypasses reset synchronizers
``scan_in``            in    9                 scan chain inputs
``scan_out``           out   9                 scan chain outputs
=====================  ====  =====  =========  ==============================================================

Every ready is low while the logic behind it is in reset. ``cmd_out_valid`` and ``enc_out_valid`` are low in reset.

Detection stream
----------------

The DMA sends fields n, n-1 and n-2 side by side, line-aligned by line number, one luma sample of each per transfer. Fields start with ``det_in_sof`` and lines end with ``det_in_eol``. ``det_in_top`` is read only with ``det_in_sof``. The block accepts one transfer per cycle while it is running. ``det_in_ready`` is low:

* in core reset, and after it until the first config transfer has loaded the shadows;
* for a cycle or two when a config load is due at a field boundary, so that the load comes before the next field's first sample (the input buffer often absorbs this without lowering ready);
* while the signature-store interlock holds the next field's band 0 until the decoder has read the previous field;
* while the zero words of bands that a field did not reach are written;
* while a completed band waits for the previous band's copy to be written (only for bands of fewer than about 30 decimated samples);
* for one cycle after each line that ends after exactly two samples.

The reference figures are FIELD_HEIGHT lines per field and LINE_LENGTH samples per line. Samples past LINE_LENGTH in a line, and lines past FIELD_HEIGHT before the next ``det_in_sof``, are accepted and dropped. A ``det_in_sof`` inside a field ends the field early and sets EARLY_SOF.

Pairing command
---------------

One command per output frame, 32 fields after the frame's current field was received.

=======  ==============================================================
Bits     Field
=======  ==============================================================
11:0     current field number n, mod 4096, counted from 0 at the first field after a core reset
12       field n is a top field
14:13    cadence: 0 3:2, 1 2:3:3:2, 2 2:2, 3 video
15       at least one region is interpolated
=======  ==============================================================

The paired field is always n - 1. ``cmd_out`` and the reconstructor's mask queue each hold four commands. When the DMA does not take commands, the decoder waits, the signature store fills and ``det_in_ready`` eventually falls. The DMA may have at most four frames outstanding.

Reconstruction stream
---------------------

For each command, in order, the DMA sends one frame on ``rec_in``, beginning with ``rec_in_sof``. Output line j (0 to 2 FIELD_HEIGHT - 1) is sent as follows, where a current-field line is one whose parity matches field n's (even lines when bit 12 of the command is set).

=================  =====================================================================
Line               Transfers
=================  =====================================================================
current            the current-field line, W/2 transfers for W pixels
missing            paired-field word and current-field word alternately, W transfers;
                   the current-field line is the one below, or for the last line of a
                   top-field frame the last current-field line again
=================  =====================================================================

The last transfer of every line has ``rec_in_eol`` set. The DMA must not offer a frame's ``rec_in_sof`` before its command has been offered on ``cmd_out``. After 2 FIELD_HEIGHT lines (FIELD_HEIGHT in force at its ``rec_in_sof``), transfers are accepted and dropped until the next ``rec_in_sof``. A ``rec_in_sof`` before the frame is complete starts the next frame. Which pixels of a line that it cuts short leave is not defined. After a core reset, transfers are accepted and dropped until the first new command is offered on ``cmd_out``, so that frames commanded before the reset cannot take the masks of later commands.

``enc_out`` gives every pixel of every output line in order, ``enc_out_sof`` on the first pixel of the frame and ``enc_out_eol`` on the last pixel of each line. While ``enc_out_ready`` is high the block gives one pixel per cycle once its input keeps up, and its first pixel of a transfer leaves at most 8 cycles after that transfer. When a pixel is offered and ``enc_out_ready`` is low, the block holds its output and lowers ``rec_in_ready`` within two cycles. ``enc_out_valid`` never waits for ``enc_out_ready``.

Register ring
-------------

The ring is a chain of nodes on ring_clk. Each word passes a node through an input register and an output register, so a word presented at one ring_clk edge leaves two edges later.

=======  ==============================================================
Bits     Field
=======  ==============================================================
31       RESPONSE: set by the node that answered
30       WRITE: 1 write, 0 read
29       ERROR: set in the answer to a refused or unknown access
28:24    NODE: the IVTC node is 9
23:16    ADDRESS
15:0     DATA: write data, or read data in the answer
=======  ==============================================================

A word with RESPONSE clear and NODE equal to 9 is answered: it leaves with RESPONSE set, and for a read with DATA replaced by the register. A write that is taken leaves with its DATA unchanged. An answer keeps every other bit of its request. A write to a config register (CONTROL to HYSTERESIS) while a transfer is pending is refused: no register changes, and the answer has ERROR set and DATA unchanged. Writes to read-only or unknown addresses, and reads of unknown addresses, answer with ERROR set and DATA 0. All other words pass unchanged. ``ring_out_valid`` is low while the ring is in reset.

Registers
~~~~~~~~~

=======  ======================  ====  =======  =============================================================
Address  Name                    Bits  Reset    Meaning
=======  ======================  ====  =======  =============================================================
0x00     ID                      16    0x1C24   read only
0x01     CONTROL                 3     0x2      bit 0 COMMIT (write 1 starts a transfer, reads 0), bit 1 FILM_ENABLE, bit 2 LOCKOUT_22 (respin only)
0x02     LINE_LENGTH             11    1920     input samples per detection line, 0 means 2048
0x03     FIELD_HEIGHT            11    540      lines per field, 0 means 2048
0x04     BAND_HEIGHT             10    68       lines per band, 0 means 1024
0x05     COLUMN_WIDTH            10    160      decimated samples per column, 0 means 1024
0x06     MOTION_THRESH           8     16       difference above which a sample counts as motion
0x07     REGION_THRESH           16    64       region flag when comb sum >> 8 exceeds it
0x08     BAND_THRESH             16    256      band flag when band comb sum >> 8 exceeds it
0x09     PENALTY                 6     24       edit-branch penalty
0x0A     VIDEO_COST              6     20       branch metric of the video states
0x0B     SHIFT                   13    0x0F0C   bits 4:0 BAND_SHIFT, bits 12:8 GLOBAL_SHIFT
0x0C     HYSTERESIS              2     2        disagreeing frames before a region changes
0x10     STATUS                  3     —        bit 0 CORE_IN_RESET, bit 1 PENDING, bit 2 EARLY_SOF
0x11     DECISION                16    0        bits 4:0 last decided global state g, 22 or 23 by field parity while FILM_ENABLE is 0, 15:8 bands with both flags
0x12     FIELD_COUNT             16    0        fields stepped since the core reset, mod 65536
0x13     ACTIVE_FIELD_HEIGHT     11    540      the core's FIELD_HEIGHT shadow
0x14     ACTIVE_BAND_HEIGHT      10    68       the core's BAND_HEIGHT shadow
=======  ======================  ====  =======  =============================================================

Unused bits read 0. The config registers (0x01 to 0x0C) reach the core only through a transfer. Writing CONTROL with COMMIT set starts one: the ring copies every config register into a held word, raises its request, and shows PENDING until the handshake has returned to idle. The core loads the word at the next field boundary, or at once while no field is in progress. FILM_ENABLE written together with COMMIT is part of that transfer.

LOCKOUT_22 exists only in the respin, where it bars the 2:2 states from the decoder's best-state search (see the specification, Metal-only respin). It travels to the core like FILM_ENABLE, and written together with COMMIT it is part of that transfer, since the held word is copied on the ring_clk edge after the write. Unlike the other config bits, the decoder takes it from the core's shadow when a step starts, so a load between a field's start and its step applies it one field early. It resets to 0 with the ring, and the core keeps the bit it last loaded until the next transfer, so CONTROL must be written again after a ring reset alone. In the base it reads 0 and writing it has no effect.

After a core reset alone, the ring starts the restart transfer at the 3rd ring_clk edge after ``core_rst_n`` rises, and PENDING shows from that edge. The node judges a word against the registers as they stand after the edge at which it enters, and takes a write at the next edge. A config write that enters up to the 2nd edge is therefore taken up to the 3rd and is part of the restart transfer; one that enters at the 3rd edge or later sees PENDING and is refused until PENDING clears. If a transfer is pending when core_rst_n falls, PENDING stays set until it has completed after the release, reads 0 at one edge, and the restart transfer starts at the next edge; config writes are refused until then, except one that enters at that edge, which is part of the restart transfer. When both resets overlap, one restart transfer starts after the later release.

Status registers 0x10 to 0x14 are refreshed by a continuous status transfer from the core. CORE_IN_RESET and PENDING are ring-domain flags and are current. EARLY_SOF is sticky in the core until the core is reset. DECISION, FIELD_COUNT and the active registers return to their reset values while the core is in reset.

Each round of the status transfer takes the core's EARLY_SOF, DECISION, FIELD_COUNT and active values together and loads them into the ring's registers at one ring_clk edge. A round passes four two-flop synchronizers. At the nominal clocks the core's part of each turn (three core_clk cycles, 36.4 ns) fits within one ring_clk cycle, so a round takes six ring_clk cycles (300 ns). A synchronizer that resolves late adds an edge of its own clock, and a round then takes up to nine cycles.

A read shows a change from one of the rising ring_clk edges below, counted after the core_clk edge that made the change, or after the edge at which the ring side of the transfer left its last reset if that is later. The answer to a read gives the registers as they stand after the edge at which its word enters the node. CORE_IN_RESET is read at the edge after its word enters. EARLY_SOF changes when the early ``det_in_sof`` is framed, which follows its transfer by as long as detection is held.

==================================  ==========  =========
Synchronizers                       Earliest    Latest
==================================  ==========  =========
none resolves late                  3rd edge    9th edge
any may resolve late                3rd edge    14th edge
==================================  ==========  =========

The earliest edge is the two synchronizer flops and the load. The latest is a change that just misses the core's capture of one round and is carried by the next.

A ring reset clears the status registers and the ring side of the handshake, and the node leaves reset at the second ring_clk edge after ring_rst_n rises. Words that enter at the first two edges are lost. No round can load before the third edge after that, so the first two words that the node answers read the reset values. The core side is not reset. Its round in progress ends against the cleared acknowledge, and the following rounds carry the current values within the window above.

A core reset clears both sides of the handshake. The ring side enters reset as soon as core_rst_n falls and leaves it at the second ring_clk edge after core_rst_n rises, so the first round after the reset starts from idle on both sides and no acknowledge from before the reset can answer the core's first request.

Contention and ordering
-----------------------

=============================================  =====================================================================
Case                                           Outcome
=============================================  =====================================================================
Ring write to a config register while pending  refused with ERROR and no change, to be retried after PENDING clears
COMMIT while pending                           refused with ERROR like any config write
Commit near a field boundary                   the whole new set applies from the first field that starts after the load, and a field in progress keeps the old set
Signature store port                           band writes and decoder reads never share a cycle, because band 0 of the next field waits for the decoder with ``det_in_ready`` low
512x32 port 0: survivor and history writes     made by one sequencer in a fixed order: survivors, then history
512x32 port 1: traceback and history reads     made by the same sequencer: traceback, then history
Both queues full when a decision is ready      the decision waits and no command is dropped
``enc_out_ready`` low                          output held, ``rec_in_ready`` low within two cycles of a stalled pixel, no pixel lost
``cmd_out_ready`` low                          command held, later commands queued, then the decoder waits
Core reset during a frame                      output stops at once, and old frames on ``rec_in`` are dropped until the first new command
Ring reset during a pending transfer           request drops, a load already under way takes one whole set, and otherwise the shadows are kept; a restart transfer that the core has not acknowledged starts again after the reset
Core reset during a pending transfer           the transfer completes after the reset, PENDING reads 0 at one edge, and the ring starts the restart transfer at the next
=============================================  =====================================================================
