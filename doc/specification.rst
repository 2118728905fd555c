.. ============================================================================
.. specification.rst  Lipari-DEMAP block specification
.. ============================================================================

=====================================
Lipari-DEMAP block specification
=====================================

1. Description
==============

Lipari-DEMAP is the DVB-S2X soft demapper and bit deinterleaver of one
demodulator channel. It takes one symbol per cycle from carrier recovery,
computes max-log LLRs over a reduced candidate set, and writes them through a
column deinterleaver into two alternating frame buffers, from which the LDPC
decoder reads 24 five-bit LLRs per cycle in codeword order. The block is
hardened flat as ``lipari_demap`` in ASAP7 at 1.0 GHz, with about 50,000
standard cells and 24 ``fakeram_256x128`` macros.

The ports, registers, resets and flow control are given in the interface
specification (``interface.rst``). This document gives the arithmetic, the
frame format and the implementation plan.

1.1 Data path
-------------

The units are listed below in the order in which a symbol passes through them.

============================  ==================  ===========================================  ======
Unit                          Module              Function                                     Cycles
============================  ==================  ===========================================  ======
Polar front end               demap_polar         CORDIC vectoring to amplitude and phase      8
Tracker                       demap_tracker       ring decision, nearest point, LMS update     4 + 3
Candidate array               demap_candidates    candidate points and squared distances       5
Minima                        demap_minima        distance unit, window, minima, scaling       6
Column packer                 deint_pack          column words, straddle merge, write queue
Frame buffers                 deint_buffers       2 x 12 SRAM banks with clock gates           1
Drain                         deint_drain         24-to-1 read multiplexer, skid buffer
Frame control                 demap_frame         MODCOD decode, frame length, ownership
Registers                     demap_regs          AHB-Lite slave, both clock crossings
============================  ==================  ===========================================  ======

The cycle counts are budgets. The exact latency is not part of the interface,
except where section 3.3 fixes the tracker loop.

2. Frame format
===============

2.1 Supported MODCODs
---------------------

A frame is a normal FECFRAME of 64,800 coded bits. ``sym_modcod`` carries the
PLS code of the frame's physical layer header (ETSI EN 302 307-2, clause
5.5.2.2), whose bit 0 (pilots) is ignored. The supported MODCODs, their
constellations, ring ratios and column orders are those of ETSI EN 302 307-1
clause 5.4 and ETSI EN 302 307-2 clauses 5.3.3 and 5.4, and are tabulated
below. Any other code is unsupported.

.. include:: modcod_table.rst

2.2 Labels and codeword order
-----------------------------

A symbol of a constellation with ``bits`` bits per symbol (eta) carries the
bits y0 to y(eta-1). Its label is the integer whose most significant bit is
y0. The LLR of bit y_b is called LLR b of the symbol.

The transmitter writes the codeword column by column into eta columns of R
rows, R being the frame length in symbols, and reads it row by row. Row r is
symbol r of the frame, and column ``perm[b]`` supplies its bit y_b. The LLR b
of the symbol in row r therefore belongs at codeword position
``perm[b] * R + r``. QPSK is not interleaved, and its LLR b of symbol s
belongs at position ``2 * s + b``.

128APSK has 9,258 rows of 7 columns. Positions 64,800 to 64,805 are the
standard's padding, and their LLRs are discarded.

2.3 Frame buffer words
----------------------

Word g of a frame holds codeword positions 24g to 24g + 23. Position 24g + k
is LLR k of the word, in bits 5k + 4 to 5k. Bits 127 to 120 of the buffer
word are zero. A frame is 2,700 words. Word g is stored in bank ``g mod 12``
at address ``g div 12``, so a frame occupies addresses 0 to 224 of each of
the 12 banks of one frame buffer.

Where a column starts inside a word, that word holds the last LLRs of the
previous column in its low positions and the first LLRs of the column in its
high positions. The high part is known from the first symbols of the frame
and the low part only from the last. These straddling words are listed in the
MODCOD table.

3. Arithmetic
=============

All quantities are integers. ``>>`` is an arithmetic shift right (it rounds
towards minus infinity), ``mod`` gives a non-negative result, and a value
"as signed w-bit" is its w-bit two's complement reading.

3.1 Polar front end
-------------------

The symbol (I, Q) is signed 12-bit. The front end computes a 13-bit
amplitude A and a 12-bit phase theta (one LSB is 2 pi / 4096) by 16
iterations of CORDIC vectoring.

::

   if I < 0 then x = -4 I, y = -4 Q, z = 32768
            else x =  4 I, y =  4 Q, z = 0
   for i = 0 .. 15
       if y >= 0 then x, y, z = x + (y >> i), y - (x >> i), (z + ATAN[i]) mod 65536
                 else x, y, z = x - (y >> i), y + (x >> i), (z - ATAN[i]) mod 65536
   A     = min(8191, (x + 2) >> 2)
   theta = ((z + 8) >> 4) mod 4096

Both updates of an iteration use the values of x and y from before it.
x and y fit in 18 bits signed.

ATAN[i] is ``round(atan(2^-i) * 65536 / (2 pi))``:

=====  ======  =====  ======  =====  ======  =====  ======
i      ATAN    i      ATAN    i      ATAN    i      ATAN
=====  ======  =====  ======  =====  ======  =====  ======
0      8192    4      651     8      41      12     3
1      4836    5      326     9      20      13     1
2      2555    6      163     10     10      14     1
3      1297    7      81      11     5       15     0
=====  ======  =====  ======  =====  ======  =====  ======

The CORDIC gain (1.6467602581) is not removed. It is folded into the ring
radii of the MODCOD table, whose outermost ring is at amplitude
1536 x 1.6467602581 for an input whose outermost ring is at 1536 LSBs.

