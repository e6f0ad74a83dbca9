#!/usr/bin/env python3
# ============================================================================
# enable_mutants.py - delayed and dropped enables of new clock gates
# ============================================================================
"""Mutants of every clock gate that release 1.6 adds to release 1.5.

Each cfr_clock_gate instance of release 1.6's RTL whose place (module,
generate blocks, instance name) release 1.5's RTL does not have gets two
mutants, each in a private copy of the RTL:

  delay  the enable through one flip-flop on the gate's own clock input,
         so every load happens one cycle late
  drop   the enable ANDed with that flip-flop, so the first cycle of every
         run of the enable is lost

An instance inside a generate loop gets its mutants in each iteration that
the elaborated RTL has, one iteration at a time. An instance of a unit that
the top instantiates twice (the update lanes) is mutated in both.
Every mutant runs the cases (--run, or the design's) with the testbench and
the gate checks in four states (scripts/gate_checks.py with --observe). A
mutant that the testbench does not fail there also runs the testbench's own
two-state flow, scripts/run_bench.sh. It is reported as caught by the
testbench, caught by the testbench in two states, caught by the checker
alone, or survived. A survivor passes only where --reasons gives a reason
for it. A mutant that does not build, a run that times out and a survivor
without a reason fail the script.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_checks  # noqa: E402
import shadow_rtl  # noqa: E402

ROOT = gate_checks.ROOT
KINDS = ("delay", "drop")


class Fault(Exception):
    pass


# ----------------------------------------------------------------------------
# Clock gate instances
# ----------------------------------------------------------------------------

def blank_comments(text):
    """The text with every comment replaced by spaces, offsets kept."""
    out = list(text)
    for match in re.finditer(r"//[^\n]*|/\*.*?\*/", text, re.DOTALL):
        for index in range(match.start(), match.end()):
            if out[index] != "\n":
                out[index] = " "
    return "".join(out)


def closing(text, start):
    """Offset of the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise Fault("unbalanced parentheses")


def connection(text, start, end, port):
    match = re.compile(r"\.\s*" + port + r"\s*\(").search(text, start, end)
    if not match:
        return None
    open_at = match.end() - 1
    close_at = closing(text, open_at)
    return open_at + 1, close_at


def gate_instances(folder):
    """[(file, module, scope, instance, offset, enable span, clock)] of a folder."""
    found = []
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".sv"):
            continue
        path = os.path.join(folder, name)
        with open(path) as handle:
            text = handle.read()
        plain = blank_comments(text)
        module = re.search(r"\bmodule\s+(\w+)", plain)
        if not module or module.group(1) == "cfr_clock_gate":
            continue
        for match in re.finditer(r"\bcfr_clock_gate\s+(\w+)\s*\(", plain):
            scope = []
            for block in re.finditer(r"\bbegin\b(\s*:\s*(\w+))?|\bend\b", plain[:match.start()]):
                if block.group().startswith("begin"):
                    scope.append(block.group(2) or "")
                elif scope:
                    scope.pop()
            ports_end = closing(plain, match.end() - 1)
            enable = connection(plain, match.end(), ports_end, "enable")
            clock = connection(plain, match.end(), ports_end, "clk")
            if not enable or not clock:
                raise Fault(f"{path}: {match.group(1)} has no .enable or .clk connection")
            loop = None
            if scope and scope[-1]:
                loop = re.search(r"for\s*\(\s*genvar\s+(\w+)[^;]*;[^;]*;[^)]*\)\s*begin\s*:\s*" + scope[-1] + r"\b",
                                 plain[:match.start()])
            found.append({
                "genvar": loop.group(1) if loop else None, "index": None,
                "file": name, "module": module.group(1), "scope": ".".join(label for label in scope if label),
                "instance": match.group(1), "offset": match.start(),
                "line": text.count("\n", 0, match.start()) + 1,
                "enable": enable, "enable_text": " ".join(text[enable[0]:enable[1]].split()),
                "clock": " ".join(text[clock[0]:clock[1]].split()),
            })
    return found


def place(gate):
    scope = gate["scope"] + (f"[{gate['index']}]" if gate["index"] is not None else "")
    return f"{gate['module']}.{scope + '.' if scope else ''}{gate['instance']}"


def new_gates(rtl16, rtl15, elaborated):
    """The new instances, one for each iteration of a generate loop whose
    iterations the elaborated gate paths show."""
    old = {place(gate) for gate in gate_instances(rtl15)}
    gates = []
    for gate in gate_instances(rtl16):
        if place(gate) in old:
            continue
        label = gate["scope"].split(".")[-1] if gate["scope"] else ""
        indices = set()
        if gate["genvar"] and "." not in gate["scope"]:
            pattern = re.compile(r"(^|\.)" + re.escape(label) + r"\[(\d+)\]\." + re.escape(gate["instance"]) + "$")
            indices = {int(found.group(2)) for found in map(pattern.search, elaborated) if found}
        if not indices:
            gates.append(gate)
        for index in sorted(indices):
            gates.append(dict(gate, index=index))
    return gates


# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

def write_mutant(rtl16, gate, kind, number, folder):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    shutil.copytree(rtl16, folder)
    path = os.path.join(folder, gate["file"])
    with open(path) as handle:
        text = handle.read()
    previous = f"mutant_enable_previous_{number}"
    expression = text[gate["enable"][0]:gate["enable"][1]]
    replacement = previous if kind == "delay" else f"({expression}) & {previous}"
    if gate["index"] is not None:
        replacement = f"({gate['genvar']} == {gate['index']}) ? {replacement} : ({expression})"
    line_start = text.rfind("\n", 0, gate["offset"]) + 1
    indent = text[line_start:gate["offset"]]
    inserted = (f"logic {previous};\n\n"
                f"{indent}always_ff @(posedge {gate['clock']}) begin\n"
                f"{indent}    {previous} <= {' '.join(expression.split())};\n"
                f"{indent}end\n\n{indent}")
    text = (text[:gate["offset"]] + inserted + text[gate["offset"]:gate["enable"][0]] + replacement +
            text[gate["enable"][1]:])
    with open(path, "w") as handle:
        handle.write(text)


def run_mutant(args, gate, kind, number):
    name = f"{number:03d}_{kind}"
    folder = os.path.join(args.out, name)
    rtl = os.path.join(folder, "rtl")
    write_mutant(args.rtl16, gate, kind, number, rtl)
    options = argparse.Namespace(out=os.path.join(folder, "runs"), shadow=args.shadow, design=args.design,
                                 rtl=rtl, bench="penkridge_cfr_tb", bench_file="tb/penkridge_cfr_tb.sv",
                                 observe=True, threads=args.threads, timeout=args.timeout)
    os.makedirs(options.out, exist_ok=True)
    results = [gate_checks.simulate(options, plusargs, 0) for plusargs in args.runs]
    return {"name": name, "gate": gate, "kind": kind, "results": results}


def two_state_bench(args, mutant):
    """The locked testbench's own flow (scripts/run_bench.sh, two states) on
    the mutant, for a mutant that its four-state runs did not fail. The
    testbench compares beats with !=, which takes an unknown bit for a
    match, so only a two-state run shows whether it sees an unknown beat."""
    folder = os.path.join(args.out, mutant["name"])
    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    design["files"] = [os.path.join(folder, "rtl", path[len(gate_checks.RTL16):])
                       if path.startswith(gate_checks.RTL16) else path for path in design["files"]]
    with open(os.path.join(folder, "design.json"), "w") as handle:
        json.dump(design, handle, indent=1)
    log = os.path.join(folder, "two_state.log")
    with open(log, "w") as handle:
        subprocess.run(["scripts/run_bench.sh", os.path.join(folder, "two-state")], cwd=ROOT, stdout=handle,
                       stderr=subprocess.STDOUT, timeout=args.timeout * len(args.runs),
                       env=dict(os.environ, DESIGN_FILE=os.path.join(folder, "design.json"),
                                BENCH_RUNS="\n".join(args.runs)))
    with open(log) as handle:
        lines = handle.read().splitlines()
    summary = next((line for line in reversed(lines) if re.match(r"^\d+ passed, \d+ failed$", line)), None)
    if summary is None:
        raise Fault(f"{mutant['name']}: the two-state testbench run ended without its summary, see {log}")
    mutant["two_state"] = [line[len("run "):-len(": FAIL")] for line in lines
                           if line.startswith("run ") and line.endswith(": FAIL")]


def verdict(mutant):
    results = mutant["results"]
    broken = [r for r in results if r["timed_out"] or r["bench"] == "none" or r["summary"] is None]
    if broken:
        return "not run", broken
    bench = [r for r in results if r["bench"] != "pass" or r["status"] != 0]
    if bench:
        return "caught by the testbench", bench
    if mutant.get("two_state"):
        return "caught by the testbench in two states", [{"name": name} for name in mutant["two_state"]]
    checker = [r for r in results if r["checker"] != "pass"]
    if checker:
        return "caught by the checker alone", checker
    return "survived", []


