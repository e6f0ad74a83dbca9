#!/usr/bin/env python3
# ============================================================================
# cell_models.py - kit cell models for each threshold voltage flavour
# ============================================================================

import argparse
import os
import re
import sys

FLAVOURS = ("L", "SL", "R")
KIT_FOLDER = os.path.join("platforms", "asap7", "verilog", "stdcell")
KIT_FILES = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")
SUFFIX = re.compile(r"_ASAP7_75t_R\b")


def main():
    parser = argparse.ArgumentParser(description="write the kit's cell models under each flavour's names")
    parser.add_argument("out", help="folder for the models and their file list")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    # The kit ships RVT models only. LVT and SLVT cells have the same
    # function, so each file is written again under their names. The
    # primitives are guarded by ifdef in every file, so repeats are harmless.
    folder = os.path.join(args.flow_home, KIT_FOLDER)
    os.makedirs(args.out, exist_ok=True)
    written = []
    modules = 0
    for name in KIT_FILES:
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            print(f"cell_models: missing {path}", file=sys.stderr)
            return 1
        text = open(path).read()
        for flavour in FLAVOURS:
            target = os.path.join(args.out, name.replace(".v", f"_{flavour}.v"))
            renamed = SUFFIX.sub(f"_ASAP7_75t_{flavour}", text)
            with open(target, "w") as handle:
                handle.write(renamed)
            written.append(target)
            modules += len(re.findall(r"^\s*module\s", renamed, re.M))

    with open(os.path.join(args.out, "cells.f"), "w") as handle:
        handle.write("\n".join(written) + "\n")
    print(f"cell_models: {modules} cell models in {len(written)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
