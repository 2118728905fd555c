.. ============================================================================
.. integration.rst  Datasheet for chip integration
.. ============================================================================

==========================================
Lipari-DEMAP integration datasheet
==========================================

1. Revisions
============

``lipari_demap`` is delivered as a hard block in ASAP7, 359.586 x 225.720 um,
in three revisions. All contain the same cell ``lipari_demap`` with the same
outline, clock tree, SRAM placement and supply grid. The I/O ECO revision
moves the LLR bus to the south edge, where the LDPC decoder sits in the
chip's final floorplan, and tightens two port budgets (section 9 of the
block specification). The metal revision is made on the I/O ECO revision in
metal and via layers only: its four error counters saturate, and its ID
reads 0x4C50_1201 (section 10 of the block specification). The revisions
are listed below.

=================  ==============================  ===========  =============================
Revision           Sign-off configuration          Layout       Views
=================  ==============================  ===========  =============================
lipari_demap       signoff/lipari_demap.toml       build/flow   build/views/lipari_demap
lipari_demap_eco   signoff/lipari_demap_eco.toml   build/eco    build/views/lipari_demap_eco
lipari_demap_meco  signoff/lipari_demap_meco.toml  build/meco   build/views/lipari_demap_meco
=================  ==============================  ===========  =============================

The metal revision keeps every cell of the I/O ECO revision in its place,
fill included, so a chip built with the I/O ECO revision takes it by new
masks for M1 to M7 and V1 to V6 alone. The patch's wires run on M2 to M7,
and M1 changes only where its vias land on cell pins. Its pins, abstract and budgets are
those of the I/O ECO revision.

Every figure below names the run that gave it. Runs S9, E8 and M1 are the
sign-off runs of the release 1.2 design with ``--record``, on the working
build of the base, the I/O ECO revision and the metal revision
(``runs/runs.rst``, ``runs/metal_change.rst``). "Views" is ``make views``
on that build, and "layout report" is the base's ``10_final_timing.rpt`` of
the same build. Releases 1.0 and 1.1 were signed off in runs S5 and E4, and
S8 and E7 (``runs/release.rst``); section 12 lists what 1.1 changed from
1.0 and section 13 what 1.2 changes from 1.1.

1.1 Rebuilding
--------------

The base is built from the RTL by ``make layout``. The I/O ECO revision is a
scripted stage on the routed base, built by ``make eco`` once the base
exists, and the metal revision a scripted stage on the I/O ECO revision,
built by ``make meco``. Neither changes the base's scripts. The targets are
listed below.

===============  ============================================================
Target           Result
===============  ============================================================
make layout      base revision: build/flow/final.def, final.v, final.gds
make eco         I/O ECO revision: build/eco/final.def, final.v, final.gds
make meco        metal revision: build/meco/final.def, final.v, final.gds
make eco-check   pin edges, share of touched cells and clock of the ECO
make meco-check  cells and wires unchanged outside the patch, revision ties, clock
make views       views of the three revisions, each checked against its layout
make signoff     the three sign-off runs, the views and the own checks
===============  ============================================================

The metal revision writes the spares it used, with their places and the
length of each new net, to ``build/meco/spares_used.txt``.

The ECO writes the list of the base instances that it added, resized or
moved to ``build/eco/eco_cells.txt``, one line each (kind, instance,
masters). ``make eco-check`` compares that list with the two DEFs and holds
it to 3% of the base's instances. The list of the latest run is also given
in ``runs/eco.rst``.

2. Views
========

``make views`` builds the views of each revision into its own folder from
that revision's routed layout, writes a manifest of their sources and
hashes, and checks them with ``scripts/check_views.py``. The file names are
those of the cell in both folders, as listed below.

=======================  ======================================================
File                     Content
=======================  ======================================================
lipari_demap.gds         merged GDS, standard cells and SRAM macros included
lipari_demap.lef         pins, M1 to M8 blocked, M9 supply straps as pins
lipari_demap_SS.lib      timing model at SS (0.63 V, 100 C)
lipari_demap_FF.lib      timing model at FF (0.77 V, 0 C)
lipari_demap_SS.spef     extraction that the SS model is timed with
lipari_demap_FF.spef     extraction that the FF model is timed with
lipari_demap_func.sdc    functional constraints, written resolved
lipari_demap_shift.sdc   scan shift constraints, written resolved
lipari_demap.v           routed netlist without fill cells
MANIFEST.txt             source and sha256 of every view
=======================  ======================================================

