.. ============================================================================
.. interface.rst  Ports, registers, resets and flow control
.. ============================================================================

=====================================
Lipari-DEMAP interface specification
=====================================

1. Ports
========

``lipari_demap`` has two clocks. ``clk`` (1.0 GHz) runs every datapath and
memory register, and ``hclk`` (250 MHz, asynchronous to ``clk``) runs the
AHB-Lite register file. All ports are sampled or driven on the rising edge of
their clock. The ports are listed below.

==============  =====  ======  ======  ==================================================
Port            Dir    Width   Clock   Function
==============  =====  ======  ======  ==================================================
clk             in     1               core clock
rst_n           in     1       async   core reset, active low
hclk            in     1               register clock
hresetn         in     1       async   register reset, active low
sym_valid       in     1       clk     a symbol is present
sym_sof         in     1       clk     first symbol of a frame
sym_i           in     12      clk     in-phase sample, two's complement
sym_q           in     12      clk     quadrature sample, two's complement
sym_modcod      in     8       clk     PLS code of the frame, sampled with sym_sof
sym_noise       in     16      clk     noise scale of the frame, sampled with sym_sof
llr_valid       out    1       clk     an LLR beat is present
llr_ready       in     1       clk     the decoder takes the beat
llr_data        out    120     clk     24 LLRs, LLR k in bits 5k+4:5k
llr_sof         out    1       clk     first beat of a frame
llr_eof         out    1       clk     last beat of a frame
llr_modcod      out    8       clk     PLS code of the frame, bit 0 cleared
hsel            in     1       hclk    AHB-Lite slave select
haddr           in     12      hclk    byte address
htrans          in     2       hclk    transfer type
hwrite          in     1       hclk    write transfer
hsize           in     3       hclk    transfer size
hwdata          in     32      hclk    write data
hready          in     1       hclk    bus ready
hreadyout       out    1       hclk    slave ready
hresp           out    1       hclk    response, 1 for ERROR
hrdata          out    32      hclk    read data
scan_en         in     1               scan shift enable, 0 in functional mode
scan_mode       in     1               test mode, 0 in functional mode
scan_in         in     16              scan chain inputs
scan_out        out    16              scan chain outputs
==============  =====  ======  ======  ==================================================

``scan_out`` is tied low in the RTL and is driven by the scan chains that are
stitched in the layout. Chains 0 to 14 hold ``clk`` registers and chain 15
holds ``hclk`` registers.

2. Symbol input
===============

A symbol is captured at a rising edge of ``clk`` where ``sym_valid`` is high.
There is no back-pressure on the input. ``sym_modcod`` and ``sym_noise`` are
sampled only with ``sym_sof``. ``sym_sof``, ``sym_i``, ``sym_q``,
``sym_modcod`` and ``sym_noise`` are ignored while ``sym_valid`` is low.

A captured symbol with ``sym_sof`` high starts a frame. If its code is
supported, the frame is supported and its length is the frame length in
symbols of the MODCOD table. A supported frame is complete at its last symbol.
The rules for other symbols are given below, in order of precedence.

=======================================  ==================================================
Captured symbol                          Outcome
=======================================  ==================================================
sym_sof high, supported frame open       the open frame is truncated and discarded
                                         (FRAMES_TRUNCATED + 1), then the new frame starts
sym_sof high, unsupported code           no frame is open afterwards (FRAMES_UNSUPPORTED + 1,
                                         SYMBOLS_IGNORED + 1). The code takes no buffer,
                                         gives no output and leaves the tracker as it was
sym_sof low, supported frame open        the next symbol of that frame
sym_sof low, no supported frame open     ignored (SYMBOLS_IGNORED + 1)
=======================================  ==================================================

"No supported frame open" covers the time after a complete frame, after an
unsupported code, and after a core reset before the first ``sym_sof``.
After a core reset the core also ignores every captured symbol, ``sym_sof``
included and whatever its code, until it holds the configuration of the
registers (section 6). These symbols count in SYMBOLS_IGNORED only.
A truncated frame never appears on the ``llr_`` port. Symbols between a
complete frame and the next ``sym_sof`` are ignored.

3. LLR output
=============

A beat moves when ``llr_valid`` and ``llr_ready`` are both high at a rising
edge of ``clk``. Each frame that is not truncated or dropped leaves as exactly
2,700 beats, beat g being buffer word g of the frame (section 2.3 of the block
specification). ``llr_sof`` is high on beat 0 and ``llr_eof`` on beat 2,699.
``llr_modcod`` holds the frame's PLS code with bit 0 cleared on every beat of
the frame. Frames leave in the order in which their first symbols arrived.
Once ``llr_valid`` is high it stays high, with the same beat, until the beat
moves. While ``llr_valid`` is low, ``llr_data``, ``llr_sof``, ``llr_eof`` and
``llr_modcod`` are zero. With ``llr_ready`` held high a frame's 2,700 beats
leave in 2,700 consecutive cycles.

