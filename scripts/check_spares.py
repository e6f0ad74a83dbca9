#!/usr/bin/env python3
# ============================================================================
# check_spares.py - islands of spare cells: reach, island sets and ties
# ============================================================================

# Reads a placed or routed DEF line by line, with the cells' sizes and pin
# directions from the LEF views, against the scheme of flow/spare_cells.tcl:
# islands spare_iNN of one set of cells spare_iNN_KIND_K, every input of the
# logic cells on spare_iNN_lo_0 (driven by spare_iNN_tielo_0), every input
# of the flops on spare_iNN_lo_1 (spare_iNN_tielo_1), any other spare pin
# but the supplies unconnected.

import argparse
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_i(\d+)_([a-z0-9]+)_(\d+)$")
SPARE_NET = re.compile(r"^spare_i(\d+)_lo_([01])$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF)")
AREAS = ("parse", "islands", "connection", "reach")
SHOWN = 20


def kind_of(master):
    """NAND2x2_ASAP7_75t_L -> nand2, as flow/spare_cells.tcl names its cells."""
    return re.sub(r"x[0-9p]+f?$", "", master.split("_")[0]).lower()


def read_lefs(paths):
    """Macro -> [class, width um, height um, {pin: [direction, use]}]; one
    without a SIZE is left out, and so unknown."""
    macros = {}
    for path in paths:
        macro = pin = None
        in_properties = False
        for line in open(path):
            words = [word.rstrip(";") for word in line.split()]
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
                macros[macro] = ["", None, None, {}]
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                macro, pin = (macro, None) if pin is not None else (None, None)
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                macros[macro][3][pin] = ["", ""]
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                macros[macro][3][pin][words[0] == "USE"] = words[1]
            elif pin is None and words[0] == "CLASS":
                macros[macro][0] = words[1]
            elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                macros[macro][1:3] = [float(words[1]), float(words[3])]
    return {name: macro for name, macro in macros.items() if macro[1] is not None}


class Layout:
    """What the check needs of a DEF: units, components, the spares' nets."""

    def __init__(self):
        self.dbu = None
        self.components = {}              # name -> (master, status, x, y, orient)
        self.nets = {}                    # tie nets and nets with a spare pin -> [(inst, pin)]
        self.special = defaultdict(set)   # pin -> instances on a special net ('*' for all)
        self.declared, self.read = {}, Counter()
        self.sample_net = None            # a net of logic cells only, for the self-test
        self.problems = []


