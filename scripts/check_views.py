#!/usr/bin/env python3
# ============================================================================
# check_views.py - hand-off views against each other
# ============================================================================

import argparse
import json
import os
import re
import sys

CORNERS = ("slow", "fast")
# Period of each mode's clock in ps, or None for the functional period of the
# design file, and the value of scan_en. Scan shift runs at 200 MHz in every
# configuration.
MODES = {"func": (None, "0"), "shift": (5000.0, "1")}
FAST_SHARE = 0.9


def functional_period(design):
    """Period of clk in ps, from the design file's clocks."""
    periods = [clock["period_ns"] for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(periods) != 1:
        raise ValueError(f"the design file gives {len(periods)} periods for clk")
    return round(1000.0 * float(periods[0]), 3)


def ports_of_netlist(text, top):
    """Port bits and their directions from the top module's declarations."""
    module = re.search(rf"^module\s+{top}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"no module {top} in the netlist")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(1), re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def ports_of_lef(text):
    ports = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        ports[name] = direction.group(1).lower() if direction else ""
    return ports


def cell_of_liberty(text, top):
    """Library name, time unit and the pins of the cell, with their arcs."""
    library = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    start = re.search(rf'cell\s*\(\s*"?{top}"?\s*\)\s*{{', text)
    if not library or not unit or not start:
        raise ValueError("no library name, time unit or top cell")
    pins = {}
    marks = list(re.finditer(r'^\s*(pin|pg_pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text[start.end():], re.M))
    for index, mark in enumerate(marks):
        if mark.group(1) != "pin":
            continue
        end = marks[index + 1].start() if index + 1 < len(marks) else len(text) - start.end()
        body = text[start.end() + mark.end():start.end() + end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = []
        for arc in re.split(r"\btiming\s*\(\s*\)", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
            rise = re.search(r'cell_rise\s*\(\w+\)\s*\{\s*values\s*\(\s*"([\d.eE+-]+)', arc)
            arcs.append((kind.group(1) if kind else "", related.group(1) if related else "",
                         float(rise.group(1)) if rise else None))
        pins[mark.group(2)] = (direction.group(1) if direction else "", arcs)
    return library.group(1), unit.group(1), pins


def main():
    parser = argparse.ArgumentParser(description="hand-off views against each other")
    parser.add_argument("folder", help="folder of the views")
    parser.add_argument("design", help="design file, for the top's name and the functional period")
    args = parser.parse_args()

    design = json.load(open(args.design))
    top = design["top"]
    try:
        periods = {"func": functional_period(design)}
    except (KeyError, TypeError, ValueError) as error:
        print(f"FAIL design: {args.design}: {error}")
        return 1
    failures = 0

    def item(passed, name, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failures += not passed

    def view(suffix):
        return os.path.join(args.folder, f"{top}.{suffix}")

    suffixes = ["lef", "v", "gds"] + [f"{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")] \
        + [f"{mode}.sdc" for mode in MODES]
    missing = [suffix for suffix in suffixes if not os.path.exists(view(suffix)) or os.path.getsize(view(suffix)) == 0]
    item(not missing, "files", f"{len(suffixes) - len(missing)} of {len(suffixes)} views"
         + (f", missing or empty: {', '.join(missing)}" if missing else ""))
    if missing:
        print("FAIL views: 1 failed")
        return 1

    # ports: the netlist is the reference
    try:
        netlist = ports_of_netlist(open(view("v")).read(), top)
    except ValueError as error:
        item(False, "netlist", str(error))
        netlist = {}
    lef = ports_of_lef(open(view("lef")).read())
    item(set(lef) == set(netlist) and all(lef[p] == netlist[p] for p in lef), "lef pins",
         f"{len(lef)} signal pins, netlist {len(netlist)} ports"
         + (f", differ: {sorted(set(lef) ^ set(netlist))[:4]}" if set(lef) != set(netlist) else ""))

    clock_to_output = {}
    for corner in CORNERS:
        try:
            library, unit, pins = cell_of_liberty(open(view(f"{corner}.lib")).read(), top)
        except ValueError as error:
            item(False, f"{corner} liberty", str(error))
            continue
        item(library == f"{top}_{corner}" and unit == "1ps", f"{corner} library", f"{library}, {unit}")
        item(set(pins) == set(netlist) and all(pins[p][0] == netlist[p] for p in pins), f"{corner} pins",
             f"{len(pins)} pins, netlist {len(netlist)} ports"
             + (f", differ: {sorted(set(pins) ^ set(netlist))[:4]}" if set(pins) != set(netlist) else ""))

        # every input but the clock is checked against it, every output timed from it
        unchecked = [name for name, (direction, arcs) in pins.items() if direction == "input" and name != "clk"
                     and not {"setup_rising", "hold_rising"} <= {kind for kind, _, _ in arcs}]
        item(not unchecked, f"{corner} input checks", f"{len(unchecked)} inputs without setup and hold"
             + (f", such as {unchecked[0]}" if unchecked else ""))
        clock_to_output[corner] = {name: min(rise for kind, related, rise in arcs
                                             if kind == "rising_edge" and related == "clk" and rise is not None)
                                   for name, (direction, arcs) in pins.items() if direction == "output"
                                   and any(kind == "rising_edge" and rise is not None for kind, _, rise in arcs)}
        outputs = [name for name, (direction, _) in pins.items() if direction == "output"]
        item(len(clock_to_output[corner]) == len(outputs), f"{corner} output arcs",
             f"{len(clock_to_output[corner])} of {len(outputs)} outputs timed from clk")

    # each view was written with its own corner alone
    if len(clock_to_output) == len(CORNERS):
        slow, fast = clock_to_output["slow"], clock_to_output["fast"]
        common = sorted(set(slow) & set(fast))
        late = [name for name in common if fast[name] > FAST_SHARE * slow[name]]
        worst = max(common, key=lambda name: fast[name] / slow[name]) if common else None
        item(common and not late, "corners",
             f"fast clock-to-output at most {FAST_SHARE:g} of slow on {len(common) - len(late)} of {len(common)} "
             f"outputs" + (f", worst {worst} {fast[worst]:.1f} against {slow[worst]:.1f} ps" if worst else ""))

    for corner in CORNERS:
        head = open(view(f"{corner}.spef")).read(4096)
        nets = sum(1 for line in open(view(f"{corner}.spef")) if line.startswith("*D_NET"))
        item(f'*DESIGN "{top}"' in head and nets > len(netlist), f"{corner} parasitics", f"{nets} nets")

    for mode, (period, scan_enable) in MODES.items():
        period = periods.get(mode, period)
        text = open(view(f"{mode}.sdc")).read()
        clock = re.search(r"create_clock\s.*-period\s+([\d.]+)\s.*get_ports\s+\{?clk\}?", text)
        case = re.search(r"set_case_analysis\s+(\d)\s+\[get_ports\s+\{?scan_en\}?\]", text)
        item(clock and abs(float(clock.group(1)) - period) < 0.01 and case and case.group(1) == scan_enable,
             f"{mode} constraints", f"period {clock.group(1) if clock else 'none'} ps (spec {period:g}), "
             f"scan_en {case.group(1) if case else 'free'} (mode {scan_enable})")

    try:
        import klayout.db as layout_db
        layout = layout_db.Layout()
        layout.read(view("gds"))
        tops = [cell.name for cell in layout.top_cells()]
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(view("lef")).read())
        box = layout.cell(top).dbbox() if layout.cell(top) else None
        item(tops == [top] and box is not None and size is not None
             and abs(box.width() - float(size.group(1))) < 0.01 and abs(box.height() - float(size.group(2))) < 0.01,
             "gds", f"top cells {tops}, {box.width() if box else 0:.3f} x {box.height() if box else 0:.3f} um, "
             f"abstract {size.group(1) if size else '?'} x {size.group(2) if size else '?'} um")
    except ImportError:
        item(False, "gds", "no klayout module to read it")

    print(f"{'FAIL' if failures else 'PASS'} views: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
