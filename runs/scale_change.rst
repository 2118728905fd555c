.. ============================================================================
.. scale_change.rst  Quality run, noise scale and tracker change
.. ============================================================================

Quality run, noise scale and tracker change
===========================================

The testbench's ``quality`` run (``+test=quality +seed=12``) took, until
release 1.0, a max-log reference scaled with the same rounded NOISE as the
block, so it could not see the scale of the LLRs. Its reference now scales
with the exact N0 of each operating point in floating point. It measures
the sign share against full max-log, the mean magnitude difference and the
ratio of the block's to the reference's magnitudes, sweeps the scale over
each order's range of Es/N0, and follows the rings over ten frames at the
reset and the largest gains.

Run Q1, release 1.0
-------------------

Run Q1 is that run on the RTL of release 1.0 with the bench of commit
``4906d65``. It failed with 119 errors. The scale ratio at gains 0 and the
ring excursion over ten frames at the reset gains (radius / phase, amplitude
and phase LSBs) are listed below.

=================  ==========  =================  ==========================
MODCOD             Ratio       Mean difference    Rings at 0x10, ten frames
=================  ==========  =================  ==========================
QPSK 1/2           19.39       11.27              511 / 71
8PSK 3/5           6.89        8.36               265 / 64
8PSK 2/3           5.32        7.41               228 / 50
16APSK 2/3         2.40        4.04               420 / 60
16APSK 3/4         1.82        2.84               232 / 52
32APSK 3/4         0.80        0.91               676 / 102
64APSK 32/45-L     0.86        1.03               133 / 17
128APSK 3/4        0.95        0.83               50 / 11
256APSK 29/45-L    1.01        1.65               56 / 9
=================  ==========  =================  ==========================

Over the sweep the ratio ran from 30.7 (QPSK at -1 dB) to 0.67 (64APSK at
11.98 dB). The cause is the port's format: NOISE was a whole number, so it
read 1 wherever the exact scale was 0.052 to 1.25, and 2, 4 or 6 where it was
2.3, 4.2 and 5.9. The rings moved because the amplitude of a noisy symbol is
biased upwards by about sigma^2 / (2 R), and at the largest gains the phase
of 8PSK and 16APSK slipped by whole points (2,048 LSBs). The compression case
still settled in 1,791 to 5,293 symbols with no sign difference.

Change
------

Sections 3.2, 3.4 and 3.5 of the block specification were changed and
reviewed (DR-19 to DR-26 of ``doc/design_review.rst``):

* ``sym_noise`` is a 16-bit floating-point scale (exponent E, mantissa M),
  normalized by the block, and E also sets the unit of D,
* a ring's radius is followed only where the frame's noise is small against
  its gate (NOISE_TRACK), and its phase only where the phase spread is
  within 1.35 gates (NOISE_PHASE), never on a constellation of one ring,
* a frame with M = 0 is an erasure.

