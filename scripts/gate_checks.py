#!/usr/bin/env python3
# ============================================================================
# gate_checks.py - testbench runs with release 1.6's gate checks
# ============================================================================
"""Run a testbench of the block with tb/r16_gate_checks.sv beside it.

The lockstep copy and the bank checks come from scripts/shadow_rtl.py
(--shadow). The simulator's command is gate_checks_run or
gate_checks_random_run in tools/r16_checks.mk, reached through its target
gate-checks-case. A run passes on exit status 0 with the testbench's pass
line as its last verdict and GATE CHECKS PASS from the checker. With
--require-reads a bank whose reader condition held in no run fails too,
because its check saw nothing.
"""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TOOLS = os.path.join(ROOT, "tools", "r16_checks.mk")
RTL16 = "build/r16/rtl/"

BANK = re.compile(r"^GATE CHECKS bank (\S+) kind (\w+) reads (\d+) failures (\d+)$")
SUMMARY = re.compile(r"^GATE CHECKS SUMMARY cycles (\d+) armed (\d) from (\d+) banks (\d+) "
                     r"port failures (\d+) in valid beats (\d+) failures (\d+)$")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_name(plusargs, seed):
    test = re.search(r"\+test=(\S+)", plusargs)
    stimulus = re.search(r"\+stim=(\S+)", plusargs)
    if test:
        name = test.group(1).replace("/", "_")
    elif stimulus:
        name = os.path.splitext(os.path.basename(stimulus.group(1)))[0]
    else:
        name = re.sub(r"\W+", "_", plusargs).strip("_")[:60]
    return f"{name}.seed{seed}" if seed else name


def argument_lines(args, plusargs, seed):
    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    files = []
    for path in design["files"]:
        if args.rtl and path.startswith(RTL16):
            path = os.path.join(args.rtl, path[len(RTL16):])
        files.append(path)
    with open(os.path.join(args.shadow, "rtl15.f")) as handle:
        shadow = handle.read().split()
    lines = sorted(glob.glob(os.path.join(ROOT, "macros", "*.v"))) + files + shadow
    lines += [args.bench_file, "tb/r16_gate_checks.sv", f"+incdir+{args.shadow}",
              f"+define+R16_CHECKS_DUT={args.bench}.dut"]
    lines += plusargs.split()
    if "+period_ns=" not in plusargs:
        lines.append("+period_ns=1.1626")
    if args.observe:
        lines.append("+gate_checks_observe")
    if seed:
        lines.append("+gate_checks_random_start")
    return lines


