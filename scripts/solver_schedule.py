#!/usr/bin/env python3
# ============================================================================
# solver_schedule.py - pursuit and solver timing of every window
# ============================================================================
"""Pursuit, solver and active-set RAM timing of each case, from the schedule monitor."""

import argparse
import csv
import json
import os
import re
import statistics
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
MONITOR = "tb/solver_schedule_monitor.sv"
PERIOD = "+period_ns=1.1626"
RUN_SECONDS = 120

WINDOW_FIELDS = ("epoch", "slot", "window", "end", "loaded", "load_done", "picks", "pick_cycles",
                 "gram_last", "gram_count", "residual_last", "residual_count", "pursuit_done", "pick_count",
                 "solver_done", "abort", "first_write", "last_write", "writes", "descriptor_picks",
                 "descriptor_cycles", "descriptor_flags")
WINDOW_LINE = re.compile(r"^SCHEDULE window " + " ".join(f"{field}=(\\S+)" for field in WINDOW_FIELDS) + "$")
RAM_LINE = re.compile(r"^SCHEDULE ram epoch=(\d+) slot=(-?\d+) cycle=(-?\d+) port=(read|write) user=\s*(\w+) address=(\d+)$")
STATUS_LINE = re.compile(r"^SCHEDULE status epoch=(\d+) window=(\d+) word1=(\d+) cycles=(\d+) uncorrected=([01])$")
FINISH_LINE = re.compile(r"^SCHEDULE finish epochs=(\d+) errors=(\d+)$")

CSV_COLUMNS = ("epoch", "slot", "window", "end", "loaded", "picks", "load_done", "pick_cycles",
               "gram_last_lane0", "gram_last_lane1", "last_gram", "residual_last", "pursuit_done",
               "solver_done", "first_write", "last_write", "descriptor_cycles", "status_cycles",
               "uncorrected", "tail_gram", "tail_residual")


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def build(design, out):
    files = design["files"] + design["bench"]["files"] + [MONITOR]
    macros = sorted(os.path.join("macros", name) for name in os.listdir(os.path.join(ROOT, "macros"))
                    if name.endswith(".v"))
    log = os.path.join(out, "build.log")
    # No top is named, so that the monitor stays as a second top beside the
    # testbench (warning MULTITOP).
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4",
               "-Mdir", os.path.join(out, "obj"), "-o", "penkridge_cfr_tb"] + macros + files
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise SystemExit(f"solver_schedule: the build failed, see {log}")
    return os.path.join(out, "obj", "penkridge_cfr_tb")