Each timing model is written in a session with only its own corner loaded,
so that the fast model keeps its own clock-to-output. It is timed with the
revision's functional constraints without ``set_driving_cell``, which would
otherwise add the driver of the clock port to every arc. The Liberty
library is named after the revision and corner (``lipari_demap_eco_SS``).
The kit's extraction rules hold one RC model, so both SPEF files come from
the same model. The check holds the LEF's pins to the DEF and to the edges
of section 3, the models to their corner's voltage and temperature with
every port's arcs, and the resolved SDC to the revision's port budgets.

3. Pins
=======

Coordinates are pin centres in um, x from the west edge and y from the south
edge of the die. The pins of each bus are interleaved with those of its
neighbours, so the ranges overlap. The pin map is given below (views).

============  =====  ============  ====================  ============  ====================
Bus           Pins   Base edge     Base range            ECO edge      ECO range
============  =====  ============  ====================  ============  ====================
sym_i         12     west, M4      y 133.260-138.444     west, M4      as base
sym_q         12     west, M4      y 133.836-138.732     west, M4      as base
sym_modcod    8      west, M4      y 86.220-139.404      west, M4      as base
sym_noise     16     west, M4      y 99.372-103.404      west, M4      as base
sym_valid     1      west, M4      y 130.764             west, M4      as base
sym_sof       1      west, M4      y 139.500             west, M4      as base
llr_data      120    east, M4      y 86.220-112.812      south, M5     x 328.092-355.404
llr_modcod    8      east, M4      y 103.116-103.980     south, M5     x 351.324-352.188
llr_valid     1      east, M4      y 102.828             south, M5     x 352.476
llr_sof       1      east, M4      y 102.924             south, M5     x 352.380
llr_eof       1      east, M4      y 104.076             south, M5     x 351.228
llr_ready     1      east, M4      y 103.020             south, M5     x 352.284
clk           1      north, M5     x 100.716             north, M5     as base
rst_n         1      north, M5     x 92.844              north, M5     as base
hclk          1      north, M5     x 64.332              north, M5     as base
hresetn       1      north, M5     x 64.428              north, M5     as base
haddr         12     north, M5     x 68.748-70.380       north, M5     as base
hwdata        32     north, M5     x 64.524-84.012       north, M5     as base
hrdata        32     north, M5     x 69.612-82.188       north, M5     as base
htrans        2      north, M5     x 67.884-84.108       north, M5     as base
hsize         3      north, M5     x 69.132-69.324       north, M5     as base
hsel          1      north, M5     x 68.076              north, M5     as base
hwrite        1      north, M5     x 68.556              north, M5     as base
hready        1      north, M5     x 68.652              north, M5     as base
hreadyout     1      north, M5     x 67.788              north, M5     as base
hresp         1      north, M5     x 67.980              north, M5     as base
scan_in       16     north, M5     x 2.220-83.532        north, M5     as base
scan_out      16     north, M5     x 85.164-86.700       north, M5     as base
scan_en       1      north, M5     x 83.628              north, M5     as base
scan_mode     1      north, M5     x 39.084              north, M5     as base
============  =====  ============  ====================  ============  ====================

The ECO's LLR pins have the size (0.024 x 0.084 um) and pitch (0.096 um) of
the north-edge pins. 125 of them lie over SRAM bank 11 and 7 over bank 10,
clear of the pin channel between the two.

4. Clocks
=========

Both clocks enter on the north edge. ``clk`` is balanced over the registers
and the SRAM clock pins, and ``hclk`` is asynchronous to it. The insertion
delay from the pin to the sinks is what the chip's tree must allow for when
it balances the block against carrier recovery and the LDPC decoder. The
figures are given below.

=====  ======  ======  =========  ========  ==============  ===============
Clock  Period  Corner  Insertion  Skew      Run             Source
=====  ======  ======  =========  ========  ==============  ===============
clk    1.0 ns  SS      255.7 ps   36.1 ps   S9              own clock check
clk    1.0 ns  FF      166.5 ps   26.5 ps   S9              own clock check
hclk   4.0 ns  SS      70.1 ps    14.2 ps   S9              layout report
hclk   4.0 ns  FF      44.9 ps    9.0 ps    S9              layout report
=====  ======  ======  =========  ========  ==============  ===============

