.. ============================================================================
.. release.rst  Release sign-off runs of 1.2, 1.1 and 1.0
.. ============================================================================

Release 1.2 sign-off
====================

Command and inputs
------------------

A clean checkout of commit ``aa5e5c1``, which holds the records of the
per-level runs S9, E8 and M1, with an empty build folder and the
specification's locked limits beside it, ran::

    make signoff SIGNOFF_FLAGS=--release

on 8 threads. It synthesized the RTL, built the base to GDS, ran the base's
sign-off (run S10), the own checks and the views of the three revisions
(which build the ECO revision on the routed base and the metal revision on
the ECO revision's spares), then the ECO's sign-off (run E9) and the ECO's
own checks, one after the other, in 281 minutes from its start. The make
was then stopped, before the metal revision's sign-off and own checks, so
release 1.2 has no release run of its metal revision. A CI run
(``.ci/run`` on 6 threads) shared the machine during the layout and the
first 31 minutes of the base's sign-off. Each sign-off run applied the release bars, under which
an open item fails, and no item is open. The ``record`` check compared every
main figure with the committed ``runs/signoff.csv`` of runs S9 and E8 and
passed at both levels. The steps that ran, from the make's summary file::

    signoff    PASS   7053 s
    clock      PASS     20 s
    cells      PASS      2 s
    floorplan  PASS     26 s
    xcheck     PASS      0 s
    gates      PASS      3 s
    counters   PASS     11 s
    scan       PASS    269 s
    views      PASS    712 s
    eco-signoff PASS  8256 s
    eco-check  PASS     67 s

The ``final.def`` and ``final.v`` of all three revisions of this build have
the same sha256 as those of the builds on which S9, E8 and M1 ran, so the
flow, the ECO and the patch repeat exactly at 8 threads. The metal
revision's build is therefore the one that M1 signed off with ``--record``,
but not under the release bars. The GDS files were not compared. Later
commits change documents, run records, the CI's list of checks and the text
of the MODCOD table's generator, whose RTL package is unchanged. No design,
flow, constraint or testbench file differs from ``aa5e5c1``.

Checksums
---------

A rebuild of commit ``aa5e5c1`` on 8 threads can be compared with the
release by these sha256 sums, without a second sign-off.

==================  ==========  ================================================================
Revision            File        sha256
==================  ==========  ================================================================
lipari_demap        final.def   875521e5d6eeffafa85868274fcd8bf51aeb2d1f6fef790e0f9c6770b0262dc4
lipari_demap        final.v     0785664f3838dfafc7f2c4084368609fbfbc678059ec0cc8352b08267ef03063
lipari_demap_eco    final.def   10b8f901905b8624ef69d8f13e04c6b0174292689b02088bf9ef018315eee899
lipari_demap_eco    final.v     7d3de3d6c0f01871144c46dd3f40f84da6a14939dbd7f877b6c8471a87804783
lipari_demap_meco   final.def   15a7a8e3a74d2d7e78f4eafa0d556a9b7e3d1642c43396c45e1fcb693fcd2b3d
lipari_demap_meco   final.v     ff5e7b23b8c09077d299e678096c999e3c01ed9b1db8ce68be2a71ebaef75492
==================  ==========  ================================================================

Base, run S10
-------------

The lines of the sign-off command, without its notes::

    signoff 1.6d: lipari_demap (block, asap7)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 89 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 244 s
    PASS  equiv        6 of 6 items passed, 955 s
    PASS  bench        16 of 16 items passed, 2402 s
    PASS  coverage     3 of 3 items passed, 3147 s
    PASS  rtl          7 of 7 items passed, 3276 s
    PASS  grid         7 of 7 items passed, 3487 s
    PASS  macros       7 of 7 items passed, 3921 s
    PASS  gatesim      24 of 24 items passed, 4290 s
    PASS  power        4 of 4 items passed, 4439 s
    PASS  electrical   13 of 13 items passed, 4864 s
    PASS  parasitics   3 of 3 items passed, 4867 s
    PASS  slack        45 of 45 items passed, 4871 s
    PASS  corners      11 of 11 items passed, 4872 s
    PASS  drc          3 of 3 items passed, 4997 s
    PASS  mutants      2 of 2 items passed, 5304 s
    PASS  exceptions   3 of 3 items passed, 6295 s
    PASS  constrained  19 of 19 items passed, 6295 s
    PASS  clocks       16 of 16 items passed, 6295 s
    PASS  sdc          21 of 21 items passed, 6296 s
    PASS  placement    4 of 4 items passed, 6306 s
    PASS  ir           2 of 2 items passed, 6487 s
    PASS  lvs          7 of 7 items passed, 6549 s
    PASS  routing      5 of 5 items passed, 6921 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 16 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lipari_demap: 30 passed; not applicable: frozen, antenna, rebuilt, levels

ECO revision, run E9
--------------------

The lines of the sign-off command, without its notes::

    signoff 1.6d: lipari_demap_eco (block, asap7)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 81 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  design       14 of 14 items passed, 158 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 291 s
    PASS  equiv        6 of 6 items passed, 368 s
    PASS  frozen       9 of 9 items passed, 574 s
    PASS  lvs          7 of 7 items passed, 1347 s
    PASS  bench        16 of 16 items passed, 1762 s
    PASS  coverage     3 of 3 items passed, 2398 s
    PASS  placement    4 of 4 items passed, 2530 s
    PASS  grid         7 of 7 items passed, 2731 s
    PASS  rtl          7 of 7 items passed, 3474 s
    PASS  gatesim      24 of 24 items passed, 4415 s
    PASS  power        4 of 4 items passed, 4767 s
    PASS  macros       7 of 7 items passed, 4868 s
    PASS  drc          3 of 3 items passed, 4943 s
    PASS  mutants      2 of 2 items passed, 5299 s
    PASS  electrical   13 of 13 items passed, 5517 s
    PASS  parasitics   3 of 3 items passed, 5522 s
    PASS  slack        45 of 45 items passed, 5527 s
    PASS  corners      11 of 11 items passed, 5529 s
    PASS  ir           2 of 2 items passed, 5836 s
    PASS  exceptions   3 of 3 items passed, 7177 s
    PASS  constrained  19 of 19 items passed, 7177 s
    PASS  clocks       16 of 16 items passed, 7177 s
    PASS  sdc          21 of 21 items passed, 7177 s
    PASS  routing      5 of 5 items passed, 7432 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lipari_demap_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Worst paths
-----------

The table gives the worst path of each run's slack check at the corner that
binds.

====  ==================  ==========  ==============================================================
Run   Check               Slack       Path
====  ==================  ==========  ==============================================================
S10   setup, func, SS     +31.9 ps    tracker ``nearest_guess[13]`` to ``refined_nearest[14]``
S10   output setup, SS    +200.6 ps   drain ``llr_data[20]`` register to port ``llr_data[20]``
S10   hold, FF            +9.3 ps     port ``scan_in[13]`` to candidates ``slot_offset_phase[17]`` (SI)
E9    setup, func, SS     +34.7 ps    minima ``scale_mantissa[8]`` to ``scale_upper[227]``
E9    output setup, SS    +40.1 ps    drain ``llr_data[40]`` register to port ``llr_data[40]``
E9    hold, FF            +9.6 ps     port ``scan_in[13]`` to candidates ``slot_offset_phase[17]`` (SI)
====  ==================  ==========  ==============================================================

Figures
-------

The main figures of the three runs and of the own checks on their builds
are listed below.

==================================  ================  ================
Figure                              S10 (base)        E9 (ECO)
==================================  ================  ================
Setup slack, func, SS               +31.9 ps          +34.7 ps
Setup slack, shift, SS              +766.4 ps         +766.4 ps
Hold slack, worst corner (FF)       +9.3 ps           +9.6 ps
Clock insertion, SS (own check)     255.7 ps          255.6 ps
Clock skew, SS (own check)          36.1 ps           36.1 ps
Power of the workload               132.8 mW          132.8 mW
Static IR drop, worst rail          1.01% (7.0 mV)    1.01% (7.0 mV)
Utilization                         56.5%             56.5%
Placed cells                        73,860            73,860
DRC markers outside stock classes   0                 0
Lines, branches covered             98.0%, 98.7%      98.0%, 98.7%
Mutants caught, all and control     93.3%, 95.0%      93.3%, 95.0%
ECO cells touched (own check)       -                 34 resized (0.040%)
Frozen layers and tree              -                 0 changes each
==================================  ================  ================

The notes that qualify a pass: the ``rtl`` check leaves 1,141 of 34,936
compare points to 20,000 random cycles, and the ``fakeram_256x128`` macros
are black boxes taken as their LEF pins in ``lvs``, with their power taken
from their Liberty, so power and IR drop are estimates. The surviving
mutants are the ones listed in the README.

Release 1.1 sign-off
====================

Command and inputs
------------------

A clean checkout of commit ``d96570c`` (the design files of ``6df0e76``,
with the records of runs S7 and E6), with an empty build folder and the
specification's locked limits beside it, ran::

    make signoff SIGNOFF_FLAGS=--release

on 8 threads. It synthesized the RTL, built the base to GDS, ran the base's
sign-off (run S8), the own checks and the views of both revisions (which
build the ECO revision on the routed base), then the ECO's sign-off (run
E7) and the ECO's own checks, one after the other. The whole make took
183 minutes (10,989 s). Each sign-off run applied
the release bars, under which an open item fails; no item is open. The
``record`` check compared every main figure with the committed
``runs/signoff.csv`` of runs S7 and E6 and passed at both levels. Its
summary::

    signoff    PASS   5025 s
    clock      PASS     15 s
    cells      PASS      1 s
    floorplan  PASS     18 s
    xcheck     PASS      0 s
    gates      PASS      1 s
    scan       PASS    160 s
    views      PASS    272 s
    eco-signoff PASS  5103 s
    eco-check  PASS     51 s
    10 passed, 0 failed

