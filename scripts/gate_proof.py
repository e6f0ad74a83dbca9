#!/usr/bin/env python3
# ============================================================================
# gate_proof.py - release 1.6 registers proved against release 1.5
# ============================================================================
"""Prove every register of release 1.6 equal to its register in release 1.5,
one next-state function at a time, with every register as a cut point."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TOP = "penkridge_cfr"
GATE_CELL = "ICGx1_ASAP7_75t_L"
MACROS = ("fakeram7_256x32", "fakeram7_64x28", "fakeregfile_128x64", "fakeregfile_64x64")

# Each macro pin is compared in the cycles in which the macro's model
# samples it, given by the pins below (a clock pin stands for its gate's
# enable). Write data counts only under its mask.
SAMPLED = {
    "clk": (), "ce_in": ("clk",), "we_in": ("clk", "ce_in"), "addr_in": ("clk", "ce_in"),
    "wd_in": ("clk", "ce_in", "we_in"),
    "rclk": (), "ren_in": ("rclk",), "raddr_in": ("rclk", "ren_in"),
    "wclk": (), "wen_in": ("wclk",), "waddr_in": ("wclk", "wen_in"), "wmask_in": ("wclk", "wen_in"),
    "wdata_in": ("wclk", "wen_in"),
}
BANK_COLUMNS = ("unit", "register", "reader condition", "kind", "gate")

# The write queue's head counts modulo six. Release 1.6 selects entry 0 for
# heads 6 and 7, where release 1.5 read past the array, so the proof takes
# the head below six as a constraint. The assertion queue_head_in_range
# covers it in every simulation.
QUEUE_HEAD = "u_solver.queue_head"
QUEUE_DEPTH = 6


class Fault(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def binary(value, width=32):
    return format(value, f"0{width}b")


# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

def design_files(design, rtl=None):
    with open(os.path.join(ROOT, design)) as handle:
        files = json.load(handle)["files"]
    if rtl:
        files = [os.path.join(rtl, os.path.basename(path)) for path in files]
    files = [os.path.join(ROOT, path) for path in files]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise Fault(f"missing RTL {' '.join(missing)} (make r15-rtl r16-rtl)")
    return files


def elaborate(files, work, label):
    """Flat netlist after proc, with the gate cell and the macros as boxes."""
    macros = sorted(os.path.join(ROOT, "macros", name) for name in os.listdir(os.path.join(ROOT, "macros"))
                    if name.endswith(".v"))
    netlist = os.path.join(work, f"{label}.json")
    script = os.path.join(work, f"{label}.ys")
    with open(script, "w") as handle:
        handle.write(f"# Written by scripts/gate_proof.py for {label}\n")
        handle.write(f"read_verilog -lib {' '.join(macros)}\n")
        # assertions stay, so that the registers that only they read are kept
        handle.write(f"read_slang --no-implicit-memories --top {TOP} {' '.join(files)}\n")
        handle.write(f"hierarchy -top {TOP}\n")
        handle.write("proc\n")
        handle.write("flatten\n")
        # proc turns a constant case table into a ROM
        handle.write("memory_collect\n")
        handle.write("memory_map\n")
        handle.write("opt_clean\n")
        handle.write(f"write_json {netlist}\n")
    run_yosys(script, os.path.join(work, f"{label}.log"))
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    if TOP not in modules:
        raise Fault(f"{label}: no module {TOP} in {netlist}")
    return modules[TOP]


def run_yosys(script, log):
    status = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp")).returncode
    if status != 0:
        raise Fault(f"Yosys stopped with exit {status} on {script}, see {log}")


# ----------------------------------------------------------------------------
# Next-state model
# ----------------------------------------------------------------------------

class Model:
    """One release as a combinational step: the registers' outputs, the
    ports and the macros' outputs go in, the registers' next states, the
    ports and the macros' pins come out."""

    def __init__(self, module, label, readers=()):
        self.label = label
        self.cells = {}
        self.inputs = {}
        self.outputs = {}
        self.registers = {}
        self.gates = {}
        self.top = 0
        ports = module["ports"]
        for port in ("clk", "scan_en"):
            if port not in ports or len(ports[port]["bits"]) != 1:
                raise Fault(f"{label}: no one-bit port {port}")
        clock = ports["clk"]["bits"][0]
        scan = ports["scan_en"]["bits"][0]
        for item in list(module["cells"].values()) + list(module["netnames"].values()):
            for bits in item["connections"].values() if "connections" in item else [item["bits"]]:
                self.top = max([self.top] + [bit for bit in bits if isinstance(bit, int)])

        # clock gates: the gated clock and the enable it stands for
        for name, cell in module["cells"].items():
            if cell["type"] != GATE_CELL:
                continue
            pins = cell["connections"]
            gate = name[:-len(".u_icg")] if name.endswith(".u_icg") else name
            if pins["CLK"] != [clock]:
                raise Fault(f"{label}: gate {gate} hangs from {pins['CLK']}, not from clk")
            if pins["SE"] != [scan]:
                raise Fault(f"{label}: gate {gate} has SE on {pins['SE']}, not on scan_en")
            self.gates[pins["GCLK"][0]] = (gate, pins["ENA"][0])

        for name, port in ports.items():
            if name == "clk":
                continue
            key = f"port:{name}"
            (self.inputs if port["direction"] == "input" else self.outputs)[key] = list(port["bits"])

        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind in (GATE_CELL, "$check", "$print"):
                continue
            if kind in MACROS:
                self.macro(name, cell, clock)
            elif kind == "$dff":
                self.flop(name, cell, clock)
            elif kind.startswith("$") and not any(word in kind for word in ("dff", "latch", "mem", "sr")):
                for pin, bits in pins.items():
                    if cell["port_directions"][pin] == "input":
                        for bit in bits:
                            if bit == clock or bit in self.gates:
                                raise Fault(f"{label}: cell {name} ({kind}) reads a clock as data")
                self.cells[name] = cell
            else:
                raise Fault(f"{label}: cell {name} of kind {kind} has no place in the proof")
        for name in readers:
            if name not in module["netnames"]:
                raise Fault(f"{label}: reader condition {name} was not kept")
            self.outputs[f"reader:{name}"] = list(module["netnames"][name]["bits"])
        self.driven = {bit for cell in self.cells.values() for pin, bits in cell["connections"].items()
                       if cell["port_directions"][pin] == "output" for bit in bits}
        inputs = {bit for bits in self.inputs.values() for bit in bits}
        self.undriven = sorted({bit for cell in self.cells.values() for bits in cell["connections"].values()
                                for bit in bits if isinstance(bit, int)} - self.driven - inputs)

    def fresh(self):
        self.top += 1
        return self.top

    def clock_enable(self, bit, where, clock):
        if bit == clock:
            return None, None
        if bit in self.gates:
            return self.gates[bit]
        raise Fault(f"{self.label}: {where} is clocked by neither clk nor a clock gate")

    def flop(self, name, cell, clock):
        if not name.startswith("$driver$") or "$" in name[len("$driver$"):]:
            raise Fault(f"{self.label}: flip-flop {name} is not named after a register")
        if cell["parameters"]["CLK_POLARITY"].lstrip("0") != "1":
            raise Fault(f"{self.label}: flip-flop {name} takes the falling edge")
        register = name[len("$driver$"):]
        pins = cell["connections"]
        gate, enable = self.clock_enable(pins["CLK"][0], f"flip-flop {register}", clock)
        q = list(pins["Q"])
        d = list(pins["D"])
        if not all(isinstance(bit, int) for bit in q):
            raise Fault(f"{self.label}: flip-flop {register} drives a constant")
        if enable is not None:
            # exactly the gate cell's function with scan_en at 0: the flop
            # keeps its value in every cycle in which the enable is low
            hold = [self.fresh() for _ in q]
            self.cells[f"$gate_hold${register}"] = {
                "type": "$mux",
                "parameters": {"WIDTH": binary(len(q))},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": q, "B": d, "S": [enable], "Y": hold},
            }
            d = hold
        self.inputs[f"reg:{register}"] = q
        self.outputs[f"reg:{register}"] = d
        self.registers[register] = {"width": len(q), "gate": gate}

    def macro(self, name, cell, clock):
        pins = cell["connections"]
        directions = cell["port_directions"]
        clocks = [pin for pin in pins if pin in ("clk", "rclk", "wclk")]
        for pin in clocks:
            gate, enable = self.clock_enable(pins[pin][0], f"macro pin {name}.{pin}", clock)
            self.outputs[f"macro:{name}.{pin}"] = ["1"] if enable is None else [enable]
        for pin, bits in pins.items():
            if pin not in SAMPLED and directions[pin] == "input":
                raise Fault(f"{self.label}: macro pin {name}.{pin} has no sampling rule")
            if pin in clocks:
                continue
            key = f"macro:{name}.{pin}"
            (self.inputs if directions[pin] == "output" else self.outputs)[key] = list(bits)


