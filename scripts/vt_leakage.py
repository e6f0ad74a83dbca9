#!/usr/bin/env python3
# ============================================================================
# vt_leakage.py - leakage of the kit's cells by threshold voltage
# ============================================================================
"""Mean leakage at the typical corner of every cell that the kit has in both
LVT and SLVT, the mean of its state-dependent VDD leakage values, and the
ratio between the two flavours, for the SLVT figures of the run records."""

import argparse
import glob
import gzip
import os
import re
import statistics
import sys


def leakage(folder, flavour):
    cells = {}
    for path in glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{flavour}_TT_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        parts = re.split(r"\n\s*cell \((\w+?)_ASAP7_75t_\w+\)", text)
        for name, body in zip(parts[1::2], parts[2::2]):
            values = [float(value) for value in re.findall(
                r'leakage_power \(\) \{\s*value : ([0-9.e+-]+);\s*when : "[^"]*";\s*related_pg_pin : VDD;', body)]
            if values:
                cells[name] = statistics.mean(values)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("cells", nargs="*", default=["INVx2", "BUFx4", "NAND2x1", "AO21x1", "DFFHQNx1"])
    args = parser.parse_args()
    lvt = leakage(args.lib_dir, "LVT")
    slvt = leakage(args.lib_dir, "SLVT")
    both = sorted(name for name in lvt if name in slvt and lvt[name] > 0)
    if not both:
        print(f"vt leakage: FAIL, no cell with leakage in both flavours under {args.lib_dir}")
        return 1
    ratios = [slvt[name] / lvt[name] for name in both]
    print(f"{len(both)} cells in LVT and SLVT, typical corner, leakage in nW (the libraries' pW / 1000)")
    print(f"mean LVT {statistics.mean(lvt[n] for n in both) / 1e3:.3f}, mean SLVT "
          f"{statistics.mean(slvt[n] for n in both) / 1e3:.3f}, SLVT over LVT median "
          f"{statistics.median(ratios):.1f} ({min(ratios):.1f} to {max(ratios):.1f})")
    for name in args.cells:
        if name in both:
            print(f"{name:<10} LVT {lvt[name] / 1e3:8.3f}  SLVT {slvt[name] / 1e3:8.3f}")
        else:
            print(f"vt leakage: FAIL, no cell {name} in both flavours")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