The ``final.def`` and ``final.v`` of both revisions of this build have the
same sha256 as those of the rebuild on which E6 ran: the flow repeats
exactly at 8 threads. The GDS files were not compared.

Checksums
---------

A rebuild of commit ``d96570c`` on 8 threads can be compared with the
release by these sha256 sums, without a second sign-off.

==================  ==========  ================================================================
Revision            File        sha256
==================  ==========  ================================================================
lipari_demap        final.def   98b855aed1e2af6ce107711fcce13ad7ee650d56a5e9aa04dcc0188c69f2938a
lipari_demap        final.v     1c22c7d7a7607e9e07e08d9fdc5b7d12e44311ff9d0231528b85825c490a80a5
lipari_demap_eco    final.def   8015e6bd5e26750d6b0775a8c1a2ff285e51763c2365cb407f9c97a7144993f2
lipari_demap_eco    final.v     8b1d05442284d7038942873b76d75cdb74c637a23e1a117e1e16d0cc0667c988
==================  ==========  ================================================================

Base, run S8
------------

The lines of the sign-off command, without its notes::

    signoff 1.6d: lipari_demap (block, asap7)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  design       14 of 14 items passed, 108 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 193 s
    PASS  lvs          7 of 7 items passed, 513 s
    PASS  bench        16 of 16 items passed, 1059 s
    PASS  equiv        6 of 6 items passed, 1070 s
    PASS  coverage     3 of 3 items passed, 1594 s
    PASS  rtl          7 of 7 items passed, 2231 s
    PASS  gatesim      24 of 24 items passed, 2757 s
    PASS  power        4 of 4 items passed, 3039 s
    PASS  placement    4 of 4 items passed, 3058 s
    PASS  drc          3 of 3 items passed, 3276 s
    PASS  electrical   13 of 13 items passed, 3340 s
    PASS  parasitics   3 of 3 items passed, 3342 s
    PASS  slack        45 of 45 items passed, 3344 s
    PASS  corners      11 of 11 items passed, 3344 s
    PASS  mutants      2 of 2 items passed, 3548 s
    PASS  grid         7 of 7 items passed, 3994 s
    PASS  exceptions   3 of 3 items passed, 4426 s
    PASS  constrained  19 of 19 items passed, 4426 s
    PASS  clocks       16 of 16 items passed, 4426 s
    PASS  sdc          21 of 21 items passed, 4427 s
    PASS  macros       7 of 7 items passed, 4436 s
    PASS  routing      5 of 5 items passed, 4774 s
    PASS  ir           2 of 2 items passed, 4938 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 8 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lipari_demap: 30 passed; not applicable: frozen, antenna, rebuilt, levels

