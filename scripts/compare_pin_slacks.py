#!/usr/bin/env python3
# ============================================================================
# compare_pin_slacks.py - top's pin slacks against the block's own
# ============================================================================

import argparse
import re
import sys


def read_report(path):
    """Pin slacks of a read-in timing report, and its clock tree path if any."""
    pins = {}
    span = None
    with open(path) as handle:
        lines = handle.read().split("\n\n")[0].splitlines()
    if not lines or not lines[0].startswith("# readin timing:"):
        raise ValueError(f"{path} is no read-in timing report")
    for line in lines[1:]:
        found = re.fullmatch(r"clock tree path (-?[\d.]+) (-?[\d.]+)", line.strip())
        if found:
            span = (float(found.group(1)), float(found.group(2)))
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise ValueError(f"unparsed line in {path}: {line!r}")
        pins[fields[0]] = (fields[1], [None if value == "-" else float(value) for value in fields[2:]])
    if not pins:
        raise ValueError(f"no pins in {path}")
    return pins, span


def main():
    parser = argparse.ArgumentParser(description="pin slacks of the top against the block's own")
    parser.add_argument("block", help="report of the routed block")
    parser.add_argument("top", help="report of the top that read the views")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    try:
        block, _ = read_report(args.block)
        top, span = read_report(args.top)
    except (OSError, ValueError) as error:
        print(f"FAIL timing {args.corner}: {error}")
        return 1
    if span is None:
        print(f"FAIL timing {args.corner}: the top's report has no clock tree path")
        return 1

    # The top knows the block's register clock only as the span of its clock
    # tree path, so its stand-in for the mean arrival may be off by half of it.
    tolerance = (span[1] - span[0]) / 2.0
    faults = []
    worst = (0.0, "", "")
    print(f"{'pin':<20} {'dir':<6} {'setup':>8} {'top':>8} {'diff':>7}   {'hold':>8} {'top':>8} {'diff':>7}")
    for pin in sorted(set(block) | set(top), key=lambda name: re.sub(r"\d+", lambda m: m.group().zfill(4), name)):
        if pin not in block or pin not in top:
            faults.append(f"{pin} is missing from the {'top' if pin in block else 'block'}")
            continue
        direction, own = block[pin]
        _, seen = top[pin]
        cells = []
        for check, mine, theirs in zip(("setup", "hold"), own, seen):
            if mine is None and theirs is None:
                cells += ["-", "-", ""]
                continue
            if mine is None or theirs is None:
                faults.append(f"{pin} {check} is timed at the {'block' if theirs is None else 'top'} only")
                cells += [f"{mine}" if mine is not None else "-", f"{theirs}" if theirs is not None else "-", ""]
                continue
            difference = theirs - mine
            if abs(difference) > abs(worst[0]):
                worst = (difference, pin, check)
            if abs(difference) > tolerance:
                faults.append(f"{pin} {check} {difference:+.1f} ps")
            cells += [f"{mine:.1f}", f"{theirs:.1f}", f"{difference:+.1f}"]
        print(f"{pin:<20} {direction:<6} {cells[0]:>8} {cells[1]:>8} {cells[2]:>7}   "
              f"{cells[3]:>8} {cells[4]:>8} {cells[5]:>7}")

    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} timing {args.corner}: {len(block)} pins, worst difference {worst[0]:+.1f} ps "
          f"({worst[1]} {worst[2]}), tolerance {tolerance:.1f} ps from the clock tree path "
          f"{span[0]:.1f} to {span[1]:.1f} ps, {len(faults)} beyond it")
    for fault in faults[:10]:
        print(f"  {fault}")
    if len(faults) > 10:
        print(f"  and {len(faults) - 10} more")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