Run Q2 is the quality run on the first RTL of the change, commit
``13b2225``, which followed the phase of every ring at every noise scale
(the review's DR-20). Every run of the bench matched the model, but the
phase of the inner ring of 16APSK 2/3 moved by 73.7 LSBs over ten frames at
its operating point (25.1 LSBs within one frame on the block), which led to
the separate phase threshold.

Run Q3 is the quality run on the final RTL of the change, commit
``0fbfd37`` with the bench of ``6df0e76``. On the way from Q2 two more
rules were tried on the bench. A phase threshold at 1.5 gates still
followed both rings of 16APSK 3/4 at its operating point, whose phase then
moved by 49.0 LSBs over ten frames, and left rings 0 and 1 of 256APSK
without a threshold, so the compressed 256APSK frame gave 251 sign
differences. The final rule takes 1.35 gates for the phase, sigma within
0.55 gates for the radius and the largest code wherever a bound lies above
it. Q3 passes every check. Its figures are those of section 3.7, and the
main ones are listed below against Q1.

=================================  ==================  ==================
Figure                             Q1 (release 1.0)    Q3 (release 1.1)
=================================  ==================  ==================
Scale ratio, QPSK 1/2              19.39               0.9957
Scale ratio, worst of the run      30.7 (QPSK -1 dB)   within 0.0194
Rings at 0x10, ten frames          511 / 102 LSBs      0 / 12.9 LSBs
Sign share at 0xFF, worst          18.0% (8PSK 2/3)    0.144% (32APSK)
Compression, symbols to settle     1,791 to 5,293      1,791 to 5,315
=================================  ==================  ==================

Run Q3 took 336 s in the sign-off command's bench check on 6 threads, all
twelve runs included. The largest gains are measured but not bounded, and
the phases that they follow wander by up to 51.7 LSBs, so the register map
states that gains above 0x10 are for acquisition at light noise.

Layout
------

Each layout ran from synthesis to GDS in the same outline, on 8 threads, and
the ECO script ran on each routed base unchanged. The figures are the
layout tool's own, with extracted parasitics (``10_final_timing.rpt``).

======  =========  ==========  ===========  ==========  ===========  ==========  =========
Run     Commit     Cells       Setup SS     Hold FF     Insertion    Skew SS     ECO setup
                   (synth)                              SS                       SS
======  =========  ==========  ===========  ==========  ===========  ==========  =========
L4      13b2225    62,621      +24.5 ps     +11.3 ps    254.4 ps     58.3 ps     +17.7 ps
L5      0fbfd37    63,391      +16.3 ps     +9.3 ps     246.5 ps     64.9 ps     +22.0 ps
======  =========  ==========  ===========  ==========  ===========  ==========  =========

L4 carried the first RTL of the change. The sign-off command's timing and
electrical checks passed on it (setup +37.4 ps, hold +9.3 ps), and its
ECO resized 15 cells (0.018%). L5 is the final RTL: the tracker's second
threshold added 770 cells at synthesis. The skew column is the layout
tool's report over registers and SRAM clock pins with their latencies; the
project's own clock check reads 34.3 ps on L5 from the mean arrivals, well
inside the 80 ps of the specification.

Sign-off of the 1.1 design
--------------------------

Runs S7 and E6 are the sign-off command's runs of both revisions of the
design files of commit ``6df0e76`` (layout L5), through ``make
signoff-signoff`` and ``make signoff-eco-signoff`` with
``SIGNOFF_FLAGS=--record`` on 8 threads. They wrote ``runs/signoff.csv``.
The project's own checks ran on S7's build: clock insertion and skew, SLVT
share, floorplan, four-state, clock gates, scan shift, the views of both
revisions and the ECO's pin, touched-cell and clock checks all passed. S7
ended::

    PASS  routing      5 of 5 items passed, 3234 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 2 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lipari_demap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The main figures are listed below against release 1.0 (run S5).

==================================  ================  ================
Figure                              S5 (1.0)          S7 (1.1)
==================================  ================  ================
Setup slack, func, SS               +39.1 ps          +24.7 ps
Hold slack, FF                      +8.9 ps           +8.4 ps
Cells at synthesis, placed          59,736, 67,695    63,117, 71,918
Utilization                         55.3%             56.3%
Power of the workload               128.6 mW          132.3 mW
Static IR drop, worst rail          0.98%             0.94%
Coverage, lines and branches        97.9%, 98.6%      98.0%, 98.7%
Mutants, all and control            29 / 30, 18 / 20  28 / 30, 19 / 20
==================================  ================  ================

The build that S7 judged was lost when its machine was replaced, so E6
ran on a rebuild of the same design files: ``make layout`` and ``make
eco`` from an empty build folder, on 8 threads. The rebuild's flow report
gave the figures of L5 again (setup +16.3 ps, hold +9.3 ps, insertion 246.5
ps at SS), and the ECO's own checks passed on it: pins at x = 328.09 to
355.40 um on M5, 29 of 83,486 cells touched (all resized, 0.035%), and the
tree's insertion and skew at 246.5 and 34.3 ps at SS. E6 took 80 minutes
and ended::

    PASS  ir           2 of 2 items passed, 4091 s
    PASS  exceptions   3 of 3 items passed, 4578 s
    PASS  constrained  19 of 19 items passed, 4578 s
    PASS  clocks       16 of 16 items passed, 4578 s
    PASS  sdc          21 of 21 items passed, 4578 s
    PASS  routing      5 of 5 items passed, 4745 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lipari_demap_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its worst paths at each check, from the sign-off command's slack check:

==================  ==========  ============================================================
Check               Slack       Path
==================  ==========  ============================================================
setup, func, SS     +29.2 ps    tracker ``nearest_guess[6]`` to ``refined_delta[12]``
output setup, SS    +60.6 ps    drain ``llr_data[25]`` register to port ``llr_data[25]``
output hold, FF     +52.2 ps    frame counter to port ``scan_out[14]``
recovery, SS        +219.2 ps   ``rst_n`` to the core reset synchronizer's first stage
hold, func, FF      +8.4 ps     pack column 5 slot 8 store to the drain's scan input
hold, func, SS      +29.8 ps    pack column 5 slot 8 store to the drain's scan input
==================  ==========  ============================================================

The ECO froze the tree, the SRAMs, the flops, the ports of the base and the
grid (frozen check: 0 cells added, removed or moved, 29 resized, 183 nets
rerouted). Power was 132.3 mW on the workload and the static drop 0.94%
(6.6 mV) on VDD. The mutant draw, coverage and ``rtl`` notes are those of
S7: 28 of 30 and 19 of 20 mutants caught, 98.0% of lines and 98.7% of
branches, 1,123 of 34,893 compare points on random cycles.
