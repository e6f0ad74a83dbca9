#!/usr/bin/env python3
# ============================================================================
# liberty_arc_delta.py - clock arcs of two timing views compared
# ============================================================================

import argparse
import re
import sys

CLOCK = "clk"
TRANSITIONS = ("cell_rise", "cell_fall")
SLEW = "input_net_transition"
LOAD = "total_output_net_capacitance"


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text, path):
    end = 0
    for found in TOKEN.finditer(text):
        if found.start() != end:
            line = text.count("\n", 0, end) + 1
            raise ValueError(f"{path}: unparsed text at line {line}")
        end = found.end()
        token = found.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token
    if end != len(text):
        raise ValueError(f"{path}: unparsed text at line {text.count(chr(10), 0, end) + 1}")


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    stream = list(tokens(text, path))
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(stream):
        token = stream[position]
        if token == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced closing brace")
            stack.pop()
            position += 1
            continue
        if position + 1 >= len(stream):
            raise ValueError(f"{path}: unparsed end at {token!r}")
        name, following = token, stream[position + 1]
        if following == ":":
            if position + 2 >= len(stream):
                raise ValueError(f"{path}: attribute {name} without a value")
            stack[-1].attributes[name] = stream[position + 2]
            position += 3
            if position < len(stream) and stream[position] == ";":
                position += 1
        elif following == "(":
            if ")" not in stream[position:]:
                raise ValueError(f"{path}: {name} without its closing parenthesis")
            end = stream.index(")", position)
            args = [value for value in stream[position + 2:end] if value != ","]
            position = end + 1
            if position < len(stream) and stream[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, args)
                if position < len(stream) and stream[position] == ";":
                    position += 1
        else:
            raise ValueError(f"{path}: unparsed token {token!r} before {following!r}")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def read_table(library, group, where):
    """Axes of a delay table as (variable, points) pairs, and its rows."""
    templates = {template.args[0]: template for template in library.children("lu_table_template")}
    template = templates.get(group.args[0] if group.args else "")
    if template is None:
        raise ValueError(f"{where}: table {group.kind} names no known template")
    axes = []
    for number in ("1", "2"):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            continue
        index = group.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
        if index is None:
            raise ValueError(f"{where}: table {group.kind} has no index_{number}")
        points = numbers(index)
        if any(later <= earlier for earlier, later in zip(points, points[1:])):
            raise ValueError(f"{where}: index_{number} of table {group.kind} does not rise")
        axes.append((variable, points))
    rows = [numbers([row]) for row in group.attributes.get("values", [])]
    if not rows or not axes:
        raise ValueError(f"{where}: table {group.kind} has no values")
    if len(axes) == 1:
        rows = [[value] for value in rows[0]] if len(rows) == 1 else rows
    shape = [len(axes[0][1]), len(axes[1][1]) if len(axes) == 2 else 1]
    if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
        raise ValueError(f"{where}: table {group.kind} does not match its index")
    return axes, rows


def line_at(points, values, at):
    """Value at AT on a piecewise linear line, extended past its ends along
    its outer segments."""
    if len(points) == 1:
        return values[0]
    segment = 0
    while segment < len(points) - 2 and at > points[segment + 1]:
        segment += 1
    x0, x1 = points[segment], points[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (at - x0) / (x1 - x0)


def read_delay(library, group, slew, load, where):
    """Delay at one slew point of the table and at LOAD, or at the table's
    first load when LOAD is None, with the table's first load."""
    axes, rows = read_table(library, group, where)
    variables = [variable for variable, _ in axes]
    if SLEW not in variables:
        raise ValueError(f"{where}: table {group.kind} has no {SLEW} axis")
    slews = axes[variables.index(SLEW)][1]
    matches = [position for position, point in enumerate(slews) if abs(point - slew) < 1e-6]
    if not matches:
        raise ValueError(f"{where}: slew {slew:g} ps is no point of table {group.kind} ({slews})")
    if variables == [SLEW]:
        return rows[matches[0]][0], None
    if variables != [SLEW, LOAD]:
        raise ValueError(f"{where}: table {group.kind} has axes {variables}")
    loads = axes[1][1]
    row = rows[matches[0]]
    if load is None:
        return row[0], loads[0]
    return line_at(loads, row, load), loads[0]


# ----------------------------------------------------------------------------
# Clock arcs of a view
# ----------------------------------------------------------------------------

def output_pins(cell):
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
    return {pin.args[0]: pin for pin in pins if pin.attributes.get("direction") == "output"}


def clock_arcs(path, slew, load):
    """{(kind, pin, transition): (delay, first load)} of a view. Clock to output
    comes early (the group with an sdf_cond) and late, and the clock tree
    path min and max on the clock pin."""
    library = read_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]
    arcs = {}

    pins = output_pins(cell)
    if not pins:
        raise ValueError(f"{path}: no output pins")
    for name, pin in pins.items():
        groups = [timing for timing in pin.children("timing")
                  if timing.attributes.get("related_pin") == CLOCK
                  and timing.attributes.get("timing_type") == "rising_edge"]
        early = [timing for timing in groups if "sdf_cond" in timing.attributes]
        late = [timing for timing in groups if "sdf_cond" not in timing.attributes]
        if len(early) != 1 or len(late) != 1:
            raise ValueError(f"{path}: pin {name} has {len(early)} early and {len(late)} late arcs "
                             f"from {CLOCK}, expected one of each")
        for kind, timing in (("early", early[0]), ("late", late[0])):
            for transition in TRANSITIONS:
                tables = timing.children(transition)
                if len(tables) != 1:
                    raise ValueError(f"{path}: pin {name} {kind} arc has no {transition} table")
                arcs[(kind, name, transition)] = read_delay(
                    library, tables[0], slew, load, f"{path}: pin {name} {kind}")

    clocks = [group for group in cell.children("pin") if group.args == [CLOCK]]
    if len(clocks) != 1:
        raise ValueError(f"{path}: no clock pin {CLOCK}")
    for kind in ("min", "max"):
        timings = [timing for timing in clocks[0].children("timing")
                   if timing.attributes.get("timing_type") == f"{kind}_clock_tree_path"]
        if len(timings) != 1:
            raise ValueError(f"{path}: pin {CLOCK} has no {kind}_clock_tree_path arc")
        for transition in TRANSITIONS:
            tables = timings[0].children(transition)
            if len(tables) != 1:
                raise ValueError(f"{path}: {kind}_clock_tree_path has no {transition} table")
            arcs[(kind, CLOCK, transition)] = read_delay(
                library, tables[0], slew, None, f"{path}: {kind}_clock_tree_path")
    return library.args[0], arcs


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def corner_of(name):
    return name.rsplit("_", 1)[-1]


