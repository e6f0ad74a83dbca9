#!/usr/bin/env python3
# ============================================================================
# power_by_unit.py - power of a sign-off folder by group, unit and memory
# ============================================================================
"""Power of a sign-off folder by group, by unit and per memory macro.

Reads SIGNOFF_DIR/report.json, SIGNOFF_DIR/power/instances.tsv (one row per
leaf instance, in watts), SIGNOFF_DIR/power/clocks.log (GROUP lines) and the
memory views SIGNOFF_DIR/power/macro*.lib (clock pins). A folder of
scripts/power_window.py serves as well, whose window.json stands for
report.json and names the memory views. The sign-off's power_mw is the
Liberty power of every instance plus a stated power for each macro
(--macro-mw) on top of its Liberty power, so the per-instance sum must equal
power_mw less the stated power, within --tolerance-mw. The exit code is 1 on
a missing file, a line that does not parse or a sum that disagrees.

A unit is the first part of an instance's hierarchical name (u_solver,
lane[0], ...). Instances without one are grouped as the clock tree (clock
group), the top level's own registers, synthesized logic whose names lost
their hierarchy in the flat netlist, fill and tap cells, and the buffers of
the layout's repairs (unassigned buffers).

With --duty (the CSV of scripts/memory_duty.py) it also gives, per memory
clock pin, what a clock gate saves if the memory views charge the clock pin's
internal energy at every edge, and the power after the gates.
"""

import argparse
import csv
import glob
import json
import os
import re
import sys

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ("clock", "sequential", "combinational", "macro")
SYNTH_NAME = re.compile(r"^_\d+_$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|DECAP|FILLER)")


