#!/usr/bin/env python3
# ============================================================================
# gate_proof_report.py - how each gated register of release 1.6 is covered
# ============================================================================
"""Table of every register of release 1.6 whose clock comes from a
cfr_clock_gate, from a Yosys read of the RTL, and of how it is covered.

A register is "proved" where the proof result file (--proofs) gives it a
pass, or "checker" where a row of r16/checks/banks.tsv of kind checker names
it. The proof result file has one line a register, tab separated: the
register's path from the top (u_solver.fetch_op), pass, fail or undecided,
and the run that made it. A register covered by neither, a proved row whose
register has no result or a result other than pass, and a checker row
whose bank saw no read or failed in the checker's runs (--checks, the
banks.tsv of scripts/gate_checks.py) make the report fail.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import shadow_rtl  # noqa: E402

ROOT = shadow_rtl.ROOT
RESULTS = ("pass", "fail", "undecided")


def read_proofs(path):
    proofs = {}
    if not path:
        return proofs
    if not os.path.isfile(path):
        raise shadow_rtl.Fault(f"proof result file {path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.rstrip("\n").split("\t")]
            if fields[0] == "register":
                continue
            if len(fields) != 3 or fields[1] not in RESULTS:
                raise shadow_rtl.Fault(f"{path}:{number}: register, {'|'.join(RESULTS)} and run expected")
            proofs[fields[0]] = (fields[1], fields[2])
    return proofs


def read_checks(path):
    checks = {}
    if not path:
        return checks
    if not os.path.isfile(path):
        raise shadow_rtl.Fault(f"checker table {path} is missing")
    with open(path) as handle:
        next(handle)
        for line in handle:
            bank, kind, reads, failures = line.rstrip("\n").split("\t")
            checks[bank] = (int(reads), int(failures))
    return checks


def checker_status(rows, checks, given):
    """pass, with the reads, where every row's bank was read and never failed."""
    if not given:
        return "no checker run given"
    reads = 0
    for row in rows:
        if row["path"] not in checks:
            return f"banks.tsv line {row['line']} is not in the checker's runs"
        count, failures = checks[row["path"]]
        if failures:
            return f"banks.tsv line {row['line']}: {failures} failed compares"
        if count == 0:
            return f"banks.tsv line {row['line']}: reader condition never held"
        reads += count
    return f"pass, {reads} reads over {len(rows)} rows"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--design", default="r16/penkridge_cfr_16.json")
    parser.add_argument("--reference", default="r15/penkridge_cfr_15.json")
    parser.add_argument("--banks", default="r16/checks/banks.tsv")
    parser.add_argument("--proofs", help="proof result file")
    parser.add_argument("--checks", help="banks.tsv written by scripts/gate_checks.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    try:
        top16, files16 = shadow_rtl.design_files(args.design)
        top15, files15 = shadow_rtl.design_files(args.reference)
        registers16, _, _, _ = shadow_rtl.elaborate(files16, top16, out, "elaborated16")
        registers15, _, _, _ = shadow_rtl.elaborate(files15, top15, out, "elaborated15")
        rows = shadow_rtl.read_banks(os.path.join(ROOT, args.banks))
        for row in rows:
            row["path"] = shadow_rtl.scoped(row["unit"], row["register"])
            row["gate_path"] = shadow_rtl.scoped(row["unit"], row["gate"])
        proofs = read_proofs(args.proofs)
        checks = read_checks(args.checks)
    except shadow_rtl.Fault as fault:
        print(f"gate proof report: FAIL {fault}")
        return 1

    # one line a register and gate, a row of banks.tsv covers the gate it names
    table = []
    faults = 0
    covered = set()
    for register in sorted(registers16, key=shadow_rtl.natural):
        for gate in sorted(clock for clock in registers16[register] if clock):
            before = ", ".join(sorted(clock or "clk" for clock in registers15.get(register, set()))) or "absent"
            named = [row for row in rows if row["gate_path"] == gate
                     and shadow_rtl.variable(row["path"], registers16) == register]
            covered.update(row["line"] for row in named)
            checker = [row for row in named if row["kind"] == "checker"]
            proof = proofs.get(register)
            if checker:
                cover = "checker"
                status = checker_status(checker, checks, args.checks)
            elif proof:
                cover = "proved"
                status = f"{proof[0]} ({proof[1]})"
            elif named:
                cover = "proved"
                status = "no proof result"
            else:
                cover = "none"
                status = "in neither the proof results nor banks.tsv"
            if not status.startswith("pass"):
                faults += 1
            table.append((register, gate, before, cover, status))
    for row in rows:
        if row["line"] not in covered:
            table.append((row["path"], row["gate_path"], "", row["kind"],
                          f"banks.tsv line {row['line']} names no gated register of release 1.6"))
            faults += 1

    with open(os.path.join(out, "gate_proof.tsv"), "w") as handle:
        handle.write("register\tgate\trelease 1.5 clock\tcovered by\tstatus\n")
        for line in table:
            handle.write("\t".join(line) + "\n")
    width = [max(len(line[column]) for line in table + [("Register", "Gate", "Release 1.5 clock", "Covered by",
                                                          "Status")]) for column in range(5)]
    rule = " ".join("=" * size for size in width)
    with open(os.path.join(out, "gate_proof.rst"), "w") as handle:
        handle.write("Gated registers of release 1.6, written by scripts/gate_proof_report.py.\n\n")
        handle.write(rule + "\n")
        handle.write(" ".join(title.ljust(size) for title, size in
                              zip(("Register", "Gate", "Release 1.5 clock", "Covered by", "Status"), width)).rstrip()
                     + "\n")
        handle.write(rule + "\n")
        for line in table:
            handle.write(" ".join(field.ljust(size) for field, size in zip(line, width)).rstrip() + "\n")
        handle.write(rule + "\n")
    counts = {}
    for line in table:
        counts[line[3]] = counts.get(line[3], 0) + 1
    print(f"gate proof report: {len(table)} gated registers and banks.tsv rows, "
          + ", ".join(f"{count} {cover}" for cover, count in sorted(counts.items()))
          + f"; table in {out}/gate_proof.rst")
    for line in table:
        if not line[4].startswith("pass"):
            print(f"    {line[0]}: {line[3]}, {line[4]}")
    print(f"gate proof report: {len(table) - faults} passed, {faults} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
