#!/usr/bin/env python3
# ============================================================================
# window_divider.py  Effect of one remainder bit on the window threshold
# ============================================================================
"""Evaluates the minima's window divider with one remainder bit inverted.

The minima compute the window threshold T = floor(CLIP << 21 / M) by a
restoring division, two quotient bits a cycle over nine cycles, starting
from the remainder 8 CLIP (rtl/demap_minima.sv). This script repeats that
recurrence for every pair of CLIP (1 to 15) and mantissa M that reaches the
division (M > 8 CLIP), once exactly and once with bit BIT of the remainder
inverted, at the register's output (read) and at its input (write). For
every margin between the exact and the changed threshold it computes the
magnitude as the RTL does, (margin * M + 2^20) >> 21 from the two partial
products, and compares it with CLIP, which a margin outside the window
takes.

It prints the number of pairs whose threshold changes, the largest change
in magnitude units and the number of pairs with a margin whose magnitude
differs, and exits 1 if any magnitude differs. With --bit 1 (the default) no magnitude
differs; --bit 9 is a case that must fail.
"""

import argparse
import sys

QUOTIENT_BITS = 18
REMAINDER_BITS = 12
CYCLES = 9


def threshold(clip, mantissa, bit=None, at="read"):
    """T from the divider's recurrence, with remainder bit `bit` inverted."""
    flip = 0 if bit is None else 1 << bit
    remainder = 8 * clip
    quotient = 0
    for _ in range(CYCLES):
        if at == "read":
            remainder ^= flip
        for _ in range(2):
            partial = remainder << 1
            if partial >= mantissa:
                remainder = (partial - mantissa) & ((1 << REMAINDER_BITS) - 1)
                quotient = ((quotient << 1) | 1) & ((1 << QUOTIENT_BITS) - 1)
            else:
                remainder = partial & ((1 << REMAINDER_BITS) - 1)
                quotient = (quotient << 1) & ((1 << QUOTIENT_BITS) - 1)
        if at == "write":
            remainder ^= flip
    return quotient


def magnitude(margin, mantissa):
    """(margin * M + 2^20) >> 21 as the RTL forms it, truncated to 4 bits."""
    upper = (margin * (mantissa >> 6)) & ((1 << 19) - 1)
    lower = ((margin * (mantissa & 63)) >> 6) & ((1 << 18) - 1)
    total = (upper + lower + 16384) & ((1 << 19) - 1)
    return (total >> 15) & 15


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bit", type=int, default=1, help="remainder bit to invert")
    args = parser.parse_args()

    pairs = changed = differing = 0
    largest = 0.0
    for at in ("read", "write"):
        for clip in range(1, 16):
            for mantissa in range(8 * clip + 1, 1 << REMAINDER_BITS):
                exact = threshold(clip, mantissa)
                if exact != min((clip << 21) // mantissa, (1 << QUOTIENT_BITS) - 1):
                    print(f"recurrence differs from the quotient at CLIP {clip}, M {mantissa}")
                    return 2
                pairs += 1
                changed_threshold = threshold(clip, mantissa, args.bit, at)
                if changed_threshold == exact:
                    continue
                changed += 1
                largest = max(largest, abs(changed_threshold - exact) * mantissa / (1 << 21))
                low = min(exact, changed_threshold) + 1
                high = max(exact, changed_threshold)
                differing += any(magnitude(margin, mantissa) != clip
                                 for margin in range(low, high + 1))
    print(f"remainder bit {args.bit}: {pairs} pairs (read and write), {changed} thresholds change, "
          f"largest change {largest:.3f} magnitude LSB, {differing} pairs with a margin of another magnitude")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
