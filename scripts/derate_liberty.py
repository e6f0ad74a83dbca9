#!/usr/bin/env python3
# ============================================================================
# derate_liberty.py - Liberty or SPEF copy with its delays scaled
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


def derate_spef(lines, factor):
    """Lines of a SPEF file with every resistance scaled, which scales each
    wire's delay by factor and leaves the loads that the drivers see."""
    scaled = 0
    section = None
    for line in lines:
        if line.startswith("*"):
            section = line.split(maxsplit=1)[0]
        elif section == "*RES" and line.strip():
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"unparsed resistance line {line.rstrip()!r}")
            fields[3] = f"{float(fields[3]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        yield line
    if not scaled:
        raise ValueError("no resistance found")


def main():
    parser = argparse.ArgumentParser(description="Liberty or SPEF copy with its delays scaled")
    parser.add_argument("source", help="Liberty file, plain or gzip, or SPEF file")
    parser.add_argument("target", help="scaled copy, plain")
    parser.add_argument("factor", type=float, help="factor on every cell delay, or on every wire's resistance")
    parser.add_argument("--spef", action="store_true", help="the source is a SPEF file")
    args = parser.parse_args()

    scale = derate_spef if args.spef else derate
    opener = gzip.open if args.source.endswith(".gz") else open
    try:
        with opener(args.source, "rt") as source, open(args.target, "w") as target:
            for line in scale(source, args.factor):
                target.write(line)
    except (OSError, ValueError) as error:
        print(f"derate_liberty: {args.source}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
