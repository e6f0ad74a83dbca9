#!/usr/bin/env python3
# ============================================================================
# derate_liberty.py - Liberty copy with its cell delays scaled
# ============================================================================

import argparse
import gzip
import re
import sys

DELAY_GROUP = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def scale_values(text, factor):
    """The numbers inside the quotes of a values attribute, times factor."""
    return re.sub(r'"([^"]*)"', lambda quoted: '"' + NUMBER.sub(
        lambda number: f"{float(number.group()) * factor:.6g}", quoted.group(1)) + '"', text)


def derate(lines, factor):
    """Lines of a Liberty file with the values of every cell_rise and
    cell_fall table scaled; constraints and transitions stay as they are."""
    scaled = 0
    inside = False
    values = None
    depth = 0
    for line in lines:
        if values is None and DELAY_GROUP.match(line):
            inside = True
        elif values is None and inside and re.match(r"^\s*values\s*\(", line):
            values = []
            depth = 0
        elif values is None and inside and "}" in line:
            inside = False
        if values is None:
            yield line
            continue

        # A table may end with ");" or with ")" alone, so the parentheses
        # are counted.
        values.append(line)
        depth += line.count("(") - line.count(")")
        if depth <= 0:
            yield scale_values("".join(values), factor)
            values = None
            inside = False
            scaled += 1
    if values is not None:
        raise ValueError("a values attribute runs to the end of the file")
    if not scaled:
        raise ValueError("no cell_rise or cell_fall table found")


def main():
    parser = argparse.ArgumentParser(description="Liberty copy with its cell delays scaled")
    parser.add_argument("source", help="Liberty file, plain or gzip")
    parser.add_argument("target", help="scaled copy, plain")
    parser.add_argument("factor", type=float, help="factor on every cell delay")
    args = parser.parse_args()

    opener = gzip.open if args.source.endswith(".gz") else open
    try:
        with opener(args.source, "rt") as source, open(args.target, "w") as target:
            for line in derate(source, args.factor):
                target.write(line)
    except (OSError, ValueError) as error:
        print(f"derate_liberty: {args.source}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
