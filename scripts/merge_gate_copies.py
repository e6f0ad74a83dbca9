#!/usr/bin/env python3
# ============================================================================
# merge_gate_copies.py - split clock gate copies merged onto their gate
# ============================================================================

"""Write a copy of a flat gate netlist in which the copies GATE_splitN of
each named clock gate are removed and their loads hang on the gate's own
output net. Exit 1, with one line naming the reason, when a copy is not the
same clock gate as its gate on the same inputs."""

import argparse
import os
import re
import sys

KIT = r"_ASAP7_75t_(?:L|R|SL|SRAM)"
BUFFER = re.compile(rf"BUFx\w+{KIT}")
INVERTER = re.compile(rf"INVx\w+{KIT}")
CLOCK_GATE = re.compile(rf"ICGx\w+{KIT}")
FLIP_FLOP = re.compile(rf"(?:DFF|SDF)\w+{KIT}")
GATE_PINS = ("CLK", "ENA", "SE", "GCLK")
OUTPUT_PINS = ("Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L")

TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.X | re.S)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class Refusal(Exception):
    pass


class Ref:
    """One bit of a connection, with the text span that names it."""

    def __init__(self, key, start, end, whole=False):
        self.key = key
        self.start = start
        self.end = end
        self.whole = whole


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}

    def net(self, pin):
        """The one net on a single-bit pin, or None."""
        refs = self.pins.get(pin)
        if not refs or len(refs) != 1 or refs[0].key is None:
            return None
        return refs[0].key


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        self.ports = {}
        self.vectors = {}
        self.wires = []
        self.instances = []
        self.assigns = []
        self.modules = 0
        self.endmodule = None
        self.tokenize()
        self.position = 0
        self.parse()
        self.by_name = {instance.name: instance for instance in self.instances}
        if len(self.by_name) != len(self.instances):
            raise Refusal("two instances share a name")
        self.connections = {}
        for instance in self.instances:
            for pin, refs in instance.pins.items():
                for index, ref in enumerate(refs):
                    if ref.key is not None:
                        bit = len(refs) - 1 - index if len(refs) > 1 else None
                        self.connections.setdefault(ref.key, []).append((instance, pin, bit))
        self.assigned = set()
        for refs in self.assigns:
            self.assigned.update(ref.key for ref in refs if ref.key is not None)

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def tokenize(self):
        end = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != end:
                raise Refusal(f"unparsed text at line {self.line(end)}")
            end = match.end()
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                self.tokens.append((kind, match.group(), match.start(), match.end()))
        if end != len(self.text):
            raise Refusal(f"unparsed text at line {self.line(end)}")

    # Token stream
    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else (None, None, len(self.text), len(self.text))

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise Refusal("the netlist ends inside a statement")
        if expected is not None and token[1] != expected:
            raise Refusal(f"'{expected}' expected at line {self.line(token[2])}, found '{token[1]}'")
        self.position += 1
        return token

    def identifier(self):
        kind, text, start, _ = self.take()
        if kind == "name":
            return text
        if kind == "escaped":
            return text[1:]
        raise Refusal(f"a name expected at line {self.line(start)}, found '{text}'")

    def net_base(self):
        """Key base of a net name: escaped names that need no escape are plain."""
        kind, text, start, _ = self.take()
        if kind == "name":
            return text
        if kind == "escaped":
            return text[1:] if SIMPLE.fullmatch(text[1:]) else text
        raise Refusal(f"a net expected at line {self.line(start)}, found '{text}'")

    # Statements
    def parse(self):
        while self.peek()[0] is not None:
            kind, text, start, _ = self.peek()
            if text == "module":
                self.modules += 1
                if self.modules > 1:
                    raise Refusal("more than one module: a flat netlist is expected")
                self.take()
                self.identifier()
                if self.peek()[1] == "(":
                    self.skip_to(")")
                self.take(";")
            elif text == "endmodule":
                self.endmodule = start
                self.take()
            elif text in ("input", "output", "inout", "wire"):
                self.declaration()
            elif text == "assign":
                self.assignment()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                raise Refusal(f"unexpected '{text}' at line {self.line(start)}")
        if self.modules != 1 or self.endmodule is None:
            raise Refusal("no complete module in the netlist")

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def declaration(self):
        _, keyword, start, _ = self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            width = (high, low)
        names = []
        while True:
            base = self.net_base()
            names.append(base)
            if width:
                self.vectors[base] = width
            if keyword != "wire":
                for key in self.bits(base):
                    self.ports[key] = keyword
            if self.peek()[1] == ",":
                self.take(",")
                continue
            end = self.take(";")[3]
            break
        if keyword == "wire":
            self.wires.append((names, start, end))

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        self.assigns.append(left + right)

    def instance(self):
        _, cell, start, _ = self.take()
        if self.peek()[1] == "#":
            raise Refusal(f"parameters on {cell} at line {self.line(start)}")
        instance = Instance(cell, self.identifier(), start, None)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise Refusal(f"connection by position at line {self.line(self.peek()[2])}")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            refs = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if pin in instance.pins:
                raise Refusal(f"pin {pin} of {instance.name} connected twice")
            instance.pins[pin] = refs
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        instance.end = self.take(";")[3]
        self.instances.append(instance)

    def expression(self):
        """Bits of a connection, most significant first; None for a constant bit."""
        kind, text, start, end = self.peek()
        if text == "{":
            self.take("{")
            refs = []
            while True:
                refs += self.expression()
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return refs
        if kind == "number":
            self.take()
            size = re.match(r"(\d*)'", text)
            width = int(size.group(1)) if size and size.group(1) else 1
            return [Ref(None, start, end) for _ in range(width)]
        base = self.net_base()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                end = self.take("]")[3]
                step = 1 if high >= low else -1
                return [Ref(f"{base} [{bit}]", start, end, True) for bit in range(high, low - step, -step)]
            end = self.take("]")[3]
            return [Ref(f"{base} [{high}]", start, end)]
        if base in self.vectors:
            return [Ref(key, start, end, True) for key in self.bits(base)]
        return [Ref(base, start, end)]

    def bits(self, base):
        if base not in self.vectors:
            return [base]
        high, low = self.vectors[base]
        step = 1 if high >= low else -1
        return [f"{base} [{bit}]" for bit in range(high, low - step, -step)]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def driver_text(netlist, net):
    if netlist.ports.get(net) == "input":
        return "the input port"
    for instance, pin, _ in netlist.connections.get(net, []):
        if pin in OUTPUT_PINS:
            return f"driven by {instance.cell} {instance.name}"
    return "no known driver"


