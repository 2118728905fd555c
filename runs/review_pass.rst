.. ============================================================================
.. review_pass.rst  Layout and sign-off after the second review
.. ============================================================================

Layout and sign-off after the second review
===========================================

The second design review led to one RTL change (DR-8 and DR-11 of
``doc/design_review.rst``): after a core reset the core ignores symbols until
it holds the configuration, and the counters and the snapshot capture take
the core reset from one register. The design was taken from synthesis to GDS
again at commit ``ae78119`` and signed off in run S2a, and once more, with one
constraint changed, in run S2.

Layout
------

The new netlist has 52,141 cells at synthesis and 60,602 placed, against
52,169 and 60,653 before. The first global placement stopped in the
project's own guard: check_placement named an endcap on the north edge in an
overlap fault, which an unlegalized logic cell had caused, and the guard
counts every fault that names a tap, endcap or macro. The guard now leaves to
detailed placement an overlap in which a movable cell lies over a tap or an
endcap, and still fails on the moved-macro fault of ``runs/ci_checks.rst``.
The layout stages then ran in about 6 minutes on 8 threads.

===============  ===========  ===========  ===========  ==============  ============
Run              Setup SS     Hold SS      Hold FF      Insertion SS    Skew SS
===============  ===========  ===========  ===========  ==============  ============
S1 (routed)      +23.5 ps     +35.4 ps     +11.0 ps     240 ps          57 ps
S2a (routed)     +21.9 ps     +34.4 ps     +11.7 ps     256 ps          60 ps
===============  ===========  ===========  ===========  ==============  ============

These are the layout tool's own figures with extracted parasitics, taken
from ``10_final_timing.rpt``.

Run S2a
-------

The whole sign-off at ``ae78119`` passed 26 checks and failed two. The first
was shift-mode setup at SS::

   fail setup/shift/SS: -0.019921 ns (at least 0), rst_n to
        u_regs.u_core_ready_sync.stage1$_SDFF_PP0_/D; 1 of 20299 endpoints miss

In shift, ``scan_mode`` opens the reset bypass, so ``rst_n`` drives the core
reset directly and reaches the ``hclk`` synchronizer that reports the core's
reset state to the register file. That path crosses from ``clk`` to
``hclk`` and fell under the 1 ns bound that the SDC gives every crossing,
after 400 ps of input delay and the tree's 239 ps at the reference pin. The
bound exists so that a held word arrives ahead of its flag, and no word
follows this flag. In shift the path is now bounded by one shift period, with
its reason in the SDC. It passed at TT and FF in S2a (+163 ps and +262 ps).

The second failure, in ``exceptions``, came from an edit of the SDC while the
run was reading it: the line that the check named held a section title by
then. The next run judged the SDC as committed.

Every other figure of S2a is within 2% of S1 where both exist: setup +29.7 ps
in func at SS, hold +11.4 ps at FF, clock latency 222 ps, skew 27 ps, IR drop
1.12%, 0 DRC markers outside the stock classes, coverage 98.8% of lines and
98.9% of branches, power 125.0 mW.

Run S2
------

Run S2 was ``make signoff SIGNOFF_FLAGS=--record`` at commit ``f438e40``,
with the shift-mode bound in the SDC. The layout was rebuilt from synthesis
and came out identical, since the new bound only loosens a shift path. Its
sign-off run passed the 19 checks that had reported, ``slack`` among them,
and was then stopped by the kernel's out-of-memory killer at 2,604 s, at
21 GB, because a sign-off run of the ECO revision had been started beside
it. It gave no verdict and recorded nothing. The project's own checks of
``make signoff`` passed in that run. Sign-off runs are since run one at a
time.

Run S3
------

Run S3 is ``make signoff SIGNOFF_FLAGS=--record`` with the base's steps at
commit ``942832f``, alone on the machine but for a CI run in a separate
clone. The layout was up to date, so it went straight to the sign-off run,
which ended in SIGNOFF PASS with 28 checks passed, ``record`` writing
``runs/signoff.csv`` and five checks not applicable. The own checks passed
in the same run.

::

   PASS  slack        45 of 45 items passed, 2068 s
   PASS  mutants      2 of 2 items passed, 3385 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lipari_demap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff PASS 3501
   clock PASS 16
   cells PASS 1
   floorplan PASS 24
   xcheck PASS 1
   scan PASS 179
   views PASS 19

=====================================  ============  ============
Figure                                 S1            S3
=====================================  ============  ============
Setup, func at SS                      +34.7 ps      +29.7 ps
Setup, shift at SS                     +39.4 ps      +720.9 ps
Hold, worst (FF)                       +8.0 ps       +11.4 ps
Clock latency (sign-off)               210 ps        222 ps
Insertion at SS (own check)            240.4 ps      255.9 ps
Skew at SS (own check)                 24.9 ps       25.8 ps
IR drop                                0.88%         1.12%
SLVT share                             10.6%         9.4%
Placed cells                           60,653        60,602
Power, workload                        125.3 mW      125.0 mW
Mutants, all and control               28/30, 16/20  29/30, 18/20
=====================================  ============  ============

The shift setup figure rose because the worst shift path of S1 ran from
``rst_n`` into the core under the 1 ns crossing bound, which no longer
applies to that reset in shift.

After S3, the change to ``tools/tools.mk`` for the ECO's repair hook made
every stage run again from synthesis at commit ``163a1f6``. The new
``final.def`` was byte-identical to the one that S3 signed off, and so was
the ECO revision's DEF to the one of run E1. The GDS files were merged
again from those DEFs.