class Fault(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Fault(f"missing file {path}")
    return path


def read_instances(path):
    rows = []
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Fault(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(v) for v in fields[2:]]
            except ValueError:
                raise Fault(f"{path}:{number}: unparsed line: {line.rstrip()[:120]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Fault(f"{path}:{number}: total is not internal + switching + leakage")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Fault(f"{path}: no instances")
    return rows


def read_groups(path):
    groups = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] in ("clock", "sequential"):
                groups[words[2]] = words[1]
            elif (words and words[0] == "CLOCK" and len(words) == 4) or words == ["SCRIPT", "FINISHED"] \
                    or not words:
                continue
            else:
                raise Fault(f"{path}:{number}: unparsed line: {line.rstrip()[:120]}")
    if not groups:
        raise Fault(f"{path}: no GROUP lines")
    return groups


def read_figures(folder):
    """Figures, their file's name and the memory views of a sign-off or power window folder."""
    window = os.path.join(folder, "window.json")
    if os.path.isfile(window) and not os.path.isfile(os.path.join(folder, "report.json")):
        try:
            data = json.load(open(window))
            return data["figures"], "window.json", [need(v) for v in data["macro_views"]]
        except (ValueError, KeyError, TypeError) as error:
            raise Fault(f"{window}: {error}")
    report_path = need(os.path.join(folder, "report.json"))
    try:
        figures = json.load(open(report_path))["figures"]
    except (ValueError, KeyError) as error:
        raise Fault(f"{report_path}: {error}")
    views = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not views:
        raise Fault(f"missing file {os.path.join(folder, 'power', 'macro*.lib')}")
    return figures, "report.json", views


def read_clock_pins(views):
    """{macro cell: [clock pin names]} from the memory views of the power check."""
    pins = {}
    for view in views:
        text = open(view).read()
        library = re.search(r"^\s*library\s*\(\s*(\w+)\s*\)", text, re.M)
        if not library:
            raise Fault(f"{view}: no library name")
        found = re.findall(r"pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?clock\s*:\s*true", text)
        if not found:
            raise Fault(f"{view}: no clock pin")
        pins[library.group(1)] = found
    return pins


def unit_of(name, group, cell):
    if name.startswith("spare_"):
        return "spare cells"
    if "." in name:
        return name.split(".", 1)[0]
    if group == "clock":
        return "clock tree"
    if group == "sequential":
        return "top level registers"
    if SYNTH_NAME.match(name):
        return "unassigned logic"
    if PHYSICAL_CELL.match(cell):
        return "fill and tap"
    return "unassigned buffers"


def rst_table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    line = lambda r: " ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(r) for r in rows] + [rule]) + "\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("signoff", help="sign-off folder, e.g. build/signoff/penkridge_cfr")
    parser.add_argument("--macro-mw", type=float, default=1.5, help="stated power of each macro")
    parser.add_argument("--tolerance-mw", type=float, default=0.1)
    parser.add_argument("--duty", help="memory_duty.csv of scripts/memory_duty.py")
    parser.add_argument("--duty-case", default="workload")
    parser.add_argument("--duty-window", default="run", help="run (the power check's span) or steady")
    parser.add_argument("--target-mw", type=float, default=50.0)
    parser.add_argument("--out", help="also write the tables to this file")
    parser.add_argument("--csv", help="also write the group and unit tables as CSV, with this prefix")
    args = parser.parse_args()

    figures, source, views = read_figures(args.signoff)
    missing = [f for f in FIGURES if f not in figures]
    if missing:
        raise Fault(f"{source}: figures missing: {' '.join(missing)}")
    rows = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    groups = read_groups(os.path.join(args.signoff, "power", "clocks.log"))
    clock_pins = read_clock_pins(views)
    unknown = sorted(set(groups) - {r[0] for r in rows})
    if unknown:
        raise Fault(f"clocks.log names {len(unknown)} instances that instances.tsv lacks, e.g. {unknown[0]}")

    faults, out = [], []
    # ------------------------------------------------------------------------
    # Groups and the make-up of power_mw
    # ------------------------------------------------------------------------
    by_group = {g: [0.0, 0.0, 0.0, 0.0, 0] for g in GROUPS}
    by_unit = {}
    macros = []
    for name, cell, internal, switching, leakage, total in rows:
        group = "macro" if cell in clock_pins else groups.get(name, "combinational")
        for i, value in enumerate((internal, switching, leakage, total)):
            by_group[group][i] += value
        by_group[group][4] += 1
        unit = by_unit.setdefault(unit_of(name, group, cell), {g: 0.0 for g in GROUPS} | {"cells": 0})
        unit[group] += total
        unit["cells"] += 1
        if group == "macro":
            macros.append((name, cell, internal, switching, leakage, total))
    liberty = [sum(by_group[g][i] for g in GROUPS) for i in range(4)]
    stated = args.macro_mw * len(macros)
    expected = figures["power_mw"] - stated

    out.append(f"Power of {os.path.abspath(args.signoff)}, {len(rows)} instances, "
               f"{len(macros)} memory macros\n\n")
    table = []
    for g in GROUPS:
        internal, switching, leakage, total, count = by_group[g]
        extra = stated / 1e3 if g == "macro" else 0.0
        table.append([g, count, mw(internal), mw(switching), mw(leakage), mw(total), mw(extra),
                      mw(total + extra), f"{figures[g + '_power_mw']:.3f}"])
    table.append(["total", len(rows), mw(liberty[0]), mw(liberty[1]), mw(liberty[2]), mw(liberty[3]),
                  mw(stated / 1e3), mw(liberty[3] + stated / 1e3), f"{figures['power_mw']:.3f}"])
    group_header = ["Group", "Cells", "Internal", "Switching", "Leakage", "Liberty", "Stated", "Total", source]
    out.append(rst_table(group_header, table))
    csv_tables = [("groups", group_header, table)]
    out.append(f"\npower_mw {figures['power_mw']:.3f} = Liberty {liberty[3] * 1e3:.3f} (internal "
               f"{liberty[0] * 1e3:.3f} + switching {liberty[1] * 1e3:.3f} + leakage {liberty[2] * 1e3:.3f})"
               f" + stated {stated:.3f} ({len(macros)} macros x {args.macro_mw} mW);"
               f" macro_power_mw {figures['macro_power_mw']:.3f} = Liberty "
               f"{by_group['macro'][3] * 1e3:.3f} + stated {stated:.3f}\n")

    if abs(liberty[3] * 1e3 - expected) > args.tolerance_mw:
        faults.append(f"instance sum {liberty[3] * 1e3:.3f} mW is not power_mw less the stated power "
                      f"{expected:.3f} mW within {args.tolerance_mw} mW")
    for g in GROUPS:
        extra = stated if g == "macro" else 0.0
        if abs(by_group[g][3] * 1e3 + extra - figures[g + "_power_mw"]) > args.tolerance_mw:
            faults.append(f"{g} group {by_group[g][3] * 1e3 + extra:.3f} mW against {source} "
                          f"{figures[g + '_power_mw']:.3f} mW")
    for i, figure in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if abs(liberty[i] * 1e3 - figures[figure]) > args.tolerance_mw:
            faults.append(f"{figure}: instances {liberty[i] * 1e3:.3f} mW against {figures[figure]:.3f} mW")

    # ------------------------------------------------------------------------
    # Units
    # ------------------------------------------------------------------------
    table = []
    for unit, values in sorted(by_unit.items(), key=lambda item: -sum(item[1][g] for g in GROUPS)):
        total = sum(values[g] for g in GROUPS)
        table.append([unit, values["cells"]] + [mw(values[g]) for g in GROUPS]
                     + [mw(total), f"{100 * total / liberty[3]:.1f}"])
    out.append("\nBy unit, Liberty power in mW (the stated macro power not included)\n\n")
    unit_header = ["Unit", "Cells", "Clock", "Sequential", "Combinational", "Macro", "Total", "Share %"]
    out.append(rst_table(unit_header, table))
    csv_tables.append(("units", unit_header, table))

    # ------------------------------------------------------------------------
    # Memory macros
    # ------------------------------------------------------------------------
    table = []
    per_pin = {}
    for name, cell, internal, switching, leakage, total in sorted(macros):
        pins = clock_pins[cell]
        for pin in pins:
            per_pin[f"{name}/{pin}"] = internal / len(pins)
        table.append([name, cell, " ".join(pins), mw(internal), mw(internal / len(pins)), mw(switching),
                      mw(leakage), mw(total), f"{args.macro_mw:.3f}", mw(total + args.macro_mw / 1e3)])
    out.append("\nMemory macros, mW\n\n")
    out.append(rst_table(["Instance", "Cell", "Clock pins", "Internal", "Per clock pin", "Switching",
                          "Leakage", "Liberty", "Stated", "Total"], table))

    # ------------------------------------------------------------------------
    # Clock gates on the memory clock pins
    # ------------------------------------------------------------------------
    if args.duty:
        duty = {}
        with open(need(args.duty)) as handle:
            for row in csv.DictReader(handle):
                if row["case"] == args.duty_case and row["window"] == args.duty_window \
                        and row["role"] == "access":
                    duty[row["pin"]] = (int(row["count"]), int(row["cycles"]))
        absent = sorted(set(per_pin) - set(duty))
        if absent:
            raise Fault(f"{args.duty}: no {args.duty_case} {args.duty_window} access row for {absent[0]}")
        icg = max((r[5] for r in rows if r[1].startswith("ICG")), default=0.0)
        table = []
        saved = 0.0
        kept = 0.0
        for pin in sorted(per_pin):
            count, cycles = duty[pin]
            share = count / cycles
            saved += per_pin[pin] * (1 - share)
            kept += per_pin[pin] * share
            table.append([pin, f"{100 * share:.1f}", mw(per_pin[pin]), mw(per_pin[pin] * share),
                          mw(per_pin[pin] * (1 - share))])
        table.append(["all 13 pins", f"{100 * kept / (kept + saved):.1f}", mw(kept + saved), mw(kept), mw(saved)])
        gates = icg * len(per_pin)
        after = figures["power_mw"] - saved * 1e3 + gates * 1e3
        out.append(f"\nClock gates, {args.duty_case} {args.duty_window} window, if the views charge the "
                   f"clock pin at every edge (estimate), mW\n\n")
        out.append(rst_table(["Pin", "Duty %", "Internal now", "Internal gated", "Saved"], table))
        needed = figures["power_mw"] - args.target_mw
        out.append(f"\npower_mw {figures['power_mw']:.3f} - saved {saved * 1e3:.3f} + {len(per_pin)} gates at "
                   f"most {gates * 1e3:.3f} = {after:.3f} mW after the gates, against a target of "
                   f"{args.target_mw:.1f} mW: {'reachable' if after <= args.target_mw else 'not reachable'}"
                   f" by the gates alone; the target needs {needed:.3f} mW saved, a mean duty of at most "
                   f"{100 * (1 - needed / ((kept + saved) * 1e3)):.1f}% over the 13 pins\n")

    text = "".join(out)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    if args.csv:
        for name, header, table in csv_tables:
            with open(f"{args.csv}{name}.csv", "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(header)
                writer.writerows(table)
    if faults:
        print("power-report: FAIL\n  " + "\n  ".join(faults))
        return 1
    print(f"power-report: PASS, instance sum {liberty[3] * 1e3:.3f} mW + stated {stated:.3f} mW = "
          f"power_mw {figures['power_mw']:.3f} mW within {args.tolerance_mw} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fault as fault:
        print(f"power-report: FAIL, {fault}")
        sys.exit(1)
