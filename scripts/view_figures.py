#!/usr/bin/env python3
# ============================================================================
# view_figures.py - main figures of a block's timing views
# ============================================================================

# Each figure is read at the first point of its table: clock to output at
# zero input slew and the table's smallest load, checks and the clock tree
# path at zero slew, as the integration notes give them.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_arc_delta import CLOCK, clock_arcs, read_liberty, read_table  # noqa: E402

CHECKS = {"setup": ("setup_rising",), "hold": ("hold_rising",)}


def largest_check(path, kind):
    """Largest first-point value of the setup or hold checks of any input."""
    library = read_liberty(path)
    cell = library.children("cell")[0]
    best = None
    # Bus members carry their own timing, and take the bus's direction.
    pins = [(pin, pin.attributes.get("direction")) for pin in cell.children("pin")]
    for bus in cell.children("bus"):
        pins += [(pin, pin.attributes.get("direction", bus.attributes.get("direction")))
                 for pin in bus.children("pin")]
    for pin, direction in pins:
        if pin.args == [CLOCK] or direction != "input":
            continue
        for timing in pin.children("timing"):
            if timing.attributes.get("timing_type") not in CHECKS[kind]:
                continue
            for table in timing.children("rise_constraint") + timing.children("fall_constraint"):
                _, rows = read_table(library, table, f"{path}: pin {pin.args[0]}")
                if best is None or rows[0][0] > best[0]:
                    best = (rows[0][0], pin.args[0])
    if best is None:
        raise ValueError(f"{path}: no {kind} check at any input")
    return best


def main():
    parser = argparse.ArgumentParser(description="main figures of timing views")
    parser.add_argument("views", nargs="+", help="Liberty views")
    args = parser.parse_args()
    try:
        for path in args.views:
            _, arcs = clock_arcs(path, 0.0, None)
            tree = [value for (kind, _, _), (value, _) in arcs.items() if kind in ("min", "max")]
            early = [value for (kind, _, _), (value, _) in arcs.items() if kind == "early"]
            late = [value for (kind, _, _), (value, _) in arcs.items() if kind == "late"]
            setup = largest_check(path, "setup")
            hold = largest_check(path, "hold")
            print(f"{os.path.basename(path)}: clock tree path {min(tree):.1f} to {max(tree):.1f} ps, "
                  f"clock to output {min(early):.1f} to {max(late):.1f} ps, "
                  f"largest setup {setup[0]:.1f} ps ({setup[1]}), largest hold {hold[0]:.1f} ps ({hold[1]})")
    except (OSError, ValueError) as error:
        print(f"FAIL view figures: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
