#!/usr/bin/env python3
# ============================================================================
# compare_cases.py - release 1.4's expected outputs against the locked ones
# ============================================================================
#
# Release 1.4 sends a sample part (I or Q) of -32768 as -32767 and changes
# nothing else at the output. For every case this compares, record by record,
# the expected output of release 1.4 (tests/cases/r14/NAME.exp) with the
# locked one (tests/cases/NAME.exp), and fails unless:
#
# - both files hold the same number of records, with the same epoch, input
#   cycle, TUSER, TLAST and compare mask in each;
# - every record whose data differs is a sample (TUSER low), and each part
#   that differs was 0x8000 (-32768) and is 0x8001 (-32767);
# - no sample part of release 1.4 is 0x8000, so none was left unchanged;
# - both stimuli are equal, their comment lines aside.
#
# A case of release 1.4 alone (a directed case) is compared with the output
# of the reference model in full range (release 1.3) for its own stimulus.
#
#     python3 scripts/compare_cases.py              # every case, a table
#     python3 scripts/compare_cases.py gram random  # some cases
#     python3 scripts/compare_cases.py --selftest   # must fail on broken copies

import argparse
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import cfr_model as model  # noqa: E402
import gen_cases  # noqa: E402

LOCKED = os.path.join(ROOT, "tests", "cases")
RELEASE = os.path.join(ROOT, "tests", "cases", "r14")
MINIMUM = 0x8000
SYMMETRIC_MINIMUM = 0x8001
USER = 1 << 67


# ============================================================================
# Files
# ============================================================================

def read_records(path):
    """The comment line, if any, and the records of a case file."""
    lines = gen_cases.read_text(path).splitlines()
    comment = lines[0] if lines and lines[0].startswith("//") else None
    data = lines[1:] if comment is not None else lines
    count = int(data[0], 16)
    records = [int(line, 16) for line in data[1:]]
    if count != len(records):
        raise ValueError("%s: header says %d records, the file holds %d"
                         % (path, count, len(records)))
    return comment, records


def stimulus_cycles(records):
    return [((word >> 35) & 1, (word >> 34) & 1, (word >> 33) & 1, (word >> 32) & 1,
             word & 0xFFFFFFFF) for word in records]


def full_range_records(stim_path):
    """Expected records of the model in full range for the stimulus in a file."""
    _, records = read_records(stim_path)
    outputs, _ = model.run_stream(stimulus_cycles(records), model.DEFAULT_RELEASE)
    return [int(line, 16) for line in gen_cases.expected_lines(outputs)[2:]]


# ============================================================================
# Comparison
# ============================================================================

def parts(word):
    return (word & 0xFFFF, (word >> 16) & 0xFFFF)


def compare(name, locked_dir, release_dir):
    """Counts and faults of one case."""
    faults = []
    row = {"name": name, "reference": "locked", "beats": 0, "samples": 0, "status": 0,
           "changed": 0, "parts": 0, "faults": faults}

    release_exp = os.path.join(release_dir, name + ".exp")
    release_stim = os.path.join(release_dir, name + ".stim")
    locked_exp = os.path.join(locked_dir, name + ".exp")
    locked_stim = os.path.join(locked_dir, name + ".stim")
    _, new = read_records(release_exp)
    if os.path.exists(locked_exp):
        _, old = read_records(locked_exp)
        _, old_stim = read_records(locked_stim)
        _, new_stim = read_records(release_stim)
        if old_stim != new_stim:
            faults.append("the stimuli differ")
    else:
        row["reference"] = "model 1.3"
        old = full_range_records(release_stim)

    row["beats"] = len(new)
    if len(old) != len(new):
        faults.append("%d records against %d" % (len(new), len(old)))

    for index, (before, after) in enumerate(zip(old, new)):
        sample = not after & USER
        row["samples" if sample else "status"] += 1
        if before >> 32 != after >> 32:
            faults.append("record %d: epoch, input cycle, TUSER, TLAST or mask changed" % index)
            continue
        if sample and MINIMUM in parts(after):
            faults.append("record %d: a sample part leaves as -32768 (%08x)"
                          % (index, after & 0xFFFFFFFF))
        if before == after:
            continue
        row["changed"] += 1
        if not sample:
            faults.append("record %d: status word %08x became %08x"
                          % (index, before & 0xFFFFFFFF, after & 0xFFFFFFFF))
            continue
        for part, (was, now) in enumerate(zip(parts(before), parts(after))):
            if was == now:
                continue
            row["parts"] += 1
            if (was, now) != (MINIMUM, SYMMETRIC_MINIMUM):
                faults.append("record %d: sample %s part %04x became %04x"
                              % (index, "IQ"[part], was, now))
    return row