3.2 Tracker
-----------

The tracker keeps, for each ring j = 0 to 7, a radius ``R[j]`` (19-bit
unsigned, 6 fractional bits) and a phase correction ``P[j]`` (18-bit, 6
fractional bits, modulo 2^18). ``nr``, ``n_j``, ``R_init_j`` and the point
table ``point(j, p) = {label, psi}`` are those of the frame's constellation.
Points of ring j are indexed p = 0 to n_j - 1 in increasing phase, and
``psi0_j`` is the phase of point 0.

Ring decision and nearest point, for a symbol (A, theta):

::

   a6   = A << 6
   j    = count of k in 0 .. nr-2 with 2 * a6 > R[k] + R[k+1]
   u(r) = (theta - (P[r] >> 6) - psi0_r) mod 4096
   e(r, p) = (u(r) - (psi_p - psi0_r)) mod 4096, as signed 12-bit,
          psi_p being the phase of point(r, p)
   g(r) = ((u(r) * n_r + 2048) >> 12) mod n_r
   c(r) = the first of g(r), g(r) + 1, g(r) - 1 (mod n_r) with the
          smallest |e(r, p)|

j is the radius decision. c(r) is the nearest point of ring r in phase. The
points of a ring need not be evenly spaced, and g(r) is only the nearest
point of an evenly spaced ring, but on every ring of every supported
constellation the nearest point lies within one index of g(r), for every
phase. The generator of the MODCOD table checks this for all 4,096 phases of
every ring and fails otherwise. On the evenly spaced rings c(r) equals g(r)
wherever g(r) is nearest, ties included.

Two rings whose radii differ by less than 5% form a close pair. Their points
lie between each other's in phase, and their noisy amplitudes overlap, so the
radius cannot tell them apart. The only close pair is rings 3 and 4 of 128APSK (2.681 and
2.75), given by the MODCOD table as the pair's lower ring k. The decided ring
d is

::

   d = j                      if j is not k or k + 1 of a close pair
   d = the other ring of the pair, if |e(other, c(other))| < |e(j, c(j))|
   d = j                      otherwise

Update, with the 8-bit gains GR and GP of the symbol's frame:

::

   psi  = phase of point(d, c(d))
   er   = a6 - R[d]                                         signed 20-bit
   ep   = ((theta << 6) - P[d] - (psi << 6)) mod 2^18, as signed 18-bit
   sr   = (er * GR + 2048) >> 12      if F(d) and |er| < GATE_R(d), else 0
   sp   = (ep * GP + 2048) >> 12      if FP(d) and |ep| < GATE_P(d) << 6, else 0
   for each ring t updated:
       R[t] = clamp(R[t] + sr, 0, 2^19 - 1)
       P[t] = (P[t] + sp) mod 2^18

The rings updated are d alone, or both rings of the pair where d belongs to
a close pair, since the amplifier moves two rings that close by the same
amount. Sharing the step keeps the pair's radii apart when noise assigns
symbols to the wrong ring of the pair. The pair's radius gap stays at its
start value, so a difference in the amplifier's compression between the two
rings is not followed (about 4.6 amplitude LSBs for a compression slope of
0.9 at the pair).

GATE_R(t) is a quarter of the smallest gap between R_init of ring t and
R_init of a neighbouring ring, and 2^19 for a constellation of one ring. A
close pair counts as one ring: the gap below it is taken from its lower ring,
the gap above it from its upper ring, and both rings take the smaller of
the two. GATE_P(t) is a quarter of the smallest
phase gap between neighbouring points of ring t, in LSBs. Both are held in
the MODCOD table's package (``ring_gate_radius``, ``ring_gate_phase``). A
symbol near a decision boundary is decided wrongly about as often as rightly
in noise, and its update would pull the ring towards the boundary, so such
updates are dropped. The tracker therefore acquires a ring only from within
a quarter of a gap, in radius and in phase, and the amplifier's distortion
must be within that range at the start of an epoch. A step of zero rounds
away small errors: with a gain G, errors below 2048 / G of R's units (in
radius) or of P's units (in phase) do not move the state.

F(t) says whether the radius of ring t is followed in the symbol's frame. In
noise the amplitude of a symbol is biased upwards by about sigma^2 / (2 R),
sigma^2 being the noise power per dimension (2^17 / NOISE in amplitude LSBs
squared, section 3.5). Near threshold this bias is a large part of a ring's
gate, and wrong decisions add to it: over ten frames at the reset gains the
rings of release 1.0 moved by up to 511 amplitude LSBs at the QPSK 1/2
operating point and 420 at 16APSK 2/3 (run Q1 of ``runs/scale_change.rst``).
No decision-directed error is free of it at those Es/N0, since a projection
on the decided point's direction reduces it but does not remove it, so a
ring's radius is followed only in frames whose noise is small against it:

* A constellation of one ring (QPSK, 8PSK) is never followed, in radius or
  in phase. The gain control and carrier recovery ahead of the block hold
  the amplitude and phase of its only ring.
* The radius of ring t of a constellation of several rings is followed
  when the frame's code is normalized and its key {15 - E, M}, read as a
  16-bit unsigned number, is at least the key of NOISE_TRACK(t). For
  normalized codes this compares their values, and the unnormalized codes
  (below 2^-11, and zero) follow no radius.

