#!/usr/bin/env python3
# ============================================================================
# memory_duty.py - memory clock pin duty from RTL simulation (run 601)
# ============================================================================
"""Run testbench cases with tb/memory_duty_monitor.sv and tabulate the share of
cycles in which each of the 13 memory clock pins reads or writes.

The simulator's command is memory_duty_run in tools/simulation.mk, reached
through its target memory-duty-case. The table goes to OUT/memory_duty.csv and
OUT/memory_duty.rst, each case's log to OUT/CASE.log. The exit code is 1 when
a run fails, a monitored line is missing, a pin has no access in the steady
part of the workload, or an enable is unknown there.
"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# pin, short name, roles besides access, unknown and edges
WINDOW_READ = ("pursuit", "correction", "draining")
WINDOW_WRITE = ("filling", "correction")
PINS = []
for _ram in range(4):
    PINS.append((f"u_window_bank.g_ram[{_ram}].u_ram.u_macro/rclk", f"window {_ram} rclk", WINDOW_READ))
    PINS.append((f"u_window_bank.g_ram[{_ram}].u_ram.u_macro/wclk", f"window {_ram} wclk", WINDOW_WRITE))
for _lane in range(2):
    PINS.append((f"lane[{_lane}].u_lane.u_kernel_ram.u_macro/clk", f"kernel {_lane} clk", ("read", "write")))
PINS.append(("u_solver.u_active_ram.u_macro/rclk", "active rclk", ()))
PINS.append(("u_solver.u_active_ram.u_macro/wclk", "active wclk", ()))
PINS.append(("u_pulse_adder.u_pulse_ram.u_macro/clk", "pulse clk", ("read", "write")))
WINDOWS = ("steady", "run")
LINE = re.compile(r"^MEMORY_DUTY window=(\w+) pin=(\S+) role=(\w+) cycles=(\d+)$")
SPAN = re.compile(r"^MEMORY_DUTY window=(\w+) span from=(\d+) to=(\d+) cycles=(\d+)$")


def resolve(path, build):
    """A design file path: absolute, under --build for build/..., else from the root."""
    if os.path.isabs(path):
        return path
    if build and path.startswith("build/"):
        return os.path.join(build, path[len("build/"):])
    return os.path.join(ROOT, path)


def stimulus_cycles(case):
    """Number of cycles of a case, from entry 0 of its stimulus file."""
    with open(os.path.join(ROOT, "tests", "cases", case + ".stim")) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                return int(line, 16) & 0xFFFFFFFF
    raise ValueError(f"{case}.stim has no header entry")


def run_case(case, files, args, faults):
    """Simulate one case and return {(window, pin, role): count}, {window: span}."""
    log = os.path.join(args.out, case + ".log")
    arguments = os.path.join(args.out, case + ".args")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    last = stimulus_cycles(case) - 1
    with open(arguments, "w") as handle:
        for path in files:
            handle.write(path + "\n")
        handle.write(f"+define+MEMORY_DUTY_DUT={args.dut_path}\n")
        handle.write(f"+test={case}\n+period_ns=1.1626\n+memory_duty_to={last}\n")
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(ROOT, "tools", "simulation.mk"),
               "memory-duty-case", f"DUTY_LOG={log}", f"DUTY_ARGUMENTS={arguments}",
               f"SIM_THREADS={args.threads}"]
    status = subprocess.run(command, cwd=ROOT).returncode
    counts, spans = {}, {}
    text = open(log, errors="replace").read().splitlines() if os.path.exists(log) else []
    if status != 0:
        errors = [line for line in text if "error" in line.lower() or "MISMATCH" in line][:5]
        faults.append(f"{case}: simulation exit {status}, see {log}" + "".join("\n    " + e for e in errors))
    if "BENCH PASS" not in text:
        faults.append(f"{case}: no BENCH PASS line in {log}")
    for line in text:
        match = LINE.match(line)
        if match:
            counts[match.group(1), match.group(2), match.group(3)] = int(match.group(4))
        match = SPAN.match(line)
        if match:
            spans[match.group(1)] = tuple(int(g) for g in match.groups()[1:])
    return counts, spans


def check_case(case, counts, spans, faults):
    for window in WINDOWS:
        if window not in spans or spans[window][2] == 0:
            faults.append(f"{case}: no {window} window in the monitor's lines")
            continue
        cycles = spans[window][2]
        for pin, _, roles in PINS:
            for role in ("access", "unknown", "edges") + roles:
                if (window, pin, role) not in counts:
                    faults.append(f"{case}: monitor line missing: {window} {pin} {role}")
            if any((window, pin, r) not in counts for r in ("access", "unknown", "edges") + roles):
                continue
            access = counts[window, pin, "access"]
            if roles and sum(counts[window, pin, r] for r in roles) != access:
                faults.append(f"{case}: {window} {pin}: roles add up to "
                              f"{sum(counts[window, pin, r] for r in roles)}, not {access}")
            if counts[window, pin, "edges"] < access or counts[window, pin, "edges"] > cycles:
                faults.append(f"{case}: {window} {pin}: {counts[window, pin, 'edges']} clock edges "
                              f"for {access} accesses in {cycles} cycles")
            if window == "steady" and counts[window, pin, "unknown"]:
                faults.append(f"{case}: steady {pin}: enable unknown in {counts[window, pin, 'unknown']} cycles")
            if window == "steady" and os.path.basename(case) == "workload" and access == 0:
                faults.append(f"{case}: {pin} has no access in the steady part")


def percent(count, cycles):
    return f"{100.0 * count / cycles:.1f}"


def rst_table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    line = lambda r: " ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(r) for r in rows] + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--design", default="design.json", help="design JSON whose RTL files are simulated")
    parser.add_argument("--build", help="folder that stands for build/ in the design's file paths")
    parser.add_argument("--cases", nargs="+", default=["workload", "crowded", "random"])
    parser.add_argument("--out", default=os.path.join("build", "duty"))
    parser.add_argument("--monitor", default=os.path.join("tb", "memory_duty_monitor.sv"))
    parser.add_argument("--dut-path", default="penkridge_cfr_tb.dut", help="hierarchical path of the block")
    parser.add_argument("--threads", type=int, default=2, help="simulator threads, at most 4")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    args.threads = max(1, min(args.threads, 4))
    os.makedirs(args.out, exist_ok=True)

    faults = []
    design_path = os.path.join(ROOT, args.design) if not os.path.isabs(args.design) else args.design
    design = json.load(open(design_path))
    macros = sorted(os.path.join(ROOT, "macros", f) for f in os.listdir(os.path.join(ROOT, "macros"))
                    if f.endswith(".v"))
    files = macros + [resolve(f, args.build) for f in design["files"]]
    files += [os.path.join(ROOT, f) for f in design["bench"]["files"]]
    files.append(os.path.abspath(os.path.join(ROOT, args.monitor)))
    missing = [f for f in files if not os.path.isfile(f)]
    cases = [c for c in args.cases if os.path.isfile(os.path.join(ROOT, "tests", "cases", c + ".stim"))]
    missing += [c + ".stim" for c in args.cases if c not in cases]
    if missing:
        print("memory-duty: FAIL, missing files:\n    " + "\n    ".join(missing))
        return 1

    results = {}
    for case in cases:
        counts, spans = run_case(case, files, args, faults)
        check_case(case, counts, spans, faults)
        results[case] = (counts, spans)

    # CSV, every window, pin and role
    with open(os.path.join(args.out, "memory_duty.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["design", "case", "window", "first_cycle", "last_cycle", "cycles",
                         "pin", "role", "count", "share"])
        for case, (counts, spans) in results.items():
            for window in WINDOWS:
                if window not in spans:
                    continue
                first, last, cycles = spans[window]
                for pin, _, roles in PINS:
                    for role in ("access",) + roles + ("unknown", "edges"):
                        if (window, pin, role) in counts:
                            count = counts[window, pin, role]
                            writer.writerow([args.design, case, window, first, last, cycles, pin, role,
                                             count, f"{count / cycles:.6f}"])

    # reStructuredText: per case, the steady window; then the summary
    text = [f"Memory clock pin duty, design {args.design}, in percent of the cycles of each window.\n"]
    for case, (counts, spans) in results.items():
        if "steady" not in spans:
            continue
        first, last, cycles = spans["steady"]
        text.append(f"\n{case}, steady part: cycles {first} to {last} ({cycles} cycles)\n\n")
        rows = []
        for pin, name, roles in PINS:
            get = lambda r: counts.get(("steady", pin, r), 0)
            rows.append([name, percent(get("access"), cycles), percent(cycles - get("access"), cycles),
                         ", ".join(f"{r} {percent(get(r), cycles)}" for r in roles) or "-",
                         get("access"), get("edges")])
        text.append(rst_table(["Pin", "Access", "No access", "Roles", "Access cycles", "Edges"], rows))
    header, rows = ["Pin"], []
    for case in results:
        header += [f"{case} access", f"{case} no access"]
    workload = next((c for c in results if os.path.basename(c) == "workload"), None)
    if workload:
        header += [f"{workload} whole run access"]
    for pin, name, _ in PINS:
        row = [name]
        for case, (counts, spans) in results.items():
            cycles = spans.get("steady", (0, 0, 0))[2] or 1
            access = counts.get(("steady", pin, "access"), 0)
            row += [percent(access, cycles), percent(cycles - access, cycles)]
        if workload:
            counts, spans = results[workload]
            cycles = spans.get("run", (0, 0, 0))[2] or 1
            row.append(percent(counts.get(("run", pin, "access"), 0), cycles))
        rows.append(row)
    text.append("\nSummary, steady parts, and the workload's whole run (the span of the sign-off's power)\n\n")
    text.append(rst_table(header, rows))
    table = "".join(text)
    with open(os.path.join(args.out, "memory_duty.rst"), "w") as handle:
        handle.write(table)
    print(table)

    if faults:
        print("memory-duty: FAIL\n  " + "\n  ".join(faults))
        return 1
    print(f"memory-duty: PASS, {len(results)} cases, 13 pins, tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