def source(netlist, net, inverters):
    """The net reached back through buffers (and inverters where allowed),
    with the number of inversions on the way."""
    seen = set()
    inversions = 0
    while True:
        if net in seen:
            raise Refusal(f"a loop of buffers through {net}")
        seen.add(net)
        if net in netlist.assigned:
            raise Refusal(f"net {net} is in an assign statement")
        drivers = [(instance, pin) for instance, pin, _ in netlist.connections.get(net, [])
                   if pin == "Y" and (BUFFER.fullmatch(instance.cell) or INVERTER.fullmatch(instance.cell))]
        if len(drivers) > 1 or (drivers and netlist.ports.get(net) == "input"):
            raise Refusal(f"net {net} has more than one driver")
        if not drivers:
            return net, inversions
        instance = drivers[0][0]
        if INVERTER.fullmatch(instance.cell):
            if not inverters:
                return net, inversions
            inversions += 1
        upstream = instance.net("A")
        if upstream is None:
            raise Refusal(f"{instance.cell} {instance.name} has no net on A")
        net = upstream


def check_cell(netlist, instance, role):
    if not CLOCK_GATE.fullmatch(instance.cell):
        raise Refusal(f"{role} {instance.name} is {instance.cell}, not a clock gate of the kit's ICG family")
    if sorted(instance.pins) != sorted(GATE_PINS):
        raise Refusal(f"{role} {instance.name} has pins {', '.join(sorted(instance.pins))}, "
                      f"not {', '.join(GATE_PINS)}")
    for pin in GATE_PINS:
        if instance.net(pin) is None:
            raise Refusal(f"{role} {instance.name} has no single net on {pin}")