NOISE_TRACK(t) is the smallest normalized code whose value reaches the
larger of two bounds. At 2^32 / (R_init_t GATE_R(t)), both in R's units, the
expected bias is a sixteenth of GATE_R(t). At 2^29 / (0.55 GATE_R(t))^2
sigma is 0.55 GATE_R(t): with more noise, symbols of a held neighbouring
ring that fall inside the gate pull a followed ring away, and the loop's own
wander at the reset gains exceeds the bounds of section 3.7. The two rings
of a close pair take the larger of their two thresholds. A ring whose bound
lies above the largest code (rings 1 to 4 of 128APSK and 0 to 6 of 256APSK)
takes the largest code, which the header decoder sends for light noise, so
that every ring of a constellation of several rings is followed there.
NOISE_TRACK is held in the MODCOD table's package (``ring_track_noise``) and
listed in the MODCOD table. At the operating points of section 3.7 it holds
the radius of every ring. The radius is followed from 6 to 10 dB above the
operating point and at light noise.

FP(t) says whether the phase of ring t is followed. The phase error carries
little bias from noise, since wrong decisions fall on both sides of a point,
but at low Es/N0 the loop's pull weakens and P wanders. With the phase
followed at every scale, P of the inner ring of 16APSK 2/3 moved by 73.7
LSBs over ten frames at its operating point (run Q2 of
``runs/scale_change.rst``), 0.29 of its gate. FP(t) therefore follows the
rule of F(t) with its own threshold NOISE_PHASE(t), the smallest normalized
code at or above 2^17 / (1.35 R GATE_P)^2, R in amplitude LSBs and GATE_P in
radians, at which the phase spread sigma / R is 1.35 gates. It is never met
on a constellation of one ring, and rings 0 to 2 of 256APSK take the largest
code. NOISE_PHASE is held in the MODCOD table's package
(``ring_track_phase``) and listed in the MODCOD table. At the operating
points the phase is followed on the outer rings of 32APSK, 64APSK and
256APSK.

Each symbol of a supported frame makes exactly one update, with a step of
zero where its ring is not followed. The errors er
and ep are computed from the state that the symbol was decided with
(section 3.3). The step is added to the ring's state as it stands when the
update lands, so it includes the steps of earlier symbols still in flight,
and the clamp and the modulo apply to that sum. Updates land in capture
order.

The loop gain is at most 255 / 4096 per update, so the loop stays stable at
the largest gains. A loop whose update is first seen L cycles after its
decision, with gain mu per update, is stable for mu below
2 sin(pi / (4 L - 2)), which is 0.241 for the 7 cycles of section 3.3, so
0.062 leaves a margin of almost four. The rounding constant 2048 keeps the
step free of the bias that a plain shift would give.

3.3 Tracker loop timing and frame changes
-----------------------------------------

The tracker loop is architectural. A symbol captured at clock edge t is
decided, and its candidates are placed, with a state that holds the updates
of every symbol of the same tracking epoch captured at edges up to t - 7, and
of no later one. This loop distance of 7 cycles is part of the function and
must be met exactly. The LLRs are therefore fixed by the symbol stream
together with the edges at which its symbols are captured: a gap in
``sym_valid`` of 6 cycles or more lets a symbol see the update of the one
before it, and a shorter gap does not.

A tracking epoch starts at the first symbol (``sym_sof``) of a supported
frame whose constellation differs from that of the previous supported frame,
and at the first supported frame after a core reset. At the start of an epoch
every ring is loaded with ``R[j] = R_init_j`` and ``P[j] = 0``, and updates
from symbols captured before that first symbol are discarded. A supported
frame with the same constellation as the previous one continues the epoch,
and updates in flight from the previous frame still land. Symbols that belong
to no supported frame neither decide nor update. Frames that are later
truncated or dropped still update the tracker.

3.4 Candidate array
-------------------

``CANDIDATES`` (C, a top-level parameter from 12 to 24, set to 12) sets the
number of candidates. With ``S1 = floor(5 C / 16)`` and ``S0 = C - 2 S1``, the
decided ring j has S0 slots, and rings j - 1 and j + 1 have S1 slots each.
Candidates are numbered in this order: the decided ring's slots 0 to S0 - 1,
then ring j - 1's slots, then ring j + 1's slots. Slot s of ring r lies at
offset

::

   off(s) = (s + 1) / 2   for odd s
   off(s) = -(s / 2)      for even s          (0, +1, -1, +2, -2, ...)

from the nearest point c(r) of that ring, computed as in section 3.2 with the
ring's own P[r] and psi0_r. The rings of the candidates follow the radius
decision j, not the decided ring d, so that the candidates of a symbol do not
wait for the pair decision. Slot 0 of every candidate ring is its nearest
point in phase, so the candidate set contains the nearest point of each of
its rings.

A close pair (rings k and k + 1) counts as one level when the candidate rings
are chosen, because noise often takes a symbol of the pair's far ring below
or above the radius level of its near ring:

* j = k - 1: ring j keeps its slots 0 to S0 - S1 - 1, and ring k + 1 takes
  the remaining S1 candidates as its slots 0 to S1 - 1.
* j = k + 2: ring k takes the S1 candidates of ring j + 1, as its slots 0 to
  S1 - 1. The MODCOD table's generator checks that ring k + 2 is then the
  outermost ring.

The candidates keep their numbers, so ring k + 1's slots follow ring j's and
ring k's slots follow ring j - 1's. The slot is valid when ring r exists
(0 <= r < nr) and ``s < n_r``. For a valid slot:

::

   p      = (c(r) + off(s)) mod n_r
   {label, psi} = point(r, p)
   delta  = (theta - (P[r] >> 6) - psi) mod 4096, as signed 12-bit
   k      = min(|delta|, 2047) >> 3
   s2     = SINE[k]                       13 bits, 2 sin(delta/2) with 11 fractional bits
   q      = (s2 * s2) >> 11               14 bits
   rr     = R[r] >> 6                     13 bits
   dr     = A - rr                        signed 14-bit
   pa     = (A * rr) >> 10                16 bits
   D      = min(2^20 - 1, (dr * dr + ((pa * q) >> 1)) >> (4 + E))