4. Frame buffers and drops
==========================

A frame fills one of two frame buffers while the frame before it drains from
the other. A buffer is free when it holds no frame still to be read. A frame
is given a buffer when its first buffer word is due to be written, not at its
first symbol. If both buffers then hold frames still to be read, the whole
frame is dropped, none of it leaves on ``llr_``, and FRAMES_DROPPED is
incremented. A buffer whose frame was truncated is free at once. A buffer is
free again once the last word of its frame has been read out of the SRAM.

While 256APSK frames arrive back to back, the LDPC decoder may hold
``llr_ready`` low for ``STALL_LIMIT`` cycles in every frame without any
loss, for any number of frames. This is the drain's own bound of 8,100 -
2,700 cycles. One cycle more in every frame uses up the slack of the buffer
hand-over and drops exactly one frame within about 15 frames. A single
stall, with no stall in the frames around it, may last up to
``SINGLE_STALL_LIMIT`` cycles. One cycle more keeps the stalled frame's
buffer until after the second frame behind it has asked for one. That frame
alone is dropped (FRAMES_DROPPED is incremented), and every other frame
leaves whole and in order. A stall that starts with five beats or fewer of a
frame left does not hold its buffer, because its last word has then been
read. For both limits, a stall of N cycles holds ``llr_ready`` low at N
consecutive ``clk`` edges, from the first edge at which beat 0 is valid. The
figures are given in section 8.

5. Registers
============

The register file is an AHB-Lite slave on ``hclk``. Registers are 32 bits
wide at word addresses. Accesses with ``hsize`` other than 2 (word), and
accesses to addresses not listed, get a two-cycle ERROR response and have no
effect. Writes to read-only registers are ignored with an OKAY response.
A read of SNAPSHOT returns zero with an OKAY response. Every transfer
completes without wait states, apart from the two cycles of an ERROR and an
address phase sampled at the register file's e1 or e2 (section 6).
Reserved bits read as zero. Outside a read data phase ``hrdata`` is zero.
A word address with ``haddr[1:0]`` other than 0 also gets an ERROR response,
and a BUSY transfer is treated as IDLE.

==========  ==================  ======  ============  ===================================================
Address     Name                Access  Reset         Fields
==========  ==================  ======  ============  ===================================================
0x000       ID                  RO      see 5.3       [31:16] BLOCK, [15:8] RELEASE, [7:0] REVISION
0x004       TRACK_GAIN          RW      0x0000_1010   [7:0] RADIUS_GAIN (GR), [15:8] PHASE_GAIN (GP)
0x008       CLIP                RW      0x0CCC_CCCC   4-bit clip level per order class, class c in [4c+3:4c]
0x00C       STATUS              RO      see 5.1       [0] CORE_READY, [1] CONFIG_BUSY, [2] SNAPSHOT_BUSY
0x010       SNAPSHOT            WO      0             write 1 to bit 0 to take a counter snapshot
0x020       FRAMES_OUT          RO      0             frames whose last beat has left
0x024       FRAMES_DROPPED      RO      0             frames dropped for want of a buffer
0x028       FRAMES_TRUNCATED    RO      0             supported frames cut short by sym_sof
0x02C       FRAMES_UNSUPPORTED  RO      0             sym_sof with an unsupported code
0x030       SYMBOLS_IGNORED     RO      0             captured symbols outside supported frames
==========  ==================  ======  ============  ===================================================

The order classes are QPSK 0, 8PSK 1, 16APSK 2, 32APSK 3, 64APSK 4,
128APSK 5 and 256APSK 6. Bits 31 to 28 of CLIP are reserved.

The reset gains (0x10) are the ones measured to meet every bound of the
demapping-quality run at every operating point (section 3.7 of the block
specification). At the largest gains (0xFF) the followed phases wander by
up to 51.7 LSBs against the 16-LSB bound, and 0.144% of the LLR signs of
32APSK 3/4 differ from max-log at 12.73 dB, so gains above 0x10 are for
acquisition at light noise and must be brought back to 0x10 or less near
threshold. Gains between 0x10 and 0xFF were not measured. A gain of 0
holds every ring.

5.1 Configuration transfer
--------------------------