def simulate(args, plusargs, seed):
    name = run_name(plusargs, seed)
    log = os.path.join(args.out, name + ".log")
    arguments = os.path.join(args.out, name + ".args")
    with open(arguments, "w") as handle:
        handle.write("\n".join(argument_lines(args, plusargs, seed)) + "\n")
    command = ["make", "--no-print-directory", "-s", "-f", TOOLS, "gate-checks-case", f"GATE_LOG={log}",
               f"GATE_ARGUMENTS={arguments}", f"GATE_BENCH={args.bench}", f"GATE_CHECKS_THREADS={args.threads}"]
    if seed:
        command.append(f"GATE_SEED={seed}")
    start = time.time()
    try:
        status = subprocess.run(command, cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
        timed_out = False
    except subprocess.TimeoutExpired:
        status, timed_out = -1, True
    result = read_log(log)
    result.update(name=name, status=status, timed_out=timed_out, seconds=time.time() - start, log=log)
    return result


def read_log(log):
    """What the testbench and the checker said in one log."""
    result = {"bench": "none", "mismatches": 0, "first_mismatch": "", "checker": "none", "banks": {},
              "summary": None, "first_failure": "", "port_failures": 0, "bank_failures": 0}
    if not os.path.isfile(log):
        return result
    own = []
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("GATE CHECK"):
                bank = BANK.match(line)
                summary = SUMMARY.match(line)
                if bank:
                    result["banks"][bank.group(1)] = (bank.group(2), int(bank.group(3)), int(bank.group(4)))
                    result["bank_failures"] += int(bank.group(4))
                elif summary:
                    result["summary"] = [int(value) for value in summary.groups()]
                    result["port_failures"] = int(summary.group(5))
                elif line in ("GATE CHECKS PASS", "GATE CHECKS FAIL") or line.startswith("GATE CHECKS FAIL:"):
                    result["checker"] = "pass" if line == "GATE CHECKS PASS" else "fail"
                elif line.startswith("GATE CHECK FAIL ") and not result["first_failure"]:
                    result["first_failure"] = line[len("GATE CHECK FAIL "):]
                continue
            if line.startswith("MISMATCH"):
                result["mismatches"] += 1
                if not result["first_mismatch"]:
                    result["first_mismatch"] = line
            if line.strip() and not line.startswith("- "):
                own.append(line)
    # the simulator's own notes may follow the testbench's last line
    verdicts = [line for line in own if line.startswith("BENCH ")]
    if verdicts:
        result["bench"] = "pass" if verdicts[-1] == "BENCH PASS" else "fail"
    return result


def passed(result):
    return (result["status"] == 0 and not result["timed_out"] and result["bench"] == "pass"
            and result["checker"] == "pass" and result["summary"] is not None)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def write_tables(results, out):
    with open(os.path.join(out, "runs.tsv"), "w") as handle:
        handle.write("run\texit\tbench\tmismatches\tchecker\tport failures\tbank failures\tseconds\tfirst failure\n")
        for result in results:
            handle.write(f"{result['name']}\t{'time-out' if result['timed_out'] else result['status']}\t"
                         f"{result['bench']}\t{result['mismatches']}\t{result['checker']}\t"
                         f"{result['port_failures']}\t{result['bank_failures']}\t{result['seconds']:.1f}\t"
                         f"{result['first_failure']}\n")
    reads = {}
    for result in results:
        for bank, (kind, count, failures) in result["banks"].items():
            total = reads.setdefault(bank, [kind, 0, 0])
            total[1] += count
            total[2] += failures
    with open(os.path.join(out, "banks.tsv"), "w") as handle:
        handle.write("bank\tkind\treads\tfailures\n")
        for bank, (kind, count, failures) in reads.items():
            handle.write(f"{bank}\t{kind}\t{count}\t{failures}\n")
    return reads


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--shadow", required=True, help="folder written by scripts/shadow_rtl.py")
    parser.add_argument("--design", default="r16/penkridge_cfr_16.json")
    parser.add_argument("--rtl", help="folder that stands in for build/r16/rtl (a mutant)")
    parser.add_argument("--bench", default="penkridge_cfr_tb")
    parser.add_argument("--bench-file", default="tb/penkridge_cfr_tb.sv")
    parser.add_argument("--run", action="append", help="plusargs of one run (default: the design's cases)")
    parser.add_argument("--seeds", nargs="*", type=int, default=[], help="random start states, one run each")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--observe", action="store_true", help="report but never stop at a failed check")
    parser.add_argument("--require-reads", action="store_true")
    args = parser.parse_args()

    args.out = os.path.abspath(args.out)
    args.shadow = os.path.abspath(args.shadow)
    os.makedirs(args.out, exist_ok=True)
    for needed in ("rtl15.f", "r16_bank_checks.svh", "r16_start_state.svh"):
        if not os.path.isfile(os.path.join(args.shadow, needed)):
            print(f"gate checks: FAIL {args.shadow}/{needed} is missing (scripts/shadow_rtl.py)")
            return 1
    runs = list(dict.fromkeys(args.run or []))
    if not runs:
        with open(os.path.join(ROOT, args.design)) as handle:
            runs = json.load(handle)["bench"]["plusargs"]
    jobs = [(plusargs, seed) for seed in (args.seeds or [0]) for plusargs in runs]

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: simulate(args, *job), jobs))

    failed = 0
    for result in results:
        if passed(result):
            print(f"run {result['name']}: pass ({result['seconds']:.0f} s)")
            continue
        failed += 1
        reason = ("time-out" if result["timed_out"] else
                  f"exit {result['status']}, bench {result['bench']}, checker {result['checker']}")
        print(f"run {result['name']}: FAIL ({reason}), see {result['log']}")
        for text in (result["first_mismatch"], result["first_failure"] and "GATE CHECK FAIL " + result["first_failure"]):
            if text:
                print(f"    {text}")
    reads = write_tables(results, args.out)
    if args.require_reads:
        for bank, (kind, count, _) in reads.items():
            if count == 0:
                failed += 1
                print(f"bank {bank} ({kind}): FAIL, its reader condition held in none of the runs")
        if not reads:
            failed += 1
            print("gate checks: FAIL, no run reported its banks")
    print(f"gate checks: {len(results) - sum(1 for r in results if not passed(r))} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