# ----------------------------------------------------------------------------
# Bank table
# ----------------------------------------------------------------------------

def read_banks(path):
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in text.split("\t")]
            if header is None:
                if tuple(fields) != BANK_COLUMNS:
                    raise Fault(f"{path}:{number}: header {' | '.join(BANK_COLUMNS)} expected")
                header = fields
                continue
            if len(fields) != len(BANK_COLUMNS):
                raise Fault(f"{path}:{number}: {len(BANK_COLUMNS)} tab-separated fields expected")
            unit, register, condition, kind, gate = fields
            if kind not in ("proved", "checker"):
                raise Fault(f"{path}:{number}: kind {kind} is neither proved nor checker")
            new, _, old = register.partition("=")
            scope = "" if unit == "." else unit + "."
            rows.append({"line": number, "unit": unit, "path": scope + new.strip(),
                         "old": scope + (old.strip() or new.strip()),
                         "kind": kind, "condition": condition, "gate": scope + gate})
    if not rows:
        raise Fault(f"{path} has no bank")
    return rows


def covers(path, register):
    return register == path or register.startswith(path + "[") or register.startswith(path + ".")


def variable_of(register, netnames):
    """The declared variable of a flop: elements, slices and fields cut off."""
    path = register
    while path not in netnames:
        cut = max(path.rfind("."), path.rfind("["))
        if cut <= 0:
            return register
        path = path[:cut]
    return path