TRACK_GAIN and CLIP are the configuration. A write updates the register at
once, so a read returns the new value. The configuration is then carried to
the core by a four-phase level handshake, which takes the values as they are
when the transfer starts. A write during a transfer is carried by a further
transfer that follows it. STATUS.CONFIG_BUSY is high from a write until the
core holds the values read back, and while the core is in reset. The core
applies its copy from the next ``sym_sof``, so a frame uses one
configuration throughout. The transfers that follow a reset also set
CONFIG_BUSY. After a bus reset STATUS reads 0x0000_0002. From the fourth
``hclk`` edge after the release (e4, section 6) CORE_READY shows the core's
state again (0x0000_0003 with the core out of reset), and CONFIG_BUSY stays
high until the first transfer has completed. A core reset, however short,
makes the core side ask for the configuration again, and the core copies
load the held values from the next transfer. A frame whose ``sym_sof`` comes
40 ``hclk`` cycles or more after the last write, with the core out of reset,
uses the written values. The 40 cycles run from the ``hclk`` edge that ends
the write's data phase to the ``clk`` edge that captures the ``sym_sof``.

5.2 Counters and snapshots
--------------------------

The counters count in the ``clk`` domain, are 32 bits wide and are cleared
by a core reset. FRAMES_OUT wraps in every revision. The four error counters
wrap in the base and the I/O ECO revision, and saturate in the metal
revision ``lipari_demap_meco``, where a counter that reaches 0xFFFF_FFFF
holds that value until a core reset. The behaviour of each counter is
listed below.

===================  ==================================  ==================
Counter              lipari_demap, lipari_demap_eco      lipari_demap_meco
===================  ==================================  ==================
FRAMES_OUT           wraps                               wraps
FRAMES_DROPPED       wraps                               saturates
FRAMES_TRUNCATED     wraps                               saturates
FRAMES_UNSUPPORTED   wraps                               saturates
SYMBOLS_IGNORED      wraps                               saturates
===================  ==================================  ==================

FRAMES_OUT is read as the difference of two snapshots modulo 2^32, which
stays exact across a wrap. An error counter is read as a total, and one that
wraps reads as fewer errors than occurred. SYMBOLS_IGNORED can count in
every cycle, so in the base and the I/O ECO revision it can wrap in 4.3 s.
Software tells the metal revision from the others by the REVISION field of
ID (section 5.3).

Writing 1 to SNAPSHOT.0 copies all five counters at one instant into the
snapshot that the counter registers read. The delay from an event at the
ports to its count is not specified.
STATUS.SNAPSHOT_BUSY is high until the copy can be read. A SNAPSHOT write
while a snapshot is busy is ignored. A read during a snapshot returns the
previous snapshot. Counter registers read zero while STATUS.CORE_READY is low,
and after a bus reset until the first snapshot has completed.
A snapshot requested while the core is in reset completes after the core
leaves reset, with every counter at zero. The snapshot held on the ``hclk`` side has no reset, so a core
reset during a snapshot never tears a read. A snapshot taken while a counter
is saturated reads 0xFFFF_FFFF for that counter. Once a core reset ends, the
counter registers read the last snapshot taken before it, until a new
snapshot completes, so software takes a snapshot after every core reset.

5.3 Identification
------------------

ID names the block, its release and its revision. Its fields are listed
below.

=======  ========  ==============================================================
Bits     Field     Content
=======  ========  ==============================================================
31:16    BLOCK     0x4C50 (``LP`` in ASCII)
15:8     RELEASE   release code, 0x12 for release 1.2
7:0      REVISION  revision field, set by tie cells that a metal change can swap
=======  ========  ==============================================================

The value of each release and revision is given below.

=======  ==================================  ============
Release  Revision                            ID
=======  ==================================  ============
1.0      lipari_demap, lipari_demap_eco      0x4C50_0100
1.1      lipari_demap, lipari_demap_eco      0x4C50_0100
1.2      lipari_demap (base)                 0x4C50_1200
1.2      lipari_demap_eco (I/O ECO)          0x4C50_1200
1.2      lipari_demap_meco (metal revision)  0x4C50_1201
=======  ==================================  ============

Releases 1.0 and 1.1 read the same value, so software cannot tell them
apart by ID. The base and the I/O ECO revision of a release have the same
function and read the same value. REVISION is read together with RELEASE:
in release 0x12, a REVISION of 0x01 means that the error counters saturate
(section 5.2).

6. Resets
=========

``rst_n`` and ``hresetn`` are asserted asynchronously and released through a
two-stage synchronizer in their own domain. The table gives what each reset
does on its own.

