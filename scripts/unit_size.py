#!/usr/bin/env python3
# ============================================================================
# unit_size.py - cells, flops and area by unit and solver part
# ============================================================================
"""Unit and solver part tables of a synthesis run with every module kept."""

import argparse
import glob
import gzip
import os
import re
import sys

MACROS = ("fakeregfile_128x64", "fakeram7_256x32", "fakeregfile_64x64", "fakeram7_64x28")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

UNITS = (
    ("top", ""),
    ("configuration", "u_config"),
    ("ingress", "u_ingress"),
    ("window bank", "u_window_bank"),
    ("loader", "u_loader"),
    ("candidate file", "u_candidate_rf"),
    ("pick tree", "u_pick_tree"),
    ("update lane 0", "lane[0].u_lane"),
    ("update lane 1", "lane[1].u_lane"),
    ("pursuit controller", "u_pursuit_ctrl"),
    ("solver", "u_solver"),
    ("inverse root", "u_solver.u_rsqrt"),
    ("pulse adder", "u_pulse_adder"),
    ("egress", "u_egress"),
)

PARTS = (
    "factor storage",
    "Gram row",
    "substitution vectors",
    "pick registers",
    "inverse roots",
    "partial-sum contexts",
    "operand multiplexers",
    "multipliers, product stage",
    "multipliers, scale stage",
    "accumulate adders",
    "round, scale and write",
    "row and vector bank",
    "write queue",
    "control",
    "shared",
    "active-set RAM wrapper",
)

# ----------------------------------------------------------------------------
# Solver register groups
# ----------------------------------------------------------------------------

# Each group has the part that its D side (the logic that loads it) and its
# Q side (the logic that reads it) belong to.
GROUPS = (
    (r"g_entry\[", "factor storage", "factor storage"),
    (r"g_inverse\[", "inverse roots", "inverse roots"),
    (r"g_vector\[", "substitution vectors", "substitution vectors"),
    (r"g_pick\[", "pick registers", "pick registers"),
    (r"g_context\[", "accumulate adders", "partial-sum contexts"),
    (r"operand_(a|b|base|base_vector)\b", "operand multiplexers", "multipliers, product stage"),
    (r"product_(ii|qq|iq|qi)_(low|high)\b", "multipliers, product stage", "accumulate adders"),
    (r"product_base(_vector)?\b", "accumulate adders", "accumulate adders"),
    (r"sum_(re|im)\b", "accumulate adders", "round, scale and write"),
    (r"scale_(i|q|inverse)\b", "round, scale and write", "multipliers, scale stage"),
    (r"result_(i|q)_(low|high)\b", "multipliers, scale stage", "round, scale and write"),
    (r"result_(i|q)_negative\b", "round, scale and write", "round, scale and write"),
    (r"(amplitude_correction|write_data)\b", "round, scale and write", "round, scale and write"),
    (r"(gram_present|diagonal_present)\b", "Gram row", "control"),
    (r"g_bank\[", "row and vector bank", "operand multiplexers"),
    (r"g_queue\[", "write queue", "write queue"),
    (r"queue_(head|tail|count)\b", "write queue", "write queue"),
    (r"context_sum\b", "accumulate adders", "partial-sum contexts"),
    (r"pick_word\b", "pick registers", "round, scale and write"),
)

PORTS = (
    (r"gram_", "Gram row"),
    (r"residual_(i|q)\b", "substitution vectors"),
    (r"pick_(position|amplitude)", "pick registers"),
)


# pieces of r15/units/solver_pieces.sv and the parts that they match
PIECES = {
    "solver_products": "multipliers, product stage",
    "solver_scale_products": "multipliers, scale stage",
    "solver_operand_reads": "operand multiplexers",
}


def register_group(name):
    """D-side and Q-side parts of a register cell or clock gate of the solver."""
    for pattern, d_part, q_part in GROUPS:
        if re.match(pattern, name):
            return d_part, q_part
    return "control", "control"


def port_part(name):
    for pattern, part in PORTS:
        if re.match(pattern, name):
            return part
    return "control"


# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

def read_usage(path):
    """{module: {"cells", "area", "flops", "gates", "macros"}} of its own cells."""
    modules, name = {}, None
    row = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$")
    with open(path) as report:
        for line in report:
            head = re.match(r"^=== (.+) ===$", line)
            if head:
                name = head.group(1)
                if name == "design hierarchy":
                    name = None
                    continue
                modules[name] = {"cells": 0, "area": 0.0, "flops": 0, "gates": 0, "macros": 0}
                continue
            match = row.match(line)
            if not name or not match or match.group(3) == "cells":
                continue
            count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
            entry = modules[name]
            if cell in MACROS:
                entry["macros"] += count
                continue
            entry["cells"] += count
            entry["area"] += area
            if cell.startswith("DFF"):
                entry["flops"] += count
            elif cell.startswith("ICG"):
                entry["gates"] += count
    if not modules:
        raise SystemExit(f"unit_size: no module in {path}")
    return modules