# ----------------------------------------------------------------------------
# Reader conditions
# ----------------------------------------------------------------------------

ALWAYS = ("1'b1", "1")
IDENTIFIER = re.compile(r"(?<![\w.'$])([A-Za-z_]\w*)")


def reader_copy(files, rows, cells, work):
    """A copy of release 1.6's RTL with each checker row's reader condition
    as a kept wire of the row's unit, and the wire's path for each row."""
    folder = os.path.join(work, "rtl16_readers")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    copies = {}
    for path in files:
        copies[os.path.basename(path)] = os.path.join(folder, os.path.basename(path))
        shutil.copy(path, copies[os.path.basename(path)])
    added = {}
    wires = {}
    for row in rows:
        condition = row["condition"].strip()
        if row["kind"] != "checker" or condition in ALWAYS:
            continue

        # a condition of another unit is written from the top
        unit = "" if row["unit"] == "." else row["unit"]
        prefixes = re.findall(r"\btop\.(\w+)\.", condition)
        if prefixes:
            stripped = re.sub(r"\btop\.\w+\.", "", condition)
            if len(set(prefixes)) != 1 or len(prefixes) != len(IDENTIFIER.findall(stripped)):
                raise Fault(f"banks.tsv line {row['line']}: reader condition spans units: {condition}")
            unit = prefixes[0]
            condition = stripped
        scope = unit + "." if unit else ""
        # the unit's file, from the source of one of its own flip-flops
        source = None
        for name, cell in cells.items():
            local = name[len("$driver$" + scope):]
            if name.startswith("$driver$" + scope) and "." not in local and cell["attributes"].get("src"):
                source = os.path.basename(cell["attributes"]["src"].split(":")[0])
                break
        if source not in copies:
            raise Fault(f"banks.tsv line {row['line']}: no signal of {condition} found in {unit or 'the top'}")
        key = (source, condition)
        if key not in added:
            added[key] = f"gate_proof_reader_{len(added)}"
        wires[row["line"]] = scope + added[key]
    for source in sorted({source for source, _ in added}):
        with open(copies[source]) as handle:
            text = handle.read()
        if text.count("endmodule") != 1:
            raise Fault(f"{source} holds more than one module")
        lines = [f"    (* keep *) logic {wire};\n    assign {wire} = {condition};\n"
                 for (file, condition), wire in added.items() if file == source]
        text = text.replace("endmodule", "    // reader conditions for scripts/gate_proof.py\n"
                            + "".join(lines) + "\nendmodule")
        with open(copies[source], "w") as handle:
            handle.write(text)
    return [copies[os.path.basename(path)] for path in files], wires


# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

class Miter:
    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.top = 1

    def fresh(self, count):
        bits = list(range(self.top + 1, self.top + 1 + count))
        self.top += count
        return bits

    def free(self, name, count):
        """Fresh bits on an input port of their own, so that no pass takes
        them as undriven."""
        bits = self.fresh(count)
        self.ports[name] = {"direction": "input", "bits": bits}
        return bits

    def place(self, model, prefix, binding):
        """A copy of the model's step with its inputs bound, and its outputs."""
        table = {}
        for key, bits in model.inputs.items():
            bound = binding.get(key)
            if bound is None:
                bound = self.free(f"{prefix}{key}", len(bits))
            if len(bound) != len(bits):
                raise Fault(f"{prefix}: {key} bound to {len(bound)} bits, {len(bits)} expected")
            for bit, value in zip(bits, bound):
                table[bit] = value

        def mapped(bit):
            if not isinstance(bit, int):
                return bit
            if bit not in table:
                if bit in model.driven:
                    table[bit] = self.fresh(1)[0]
                else:
                    table[bit] = self.free(f"{prefix}undriven.{bit}", 1)[0]
            return table[bit]

        for name, cell in model.cells.items():
            self.cells[f"{prefix}{name}"] = {
                "type": cell["type"],
                "parameters": cell["parameters"],
                "attributes": {},
                "port_directions": cell["port_directions"],
                "connections": {pin: [mapped(bit) for bit in bits] for pin, bits in cell["connections"].items()},
            }
        return {key: [mapped(bit) for bit in bits] for key, bits in model.outputs.items()}

    def cell(self, kind, connections, width=1):
        """One cell of the miter with its output bits, all operands unsigned."""
        out = self.fresh(width)
        parameters = {"Y_WIDTH": binary(width)}
        for pin, bits in connections.items():
            parameters[f"{pin}_SIGNED"] = binary(0)
            parameters[f"{pin}_WIDTH"] = binary(len(bits))
        directions = {pin: "input" for pin in connections}
        directions["Y"] = "output"
        self.cells[f"$proof${len(self.cells)}"] = {
            "type": kind, "parameters": parameters, "attributes": {}, "port_directions": directions,
            "connections": dict(connections, Y=out)}
        return out

    def equal(self, name, first, second):
        self.ports[name] = {"direction": "output", "bits": self.cell("$eq", {"A": first, "B": second})}

    def below(self, bits, limit):
        return self.cell("$lt", {"A": bits, "B": [str((limit >> k) & 1) for k in range(len(bits))]})[0]

    def implies(self, condition, first, second):
        same = self.cell("$eq", {"A": first, "B": second})
        return self.cell("$logic_or", {"A": self.cell("$logic_not", {"A": condition}), "B": same})[0]

    def all_of(self, name, bits):
        self.ports[name] = {"direction": "output", "bits": self.cell("$reduce_and", {"A": bits})}

    def write(self, path):
        module = {"attributes": {"top": binary(1)}, "ports": self.ports, "cells": self.cells,
                  "netnames": {name: {"bits": port["bits"], "hide_name": 0, "attributes": {}}
                               for name, port in self.ports.items()}}
        with open(path, "w") as handle:
            json.dump({"creator": "scripts/gate_proof.py", "modules": {"miter": module}}, handle)