The limits are 350 ps of insertion and 80 ps of skew. Insertion is the
latest late arrival at a sink. The own check (``scripts/check_clock.tcl``)
takes skew between the mean of early and late arrivals, so that derates do
not count as skew. The layout report (``10_final_timing.rpt``) takes skew
from the earliest early to the latest late arrival, derates included. The
ECO leaves the tree as it is, so both revisions give the same figures.

5. Port budgets
===============

A budget is the external delay that the SDC gives a port, counted from the
mean arrival of the port's clock at the block's registers. Every minimum
delay is 0. Every port is driven by a BUFx4_ASAP7_75t_L and loaded with
10 fF. The budgets of each mode are given below, in ps.

==========================  =====  =========  ==========  =========  ==========
Ports                       Clock  Base func  Base shift  ECO func   ECO shift
==========================  =====  =========  ==========  =========  ==========
sym\_ inputs                clk    400        400         500        500
llr_ready                   clk    400        400         400        400
llr\_ outputs               clk    400        400         550        550
AHB-Lite inputs, outputs    hclk   1,800      1,800       1,800      1,800
rst_n                       clk    async      400         async      400
hresetn                     hclk   async      1,800       async      1,800
scan_in, scan_out 0 to 14   clk    400        4,000       400        4,000
scan_in, scan_out 15        hclk   1,600      4,000       1,600      4,000
==========================  =====  =========  ==========  =========  ==========

The resolved SDC of each mode holds these figures (views). In functional
mode each reset is asynchronous. Its wire is bounded by one period of its
own clock and has no hold check. ``scan_en`` and ``scan_mode`` are held at
0 in functional mode and at 1 in shift mode.

6. Resets and configuration
===========================

``rst_n`` resets the core on ``clk`` and ``hresetn`` the register file on
``hclk``. At power-up both must be held low until each clock has given at
least two rising edges. After that each may be asserted at any time. Each is
released inside the block through its own two-stage synchronizer, so the
chip must not synchronize them. The configuration (TRACK_GAIN and CLIP)
moves from the register file to the core after every reset of either side.
The bounds below are those of section 6 of the interface specification,
where e1 is the first rising edge of the reset's own clock after its release
and C the ``clk`` edge from which the core holds the configuration.

====================================  ==========================================================
Event                                 Configuration held by the core
====================================  ==========================================================
rst_n low for 6 hclk cycles or more,  C = e1, so a ``sym_sof`` at e3 starts a frame
register file out of reset
rst_n low for under one hclk cycle    C at least 8 clk cycles after e1, so a frame from e3 is
                                      ignored whole
any reset                             C at most 24 clk cycles after e1, and at most 6 hclk
                                      cycles after the register file's own e1
hresetn                               the core keeps its configuration until the transfer that
                                      the register file sends on leaving reset, then takes the
                                      reset values from the next ``sym_sof``. A frame whose
                                      ``sym_sof`` comes 40 hclk cycles or more after the
                                      register file's e1 uses the reset values
a write of TRACK_GAIN or CLIP         used by a frame whose ``sym_sof`` comes 40 hclk cycles
                                      or more after the write, from the hclk edge that ends the
                                      write's data phase to the clk edge that captures the
                                      ``sym_sof``
====================================  ==========================================================

A simple start-up releases ``hresetn`` first, then ``rst_n``, programs the
configuration and waits until STATUS.CONFIG_BUSY is low before the first
frame. Symbols captured before C are ignored and counted in
SYMBOLS_IGNORED.

7. Data flow
============

Symbols enter at one per cycle with no back-pressure. LLRs leave in beats of
24 LLRs on a valid and ready handshake, 2,700 beats per frame in codeword
order. The figures below were measured by the testbench in its workload
run (256APSK frames back to back, ``llr_ready`` held high) and in its
``stall`` run.

===========================================  ==============  =============
Figure                                       Value           Run
===========================================  ==============  =============
Last symbol of a frame to its first beat     41 cycles       S9, M1
Drain of one frame, llr_ready held high      2,700 cycles    S9, M1
Symbols per cycle, back-to-back 256APSK      1.000           S9, M1
STALL_LIMIT, in every 256APSK frame          5,400 cycles    S9, M1
SINGLE_STALL_LIMIT, one stall alone          5,414 cycles    S9, M1
===========================================  ==============  =============

