#!/usr/bin/env python3
# ============================================================================
# synth_summary.py - cell counts and areas of synthesis runs
# ============================================================================
"""Prints one row per run folder of tools/synth.tcl, from its result and
area reports and the log. Macros are counted apart from the standard cells.
The slack is gatesyn's estimate of the layout (note FLOW-040), because the
reports time the nets that are left to layout unbuffered."""

import re
import sys

MACROS = ("fakeregfile_128x64", "fakeram7_256x32", "fakeregfile_64x64", "fakeram7_64x28")


def read_results(folder):
    figures = {}
    with open(f"{folder}/penkridge_cfr.results.rpt") as report:
        for line in report:
            if line.startswith("#"):
                continue
            match = re.match(r"(cells|registers|area|worst slack|total negative slack)\s+(\S+)", line)
            if match:
                figures[match.group(1)] = match.group(2)
    for key in ("cells", "registers", "area"):
        if key not in figures:
            raise SystemExit(f"synth_summary: no '{key}' in {folder}")
    return figures


def read_usage(folder):
    macro_count, macro_area, slvt = 0, 0.0, 0
    row = re.compile(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")
    with open(f"{folder}/penkridge_cfr.area.rpt") as report:
        for line in report:
            match = row.match(line)
            if not match:
                continue
            count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
            if cell in MACROS:
                macro_count += count
                macro_area += area
            elif cell.endswith("_ASAP7_75t_SL"):
                slvt += count
    return macro_count, macro_area, slvt


def read_estimate(folder):
    with open(f"{folder}/synth.log") as log:
        for line in log:
            if "[FLOW-040]" not in line:
                continue
            met = re.search(r"met with (-?[\d.]+) ps to spare", line)
            if met:
                return float(met.group(1))
            missed = re.search(r"missed by ([\d.]+) ps", line)
            if missed:
                return -float(missed.group(1))
            raise SystemExit(f"synth_summary: unread FLOW-040 line in {folder}: {line.strip()}")
    raise SystemExit(f"synth_summary: no FLOW-040 note in {folder}/synth.log")


def main():
    print(f"{'run':24} {'cells':>8} {'std cells':>10} {'registers':>10} "
          f"{'area um2':>10} {'std area':>10} {'SLVT':>6} {'est. slack ps':>14}")
    for folder in sys.argv[1:]:
        figures = read_results(folder)
        macro_count, macro_area, slvt = read_usage(folder)
        cells = int(figures["cells"])
        area = float(figures["area"])
        print(f"{folder.rstrip('/').split('/')[-1]:24} {cells:8d} {cells - macro_count:10d} "
              f"{int(figures['registers']):10d} {area:10.1f} {area - macro_area:10.1f} "
              f"{slvt:6d} {read_estimate(folder):14.1f}")


if __name__ == "__main__":
    main()