===========================  ======================================================================
Event                        Outcome
===========================  ======================================================================
rst_n asserted               llr_valid is low from the third rising edge of clk after rst_n falls.
                             The constraints bound the wire into the core reset synchronizer to
                             less than one clk cycle and time the reset tree from its second stage
                             as one clk cycle, which with the stage's clear delay give that edge
                             (``runs/reset_timing.rst``). Until that edge the port may still
                             present its beat, and the beat may move. The pipeline, both frame
                             buffers and the counters are cleared and every frame in flight is
                             lost. The tracker restarts at its next supported frame.
rst_n released               Let e1 be the first rising edge of clk after rst_n rises. Symbols at
                             e1 and e2 are ignored and not counted. From e3 on symbols are
                             captured, and a ``sym_sof`` starts a frame once the core holds the
                             configuration (below). STATUS.CORE_READY rises.
hresetn asserted             hreadyout is high, no register is written, and the registers return
                             to their reset values. The core keeps its configuration.
hresetn released             Let e1 be the first rising edge of hclk after hresetn rises. An
                             address phase sampled at e1 or e2 is held with wait states and
                             completes normally once the register file leaves reset. Address
                             phases from e3 on are taken at once.
===========================  ======================================================================

At power-up, ``rst_n`` and ``hresetn`` must both be held low until each clock
has given at least two rising edges. After power-up either clock may stop
while the other runs. A configuration transfer or a snapshot then waits for
it and completes once it runs again. If ``hclk`` is stopped when a core reset
ends, the core ignores symbols until C (below), which comes within 12 ``hclk``
cycles of ``hclk`` running again.

After either reset ends, the core runs with the values that the registers read
back, from the next ``sym_sof`` (section 5.1). The register side sends one
transfer when it leaves reset and another when it sees that the core has been
reset. The handshake captures only on a rising request, and a reset only ever
lowers a request, so a reset on either side never starts a transfer.

A core reset leaves the core without a configuration until a transfer that
started after the reset was asserted has loaded its copies, at a clk edge C.
A symbol captured before C is ignored, and the first ``sym_sof`` captured at or
after C starts a frame with the values that the registers read back. The
following bounds hold with ``hclk`` running.

==========================================  =================================================
Case                                        Edge C
==========================================  =================================================
rst_n low for at least 6 hclk cycles,       C = e1, so a ``sym_sof`` at e3 starts a frame
register file out of reset
rst_n low for less than one hclk cycle      C comes at least 8 clk cycles after e1, so a
                                            frame starting at e3 is ignored whole
any reset                                   C comes at most 24 clk cycles after e1, and at
                                            most 6 hclk cycles after the register file's
                                            own e1, whichever is later
==========================================  =================================================

The hclk side sees a core reset through a flag that the core sets in reset
and clears only with a capture, so a reset pulse shorter than an ``hclk``
period still brings a transfer. The reset of either side never tears a
transfer. The configuration is held for the transfer in an ``hclk`` register
without reset, and the counters for a snapshot in a ``clk`` register without
reset, each loaded only when a transfer starts. A reset after power-up
therefore needs no minimum width for a capture under way. The counters and
the snapshot capture see the core reset through one register, one cycle
after the rest of the core, so that a capture and the clearing of the
counters never meet at an edge where the asynchronous assertion reaches only
some of their bits.

7. Test mode
============

In scan shift, ``scan_en`` and ``scan_mode`` are held at 1 and both clocks run
at 100 MHz. ``scan_mode`` makes the reset synchronizers transparent to their
input pins and enables every clock gate through its test input. Chains never
mix the two clocks, and no chain ends on a synchronizer's first stage. In
functional mode both are 0.

8. Measured figures
===================

The following figures hold for the RTL. LATENCY is the depth of the demapper
pipeline, and L follows from it. The stall limits were measured, and the
testbench's ``stall`` run tests STALL_LIMIT and SINGLE_STALL_LIMIT, each with
one cycle past it.

=====================  ======  ==========================================================
Figure                 Value   Meaning
=====================  ======  ==========================================================
LATENCY                23      cycles from a captured symbol to its LLRs at the packer
L                      36      cycles from a 256APSK frame's last symbol to its last write
STALL_LIMIT            5,400   llr_ready stall in every 256APSK frame without loss
SINGLE_STALL_LIMIT     5,414   longest single llr_ready stall without loss (256APSK)
=====================  ======  ==========================================================

L is LATENCY + 13 for 256APSK, because the last symbol leaves eight words
to be written one a cycle. The single-stall limit follows from the buffer
hand-over and does not depend on L. Frame n + 2 asks for a buffer LATENCY + 5
cycles after its row 23 is captured, and frame n's buffer is free once its
last word is read, 2,714 + LATENCY cycles after its last symbol when there
is no stall. The single-stall limit is therefore 8,128 - 2,714 = 5,414 cycles, and the
14 cycles above 5,400 are the slack that a repeated longer stall uses up.