def clock_loads(netlist, copy, net):
    """Loads on a copy's output net, each a register clock pin or a buffer
    whose own loads are the same; returns the direct loads and the registers."""
    direct = [(instance, pin) for instance, pin, _ in netlist.connections[net]
              if not (instance is copy and pin == "GCLK")]
    registers = 0
    pending = [(net, copy, "GCLK")]
    seen = set()
    while pending:
        current, driver, driver_pin = pending.pop()
        if current in seen:
            raise Refusal(f"a loop of buffers below {copy.name} through {current}")
        seen.add(current)
        if current in netlist.ports:
            raise Refusal(f"copy {copy.name} drives the port {current}")
        if current in netlist.assigned:
            raise Refusal(f"copy {copy.name} drives {current}, which is in an assign statement")
        for instance, pin, _ in netlist.connections[current]:
            if instance is driver and pin == driver_pin:
                continue
            if FLIP_FLOP.fullmatch(instance.cell) and pin == "CLK":
                registers += 1
            elif BUFFER.fullmatch(instance.cell) and pin == "A":
                below = instance.net("Y")
                if below is None:
                    raise Refusal(f"buffer {instance.name} below {copy.name} has no net on Y")
                pending.append((below, instance, "Y"))
            else:
                raise Refusal(f"copy {copy.name} drives pin {pin} of {instance.cell} {instance.name}, "
                              f"neither a register clock pin nor a buffer")
    return direct, registers


def copies_of(netlist, name):
    pattern = re.compile(re.escape(name) + r"_split([1-9][0-9]*)")
    found = []
    for instance in netlist.instances:
        match = pattern.fullmatch(instance.name)
        if match:
            found.append((int(match.group(1)), instance))
    return [instance for _, instance in sorted(found, key=lambda pair: pair[0])]


def plan(netlist, names):
    """Checks every copy of every gate; returns what the merge changes."""
    merges = []
    every_copy = set()
    if len(set(names)) != len(names):
        raise Refusal("a gate is named twice")
    for name in names:
        gate = netlist.by_name.get(name)
        if gate is None:
            raise Refusal(f"no instance {name} in the netlist")
        if name in every_copy:
            raise Refusal(f"{name} is itself a copy of a gate named before it")
        check_cell(netlist, gate, "gate")
        copies = copies_of(netlist, name)
        if not copies:
            raise Refusal(f"gate {name} has no copies (no instance {name}_splitN)")
        roots = {pin: source(netlist, gate.net(pin), pin != "CLK") for pin in ("CLK", "ENA", "SE")}
        target = gate.net("GCLK")
        if target in netlist.ports or target in netlist.assigned:
            raise Refusal(f"the output net {target} of gate {name} is a port or assigned")
        outputs = {}
        for copy in copies:
            check_cell(netlist, copy, "copy")
            for pin in ("CLK", "ENA", "SE"):
                net = copy.net(pin)
                root, inversions = source(netlist, net, pin != "CLK")
                gate_root, gate_inversions = roots[pin]
                if root != gate_root:
                    path = "non-inverting clock buffers" if pin == "CLK" else "buffers and inverters"
                    raise Refusal(f"copy {copy.name}: {pin} reaches {root} ({driver_text(netlist, root)}) "
                                  f"through {path}, the gate's {pin} reaches {gate_root}")
                if inversions % 2 != gate_inversions % 2:
                    raise Refusal(f"copy {copy.name}: {pin} reaches {root} with the opposite polarity "
                                  f"to the gate's ({inversions} inverters against {gate_inversions})")
            output = copy.net("GCLK")
            if output == target or output in outputs.values():
                raise Refusal(f"copy {copy.name} shares the output net {output}")
            direct, registers = clock_loads(netlist, copy, output)
            if not direct:
                raise Refusal(f"copy {copy.name} drives nothing")
            outputs[copy.name] = output
            every_copy.add(copy.name)
            merges.append({"gate": gate, "copy": copy, "net": output, "target": target,
                           "loads": len(direct), "registers": registers, "roots": roots})
    return merges


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