def build_miter(old, new, match, cut, points, steps, path, readers=None):
    """Both releases side by side over the given number of steps.

    match maps each input of release 1.6 to the input of release 1.5 that it
    shares. Registers in cut (the checked banks) are free but equal in every
    step. Every other shared register starts free and equal in step 0 and
    takes release 1.5's next state in later steps, where a register of one
    release alone takes its own next state.

    With readers (register of release 1.6 to its reader condition's output),
    each such checked register is free in both releases and equal only in
    the steps in which release 1.6's reader condition holds."""
    miter = Miter()
    constraints = []
    samples = []
    layout = {}
    readers = readers or {}
    outputs_old = outputs_new = None
    for step in range(steps):
        binding_old = {}
        binding_new = {}
        for key, bits in old.inputs.items():
            if key == "port:scan_en":
                binding_old[key] = ["0"]
            elif step and key.startswith("reg:") and key not in cut:
                binding_old[key] = outputs_old[key]
            else:
                binding_old[key] = miter.free(f"s{step}.{key}", len(bits))
        for key, bits in new.inputs.items():
            other = match.get(key)
            if key == "port:scan_en":
                binding_new[key] = ["0"]
            elif key in readers:
                binding_new[key] = miter.free(f"s{step}.r16.{key}", len(bits))
            elif other is not None:
                binding_new[key] = binding_old[other]
            elif step and key.startswith("reg:"):
                binding_new[key] = outputs_new[key]
            else:
                binding_new[key] = miter.free(f"s{step}.r16.{key}", len(bits))
        if f"reg:{QUEUE_HEAD}" not in binding_old:
            raise Fault(f"release 1.5 has no register {QUEUE_HEAD} for the head constraint")
        constraints.append(miter.below(binding_old[f"reg:{QUEUE_HEAD}"], QUEUE_DEPTH))
        outputs_old = miter.place(old, f"r15.{step}.", binding_old)
        outputs_new = miter.place(new, f"r16.{step}.", binding_new)
        for key, condition in readers.items():
            samples.append(miter.implies(outputs_new[condition], binding_old[match[key]], binding_new[key]))
    for index, (key, other) in enumerate(points):
        name = f"ok_{index}"
        layout[name] = key
        first, second = outputs_old[other], outputs_new[key]
        if key.startswith("macro:"):
            macro, pin = key.rsplit(".", 1)
            if pin == "wdata_in":
                first = miter.cell("$and", {"A": first, "B": outputs_old[f"{macro}.wmask_in"]}, len(first))
                second = miter.cell("$and", {"A": second, "B": outputs_new[f"{macro}.wmask_in"]}, len(second))
            guards = [outputs_old[f"{macro}.{guard}"][0] for guard in SAMPLED[pin]]
            if guards:
                sampled = miter.cell("$reduce_and", {"A": guards})
                miter.ports[name] = {"direction": "output", "bits": [miter.implies(sampled, first, second)]}
                continue
        miter.equal(name, first, second)
    miter.all_of("head_ok", constraints)
    miter.all_of("readers_ok", samples or ["1"])
    miter.write(path)
    with open(path.replace(".json", "_compares.tsv"), "w") as handle:
        handle.writelines(f"{name}\t{key}\n" for name, key in layout.items())
    return layout


