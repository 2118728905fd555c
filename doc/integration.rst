.. ============================================================================
.. integration.rst  Notes for chip integration
.. ============================================================================

==========================================
Lipari-DEMAP integration notes
==========================================

1. Views
========

``lipari_demap`` is delivered as a hard block in ASAP7. ``make views``
builds the views below into ``build/views`` from the routed layout, with a
manifest of their sources and hashes, and checks them with
``scripts/check_views.py``.

==============  ==================================  ==================================================
View            File                                Content
==============  ==================================  ==================================================
Layout          lipari_demap.gds                    the merged GDS, cells and SRAM macros included
Abstract        lipari_demap.lef                    pins, M1 to M8 blocked, M9 supply straps as pins
Timing          lipari_demap_SS.lib, _FF.lib        one model per corner, from the extracted layout
Netlist         lipari_demap.v                      the routed netlist without fill cells
Parasitics      lipari_demap.spef                   the extraction of the routed layout
Constraints     lipari_demap_func.sdc, _shift.sdc   each mode's constraints, written out resolved
==============  ==================================  ==================================================

Each timing model is written in a session with only its own corner loaded,
so that the fast model keeps its own clock-to-output, and from constraints
without ``set_driving_cell``, which would otherwise add the driver of the
clock port to every arc. The constraints name their port budgets against a
register clock pin at the mean clock arrival, as sign-off reads them.

2. Clocks and resets
====================

Both clocks enter on the north edge. ``clk`` is balanced to the registers and
the SRAM clock pins, with at most 350 ps of insertion delay and 80 ps of
skew, so that the block can be balanced with carrier recovery and the LDPC
decoder. Port budgets are counted from the mean clock arrival at the
registers, which the SDC sets with a reference pin once the tree is built.
``hclk`` is asynchronous to ``clk``. Each reset may be asserted at any time
and is released inside the block, so the chip must not synchronize them.

3. Supply
=========

The supply pins are the M9 straps of the block's mesh. The chip's grid must
connect to them on M9 over the full width of the block. The static IR drop
inside the block stays within its share of the 3% limit with every SRAM
macro charged 4 mW. The chip's own drop adds to it.

4. Routing over the block
=========================

Signals inside the block use M1 to M7. M8 and M9 carry only the supply mesh.
The abstract blocks M1 to M8 over the whole block, and M9 outside the supply
straps is free for the chip's own mesh, aligned to the block's straps.

5. Test
=======

Sixteen scan chains are stitched in the layout, chains 0 to 14 on ``clk`` and
chain 15 on ``hclk``, each chain holding one clock only. ``scan_en`` and
``scan_mode`` must be held at 0 in functional operation. During shift both
are 1 and both clocks run at 100 MHz. The scan flops are ASAP7's SDFH, whose
only output is inverted, so the chains invert from flop to flop.

6. Late change
==============

The chip's final floorplan moves the LDPC decoder below the block. The
routed base revision keeps the ``llr_`` pins on the east edge with the
budgets of the interface specification. The ECO revision
``lipari_demap_eco`` (``make eco``) moves the 132 ``llr_`` pins to M5 on the
east half of the south edge, at x = 328.09 to 355.40 um, tightens their
output delay to 550 ps and the symbol input delay to 500 ps, and leaves the
clock tree, SRAM placement, flop count and power grid as they are. Its
netlist differs from the base's by four hold buffers and three resized port
buffers (``runs/eco.rst``). ``make eco`` writes its GDS, DEF, netlist and
SPEF to ``build/eco``. ``make views`` builds the abstract and timing models
of the base only, and those of the ECO revision are not built yet.
