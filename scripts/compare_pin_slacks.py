#!/usr/bin/env python3
# ============================================================================
# compare_pin_slacks.py - top's pin slacks against the block's own
# ============================================================================

import argparse
import re
import sys

# Both sessions count the port budgets from the clock edge at clk, so the
# difference is left to what the views cannot hold. The top sees each of
# the block's pins as a capacitance alone, without the resistance of the
# block's net behind it, so its driver is slower there than in the block:
# by 3.8 ps at scan_in[7] (9.7 fF behind 1.7 kohm) at the slow corner in
# run 602. Every other pin stayed within 1.1 ps, from the same cause at
# clk, the model's tables read between their points and the wire derate
# carried as scaled resistances in place of the net derate.
TOLERANCE = 5.0


def read_report(path):
    """Pin slacks of a read-in timing report, its clock reference and its
    clock tree path."""
    pins = {}
    clock = {}
    with open(path) as handle:
        lines = handle.read().split("\n\n")[0].splitlines()
    if not lines or not lines[0].startswith("# readin timing:"):
        raise ValueError(f"{path} is no read-in timing report")
    for line in lines[1:]:
        found = re.fullmatch(r"clock (reference|tree path) (-?[\d.]+)(?: (-?[\d.]+))?", line.strip())
        if found:
            values = [float(value) for value in found.groups()[1:] if value is not None]
            clock[found.group(1)] = values
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise ValueError(f"unparsed line in {path}: {line!r}")
        pins[fields[0]] = (fields[1], [None if value == "-" else float(value) for value in fields[2:]])
    if not pins:
        raise ValueError(f"no pins in {path}")
    if len(clock.get("reference", [])) != 1 or len(clock.get("tree path", [])) != 2:
        raise ValueError(f"{path} lacks its clock reference or clock tree path")
    return pins, clock["reference"][0], clock["tree path"]


def main():
    parser = argparse.ArgumentParser(description="pin slacks of the top against the block's own")
    parser.add_argument("block", help="report of the routed block")
    parser.add_argument("top", help="report of the top that read the views")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    try:
        block, block_reference, block_span = read_report(args.block)
        top, top_reference, top_span = read_report(args.top)
    except (OSError, ValueError) as error:
        print(f"FAIL timing {args.corner}: {error}")
        return 1
    if abs(top_reference - block_reference) > 0.001:
        print(f"FAIL timing {args.corner}: the top counts its budgets from {top_reference:.3f} ps, "
              f"the block from {block_reference:.3f} ps")
        return 1

    faults = []
    for side, mine, theirs in zip(("early", "late"), block_span, top_span):
        if abs(theirs - mine) > TOLERANCE:
            faults.append(f"clock tree path {side} {theirs - mine:+.1f} ps")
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
            if abs(difference) > TOLERANCE:
                faults.append(f"{pin} {check} {difference:+.1f} ps")
            cells += [f"{mine:.1f}", f"{theirs:.1f}", f"{difference:+.1f}"]
        print(f"{pin:<20} {direction:<6} {cells[0]:>8} {cells[1]:>8} {cells[2]:>7}   "
              f"{cells[3]:>8} {cells[4]:>8} {cells[5]:>7}")

    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} timing {args.corner}: {len(block)} pins, worst difference {worst[0]:+.1f} ps "
          f"({worst[1]} {worst[2]}), tolerance {TOLERANCE:.1f} ps, clock tree path {top_span[0]:.1f} to "
          f"{top_span[1]:.1f} ps against {block_span[0]:.1f} to {block_span[1]:.1f} ps, "
          f"{len(faults)} beyond it")
    for fault in faults[:10]:
        print(f"  {fault}")
    if len(faults) > 10:
        print(f"  and {len(faults) - 10} more")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
