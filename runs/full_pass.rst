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

Sign-off
--------

``signoff run signoff/lipari_demap.toml`` on the routed layout took 44
minutes on 8 threads. Its summary::

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          (0 markers outside the stock classes, 71,290 stock markers)
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  structure    4 of 6 items passed
   ERROR record       runs/signoff.csv has no row for lipari_demap
   SIGNOFF FAIL lipari_demap (not signed off): 27 passed; failed: structure, record

The main figures of the run are listed below.

=================================  ==================
Figure                             Value
=================================  ==================
setup slack, func, SS              +34.7 ps
setup slack, shift, SS             +39.4 ps
hold slack, FF                     +8.0 ps
clock latency (mean, SS)           210.5 ps
clock skew (sign-off)              26.3 ps
clock slew at typical              26.4 ps
static IR drop                     0.88% (6.2 mV)
power on the workload              125.3 mW (100.8 mW macros)
lines and branches covered         98.8%, 98.9%
mutants caught                     28 of 30, 16 of 20 in control
die                                359.586 x 225.720 um
placed cells                       60,653
=================================  ==================

Of the six mutants that survived, none has a better test yet (README, open
items). ``rtl`` rests 669 of 29,259 compare points on random cycles.

Own checks
----------

``make signoff`` then ran the project's own checks on the same layout, and
each was first seen to fail on a broken input.

==================  =====================================  =====================================================
Check               Result                                 Broken input that failed it
==================  =====================================  =====================================================
clock               240.4 ps insertion, 24.9 ps skew (SS)  eight buffers ahead of one SRAM clock pin (388 ps, 164 ps)
cells               10.6% SLVT                             RVT cells renamed to SLVT (79.3%)
floorplan           54.1%, pins and macros as planned      ``llr_valid`` moved to the north edge
four-state          no unknown output after reset          ``llr_valid`` reset removed (``llr_valid x``)
scan shift          16 of 16 chains                        one scan input of chain 12 tied to another net
==================  =====================================  =====================================================

The scan shift step was added to ``make signoff`` after this run and was run
on its own on the same netlist.