``SINE[k] = round(4096 sin(pi (8k + 4) / 4096))`` for k = 0 to 255. It is
the distance formula d^2 = (A - rr)^2 + 4 A rr sin^2(delta / 2) with the
angle taken at the middle of its 8-LSB interval. The first entries are 13,
38, 63 and 88, and entries 253 to 255 are 4096. E is the exponent of the
frame's noise scale (section 3.5).

The candidates of a symbol use the same tracker state as its ring decision.

3.5 Minima, window and clipping
-------------------------------

The frame supplies its noise scale (``sym_noise`` sampled with ``sym_sof``)
and CLIP (the clip level of its order class, 4-bit, section 5 of the
interface specification). ``sym_noise`` is a floating-point number with a
4-bit exponent E (bits 15 to 12) and a 12-bit mantissa M (bits 11 to 0).

::

   NOISE = M * 2^-(7 + E)

NOISE is the factor that turns a squared distance into an LLR, 2^18 / (G^2 N0)
for a symbol whose outer ring has the amplitude G (in the units of A, section
3.1) and whose noise has the power N0 per complex sample, in units of the
outer ring's energy. A code is normalized when M is at least 2,048. The
normalized codes span 2^-11 to 4,095 / 128, and their relative rounding error
is at most 2^-12. The block normalizes every code when it samples it: while
M is not 0, M is below 2,048 and E is below 15, M is doubled and E raised by
one. The value stays the same, and E and M below are those of the normalized
code. Only codes below 2^-11 and the zero code stay unnormalized. The
exponent also sets the unit of D (section 3.4). A larger exponent, which
means more noise, takes a coarser unit, so one unit of D is between 2^-10
and 2^-9 of an LLR at every normalized code, and D saturates only far
outside the window. The header decoder computes E and M
as given in the integration notes.

The window threshold is

::

   T = 2^20 - 1                                  if M = 0
   T = min(2^18 - 1, floor((CLIP << 21) / M))    otherwise

The cap at 2^18 - 1 acts only for M of at most 8 CLIP, which no normalized
code has. A frame whose M is 0 is an erasure: CLIP is taken as 0 for it, so
every one of its LLRs is 0.

For each symbol, the nearest candidate is the valid candidate with the
smallest D, the lowest number among equals. Its distance is dmin and its label
L*. A valid candidate is inside the window when ``D - dmin <= T``. For each
bit b of the frame's constellation:

::

   own  = bit (eta - 1 - b) of L*
   opp  = candidates inside the window whose label bit (eta - 1 - b) differs from own
   mag  = CLIP                                                   if opp is empty
   mag  = min(CLIP, ((min over opp of (D - dmin)) * M + 2^20) >> 21)    otherwise
   LLR b = +mag if own = 0, -mag if own = 1

LLRs are five-bit two's complement, from -15 to +15. Over the candidate set
this equals max-log followed by clipping, because a candidate outside the
window would give a magnitude of at least CLIP. The reduced set therefore
changes an LLR only where an opposite-label point lies outside the
candidates, which is the adaptive sub-region rule of "Advanced Constellation
and Demapper Schemes for Next Generation Digital Terrestrial Television
Broadcasting Systems", chapter 5, section 4.1.3, with the region tied to the
clip level.

3.6 Deinterleaving
------------------

The LLRs of each symbol go to the codeword positions of section 2.2. The
packer gathers each column's LLRs in row order into 24-LLR words, completes
the straddling words of section 2.3 in the cycle of the frame's last symbol,
and writes one word per cycle to the frame buffer through a write queue. The
drain reads the frame's words in order g = 0 to 2,699, one per cycle while
``llr_ready`` is high.

3.7 Demapping quality
---------------------

The testbench's ``quality`` run measures the block against full max-log
over all points of the constellation, computed in floating point from the
standards' constellations with the exact N0 of each point (the LLR of a bit
is (d_opp^2 - d_near^2) / N0, clipped at CLIP), never with the port's
quantized scale. The block gets the header decoder's code of section 8.1 of
the integration notes. The run uses CLIP = 15 in every order class and
gives three figures for each measurement:

* the sign share, the share of LLRs whose sign differs from the reference
  where the reference is at least 0.5 in magnitude,
* the mean absolute LLR difference,
* the scale ratio, the sum of the block's magnitudes over the sum of the
  reference's, over LLRs where neither clips (the reference at most
  CLIP - 1), the signs and nearest points agree, the reference's nearest
  opposite point is among the candidates and the input sample was not
  clipped to 12 bits, so that it measures the scale alone.

An LLR of zero counts as agreeing in sign with the reference, except in the
sign share where the reference is 1 or more in magnitude: the port's LLRs
are integers, so a zero there counts as a sign difference.

The figures below are those of run Q3 (``+test=quality +seed=12``) in
``runs/scale_change.rst``. The bounds are the following.

========================================  ===========================================
Figure                                    Bound
========================================  ===========================================
Scale ratio, every measurement            1 +- (2^-12 + 0.03)
Sign share, gains 0                       0.10 points
Sign share, reset gains (0x10)            the gains-0 figure plus 0.05 points
Mean difference                           per MODCOD, in the table below
Rings over ten frames, reset gains        24 amplitude LSBs, 16 phase LSBs
========================================  ===========================================

The scale bound is the precision of a normalized code (2^-12) plus an
allowance for the polar front end's quantization and the reduced candidate
set, 1.5 times the largest deviation measured (0.0194). The ring bounds are
three and two times the drift allowed on noiseless points.