def names_of(release_dir):
    return sorted(entry[:-4] for entry in os.listdir(release_dir) if entry.endswith(".exp"))


def report(rows):
    print("%-14s %-10s %6s %6s %6s %8s %7s  %s"
          % ("case", "against", "beats", "sample", "status", "changed", "parts", "verdict"))
    for row in rows:
        print("%-14s %-10s %6d %6d %6d %8d %7d  %s"
              % (row["name"], row["reference"], row["beats"], row["samples"], row["status"],
                 row["changed"], row["parts"], "FAIL" if row["faults"] else "pass"))
    total = sum(row["changed"] for row in rows), sum(row["parts"] for row in rows)
    print("%-14s %-10s %6d %6s %6s %8d %7d"
          % ("total", "", sum(row["beats"] for row in rows), "", "", total[0], total[1]))
    failed = False
    for row in rows:
        for fault in row["faults"][:10]:
            print("FAULT %s: %s" % (row["name"], fault))
        if len(row["faults"]) > 10:
            print("FAULT %s: %d more" % (row["name"], len(row["faults"]) - 10))
        failed = failed or bool(row["faults"])
    print("compare: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


# ============================================================================
# Self-test
# ============================================================================

def rewrite(path, change):
    """Applies change(records) to the records of a case file and writes it back."""
    comment, records = read_records(path)
    change(records)
    lines = ([comment] if comment else []) + ["%024x" % len(records)] \
        + ["%024x" % word for word in records]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def change_status_word(records):
    index = next(i for i, word in enumerate(records) if word & USER)
    records[index] ^= 1


def change_sample(records):
    # a sample with no part at either bound of the range, moved by one LSB
    index = next(i for i, word in enumerate(records) if not word & USER
                 and not {MINIMUM, SYMMETRIC_MINIMUM} & set(parts(word)))
    records[index] ^= 1


def keep_minimum(records):
    # one part of -32767 put back to -32768, as a release that missed the rule
    index = next(i for i, word in enumerate(records) if not word & USER
                 and SYMMETRIC_MINIMUM in parts(word))
    records[index] ^= 1 if parts(records[index])[0] == SYMMETRIC_MINIMUM else 1 << 16


CORRUPTIONS = [
    ("status word changed", change_status_word),
    ("sample changed other than -32768 to -32767", change_sample),
    ("sample part left at -32768", keep_minimum),
]


def selftest(name):
    """The script on clean and broken copies of one case: pass, then fail on each."""
    script = os.path.abspath(__file__)
    ok = True
    for label, change in [("clean copy", None)] + CORRUPTIONS:
        folder = tempfile.mkdtemp(prefix="compare_cases.", dir="/tmp")
        try:
            locked = os.path.join(folder, "locked")
            release = os.path.join(folder, "r14")
            os.makedirs(locked)
            os.makedirs(release)
            for suffix in (".stim", ".exp"):
                if os.path.exists(os.path.join(LOCKED, name + suffix)):
                    shutil.copy(os.path.join(LOCKED, name + suffix), locked)
                shutil.copy(os.path.join(RELEASE, name + suffix), release)
            if change is not None:
                rewrite(os.path.join(release, name + ".exp"), change)
            run = subprocess.run([sys.executable, script, "--locked", locked,
                                  "--release-folder", release, name],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        finally:
            shutil.rmtree(folder)
        wanted = 0 if change is None else 1
        verdict = "as it should" if run.returncode == wanted else "WRONG"
        ok = ok and run.returncode == wanted
        print("=== %s: exit %d, %s" % (label, run.returncode, verdict))
        print(run.stdout.rstrip())
    print("selftest: %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description="Compare release 1.4's expected outputs "
                                                 "with the locked ones.")
    parser.add_argument("names", nargs="*", help="cases (default: all of release 1.4)")
    parser.add_argument("--locked", default=LOCKED, help="folder of the locked cases")
    parser.add_argument("--release-folder", default=RELEASE,
                        help="folder of release 1.4's cases")
    parser.add_argument("--selftest", nargs="?", const="gram", metavar="CASE",
                        help="run on a clean copy of a case and on broken copies (default gram)")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args.selftest)
    names = args.names or names_of(args.release_folder)
    return report([compare(name, args.locked, args.release_folder) for name in names])


if __name__ == "__main__":
    sys.exit(main())
