.. ============================================================================
.. full_pass.rst  First full pass to GDS and sign-off
.. ============================================================================

First full pass
===============

The trial netlist (52,169 cells, CANDIDATES = 12) was taken from the
sources through synthesis, floorplan, power grid, scan, placement, clock
tree, repair at both corners, global and detailed routing, fill and the GDS
merge by ``make signoff`` at commit ``dfff643``, which then ran the whole
sign-off and the project's own checks. The layout is deterministic: the same
netlist gave a byte-identical ``final.def`` in three separate folders.

Flow
----

The layout stages took about 7 minutes on 8 threads, most of it in the clock
tree (about 3 minutes with the machine shared) and the GDS merge (2.7
minutes).

==============  ===========  ===========  ===========  ==============  ============
Stage           Setup SS     Hold SS      Hold FF      Insertion SS    Skew SS
==============  ===========  ===========  ===========  ==============  ============
placement       -18.3 ps     -            -            -               -
clock tree      +18.5 ps     +35.5 ps     +15.0 ps     258 ps          54 ps
global route    +14.8 ps     +36.2 ps     +15.0 ps     269 ps          64 ps
routed          +23.5 ps     +35.4 ps     +11.0 ps     240 ps          57 ps
==============  ===========  ===========  ===========  ==============  ============

These are the layout tool's own figures with extracted parasitics. Its skew
figure runs from the earliest early to the latest late arrival and so
includes the 5% derates. The first global route overflowed by 21,411 tracks
and converged to 2 tracks on 2 gcell edges after rip-up and repair. The
detailed router and its checker reported no violation.

The clock tree keeps the 24 SRAM clock pins on the register tree. Their
arrivals at SS (206 to 223 ps) lie inside the registers' range, so there is
no separate macro tree. Each SRAM clock gate got its own leaf buffer. Repair
added 703 clock buffers and about 3,800 hold buffers, of which about 2,900
fix hold into scan inputs and about 120 sit at the roots of the SRAM input
nets. The SLVT share fell from 14.9% at synthesis to 10.6%.

Failures on the way
-------------------

The first sign-off of a routed layout failed shift-mode setup by 349 ps at
SS, from ``rst_n`` to the tracker's radius registers::

   setup/shift/SS  -0.34932 ns, rst_n to u_datapath.u_tracker.radius[1][4]$_SDFFE_PP0P_/D;
                   875 of 20297 endpoints miss

The SDC bounded ``rst_n`` by a 1 ns maximum delay in every mode. In shift,
``scan_mode`` makes the reset synchronizers transparent, so the pin drives
every register's synchronous reset through the bypass, and 1 ns over the
whole die was too short. The bound now applies in func only, and in shift
the resets are timed as ordinary inputs of their clocks. The next run then
failed removal at the synchronizers' reset pins by 25 to 31 ps, because the
flow timed only func. The flow now repairs shift as a second pair of
scenes, which cleared it.

The first complete sign-off (this run) failed ``structure`` on inputs that
the specification leaves unread (``sym_modcod[0]``, ``htrans[0]``,
``hwdata[31:28]``) and on ``llr_modcod[0]``, which it defines as zero. They
are listed under ``[[allow]]`` with their reasons, and ``--only structure``
then passed.