ECO revision, run E7
--------------------

The lines of the sign-off command, without its notes::

    signoff 1.6d: lipari_demap_eco (block, asap7)
    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  design       14 of 14 items passed, 142 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 217 s
    PASS  frozen       9 of 9 items passed, 421 s
    PASS  equiv        6 of 6 items passed, 463 s
    PASS  lvs          7 of 7 items passed, 1018 s
    PASS  coverage     3 of 3 items passed, 1326 s
    PASS  grid         7 of 7 items passed, 1449 s
    PASS  bench        16 of 16 items passed, 1679 s
    PASS  electrical   13 of 13 items passed, 2119 s
    PASS  parasitics   3 of 3 items passed, 2121 s
    PASS  slack        45 of 45 items passed, 2126 s
    PASS  corners      11 of 11 items passed, 2126 s
    PASS  placement    4 of 4 items passed, 2178 s
    PASS  rtl          7 of 7 items passed, 2748 s
    PASS  gatesim      24 of 24 items passed, 2797 s
    PASS  macros       7 of 7 items passed, 3283 s
    PASS  drc          3 of 3 items passed, 3458 s
    PASS  power        4 of 4 items passed, 3575 s
    PASS  mutants      2 of 2 items passed, 3768 s
    PASS  exceptions   3 of 3 items passed, 4085 s
    PASS  clocks       16 of 16 items passed, 4085 s
    PASS  constrained  19 of 19 items passed, 4085 s
    PASS  sdc          21 of 21 items passed, 4086 s
    PASS  ir           2 of 2 items passed, 4709 s
    PASS  routing      5 of 5 items passed, 4978 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lipari_demap_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Worst paths