The 41 cycles run from the ``clk`` edge that captures the frame's last symbol
to the edge at which beat 0 moves, with ``llr_ready`` held high.

With 256APSK frames back to back, the LDPC decoder may hold ``llr_ready``
low for STALL_LIMIT cycles in every frame without loss. One cycle more in
every frame drops exactly one frame within about 15 frames (section 4 of the
interface specification). A frame that finds both buffers full is dropped
whole and counted in FRAMES_DROPPED. A single stall of SINGLE_STALL_LIMIT +
1 cycles drops the second frame behind the stalled one, and no other.

8. MODCODs
==========

The block supports the nine MODCODs below. ``sym_modcod`` carries the PLS
code, whose bit 0 (pilots) is ignored, and ``llr_modcod`` returns it with
bit 0 cleared.

==========  ===============  =============  ==================
PLS code    MODCOD           Frame symbols  Bits per symbol
==========  ===============  =============  ==================
16          QPSK 1/2         32,400         2
48          8PSK 3/5         21,600         3
52          8PSK 2/3         21,600         3
72          16APSK 2/3       16,200         4
76          16APSK 3/4       16,200         4
96          32APSK 3/4       12,960         5
184         64APSK 32/45-L   10,800         6
200         128APSK 3/4      9,258          7
204         256APSK 29/45-L  8,100          8
==========  ===============  =============  ==================

A ``sym_sof`` with any other code opens no frame. It takes no buffer, gives
no output, leaves the tracker as it was and is counted in FRAMES_UNSUPPORTED
and SYMBOLS_IGNORED. The symbols that follow it are ignored and counted in
SYMBOLS_IGNORED until the next ``sym_sof``, and a supported frame that was
open is truncated and discarded.

8.1 Noise scale
---------------

``sym_noise`` carries the frame's noise scale as a 4-bit exponent E (bits
15 to 12) and a 12-bit mantissa M (bits 11 to 0), worth M x 2^-(7+E)
(section 3.5 of the block specification). The header decoder computes it
for each frame from its noise estimate:

::

   NOISE = 2^18 / (G^2 N0)
   E     = the largest value in 0 .. 15 with round(NOISE * 2^(7 + E)) <= 4095
   M     = round(NOISE * 2^(7 + E))

G is the amplitude of the outer ring at the block's front end in LSBs of
the polar amplitude, 1,536 x 1.6467602581 = 2,529.4 when the outer ring
enters at 1,536 LSBs of ``sym_i`` and ``sym_q``. N0 is the noise power per
complex sample in units of the outer ring's energy (1 for QPSK at 0 dB).
Such a code is normalized (M at least 2,048) for NOISE from 2^-11 to
4,095 / 128 and then holds NOISE within a relative 2^-12. A value above
4,095 / 128 is sent as 0x0FFF, which gives LLRs smaller than max-log by the
ratio of the two. The codes at the operating points of the supported
MODCODs are listed below, with N0 for an outer ring of energy 1 and the
release 1.0 code (a 12-bit integer) for comparison.

=================  =======  ========  ========  ======  =======  ===========  =========
MODCOD             Es/N0    N0        NOISE     E       M        sym_noise    1.0 code
=================  =======  ========  ========  ======  =======  ===========  =========
QPSK 1/2           1.00     0.79433   0.05158   9       3,380    0x9D34       1
8PSK 3/5           5.50     0.28184   0.14538   7       2,382    0x794E       1
8PSK 2/3           6.62     0.21777   0.18815   7       3,083    0x7C0B       1
16APSK 2/3         8.97     0.09827   0.41695   6       3,416    0x6D58       1
16APSK 3/4         10.21    0.07439   0.55077   5       2,256    0x58D0       1
32APSK 3/4         12.73    0.03272   1.25242   4       2,565    0x4A05       1
64APSK 32/45-L     13.98    0.01765   2.32199   3       2,378    0x394A       2
128APSK 3/4        17.73    0.00967   4.23501   2       2,168    0x2878       4
256APSK 29/45-L    16.98    0.00692   5.91757   2       3,030    0x2BD6       6
=================  =======  ========  ========  ======  =======  ===========  =========

