#!/usr/bin/env python3
# ============================================================================
# check_cells.py  SLVT share of the final netlist's cells
# ============================================================================
import argparse
import re
import sys
from collections import Counter

# The specification's ceiling on SLVT cells, in percent of all logic cells
SLVT_LIMIT_PCT = 28.0

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Physical cells carry no logic and stay out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\(", re.M)


def count_cells(path):
    text = open(path).read()
    module = re.search(r"^\s*module\s+\w+.*?;(.*?)^\s*endmodule", text, re.S | re.M)
    if module is None:
        raise ValueError(f"{path}: no module")
    flavors = Counter()
    other = Counter()
    for master, _ in INSTANCE.findall(module.group(1)):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        if PHYSICAL.match(master):
            continue
        kind = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if kind:
            flavors[FLAVORS[kind.group(1)]] += 1
        else:
            other[master] += 1
    return flavors, other


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a netlist's standard cells")
    parser.add_argument("netlist", nargs="?", default="build/flow/final.v")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT)
    arguments = parser.parse_args()

    try:
        flavors, other = count_cells(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"MISS  {error}")
        print("FAIL")
        return 1

    total = sum(flavors.values())
    if total == 0:
        print(f"MISS  {arguments.netlist}: no standard cell")
        print("FAIL")
        return 1
    share = 100.0 * flavors["SLVT"] / total
    for flavor in ("LVT", "RVT", "SLVT"):
        print(f"{flavor:5s} {flavors[flavor]:7d}")
    print(f"cells {total:7d}, other instances {sum(other.values())} ({', '.join(sorted(other)) or 'none'})")
    print(f"FIGURE slvt_share_pct {share:.1f}")
    if share > arguments.limit:
        print(f"MISS  SLVT share {share:.1f}% over {arguments.limit:.0f}%")
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