-----------

From each run's slack check, at the corner that binds:

====  ==================  ==========  ==============================================================
Run   Check               Slack       Path
====  ==================  ==========  ==============================================================
S8    setup, func, SS     +24.7 ps    candidates ``angle_square[45]`` to ``out_distance[98]``
S8    output setup, SS    +211.5 ps   drain ``llr_data[11]`` register to port ``llr_data[11]``
S8    hold, FF            +8.4 ps     pack column 5 slot 8 store to the drain's scan input
E7    setup, func, SS     +29.2 ps    tracker ``nearest_guess[6]`` to ``refined_delta[12]``
E7    output setup, SS    +60.6 ps    drain ``llr_data[25]`` register to port ``llr_data[25]``
E7    hold, FF            +8.4 ps     pack column 5 slot 8 store to the drain's scan input
====  ==================  ==========  ==============================================================

Figures
-------

==================================  ================  ================
Figure                              S8 (base)         E7 (ECO)
==================================  ================  ================
Setup slack, func, SS               +24.7 ps          +29.2 ps
Setup slack, shift, SS              +758.3 ps         +758.3 ps
Hold slack, worst corner (FF)       +8.4 ps           +8.4 ps
Clock insertion, SS (own check)     246.5 ps          246.5 ps
Clock skew, SS (own check)          34.3 ps           34.3 ps
Power of the workload               132.3 mW          132.3 mW
Static IR drop, worst rail          0.94% (6.6 mV)    0.94% (6.6 mV)
Utilization                         56.3%             56.3%
Placed cells                        71,918            71,918
DRC markers outside stock classes   0                 0
Lines, branches covered             98.0%, 98.7%      98.0%, 98.7%
Mutants caught, all and control     93.3%, 95.0%      93.3%, 95.0%
ECO cells touched (own check)       -                 29 (0.035%)
==================================  ================  ================

The notes that qualify a pass: the ``rtl`` check leaves 1,123 of 34,893
compare points to 20,000 random cycles; the ``fakeram_256x128`` macros are
black boxes taken as their LEF pins in ``lvs``, and their power is what
their Liberty states, so power and IR drop are estimates; the surviving
mutants are the ones listed in the README.

Release 1.0 sign-off
====================

Command and inputs
------------------

A clean checkout of commit ``b8d64c1``, with an empty build folder and the
specification's locked limits beside it, ran::

    make signoff SIGNOFF_FLAGS=--release

on 8 threads. It synthesized the RTL, built the base to GDS, ran the base's
sign-off (run S5), the own checks and the views of both revisions (which
build the ECO revision on the routed base), then the ECO's sign-off (run
E4) and the ECO's own checks, one after the other. The whole make took 127
minutes. Each sign-off run applied the sign-off command's release bars
(``--release``), under which an open item fails; no item is open. Its
summary::

    signoff    PASS   3144 s
    clock      PASS     13 s
    cells      PASS      0 s
    floorplan  PASS     21 s
    xcheck     PASS      0 s
    gates      PASS      1 s
    scan       PASS    143 s
    views      PASS    234 s
    eco-signoff PASS   3789 s
    eco-check  PASS     38 s
    10 passed, 0 failed

The ``final.def`` of each revision and the base's ``final.v`` of this build
have the same sha256 as those of the build of commit ``2e693f5`` (runs S4
and E3): the design files did not change between the two commits, and the
flow repeats exactly at 8 threads. The GDS files differ in their bytes, and
were not compared further.

Base, run S5
------------