def run_case(binary, case, out):
    log = os.path.join(out, case.replace("/", "_") + ".log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run([binary, f"+test={case}", PERIOD], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(log, errors="replace") as handle:
        return status, handle.read(), log


# ----------------------------------------------------------------------------
# Log analysis
# ----------------------------------------------------------------------------

def number(text):
    return int(text) if re.fullmatch(r"-?\d+", text) else text


def analyse(text):
    """Windows, RAM accesses and faults of one run's log."""
    windows, accesses, statuses, faults = [], [], {}, []
    finish = None
    for line in text.splitlines():
        if not line.startswith("SCHEDULE"):
            continue
        match = WINDOW_LINE.match(line)
        if match:
            windows.append({field: number(value) for field, value in zip(WINDOW_FIELDS, match.groups())})
            continue
        match = RAM_LINE.match(line)
        if match:
            epoch, slot, cycle, port, user, address = match.groups()
            accesses.append({"epoch": int(epoch), "slot": int(slot), "cycle": int(cycle), "port": port,
                             "user": user, "address": int(address)})
            continue
        match = STATUS_LINE.match(line)
        if match:
            epoch, window, _, cycles, uncorrected = (int(value) for value in match.groups())
            statuses[(epoch, window)] = (cycles, uncorrected)
            continue
        match = FINISH_LINE.match(line)
        if match:
            finish = (int(match.group(1)), int(match.group(2)))
            continue
        faults.append(f"unread monitor line: {line}")

    if finish is None:
        faults.append("no SCHEDULE finish line, the monitor did not end")
    elif finish[1] != 0:
        faults.append(f"the monitor found {finish[1]} slot counter mismatches")
    if not windows:
        faults.append("no window with a pursuit")

    for window in windows:
        derive(window, statuses)
        faults.extend(cross_check(window))
    return windows, accesses, faults


def derive(window, statuses):
    """Lane maxima, tails and the status word of one window."""
    lanes = [int(value) for value in window["gram_last"].split(";")]
    window["gram_last_lane0"], window["gram_last_lane1"] = lanes
    window["last_gram"] = max(lanes)
    counts = [int(value) for value in window["gram_count"].split(";")]
    window["gram_total"] = sum(counts)
    window["uncorrected"] = window["descriptor_flags"] & 1
    status = statuses.get((window["epoch"], window["window"]))
    window["status_cycles"] = status[0] if status else "not drained"
    window["status_uncorrected"] = status[1] if status else None
    done = window["end"] in ("done", "end") and window["solver_done"] >= 0 and window["abort"] < 0
    window["complete"] = done
    has_update = done and window["picks"] > 0
    window["tail_gram"] = window["solver_done"] - window["last_gram"] if has_update else ""
    window["tail_residual"] = window["solver_done"] - window["residual_last"] if has_update else ""


def cross_check(window):
    """The monitor's own events against the descriptor, the status word and each other."""
    faults = []
    name = f"epoch {window['epoch']} window {window['window']}"
    if not window["complete"]:
        return faults
    picks = window["picks"]
    if window["pick_count"] != picks or window["residual_count"] != picks:
        faults.append(f"{name}: {picks} picks, pick_count {window['pick_count']}, "
                      f"{window['residual_count']} residuals")
    if window["gram_total"] != picks * (picks + 1) // 2:
        faults.append(f"{name}: {window['gram_total']} Gram entries for {picks} picks")
    if picks > 0 and window["writes"] != picks:
        faults.append(f"{name}: {window['writes']} result writes for {picks} picks")
    if picks > 0 and window["solver_done"] != window["last_write"] + 1:
        faults.append(f"{name}: solver_done in cycle {window['solver_done']}, last write in {window['last_write']}")
    if not window["uncorrected"]:
        if window["descriptor_cycles"] != window["solver_done"]:
            faults.append(f"{name}: descriptor pursuit cycles {window['descriptor_cycles']}, "
                          f"solver_done in cycle {window['solver_done']}")
        if window["descriptor_picks"] != picks:
            faults.append(f"{name}: descriptor picks {window['descriptor_picks']}, {picks} seen")
    status = window["status_cycles"]
    if status != "not drained":
        expected = 0 if window["status_uncorrected"] else window["descriptor_cycles"]
        if status != expected:
            faults.append(f"{name}: status word 1 gives {status} pursuit cycles, descriptor {expected}")
    return faults


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def write_tables(case, windows, accesses, out):
    stem = os.path.join(out, case.replace("/", "_"))
    with open(stem + ".csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("case",) + CSV_COLUMNS)
        for window in windows:
            writer.writerow([case] + [window[column] for column in CSV_COLUMNS])
    with open(stem + ".ram.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("case", "epoch", "slot", "cycle", "port", "user", "address"))
        for access in accesses:
            writer.writerow([case] + [access[key] for key in ("epoch", "slot", "cycle", "port", "user", "address")])


def ranges(cycles):
    """Slot cycles as compact ranges, 8-15,40."""
    values = sorted(set(cycles))
    if not values:
        return "none"
    parts, start, previous = [], values[0], values[0]
    for value in values[1:] + [None]:
        if value is not None and value == previous + 1:
            previous = value
            continue
        parts.append(f"{start}" if start == previous else f"{start}-{previous}")
        if value is not None:
            start = previous = value
    return ",".join(parts)


def summarize(case, windows, accesses):
    complete = [window for window in windows if window["complete"]]
    updated = [window for window in complete if window["picks"] > 0]
    tails = [window["tail_gram"] for window in updated]
    by_picks = {}
    for window in updated:
        by_picks.setdefault(window["picks"], []).append(window["tail_gram"])
    reads = [access for access in accesses if access["port"] == "read" and access["slot"] >= 0]
    writes = [access for access in accesses if access["port"] == "write" and access["slot"] >= 0]
    ends = {}
    for window in windows:
        label = "abort" if window["abort"] >= 0 else "done" if window["complete"] else window["end"]
        ends[label] = ends.get(label, 0) + 1
    return {
        "case": case,
        "windows": len(windows),
        "drained": sum(1 for window in windows if window["status_cycles"] != "not drained"),
        "ends": ", ".join(f"{label} {count}" for label, count in sorted(ends.items())),
        "pursuit_max": max((window["solver_done"] for window in complete), default=None),
        "descriptor_max": max((window["descriptor_cycles"] for window in windows), default=None),
        "tail_max": max(tails, default=None),
        "tail_residual_max": max((window["tail_residual"] for window in updated), default=None),
        "tails": {picks: (len(values), min(values), statistics.median(values), max(values))
                  for picks, values in sorted(by_picks.items())},
        "picks_max": max((window["picks"] for window in windows), default=None),
        "loaded_max": max((window["loaded"] for window in windows), default=None),
        "read_cycles": ranges(access["cycle"] for access in reads),
        "read_users": sorted({access["user"] for access in reads}),
        "reads": len(reads),
        "write_cycles": ranges(access["cycle"] for access in writes),
        "write_users": sorted({access["user"] for access in writes}),
        "writes": len(writes),
        "last_write": max((access["cycle"] for access in writes), default=None),
    }


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule]) + "\n"


def show(value):
    return "-" if value is None else value


def write_summary(summaries, misses, out):
    rows = [(s["case"], s["windows"], s["ends"], s["drained"], show(s["picks_max"]), show(s["loaded_max"]),
             show(s["pursuit_max"]), show(s["tail_max"]), show(s["tail_residual_max"])) for s in summaries]
    text = ["Windows with a pursuit, by case. Cycles count from slot_start (cycle 0). The tail runs from the",
            "last gram_valid of either lane to solver_done, the residual tail from the last residual_valid.",
            "Drained windows had their status word 1 compared with the descriptor.", "",
            simple_table(("Case", "Windows", "Ends", "Drained", "Largest K", "Largest L", "Pursuit cycles",
                          "Tail", "Residual tail"), rows), "",
            "Tails by the number of picks K: windows, least, median and largest tail.", ""]
    tail_rows = []
    for s in summaries:
        for picks, (count, least, median, most) in s["tails"].items():
            tail_rows.append((s["case"], picks, count, least, f"{median:g}", most))
    text += [simple_table(("Case", "K", "Windows", "Least", "Median", "Largest"), tail_rows), "",
             "Slot cycles in which the active-set RAM ports were used.", ""]
    ram_rows = [(s["case"], s["read_cycles"], " ".join(s["read_users"]) or "-", s["reads"],
                 s["write_cycles"], " ".join(s["write_users"]) or "-", s["writes"]) for s in summaries]
    text += [simple_table(("Case", "Read cycles", "Reader", "Reads", "Write cycles", "Writer", "Writes"),
                          ram_rows)]
    if misses:
        text += ["", "Misses:", ""] + [f"- {miss}" for miss in misses]
    with open(os.path.join(out, "summary.rst"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    with open(os.path.join(out, "summary.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("case", "windows", "ends", "drained", "largest_k", "largest_l", "pursuit_cycles", "tail",
                         "residual_tail", "read_cycles", "reads", "write_cycles", "writes"))
        for s in summaries:
            writer.writerow((s["case"], s["windows"], s["ends"], s["drained"], show(s["picks_max"]), show(s["loaded_max"]),
                             show(s["pursuit_max"]), show(s["tail_max"]), show(s["tail_residual_max"]),
                             s["read_cycles"], s["reads"], s["write_cycles"], s["writes"]))
    return "\n".join(text) + "\n"


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def selftest(text):
    """Broken copies of a good log, each of which the analysis must reject."""
    first_done = next(line for line in text.splitlines()
                      if line.startswith("SCHEDULE window") and "end=done" in line and " picks=0 " not in line)
    broken = {
        "descriptor cycles off by one": text.replace(
            first_done, re.sub(r"descriptor_cycles=(\d+)", lambda m: f"descriptor_cycles={int(m.group(1)) + 1}",
                               first_done), 1),
        "no finish line": re.sub(r"^SCHEDULE finish.*$", "", text, flags=re.M),
        "slot counter mismatch": re.sub(r"^(SCHEDULE finish .*)errors=0$", r"\1errors=1", text, flags=re.M),
        "unread monitor line": text + "\nSCHEDULE window epoch=0 slot=x\n",
        "one Gram entry missing": text.replace(
            first_done, re.sub(r"gram_count=(\d+);", lambda m: f"gram_count={int(m.group(1)) - 1};", first_done), 1),
        "status word off by one": re.sub(r"^(SCHEDULE status .* cycles=)([1-9]\d*)",
                                         lambda m: m.group(1) + str(int(m.group(2)) + 1), text, count=1, flags=re.M),
    }
    rejected = 0
    for name, copy in broken.items():
        _, _, faults = analyse(copy)
        if faults:
            rejected += 1
            print(f"selftest {name}: rejected ({faults[0]})")
        else:
            print(f"selftest {name}: ACCEPTED")
    print(f"selftest: {rejected} of {len(broken)} broken logs rejected")
    return rejected == len(broken)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=os.path.join(ROOT, "r14", "penkridge_cfr_14.json"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", action="append", default=[], help="a case as r14/NAME (default: all)")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    cases = args.case or [run[len("+test="):] for run in design["bench"]["plusargs"]]
    os.makedirs(args.out, exist_ok=True)

    binary = build(design, args.out)
    summaries, misses, logs = [], [], {}
    for case in cases:
        status, text, log = run_case(binary, case, args.out)
        logs[case] = text
        # the bench's verdict comes last, but for the simulator's trailer and
        # the monitor's closing lines
        lines = [line for line in text.splitlines()
                 if line and not line.startswith("- ") and not line.startswith("SCHEDULE")]
        if status != 0 or not lines or lines[-1] != "BENCH PASS":
            misses.append(f"{case}: bench exit {status}, no pass line, see {log}")
        windows, accesses, faults = analyse(text)
        misses.extend(f"{case}: {fault}" for fault in faults)
        write_tables(case, windows, accesses, args.out)
        summaries.append(summarize(case, windows, accesses))
        print(f"{case}: {len(windows)} windows, {len(faults)} faults")

    sys.stdout.write(write_summary(summaries, misses, args.out))

    good = next((text for case, text in logs.items() if not any(m.startswith(case + ":") for m in misses)), None)
    if good is None or not selftest(good):
        misses.append("self-test of the log analysis failed or had no good log")

    if misses:
        print(f"solver_schedule: {len(misses)} misses", file=sys.stderr)
        for miss in misses:
            print(f"  {miss}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
