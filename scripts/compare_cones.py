#!/usr/bin/env python3
# ============================================================================
# compare_cones.py - register input cones of two gate netlists compared
# ============================================================================

import argparse
import fnmatch
import glob
import gzip
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fake)")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Output pin functions and pin directions of each cell."""
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def python_expression(function):
    """A Liberty function as a bit-parallel Python expression over p[PIN]:
    ! binds tightest, then & (or *, or a space), then ^, then | (or +)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&^+|()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = alternation()
            if take() != ")":
                raise ValueError(f"unbalanced function {function}")
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = f"p['{token}']"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms) if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def alternation():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    expression = alternation()
    if position != len(tokens):
        raise ValueError(f"unread function {function}")
    return expression


def read_netlist(path):
    """Instances (cell, pin -> net) and the nets' drivers."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for cell, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[name.lstrip("\\").strip()] = (cell, pins)
    assigns = dict((left.strip(), right.strip()) for left, right in
                   re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", text))
    return instances, assigns


class Netlist:
    def __init__(self, path, cells):
        self.instances, self.assigns = read_netlist(path)
        self.cells = cells
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            kind = cells.get(cell)
            if kind is None:
                continue
            for pin, net in pins.items():
                if kind.get(pin, ("", None))[0] == "output":
                    self.driver[net] = (name, pin)

    def evaluate(self, net, values, mask, memo):
        """Bit-parallel value of a net; registers and ports come from values."""
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return mask
        if net in self.assigns:
            result = self.evaluate(self.assigns[net], values, mask, memo)
            memo[net] = result
            return result
        source = self.driver.get(net)
        if source is None:
            key = "port:" + net
            values.setdefault(key, None)
            result = values[key] if values[key] is not None else 0
            memo[net] = result
            return result
        name, pin = source
        cell, pins = self.instances[name]
        if SEQUENTIAL.match(cell):
            key = "reg:" + name
            values.setdefault(key, None)
            state = values[key] if values[key] is not None else 0
            result = state if pin in ("Q", "QD") else mask ^ state
            memo[net] = result
            return result
        function = self.cells[cell][pin][1]
        if function is None:
            raise ValueError(f"{cell}/{pin} has no function")
        inputs = {}
        for input_pin in set(re.findall(r"[A-Za-z_]\w*", function)):
            inputs[input_pin] = self.evaluate(pins[input_pin], values, mask, memo)
        result = eval(python_expression(function), {"MASK": mask, "p": inputs}) & mask
        memo[net] = result
        return result

    def cone(self, net, seen=None):
        """Combinational cells behind a net."""
        seen = set() if seen is None else seen
        source = self.driver.get(self.assigns.get(net, net))
        if source is None or source[0] in seen:
            return seen
        cell, pins = self.instances[source[0]]
        if SEQUENTIAL.match(cell):
            return seen
        seen.add(source[0])
        function = self.cells[cell][source[1]][1] or ""
        for input_pin in set(re.findall(r"[A-Za-z_]\w*", function)):
            self.cone(pins[input_pin], seen)
        return seen


def main():
    parser = argparse.ArgumentParser(description="compare the input cones of registers in two gate netlists")
    parser.add_argument("--old", required=True, help="netlist as built")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files or globs")
    parser.add_argument("--registers", required=True, help="register instances, * as wildcard")
    parser.add_argument("--vectors", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect", metavar="NAMES",
                        help="comma-separated registers that must differ; every other one must not")
    args = parser.parse_args()

    paths = [path for pattern in args.lib for path in sorted(glob.glob(pattern))]
    if not paths:
        print("compare cones: FAIL no Liberty file")
        return 1
    cells = read_liberty(paths)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    names = sorted(name for name in new.instances if fnmatch.fnmatchcase(name, args.registers))
    if not names:
        print(f"compare cones: FAIL no register matches {args.registers}")
        return 1
    missing = [name for name in names if name not in old.instances]
    if missing:
        print(f"compare cones: FAIL {len(missing)} registers of the new netlist are not in the old, first {missing[0]}")
        return 1

    # Leaves drawn in three densities, so that wide AND and NOR terms
    # (a part of 16'h8000, say) occur as often as random ones
    rng = random.Random(args.seed)
    width = args.vectors
    mask = (1 << width) - 1
    leaves = {}
    for netlist in (old, new):
        for name in names:
            netlist.evaluate(netlist.instances[name][1]["D"], leaves, mask, {})
    dense = width // 3
    for key in sorted(leaves):
        low = sum(1 << bit for bit in range(dense) if rng.random() < 1 / 32)
        middle = rng.getrandbits(width - 2 * dense) << dense
        high = sum(1 << bit for bit in range(width - dense, width) if rng.random() < 31 / 32)
        leaves[key] = low | middle | high

    differing = 0
    counts = {}
    print(f"{'register':40s} {'old cells':>9s} {'new cells':>9s} {'vectors differing':>17s}")
    for name in names:
        old_value = old.evaluate(old.instances[name][1]["D"], leaves, mask, {})
        new_value = new.evaluate(new.instances[name][1]["D"], leaves, mask, {})
        difference = old_value ^ new_value
        count = bin(difference).count("1")
        counts[name] = count
        print(f"{name:40s} {len(old.cone(old.instances[name][1]['D'])):9d} "
              f"{len(new.cone(new.instances[name][1]['D'])):9d} {count:17d}")
        if count:
            differing += 1
            rises = bin(difference & new_value).count("1")
            print(f"    old 0 -> new 1 on {rises}, old 1 -> new 0 on {count - rises}")
            vector = (difference & -difference).bit_length() - 1
            ones = sorted(key for key, value in leaves.items() if (value >> vector) & 1)
            print(f"    first differing vector, leaves at 1: {' '.join(ones)}")
    print(f"compare cones: {differing} of {len(names)} registers differ on {width} vectors, "
          f"{len(leaves)} leaves")
    if args.expect is not None:
        expected = {name for name in args.expect.split(",") if name}
        found = {name for name, count in counts.items() if count}
        if found != expected:
            print(f"compare cones: FAIL differing registers {sorted(found) or 'none'}, "
                  f"expected {sorted(expected) or 'none'}")
            return 1
        print(f"compare cones: PASS the differing registers are {sorted(found) or 'none'}, as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