The lines of the sign-off command, without its notes::

    signoff 1.6d: lipari_demap (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 44 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 101 s
    PASS  crossings    6 of 6 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  lvs          7 of 7 items passed, 327 s
    PASS  coverage     3 of 3 items passed, 468 s
    PASS  bench        16 of 16 items passed, 736 s
    PASS  placement    4 of 4 items passed, 1035 s
    PASS  power        4 of 4 items passed, 1276 s
    PASS  gatesim      24 of 24 items passed, 1307 s
    PASS  rtl          7 of 7 items passed, 1625 s
    PASS  parasitics   3 of 3 items passed, 1682 s
    PASS  electrical   13 of 13 items passed, 1682 s
    PASS  slack        45 of 45 items passed, 1683 s
    PASS  corners      11 of 11 items passed, 1683 s
    PASS  drc          3 of 3 items passed, 1852 s
    PASS  mutants      2 of 2 items passed, 1971 s
    PASS  constrained  19 of 19 items passed, 2456 s
    PASS  exceptions   3 of 3 items passed, 2456 s
    PASS  clocks       16 of 16 items passed, 2456 s
    PASS  sdc          21 of 21 items passed, 2456 s
    PASS  grid         7 of 7 items passed, 2622 s
    PASS  ir           2 of 2 items passed, 2825 s
    PASS  macros       7 of 7 items passed, 2870 s
    PASS  routing      5 of 5 items passed, 3056 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 6 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lipari_demap: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The notes that qualify a pass: the ``rtl`` check leaves 448 of 31,404
compare points to 20,000 random cycles; the ``fakeram_256x128`` macros are
black boxes taken as their LEF pins in ``lvs``, and their power is what
their Liberty states, so power and IR drop are estimates; the three
surviving mutants are the ones listed in the README.

ECO revision, run E4
--------------------

The lines of the sign-off command, without its notes::

    signoff 1.6d: lipari_demap_eco (block, asap7)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 64 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 132 s
    PASS  crossings    6 of 6 items passed, 189 s
    PASS  equiv        6 of 6 items passed, 361 s
    PASS  frozen       9 of 9 items passed, 371 s
    PASS  placement    4 of 4 items passed, 620 s
    PASS  bench        16 of 16 items passed, 764 s
    PASS  coverage     3 of 3 items passed, 808 s
    PASS  lvs          7 of 7 items passed, 1682 s
    PASS  gatesim      24 of 24 items passed, 1837 s
    PASS  electrical   13 of 13 items passed, 1909 s
    PASS  parasitics   3 of 3 items passed, 1909 s
    PASS  slack        45 of 45 items passed, 1911 s
    PASS  corners      11 of 11 items passed, 1912 s
    PASS  rtl          7 of 7 items passed, 1915 s
    PASS  grid         7 of 7 items passed, 2021 s
    PASS  power        4 of 4 items passed, 2242 s
    PASS  drc          3 of 3 items passed, 2355 s
    PASS  mutants      2 of 2 items passed, 2442 s
    PASS  exceptions   3 of 3 items passed, 3051 s
    PASS  constrained  19 of 19 items passed, 3052 s
    PASS  clocks       16 of 16 items passed, 3052 s
    PASS  sdc          21 of 21 items passed, 3052 s
    PASS  macros       7 of 7 items passed, 3061 s
    PASS  ir           2 of 2 items passed, 3505 s
    PASS  routing      5 of 5 items passed, 3706 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lipari_demap_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

==================================  ================  ================
Figure                              S5 (base)         E4 (ECO)
==================================  ================  ================
Setup slack, func, SS               +39.1 ps          +24.5 ps
Setup slack, shift, SS              +684.3 ps         +684.3 ps
Hold slack, worst corner (FF)       +8.9 ps           +8.8 ps
Clock insertion, SS (own check)     250.8 ps          250.8 ps
Clock skew, SS (own check)          35.1 ps           35.1 ps
Power of the workload               128.6 mW          128.6 mW
Static IR drop, worst rail          0.98% (6.8 mV)    0.97% (6.8 mV)
Utilization                         55.3%             55.3%
Placed cells                        67,695            67,695
DRC markers outside stock classes   0                 0
Lines, branches covered             97.9%, 98.6%      97.9%, 98.6%
Mutants killed, all and control     96.7%, 90.0%      96.7%, 90.0%
ECO cells touched (own check)       -                 104 (0.131%)
==================================  ================  ================

Recorded runs S6 and E5
-----------------------

The sign-off command refuses ``--record`` together with ``--release``. A
second clean checkout, of commit ``1127ebe`` (the design files of
``b8d64c1``, with the records above), ran::

    make signoff SIGNOFF_FLAGS=--record

All ten steps passed in 122 minutes. The base's run S6 and the ECO's run E5
gave::

    SIGNOFF PASS lipari_demap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS lipari_demap_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A run that writes ``runs/signoff.csv`` does not judge it, hence 29 checks.
The file it wrote is byte-identical to the committed one, and the
``final.def`` of each revision has the same sha256 as in the release build.