def read_total(path):
    """Cells, area, macro cells and macro area of the whole design."""
    with open(path) as report:
        text = report.read()
    match = re.search(r"=== design hierarchy ===\s+(\d+)\s+([\d.]+) cells(.*?)Chip area", text, re.S)
    if not match:
        raise SystemExit(f"unit_size: no design total in {path}")
    macro_cells, macro_area = 0, 0.0
    for count, area, cell in re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", match.group(3), re.M):
        if cell in MACROS:
            macro_cells += int(count)
            macro_area += float(area)
    return int(match.group(1)), float(match.group(2)), macro_cells, macro_area


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_modules(path):
    """{module: text} of a structural netlist."""
    with open(path) as netlist:
        text = netlist.read()
    modules = {}
    for match in re.finditer(r"^module (\S+?)\((.*?)^endmodule", text, re.S | re.M):
        modules[match.group(1)] = match.group(2)
    return modules


INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \(\n(.*?)^  \);", re.S | re.M)
PIN = re.compile(r"\.(\\\S+ |\w+)\((.*?)\)(?:,\n|\n)", re.S)
DECLARATION = re.compile(r"^  (input|output|inout|wire) (?:\[(\d+):(\d+)\] )?(\\\S+ |\S+);", re.M)


def instances(body):
    """(type, name, {pin: [bit nets]}) of every instance in a module body."""
    widths = {}
    for match in DECLARATION.finditer(body):
        if match.group(2) is not None:
            widths[clean(match.group(4))] = (int(match.group(2)), int(match.group(3)))
    found = []
    for match in INSTANCE.finditer(body):
        pins = {}
        for pin in PIN.finditer(match.group(3) + "\n"):
            pins[clean(pin.group(1))] = expand(pin.group(2).strip(), widths)
        found.append((match.group(1), clean(match.group(2)), pins))
    return found


