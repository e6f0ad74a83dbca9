#!/usr/bin/env python3
# ============================================================================
# check_rf_distance.py - candidate file to lane register distance
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import load_layout, is_register, plain, centre, under_openroad  # noqa: E402

KERNEL_RAM = "fakeram7_256x32"


def lane_prefixes(block):
    """Hierarchy of each lane, from the names of the kernel RAMs in it."""
    prefixes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != KERNEL_RAM:
            continue
        levels = re.split(r"[./]", plain(inst.getName()))
        for depth, level in enumerate(levels):
            if "lane" in level:
                prefix = ".".join(levels[:depth + 1]) + "."
                index = re.search(r"(\d+)", prefix)
                prefixes[prefix] = int(index.group(1)) if index else len(prefixes)
                break
    return prefixes


def file_sources(block, file_prefix, lanes):
    """For each lane register, the set of file registers in its fan-in cone.

    The cone is traced backwards from the register's D pin through
    combinational cells, and stops at registers, macros and ports. Each net's
    set is kept, so a shared cone is walked once.
    """
    files = [inst for inst in block.getInsts()
             if is_register(inst) and plain(inst.getName()).startswith(file_prefix)]
    bit_of = {inst.getName(): 1 << index for index, inst in enumerate(files)}
    memo = {}

    def sources_of(net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            key = current.getName()
            if key in memo and not expanded:
                continue
            driver = next((iterm for iterm in current.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                memo[key] = 0
                continue
            inst = driver.getInst()
            if is_register(inst):
                memo[key] = bit_of.get(inst.getName(), 0)
                continue
            if inst.getMaster().isBlock():
                memo[key] = 0
                continue
            inputs = [iterm.getNet() for iterm in inst.getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None]
            if expanded:
                value = 0
                for source in inputs:
                    value |= memo.get(source.getName(), 0)
                memo[key] = value
            else:
                memo[key] = 0
                stack.append((current, True))
                stack.extend((source, False) for source in inputs if source.getName() not in memo)
        return memo[net.getName()]

    pairs = []
    for inst in block.getInsts():
        name = plain(inst.getName())
        lane = next((prefix for prefix in lanes if name.startswith(prefix)), None)
        if lane is None or not is_register(inst):
            continue
        data = inst.findITerm("D")
        if data is None or data.getNet() is None:
            continue
        bits = sources_of(data.getNet())
        if bits:
            pairs.append((inst, lane, bits))
    return files, pairs


def main():
    parser = argparse.ArgumentParser(description="distance from each candidate file register to the lane "
                                                 "registers it feeds")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--file", default="u_candidate_rf.", help="hierarchy prefix of the candidate file")
    parser.add_argument("--limit-um", type=float, default=60.0)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    try:
        _, block = load_layout(args.def_file, args.platform)
    except RuntimeError as error:
        print(f"FAIL layout: {error}")
        return 1
    dbu = block.getDbUnitsPerMicron()

    lanes = lane_prefixes(block)
    if not lanes:
        print(f"FAIL no lane found: no {KERNEL_RAM} with a lane level in its name")
        return 1
    files, pairs = file_sources(block, args.file, lanes)
    if not files or not pairs:
        print(f"FAIL found {len(files)} file registers under {args.file} and {len(pairs)} lane registers fed by them")
        return 1

    # A read-port register feeds one lane only. Registers that reach every
    # lane, such as the winner's correlation, are broadcasts, not read ports.
    lanes_fed = {}
    for _, lane, bits in pairs:
        index = 0
        while bits:
            if bits & 1:
                lanes_fed.setdefault(index, set()).add(lane)
            bits >>= 1
            index += 1
    read_ports = {index for index, fed in lanes_fed.items() if len(fed) == 1 or len(lanes) == 1}
    broadcasts = len(lanes_fed) - len(read_ports)

    worst = (-1.0, None, None)
    over = 0
    targets = set()
    per_lane = {}
    for inst, lane, bits in pairs:
        x, y = centre(inst)
        index = 0
        while bits:
            if bits & 1 and index in read_ports:
                source = files[index]
                targets.add(inst.getName())
                sx, sy = centre(source)
                distance = (abs(x - sx) + abs(y - sy)) / dbu
                per_lane[lane] = max(per_lane.get(lane, 0.0), distance)
                if distance > args.limit_um:
                    over += 1
                if distance > worst[0]:
                    worst = (distance, source, inst)
            bits >>= 1
            index += 1
    if not read_ports:
        print("FAIL no file register feeds a single lane")
        return 1

    print(f"lanes: {', '.join(f'{prefix[:-1]} (lane {index})' for prefix, index in sorted(lanes.items()))}")
    print(f"{len(read_ports)} of {len(files)} file registers are read ports and feed {len(targets)} lane registers; "
          f"{broadcasts} more reach every lane and are left out")
    for lane, distance in sorted(per_lane.items()):
        print(f"  {lane[:-1]:30s} worst {distance:7.2f} um")
    distance, source, target = worst
    print(f"worst pair {distance:.2f} um: {plain(source.getName())} -> {plain(target.getName())}")
    verdict = "PASS" if over == 0 else "FAIL"
    print(f"{verdict} register-file distance: worst {distance:.2f} um, {over} pairs over {args.limit_um:g} um")
    return 0 if over == 0 else 1


if __name__ == "__main__":
    under_openroad()
    sys.exit(main())
