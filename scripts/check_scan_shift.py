#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py - scan chain lengths for the shift testbench
# ============================================================================

import argparse
import os
import re
import sys

CHAINS = 8
CHAIN_LINE = re.compile(r"^# chain (\d+): (\d+) flops, scan_out is scan_in (as shifted|inverted)$")
POSITION_LINE = re.compile(r"^(\d+) (\d+) (\S+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def read_report(path):
    """Chain lengths, parities and members as the stitch wrote them."""
    chains = {}
    members = {}
    for line in open(path):
        line = line.rstrip("\n")
        match = CHAIN_LINE.match(line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), match.group(3) == "inverted")
            continue
        match = POSITION_LINE.match(line)
        if match:
            members.setdefault(int(match.group(1)), []).append(match.group(3))
            continue
        if line and not line.startswith("#"):
            raise ValueError(f"unparsed line in {path}: {line}")
    return chains, members


def flops_in(netlist_text):
    """Scan flops, plain flops and spare flops among the netlist's instances."""
    scan, plain, spares = [], [], []
    for master, name in INSTANCE.findall(netlist_text):
        if name.startswith("spare_") and re.match(r"(SDF|DFF)", master):
            spares.append(name)
        elif master.startswith("SDF"):
            scan.append(name)
        elif re.match(r"(DFF|DHL|DLL|ASYNC)", master):
            plain.append(name)
    return scan, plain, spares


def cut_chain(netlist_text, instance):
    """The netlist with the scan input of one flop tied low."""
    escaped = instance.replace("\\", "")
    start = None
    for match in INSTANCE.finditer(netlist_text):
        if match.group(2).lstrip("\\") == escaped and match.group(1).startswith("SDF"):
            start = match.end()
            break
    if start is None:
        raise ValueError(f"no scan flop {escaped} in the netlist")
    end = netlist_text.index(";", start)
    body = netlist_text[start:end]
    cut, count = re.subn(r"\.SI\(([^()]*)\)", ".SI(1'b0)", body)
    if count != 1:
        raise ValueError(f"{escaped} has {count} SI connections")
    return netlist_text[:start] + cut + netlist_text[end:]


def main():
    parser = argparse.ArgumentParser(description="check a stitched netlist against the stitch report "
                                                 "and write the shift testbench's arguments")
    parser.add_argument("netlist", help="stitched gate-level netlist")
    parser.add_argument("report", help="scan_chains.txt of the stitch")
    parser.add_argument("arguments", help="file of plusargs to write")
    parser.add_argument("--cut", metavar="CHAIN", type=int,
                        help="also write NETLIST.cut.v with the middle flop of CHAIN cut off its chain")
    parser.add_argument("--cut-out", metavar="FILE", help="where the cut netlist goes")
    args = parser.parse_args()

    for path in (args.netlist, args.report):
        if not os.path.exists(path):
            print(f"FAIL scan: missing {path}")
            return 1
    try:
        chains, members = read_report(args.report)
    except ValueError as error:
        print(f"FAIL scan: {error}")
        return 1
    text = open(args.netlist).read()
    scan, plain, spares = flops_in(text)

    failures = 0
    if sorted(chains) != list(range(CHAINS)):
        print(f"FAIL scan: report lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
        failures += 1
    for chain, (length, inverted) in sorted(chains.items()):
        listed = len(members.get(chain, []))
        if listed != length:
            print(f"FAIL scan: chain {chain} has {listed} listed flops against {length} in its summary")
            failures += 1
        # each SDFH inverts, so a chain without inverters on its port path
        # inverts exactly when its length is odd
        if inverted != bool(length % 2):
            print(f"NOTE scan: chain {chain} of {length} flops has an inverter on its port path")
    total = sum(length for length, _ in chains.values())
    if total != len(scan):
        print(f"FAIL scan: chains hold {total} flops, the netlist has {len(scan)} scan flops")
        failures += 1
    if plain:
        print(f"FAIL scan: {len(plain)} flops without scan, such as {plain[0]}")
        failures += 1
    listed_names = {name.replace("\\", "") for names in members.values() for name in names}
    netlist_names = {name.lstrip("\\") for name in scan}
    missing = sorted(listed_names - netlist_names)
    if missing:
        print(f"FAIL scan: {len(missing)} listed flops not in the netlist, such as {missing[0]}")
        failures += 1
    stitched_spares = sorted(name for name in listed_names if name.startswith("spare_"))
    if stitched_spares:
        print(f"FAIL scan: {len(stitched_spares)} spare flops in the chains, such as {stitched_spares[0]}")
        failures += 1

    with open(args.arguments, "w") as handle:
        for chain, (length, inverted) in sorted(chains.items()):
            handle.write(f"+length{chain}={length} +invert{chain}={int(inverted)}\n")

    if args.cut is not None:
        victim = members[args.cut][len(members[args.cut]) // 2]
        with open(args.cut_out or args.netlist.replace(".v", ".cut.v"), "w") as handle:
            handle.write(cut_chain(text, victim))
        print(f"NOTE scan: chain {args.cut} cut at {victim.replace(chr(92), '')}")

    print(f"{'FAIL' if failures else 'PASS'} scan report: {len(chains)} chains, {total} flops, "
          f"{len(scan)} scan flops in the netlist"
          + (f", {len(spares)} spare flops outside the chains" if spares else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