def expand(expression, widths):
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+ |[^,{}\s]+", expression[1:-1]):
            bits.extend(expand(part.strip(), widths))
        return bits
    name = clean(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def ports(body):
    """{bit net: direction} of a module's ports."""
    found = {}
    for match in DECLARATION.finditer(body):
        direction, high, low, name = match.group(1), match.group(2), match.group(3), clean(match.group(4))
        if direction == "wire":
            continue
        if high is None:
            found[name] = direction
        else:
            high, low = int(high), int(low)
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                found[f"{name}[{bit}]"] = direction
    return found


def liberty_outputs(flow_home):
    """{cell: set of output pins} of the libraries that synthesis reads."""
    outputs = {}
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in LIBERTY_GROUPS:
        files.extend(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_LVT_SS_nldm_*")))
    if not files:
        raise SystemExit(f"unit_size: no Liberty file in {folder}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cell, pin = None, None
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def unit_rows(usage, netlist):
    children = {name: [(kind, instance) for kind, instance, _ in instances(body) if kind in usage]
                for name, body in netlist.items()}

    def total(module, skip=()):
        figures = dict(usage[module])
        for kind, instance in children.get(module, []):
            if instance in skip:
                continue
            for key, value in total(kind).items():
                figures[key] += value
        return figures

    def module_of(path):
        module, rest = "penkridge_cfr", path
        while rest:
            matches = [(kind, name) for kind, name in children[module]
                       if rest == name or rest.startswith(name + ".")]
            if not matches:
                raise SystemExit(f"unit_size: no instance {path} in the netlist")
            module, name = matches[0]
            rest = rest[len(name) + 1:]
        return module

    rows = []
    for label, path in UNITS:
        if path == "":
            figures = dict(usage["penkridge_cfr"])
        elif path == "u_solver":
            figures = total(module_of(path), skip=("u_rsqrt",))
        else:
            figures = total(module_of(path))
        rows.append((label, path or "penkridge_cfr", figures))
    return rows


# ----------------------------------------------------------------------------
# Solver parts
# ----------------------------------------------------------------------------

def solver_parts(usage, netlist, outputs, cell_area):
    module = "cfr_solver"
    body = netlist[module]
    port_direction = ports(body)
    cells = instances(body)
    submodule_ports = {kind: ports(netlist[kind]) for kind, _, _ in cells if kind in netlist}
    drivers = {}
    sinks = {}
    comb = {}
    figures = {part: {"cells": 0, "area": 0.0, "flops": 0, "gates": 0, "macros": 0, "by_source": 0}
               for part in PARTS}

    def add_sink(net, sink):
        sinks.setdefault(net, []).append(sink)

    for kind, name, pins in cells:
        if kind in netlist:
            directions = submodule_ports[kind]
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 and pin in directions else f"{pin}[{len(nets) - 1 - index}]"
                    if directions.get(bit, directions.get(pin)) == "output":
                        drivers[net] = ("sub", kind, name, pin)
                    else:
                        add_sink(net, ("sub", kind, name, pin))
            continue
        if kind not in outputs:
            raise SystemExit(f"unit_size: cell {kind} of {name} is in no Liberty file")
        register = kind.startswith("DFF")
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[kind]:
                    drivers[net] = ("reg" if register else "cell", kind, name, pin)
                else:
                    add_sink(net, ("reg" if register else "cell", kind, name, pin))
        if not register:
            comb[name] = (kind, pins)

    # start and end parts of every net
    def end_part(sink):
        role, kind, name, pin = sink
        if role == "reg":
            return None if pin == "CLK" else register_group(name)[0]
        if kind == "cfr_clock_gate":
            if pin != "enable":
                return None
            return "partial-sum contexts" if name.startswith("g_context") else register_group(name)[0]
        if kind == "cfr_active_ram":
            return "round, scale and write"
        return "control"

    def start_part(net):
        driver = drivers.get(net)
        if driver is None:
            return port_part(net) if port_direction.get(net) == "input" else None
        role, kind, name, pin = driver
        if role == "reg":
            return register_group(name)[1]
        if role == "sub":
            return "inverse roots" if kind == "cfr_rsqrt" else "control"
        return None

    # forward parts, in reverse topological order of the cells
    readers = {}
    for name, (kind, pins) in comb.items():
        for pin, nets in pins.items():
            if pin in outputs[kind]:
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver and driver[0] == "cell":
                    readers.setdefault(driver[2], set()).add(name)

    order = topological(comb, readers)
    forward = {}
    for name in reversed(order):
        kind, pins = comb[name]
        parts = set()
        for pin, nets in pins.items():
            if pin not in outputs[kind]:
                continue
            for net in nets:
                for sink in sinks.get(net, []):
                    if sink[0] == "cell":
                        parts |= forward[sink[2]]
                    else:
                        part = end_part(sink)
                        if part:
                            parts.add(part)
                if net in port_direction and port_direction[net] == "output":
                    parts.add("control")
        forward[name] = parts

    backward = {}
    for name in order:
        kind, pins = comb[name]
        parts = set()
        for pin, nets in pins.items():
            if pin in outputs[kind]:
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver and driver[0] == "cell":
                    parts |= backward[driver[2]]
                else:
                    part = start_part(net)
                    if part:
                        parts.add(part)
        backward[name] = parts

    # one part for each cell: its only reader part, else its only data source
    shared = {}
    for name, (kind, _) in comb.items():
        ends = forward[name]
        if len(ends) == 1:
            part = next(iter(ends))
        else:
            sources = backward[name] - {"control"}
            if len(sources) == 1:
                part = next(iter(sources))
                figures[part]["by_source"] += 1
            elif not sources:
                part = "control"
                figures[part]["by_source"] += 1
            else:
                part = "shared"
                key = " + ".join(sorted(ends))
                shared[key] = shared.get(key, 0) + 1
        figures[part]["cells"] += 1
        figures[part]["area"] += cell_area[kind]

    for kind, name, _ in cells:
        if kind in netlist:
            sub = usage[kind]
            if kind == "cfr_rsqrt":
                continue
            part = "active-set RAM wrapper" if kind == "cfr_active_ram" else \
                ("partial-sum contexts" if name.startswith("g_context") else register_group(name)[0])
            for key in ("cells", "area", "gates", "macros"):
                figures[part][key] += sub[key]
            if kind == "cfr_active_ram":
                for child, _ in [(k, n) for k, n, _ in instances(netlist[kind]) if k in usage]:
                    for key in ("cells", "area", "gates"):
                        figures[part][key] += usage[child][key]
        elif kind.startswith("DFF"):
            part = "partial-sum contexts" if name.startswith("g_context") else register_group(name)[0]
            figures[part]["cells"] += 1
            figures[part]["flops"] += 1
            figures[part]["area"] += cell_area[kind]
    return figures, shared


def cell_areas(path):
    """Area of one cell of each kind, from the usage report."""
    areas = {}
    row = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$")
    with open(path) as report:
        for line in report:
            match = row.match(line)
            if match and match.group(3) != "cells" and int(match.group(1)) > 0:
                areas[match.group(3)] = float(match.group(2)) / int(match.group(1))
    return areas


def topological(comb, readers):
    incoming = {name: 0 for name in comb}
    for name, targets in readers.items():
        for target in targets:
            incoming[target] += 1
    ready = [name for name, count in incoming.items() if count == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for target in readers.get(name, ()):
            incoming[target] -= 1
            if incoming[target] == 0:
                ready.append(target)
    if len(order) != len(comb):
        raise SystemExit("unit_size: combinational loop in the solver netlist")
    return order


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows, left=1):
    """A simple RST table, the first LEFT columns flush left."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(str(cell).ljust(width) if index < left else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of tools/synth_units.tcl")
    parser.add_argument("--out", required=True, help="table of the units")
    parser.add_argument("--solver-out", required=True, help="table of the solver's parts")
    parser.add_argument("--piece", action="append", default=[], help="output folder of one solver piece alone")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    area_report = os.path.join(args.folder, "penkridge_cfr.area.rpt")
    usage = read_usage(area_report)
    netlist = split_modules(os.path.join(args.folder, "penkridge_cfr.v"))
    missing = [name for name in usage if name not in netlist]
    if missing:
        raise SystemExit(f"unit_size: modules of the report missing from the netlist: {', '.join(missing)}")

    rows = unit_rows(usage, netlist)
    total_cells, total_area, macro_cells, macro_area = read_total(area_report)
    sums = {key: sum(figures[key] for _, _, figures in rows) for key in ("cells", "flops", "gates", "area", "macros")}
    if sums["cells"] != total_cells - macro_cells or sums["macros"] != macro_cells \
            or abs(sums["area"] - (total_area - macro_area)) > 0.5:
        raise SystemExit(f"unit_size: units sum to {sums['cells']} cells, {sums['area']:.1f} um2, "
                         f"design has {total_cells - macro_cells}, {total_area - macro_area:.1f}")

    header = ("Unit", "Instance", "Cells", "Flops", "Clock gates", "Std area um2", "Macros")
    body = [(label, path, f"{f['cells']:,}", f"{f['flops']:,}", f"{f['gates']:,}", f"{f['area']:,.1f}", f["macros"])
            for label, path, f in rows]
    body.append(("total", "", f"{sums['cells']:,}", f"{sums['flops']:,}", f"{sums['gates']:,}",
                 f"{sums['area']:,.1f}", sums["macros"]))
    units_text = table(header, body, left=2)

    outputs = liberty_outputs(args.flow_home)
    parts, shared = solver_parts(usage, netlist, outputs, cell_areas(area_report))
    solver_row = next(figures for label, _, figures in rows if label == "solver")
    part_cells = sum(figures["cells"] for figures in parts.values())
    part_flops = sum(figures["flops"] for figures in parts.values())
    if part_cells != solver_row["cells"] or part_flops != solver_row["flops"]:
        raise SystemExit(f"unit_size: solver parts sum to {part_cells} cells and {part_flops} flops, "
                         f"the solver has {solver_row['cells']} and {solver_row['flops']}")

    header = ("Part", "Cells", "Flops", "Clock gates", "Logic cells", "By source", "Std area um2")
    body = [(part, f"{f['cells']:,}", f"{f['flops']:,}", f"{f['gates']:,}",
             f"{f['cells'] - f['flops'] - f['gates']:,}", f"{f['by_source']:,}", f"{f['area']:,.1f}")
            for part, f in parts.items()]
    gates = sum(f["gates"] for f in parts.values())
    body.append(("total", f"{part_cells:,}", f"{part_flops:,}", f"{gates:,}", f"{part_cells - part_flops - gates:,}",
                 f"{sum(f['by_source'] for f in parts.values()):,}", f"{sum(f['area'] for f in parts.values()):,.1f}"))
    solver_text = table(header, body)
    shared_text = "".join(f"shared {count:6d}  {key}\n" for key, count in sorted(shared.items(), key=lambda item: -item[1]))

    pieces_text = ""
    if args.piece:
        header = ("Piece alone", "Part", "Cells", "Flops", "Logic cells", "Part logic cells", "Difference")
        body = []
        for folder in args.piece:
            top = os.path.basename(folder.rstrip("/"))
            if top not in PIECES:
                raise SystemExit(f"unit_size: unknown piece {top}")
            piece = read_usage(os.path.join(folder, f"{top}.area.rpt"))[top]
            part = parts[PIECES[top]]
            alone = piece["cells"] - piece["flops"] - piece["gates"]
            in_block = part["cells"] - part["flops"] - part["gates"]
            body.append((top, PIECES[top], f"{piece['cells']:,}", f"{piece['flops']:,}", f"{alone:,}",
                         f"{in_block:,}", f"{100.0 * (alone - in_block) / in_block:+.1f}%"))
        pieces_text = "\n" + table(header, body, left=2)

    with open(args.out, "w") as handle:
        handle.write(units_text)
    with open(args.solver_out, "w") as handle:
        handle.write(solver_text + "\n" + shared_text + pieces_text)
    sys.stdout.write(units_text + "\n" + solver_text + "\n" + shared_text + pieces_text)


if __name__ == "__main__":
    main()
