#!/usr/bin/env python3
# ============================================================================
# path_classes.py - setup endpoints by unit and path class, cells by unit
# ============================================================================
"""Groups the setup endpoints and cells that flow/path_classes.tcl wrote.

Reads FOLDER/worst.json (the worst paths, one per endpoint, from
report_checks -format json), FOLDER/endpoints.txt (every constrained setup
endpoint with its slack, report_checks -format end) and FOLDER/cells.tsv
(instance, master, unit), and prints in reStructuredText:

- worst slack, total negative slack and the count of failing endpoints,
- a histogram of the endpoint slacks,
- the worst path of each class over all endpoints (FOLDER/kernel_read_N.json
  for each lane, memory_pins.json, inputs.json and outputs.json for the classes that a
  path's start or end defines),
- the worst paths by unit and by path class, and each of them,
- cells and threshold voltage mix by unit, with the share of SLVT, and with
  --power (a sign-off power run's instances.tsv) their leakage.

A path's unit is that of its endpoint register (the first part of its
hierarchical name); its class comes from both ends, in this order: memory
pins (ends at a memory input), kernel read to lane (starts at a kernel
memory), ports (starts at an input or ends at an output), pick loop (ends in
the candidate file, the pick tree or the pursuit control, or starts there and
ends in a lane), update lanes, solver, pulse adder, ingress and egress, and
other (configuration, loader, window bank, top level).

The exit code is 1 on a missing file, a line that does not parse or an
empty table.
"""

import argparse
import collections
import glob
import json
import os
import re
import sys

END_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PICK_UNITS = {"u_candidate_rf", "u_pick_tree", "u_pursuit_ctrl"}
CLASSES = ("memory pins", "kernel read to lane", "ports", "pick loop", "update lanes", "solver",
           "pulse adder", "ingress and egress", "other")
BINS = (-200, -100, -50, -25, 0, 25, 50, 100, 200, 400)


class Fault(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Fault(f"missing file {path}")
    return path


def unit_of(pin):
    """Unit of a pin or instance name: the first part of its hierarchy."""
    name = pin.replace("\\", "")
    if "." not in name.split("/")[0]:
        return "top" if "/" in name else "port"
    first = name.split(".")[0]
    return "update lanes" if first.startswith("lane[") else first


def lane_of(pin):
    name = pin.replace("\\", "")
    match = re.match(r"^(lane\[\d+\])\.", name)
    return match.group(1) if match else unit_of(pin)


def path_class(start, end):
    start_unit, end_unit = unit_of(start), unit_of(end)
    if "u_macro/" in end:
        return "memory pins"
    if "u_kernel_ram.u_macro" in start:
        return "kernel read to lane"
    if start_unit == "port" or end_unit == "port":
        return "ports"
    if end_unit in PICK_UNITS or (start_unit in PICK_UNITS and end_unit == "update lanes"):
        return "pick loop"
    if end_unit == "update lanes":
        return "update lanes"
    if end_unit == "u_solver":
        return "solver"
    if end_unit == "u_pulse_adder":
        return "pulse adder"
    if end_unit in ("u_ingress", "u_egress"):
        return "ingress and egress"
    return "other"


def read_endpoints(path):
    slacks = []
    with open(need(path)) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith(("max_delay", "Endpoint", "---")) \
                    or line.strip().startswith("Required"):
                continue
            match = END_LINE.match(line)
            if not match:
                raise Fault(f"{path}:{number}: line does not parse: {line[:80]}")
            slacks.append((match.group(1), float(match.group(5))))
    if not slacks:
        raise Fault(f"{path}: no endpoint")
    return slacks


def read_worst(path):
    with open(need(path)) as handle:
        data = json.load(handle)
    paths = []
    for check in data.get("checks", []):
        try:
            paths.append((check["startpoint"], check["endpoint"], check["slack"] * 1e12,
                          check["data_arrival_time"] * 1e12))
        except KeyError as missing:
            raise Fault(f"{path}: a path has no {missing}")
    if not paths:
        raise Fault(f"{path}: no path")
    return paths


def read_cells(path):
    rows = []
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "unit"]:
            raise Fault(f"{path}:1: header is not instance master unit")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise Fault(f"{path}:{number}: not three fields")
            rows.append(fields)
    if not rows:
        raise Fault(f"{path}: no cell")
    return rows


