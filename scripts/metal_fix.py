#!/usr/bin/env python3
# ============================================================================
# metal_fix.py - spare cell rewiring of a routed DEF, metal layers only
# ============================================================================

import argparse
import re
import sys
import tomllib

CUT_LAYERS = ("M1", "V1", "M2", "V2")
LOW_LAYERS = ("M1", "V1", "M2", "V2", "M3")


# ----------------------------------------------------------------------------
# LEF: layer widths, vias, pin shapes
# ----------------------------------------------------------------------------

class Library:
    def __init__(self, paths):
        self.widths = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        text = open(path).read()
        for name, body in re.findall(r"^LAYER (\w+)\n(.*?)^END \1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
            if width and "ROUTING" in body:
                self.widths[name] = round(float(width.group(1)) * 1000)
        for name, body in re.findall(r"^VIA (\w+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
            shapes = []
            layer = None
            for line in body.splitlines():
                found = re.match(r"\s*LAYER (\w+)", line)
                if found:
                    layer = found.group(1)
                found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
                if found:
                    shapes.append((layer, *[round(float(v) * 1000) for v in found.groups()]))
            self.vias[name] = shapes
        for name, body in re.findall(r"^MACRO (\w+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\w+)\n(.*?)^\s*END \1", body, re.S | re.M):
                shapes = []
                layer = None
                for line in pin_body.splitlines():
                    found = re.match(r"\s*LAYER (\w+)", line)
                    if found:
                        layer = found.group(1)
                    found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
                    if found:
                        shapes.append((layer, *[round(float(v) * 1000) for v in found.groups()]))
                pins[pin] = shapes
            self.macros[name] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000), pins)


def place(shape, x, y, orient, width, height):
    layer, x1, y1, x2, y2 = shape
    if orient == "N":
        points = ((x1, y1), (x2, y2))
    elif orient == "FS":
        points = ((x1, height - y1), (x2, height - y2))
    elif orient == "S":
        points = ((width - x1, height - y1), (width - x2, height - y2))
    elif orient == "FN":
        points = ((width - x1, y1), (width - x2, y2))
    else:
        raise ValueError(f"orientation {orient}")
    (a, b), (c, d) = points
    return (layer, x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d))


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Net:
    def __init__(self, name, pins, properties, elements):
        self.name = name
        self.pins = pins              # [(instance, pin)]
        self.properties = properties  # ["+ USE SIGNAL", ...]
        self.elements = elements      # ["M2 ( x y ) ( * y2 )", ...]

    def text(self):
        lines = [f"    - {self.name}" + "".join(f" ( {inst} {pin} )" for inst, pin in self.pins)]
        lines[0] += " " + " ".join(self.properties) if self.properties else ""
        for index, element in enumerate(self.elements):
            lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {element}")
        return "\n".join(lines) + " ;\n"