def whole_lines(text, start, end):
    """Widens a span to whole lines when nothing else stands on them."""
    line_start = text.rfind("\n", 0, start) + 1
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 else line_end + 1
    if text[line_start:start].strip() or text[end:line_end].strip():
        return start, end
    return line_start, line_end


def ref_text(netlist, refs):
    """The text that names a single-bit connection, safe to put before ')'."""
    text = netlist.text[refs[0].start:refs[0].end]
    return text + " " if text.startswith("\\") and not text.endswith("]") else text


def merge(netlist, merges):
    edits = []
    removed = {item["copy"].name for item in merges}
    renamed = {item["net"]: ref_text(netlist, item["gate"].pins["GCLK"]) for item in merges}
    for item in merges:
        edits.append(whole_lines(netlist.text, item["copy"].start, item["copy"].end) + ("",))
    for instance in netlist.instances:
        if instance.name in removed:
            continue
        for refs in instance.pins.values():
            for ref in refs:
                if ref.key in renamed:
                    if ref.whole:
                        raise Refusal(f"net {ref.key} is reached through a vector on {instance.name}")
                    edits.append((ref.start, ref.end, renamed[ref.key]))
    for names, start, end in netlist.wires:
        if all(name in renamed for name in names):
            edits.append(whole_lines(netlist.text, start, end) + ("",))

    # Buffers whose only load was a copy's input stay in place.
    idle = set()
    for item in merges:
        for pin in ("CLK", "ENA", "SE"):
            net = item["copy"].net(pin)
            remaining = [(instance, name) for instance, name, _ in netlist.connections[net]
                         if instance.name not in removed]
            drivers = [instance for instance, name in remaining if name == "Y"]
            if len(remaining) == 1 and drivers:
                idle.add(drivers[0].name)

    pieces = []
    position = 0
    for start, end, replacement in sorted(edits):
        if start < position:
            raise Refusal("overlapping edits")
        pieces.append(netlist.text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(netlist.text[position:])
    return "".join(pieces), idle


def verify(netlist, text, merges):
    """Reads the merged netlist back: no copy, no copy net, every load moved."""
    merged = Netlist(text)
    for item in merges:
        if item["copy"].name in merged.by_name:
            raise Refusal(f"copy {item['copy'].name} is still in the merged netlist")
        if item["net"] in merged.connections:
            raise Refusal(f"net {item['net']} is still connected in the merged netlist")
    for target in {item["target"] for item in merges}:
        moved = sum(item["loads"] for item in merges if item["target"] == target)
        before = len(netlist.connections[target])
        after = len(merged.connections.get(target, []))
        if after != before + moved:
            raise Refusal(f"net {target} holds {after} pins after the merge, {before + moved} expected")


# ----------------------------------------------------------------------------
# Broken netlists for the self-test
# ----------------------------------------------------------------------------

def splice(text, edits):
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def write_broken(netlist, names, folder):
    """Netlists that must be refused, each with one copy broken in one way."""
    name = names[0]
    gate = netlist.by_name.get(name)
    copies = copies_of(netlist, name) if gate else []
    if not copies:
        raise Refusal(f"gate {name} has no copies to break")
    copy = copies[-1]
    text = netlist.text
    family = {gate.name} | {instance.name for instance in copies}
    others = [instance for instance in netlist.instances
              if CLOCK_GATE.fullmatch(instance.cell) and instance.name not in family
              and instance.net("ENA") and instance.net("GCLK")]
    enable_root = source(netlist, gate.net("ENA"), True)[0]
    other = next((instance for instance in others
                  if source(netlist, instance.net("ENA"), True)[0] != enable_root), None)
    if other is None:
        raise Refusal("no other clock gate with another enable to break with")
    register = None
    pending = [copy.net("GCLK")]
    while pending and register is None:
        for instance, pin, _ in netlist.connections[pending.pop()]:
            if FLIP_FLOP.fullmatch(instance.cell) and pin == "CLK" and instance.net("D"):
                register = instance
                break
            if BUFFER.fullmatch(instance.cell) and pin == "A":
                pending.append(instance.net("Y"))
    if register is None:
        raise Refusal(f"copy {copy.name} clocks no register with a D pin")
    wire_end = netlist.wires[-1][2]

    def pin_span(instance, pin):
        ref = instance.pins[pin][0]
        return ref.start, ref.end

    def inverted(pin):
        net_text = ref_text(netlist, copy.pins[pin])
        return [(wire_end, wire_end, "\n wire merge_break_net;"),
                (netlist.endmodule, netlist.endmodule,
                 f" INVx1_ASAP7_75t_L merge_break_inverter (.A({net_text}),\n    .Y(merge_break_net));\n"),
                pin_span(copy, pin) + ("merge_break_net",)]

    connections = ",\n    ".join(f".{new}({ref_text(netlist, copy.pins[old])})"
                                   for new, old in (("A", "CLK"), ("B", "ENA"), ("Y", "GCLK")))
    broken = {
        "enable": [pin_span(copy, "ENA") + (ref_text(netlist, other.pins["ENA"]),)],
        "polarity": inverted("ENA"),
        "test": [pin_span(copy, "SE") + (ref_text(netlist, gate.pins["ENA"]),)],
        "clock": [pin_span(copy, "CLK") + (ref_text(netlist, other.pins["GCLK"]),)],
        "inverted": inverted("CLK"),
        "cell": [(copy.start, copy.end,
                  f"AND2x2_ASAP7_75t_L {text[copy.start:copy.end].split(None, 2)[1]} ({connections});")],
        "load": [pin_span(register, "D") + (ref_text(netlist, copy.pins["GCLK"]),)],
    }
    os.makedirs(folder, exist_ok=True)
    for fault, edits in broken.items():
        with open(os.path.join(folder, f"{fault}.v"), "w") as handle:
            handle.write(splice(text, edits))
    print(f"merge gate copies: {len(broken)} broken netlists written to {folder}, each breaking copy "
          f"{copy.name} ({', '.join(broken)}); other gate {other.name}, register {register.name}")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def count(number, noun, plural=None):
    return f"{number} {noun if number == 1 else plural or noun + 's'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate netlist")
    parser.add_argument("output", help="merged netlist, or the folder of broken netlists with --break")
    parser.add_argument("gates", nargs="+", help="instance names of the split gates")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="write broken netlists for the self-test into OUTPUT, and merge nothing")
    args = parser.parse_args()
    names = [name.strip().lstrip("\\") for name in args.gates]

    if not args.broken and os.path.exists(args.output):
        os.remove(args.output)
    try:
        with open(args.netlist) as handle:
            netlist = Netlist(handle.read())
        if args.broken:
            return write_broken(netlist, names, args.output)
        merges = plan(netlist, names)
        text, idle = merge(netlist, merges)
        verify(netlist, text, merges)
    except OSError as error:
        print(f"merge gate copies: REFUSED, {error}")
        return 1
    except Refusal as refusal:
        print(f"merge gate copies: REFUSED, {refusal}")
        return 1

    header = [f"// Clock gate copies merged by scripts/merge_gate_copies.py from {os.path.abspath(args.netlist)}"]
    for name in names:
        items = [item for item in merges if item["gate"].name == name]
        roots = items[0]["roots"]
        header.append(f"// {name}: {len(items)} copies, {sum(item['loads'] for item in items)} loads moved "
                      f"onto {items[0]['target']}; CLK from {roots['CLK'][0]}, ENA from {roots['ENA'][0]} "
                      f"({count(roots['ENA'][1], 'inverter')}), SE from {roots['SE'][0]} "
                      f"({count(roots['SE'][1], 'inverter')})")
    temporary = args.output + ".partial"
    with open(temporary, "w") as handle:
        handle.write("\n".join(header) + "\n" + text)
    os.replace(temporary, args.output)

    cells = sorted({item["copy"].cell for item in merges} | {item["gate"].cell for item in merges})
    print(f"merge gate copies: {count(len(names), 'gate')}, {count(len(merges), 'copy', 'copies')} merged, "
          f"{count(sum(item['loads'] for item in merges), 'load')} moved "
          f"({count(sum(item['registers'] for item in merges), 'register')}), "
          f"{count(len(idle), 'buffer or inverter', 'buffers or inverters')} left without loads and kept, cells {', '.join(cells)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
