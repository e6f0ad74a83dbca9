#!/usr/bin/env python3
# ============================================================================
# check_vt_mix.py - share of SLVT cells in a netlist or layout
# ============================================================================

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
CELL = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_in_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"COMPONENTS says {section.group(1)}, {len(masters)} read")
    return masters


def masters_in_verilog(text):
    text = re.sub(r"//.*", "", text)
    found = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)
    return [master for master in found if master not in ("module", "function", "task")]


def count(masters):
    flavours = Counter()
    others = Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = CELL.search(master)
        if match:
            flavours[FLAVOURS[match.group(1)]] += 1
        else:
            others[master] += 1
    return flavours, others


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the logic cells")
    parser.add_argument("layout", help="placed or routed DEF, or a gate-level Verilog netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    with open(args.layout) as stream:
        text = stream.read()
    try:
        masters = masters_in_def(text) if re.search(r"^DESIGN\s", text, re.M) else masters_in_verilog(text)
    except ValueError as error:
        print(f"FAIL {args.layout}: {error}")
        return 1

    flavours, others = count(masters)
    cells = sum(flavours.values())
    if cells == 0:
        print(f"FAIL {args.layout}: no standard cell found")
        return 1

    share = 100.0 * flavours["SLVT"] / cells
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        if flavours[name]:
            print(f"{name:5s} {flavours[name]:8d} {100.0 * flavours[name] / cells:6.2f}%")
    print(f"other {sum(others.values()):8d}  ({', '.join(sorted(others)) or 'none'}, not counted)")
    verdict = "PASS" if share <= args.max_slvt_pct else "FAIL"
    print(f"{verdict} SLVT share {share:.2f}% of {cells} cells, limit {args.max_slvt_pct:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
