#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py - placed layout against the floorplan and scan plan
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

EDGES = [
    (r"clk|rst_n|s_axis_\w+", "west"),
    (r"m_axis_\w+", "east"),
    (r"scan_\w+", "south"),
]
MACRO_MASTERS = ("fakeregfile_128x64", "fakeram7_256x32", "fakeregfile_64x64", "fakeram7_64x28")
UTILIZATION_PCT = (45.0, 55.0)
ASPECT_RATIO = (1.47, 1.53)
FACING_LOGIC_UM = 30.0
SCAN_CHAINS = 8
RESERVED_SHARE = 1.0 / 3.0
SETTINGS = ("MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "M7_BAND_TRACKS",
            "M7_BAND_PERIOD_TRACKS", "PLACE_DENSITY", "DIE_AREA", "CORE_AREA")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def platform_lefs(platform):
    folder = os.path.join(platform, "lef")
    lefs = [os.path.join(folder, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(folder, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    lefs += [os.path.join(folder, f"{master}.lef") for master in MACRO_MASTERS]
    return lefs


def load_layout(def_file, platform):
    """The layout as an odb block, from LEF views and a DEF."""
    if odb is None:
        raise RuntimeError("needs the OpenROAD Python interpreter (openroad -python)")
    database = odb.dbDatabase.create()
    for lef in platform_lefs(platform):
        if not os.path.exists(lef):
            raise RuntimeError(f"missing LEF {lef}")
        odb.read_lef(database, lef)
    chip = odb.read_def(database.getTech(), def_file)
    if chip is None:
        raise RuntimeError(f"cannot read {def_file}")
    return database, chip.getBlock()


def plain(name):
    return name.replace("\\", "")


def is_register(inst):
    master = inst.getMaster()
    names = {mterm.getName() for mterm in master.getMTerms()}
    return "CLK" in names and ("QN" in names or "Q" in names) and not master.isBlock()


def is_physical(inst):
    return re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName()) is not None


def repeater(master):
    """None for a cell that is no buffer or inverter, else whether it inverts."""
    name = master.getName()
    if not re.match(r"(BUF|HB|INV|CKINV)", name):
        return None
    return "INV" in name


def rect(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    """True when a lies within b."""
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def via_layers(wire):
    """Names of the two metal layers that a via of a special wire joins."""
    via = wire.getTechVia() or wire.getBlockVia()
    if via is None:
        return set()
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def flow_settings(config, given):
    """The flow's own values of the settings, from its make files."""
    values = dict(given)
    missing = [name for name in SETTINGS if name not in values]
    if missing and config:
        flow_home = os.environ.get("FLOW_HOME", "")
        command = ["make", "--no-print-directory", "-f", os.path.join(flow_home, "Makefile"),
                   f"DESIGN_CONFIG={os.path.abspath(config)}"] + [f"print-{name}" for name in missing]
        result = subprocess.run(command, capture_output=True, text=True, cwd=flow_home or None)
        for line in result.stdout.splitlines():
            match = re.match(r"(\w+): (.*)$", line)
            if match and match.group(1) in missing:
                values[match.group(1)] = match.group(2).strip()
    return values


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(report, block, dbu, settings):
    """Die and core as the configuration sets them, the die a whole number
    of M7 band periods wide and the core of whole sites and rows."""
    die = block.getDieArea()
    core = block.getCoreArea()
    for name, box in (("DIE_AREA", die), ("CORE_AREA", core)):
        try:
            wanted = [round(float(value) * dbu) for value in settings.get(name, "").split()]
        except ValueError:
            wanted = []
        actual = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        report.item(len(wanted) == 4 and all(abs(a - b) <= 1 for a, b in zip(actual, wanted)),
                    f"outline {name.split('_')[0].lower()}",
                    " ".join(f"{value / dbu:.3f}" for value in actual) + f" um (setting {name} {settings.get(name)})")

    m7 = block.getTech().findLayer("M7")
    tracks = block.findTrackGrid(m7).getGridX()
    period = int(settings.get("M7_BAND_PERIOD_TRACKS", 0)) * (tracks[1] - tracks[0]) if len(tracks) > 1 else 0
    periods = die.dx() / period if period else 0.0
    report.item(period > 0 and die.dx() % period == 0, "outline periods",
                f"die {die.dx() / dbu:.3f} um wide, {periods:g} M7 band periods of {period / dbu:.3f} um")

    rows = block.getRows()
    site = rows[0].getSite() if rows else None
    whole = site is not None and core.dx() % site.getWidth() == 0 and core.dy() % site.getHeight() == 0
    report.item(whole, "outline core grid",
                f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um"
                + (f", {core.dx() / site.getWidth():g} sites by {core.dy() / site.getHeight():g} rows" if site else ", no rows"))


def check_area(report, block, dbu):
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    ratio = width / height
    report.item(ASPECT_RATIO[0] <= ratio <= ASPECT_RATIO[1], "die",
                f"{width:.3f} x {height:.3f} um, {ratio:.3f} wide to tall (plan 1.5)")

    core_area = core.dx() * core.dy() / dbu ** 2
    cells = macros = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if not inst.isPlaced():
            unplaced += 1
        if master.isBlock():
            macros += area
        elif not re.match(r"(FILLER|DECAP)", master.getName()):
            cells += area
    share = 100.0 * (cells + macros) / core_area
    report.item(unplaced == 0, "placed", f"{unplaced} instances unplaced")
    report.item(UTILIZATION_PCT[0] <= share <= UTILIZATION_PCT[1], "utilization",
                f"{share:.1f}% ({cells:.0f} um2 cells and taps, {macros:.0f} um2 macros, "
                f"core {core_area:.0f} um2; plan {UTILIZATION_PCT[0]:g} to {UTILIZATION_PCT[1]:g}%)")


def check_supplies(report, block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                loose.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()}")
    report.item(not loose, "supply pins", f"{len(loose)} on no net" + (f", such as {loose[0]}" if loose else ""))


def check_pins(report, block, dbu):
    die = block.getDieArea()
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(bterm.getName())
        wanted = next((edge for pattern, edge in EDGES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        pins = bterm.getBPins()
        if not pins or bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
            report.item(False, f"pin {name}", "not placed")
            continue
        box = pins[0].getBBox()
        distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                     "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        edge = min(distances, key=distances.get)
        sides.setdefault(edge, []).append((name, box))
        if edge != wanted:
            report.item(False, f"pin {name}", f"on the {edge} edge, plan {wanted}")
    for edge, pins in sorted(sides.items()):
        report.item(True, f"pins {edge}", f"{len(pins)} ports")

    # bus bits along their edge in index order
    buses = {}
    for edge, pins in sides.items():
        for name, box in pins:
            match = re.match(r"(.*)\[(\d+)\]$", name)
            if match:
                along = (box.yMin() if edge in ("west", "east") else box.xMin()) / dbu
                buses.setdefault(match.group(1), []).append((int(match.group(2)), along))
    for bus, bits in sorted(buses.items()):
        places = [along for _, along in sorted(bits)]
        ordered = all(a < b for a, b in zip(places, places[1:]))
        report.item(ordered, f"pin order {bus}", f"{len(bits)} bits {'in' if ordered else 'out of'} index order")


def pin_edge(inst):
    """The side of a placed macro that holds its signal pins."""
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        ok, x, _ = iterm.getAvgXY()
        if ok:
            xs.append(x)
    if not xs:
        return None
    mean = sum(xs) / len(xs)
    return "west" if mean - box.xMin() < box.xMax() - mean else "east"


def check_macros(report, block, dbu, settings):
    core = block.getCoreArea()
    rows = block.getRows()
    site_width = rows[0].getSite().getWidth()
    row_height = rows[0].getSite().getHeight()
    m4 = block.getTech().findLayer("M4")
    m4_grid = block.findTrackGrid(m4)
    m4_tracks = set(m4_grid.getGridY())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_physical(inst)]

    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    report.item(counts.get("fakeregfile_128x64") == 4 and counts.get("fakeregfile_64x64") == 1
                and counts.get("fakeram7_64x28") == 1 and counts.get("fakeram7_256x32", 0) >= 1,
                "macros", ", ".join(f"{count} {name}" for name, count in sorted(counts.items())))

    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0)) * dbu
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0)) * dbu
    for inst in macros:
        name = plain(inst.getName())
        box = inst.getBBox()
        orient = inst.getOrient()
        report.item(orient in ("R0", "MY") and inst.getPlacementStatus() in ("FIRM", "FIXED", "LOCKED"),
                    f"macro {name} orientation", f"{orient}, {inst.getPlacementStatus()} (plan R0 or MY, fixed)")

        pin_y = None
        for iterm in inst.getITerms():
            if iterm.getSigType() == "SIGNAL":
                for mpin in iterm.getMTerm().getMPins():
                    for geometry in mpin.getGeometry():
                        pin_y = box.yMin() + (geometry.yMin() + geometry.yMax()) // 2
                        break
                    break
                break
        on_grid = ((box.xMin() - core.xMin()) % site_width == 0 and (box.yMin() - core.yMin()) % row_height == 0
                   and pin_y in m4_tracks)
        report.item(on_grid, f"macro {name} grid", f"at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}), "
                    f"{'on' if on_grid else 'off'} the site, row and M4 track grid")

        # keep-out ring
        ring = (box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
        intruders = [plain(cell.getName()) for cell in cells if overlaps(rect(cell.getBBox()), ring)]
        report.item(not intruders, f"macro {name} keep-out",
                    f"{len(intruders)} cells within {halo_x / dbu:g} x {halo_y / dbu:g} um"
                    + (f", such as {intruders[0]}" if intruders else ""))

        # pins face open logic
        edge = pin_edge(inst)
        if edge is None:
            report.item(False, f"macro {name} pins", "no signal pin found")
            continue
        if edge == "west":
            front = box.xMin() - core.xMin()
            for other in macros:
                other_box = other.getBBox()
                if other != inst and other_box.yMin() < box.yMax() and other_box.yMax() > box.yMin() \
                        and other_box.xMax() <= box.xMin():
                    front = min(front, box.xMin() - other_box.xMax())
            strip = (box.xMin() - FACING_LOGIC_UM * dbu, box.yMin(), box.xMin(), box.yMax())
        else:
            front = core.xMax() - box.xMax()
            for other in macros:
                other_box = other.getBBox()
                if other != inst and other_box.yMin() < box.yMax() and other_box.yMax() > box.yMin() \
                        and other_box.xMin() >= box.xMax():
                    front = min(front, other_box.xMin() - box.xMax())
            strip = (box.xMax(), box.yMin(), box.xMax() + FACING_LOGIC_UM * dbu, box.yMax())
        logic = sum(1 for cell in cells if cell.isPlaced() and inside(rect(cell.getBBox()), strip))
        report.item(front >= FACING_LOGIC_UM * dbu and logic > 0, f"macro {name} pins",
                    f"face {edge} onto {front / dbu:.1f} um with {logic} cells within {FACING_LOGIC_UM:g} um "
                    f"(plan {FACING_LOGIC_UM:g} um of logic)")

        # supply pins reach the grid through vias over the macro
        reached = {}
        for net_name in ("VDD", "VSS"):
            net = block.findNet(net_name)
            vias = 0
            for swire in (net.getSWires() if net else []):
                for wire in swire.getWires():
                    if wire.isVia() and inside(rect(wire), rect(box)) and "M4" in via_layers(wire):
                        vias += 1
            reached[net_name] = vias
        report.item(all(reached.values()), f"macro {name} supply",
                    ", ".join(f"{count} {net} vias on its M4 stripes" for net, count in reached.items()))


def routed_shapes(def_file, block):
    """Shapes of the routed signal nets, read from the NETS section of the DEF.

    Each is (metal layers, x1, x2), in database units: a wire segment with its
    width, or a via with the layers it joins. The odb Python interface has no
    reader for wires, so the DEF text is walked.
    """
    tech = block.getTech()
    half = {layer.getName(): layer.getWidth() // 2 for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    vias = {}
    for via in list(tech.getVias()) + list(block.getVias()):
        vias[via.getName()] = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
    with open(def_file) as stream:
        text = stream.read()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise RuntimeError(f"{def_file} has no NETS section")
    shapes = []
    for statement in section.group(1).split(";"):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        layer = None
        point = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(tokens):
                layer = tokens[index + 1]
                point = None
                index += 2
                continue
            if token == "MASK":
                index += 2
                continue
            if token in ("RECT", "VIRTUAL") and index + 1 < len(tokens) and tokens[index + 1] == "(":
                close = tokens.index(")", index)
                values = [int(value) for value in tokens[index + 2:close]]
                if token == "RECT" and point is not None and layer in half:
                    shapes.append(({layer}, point[0] + values[0], point[0] + values[2]))
                elif token == "VIRTUAL":
                    point = (values[0], values[1])
                index = close + 1
                continue
            if token == "(" and layer is not None:
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                if len(values) < 2 or (point is None and "*" in values[:2]):
                    continue
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and layer in half:
                    shapes.append(({layer}, min(point[0], x) - half[layer], max(point[0], x) + half[layer]))
                point = (x, y)
                continue
            if token in vias and point is not None:
                shapes.append((vias[token], point[0] - 40, point[0] + 40))
            index += 1
    return shapes


def check_layers(report, block, dbu, settings, wiring):
    top = settings.get("MAX_ROUTING_LAYER")
    report.item(top == "M7", "routing layers", f"MAX_ROUTING_LAYER {top} (plan M7)")
    above = sum(1 for layers, _, _ in wiring if layers & {"M8", "M9", "Pad"})
    report.item(above == 0, "signal wires above M7", f"{above} of {len(wiring)} wire and via shapes")


def check_reservation(report, block, dbu, settings, wiring):
    die = block.getDieArea()
    tech = block.getTech()
    m7 = tech.findLayer("M7")
    tracks = block.findTrackGrid(m7).getGridX()
    bands = sorted((box.xMin(), box.xMax()) for box in
                   (obstruction.getBBox() for obstruction in block.getObstructions())
                   if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7"
                   and box.yMin() <= die.yMin() and box.yMax() >= die.yMax())
    if not bands and wiring and "M7_BAND_TRACKS" in settings and "M7_BAND_PERIOD_TRACKS" in settings:
        # The flow's final step removes every routing obstruction, so on a
        # routed layout the bands are laid out again from the settings, as
        # the reservation hook lays them out.
        band = int(settings["M7_BAND_TRACKS"])
        period = int(settings["M7_BAND_PERIOD_TRACKS"])
        half = m7.getWidth() // 2
        bands = [(tracks[start] - half, tracks[start + band - 1] + half)
                 for start in range((period - band) // 2, len(tracks) - band + 1, period)]
        print(f"NOTE the DEF holds no M7 obstruction; {len(bands)} bands laid out from the settings")
    if not bands:
        report.item(False, "M7 reservation", "no M7 obstruction spans the die")
        return
    reserved = sum(1 for x in tracks if any(x1 <= x - m7.getWidth() // 2 and x + m7.getWidth() // 2 <= x2
                                            for x1, x2 in bands))
    share = reserved / len(tracks)
    report.item(abs(share - RESERVED_SHARE) <= 0.01, "M7 reservation share",
                f"{len(bands)} bands hold {reserved} of {len(tracks)} tracks ({100 * share:.1f}%, plan 33.3%)")
    widths = {x2 - x1 for x1, x2 in bands}
    pitches = {b[0] - a[0] for a, b in zip(bands, bands[1:])}
    report.item(len(widths) == 1 and len(pitches) <= 1, "M7 reservation spacing",
                f"widths {sorted(w / dbu for w in widths)} um, pitches {sorted(p / dbu for p in pitches)} um")
    expected_band = settings.get("M7_BAND_TRACKS")
    if expected_band:
        per_band = reserved / len(bands)
        report.item(per_band == float(expected_band), "M7 band tracks",
                    f"{per_band:g} tracks a band (setting {expected_band})")

    # nothing of the grid or the signal wiring on M7 inside a band
    inside = 0
    for net in block.getNets():
        shapes = []
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    if "M7" in via_layers(wire):
                        shapes.append(wire)
                elif wire.getTechLayer() is not None and wire.getTechLayer().getName() == "M7":
                    shapes.append(wire)
        for shape in shapes:
            if any(shape.xMax() > x1 and shape.xMin() < x2 for x1, x2 in bands):
                inside += 1
    for layers, left, right in wiring:
        if "M7" in layers and any(right > x1 and left < x2 for x1, x2 in bands):
            inside += 1
    report.item(inside == 0, "M7 reservation free", f"{inside} M7 shapes of the design inside the bands")


def check_scan(report, block):
    # Spare flops stay out of the chains, tied within their island
    # (scripts/check_spares.py checks them).
    registers = [inst for inst in block.getInsts()
                 if is_register(inst) and not plain(inst.getName()).startswith("spare_")]
    plain_flops = [plain(inst.getName()) for inst in registers if inst.findITerm("SI") is None]
    report.item(not plain_flops, "scan flops", f"{len(registers)} flops, {len(plain_flops)} without scan"
                + (f", such as {plain_flops[0]}" if plain_flops else ""))

    def loads_through_buffers(net, depth=0):
        """Input pins reached from net, through buffers and inverters."""
        found = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            inputs = [t for t in inst.getITerms() if t.isInputSignal()]
            outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
            if repeater(master) is not None and len(inputs) == 1 and len(outputs) == 1 and depth < 32:
                if outputs[0].getNet() is not None:
                    found += loads_through_buffers(outputs[0].getNet(), depth + 1)
            else:
                found.append(iterm)
        return found

    def ports_through_buffers(net, depth=0):
        ports = [plain(bterm.getName()) for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and repeater(inst.getMaster()) is not None and depth < 32:
                output = next((t for t in inst.getITerms() if t.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    ports += ports_through_buffers(output.getNet(), depth + 1)
        return ports

    chained = {}
    lengths = []
    for index in range(SCAN_CHAINS):
        start = block.findBTerm(f"scan_in[{index}]")
        if start is None or start.getNet() is None:
            report.item(False, f"scan chain {index}", "no scan_in port or net")
            continue
        net = start.getNet()
        length = 0
        ended = None
        while True:
            scan_inputs = [iterm for iterm in loads_through_buffers(net) if iterm.getMTerm().getName() == "SI"]
            ports = [port for port in ports_through_buffers(net) if port.startswith("scan_out")]
            if ports and not scan_inputs:
                ended = ports[0]
                break
            if len(scan_inputs) != 1:
                ended = f"a net with {len(scan_inputs)} scan inputs after {length} flops"
                break
            flop = scan_inputs[0].getInst()
            if flop.getName() in chained:
                ended = f"a loop at {plain(flop.getName())}"
                break
            chained[flop.getName()] = index
            length += 1
            output = flop.findITerm("QN") or flop.findITerm("Q")
            net = output.getNet()
            if net is None:
                ended = f"an open output at {plain(flop.getName())}"
                break
        lengths.append(length)
        report.item(ended == f"scan_out[{index}]", f"scan chain {index}", f"{length} flops, ends at {ended}")

    missing = [plain(inst.getName()) for inst in registers if inst.getName() not in chained]
    report.item(not missing, "scan coverage", f"{len(chained)} of {len(registers)} flops in a chain"
                + (f", {missing[0]} not" if missing else ""))
    if lengths:
        report.item(max(lengths) - min(lengths) <= 1, "scan balance", f"lengths {min(lengths)} to {max(lengths)}")

    # SE reaches scan_en through buffers, or through inverters in pairs
    loose = []
    for inst in registers:
        enable = inst.findITerm("SE")
        if enable is None:
            continue
        net = enable.getNet()
        inversions = 0
        while net is not None and not any(plain(bterm.getName()) == "scan_en" for bterm in net.getBTerms()):
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None or repeater(driver.getInst().getMaster()) is None:
                net = None
                break
            inversions += repeater(driver.getInst().getMaster())
            net = next(iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()).getNet()
        if net is None or inversions % 2:
            loose.append(plain(inst.getName()))
    report.item(not loose, "scan enable", f"{len(loose)} SE pins not fed from scan_en"
                + (f", such as {loose[0]}" if loose else ""))


def unit_of(inst):
    name = plain(inst.getName())
    return name.split(".")[0] if "." in name else "(top)"


def report_units(block, dbu):
    """Each unit's cell area and where its registers stand.

    Only registers and macros keep their unit's name in the netlist. Every
    other cell counts to the unit whose registers it feeds most, found by a
    walk forward through combinational cells.
    """
    owner = {}
    for inst in block.getInsts():
        if is_register(inst) or inst.getMaster().isBlock():
            owner[inst.getName()] = unit_of(inst)
    area = {}
    for inst in block.getInsts():
        if is_physical(inst):
            continue
        unit = owner.get(inst.getName())
        if unit is None:
            votes = {}
            frontier = [inst]
            seen = {inst.getName()}
            while frontier and sum(votes.values()) < 8 and len(seen) < 2000:
                following = []
                for current in frontier:
                    for output in current.getITerms():
                        if not output.isOutputSignal() or output.getNet() is None:
                            continue
                        for load in output.getNet().getITerms():
                            target = load.getInst()
                            if not load.isInputSignal() or target.getName() in seen:
                                continue
                            seen.add(target.getName())
                            if target.getName() in owner:
                                votes[owner[target.getName()]] = votes.get(owner[target.getName()], 0) + 1
                            else:
                                following.append(target)
                frontier = following
            unit = max(votes, key=votes.get) if votes else "(top)"
        master = inst.getMaster()
        kind = "macros" if master.isBlock() else "cells"
        entry = area.setdefault(unit, {"cells": 0.0, "macros": 0.0, "registers": []})
        entry[kind] += master.getWidth() * master.getHeight() / dbu ** 2
        if is_register(inst):
            entry["registers"].append(centre(inst))

    print(f"{'unit':18s} {'cells um2':>10s} {'macros um2':>10s} {'registers':>9s}   registers x and y, "
          f"10th to 90th percentile")
    for unit, entry in sorted(area.items(), key=lambda item: -item[1]["cells"]):
        places = entry["registers"]
        spans = ""
        if places:
            xs = sorted(x / dbu for x, _ in places)
            ys = sorted(y / dbu for _, y in places)
            low, high = len(xs) // 10, (9 * len(xs)) // 10
            spans = f"x {xs[low]:6.1f} to {xs[high]:6.1f}, y {ys[low]:6.1f} to {ys[high]:6.1f}"
        print(f"{unit:18s} {entry['cells']:10.1f} {entry['macros']:10.1f} {len(places):9d}   {spans}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets on a placed layout")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--config", help="flow configuration, for the flow's settings")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting as the flow has it, instead of asking make")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--skip-scan", action="store_true", help="for a layout before the stitch")
    parser.add_argument("--units", action="store_true", help="also report each unit's area and place")
    args = parser.parse_args()

    given = dict(item.split("=", 1) for item in args.set)
    settings = flow_settings(args.config, given)
    report = Report()
    for name in SETTINGS:
        if name not in settings:
            report.item(False, f"setting {name}", "not known; give --config or --set")

    try:
        _, block = load_layout(args.def_file, args.platform)
    except RuntimeError as error:
        print(f"FAIL layout: {error}")
        return 1
    dbu = block.getDbUnitsPerMicron()

    check_outline(report, block, dbu, settings)
    check_area(report, block, dbu)
    check_supplies(report, block)
    check_pins(report, block, dbu)
    check_macros(report, block, dbu, settings)
    try:
        wiring = routed_shapes(args.def_file, block)
    except RuntimeError as error:
        report.item(False, "signal wiring", str(error))
        wiring = []
    check_layers(report, block, dbu, settings, wiring)
    check_reservation(report, block, dbu, settings, wiring)
    if args.skip_scan:
        print("NOTE scan chains not checked (--skip-scan)")
    else:
        check_scan(report, block)

    if args.units:
        report_units(block, dbu)

    print(f"{'FAIL' if report.failures else 'PASS'} floorplan: {report.failures} failed")
    return 1 if report.failures else 0


def under_openroad():
    """Runs this script again in OpenROAD's Python, which has odb."""
    if odb is None and not os.environ.get("LAYOUT_CHECK_IN_OPENROAD"):
        os.environ["LAYOUT_CHECK_IN_OPENROAD"] = "1"
        os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", sys.argv[0], *sys.argv[1:]])


if __name__ == "__main__":
    under_openroad()
    code = main()
    sys.stdout.flush()
    sys.exit(code)