At each MODCOD's operating Es/N0 (ETSI EN 302 307-1, clause 6, table 13,
and ETSI EN 302 307-2, clause 6, table 20a, for quasi-error-free operation
in AWGN) the run measures a full frame at gains 0, at the reset gains and
at the largest gains (0xFF), after the first 1,024 symbols and starting
from the true rings. Gains 0 of every MODCOD and 0x10 of 16APSK to
256APSK run on the block, the rest on the bit-exact model, whose LLRs the
block matches on every frame it runs. The figures are listed below.

=================  =======  ========  =======================  ===========  ========  ========
MODCOD             Es/N0    Code      Sign % at 0 / 10 / FF    Mean diff.   Bound     Ratio
                   (dB)                                        (0x10)       mean      (0x10)
=================  =======  ========  =======================  ===========  ========  ========
QPSK 1/2           1.00     0x9D34    0 / 0 / 0                0.253        0.33      0.9957
8PSK 3/5           5.50     0x794E    0 / 0 / 0                0.252        0.33      0.9986
8PSK 2/3           6.62     0x7C0B    0 / 0 / 0                0.246        0.33      1.0001
16APSK 2/3         8.97     0x6D58    0 / 0 / 0                0.232        0.33      0.9999
16APSK 3/4         10.21    0x58D0    0 / 0 / 0                0.217        0.31      1.0014
32APSK 3/4         12.73    0x4A05    0 / 0 / 0.144            0.242        0.33      1.0013
64APSK 32/45-L     13.98    0x394A    0 / 0 / 0.008            0.892        1.04      0.9995
128APSK 3/4        17.73    0x2878    0 / 0 / 0                0.795        0.97      1.0015
256APSK 29/45-L    16.98    0x2BD6    0 / 0 / 0.081            1.623        1.87      0.9925
=================  =======  ========  =======================  ===========  ========  ========

The mean bounds are about 1.1 times the largest figure of the three gains
plus 0.05. At the largest gains they are reported, not applied. With the
gains at 0 no sign differs at any operating point, so the 12 candidates
always contain the nearest point. Their cost is in the magnitudes of 64APSK
to 256APSK, where some opposite-label points lie outside the set. The bench
cannot set ``CANDIDATES``, so no other value was measured, and it stays at
12.

A sweep of the scale covers each order from 2 dB below its lowest operating
point to 6 dB above its highest, in five steps, at gains 0. Both ends of
each order run on the block and the three middle steps on the model. Every
step meets the scale bound, from QPSK at -1 dB (code 0x9855, ratio 0.9973)
to 256APSK at 22.98 dB (0x0BC7).

The tracker is measured over ten frames at every operating point and 2 dB
below the lowest of each order, on the model. With the reset gains no ring's
radius moves at those points, since NOISE_TRACK holds them, and the phases
that NOISE_PHASE follows stay within 12.9 LSBs (outer ring of 32APSK), 9.3
(64APSK) and 5.0 (256APSK). At the largest gains those phases wander by
51.7, 40.2 and 24.1 LSBs and 0.144% of the signs of 32APSK 3/4 differ, so
the bounds hold for gains up to the reset value and not at 0xFF. Gains
between were not measured. The register map states this range.

An AM/PM turn of the 32APSK outer ring by 47 phase LSBs at its operating
point, with the reset gains, first comes within 16 LSBs at symbol 8,594 of
a first frame and stays within them from symbol 6,852 of the second frame
(the limit is three quarters of the frame). Over the rest of that frame
0.007% of the signs differ, against 0.05 points allowed.

The amplifier is Saleh's travelling-wave tube model ("Frequency-Independent
and Frequency-Dependent Nonlinear Models of TWT Amplifiers", IEEE
Transactions on Communications, 1981, section II), with the outer ring
brought back to its amplitude and phase as the gain control and carrier
recovery ahead of the block would do. The back-off is the mean input power
below the amplifier's input saturation power. The input back-off of each
constellation is the smallest, in steps of 0.5 dB, that leaves every ring's
turn within a fifth of its point spacing and its radius within a quarter of
its gap, which is inside the tracker's acquisition range of section 3.2. The
light noise of the compressed frames has a standard deviation per dimension
of one sixth of the constellation's minimum distance. The compressed frames
carry the code of their light noise (the largest code from 64APSK up), at
which every ring is followed in radius and phase. With the reset gains the
tracker must reach the compressed rings within 6,000 symbols, and then give
no sign difference on the compressed points.

=================  ========  ==============
Constellation      Back-off  Symbols to
                             settle
=================  ========  ==============
16APSK 2/3         3.5 dB    3,886
16APSK 3/4         4.0 dB    3,795
32APSK 3/4         13 dB     5,315
64APSK 32/45-L     19 dB     1,791
128APSK 3/4        21.5 dB   2,240
256APSK 29/45-L    24 dB     2,266
=================  ========  ==============

4. Clocks and resets
====================

``clk`` (1.0 GHz) clocks every datapath register and all 24 SRAM macros.
``hclk`` (250 MHz) clocks the register file and is asynchronous to ``clk``.
Each domain has its own reset (``rst_n``, ``hresetn``), asserted
asynchronously and released by a two-stage synchronizer. Past the
synchronizer every control register has a synchronous reset, because the
kit's scan flip-flops have none. Datapath registers have no reset and are
qualified by valid bits.

Two handshakes cross between the domains. The configuration (gains and clip
levels) moves from ``hclk`` to ``clk`` as held data behind a four-phase level
handshake and takes effect at the next ``sym_sof``. The counters move from
``clk`` to ``hclk`` as a held snapshot behind a request and acknowledge
handshake. Both control bits pass through ``demap_sync``, and both paths are
bounded in the constraints by a maximum delay that ignores clock latency.