def structural(work, label, layout):
    """opt merges the logic that both releases share, so most compares fold
    to a constant. The rest are left for the solver."""
    source = os.path.join(work, f"{label}.json")
    merged = os.path.join(work, f"{label}_opt.json")
    script = os.path.join(work, f"{label}_opt.ys")
    with open(script, "w") as handle:
        handle.write(f"# Written by scripts/gate_proof.py\nread_json {source}\nhierarchy -top miter\n"
                     f"opt -keepdc\nopt_clean\nwrite_json {merged}\n")
    run_yosys(script, os.path.join(work, f"{label}_opt.log"))
    with open(merged) as handle:
        ports = json.load(handle)["modules"]["miter"]["ports"]
    folded = {}
    for name in layout:
        bit = ports[name]["bits"][0]
        folded[name] = bit if isinstance(bit, str) else None
    return merged, folded


def solve(work, label, merged, names, timeout, jobs, constraints=("head_ok", "readers_ok")):
    """One SAT call for each compare, jobs at a time, each with its own log."""
    folder = os.path.join(work, f"{label}_sat" + ("" if "head_ok" in constraints else "_free"))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    batches = [names[part::jobs] for part in range(jobs) if names[part::jobs]]
    sets = "".join(f" -set {name} 1" for name in constraints)

    def batch(part, members):
        script = os.path.join(folder, f"batch_{part}.ys")
        with open(script, "w") as handle:
            handle.write(f"# Written by scripts/gate_proof.py\nread_json {merged}\nhierarchy -top miter\n")
            for name in members:
                cone = " ".join(f"w:{item}" for item in (name,) + tuple(constraints)) + " %u" * len(constraints)
                handle.write(f"tee -q -o {folder}/{name}.log sat -prove {name} 1{sets} -timeout {timeout} "
                             f"{cone} %ci*\n")
        return subprocess.run(["yosys", "-q", "-l", os.path.join(folder, f"batch_{part}.log"), "-s", script],
                              stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                              env=dict(os.environ, TMPDIR="/tmp")).returncode

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        list(pool.map(lambda item: batch(*item), enumerate(batches)))
    logs = {}
    results = {}
    for name in names:
        log = os.path.join(folder, f"{name}.log")
        logs[name] = os.path.relpath(log, work)
        text = open(log).read() if os.path.isfile(log) else ""
        if "SAT proof finished - no model found: SUCCESS!" in text:
            results[name] = "pass"
        elif "SAT proof finished - model found: FAIL!" in text:
            results[name] = "fail"
        else:
            results[name] = "undecided"
    return results, logs


