.. ============================================================================
.. release.rst  Release sign-off: 1.1 (runs S8 and E7), 1.0 (runs S5 and E4)
.. ============================================================================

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