Clock gates stand in the RTL behind ``demap_clock_gate``. Each pipeline
group has one, enabled while a symbol is in it, and each SRAM bank has one,
enabled in cycles with an access. Their test inputs are driven by
``scan_mode``.

4.1 Modes
---------

The block is timed in two modes.

=======  ============================  =======  =======  =============  =========
Mode     Case analysis                 clk      hclk     Setup unc.     Hold unc.
=======  ============================  =======  =======  =============  =========
func     scan_en = 0, scan_mode = 0    1.0 ns   4.0 ns   3% of period   10 ps
shift    scan_en = 1, scan_mode = 1    10 ns    10 ns    300 ps         10 ps
=======  ============================  =======  =======  =============  =========

4.2 Clock tree
--------------

One tree serves ``clk``, from a pin on the north edge above the west end of
the north SRAM band, near the centroid of the registers. The SRAM clock pins
hang on the register tree rather than on a separate macro tree, so that
insertion delay (at most 350 ps) and skew (within 80 ps) hold over registers
and SRAM clock pins alike at every corner. The tree is built on M5 to M7,
with M5's resistance set for the clock wire estimate. ``hclk`` has its own
small tree in the north-west corner.

5. Floorplan
============

The outline is set by the macros. Each ``fakeram_256x128`` is
16.72 x 84.0 um, so the 24 macros cover 33,708 um2. A band of 12 macros is
ordered MY, pin channel, R0, MY, pin channel, R0 and so on, so that every pin
edge faces a pin channel shared by two macros and the band's ends are pin-free
sides. With 10 um channels a band is 12 x 16.72 + 6 x 10 = 260.6 um long.
Frame buffer 0 stands along the north edge and frame buffer 1 along the south
edge, each flush with the east edge. The north band is mirrored top to
bottom, so the address, control and clock pins of both bands face the middle
band.

Between the bands a middle band about 54 um tall holds the column packer,
the write buses and the read multiplexer, with the output registers at its
east end next to the ``llr_`` pins. A west region about 95 um wide holds the
demapper pipeline, fed from the ``sym_`` pins on the west edge, with the
register file and the crossings in its north-west corner under the AHB-Lite
and scan pins. The data thus flows west to east along the middle of the
block.

The core size follows from the cell area at 54% utilization and a 1.6:1
aspect ratio. The figures of the first synthesis are given in section 8.

5.1 Pins
--------

The pins are placed by interface.

==================  ==================================================
Interface           Edge
==================  ==================================================
clk, rst_n          north, above the west end of the north band
sym\_               west
llr\_               east, lower half of the middle band
AHB-Lite, hclk      north, west part
scan\_              north, west part
==================  ==================================================

5.2 Spare cells
---------------

The base carries spare cells, so that a later change of function can be made
in metal and via layers alone (section 10). They stand in clusters of 20
cells, all from the LVT library like the flops and clock buffers. The cells
of a cluster are listed below, each name with the suffix
``_ASAP7_75t_L``.

==========  =====  ======================================================
Cell        Count  Use
==========  =====  ======================================================
TIELOx1     2      holding ties, which drive the inputs of the spares
INVx2       2      spare gate
BUFx2       1      spare gate
NAND2x1     4      spare gate
NOR2x1      4      spare gate
AOI21x1     1      spare gate
OAI21x1     1      spare gate
XOR2x1      1      spare gate
AO22x1      1      spare gate, a multiplexer with one spare inverter
TIEHIx1     1      spare tie, output free
TIELOx1     1      spare tie, output free
SDFHx1      1      spare scan flop
==========  =====  ======================================================

A cluster thus holds 18 spares and 2 holding ties, 7.3 um of row in all.

The clusters are created after global placement, one in each cell of a
30 um grid over the core whose lines lie at 15 um + 30 um x i from the core
origin. A cluster is centred on its grid point where that point is clear of
every macro and its halo by 1 um. Otherwise it moves to the nearest clear
spot of its own grid cell, which puts clusters into the 10 um channels
between macro pairs, where the SRAM ports' registers sit. Detailed placement
then legalizes its cells around the centre. Every register of the design
must lie within 45 um (Manhattan) of a cluster centre, so that a change finds
spare gates near the logic it mends. The flow checks this distance when it
creates the clusters and fails if any register lies further away. The grid
gives 72 clusters and 1,440 cells, 1.8% of the instances at placement. The flow's
spare report (``5_spares.rpt``) gives the count, area and reach of each
build, and section 10.5 the figures of the release. The spares are added
after synthesis, so the counts of section 8 do not include them.

Every input of a spare gate, and the D input of the spare flop, is tied to
one of the cluster's two holding ties, which take 16 loads each. Every
spare output therefore sits at a known constant. The outputs are left
unconnected. The spare gates and ties are marked dont_touch, so that repair
never sizes, moves or removes them.

The spare flop is clocked by ``clk`` through the clock tree like any
functional flop. The spare flops add 72 sinks to the some 10,200 of the
``clk`` tree, and the insertion and skew limits of section 4.2 include them.
It is stitched into the scan chains by location like every other flop, so
the block stays full scan and the scan shift simulation flushes it. The flop
is not marked dont_touch, because the clock tree and the scan stitching must
connect it, so hold repair may size it for its scan path (three of the 72
are SDFHx2 or SDFHx3 in release 1.2). In functional mode it loads 0 in
every cycle.

The spares stay out of the checks without weakening them. No spare output
reaches a register of the RTL or a port that a check compares. The spare
flop's only output, QN, feeds the scan input of the next flop of its chain,
which ``scan_en`` = 0 holds off, or at the end of a chain a ``scan_out`` pin,
which the equivalence check leaves out for every chain. The equivalence and
RTL checks therefore compare the same points as without spares, the
four-state check reads no spare output, and no exclusion or waiver is added
for them.

