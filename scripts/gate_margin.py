#!/usr/bin/env python3
# ============================================================================
# gate_margin.py - gating and pick loop slack against placement
# ============================================================================

"""Compare the slack record of a later stage with the placement's.

Exit 1 when the worst gating check or the worst pick loop path lost more than
the margin, when a register gate stands farther than the reach from the
centre of its bank, when a memory clock pin hangs under a register gate, or
when a record lacks a figure.
"""

import argparse
import json
import sys

FIGURES = ("gates", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "gating_worst_ps", "pick_loop_worst_ps")
JUDGED = (("gating_worst_ps", "gating check"), ("pick_loop_worst_ps", "pick loop path"))


def load(path):
    with open(path) as handle:
        record = json.load(handle)
    for figure in FIGURES:
        value = record.get(figure)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise ValueError(f"{path}: no figure {figure}")
    return record


def write_broken(placed_path, tree_path, margin, folder, reach=None):
    """Tree records that must fail: each breaks one rule and keeps the rest."""
    placed = load(placed_path)
    copies = {}
    record = load(tree_path)
    record["gating_worst_ps"] = placed["gating_worst_ps"] - margin - 1
    copies["loss"] = record
    record = load(tree_path)
    record["gate_distance_worst_um"] = 40.0 if reach is None or reach < 40.0 else reach + 15.0
    copies["distance"] = record
    record = load(tree_path)
    record["memory_branch_faults"] = ["u_pulse_adder.u_pulse_ram.u_macro/clk under a register gate"]
    copies["memory"] = record
    record = load(tree_path)
    del record["pick_loop_worst_ps"]
    copies["missing"] = record
    record = load(tree_path)
    placed_each = placed.get("gating_each_ps", {})
    if placed_each:
        pin = min((pin for pin in placed_each if pin in record.get("gating_each_ps", {})), key=placed_each.get)
        record["gating_each_ps"][pin] = placed_each[pin] - margin - 1
        copies["each"] = record
    record = load(tree_path)
    record["pick_loop_worst_ps"] = -1.0
    copies["floor"] = record
    for name, record in copies.items():
        with open(f"{folder}/{name}.json", "w") as handle:
            json.dump(record, handle, indent=2)
    print(f"gate margin: {len(copies)} broken records written to {folder}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--tree", required=True, help="record of the stage judged")
    parser.add_argument("--margin", required=True, type=float, help="largest loss allowed, ps")
    parser.add_argument("--reach", type=float, help="farthest a register gate may stand from its bank, um")
    parser.add_argument("--judge-below", type=float,
                        help="judge each gating check whose slack after the stage is under this, ps, by the margin")
    parser.add_argument("--floor", type=float,
                        help="least slack of the worst gating check and pick loop path after the stage, ps")
    parser.add_argument("--break", dest="broken", metavar="FOLDER",
                        help="write broken copies of the tree record for the self-test, and judge nothing")
    args = parser.parse_args()
    if args.broken:
        return write_broken(args.placed, args.tree, args.margin, args.broken, args.reach)

    try:
        placed = load(args.placed)
        tree = load(args.tree)
    except (OSError, ValueError) as error:
        print(f"gate margin: FAIL, {error}")
        return 1

    faults = []
    stage = tree.get("stage", "later stage")
    print(f"{'figure':<22} {'placement':>10} {stage:>10} {'loss':>8}")
    for figure in FIGURES[1:]:
        loss = placed[figure] - tree[figure]
        print(f"{figure:<22} {placed[figure]:>10.1f} {tree[figure]:>10.1f} {loss:>+8.1f}")
    for figure, name in JUDGED:
        loss = placed[figure] - tree[figure]
        if loss > args.margin:
            worst = tree.get(figure.replace("_worst_ps", "_paths"), [{}])[0]
            faults.append(f"worst {name} lost {loss:.1f} ps, over the margin of {args.margin:g} ps "
                          f"({worst.get('from', '?')} to {worst.get('to', '?')})")
    each_placed = placed.get("gating_each_ps", {})
    each_tree = tree.get("gating_each_ps", {})
    losses = sorted((each_placed[pin] - each_tree[pin], pin) for pin in each_placed if pin in each_tree)
    if losses:
        loss, pin = losses[-1]
        judged = " (shown, not judged)" if args.judge_below is None else ""
        print(f"largest loss of one gating check {loss:+.1f} ps at {pin}, "
              f"{each_tree[pin]:.1f} ps left{judged}")
    if args.judge_below is not None:
        if not losses:
            faults.append("no gating check of each gate in the records")
        for loss, pin in losses:
            if each_tree[pin] < args.judge_below and loss > args.margin:
                faults.append(f"gating check at {pin} lost {loss:.1f} ps, over the margin of {args.margin:g} ps, "
                              f"with {each_tree[pin]:.1f} ps left")
    if args.floor is not None:
        for figure, name in JUDGED:
            if tree[figure] < args.floor:
                faults.append(f"worst {name} {tree[figure]:.1f} ps after the {stage}, under the floor of "
                              f"{args.floor:g} ps")
    if args.reach is not None:
        distance = tree.get("gate_distance_worst_um")
        if not isinstance(distance, (int, float)):
            faults.append(f"no figure gate_distance_worst_um in {args.tree}")
        elif distance > args.reach:
            faults.append(f"a register gate stands {distance:.1f} um from the centre of its bank, "
                          f"over the reach of {args.reach:g} um")
    # A gate split by the tree plan counts once: its copies are named
    # GATE_splitN and counted apart in the record.
    copies = tree.get("split_copies", 0)
    if placed["gates"] != tree["gates"] - copies:
        faults.append(f"{placed['gates']} clock gates at placement, {tree['gates']} in {stage}"
                      + (f" less {copies} copies of split gates" if copies else ""))
    if "memory_branch_faults" in tree:
        for fault in tree["memory_branch_faults"]:
            faults.append(f"memory clock pin {fault}")

    for fault in faults:
        print(f"gate margin: FAIL, {fault}")
    if faults:
        return 1
    print(f"gate margin: pass, {stage} within {args.margin:g} ps of placement")
    return 0


if __name__ == "__main__":
    sys.exit(main())
