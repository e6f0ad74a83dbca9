#!/usr/bin/env python3
# ============================================================================
# cell_kinds.py - count a netlist's cells by kind and unit
# ============================================================================

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
REGISTER = re.compile(r"(SDF|DFF|ICG)")
UNITS = ("u_pursuit_ctrl", "u_loader", "u_egress", "u_ingress", "u_config")


def kind_of(master):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    counts = collections.Counter()
    cells = {}
    driver = {}
    for master, name, body in INSTANCE.findall(open(args.netlist).read()):
        kind = kind_of(master)
        if kind.startswith(("TAPCELL", "FILLER", "DECAP")) or name.startswith("spare_"):
            continue
        counts[kind] += 1
        pins = dict(PIN.findall(body))
        cells[name] = (kind, master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = name

    # Control logic: the fan-in cones of the control units' registers, back
    # to the nearest registers or ports
    control = collections.Counter()
    seen = set()
    stack = [pins.get("D", "") for name, (kind, master, pins) in cells.items()
             if name.lstrip("\\").startswith(UNITS) and REGISTER.match(master)]
    while stack:
        net = stack.pop()
        name = driver.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        kind, master, pins = cells[name]
        if REGISTER.match(master):
            continue
        control[kind] += 1
        stack.extend(net for pin, net in pins.items() if pin not in OUTPUTS)
    if not counts:
        print(f"FAIL cell kinds: no standard cells in {args.netlist}")
        return 1

    total = sum(counts.values())
    print(f"cells by kind in {args.netlist.split('/')[-1]}: {total} cells, spares, taps and fill left out")
    print(f"{'kind':10} {'cells':>7} {'share':>7}")
    for kind, count in counts.most_common(args.top):
        print(f"{kind:10} {count:7d} {100.0 * count / total:6.2f}%")
    print(f"control: {sum(control.values())} cells in the fan-in cones of the registers of "
          f"{', '.join(UNITS)}")
    for kind, count in control.most_common(args.top):
        print(f"{kind:10} {count:7d} {100.0 * count / sum(control.values()):6.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