6. Power grid
=============

Rails run on M1 and M2, straps on M5 and M6 over the logic and the macros,
and a mesh on M8 and M9 is joined to them through M7. Signals stop at M7. The
macros' M4 supply pins are crossed by the M5 straps. The block's supply pins
are the M9 straps. The static IR-drop limit is 3% of each rail, with every
macro charged 4 mW as if it were accessed in every cycle, which bounds the
drop under any access pattern.

7. Timing budget
================

The slow corner is SS at 0.63 V and 100 C with 5% OCV on cells and nets, and
10% on the SRAM macros, whose Liberty view is typical only. Hold is also
checked at FF. A 1.0 ns stage leaves about 800 ps for logic after the scan
flop's clock-to-output and setup, the 30 ps uncertainty and the derate.

The SRAM read path is the longest fixed path: about 240 ps of
clock-to-output (218 ps in the typical view plus the 10% derate), then the
wire from the farthest bank and the read multiplexer, into a register in the
middle band. Port budgets count from the mean clock arrival at the registers.

=======================  ==========  ==========  =========================
Interface                Input       Output      Clock
=======================  ==========  ==========  =========================
sym\_                    400 ps                  clk
llr_ready / llr\_        400 ps      400 ps      clk
AHB-Lite                 1.8 ns      1.8 ns      hclk
=======================  ==========  ==========  =========================

The SRAM inputs need 50 ps of hold. The write data and address are one net
per bit for all 12 banks of a band, so one delay chain at the root of each
net covers all its pins.

8. Size
=======

The first synthesis of the complete RTL (slow corner, LVT, RVT and SLVT,
flat) gave the following counts. ``CANDIDATES`` was then set to 12, the value
within 12 to 24 that comes nearest the planned 50,000 cells. All counts are
standard cells, the 24 macros apart, and are estimates until placement.

==============  ===========  ================  ==========  ==========
CANDIDATES      Cells        Cell area (um2)   Registers   SLVT share
==============  ===========  ================  ==========  ==========
16              60,535       8,140             9,150       17.9%
12              52,169       7,111             8,554       14.9%
==============  ===========  ================  ==========  ==========

The datapath alone grows by about 2,100 cells per candidate, so 12 is the
nearest value the range allows. The runs are recorded in ``runs/``.

8.1 RTL freeze and outline
--------------------------

The RTL is frozen at commit ``dfff643``. The outline is fixed from the
measured cell area of that RTL (7,111 um2 at synthesis, 8,500 um2 placed
with scan flops, taps, clock tree and repair buffers).

=================  ===============================  ==============
Figure             Value                            Area
=================  ===============================  ==============
Die                359.586 x 225.720 um             81,166 um2
Core               355.266 x 221.400 um             78,656 um2
Aspect ratio       1.60 : 1
Utilization        54.1% (cells, taps, macros)
=================  ===============================  ==============

Later changes to the RTL need a reason from a report, a review or a failing
test. One such change followed the second design review (DR-8 and DR-11 of
the review table) at commit ``5e1f0aa``: the core ignores symbols until it
holds the configuration after a core reset, and the counters and the
snapshot capture take the core reset from one register. It added one
register and left the outline as it was.

A second change followed the demapping-quality run of section 3.7, which
failed on the RTL of commit ``90d659e``: noiseless 128APSK points decoded
with wrong LLR signs at the reset gains, and the largest gains made the
tracker diverge. Sections 3.2 to 3.4 were changed and reviewed (DR-13 to
DR-18 of the review table), and the RTL followed in commits ``269d025`` to
``ac1c242``. The tracker gained a stage, a fourth candidate ring for the
close pair and its update gates. Synthesis went from 52,141 to 59,736 cells,
and the outline stayed as it was.

A third change, release 1.1, followed the quality run of section 3.7 once
its reference took the exact N0 of each operating point. On the RTL of
release 1.0 (commit ``b8d64c1``) it failed: the LLRs of QPSK 1/2 were 19.4
times the max-log scale (30.7 times 2 dB lower), because ``sym_noise`` held
a whole number, and with the reset gains the rings moved by up to 511
amplitude LSBs over ten frames near threshold. Sections 3.2, 3.4 and 3.5
were changed and reviewed (DR-19 to DR-26 of the review table), and the RTL
followed in commits ``13b2225`` and ``0fbfd37``. The minima gained two
stages (LATENCY 23), ``sym_noise`` four pins, and synthesis went from 59,736
to 63,117 cells (run S7). The outline stayed as it was.

A fourth change, release 1.2, prepares the block for changes in metal alone.
The base gains the spare cells of section 5.2 and a revision field in the ID
register whose bits come from tie cells in the RTL (section 10.2), and the
ID's release code becomes 0x12. Its function is otherwise that of 1.1, and
the outline stays as it was. The I/O ECO of section 9 is made again on the
new base. The saturation of the error counters (section 10.1) is then made
in metal only, as a third revision.

9. Late change
==============

The chip's final floorplan moves the LDPC decoder below the block. That
move waits for the decoder's own sign-off, so the base revision
``lipari_demap`` keeps the pins of section 5.1 and the budgets of section 7.
A second revision, ``lipari_demap_eco``, is made by an ECO on the routed
base and differs from it only as listed below.

==========================  ======================================================
Item                        ECO revision
==========================  ======================================================
llr\_ pins                  south edge, east half
llr\_ output delay          550 ps
sym\_ input delay           500 ps
Frozen                      clock tree, SRAM placement, flop count, power grid
Cells touched               at most 3% of instances added, resized or moved
Function and latency        unchanged, proved equivalent to the frozen RTL
Insertion delay and skew    within the limits of section 4.2
==========================  ======================================================