def read_reasons(path):
    """{(gate, kind): reason} from a table with the header gate, kind, reason."""
    reasons = {}
    if not path:
        return reasons
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if not line.strip() or line.startswith("#") or fields[0] == "gate":
                continue
            if len(fields) != 3 or fields[1] not in KINDS or not fields[2].strip():
                raise Fault(f"{path}:{number}: gate, kind and reason expected, tab separated")
            reasons[(fields[0], fields[1])] = fields[2].strip()
    return reasons


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--shadow", required=True, help="folder written by scripts/shadow_rtl.py")
    parser.add_argument("--design", default="r16/penkridge_cfr_16.json")
    parser.add_argument("--rtl16", default=os.path.join(ROOT, "build/r16/rtl"))
    parser.add_argument("--rtl15", default=os.path.join(ROOT, "build/r15/rtl"))
    parser.add_argument("--reasons", help="gate, kind and reason of each survivor, tab separated")
    parser.add_argument("--only", help="regular expression on the gate's place")
    # a run of the simulator keeps about two cores busy even on one thread
    parser.add_argument("--mutants", type=int, default=2, help="mutants at a time")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--run", action="append", help="plusargs of one case (default: the design's cases)")
    parser.add_argument("--write", nargs=2, metavar=("GATE", "KIND"),
                        help="only write the mutant of the one gate of release 1.6 whose place matches GATE "
                             "into OUT/rtl")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    args.shadow = os.path.abspath(args.shadow)
    os.makedirs(args.out, exist_ok=True)

    if args.write:
        pattern, kind = args.write
        chosen = [gate for gate in gate_instances(args.rtl16) if re.search(pattern, place(gate))]
        if len(chosen) != 1 or kind not in KINDS:
            print(f"enable mutants: FAIL, {len(chosen)} gates match {pattern} (one is needed), kind {kind}")
            return 1
        write_mutant(args.rtl16, chosen[0], kind, 0, os.path.join(args.out, "rtl"))
        print(f"enable mutants: {kind} mutant of {place(chosen[0])} ({chosen[0]['enable_text']}) "
              f"written to {args.out}/rtl")
        return 0

    try:
        with open(os.path.join(ROOT, args.design)) as handle:
            design = json.load(handle)
        files = [os.path.join(args.rtl16, os.path.basename(path)) for path in design["files"]]
        _, elaborated, _, _ = shadow_rtl.elaborate(files, design["top"], args.out, "elaborated16")
        gates = new_gates(args.rtl16, args.rtl15, elaborated)
        reasons = read_reasons(args.reasons)
    except (Fault, shadow_rtl.Fault) as fault:
        print(f"enable mutants: FAIL {fault}")
        return 1
    if args.only:
        gates = [gate for gate in gates if re.search(args.only, place(gate))]
    args.runs = list(dict.fromkeys(args.run or design["bench"]["plusargs"]))
    print(f"enable mutants: {len(gates)} new clock gate instances, {2 * len(gates)} mutants, "
          f"{len(args.runs)} cases each")
    if not gates:
        print("enable mutants: FAIL, release 1.6's RTL has no clock gate that release 1.5 lacks")
        return 1

    jobs = [(gate, kind, 2 * index + offset + 1) for index, gate in enumerate(gates)
            for offset, kind in enumerate(KINDS)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.mutants) as pool:
        mutants = list(pool.map(lambda job: run_mutant(args, *job), jobs))

    # one at a time, because the testbench's build takes four cores
    try:
        for mutant in mutants:
            if verdict(mutant)[0] in ("caught by the checker alone", "survived"):
                two_state_bench(args, mutant)
    except (Fault, subprocess.TimeoutExpired) as fault:
        print(f"enable mutants: FAIL {fault}")
        return 1

    failed = 0
    counts = {}
    rows = []
    for mutant in mutants:
        gate = mutant["gate"]
        outcome, evidence = verdict(mutant)
        reason = reasons.get((place(gate), mutant["kind"]), "")
        counts[outcome] = counts.get(outcome, 0) + 1
        first = ""
        if outcome == "caught by the testbench":
            first = next((r["first_mismatch"] for r in evidence if r["first_mismatch"]),
                         f"exit {evidence[0]['status']}, bench {evidence[0]['bench']}")
        elif outcome == "caught by the checker alone":
            first = evidence[0]["first_failure"]
        elif outcome == "caught by the testbench in two states":
            first = f"four-state runs pass, {len(evidence)} two-state runs fail"
        elif outcome == "not run":
            first = f"see {evidence[0]['log']}"
        if outcome == "not run" or (outcome == "survived" and not reason):
            failed += 1
        cases = ",".join(r["name"] for r in evidence)
        rows.append((mutant["name"], place(gate), f"{gate['file']}:{gate['line']}", mutant["kind"],
                     gate["enable_text"], outcome, cases, first, reason))
        mark = "FAIL " if outcome == "not run" or (outcome == "survived" and not reason) else ""
        print(f"mutant {mutant['name']} {place(gate)} {mutant['kind']}: {mark}{outcome}"
              + (f" ({len(evidence)} of {len(mutant['results'])} cases)" if evidence else "")
              + (f", reason: {reason}" if reason else ""))

    with open(os.path.join(args.out, "mutants.tsv"), "w") as handle:
        handle.write("mutant\tgate\tsource\tkind\tenable\toutcome\tcases\tfirst failure\treason\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    summary = ", ".join(f"{count} {outcome}" for outcome, count in sorted(counts.items()))
    print(f"enable mutants: {summary}; table in {args.out}/mutants.tsv")
    print(f"enable mutants: {len(mutants) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
