.. ============================================================================
.. release_notes.rst  Release notes
.. ============================================================================

==========================================
Lipari-DEMAP release notes
==========================================

1.2
===

Release 1.2 prepares the block for a late change of function in metal
alone, and makes one such change. The base is laid out again with spare
cells and a revision field in the ID register, the I/O ECO of section 9
runs again on it, and a third revision, ``lipari_demap_meco``, is patched
onto the I/O ECO revision's spares in metal and via layers only. The
outline, floorplan, pin edges, clocks, modes and the names of the locked
limits are those of 1.1.

What changed
------------

* 72 clusters of 20 spare cells (1,440 cells, 141.7 um2, 0.67 uW of
  leakage at TT) are placed after global placement on a 30 um grid, every
  register within 45 um of a cluster (section 5.2 of the block
  specification). Each cluster holds inverters, a buffer, NAND2, NOR2,
  AOI21, OAI21, XOR2 and AO22 gates, a spare TIEHI and TIELO, and one scan
  flop on ``clk`` in the chains.
* The ID register reads {0x4C50, RELEASE, REVISION}. The revision field
  comes from eight tie cells that synthesis and placement keep, so a change
  in metal can move them. 1.0 and 1.1 both read 0x4C50_0100. 1.2 reads
  0x4C50_1200 in the base and the I/O ECO revision and 0x4C50_1201 in the
  metal revision (section 5.3 of the interface specification).
* In the metal revision the error counters FRAMES_DROPPED,
  FRAMES_TRUNCATED, FRAMES_UNSUPPORTED and SYMBOLS_IGNORED saturate at
  2^32 - 1 until a core reset, and FRAMES_OUT wraps. Its RTL is the same
  RTL with ``DEMAP_METAL_REVISION`` (section 10 of the block
  specification).
* The patch is a scripted stage, ``make meco``. It found 133 changed
  points in five groups, mapped them onto 65 spares, and changed the wires
  of 163 nets only. No cell of the I/O ECO revision moved or changed,
  fill included.

The plan was reviewed from the requirements and the new sections alone
(DR-27 to DR-36 of the design review), and each finding has its test or
run. The counters testbench (``make counters``) takes every counter past
its top in both revisions from a test-only start value.

Sign-off
--------

Each level was signed off with ``--record`` on its own build: the base in
run S9, the I/O ECO revision in run E8 and the metal revision in run M1,
each SIGNOFF PASS with 29 checks (``runs/metal_change.rst``). M1 proved the patched netlist equal to the
resynthesized metal RTL and found no change in the base layers, fill
included, the clock tree, pins, ports, outline or the supply mesh.

A clean checkout of ``aa5e5c1`` ran ``make signoff SIGNOFF_FLAGS=--release``
through the base and the I/O ECO revision: runs S10 and E9 each gave
SIGNOFF PASS with 30 checks under the release bars, with the figures of S9
and E8, and every own check of those levels passed (``runs/release.rst``).
The make was stopped before the metal revision's sign-off, so release 1.2
has no release commit yet. The metal revision that this build made has the
same ``final.def`` and ``final.v`` as the one that M1 judged.

==================================  ==============  ==============  ==============
Figure                              S9 (base)       E8 (I/O ECO)    M1 (metal)
==================================  ==============  ==============  ==============
Setup slack, func, SS, 1.0 GHz      +31.9 ps        +34.7 ps        +34.2 ps
Hold slack, FF                      +9.3 ps         +9.6 ps         +9.4 ps
Power of the workload               132.8 mW        132.8 mW        132.9 mW
Static IR drop, worst rail          1.01%           1.01%           1.01%
Cells at synthesis                  63,511          63,511          63,357
Cells touched against the start     -               34 resized      0
Mutants caught, all / control       28/30, 19/20    28/30, 19/20    27/30, 19/20
==================================  ==============  ==============  ==============

1.1
===

Release 1.1 removes three functional limits of 1.0 at their causes. It is
a functional change after the RTL freeze, in the same outline, floorplan,
pin edges, clocks and modes, and both revisions are rebuilt from
synthesis.

What changed
------------