Every other budget of section 7 stands, and both budgets above apply in
shift mode as well. The RTL and the base's scripts stay as they are, so that
the base can still be rebuilt. The ECO's repair leaves the spare cells of
section 5.2 as they are, so the metal revision of section 10 finds all of
them free.

10. Metal revision
==================

Release 1.2 makes one change of function in metal and via layers only, as a
third revision ``lipari_demap_meco`` on the I/O ECO revision of section 9.
The base and the I/O ECO revision keep wrapping counters.

10.1 Counter saturation
-----------------------

In the metal revision the error counters FRAMES_DROPPED, FRAMES_TRUNCATED,
FRAMES_UNSUPPORTED and SYMBOLS_IGNORED saturate at 2^32 - 1 and hold there
until a core reset. An error counter that wraps reads as fewer errors than
occurred, and SYMBOLS_IGNORED can count in every cycle, so at 1 GHz it wraps
in 4.3 s. FRAMES_OUT keeps wrapping, because it is read as the difference of
two snapshots. The snapshot is taken as before, and one taken at saturation
reads 0xFFFF_FFFF. The revision field of the ID register reads 0x01 in this
revision.

The metal revision is the same RTL compiled with the define
``DEMAP_METAL_REVISION``, with no copied source file. Each counter is split
into two 16-bit halves with a registered carry, ``low_full``, which is set
exactly while the lower half reads 16'hffff. A saturating counter is at its
top when ``low_full`` is set and the upper half is all ones, and its step is
then blocked.

The define ``DEMAP_COUNTER_PRELOAD`` gives every counter a start value at a
core reset, so that a short simulation reaches the top of the range. It is
set only by the counters testbench (``tests/counters/``), which starts at
2^32 - 2, and never for synthesis.

10.2 Revision field
-------------------

Bits 7 to 0 of the ID register (section 5.3 of the interface specification)
come from module ``demap_revision``. Each bit is driven by its own tie cell,
instantiated in the RTL as ``u_regs.u_revision.g_bit[i].g_low.u_tie``
(TIELOx1) or ``g_bit[i].g_high.u_tie`` (TIEHIx1), so synthesis keeps the cell
and cannot fold the constant into the read multiplexer. A change in metal
alone moves a bit's load from its tie cell to a spare tie of the other value.
The metal revision moves bit 0 to a spare TIEHI, and its RTL instantiates a
TIEHIx1 for that bit.

10.3 Layers and limits
----------------------

The metal revision differs from the I/O ECO revision only as listed below.

==========================  ======================================================
Item                        Metal revision
==========================  ======================================================
Base layers                 frozen, the same cells in the same places, fill included
Clock tree                  frozen
Pins, ports and outline     frozen
Power grid                  frozen, with M8, M9 and the cuts onto them untouched
Cells                       none added, removed, resized or moved
Connections                 spare cells only, signals on M1 to M7
Masks changed               M1 to M7 and V1 to V6, none of the cells
Function                    proved equivalent to the resynthesized metal-revision RTL
Insertion delay and skew    within the limits of section 4.2
Port budgets                those of the I/O ECO revision (section 9)
==========================  ======================================================

Any timing repair of the metal revision also uses spare cells and wiring
only. The rails and straps of section 6 on M1 to M7 keep their shapes.

10.4 Patch
----------

The patch is a scripted stage (``make meco``) on the I/O ECO revision's
final database. The metal-revision RTL is synthesized anew, and both
netlists are simulated from the same values at their registers, ports and
macro outputs, with ``scan_en`` held at 0. Every register input, clock-gate
enable, macro input and output port whose function differs is a changed
point, and the changed points are grouped by the one net of the ECO
revision that can mend them all: forcing that net to the required function
makes every point of the group match. The required function is taken from
the new netlist's cone, down to nets of the ECO revision within two gates of
a register, and mapped by synthesis onto the spare cell types alone. Among
patches of one size, the net nearest the changed points is chosen, which
leaves the least existing logic behind the patch. The patch is accepted only
if it makes every compare point match on patterns of a second seed.

The patch's gates then take free spares level by level over all groups,
and an annealing pass reassigns them against each group's required time at
the pins it mends, read from the ECO revision's parasitics. The stage lifts
dont_touch on each spare it uses, connects it, and sets it again. Only the
nets whose pins changed lose their wires, and every other routed net is
held as a special net while the router runs, so its wires stay as they are.
The stage fails if no free spare of a type lies within 120 um of a gate's
aim, and the patch script fails when no single net mends a group or a
patch needs more than 40 gates.

10.5 Figures of release 1.2
---------------------------

The figures below come from the layout and patch runs of release 1.2 and
from the spare report and the cells check of the base revision.

==============================================  ==============================
Figure                                          Value
==============================================  ==============================
Spare clusters                                  72
Spare cells                                     1,440 (1.9% of 73,860 logic cells)
Spare cell area                                 141.7 um2
Spare leakage, Liberty average over states      0.67 uW at TT, 6.46 uW at SS
Farthest register from a cluster centre         40.1 um
Changed compare points                          133 in 5 groups
Patch gates                                     65 (NOR2 37, NAND2 17, INV 6, AOI21 4, TIEHI 1)
Nets rewired or routed anew                     163, every other wire unchanged
New wire                                        2,842 um, longest net 159 um
==============================================  ==============================

Each counter's group holds 33 points, its 32 bits and ``low_full``, and
takes 16 gates. The revision bit's group is a spare TIEHI on the load of bit
0's tie cell.