def read_def(path, macros):
    layout = Layout()
    section, tokens, skipping = None, [], False
    for line in open(path):
        if section is None:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout.dbu = int(words[3])
            elif words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section, tokens, skipping = words[0], [], False
                layout.declared[section] = int(words[1])
            continue
        if skipping and ";" not in line:      # routing of a net
            continue
        for word in line.split():
            if not tokens and word == "END":
                section = None
                break
            if word == ";":
                statement(layout, macros, section, tokens)
                tokens, skipping = [], False
            elif not skipping:
                skipping = word == "+" and section != "COMPONENTS"
                if not skipping:
                    tokens.append(word)
    if section is not None:
        layout.problems.append(f"the DEF ends inside {section}")
    if layout.dbu is None:
        layout.problems.append("no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if name not in layout.declared:
            layout.problems.append(f"no {name} section")
        elif layout.declared[name] != layout.read[name]:
            layout.problems.append(f"{name} declares {layout.declared[name]}, {layout.read[name]} read")
    return layout


def statement(layout, macros, section, tokens):
    layout.read[section] += 1
    if len(tokens) < 2 or tokens[0] != "-":
        layout.problems.append(f"unreadable {section} statement: {' '.join(tokens[:6])}")
        return
    name, words = tokens[1], tokens[2:]
    if section == "COMPONENTS":
        master = words[0] if words else "?"
        if master not in macros:
            layout.problems.append(f"component {name}: unknown master {master}")
        at = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        if at is None or len(words) < at + 6 or words[at + 1] != "(":
            layout.problems.append(f"component {name} ({master}) has no placement")
            layout.components[name] = (master, None, 0, 0, "N")
        else:
            layout.components[name] = (master, words[at], int(words[at + 2]), int(words[at + 3]), words[at + 5])
        return
    conns = [(words[i + 1], words[i + 2]) for i in range(0, len(words) - 3, 4)]
    if len(words) % 4 or any(words[i] != "(" or words[i + 3] != ")" for i in range(0, len(words) - 3, 4)):
        layout.problems.append(f"net {name}: unreadable connections {' '.join(words[:8])}")
    if section == "SPECIALNETS":
        for inst, pin in conns:
            layout.special[pin].add(inst)
        return
    for inst, pin in conns:
        master = layout.components.get(inst, ("?",))[0]
        if inst != "PIN" and inst not in layout.components:
            layout.problems.append(f"net {name}: unknown component {inst}")
        elif master in macros and pin not in macros[master][3]:
            layout.problems.append(f"net {name}: {inst} ({master}) has no pin {pin}")
    if SPARE_NET.match(name) or any(inst.startswith("spare_") for inst, _ in conns):
        layout.nets[name] = conns
    elif layout.sample_net is None and len(conns) >= 2 and all(inst != "PIN" for inst, _ in conns):
        layout.sample_net = name


def centre(component, macros, dbu):
    """Centre in dbu; the placement point is the lower left of the turned cell."""
    master, _, x, y, orient = component
    _, width, height, _ = macros[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width * dbu / 2.0, y + height * dbu / 2.0


def check_islands(layout, macros, faults):
    """Spares as name -> (island, kind, index, master), and the common set."""
    spares, islands = {}, defaultdict(Counter)
    for name, (master, status, *_) in layout.components.items():
        match = SPARE.match(name)
        if not match:
            if name.startswith("spare_"):
                faults.append(("islands", f"{name} does not follow spare_iNN_KIND_K"))
            continue
        island, kind, index = int(match.group(1)), match.group(2), int(match.group(3))
        spares[name] = (island, kind, index, master)
        islands[island][(kind, master)] += 1
        if master in macros and kind_of(master) != kind:
            faults.append(("islands", f"{name} is a {master}, not a {kind}"))
        if status not in (None, "FIXED"):
            faults.append(("islands", f"{name} is {status}, not FIXED (LOCKED)"))
    if not islands:
        faults.append(("islands", "no spare cells (spare_iNN_*) in the DEF"))
        return spares, islands, Counter()
    common = Counter(dict(Counter(frozenset(cells.items()) for cells in islands.values()).most_common(1)[0][0]))
    for island, cells in sorted(islands.items()):
        if cells != common:
            missing = ", ".join(f"{n} {k}" for (k, _), n in sorted((common - cells).items()))
            extra = ", ".join(f"{n} {k}" for (k, _), n in sorted((cells - common).items()))
            faults.append(("islands", f"island spare_i{island:02d} differs from the common island set: "
                                      f"missing [{missing}], extra [{extra}]"))
    for island in sorted(set(range(max(islands) + 1)) - set(islands)):
        faults.append(("islands", f"island spare_i{island:02d} is missing from the numbering"))
    return spares, islands, common


def read_used(path):
    """Spares that a metal-only fix uses: name -> {pin: net}, from its map."""
    fix = tomllib.load(open(path, "rb"))
    return {spare["instance"]: dict(spare["pins"]) for spare in fix.get("spare", [])}


def check_ties(layout, macros, spares, faults, used=None):
    used = used or {}
    pin_net = {}
    for net, conns in layout.nets.items():
        match = SPARE_NET.match(net)
        drivers = []
        for inst, pin in conns:
            spare = spares.get(inst)
            if spare:
                pin_net[(inst, pin)] = net
            if not match:
                continue
            if not spare:
                faults.append(("connection", f"tie net {net} carries {inst} {pin}, which is not a spare"))
            elif spare[0] != int(match.group(1)):
                faults.append(("connection", f"tie net {net} carries {inst} {pin} of another island"))
            master = layout.components.get(inst, ("?",))[0]
            if macros.get(master, [{}])[-1].get(pin, [""])[0] != "INPUT":
                drivers.append(f"{inst} {pin}")
        tie = match and f"spare_i{int(match.group(1)):02d}_tielo_{match.group(2)} L"
        if match and drivers != [tie]:
            faults.append(("connection", f"tie net {net} is driven by [{', '.join(drivers)}], not {tie} alone"))
    for name in sorted(set(used) - set(spares)):
        faults.append(("connection", f"{name} is on the list of used spares but is not a spare in the DEF"))
    for name, (island, kind, index, master) in sorted(spares.items()):
        pins = macros.get(master, [{}])[-1]
        listed = used.get(name, {})
        for pin, (direction, use) in sorted(pins.items()):
            net = pin_net.get((name, pin))
            tie = f"spare_i{island:02d}_lo_{index if kind == 'tielo' else int('CLK' in pins)}"
            if pin in listed:
                if net == tie:
                    faults.append(("connection", f"used spare {name} {pin} is still on its tie net {tie}, "
                                                 f"the list gives {listed[pin]}"))
                elif net != listed[pin]:
                    faults.append(("connection", f"used spare {name} {pin} is on {net or 'no net'}, "
                                                 f"the list gives {listed[pin]}"))
                continue
            if use in ("POWER", "GROUND") or pin in ("VDD", "VSS"):
                if net is not None:
                    faults.append(("connection", f"supply pin {name} {pin} is on the signal net {net}"))
                elif not layout.special[pin] & {"*", name}:
                    faults.append(("connection", f"supply pin {name} {pin} is on no special net"))
            elif kind == "tielo" and net != tie:
                faults.append(("connection", f"tie cell {name} {pin} is on {net or 'no net'}, not {tie}"))
            elif kind != "tielo" and direction == "INPUT" and net != tie:
                faults.append(("connection", f"spare input {name} {pin} is on {net or 'no net'}, "
                                             f"not its tie net {tie}"))
            elif kind != "tielo" and direction != "INPUT" and net is not None:
                faults.append(("connection", f"spare output {name} {pin} is on net {net} (a spare driving logic"
                                             + (", not on the list of used spares)" if used else ")")))


def check_reach(layout, macros, spares, reach, kinds, faults):
    """Worst distance per kind: [all, cell, registers, register, cells over], counts."""
    dbu, limit = layout.dbu, reach * layout.dbu
    found = {kind for _, kind, _, _ in spares.values()}
    for kind in sorted(set(kinds) - found):
        faults.append(("reach", f"no spare of kind {kind}"))
    kinds = [kind for kind in kinds if kind in found]
    # Buckets of the reach's size: a spare within reach is in one of the 3 x 3
    # around the cell's, and only a cell with none there is measured to all
    size = max(limit, 1.0)
    near, every = {kind: defaultdict(list) for kind in kinds}, defaultdict(list)
    for name, (_, kind, _, master) in spares.items():
        component = layout.components[name]
        if kind in near and component[1] and master in macros:
            x, y = centre(component, macros, dbu)
            near[kind][(x // size, y // size)].append((x, y))
            every[kind].append((x, y))
    cells, measured, registers = defaultdict(list), 0, 0
    for name, component in layout.components.items():
        master = component[0]
        if name in spares or not component[1] or master not in macros or PHYSICAL.match(master) \
                or not macros[master][0].startswith("CORE"):
            continue
        x, y = centre(component, macros, dbu)
        register = bool(REGISTER.match(master))
        cells[(x // size, y // size)].append((x, y, name, register))
        measured, registers = measured + 1, registers + register
    if not measured:
        faults.append(("reach", "no placed standard cell to measure"))
    worst = {kind: [0.0, "-", 0.0, "-", 0] for kind in kinds}
    for (bx, by), members in cells.items():
        for kind in kinds:
            around = [p for dx in (-1, 0, 1) for dy in (-1, 0, 1) for p in near[kind].get((bx + dx, by + dy), ())]
            record = worst[kind]
            for x, y, name, register in members:
                d = min((abs(x - sx) + abs(y - sy) for sx, sy in around), default=limit + 1)
                if d > limit:
                    d = min(abs(x - sx) + abs(y - sy) for sx, sy in every[kind])
                    record[4] += d > limit
                if d > record[0]:
                    record[0:2] = d, name
                if register and d > record[2]:
                    record[2:4] = d, name
    for kind, record in worst.items():
        record[0] /= dbu
        record[2] /= dbu
        far, name, _, _, over = record
        if over:
            faults.append(("reach", f"{over} cells farther than {reach:g} um from a spare {kind}, "
                                    f"worst {far:.2f} um at {name}"))
    return worst, measured, registers


def check(def_file, lefs, reach, kinds, used=None):
    """Faults as (area, message), and the lines of figures. With a list of
    used spares, the reach is that of the unused ones."""
    macros = read_lefs(lefs)
    layout = read_def(def_file, macros)
    faults = [("parse", problem) for problem in layout.problems]
    if layout.dbu is None or "COMPONENTS" not in layout.declared:
        return faults, []
    spares, islands, common = check_islands(layout, macros, faults)
    if not spares:
        return faults, []
    check_ties(layout, macros, spares, faults, used)
    kinds = kinds or sorted({kind for _, kind, _, _ in spares.values()} - {"tielo"})
    unused = {name: spare for name, spare in spares.items() if name not in (used or {})}
    worst, measured, registers = check_reach(layout, macros, unused, reach, kinds, faults)

    area = sum(macros[master][1] * macros[master][2] for *_, master in spares.values() if master in macros)
    by_kind = Counter(kind for _, kind, _, _ in spares.values())
    lines = [f"islands: {len(islands)}, {sum(common.values())} cells in the common set",
             f"used spares: {len(used or {})}, reach below over the {len(unused)} unused",
             "spares by kind: " + ", ".join(f"{kind} {n}" for kind, n in sorted(by_kind.items())),
             f"spare cells: {len(spares)}, area {area:.2f} um2",
             f"reach measured over {measured} cells, {registers} of them registers, limit {reach:g} um",
             f"  {'kind':7s} {'worst um':>8s}  {'at cell':48s} {'regs um':>8s}  at register"]
    lines += [f"  {kind:7s} {far:8.2f}  {cell:48s} {far_register:8.2f}  {register}"
              for kind, (far, cell, far_register, register, _) in worst.items()]
    kind = max(worst, key=lambda k: worst[k][0], default=None)
    kind_register = max(worst, key=lambda k: worst[k][2], default=None)
    lines.append(f"{len(islands)} islands, {len(spares)} spare cells, {area:.2f} um2; worst reach "
                 + (f"{worst[kind][0]:.2f} um ({kind} from {worst[kind][1]}) over {measured} cells, "
                    f"{worst[kind_register][2]:.2f} um over {registers} registers" if kind else "none")
                 + f", limit {reach:g} um")
    return faults, lines


def report(faults, lines):
    for line in lines[:-1]:
        print(line)
    if lines and faults:
        print(f"summary: {lines[-1]}")
    if not faults:
        print(f"spare check: PASS {lines[-1]}")
        return 0
    # The faults to show, taken in turn from each area
    queues = [[f for f in faults if f[0] == area] for area in AREAS]
    shown = [queue[i] for i in range(SHOWN) for queue in queues if i < len(queue)][:SHOWN]
    for area, message in shown:
        print(f"spare check: FAIL {area}: {message}")
    counts = Counter(area for area, _ in faults)
    print(f"spare check: FAIL {len(faults)} faults ({', '.join(f'{a} {counts[a]}' for a in AREAS if counts[a])})"
          + (f", {len(faults) - len(shown)} not shown" if len(faults) > len(shown) else ""))
    return 1


# ----------------------------------------------------------------------------
# Self-test on broken copies
# ----------------------------------------------------------------------------

def rewrite(source, target, drop=lambda section, name: False, edit=lambda section, name, text: text):
    """A copy of the DEF with statements of COMPONENTS and NETS dropped or
    edited, and the sections' counts kept true."""
    out, section, current = [], None, None
    for line in open(source):
        words = line.split()
        if section is None:
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section, header, kept = words[0], len(out), 0
            out.append(line)
        elif current is None and words[:2] == ["END", section]:
            out[header] = f"{section} {kept} ;\n"
            section = None
            out.append(line)
        else:
            current = current or [words[1] if len(words) > 1 else "", ""]
            current[1] += line
            if ";" in line:
                if not drop(section, current[0]):
                    out.append(edit(section, current[0], current[1]))
                    kept += 1
                current = None
    with open(target, "w") as stream:
        stream.writelines(out)


def selftest(def_file, lefs, reach, kinds, folder, used_path=None):
    os.makedirs(folder, exist_ok=True)
    macros = read_lefs(lefs)
    layout = read_def(def_file, macros)
    used = read_used(used_path) if used_path else {}
    spares = sorted(name for name, c in layout.components.items() if SPARE.match(name) and c[0] in macros)
    net = layout.sample_net
    if not spares or net is None:
        print("spare selftest: FAIL no spare cells or no net of logic cells to break")
        return 1
    # The island nearest the middle of the placed cells, and an unused logic spare
    placed = [c for c in layout.components.values() if c[1]]
    mx = (min(c[2] for c in placed) + max(c[2] for c in placed)) / 2
    my = (min(c[3] for c in placed) + max(c[3] for c in placed)) / 2
    middle = min((n for n in spares if not any(u.startswith(n.rsplit("_", 2)[0] + "_") for u in used)),
                 key=lambda n: abs(layout.components[n][2] - mx) + abs(layout.components[n][3] - my))
    island = SPARE.match(middle).group(1)
    logic = next(n for n in spares if SPARE.match(n).group(2) not in ("tielo", "tiehi")
                 and "CLK" not in macros[layout.components[n][0]][3] and n not in used)
    pins = macros[layout.components[logic][0]][3]
    output = next(p for p, (d, u) in sorted(pins.items()) if d == "OUTPUT")
    data = next(p for p, (d, u) in sorted(pins.items()) if d == "INPUT")
    tie = f"spare_i{SPARE.match(logic).group(1)}_lo_0"

    def join(text, pin, cell=logic, target=net):
        head, rest = text.split(target, 1)
        return f"{head}{target} ( {cell} {pin} ){rest}"

    cases = [
        (f"island spare_i{island} removed", "island_removed.def", "reach:",
         dict(drop=lambda s, n: n.startswith(f"spare_i{island}_")), used),
        (f"spare output {logic} {output} joined to {net}", "spare_drives_logic.def", "a spare driving logic",
         dict(edit=lambda s, n, t: join(t, output) if s == "NETS" and n == net else t), used),
        (f"spare input {logic} {data} moved from {tie} to {net}", "spare_input_moved.def", "not its tie net",
         dict(edit=lambda s, n, t: join(t, data) if s == "NETS" and n == net
              else t.replace(f" ( {logic} {data} )", "") if s == "NETS" and n == tie else t), used),
    ]
    if used:
        # A used spare left off the list, and a listed input put back on its tie
        first = sorted(used)[0]
        listed = {name: pins for name, pins in used.items() if name != first}
        spare = next(name for name in sorted(used) if any(
            macros[layout.components[name][0]][3][p][0] == "INPUT" for p in used[name]))
        pin = next(p for p in sorted(used[spare]) if macros[layout.components[spare][0]][3][p][0] == "INPUT")
        moved, home = used[spare][pin], f"spare_i{SPARE.match(spare).group(1)}_lo_0"
        cases += [
            (f"{first} left off the list of used spares", "unlisted.def", "not on the list of used spares",
             dict(), listed),
            (f"listed input {spare} {pin} put back on {home}", "listed_tied.def", "is still on its tie net",
             dict(edit=lambda s, n, t: t.replace(f" ( {spare} {pin} )", "") if s == "NETS" and n == moved
                  else join(t, pin, spare, n) if s == "NETS" and n == home else t), used),
        ]
    faults, lines = check(def_file, lefs, reach, kinds, used)
    misses, known = bool(faults), set(faults)
    print(f"spare selftest: {'FAIL' if faults else 'PASS'} unbroken {os.path.basename(def_file)}: "
          + (f"{len(faults)} faults, first {faults[0][0]}: {faults[0][1]}" if faults else lines[-1]))
    for title, copy, expected, change, listing in cases:
        path = os.path.join(folder, copy)
        rewrite(def_file, path, **change)
        faults, _ = check(path, lefs, reach, kinds, listing)
        hit = next((f"{area}: {message}" for area, message in faults
                    if expected in f"{area}: {message}" and (area, message) not in known), None)
        misses += hit is None
        print(f"spare selftest: {'PASS' if hit else 'FAIL'} {title}: "
              + (f"fails with '{hit}'" if hit else f"no new fault says '{expected}' ({len(faults)} faults)"))
    print(f"spare selftest: {'PASS' if not misses else 'FAIL'} {len(cases) + 1 - misses} of {len(cases) + 1} cases")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="spare cell islands: reach, island sets and tie connections")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", nargs="+", required=True,
                        help="LEF views of every master in the DEF, cells and macros")
    parser.add_argument("--reach", type=float, default=30.0, help="um, Manhattan, cell centre to spare centre")
    parser.add_argument("--kinds", default="", help="comma-separated kinds (default: every spare kind but tielo)")
    parser.add_argument("--selftest", metavar="WORKDIR", help="check broken copies of the DEF, written in WORKDIR")
    parser.add_argument("--used", metavar="MAP", help="map of a metal-only fix, whose [[spare]] entries are used")
    args = parser.parse_args()
    lefs = [path for group in args.lef for path in group]
    kinds = [kind for kind in args.kinds.split(",") if kind]
    for path in lefs + [args.def_file]:
        if not os.path.isfile(path):
            print(f"spare check: FAIL parse: no file {path}")
            return 1
    if args.selftest:
        return selftest(args.def_file, lefs, args.reach, kinds, args.selftest, args.used)
    return report(*check(args.def_file, lefs, args.reach, kinds, read_used(args.used) if args.used else None))


if __name__ == "__main__":
    sys.exit(main())