* ``sym_noise`` grows from a 12-bit integer to a 16-bit floating-point
  scale, a 4-bit exponent and a 12-bit mantissa (section 3.5 of the block
  specification). The block normalizes the code, the exponent sets the
  unit of the squared distances, and a zero mantissa is an erasure. The
  integration notes give the header decoder's computation and the code at
  every operating point. This is an interface change from 1.0: the port
  has four more pins on the west edge.
* The tracker follows a ring's radius only in frames whose noise is small
  against the ring's gate, and its phase by a threshold of its own
  (section 3.2). Constellations of one ring are held, as the gain control
  and carrier recovery ahead of the block hold them.
* The tracker's choice stage no longer reads past its arrays, so the RTL
  gives no x there and CI's equivalence proof matches every x again.
* The minima gained two pipeline stages, so LATENCY is 23 cycles (21 in
  1.0), and the last symbol of a 256APSK frame reaches its first beat in 41
  cycles (39 in 1.0).

The demapping-quality run now scales its reference with the exact N0 of
each operating point. Its figures before and after the change (runs Q1 and
Q3 of ``runs/scale_change.rst``) are listed below.

=================================  ==================  ==================
Figure                             1.0 (run Q1)        1.1 (run Q3)
=================================  ==================  ==================
Scale ratio, QPSK 1/2              19.39               0.9957
Scale ratio, 32APSK 3/4            0.80                1.0013
Mean LLR difference, QPSK 1/2      11.27               0.253
Rings at the reset gains           511 / 102 LSBs      0 / 12.9 LSBs
Sign share at 0xFF, worst          18.0% (8PSK 2/3)    0.144% (32APSK)
=================================  ==================  ==================

The change was reviewed from the requirements and the changed sections
alone (DR-19 to DR-26 of the design review), and each finding has its test.

Sign-off
--------

Release 1.1 is tag ``v1.1``, commit ``d96570c``: the design files of
``6df0e76`` with the records of runs S7 and E6. A clean checkout of it,
with the specification's locked limits beside it, ran ``make signoff
SIGNOFF_FLAGS=--release`` on 8 threads in 183 minutes. The base's run S8
and the ECO's run E7 each gave SIGNOFF PASS with 30 checks passed under
the release bars, and every own check of the make passed (10 of 10
steps). The ``record`` check found every main figure equal to the
committed ``runs/signoff.csv``, which the per-level ``--record`` runs S7
and E6 wrote. The main figures are listed below; ``runs/release.rst``
gives every line of both runs, the worst paths and the sha256 of each
revision's ``final.def`` and ``final.v``.

==================================  ================  ================
Figure                              1.0 (S5, E4)      1.1 (S8, E7)
==================================  ================  ================
Setup slack, func, SS, base / ECO   +39.1 / +24.5 ps  +24.7 / +29.2 ps
Hold slack, FF, base / ECO          +8.9 / +8.8 ps    +8.4 / +8.4 ps
Cells at synthesis                  59,736            63,117
Power of the workload               128.6 mW          132.3 mW
Static IR drop, worst rail          0.98%             0.94%
ECO cells touched                   104 (0.131%)      29 (0.035%)
==================================  ================  ================

Known limitations
-----------------

The README lists the open items of 1.1. The limits of 1.0 on ``sym_noise``,
on the tracker near threshold and on the tracker's unknown reads are
removed. Near threshold the tracker now holds every ring's radius and
follows the phase of the outer rings of 32APSK, 64APSK and 256APSK only,
and gains above 0x10 are not for use near threshold.

1.0
===

Release 1.0 is commit ``b8d64c1``. It holds two revisions of the hard block
``lipari_demap`` in ASAP7 at 1.0 GHz, built from the same RTL, constraints
and scripts:

* ``lipari_demap``, the base, with the LLR bus on the east edge and the port
  budgets of section 7 of the block specification,
* ``lipari_demap_eco``, a scripted ECO on the routed base, with the LLR bus
  on the east half of the south edge and the budgets of section 9.