def prove(old, new, match, cut, points, out, label, args, readers=None):
    """One step for every compare, then more steps for those that fail."""
    outcome = {}
    method = {}
    remaining = points
    for steps in range(1, args.steps + 1):
        name_of_run = f"{label}_{steps}"
        layout = build_miter(old, new, match, cut, remaining, steps, os.path.join(out, f"{name_of_run}.json"),
                             readers)
        merged, folded = structural(out, name_of_run, layout)
        left = []
        for name, key in layout.items():
            if folded[name] == "1":
                outcome[key] = "pass"
                method[key] = "structure" if steps == 1 else f"structure, {steps} steps"
            elif folded[name] in ("0", None):
                left.append(name)
            else:
                outcome[key] = "undecided"
                method[key] = f"compare folded to {folded[name]}"
        solved, logs = solve(out, name_of_run, merged, left, args.timeout, args.jobs)
        passed = [name for name in left if solved[name] == "pass"]
        freed, _ = solve(out, name_of_run, merged, passed, args.timeout, args.jobs, ("readers_ok",))
        again = []
        for name in left:
            key = layout[name]
            outcome[key] = solved[name]
            method[key] = "SAT" if steps == 1 else f"SAT, {steps} steps"
            if solved[name] == "pass" and freed[name] != "pass":
                method[key] += f", needs {QUEUE_HEAD} < {QUEUE_DEPTH}"
            if solved[name] != "pass":
                method[key] += f" ({logs[name]})"
            if solved[name] == "fail" and steps < args.steps:
                again.append(key)
        remaining = [point for point in points if point[0] in again]
        if not remaining:
            break
    return outcome, method


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(rows, titles):
    width = [max(len(str(row[column])) for row in rows + [titles]) for column in range(len(titles))]
    rule = "  ".join("=" * size for size in width)
    lines = [rule, "  ".join(title.ljust(size) for title, size in zip(titles, width)).rstrip(), rule]
    lines += ["  ".join(str(field).ljust(size) for field, size in zip(row, width)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def grouped(results, netnames):
    """One row a variable where all its elements agree, else one an element."""
    by_variable = {}
    for register in results:
        by_variable.setdefault(variable_of(register, netnames), []).append(register)
    rows = []
    for name in sorted(by_variable, key=natural):
        members = sorted(by_variable[name], key=natural)
        alike = {(results[member][0], results[member][1], results[member][3]) for member in members}
        if len(members) > 1 and len(alike) == 1:
            first = results[members[0]]
            methods = sorted({results[member][4] for member in members}, key=natural)
            if len(methods) > 1 and all(how.startswith("banks.tsv line ") for how in methods):
                methods = [f"banks.tsv lines {methods[0].split()[-1]} to {methods[-1].split()[-1]}"]
            rows.append((name, len(members), first[0], first[1], sum(results[m][2] for m in members), first[3],
                         ", ".join(methods)))
        else:
            for member in members:
                result, where, bits, gate, how = results[member]
                rows.append((member, "", result, where, bits, gate, how))
    return rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--reference", default="r15/penkridge_cfr_15.json")
    parser.add_argument("--design", default="r16/penkridge_cfr_16.json")
    parser.add_argument("--rtl", help="folder that replaces release 1.6's RTL folder")
    parser.add_argument("--reference-rtl", help="folder that replaces release 1.5's RTL folder")
    parser.add_argument("--banks", default="r16/checks/banks.tsv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one SAT call")
    parser.add_argument("--steps", type=int, default=2, help="most steps for a compare that fails in one")
    parser.add_argument("--run", default="proof-r16", help="name of the run for the result file")
    parser.add_argument("--new", action="append", default=[], metavar="REGISTER:REASON",
                        help="a register of release 1.6 alone, and why it needs no counterpart")
    args = parser.parse_args()
    start = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    try:
        files15 = design_files(args.reference, args.reference_rtl)
        files16 = design_files(args.design, args.rtl)
        module15 = elaborate(files15, out, "release15")
        module16 = elaborate(files16, out, "release16")
        old = Model(module15, "release 1.5")
        new = Model(module16, "release 1.6")
        rows = read_banks(os.path.join(ROOT, args.banks))
    except Fault as fault:
        print(f"gate proof: FAIL {fault}")
        return 1
    faults = []

    # registers of release 1.6 and their counterparts
    renamed = {row["path"]: row["old"] for row in rows if row["path"] != row["old"]}
    for path, before in renamed.items():
        if path not in new.registers:
            faults.append(f"banks.tsv renames {path}, which is no flip-flop of release 1.6")
        if before not in old.registers:
            faults.append(f"banks.tsv renames {path} from {before}, which is no flip-flop of release 1.5")
    checker_rows = [row for row in rows if row["kind"] == "checker"]
    proved_rows = [row for row in rows if row["kind"] == "proved"]
    counterpart = {}
    checked = {}
    for register, info in new.registers.items():
        before = renamed.get(register, register)
        if before in old.registers and old.registers[before]["width"] == info["width"]:
            counterpart[register] = before
        rows_here = [row for row in checker_rows if covers(row["path"], register)]
        if rows_here:
            checked[register] = rows_here[0]
    # A row whose register has no flip-flop in either release names a
    # register that nothing reads, which elaboration removed.
    unread = []
    for row in rows:
        if not any(covers(row["path"], register) for register in new.registers):
            if any(covers(row["old"], register) for register in old.registers):
                faults.append(f"banks.tsv line {row['line']}: {row['path']} names no flip-flop of release 1.6")
            else:
                unread.append(row)

    match = {}
    for register, before in counterpart.items():
        match[f"reg:{register}"] = f"reg:{before}"
    for key in new.inputs:
        if not key.startswith("reg:") and key in old.inputs:
            if len(old.inputs[key]) != len(new.inputs[key]):
                faults.append(f"{key} has {len(old.inputs[key])} bits in release 1.5 and "
                              f"{len(new.inputs[key])} in release 1.6")
            else:
                match[key] = key
    cut = {f"reg:{counterpart[register]}" for register in checked if register in counterpart}

    # compare points: next states outside the checked banks, ports, macro pins
    points = []
    for register in sorted(counterpart, key=natural):
        if register not in checked:
            points.append((f"reg:{register}", f"reg:{counterpart[register]}"))
    for key in sorted(new.outputs, key=natural):
        if key.startswith("reg:"):
            continue
        if key in old.outputs and len(old.outputs[key]) == len(new.outputs[key]):
            points.append((key, key))
        else:
            faults.append(f"{key} of release 1.6 has no counterpart of the same width in release 1.5")
    for key in old.outputs:
        if not key.startswith("reg:") and key not in new.outputs:
            faults.append(f"{key} of release 1.5 is missing from release 1.6")

    outcome, method = prove(old, new, match, cut, points, out, "miter", args)

    # the same compares with each checked bank equal only where it is read
    try:
        files_readers, wires = reader_copy(files16, rows, module16["cells"], out)
        module_readers = elaborate(files_readers, out, "release16_readers")
        readers_model = Model(module_readers, "release 1.6 with reader conditions", sorted(set(wires.values())))
    except Fault as fault:
        print(f"gate proof: FAIL {fault}")
        return 1
    # a register that only a reader condition reads is kept there as well
    if not set(new.registers) <= set(readers_model.registers):
        faults.append("the reader conditions removed registers of release 1.6")
    readers = {}
    for register, row in checked.items():
        if row["line"] in wires and register in counterpart:
            readers[f"reg:{register}"] = f"reader:{wires[row['line']]}"
    sampled, sampled_method = prove(old, readers_model, match, cut, points, out, "readers", args, readers)
    # results by register of release 1.6
    verdicts = {"pass": "proved equal", "fail": "FAILED", "undecided": "undecided"}
    added = {}
    for item in args.new:
        register, _, reason = item.partition(":")
        if not reason or register not in new.registers:
            raise SystemExit(f"gate proof: --new {item}: no register of release 1.6 of that name, or no reason")
        added[register] = reason
    results = {}
    for register, info in new.registers.items():
        gate = info["gate"] or "clk"
        key = f"reg:{register}"
        if register in checked:
            row = checked[register]
            results[register] = ("checked bank (cut point, covered by the checker)", "", info["width"], gate,
                                 f"banks.tsv line {row['line']}")
        elif register not in counterpart and register in added:
            results[register] = ("new in release 1.6 (" + added[register] + ")", "", info["width"], gate, "")
        elif register not in counterpart:
            results[register] = ("unmatched (no register of this name and width in release 1.5)", "",
                                 info["width"], gate, "")
        else:
            where = {"pass": "equal", "fail": "differs", "undecided": "undecided"}[sampled[key]]
            results[register] = (verdicts[outcome[key]], where, info["width"], gate, method[key])
    for row in proved_rows:
        for register in new.registers:
            if covers(row["path"], register) and results[register][0] != "proved equal":
                faults.append(f"banks.tsv line {row['line']}: {register} is a proved bank, "
                              f"result {results[register][0]}")
    unused15 = sorted(set(old.registers) - set(counterpart.values()), key=natural)
    pins = [(key, verdicts[outcome[key]], {"pass": "equal", "fail": "differs"}.get(sampled[key], sampled[key]),
             method[key]) for key, _ in points if not key.startswith("reg:")]
    misses = [(key, sampled_method[key]) for key, _ in points if sampled[key] != "pass"]
    bad = [register for register, result in results.items()
           if not result[0].startswith(("proved", "checked", "new in release 1.6"))]
    bad_pins = [pin for pin in pins if pin[1] != "proved equal"]
    elapsed = time.time() - start
    netnames = module16["netnames"]
    write_report(os.path.join(out, "gate_proof.txt"), locals())

    # one line a variable for the proof table of the gate checks
    variables = {}
    for register in results:
        if register in checked or register not in counterpart:
            continue
        name = variable_of(register, netnames)
        if variables.get(name, "pass") == "pass":
            variables[name] = outcome[f"reg:{register}"]
    with open(os.path.join(out, "gate_proof.tsv"), "w") as handle:
        handle.write("register\tresult\trun\n")
        for name in sorted(variables, key=natural):
            handle.write(f"{name}\t{variables[name]}\t{args.run}\n")

    counts = summary(results)
    print(f"gate proof: {len(results)} registers of release 1.6: "
          + ", ".join(f"{count} {name}" for name, count in counts)
          + f"; {len(pins) - len(bad_pins)} of {len(pins)} ports and macro pins equal; {elapsed:.0f} s")
    for register in sorted(bad, key=natural):
        print(f"    {register}: {results[register][0]}")
    for key, result, _, _ in bad_pins:
        print(f"    {key}: {result}")
    for fault in faults:
        print(f"    {fault}")
    print(f"gate proof: {len(misses)} compares differ where the checked banks are equal only where read "
          "(listed misses, outside the exit status)")
    missed = {}
    for key, _ in misses:
        name = re.sub(r"\[\d+\]", "[k]", variable_of(key.split(":", 1)[1], netnames)) if key.startswith("reg:") else key
        missed[name] = missed.get(name, 0) + 1
    for name, count in sorted(missed.items(), key=lambda item: natural(item[0])):
        print(f"    {name}" + (f", {count} registers" if count > 1 else ""))
    print(f"gate proof: report in {out}/gate_proof.txt")
    failed = len(bad) + len(bad_pins) + len(faults)
    print(f"gate proof: {len(results) + len(pins) - len(bad) - len(bad_pins)} passed, {failed} failed")
    return 1 if failed else 0


def summary(results):
    counts = {}
    for result in results.values():
        name = result[0].split(" (")[0]
        counts[name] = counts.get(name, 0) + 1
    return sorted(counts.items())


def write_report(path, run):
    args = run["args"]
    checked = run["checked"]
    lines = [
        "Release 1.6 against release 1.5, register by register",
        "",
        "Written by scripts/gate_proof.py (make proof-r16). Do not edit.",
        "",
        f"Release 1.5 RTL    {os.path.relpath(os.path.dirname(run['files15'][0]), ROOT)}",
        f"Release 1.6 RTL    {os.path.relpath(os.path.dirname(run['files16'][0]), ROOT)}",
        f"Bank table         {os.path.relpath(os.path.join(ROOT, args.banks), ROOT)} "
        f"({len(run['checker_rows'])} checker rows, "
        f"{len(run['proved_rows'])} proved rows)",
        f"Registers          {len(run['old'].registers)} in release 1.5, {len(run['new'].registers)} in release 1.6",
        f"Clock gates        {len(run['old'].gates)} in release 1.5, {len(run['new'].gates)} in release 1.6",
        f"Undriven bits      {len(run['old'].undriven)} in release 1.5, {len(run['new'].undriven)} in release 1.6",
        f"Run time           {run['elapsed']:.0f} s, {args.jobs} jobs, at most {args.timeout} s a SAT call",
        "",
        "1 Method",
        "========",
        "",
        "Both releases are read with Yosys (read_slang, proc, flatten) with the clock gate cell and the",
        "macros as boxes. Every flip-flop on a gate's clock is taken as a flip-flop on clk that loads only",
        "when the gate's enable is high, which is the gate cell's function with scan_en at 0. Every",
        "register is then cut: its output is an input of the step and its next state an output.",
        "",
        "Registers of the same name (or the renamed pairs of the bank table) share one input. Each",
        "register outside the checked banks has its next state compared with release 1.5's, and so do",
        "the output ports and the macro pins. opt merges the logic that both releases share, so most",
        "compares fold to a constant, and the rest go to a SAT call each. A compare that fails in one",
        f"step is tried again over up to {args.steps} steps. In the later steps the shared registers take",
        "release 1.5's next state and a register of release 1.6 alone takes its own.",
        "",
        "The same compares are made a second time with each checked register free in both releases",
        "and equal only in the steps in which its reader condition holds in release 1.6 (column Where",
        "read). A compare that differs there reads a checked bank outside the bank's reader condition.",
        "",
        "2 Assumptions",
        "=============",
        "",
        "The proof rests on the assumptions below.",
        "",
        "- scan_en is 0 in every step.",
        f"- {QUEUE_HEAD} < {QUEUE_DEPTH} in every step, as the assertion queue_head_in_range requires. Release",
        "  1.5 reads past the queue for heads 6 and 7, where release 1.6 selects entry 0. The compares",
        "  marked 'needs' fail without it.",
        "- Every register of a checked bank (result 'checked bank') is equal in both releases in every",
        "  step. This holds because every reader samples a checked bank inside its reader condition,",
        "  which the lockstep checker covers in simulation. The renamed registers of section 6 are such",
        "  cut points.",
        "- A result over two steps holds from the second cycle after a start state on. The compares start",
        "  after the first reset of at least four cycles, which covers it.",
        "- Each macro keeps its contents and output when its pins are equal in the cycles in which its",
        "  model samples them (enable, address and masked data under the clock pin's gate enable).",
        "- Every x of the RTL is 0 in both releases, as in the SAT encoding of Yosys.",
        "",
        "3 Results",
        "=========",
        "",
        "The counts by result are listed below.",
        "",
    ]
    counts = summary(run["results"])
    pins = run["pins"]
    lines += table([(name, count) for name, count in counts]
                   + [("ports and macro pins proved equal", f"{len(pins) - len(run['bad_pins'])} of {len(pins)}"),
                      ("compares that differ where read", len(run["misses"])),
                      ("registers of release 1.5 with no counterpart", len(run["unused15"]))],
                   ("Result", "Count"))
    lines += ["", "The registers of release 1.6 are listed below, one line a variable where all its elements",
              "agree.", ""]
    lines += table(grouped(run["results"], run["netnames"]),
                   ("Register", "Elements", "Result", "Where read", "Bits", "Clock", "Method"))
    lines += ["", "4 Ports and macro pins", "======================", "",
              "The output ports and the macro pins are listed below.", ""]
    lines += table(pins, ("Compare", "Result", "Where read", "Method"))
    lines += ["", "5 Reads outside a reader condition", "==================================", ""]
    if run["misses"]:
        lines += ["The compares below differ when each checked bank is equal only where its reader condition",
                  "holds. They are listed misses of the reader conditions and do not set the exit status.", ""]
        lines += table(run["misses"], ("Compare", "Method"))
    else:
        lines += ["Every compare holds with each checked bank equal only where its reader condition holds."]
    lines += ["", "6 Cut points", "============", "",
              "The checked banks are cut points with the reader conditions of the bank table below.", ""]
    seen = {}
    for register in sorted(checked, key=natural):
        row = checked[register]
        seen.setdefault(row["line"], (row, []))[1].append(register)
    cut_rows = []
    for line in sorted(seen):
        row, members = seen[line]
        renamed = f" (release 1.5 {row['old']})" if row["old"] != row["path"] else ""
        cut_rows.append((line, row["path"] + renamed, len(members), row["condition"]))
    lines += table(cut_rows, ("Line", "Bank row", "Registers", "Reader condition"))
    if run["unused15"]:
        lines += ["", "7 Registers of release 1.5 with no counterpart", "=" * 46, ""]
        lines += [f"    {name}" for name in run["unused15"]]
    if run["unread"]:
        lines += ["", "8 Bank rows with no flip-flop", "=============================", "",
                  "Nothing reads the registers below, so neither release keeps a flip-flop for them.", ""]
        lines += [f"    line {row['line']}: {row['path']} ({row['kind']})" for row in run["unread"]]
    if run["faults"]:
        lines += ["", "9 Faults", "========", ""] + [f"    {fault}" for fault in run["faults"]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