The tracker follows the radius of a ring of a constellation of several rings only where
the frame's code shows little enough noise for that ring (section 3.2 of the
block specification), so a header decoder that sends a larger NOISE than
the estimate also lets the tracker follow rings that it would hold.

9. Supply and power
===================

The supply pins are the M9 straps of the block's mesh. The chip's grid must
connect to them on M9 over the full width of the block. Signals inside the
block use M1 to M7, and M8 and M9 carry only the supply mesh. The abstract
blocks M1 to M8 over the whole block, and M9 outside the supply straps is
free for the chip's own mesh, aligned to the block's straps. The power and
drop figures are given below.

======================================  ==============  ==============  ==============  ===========
Figure                                  Base            I/O ECO         Metal           Run
======================================  ==============  ==============  ==============  ===========
Power of the workload, 1.0 GHz          132.8 mW        132.8 mW        132.9 mW        S9, E8, M1
Static IR drop, worst rail              1.01% (7.0 mV)  1.01% (7.0 mV)  1.01% (7.0 mV)  S9, E8, M1
======================================  ==============  ==============  ==============  ===========

The drop is the block's own share, with every SRAM macro charged 4 mW as if
it were accessed in every cycle. The chip's drop from its pads to the M9
straps adds to it, and the sum must stay within the chip's budget.

10. Estimates
=============

The ``fakeram_256x128`` macros have a typical Liberty view only, which
sign-off derates by 10% at every corner. The figures below rest on that
view and are estimates.

==========================================  ====================================================
Figure                                      Part that rests on the typical view
==========================================  ====================================================
Setup and hold slack                        SRAM clock-to-output and SRAM input setup and hold
Liberty models, minimum period              paths from and to the SRAM macros
Clock insertion and skew                    input capacitance of the SRAM clock pins
Power of the workload                       SRAM read and write energy and leakage
==========================================  ====================================================

The IR drop does not rest on the view, because every macro is charged the
fixed 4 mW of the specification.

11. Test
========

Sixteen scan chains are stitched in the layout, chains 0 to 14 on ``clk``
and chain 15 on ``hclk``, each chain holding one clock only. ``scan_en`` and
``scan_mode`` must be held at 0 in functional operation. During shift both
are 1 and both clocks run at 100 MHz. The scan flops are ASAP7's SDFH, whose
only output is inverted, so the chains invert from flop to flop.

12. Changes from release 1.0
============================

Release 1.1 changes the interface in one place: ``sym_noise`` grows from a
12-bit integer (NOISE / 2^14) to a 16-bit floating-point scale, exponent in
bits 15 to 12 and mantissa in bits 11 to 0 (section 8.1). A header decoder
built for 1.0 must be changed to send the new code, and the port has four
more pins on the west edge (section 3). LATENCY grows from 21 to 23
cycles, so a frame's first beat comes 41 cycles after its last symbol
instead of 39. The registers, resets, flow control and the other ports are
as in 1.0, and the outline, pin edges and supply pins are unchanged. The
tracker follows fewer rings near threshold (section 3.2 of the block
specification), and gains above 0x10 are for acquisition at light noise
(section 5 of the interface specification).

13. Changes from release 1.1
============================

Release 1.2 adds the metal revision ``lipari_demap_meco`` on the I/O ECO
revision. Its four error counters (FRAMES_DROPPED, FRAMES_TRUNCATED,
FRAMES_UNSUPPORTED and SYMBOLS_IGNORED) saturate at 0xFFFF_FFFF until a core
reset, and FRAMES_OUT still wraps (section 5.2 of the interface
specification). The ID register gains a release code and a revision field.
The base and the I/O ECO revision read 0x4C50_1200 and the metal revision
0x4C50_1201, while 1.0 and 1.1 both read 0x4C50_0100 (section 5.3). The
base carries 1,440 spare cells in 72 clusters (section 5.2 of the block
specification), which add 72 spare flops to the scan chains and the ``clk``
tree. The ports, pin edges, outline, supply pins and budgets of the base and
the I/O ECO revision are as in 1.1. After a core reset, software takes a
snapshot before it reads the counters, which otherwise show the snapshot
taken before the reset.
