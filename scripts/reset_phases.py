#!/usr/bin/env python3
# ============================================================================
# reset_phases.py - claimed unit phases against the phase monitor
# ============================================================================
"""Compare the phases that r16/reset_phases claims for each reset with the
lines of tb/reset_phase_monitor.sv in a simulation log.

Every reset of the case must appear for every gated unit, at three cycles
after its first low port cycle, and every claimed phase must be the one the
monitor saw. The exit code is 1 otherwise, and on a log without its pass line.
"""

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402

LINE = re.compile(r"^RESET_PHASE reset=(\d+) cycle=(\d+) unit=(.+) phase=(\w+) last=(-?\d+)$")
UNIT_DELAY = 3


def read_log(path):
    seen = {}
    passed = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
            match = LINE.match(line)
            if match:
                reset, cycle, unit, phase, last = match.groups()
                seen[(int(reset), unit)] = (int(cycle), phase, int(last))
            elif line.startswith("RESET_PHASE"):
                raise ValueError("unparsed line: " + line)
    return seen, passed


def main():
    parser = argparse.ArgumentParser(description="Check the claimed phases of r16/reset_phases.")
    parser.add_argument("log", help="log of the testbench run with the phase monitor")
    parser.add_argument("--table", help="write the table of phases to this file")
    args = parser.parse_args()

    seen, passed = read_log(args.log)
    stimulus = gen_cases.run_reset_phases()
    failures = []
    if not passed:
        failures.append("the run has no BENCH PASS line")

    rows = []
    for number, reset in enumerate(stimulus.resets):
        for unit in gen_cases.GATED_UNITS:
            claimed = reset["claims"].get(unit, "-")
            if (number, unit) not in seen:
                failures.append("reset %d: no line for the %s" % (number, unit))
                continue
            cycle, phase, last = seen[(number, unit)]
            if cycle != reset["first_low"] + UNIT_DELAY:
                failures.append("reset %d: the %s samples it in cycle %d, not %d"
                                % (number, unit, cycle, reset["first_low"] + UNIT_DELAY))
            verdict = "-"
            if claimed != "-":
                verdict = "ok" if phase == claimed else "WRONG"
                if phase != claimed:
                    failures.append("reset %d: the %s is %s (last active %d edges before), "
                                    "claimed %s" % (number, unit, phase, last, claimed))
            rows.append((number, unit, claimed, phase, last, verdict))
    extra = sorted(key for key in seen if key[0] >= len(stimulus.resets))
    if extra:
        failures.append("%d monitor lines for resets the case does not have" % len(extra))

    lines = ["%-5s %-24s %-7s %-7s %6s  %s" % ("reset", "unit", "claim", "seen", "last", "")]
    lines += ["%-5d %-24s %-7s %-7s %6d  %s" % row for row in rows]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text)

    for failure in failures:
        print("RESET PHASES FAIL " + failure)
    if failures:
        return 1
    claims = sum(1 for row in rows if row[2] != "-")
    print("RESET PHASES PASS %d resets, %d claimed phases" % (len(stimulus.resets), claims))
    return 0


if __name__ == "__main__":
    sys.exit(main())