def read_leakage(path):
    """Leakage in watts by instance, from a sign-off power run's instances.tsv."""
    leakage = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "leakage_w" not in header:
            raise Fault(f"{path}:1: no instance and leakage_w columns")
        column = header.index("leakage_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Fault(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            leakage[fields[0]] = float(fields[column])
    if not leakage:
        raise Fault(f"{path}: no instance")
    return leakage


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def cell_kind(name, master, unit):
    if re.match(r"^(TAPCELL|FILLER|DECAP|FILL)", master) or master.startswith("TAP"):
        return "physical"
    bare = name.replace("\\", "")
    if bare.startswith(("clkbuf", "clkload", "macro_clock_leaf", "clknet")) or "CKINV" in master:
        return "clock tree"
    return unit if unit != "none" else "unassigned"


def unit_label(unit):
    unit = unit.replace("\\", "")
    return "update lanes" if unit.startswith("lane[") else unit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--power", help="instances.tsv of a sign-off power run, for leakage by unit")
    args = parser.parse_args()
    try:
        endpoints = read_endpoints(os.path.join(args.folder, "endpoints.txt"))
        worst = read_worst(os.path.join(args.folder, "worst.json"))
        cells = read_cells(os.path.join(args.folder, "cells.tsv"))
    except (Fault, OSError, ValueError) as fault:
        print(f"path classes: {fault}", file=sys.stderr)
        return 1

    out = []
    failing = [slack for _, slack in endpoints if slack < 0]
    out.append(f"Setup at the slow corner, func: {len(endpoints)} endpoints, worst slack "
               f"{min(slack for _, slack in endpoints):+.1f} ps, {len(failing)} failing, "
               f"total negative slack {sum(failing):.1f} ps.")
    out.append("")

    edges = (float("-inf"),) + BINS + (float("inf"),)
    rows = []
    for low, high in zip(edges, edges[1:]):
        count = sum(1 for _, slack in endpoints if low <= slack < high)
        label = (f"< {high:g}" if low == float("-inf") else
                 f">= {low:g}" if high == float("inf") else f"{low:g} to {high:g}")
        rows.append([label, count, "#" * min(60, (count + 99) // 100)])
    out.append("Endpoint slack histogram (ps; one # per 100 endpoints, at most 60):")
    out.append("")
    out.append(table(["slack ps", "endpoints", ""], rows))
    out.append("")

    by_unit = collections.defaultdict(list)
    by_class = collections.defaultdict(list)
    for start, end, slack, arrival in worst:
        by_unit[lane_of(end)].append(slack)
        by_class[path_class(start, end)].append(slack)
    out.append(f"The worst {len(worst)} endpoints by unit of the endpoint:")
    out.append("")
    out.append(table(["unit", "paths", "worst ps", "failing"],
                     [[unit, len(s), f"{min(s):+.1f}", sum(1 for x in s if x < 0)]
                      for unit, s in sorted(by_unit.items(), key=lambda item: min(item[1]))]))
    out.append("")
    out.append(f"The worst {len(worst)} endpoints by path class:")
    out.append("")
    out.append(table(["class", "paths", "worst ps", "failing"],
                     [[name, len(by_class[name]), f"{min(by_class[name]):+.1f}",
                       sum(1 for x in by_class[name] if x < 0)] for name in CLASSES if by_class[name]]))
    out.append("")

    rows = []
    kernels = sorted(glob.glob(os.path.join(args.folder, "kernel_read_*.json")))
    if not kernels:
        print(f"path classes: no kernel_read_N.json in {args.folder}", file=sys.stderr)
        return 1
    sets = [(os.path.basename(path)[:-5], f"kernel read to lane {path[-6]}") for path in kernels]
    sets += [("memory_pins", "memory pins"), ("inputs", "ports, from inputs"),
             ("outputs", "ports, to outputs")]
    for name, label in sets:
        try:
            paths = read_worst(os.path.join(args.folder, f"{name}.json"))
        except (Fault, OSError, ValueError) as fault:
            print(f"path classes: {fault}", file=sys.stderr)
            return 1
        start, end, slack, arrival = min(paths, key=lambda path: path[2])
        rows.append([label, f"{slack:+.1f}", start.replace("\\", ""), end.replace("\\", "")])
    for label, units in (("pick loop (file, pick tree, control)", PICK_UNITS),
                         ("update lanes", {"update lanes"}), ("solver", {"u_solver"}),
                         ("pulse adder", {"u_pulse_adder"}), ("ingress and egress", {"u_ingress", "u_egress"})):
        ends = [(end, slack) for end, slack in endpoints if unit_of(end) in units]
        if ends:
            end, slack = min(ends, key=lambda item: item[1])
            rows.append([label, f"{slack:+.1f}", "", end.replace("\\", "")])
    out.append("Worst path of each class over all endpoints (the last five by the unit of the endpoint):")
    out.append("")
    out.append(table(["class", "slack ps", "startpoint", "endpoint"], rows))
    out.append("")

    all_class = collections.defaultdict(list)
    for end, slack in endpoints:
        if slack < 0:
            all_class[unit_of(end)].append(slack)
    if all_class:
        out.append("Failing endpoints of all, by unit of the endpoint:")
        out.append("")
        out.append(table(["unit", "failing", "worst ps", "tns ps"],
                         [[unit, len(s), f"{min(s):+.1f}", f"{sum(s):.1f}"]
                          for unit, s in sorted(all_class.items(), key=lambda item: sum(item[1]))]))
        out.append("")

    out.append(f"The worst {len(worst)} paths:")
    out.append("")
    out.append(table(["slack ps", "class", "startpoint", "endpoint"],
                     [[f"{slack:+.1f}", path_class(start, end), start.replace("\\", ""),
                       end.replace("\\", "")] for start, end, slack, arrival in worst]))
    out.append("")

    leakage = None
    if args.power:
        try:
            leakage = read_leakage(args.power)
        except (Fault, OSError, ValueError) as fault:
            print(f"path classes: {fault}", file=sys.stderr)
            return 1
    unit_leakage = collections.defaultdict(lambda: [0.0, 0.0])
    counts = collections.defaultdict(collections.Counter)
    for name, master, unit in cells:
        kind = cell_kind(name, master, unit)
        match = VT.search(master)
        flavour = {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "macro or other"
        if kind == "physical":
            flavour = "physical"
        counts[unit_label(kind)][flavour] += 1
        if leakage is not None:
            watts = leakage.pop(name.replace("\\", ""), None)
            if watts is None:
                print(f"path classes: {name} has no power row", file=sys.stderr)
                return 1
            unit_leakage[unit_label(kind)][0] += watts
            if flavour == "SLVT":
                unit_leakage[unit_label(kind)][1] += watts
    rows = []
    total = collections.Counter()
    for unit in sorted(counts, key=lambda u: -sum(counts[u].values())):
        row = counts[unit]
        total.update(row)
        logic = row["LVT"] + row["SLVT"] + row["RVT"]
        rows.append([unit, sum(row.values()), row["LVT"], row["SLVT"], row["RVT"],
                     f"{100.0 * row['SLVT'] / logic:.1f}" if logic else "-"])
        if leakage is not None:
            rows[-1] += [f"{1e6 * unit_leakage[unit][0]:.1f}", f"{1e6 * unit_leakage[unit][1]:.1f}"]
    logic = total["LVT"] + total["SLVT"] + total["RVT"]
    rows.append(["all", sum(total.values()), total["LVT"], total["SLVT"], total["RVT"],
                 f"{100.0 * total['SLVT'] / logic:.1f}" if logic else "-"])
    header = ["unit", "cells", "LVT", "SLVT", "RVT", "SLVT %"]
    if leakage is not None:
        rows[-1] += [f"{1e6 * sum(v[0] for v in unit_leakage.values()):.1f}",
                     f"{1e6 * sum(v[1] for v in unit_leakage.values()):.1f}"]
        header += ["leakage uW", "SLVT leakage uW"]
        if leakage:
            print(f"path classes: {len(leakage)} power rows name no cell of the layout, "
                  f"such as {next(iter(leakage))}", file=sys.stderr)
            return 1
    out.append("Cells and threshold voltages by unit (physical: taps and fill, in no Vt column; "
               "unassigned: cells that drive no register, memory or output):")
    out.append("")
    out.append(table(header, rows))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