class Layout:
    def __init__(self, path):
        self.head = []
        self.components = {}
        self.component_lines = []
        self.middle = []
        self.nets = {}
        self.net_order = []
        self.tail = []
        self.vias = {}
        self.ndr = {}
        self.read(path)

    def read(self, path):
        lines = open(path).read().split("\n")
        index = 0
        section = "head"
        while index < len(lines):
            line = lines[index]
            if line.startswith("COMPONENTS"):
                section = "components"
                self.head.append(line)
            elif line.startswith("END COMPONENTS"):
                section = "middle"
                self.middle.append(line)
            elif line.startswith("NETS"):
                section = "nets"
                index += 1
                buffer = []
                while not lines[index].startswith("END NETS"):
                    buffer.append(lines[index])
                    if lines[index].rstrip().endswith(";"):
                        self.parse_net(" \n".join(buffer))
                        buffer = []
                    index += 1
                section = "tail"
                self.tail.append(lines[index])
            elif section == "head":
                self.head.append(line)
            elif section == "components":
                self.component_lines.append(line)
                found = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\w+)", line)
                if found:
                    self.components[found.group(1)] = (found.group(2), int(found.group(3)),
                                                       int(found.group(4)), found.group(5))
            elif section == "middle":
                self.middle.append(line)
            else:
                self.tail.append(line)
            index += 1
        head = "\n".join(self.head)
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", head.split("VIAS", 1)[1].split("END VIAS")[0]
                                     if "\nVIAS" in head else "", re.S | re.M):
            self.vias[name] = body
        if "NONDEFAULTRULES" in head:
            block = head.split("NONDEFAULTRULES", 1)[1].split("END NONDEFAULTRULES")[0]
            for name, body in re.findall(r"^\s*- (\S+)(.*?)^\s*;", block, re.S | re.M):
                self.ndr[name] = {layer: int(width) for layer, width in
                                  re.findall(r"\+ LAYER (\w+) WIDTH (\d+)", body)}

    def parse_net(self, text):
        text = text.strip().rstrip(";")
        found = re.match(r"-\s+(\S+)(.*)", text, re.S)
        name, rest = found.group(1), found.group(2)
        head, _, routing = rest.partition("+ ROUTED")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
        properties = ["+ " + part.strip() for part in head.split("+")[1:] if part.strip()]
        elements = [" ".join(part.split()) for part in re.split(r"\bNEW\b", routing) if part.strip()] \
            if routing else []
        self.nets[name] = Net(name, pins, properties, elements)
        self.net_order.append(name)

    def write(self, path, nets=None):
        names = self.net_order if nets is None else nets
        with open(path, "w") as out:
            out.write("\n".join(self.head) + "\n")
            out.write("\n".join(self.component_lines) + "\n")
            out.write("\n".join(self.middle) + "\n")
            out.write(f"NETS {len(names)} ;\n")
            for name in names:
                out.write(self.nets[name].text())
            out.write("\n".join(self.tail))

    # Geometry of one routing element: [(layer, x1, y1, x2, y2)]
    def shapes(self, net, element, library):
        tokens = element.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        taper = "TAPER" in tokens
        ndr = next((p.split()[-1] for p in net.properties if p.startswith("+ NONDEFAULTRULE")), None)
        width = library.widths[layer]
        if ndr and not taper and layer in self.ndr.get(ndr, {}):
            width = self.ndr[ndr][layer]
        points = []
        index = 1
        extra = []
        while index < len(tokens):
            if tokens[index] == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if points and tokens[index - 1] == "RECT":
                    x, y = points[-1][:2]
                    dx1, dy1, dx2, dy2 = (int(v) for v in values)
                    extra.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                else:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else width // 2
                    points.append((x, y, extension))
                index = end + 1
            elif tokens[index] in ("RECT", "TAPER", "MASK") or tokens[index].isdigit():
                index += 1
            else:
                extra += self.via_shapes(tokens[index], points[-1][0], points[-1][1], library)
                index += 1
        result = []
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            half = width // 2
            if x1 == x2:
                low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                result.append((layer, x1 - half, low, x1 + half, high))
            else:
                low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                result.append((layer, low, y1 - half, high, y1 + half))
        return result + extra

    def items(self, net, element, library):
        """Held form of an element: rectangles, and vias by name."""
        tokens = [token for token in element.replace("(", " ( ").replace(")", " ) ").split() if token != "TAPER"]
        if len(tokens) == 6 and tokens[1] == "(" and tokens[4] == ")":
            return [("via", tokens[5], int(tokens[2]), int(tokens[3]))]
        return [("rect",) + shape for shape in self.shapes(net, element, library)]

    def via_shapes(self, name, x, y, library):
        if name in library.vias:
            return [(layer, x + a, y + b, x + c, y + d) for layer, a, b, c, d in library.vias[name]]
        body = self.vias.get(name)
        if body is None:
            raise ValueError(f"unknown via {name}")
        rects = re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        if rects:
            return [(layer, x + int(a), y + int(b), x + int(c), y + int(d)) for layer, a, b, c, d in rects]
        cut = [int(v) for v in re.search(r"CUTSIZE (\d+) (\d+)", body).groups()]
        layers = re.search(r"LAYERS (\w+) (\w+) (\w+)", body).groups()
        spacing = [int(v) for v in re.search(r"CUTSPACING (\d+) (\d+)", body).groups()]
        enclosure = [int(v) for v in re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body).groups()]
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", body)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = columns * cut[0] + (columns - 1) * spacing[0]
        height = rows * cut[1] + (rows - 1) * spacing[1]
        shapes = [(layers[0], x - width // 2 - enclosure[0], y - height // 2 - enclosure[1],
                   x + width // 2 + enclosure[0], y + height // 2 + enclosure[1]),
                  (layers[2], x - width // 2 - enclosure[2], y - height // 2 - enclosure[3],
                   x + width // 2 + enclosure[2], y + height // 2 + enclosure[3])]
        for row in range(rows):
            for column in range(columns):
                left = x - width // 2 + column * (cut[0] + spacing[0])
                bottom = y - height // 2 + row * (cut[1] + spacing[1])
                shapes.append((layers[1], left, bottom, left + cut[0], bottom + cut[1]))
        return shapes

    def pin_shapes(self, instance, pin, library):
        master, x, y, orient = self.components[instance]
        width, height, pins = library.macros[master]
        return [place(shape, x, y, orient, width, height) for shape in pins[pin]]


def touches(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def element_layers(shapes):
    return {shape[0] for shape in shapes}


# ----------------------------------------------------------------------------
# The fix: connections, cut wires, scratch layout, splice
# ----------------------------------------------------------------------------

def read_map(path):
    fix = tomllib.load(open(path, "rb"))
    moves = []  # (instance, pin, old net or None, new net)
    for spare in fix["spare"]:
        for pin, net in spare["pins"].items():
            moves.append((spare["instance"], pin, None, net))
    for cut in fix["cut"]:
        moves.append((cut["instance"], cut["pin"], cut["old"], cut["new"]))
    return fix, moves


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def connect(layout, moves):
    """New pin lists; returns the nets that lose pins, gain pins, or are new."""
    owner = {}
    for name, net in layout.nets.items():
        for pin in net.pins:
            owner[pin] = name
    lost, gained, new = set(), set(), set()
    previous = {}
    for instance, pin, old, target in moves:
        instance = escape(instance)
        if instance not in layout.components:
            raise ValueError(f"no cell {instance} in the layout")
        current = owner.get((instance, pin))
        if old is not None and current != old:
            raise ValueError(f"{instance}/{pin} is on {current}, the map says {old}")
        if current == target:
            raise ValueError(f"{instance}/{pin} is already on {target}")
        previous[(instance, pin)] = current
        if current is not None:
            layout.nets[current].pins.remove((instance, pin))
            lost.add(current)
        if target not in layout.nets:
            layout.nets[target] = Net(target, [], ["+ USE SIGNAL"], [])
            layout.net_order.append(target)
            new.add(target)
        layout.nets[target].pins.append((instance, pin))
        owner[(instance, pin)] = target
        gained.add(target)
    return lost, gained - new, new, previous


def main():
    parser = argparse.ArgumentParser(description="rewire spare cells on a routed DEF, metal layers only")
    sub = parser.add_subparsers(dest="step", required=True)
    prepare = sub.add_parser("prepare", help="patched DEF and the scratch DEF for the router")
    prepare.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    prepare.add_argument("--def", dest="def_file", required=True)
    prepare.add_argument("--map", required=True)
    prepare.add_argument("--patched", required=True, help="DEF with the new connections, changed wires cut")
    prepare.add_argument("--scratch", required=True, help="DEF for routing the changed nets alone")
    prepare.add_argument("--held", required=True, help="held wires near the fix, for the router session")
    prepare.add_argument("--margin", type=int, default=15000, help="held region beyond the fix (DEF units)")
    splice = sub.add_parser("splice", help="routed changed nets into the patched DEF")
    splice.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    splice.add_argument("--patched", required=True)
    splice.add_argument("--routed", required=True, help="the router's DEF of the scratch layout")
    splice.add_argument("--nets", required=True, help="list written by prepare")
    splice.add_argument("--out", required=True)
    args = parser.parse_args()
    library = Library(args.lef)
    if args.step == "prepare":
        return prepare_step(args, library)
    return splice_step(args, library)


def prepare_step(args, library):
    layout = Layout(args.def_file)
    fix, moves = read_map(args.map)
    lost, gained, new, previous = connect(layout, moves)
    changed = sorted(lost | gained | new)

    # A net that loses a pin loses the wires that reach it below M3, and
    # the vias up to M3, whose M3 landing stays. A net that lies
    # wholly on M3 and below (a tie net) is routed again in full.
    for name in sorted(lost):
        net = layout.nets[name]
        geometry = [layout.shapes(net, element, library) for element in net.elements]
        if all(element_layers(shapes) <= set(LOW_LAYERS) for shapes in geometry):
            print(f"prepare: {name} loses all {len(net.elements)} wire elements, routed again in full")
            net.elements = []
            continue
        frontier = [shape for (instance, pin), owner in previous.items() if owner == name
                    for shape in layout.pin_shapes(instance, pin, library)]
        dropped = set()
        while frontier:
            shape = frontier.pop()
            for index, shapes in enumerate(geometry):
                if index in dropped or not element_layers(shapes) <= set(LOW_LAYERS):
                    continue
                if any(touches(shape, other) for other in shapes if other[0] in CUT_LAYERS):
                    dropped.add(index)
                    frontier += [other for other in shapes if other[0] in CUT_LAYERS]
        net.elements = [element for index, element in enumerate(net.elements) if index not in dropped]
        print(f"prepare: {name} loses {len(dropped)} wire elements at "
              f"{', '.join(sorted({f'{i}/{p}' for (i, p), owner in previous.items() if owner == name}))}")

    # Scratch pins: a net that keeps wires is joined to its new pins at the
    # kept pin nearest to them, and the router sees its kept wires as fixed
    # shapes of the same net. Other changed nets are routed in full.
    moved = {(escape(i), p) for i, p, o, t in moves}
    avoided = {tuple(escape(name).rsplit("/", 1)) for name in fix["fix"].get("anchors_avoided", [])}
    scratch_pins = {}
    region = None
    for name in changed:
        net = layout.nets[name]
        pins = list(net.pins)
        new_pins = [pin for pin in pins if pin in moved]
        if net.elements and new_pins:
            kept = [pin for pin in pins if pin not in moved and pin[0] != "PIN" and pin not in avoided]
            # A pin with an M2 shape (a flip-flop's D or SI) takes the new
            # branch on M2, with no second V1 beside the kept one.
            on_m2 = [pin for pin in kept if any(shape[0] == "M2" for shape in layout.pin_shapes(*pin, library))]
            centre = [sum(v) / len(v) for v in zip(*[layout.pin_shapes(i, p, library)[0][1:3] for i, p in new_pins])]
            anchor = min(on_m2 or kept, key=lambda pin: sum(abs(a - b) for a, b in
                                                            zip(layout.pin_shapes(*pin, library)[0][1:3], centre)))
            if not on_m2:
                print(f"prepare: {name} has no kept pin on M2, joined at {anchor[0]}/{anchor[1]}")
            pins = new_pins + [anchor]
        scratch_pins[name] = pins
        for instance, pin in pins:
            for shape in layout.pin_shapes(instance, pin, library):
                box = shape[1:]
                region = box if region is None else (min(region[0], box[0]), min(region[1], box[1]),
                                                     max(region[2], box[2]), max(region[3], box[3]))
    region = (region[0] - args.margin, region[1] - args.margin, region[2] + args.margin, region[3] + args.margin)

    # Held wires: every net's shapes in the region
    held = open(args.held, "w")
    count = 0
    for name, net in layout.nets.items():
        for element in net.elements:
            shapes = layout.shapes(net, element, library)
            if not any(shape[1] <= region[2] and shape[3] >= region[0] and shape[2] <= region[3]
                       and shape[4] >= region[1] for shape in shapes):
                continue
            for item in layout.items(net, element, library):
                held.write(f"{name} {' '.join(str(v) for v in item)}\n")
                count += 1
    held.close()

    # Scratch layout: every cell, the changed nets alone and unrouted
    scratch_nets = []
    saved = {}
    for name in changed:
        saved[name] = (layout.nets[name].elements, layout.nets[name].pins)
        layout.nets[name].elements = []
        layout.nets[name].pins = scratch_pins[name]
        scratch_nets.append(name)
    layout.write(args.scratch, scratch_nets)
    for name in changed:
        layout.nets[name].elements, layout.nets[name].pins = saved[name]
    layout.write(args.patched)
    with open(args.held + ".nets", "w") as out:
        for name in changed:
            kind = "new" if name in new else ("cut" if name in lost else "joined")
            anchor = "full" if len(scratch_pins[name]) == len(layout.nets[name].pins) else "anchor"
            out.write(f"{name} {kind} {anchor}\n")
    print(f"prepare: {len(changed)} nets changed ({len(new)} new, {len(lost)} losing pins, "
          f"{len(gained - lost)} gaining only), {count} held shapes in "
          f"({region[0] / 1000:.1f} {region[1] / 1000:.1f}) ({region[2] / 1000:.1f} {region[3] / 1000:.1f}) um")
    return 0


# A new via that stands diagonally within this distance of a kept via of
# the same net on the same cut layer can break the kit's corner-to-corner cut
# rule (V1.S.2, 23 nm), which the router does not know (run 901). Vias in
# line on one track pitch or more keep the cut spacing.
NEAR_VIA = 60
CUT_SIZE = 18
CUT_SPACING = 18


def via_points(layout, net, elements, library):
    points = []
    for element in elements:
        for item in layout.items(net, element, library):
            if item[0] == "via":
                cut = next(shape[0] for shape in layout.via_shapes(item[1], 0, 0, library)
                           if shape[0].startswith("V"))
                points.append((cut, item[2], item[3]))
    return points


def splice_step(args, library):
    patched = Layout(args.patched)
    routed = Layout(args.routed)
    names = [line.split()[0] for line in open(args.nets) if line.strip()]
    faults = []
    for name in names:
        if name not in routed.nets:
            print(f"splice: FAIL {name} is not in the routed DEF")
            return 1
        wires = routed.nets[name].elements
        if not wires:
            print(f"splice: FAIL {name} has no wire in the routed DEF")
            return 1
        net = patched.nets[name]
        kept = via_points(patched, net, net.elements, library)
        for cut, x, y in via_points(routed, routed.nets[name], wires, library):
            for kept_cut, kept_x, kept_y in kept:
                dx, dy = abs(x - kept_x), abs(y - kept_y)
                in_line = (dx == 0 and dy >= CUT_SIZE + CUT_SPACING) or (dy == 0 and dx >= CUT_SIZE + CUT_SPACING)
                if cut == kept_cut and (dx, dy) != (0, 0) and not in_line and dx < NEAR_VIA and dy < NEAR_VIA:
                    faults.append(f"{name}: new {cut} at ({x / 1000:.3f}, {y / 1000:.3f}) beside a kept one "
                                  f"at ({kept_x / 1000:.3f}, {kept_y / 1000:.3f})")
        net.elements = net.elements + wires
    for fault in faults:
        print(f"splice: FAIL {fault}")
    if faults:
        print(f"splice: FAIL {len(faults)} new vias beside kept vias of their nets, no DEF written")
        return 1
    patched.write(args.out)
    print(f"splice: {len(names)} nets routed into {args.out}, no new via beside a kept one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