def largest_change(values):
    return max(values, key=abs)


def compare(reference_path, derated_path, slew, load):
    reference_name, reference = clock_arcs(reference_path, slew, load)
    derated_name, derated = clock_arcs(derated_path, slew, load)
    if reference_name != derated_name:
        raise ValueError(f"{reference_path} and {derated_path} hold different libraries "
                         f"({reference_name}, {derated_name})")
    alone = sorted(set(reference) ^ set(derated))
    if alone:
        kind, pin, transition = alone[0]
        lacking = derated_path if alone[0] in reference else reference_path
        raise ValueError(f"{lacking}: no {kind} {transition} arc at pin {pin} "
                         f"({len(alone)} arcs in one view alone)")

    delta = {key: derated[key][0] - reference[key][0] for key in reference}
    row = {}
    for kind in ("early", "late"):
        values = [value for key, value in delta.items() if key[0] == kind]
        row[kind] = (min(values), max(values))
    for kind in ("min", "max"):
        row[kind] = largest_change([value for key, value in delta.items() if key[0] == kind])

    # outputs whose tables start above the load, read on their first segment
    outputs = {key[1] for key in output_arcs(reference)}
    extended = set()
    if load is not None:
        extended = {key[1] for key in output_arcs(reference)
                    if min(reference[key][1], derated[key][1]) > load}
    return corner_of(reference_name), row, len(extended), len(outputs)


def output_arcs(arcs):
    return [key for key in arcs if key[0] in ("early", "late")]


def span(values):
    return f"{values[0]:+.2f} to {values[1]:+.2f} ps"


def main():
    parser = argparse.ArgumentParser(description="change of the clock arcs between two timing views")
    parser.add_argument("views", nargs="+", metavar="REFERENCE DERATED",
                        help="pairs of Liberty views, one pair per corner")
    parser.add_argument("--slew", type=float, default=0.0,
                        help="input slew in ps, a point of the tables (default 0)")
    parser.add_argument("--load", default="10",
                        help="output load in fF, or 'first' for the first point of each table (default 10)")
    args = parser.parse_args()
    if len(args.views) % 2:
        parser.error("views come in pairs: reference, then derated")
    load = None if args.load == "first" else float(args.load)

    rows = []
    try:
        for position in range(0, len(args.views), 2):
            rows.append(compare(args.views[position], args.views[position + 1], args.slew, load))
    except (OSError, ValueError) as error:
        print(f"liberty_arc_delta: {error}", file=sys.stderr)
        return 1

    where = "the first load of each table" if load is None else f"{load:g} fF"
    print(f"clock arcs, derated less reference, at {args.slew:g} ps input slew and {where}")
    print(f"{'corner':8} {'clock to output, early':24} {'clock to output, late':24} "
          f"{'tree path, min':16} tree path, max")
    for corner, row, extended, outputs in rows:
        print(f"{corner:8} {span(row['early']):24} {span(row['late']):24} "
              f"{row['min']:+.2f} ps{'':8} {row['max']:+.2f} ps")
    for corner, row, extended, outputs in rows:
        if extended:
            print(f"{corner}: {extended} of {outputs} outputs start their tables above {load:g} fF "
                  f"and are read on their first segment")
    return 0


if __name__ == "__main__":
    sys.exit(main())