Both are rebuilt by ``make signoff`` from the committed files: synthesis,
layout to GDS, the ECO on the routed base, the views of both revisions, both
sign-off runs and the project's own checks.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
``b8d64c1`` with an empty build folder and the specification's locked
limits beside it. Runs S5 (base) and E4 (ECO) are its two sign-off runs,
each with the sign-off command's release bars, under which no item may be
open (``runs/release.rst``).

Both runs gave SIGNOFF PASS with 30 checks passed, and every own check of
the make passed (ten steps, 127 minutes). The main figures are below; the
runs' lines and more figures are in ``runs/release.rst``.

==================================  ================  ================
Figure                              S5 (base)         E4 (ECO)
==================================  ================  ================
Setup slack, func, SS, 1.0 GHz      +39.1 ps          +24.5 ps
Hold slack, worst corner (FF)       +8.9 ps           +8.8 ps
Clock insertion and skew, SS        250.8, 35.1 ps    250.8, 35.1 ps
Power of the workload               128.6 mW          128.6 mW
Static IR drop, worst rail          0.98%             0.97%
Outline                             81,166 um2        81,166 um2
Cells at synthesis, placed          59,736, 67,695    59,736, 67,695
Cells touched by the ECO            -                 104 (0.131%)
==================================  ================  ================

No check failed the release bars, so nothing is listed as failing them.
The ``record`` check of both runs passed against ``runs/signoff.csv``. The
sign-off command refuses ``--record`` with ``--release``, so that file was
written by a second ``make signoff`` with ``--record`` from a clean checkout
(runs S6 and E5, SIGNOFF PASS at both levels), whose layouts have the same
``final.def`` as the release's. Continuous
integration (``make ci``) passed at ``b8d64c1`` in 855 s.

Contents
--------

=============================  ==============================================
Part                           Where
=============================  ==============================================
RTL                            rtl/
Testbench, model, reference    tb/
Simulation models of the kit   sim/ (SRAM and cell models for the benches)
Fault patches, scan test       tests/
Constraints                    constraints/ (base), eco/ (ECO revision)
Layout scripts and settings    flow/
Sign-off configurations        signoff/
Own checks                     scripts/, eco/check_touched.py, the Makefile
Specifications                 doc/specification.rst, doc/interface.rst,
                               doc/modcod_table.rst
Integration datasheet          doc/integration.rst
Tools and their versions       tools/README.rst
=============================  ==============================================

The layouts and views are not committed. ``make views`` writes them to
``build/views/lipari_demap`` and ``build/views/lipari_demap_eco``: LEF,
Liberty at SS and FF, the netlist, SPEF per corner, the resolved SDC per
mode and the GDS, with a manifest of their sources.

Known limitations
-----------------

Each is also an open item of the README.

* ``sym_noise`` has no fraction bits. At the operating Es/N0 of QPSK to
  32APSK the exact NOISE of max-log scaling is 0.052 to 1.25, so those LLRs
  are up to 19 times larger than that scaling before clipping (block
  specification, section 3.7). It needs an interface change.
* With the reset gains the tracker costs LLR quality near threshold at the
  lower orders: 0.458% of QPSK 1/2 signs differ from full max-log at 1 dB,
  against none with the gains at 0. Gains near the largest value were not
  measured at the operating Es/N0.
* The tracker acquires only within a quarter of a gap in radius and phase,
  and the radius gap of 128APSK's close pair is fixed (DR-14, DR-17).
* The tracker's choice stage reads two three-entry arrays past their end
  from the power-up content of its unreset pipeline. The result is not used,
  but the RTL gives x there, and CI's equivalence proof takes an x of the
  RTL as a don't-care.
* SRAM timing and power rest on the typical-only ``fakeram_256x128`` views,
  derated by 10% at every corner: the figures that involve the macros are
  estimates (integration datasheet, section 10).
* Three mutants survive the sign-off command's draw: two in clock gates,
  which ``make gates`` catches and which the sign-off command confirms as
  faults, and ``best_first`` stuck at 1 in the minima, argued equivalent at
  the ports.
* The ``rtl`` check leaves 448 of 31,404 compare points to 20,000 random
  cycles.
* Two of the ECO's 104 resized cells lie on paths into the LLR output
  registers that the change does not need.
* A stall that starts with five beats or fewer of a frame left is measured
  but not tested.
