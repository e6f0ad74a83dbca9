#!/usr/bin/env python3
# ============================================================================
# register_duty.py - load duty of every register from RTL simulation
# ============================================================================
"""Load duty of every register, its flops and its clock gate."""

import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from memory_duty import resolve, rst_table, stimulus_cycles  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
WINDOWS = ("run", "steady")
MONITOR = "register_duty_monitor"

SPAN = re.compile(r"^REGISTER_DUTY window=(run|steady) span from=(\d+) to=(\d+) cycles=(\d+)$")
NO_SPAN = re.compile(r"^REGISTER_DUTY window=(run|steady) span none cycles=0$")
LOAD = re.compile(r"^REGISTER_DUTY window=(run|steady) register=(\S+) bits=(\d+) loads=(\d+) unknown=(\d+)$")
EDGES = re.compile(r"^REGISTER_DUTY window=(run|steady) gate=(\S+) edges=(\d+)$")
END = re.compile(r"^REGISTER_DUTY end registers=(\d+) gates=(\d+)$")

FLOP_CELL = re.compile(r"^(S?DFF|SDF)\w*_ASAP7_75t_\w+$")
NEGATIVE_FLOP = re.compile(r"^(S?DFFL|SDFL)")
GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
FLOP_SUFFIX = re.compile(r"\$_\w+_$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")


class Fault(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name or "")]


def unit_of(name):
    return name.split(".")[0] if "." in name else "top level"


# ----------------------------------------------------------------------------
# Registers of the RTL
# ----------------------------------------------------------------------------

def list_registers(files, macro_files, top, work):
    """Every always_ff target of the elaborated RTL, from Yosys after proc.

    Returns [(name, width, elements, first_element)], a list of block-local
    temporaries, and the clock gate instances (paths with a GCLK port)."""
    netlist = os.path.join(work, "rtl_processes.json")
    script = (f"read_slang --top {top} {' '.join(files + macro_files)}; "
              f"hierarchy -top {top}; proc; write_json {netlist}")
    log = os.path.join(work, "rtl_processes.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp")).returncode
    if status != 0 or not os.path.isfile(netlist):
        raise Fault(f"Yosys could not elaborate the RTL (exit {status}), see {log}")
    design = json.load(open(netlist))["modules"]
    if list(design) != [top]:
        raise Fault(f"expected one flat module {top} from read_slang, got {', '.join(design)}")
    module = design[top]
    model_files = {os.path.basename(f) for f in macro_files}

    def from_model(attributes):
        source = attributes.get("src", "").split(":")[0]
        return os.path.basename(source) in model_files

    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, set()).add(name)

    bits = collections.Counter()
    for cell_name, cell in module["cells"].items():
        if cell["type"] in ("$dlatch", "$adlatch", "$dlatchsr") and not from_model(cell["attributes"]):
            raise Fault(f"RTL latch {cell_name} outside the clock gate model")
        if cell["type"] not in ("$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$aldff", "$dffsr"):
            continue
        if from_model(cell["attributes"]):
            continue
        owners = set()
        for bit in cell["connections"]["Q"]:
            owners |= names.get(bit, set())
        if len(owners) != 1:
            raise Fault(f"flip-flop {cell_name} drives {sorted(owners) or 'no named variable'}")
        bits[owners.pop()] += len(cell["connections"]["Q"])

    registers, temporaries = [], []
    for name, count in sorted(bits.items()):
        width = len(module["netnames"][name]["bits"])
        if "$" in name:
            temporaries.append(name)
            continue
        if count != width:
            raise Fault(f"register {name}: {count} of its {width} bits come from flip-flops")
        registers.append((name, width, 0, 0))
    written = {cell["parameters"].get("MEMID", "").lstrip("\\") for cell in module["cells"].values()
               if cell["type"].startswith("$memwr")}
    for name, memory in sorted(module["memories"].items()):
        if memory.get("hide_name") or from_model(memory["attributes"]) or name not in written:
            continue
        registers.append((name, memory["width"], memory["size"], memory["start_offset"]))

    gates = list(name[:-len(".GCLK")] for name in module["netnames"]
                   if name.endswith(".GCLK") and name[:-len(".GCLK")] + ".ENA" in module["netnames"])
    return sorted(registers, key=lambda r: natural(r[0])), temporaries, sorted(gates, key=natural)


# ----------------------------------------------------------------------------
# Monitor
# ----------------------------------------------------------------------------

def write_monitor(path, registers, gates):
    """A second top that counts, per register, the cycles after whose rising
    edge any bit of it differs from before, and per clock gate its edges."""
    lines = [
        "// " + "=" * 76,
        f"// {os.path.basename(path)} - register load cycles, made by register_duty.py",
        "// " + "=" * 76,
        "",
        "`timescale 1ns / 1ps",
        "",
        "`ifndef REGISTER_DUTY_DUT",
        "`define REGISTER_DUTY_DUT penkridge_cfr_tb.dut",
        "`endif",
        "",
        f"module {MONITOR};",
        "",
        f"    localparam int REGISTERS = {len(registers)};",
        f"    localparam int GATES     = {len(gates)};",
        "",
        "    wire clk = `REGISTER_DUTY_DUT.clk;",
        "",
        "    // values after the last edge",
    ]
    for index, (name, width, elements, first) in enumerate(registers):
        if elements:
            lines.append(f"    logic [{width - 1}:0] value_{index} [{first}:{first + elements - 1}];")
        else:
            lines.append(f"    logic [{width - 1}:0] value_{index};")
    lines += [
        "",
        "    string register_name [REGISTERS];",
        "    int    register_bits [REGISTERS];",
        "    string gate_name     [GATES];",
        "",
        "    initial begin",
    ]
    for index, (name, width, elements, first) in enumerate(registers):
        lines.append(f'        register_name[{index}] = "{name}"; register_bits[{index}] = {width * max(elements, 1)};')
    for index, name in enumerate(gates):
        lines.append(f'        gate_name[{index}] = "{name}";')
    lines += [
        "    end",
        "",
        "    // ------------------------------------------------------------------------",
        "    // Samples",
        "    // ------------------------------------------------------------------------",
        "",
        "    bit changed [REGISTERS];",
        "    bit unknown [REGISTERS];",
        "",
        "    task automatic sample();",
    ]
    for index, (name, width, elements, first) in enumerate(registers):
        path_now = f"`REGISTER_DUTY_DUT.{name}"
        if elements:
            lines += [
                f"        changed[{index}] = 1'b0;",
                f"        unknown[{index}] = 1'b0;",
                f"        for (int k = {first}; k <= {first + elements - 1}; k++) begin",
                f"            if ({path_now}[k] !== value_{index}[k]) changed[{index}] = 1'b1;",
                f"            value_{index}[k] = {path_now}[k];",
                f"            if ($isunknown(value_{index}[k])) unknown[{index}] = 1'b1;",
                "        end",
            ]
        else:
            lines += [
                f"        changed[{index}] = ({path_now} !== value_{index});",
                f"        value_{index} = {path_now};",
                f"        unknown[{index}] = $isunknown(value_{index});",
            ]
    lines += [
        "    endtask",
        "",
        "    // ------------------------------------------------------------------------",
        "    // Windows, at every rising edge of the block's clock",
        "    // ------------------------------------------------------------------------",
        "",
        "    // Window 0 is the whole run. Window 1, the steady part, starts at the",
        "    // first edge with an ingress write into a window RAM and ends at",
        "    // +register_duty_to=CYCLE, exactly as the memory duty monitor counts.",
        "    longint unsigned cycles [2];",
        "    longint unsigned first  [2];",
        "    longint unsigned last   [2];",
        "    longint unsigned loads        [2][REGISTERS];",
        "    longint unsigned unknown_count [2][REGISTERS];",
        "    longint unsigned edge_count   [2][GATES];",
        "    longint unsigned edge_pending [GATES];",
        "",
        "    longint unsigned cycle   = 0;",
        "    longint unsigned stop_at = '1;",
        "    bit              started = 1'b0;",
        "    bit              primed  = 1'b0;",
        "    bit              pending = 1'b0;",
        "    bit              counted [2] = '{1'b0, 1'b0};",
        "",
        "    initial begin",
        "        if (!$value$plusargs(\"register_duty_to=%d\", stop_at)) stop_at = '1;",
        "    end",
        "",
        "    // The values before the first edge are taken in its active region,",
        "    // ahead of the registers' own nonblocking updates.",
        "    always @(posedge clk) begin",
        "        if (!primed) begin",
        "            sample();",
        "            primed = 1'b1;",
        "        end",
        "        if (!started && (|`REGISTER_DUTY_DUT.u_window_bank.ingress_hit) === 1'b1) begin",
        "            started = 1'b1;",
        "        end",
        "        counted[0] = 1'b1;",
        "        counted[1] = started && cycle <= stop_at;",
        "        for (int w = 0; w < 2; w++) begin",
        "            if (counted[w]) begin",
        "                if (cycles[w] == 0) first[w] = cycle;",
        "                cycles[w]++;",
        "                last[w] = cycle;",
        "            end",
        "        end",
        "        pending = 1'b1;",
        "        cycle++;",
        "    end",
        "",
        "    // Every register changes only in the time step of a rising edge, so the",
        "    // values at the falling edge are the ones after the edge.",
        "    task automatic settle();",
        "        if (!pending) return;",
        "        sample();",
        "        for (int w = 0; w < 2; w++) begin",
        "            if (!counted[w]) continue;",
        "            for (int r = 0; r < REGISTERS; r++) begin",
        "                if (changed[r]) loads[w][r]++;",
        "                if (unknown[r]) unknown_count[w][r]++;",
        "            end",
        "            for (int g = 0; g < GATES; g++) edge_count[w][g] += edge_pending[g];",
        "        end",
        "        for (int g = 0; g < GATES; g++) edge_pending[g] = 0;",
        "        pending = 1'b0;",
        "    endtask",
        "",
        "    always @(negedge clk) settle();",
        "",
        "    // gated clocks rise in the clock's time step, in an order the language",
        "    // leaves open, so their edges wait for the falling edge",
    ]
    for index, name in enumerate(gates):
        lines.append(f"    always @(posedge `REGISTER_DUTY_DUT.{name}.GCLK) edge_pending[{index}]++;")
    lines += [
        "",
        "    // ------------------------------------------------------------------------",
        "    // Report",
        "    // ------------------------------------------------------------------------",
        "",
        "    final begin",
        "        static string window_name [2] = '{\"run\", \"steady\"};",
        "        // the bench may finish in the time step of the last falling edge",
        "        settle();",
        "        for (int w = 0; w < 2; w++) begin",
        "            if (cycles[w] == 0) begin",
        "                $display(\"REGISTER_DUTY window=%s span none cycles=0\", window_name[w]);",
        "                continue;",
        "            end",
        "            $display(\"REGISTER_DUTY window=%s span from=%0d to=%0d cycles=%0d\",",
        "                     window_name[w], first[w], last[w], cycles[w]);",
        "            for (int r = 0; r < REGISTERS; r++) begin",
        "                $display(\"REGISTER_DUTY window=%s register=%s bits=%0d loads=%0d unknown=%0d\",",
        "                         window_name[w], register_name[r], register_bits[r], loads[w][r],",
        "                         unknown_count[w][r]);",
        "            end",
        "            for (int g = 0; g < GATES; g++) begin",
        "                $display(\"REGISTER_DUTY window=%s gate=%s edges=%0d\", window_name[w], gate_name[g],",
        "                         edge_count[w][g]);",
        "            end",
        "        end",
        "        $display(\"REGISTER_DUTY end registers=%0d gates=%0d\", REGISTERS, GATES);",
        "    end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def run_case(case, files, args):
    log = os.path.join(args.out, case + ".log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    if args.reuse_logs:
        return log, 0, 0.0
    arguments = os.path.join(args.out, case + ".args")
    last = stimulus_cycles(case) - 1
    with open(arguments, "w") as handle:
        for path in files:
            handle.write(path + "\n")
        handle.write(f"+define+REGISTER_DUTY_DUT={args.dut_path}\n")
        handle.write(f"+test={case}\n+period_ns=1.1626\n+register_duty_to={last}\n")
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(ROOT, "tools", "simulation.mk"),
               "register-duty-case", f"DUTY_LOG={log}", f"DUTY_ARGUMENTS={arguments}",
               f"SIM_THREADS={args.threads}"]
    start = time.time()
    status = subprocess.run(command, cwd=ROOT).returncode
    return log, status, time.time() - start


def read_log(case, log, status, registers, gates, faults):
    """{(window, register): (loads, unknown cycles, bits)}, {(window, gate): edges}, {window: span}."""
    loads, edges, spans = {}, {}, {}
    if not os.path.isfile(log):
        faults.append(f"{case}: no log {log}")
        return loads, edges, spans
    text = open(log, errors="replace").read().splitlines()
    if status != 0:
        errors = [line for line in text if "error" in line.lower() or "MISMATCH" in line][:5]
        faults.append(f"{case}: simulation exit {status}, see {log}" + "".join("\n    " + e for e in errors))
    bench = [line for line in text if not line.startswith("REGISTER_DUTY")]
    bench = [line for line in bench if line.strip()]
    if not bench or bench[-1] != "BENCH PASS":
        faults.append(f"{case}: the run does not end with BENCH PASS in {log}")
    ended = None
    for number, line in enumerate(text, start=1):
        if not line.startswith("REGISTER_DUTY"):
            continue
        match = LOAD.match(line)
        if match:
            window, name, bits, count, unknown = match.groups()
            loads[window, name] = (int(count), int(unknown), int(bits))
            continue
        match = EDGES.match(line)
        if match:
            edges[match.group(1), match.group(2)] = int(match.group(3))
            continue
        match = SPAN.match(line)
        if match:
            spans[match.group(1)] = tuple(int(g) for g in match.groups()[1:])
            continue
        match = END.match(line)
        if match:
            ended = (int(match.group(1)), int(match.group(2)))
            continue
        if NO_SPAN.match(line):
            continue
        faults.append(f"{case}: {log}:{number}: unparsed monitor line: {line}")
    if ended != (len(registers), len(gates)):
        faults.append(f"{case}: monitor end line {ended}, expected {len(registers)} registers and {len(gates)} gates")
    for window in WINDOWS:
        if window not in spans:
            faults.append(f"{case}: no {window} window in the monitor's lines")
            continue
        cycles = spans[window][2]
        for name, width, elements, _ in registers:
            if (window, name) not in loads:
                faults.append(f"{case}: {window} {name}: monitor line missing")
                continue
            count, _, bits = loads[window, name]
            if bits != width * max(elements, 1) or count > cycles:
                faults.append(f"{case}: {window} {name}: {count} loads of {bits} bits in {cycles} cycles")
        for name in gates:
            if (window, name) not in edges:
                faults.append(f"{case}: {window} gate {name}: monitor line missing")
            elif edges[window, name] > cycles:
                faults.append(f"{case}: {window} gate {name}: {edges[window, name]} edges in {cycles} cycles")
    return loads, edges, spans


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([().,;{}\[\]:=])", re.S)


def tokens(path):
    text = open(path).read()
    position, line = 0, 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        escaped, word, number, mark = match.groups()
        if escaped is not None or word is not None:
            yield line, "name", escaped if escaped is not None else word
        elif number is not None:
            yield line, "number", number
        elif mark is not None:
            yield line, mark, mark
        line += match.group(0).count("\n")
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Fault(f"{path}:{line}: unparsed text: {text[position:position + 40]!r}")


def read_netlist(path):
    """Flat structural Verilog: {instance: (cell, {pin: net})}, its input ports
    and its assigns. Any statement of another form is a fault."""
    stream = list(tokens(path))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else (0, "end", "")

    def take(kind=None):
        nonlocal position
        line, got, value = peek()
        if got == "end" or (kind and got != kind):
            raise Fault(f"{path}:{line}: expected {kind or 'more'}, found {value!r}")
        position += 1
        return value

    def net():
        line, kind, value = peek()
        if kind == "name":
            take()
            if peek()[1] == "[":
                take("[")
                index = take("number")
                take("]")
                return f"{value}[{index}]"
            return value
        if kind == "number":
            take()
            return None
        if kind == "{":
            take("{")
            parts = [net()]
            while peek()[1] == ",":
                take(",")
                parts.append(net())
            take("}")
            return None
        raise Fault(f"{path}:{line}: unparsed connection {value!r}")

    instances, inputs, assigns = {}, set(), {}
    while peek()[1] != "end":
        line, kind, word = peek()
        if kind != "name":
            raise Fault(f"{path}:{line}: unparsed statement at {word!r}")
        take()
        if word == "module":
            take("name")
            take("(")
            while peek()[1] != ")":
                take()
            take(")")
            take(";")
        elif word == "endmodule":
            pass
        elif word in ("input", "output", "inout", "wire"):
            width = None
            if peek()[1] == "[":
                take("[")
                high = int(take("number"))
                take(":")
                low = int(take("number"))
                take("]")
                width = (low, high)
            names = [take("name")]
            while peek()[1] == ",":
                take(",")
                names.append(take("name"))
            take(";")
            if word == "input":
                for name in names:
                    if width:
                        inputs.update(f"{name}[{i}]" for i in range(min(width), max(width) + 1))
                    else:
                        inputs.add(name)
        elif word == "assign":
            target = net()
            take("=")
            source = net()
            take(";")
            if target:
                assigns[target] = source
        else:
            name = take("name")
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take("name")
                take("(")
                pins[pin] = net() if peek()[1] != ")" else None
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            if name in instances:
                raise Fault(f"{path}:{line}: instance {name} twice")
            instances[name] = (word, pins)
    return instances, inputs, assigns


def register_of(instance):
    return BIT_INDEX.sub("", FLOP_SUFFIX.sub("", instance))


def read_register_table(path):
    """Synthesis's register table: {register: [(fate, instance, detail)]}."""
    table = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[1] not in ("kept", "removed"):
                raise Fault(f"{path}:{number}: unparsed line: {line.rstrip()}")
            source, fate, instance, _, _, detail = fields
            table[BIT_INDEX.sub("", source)].append((fate, instance, detail))
    if not table:
        raise Fault(f"{path}: no register rows")
    return table


def synthesized_flops(path):
    instances, _, _ = read_netlist(path)
    flops = collections.defaultdict(list)
    for name, (cell, _) in instances.items():
        if FLOP_CELL.match(cell):
            flops[register_of(name)].append(name)
    return flops


def trace_clocks(path, root):
    """Clock of every flop of the routed netlist: {instance: (gate or None, depth)}.
    The CLK net is followed back through buffers and inverters to a clock
    gate's GCLK, and from each gate on to the root port."""
    instances, inputs, assigns = read_netlist(path)
    if root not in inputs:
        raise Fault(f"{path}: no input port {root}")
    drivers = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net and pin in OUTPUT_PINS:
                drivers[net].append((name, cell, pin))

    cache = {}

    def upstream(net, seen):
        """(first gate or None, inversions) of a clock net."""
        if net in cache:
            return cache[net]
        if net in seen:
            raise Fault(f"{path}: clock loop through {net}")
        seen.add(net)
        if net == root:
            result = (None, 0)
        elif net in assigns:
            if assigns[net] is None:
                raise Fault(f"{path}: clock net {net} is assigned a constant")
            result = upstream(assigns[net], seen)
        else:
            found = drivers.get(net, [])
            if len(found) != 1:
                raise Fault(f"{path}: clock net {net} has {len(found)} drivers")
            name, cell, pin = found[0]
            source = instances[name][1]
            if GATE_CELL.match(cell) and pin == "GCLK":
                _, inversions = upstream(source["CLK"], seen)
                result = (name, inversions)
            elif BUFFER_CELL.match(cell) and pin == "Y":
                result = upstream(source["A"], seen)
            elif INVERTER_CELL.match(cell) and pin == "Y":
                gate, inversions = upstream(source["A"], seen)
                result = (gate, inversions + 1)
            else:
                raise Fault(f"{path}: clock net {net} is driven by {cell} {name}/{pin}")
        cache[net] = result
        return result

    clocks, spares, gate_cells = {}, [], set()
    for name, (cell, pins) in instances.items():
        if GATE_CELL.match(cell):
            gate_cells.add(name)
        if not FLOP_CELL.match(cell):
            continue
        if name.startswith("spare_"):
            spares.append(name)
            continue
        if NEGATIVE_FLOP.match(cell):
            raise Fault(f"{path}: {name} is a falling-edge flop ({cell})")
        if not pins.get("CLK"):
            raise Fault(f"{path}: {name} has no CLK net")
        gate, inversions = upstream(pins["CLK"], set())
        if inversions % 2:
            raise Fault(f"{path}: {name} is clocked through {inversions} inverters")
        clocks[name] = gate
    return clocks, spares, gate_cells


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def gate_share(gate_counts, edges, window, cycles, flops):
    """Mean share of cycles in which the flops' gates let an edge through,
    or None when any flop hangs on the root clock or a count is missing."""
    if not flops or not cycles or None in gate_counts:
        return None
    if any((window, gate) not in edges for gate in gate_counts):
        return None
    return sum(edges[window, gate] * count for gate, count in gate_counts.items()) / cycles / flops


def percent(value):
    return "-" if value is None else f"{100.0 * value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="r15/penkridge_cfr_15.json", help="design JSON of the RTL")
    parser.add_argument("--build", help="folder that stands for build/ in the design's file paths")
    parser.add_argument("--synth", required=True, help="synthesized netlist (flat, registers kept)")
    parser.add_argument("--registers", help="synthesis's register table (default: beside --synth)")
    parser.add_argument("--routed", required=True, help="routed netlist")
    parser.add_argument("--cases", nargs="+", default=["r14/workload", "r14/crowded", "r14/random"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--dut-path", default="penkridge_cfr_tb.dut", help="hierarchical path of the block")
    parser.add_argument("--threads", type=int, default=4, help="simulator threads, at most 4")
    parser.add_argument("--reuse-logs", action="store_true", help="tabulate the logs already in --out")
    parser.add_argument("--top-ungated", type=int, default=25, help="rows of the largest ungated registers")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    args.threads = max(1, min(args.threads, 4))
    args.registers = args.registers or re.sub(r"\.v$", ".registers.tsv", args.synth)
    os.makedirs(args.out, exist_ok=True)

    faults = []
    design_path = args.design if os.path.isabs(args.design) else os.path.join(ROOT, args.design)
    design = json.load(open(design_path))
    macro_files = sorted(os.path.join(ROOT, "macros", f) for f in os.listdir(os.path.join(ROOT, "macros"))
                         if f.endswith(".v"))
    rtl_files = [resolve(f, args.build) for f in design["files"]]
    monitor = os.path.join(args.out, MONITOR + ".sv")
    bench_files = [os.path.join(ROOT, f) for f in design["bench"]["files"]]
    missing = [f for f in rtl_files + bench_files + [args.synth, args.registers, args.routed]
               if not os.path.isfile(f)]
    missing += [c + ".stim" for c in args.cases
                if not os.path.isfile(os.path.join(ROOT, "tests", "cases", c + ".stim"))]
    if missing:
        print("register-duty: FAIL, missing files:\n    " + "\n    ".join(missing))
        return 1
    root = design["clocks"][0]["port"]

    # registers, monitor and runs
    try:
        registers, temporaries, gates = list_registers(rtl_files, macro_files, design["top"], args.out)
    except Fault as fault:
        print(f"register-duty: FAIL\n  {fault}")
        return 1
    if not args.reuse_logs:
        write_monitor(monitor, registers, gates)
    files = macro_files + rtl_files + bench_files + [monitor]
    results, seconds = {}, {}
    for case in args.cases:
        log, status, elapsed = run_case(case, files, args)
        seconds[case] = elapsed
        results[case] = read_log(case, log, status, registers, gates, faults)

    # flops and their clocks
    try:
        table = read_register_table(args.registers)
        synth = synthesized_flops(args.synth)
        clocks, spares, gate_cells = trace_clocks(args.routed, root)
    except Fault as fault:
        print(f"register-duty: FAIL\n  {fault}")
        return 1
    names = {name for name, _, _, _ in registers}
    for name in sorted(set(synth) - names):
        faults.append(f"synthesized flops of {name} belong to no RTL register")
    for name in sorted(set(table) - names):
        faults.append(f"register table row {name} belongs to no RTL register")
    for name in sorted(names):
        kept = sorted(instance for fate, instance, _ in table.get(name, []) if fate == "kept")
        if kept != sorted(synth.get(name, [])):
            faults.append(f"{name}: {len(kept)} kept rows in the register table, "
                          f"{len(synth.get(name, []))} flops in the synthesized netlist")
    routed_flops = set(clocks)
    synth_flops = {instance for flops in synth.values() for instance in flops}
    for instance in sorted(synth_flops - routed_flops)[:10]:
        faults.append(f"synthesized flop {instance} is not in the routed netlist")
    for instance in sorted(routed_flops - synth_flops)[:10]:
        faults.append(f"routed flop {instance} is not in the synthesized netlist")
    for gate in sorted(gate_cells - set(gates)):
        faults.append(f"routed clock gate {gate} is not a clock gate of the RTL")

    # synthesis's own note of each flop's gate against the routed clock
    disagree = []
    for name in sorted(names):
        for fate, instance, detail in table.get(name, []):
            if fate != "kept" or instance not in clocks:
                continue
            noted = detail[len("behind the clock gate "):] if detail.startswith("behind the clock gate ") else None
            if noted != clocks[instance]:
                disagree.append(f"{instance}: synthesis {noted}, routed {clocks[instance]}")
    if disagree:
        faults.append(f"{len(disagree)} flops whose routed clock gate differs from synthesis's note, first "
                      + disagree[0])

    # rows
    workload = next((c for c in args.cases if os.path.basename(c) == "workload"), None)
    columns = []
    if workload:
        columns.append((workload, "run"))
    columns += [(case, "steady") for case in args.cases]
    rows = []
    for name, width, elements, _ in registers:
        flops = sorted(synth.get(name, []))
        gate_counts = collections.Counter(clocks.get(f) for f in flops)
        duty, gate_duty = {}, {}
        for case, window in columns:
            loads, edges, spans = results[case]
            cycles = spans.get(window, (0, 0, 0))[2]
            duty[case, window] = loads[window, name][0] / cycles if (window, name) in loads and cycles else None
            gate_duty[case, window] = gate_share(gate_counts, edges, window, cycles, len(flops))
        removed = collections.Counter(detail for fate, _, detail in table.get(name, []) if fate == "removed")
        rows.append({
            "unit": unit_of(name), "register": name, "bits": width * max(elements, 1), "flops": len(flops),
            "gates": gate_counts, "duty": duty, "gate_duty": gate_duty, "removed": removed,
        })

    def gate_text(row):
        if not row["flops"]:
            return "-"
        parts = []
        for gate, count in sorted(row["gates"].items(), key=lambda item: (item[0] is None, natural(item[0]))):
            label = gate[:-len(".u_icg")] if gate and gate.endswith(".u_icg") else (gate or "none")
            parts.append(label if len(row["gates"]) == 1 else f"{label} ({count})")
        return ", ".join(parts)

    def gated_flops(row):
        return sum(n for g, n in row["gates"].items() if g)

    # CSV, every register, case and window
    with open(os.path.join(args.out, "register_duty.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "register", "bits", "flops", "gated_flops", "clock_gate", "case", "window",
                         "cycles", "loads", "load_duty", "unknown_cycles", "gate_edge_duty", "removed_bits"])
        for row in rows:
            for case in args.cases:
                loads, edges, spans = results[case]
                for window in WINDOWS:
                    cycles = spans.get(window, (0, 0, 0))[2]
                    count, unknown, _ = loads.get((window, row["register"]), (None, None, None))
                    share = gate_share(row["gates"], edges, window, cycles, row["flops"])
                    writer.writerow([row["unit"], row["register"], row["bits"], row["flops"], gated_flops(row),
                                     gate_text(row), case, window, cycles, count,
                                     f"{count / cycles:.6f}" if count is not None and cycles else "",
                                     unknown, f"{share:.6f}" if share is not None else "",
                                     " ".join(f"{k}:{v}" for k, v in sorted(row["removed"].items()))])

    # reStructuredText
    heads = [f"{os.path.basename(c)} {'whole' if w == 'run' else 'steady'} %" for c, w in columns]
    text = [f"Register load duty, design {args.design}, in percent of the cycles of each window.\n"]
    text.append("\nWindows\n\n")
    span_rows = []
    for case in args.cases:
        spans = results[case][2]
        for window in WINDOWS:
            if window in spans:
                first, last, cycles = spans[window]
                span_rows.append([case, window, first, last, cycles, f"{seconds[case]:.1f}"])
    text.append(rst_table(["Case", "Window", "First cycle", "Last cycle", "Cycles", "Run s"], span_rows))

    key = (workload, "run") if workload else columns[0]
    steady_key = (workload, "steady") if workload else columns[-1]
    units = collections.OrderedDict()
    for row in sorted(rows, key=lambda r: (r["unit"] == "top level", natural(r["unit"]))):
        units.setdefault(row["unit"], []).append(row)

    def weighted(members, which, gated):
        """Flops, flop-weighted load duty and gate edge share, and the saving
        of a perfect gate, over the gated or the ungated flops of members."""
        flops = duty_sum = edge_sum = saving = 0.0
        for row in members:
            count = gated_flops(row) if gated else row["flops"] - gated_flops(row)
            value = row["duty"][which]
            if not count or value is None:
                continue
            # a register split between a gate and the root clock counts as clocked every cycle
            share = row["gate_duty"][which] if gated and row["gate_duty"][which] is not None else 1.0
            flops += count
            duty_sum += count * value
            edge_sum += count * share
            saving += count * max(0.0, share - value)
        return {"flops": flops, "duty": duty_sum / flops if flops else None,
                "edges": edge_sum / flops if flops else None, "saving": saving}

    summary = []
    for unit, members in list(units.items()) + [("total", rows)]:
        whole = weighted(members, key, False)
        steady = weighted(members, steady_key, False)
        gated = weighted(members, key, True)
        every = [(r["flops"], r["duty"][key]) for r in members if r["flops"] and r["duty"][key] is not None]
        weight = sum(n for n, _ in every)
        summary.append([unit, len(members), sum(r["flops"] for r in members),
                        sum(gated_flops(r) for r in members), sum(r["flops"] - gated_flops(r) for r in members),
                        percent(sum(n * v for n, v in every) / weight) if weight else "-",
                        percent(whole["duty"]), percent(steady["duty"]), f"{whole['saving']:.0f}",
                        f"{steady['saving']:.0f}", percent(gated["edges"]), percent(gated["duty"]),
                        f"{gated['saving']:.0f}"])
    text.append(f"\nUnits, with duties weighted by flops on {key[0]}. A perfect gate saves flops x (1 - duty) "
                f"on an ungated register and flops x (gate edges - duty) on a gated one, given in flops "
                f"clocked every cycle. Whole run unless marked steady.\n\n")
    text.append(rst_table(["Unit", "Registers", "Flops", "Gated", "Ungated", "Duty %", "Ungated duty %",
                           "Ungated duty steady %", "Ungated saving", "Ungated saving steady",
                           "Gate edges %", "Gated duty %", "Gated saving"], summary))

    ungated = [r for r in rows if r["flops"] - gated_flops(r) > 0 and r["duty"][key] is not None]
    ungated.sort(key=lambda r: -(r["flops"] - gated_flops(r)) * (1.0 - r["duty"][key]))
    text.append(f"\nLargest ungated registers, by ungated flops x (1 - duty) on {key[0]} whole run\n\n")
    text.append(rst_table(["Register", "Flops", "Ungated", "Saving"] + heads,
                          [[r["register"], r["flops"], r["flops"] - gated_flops(r),
                            f"{(r['flops'] - gated_flops(r)) * (1.0 - r['duty'][key]):.1f}"]
                           + [percent(r["duty"][c]) for c in columns]
                           for r in ungated[:args.top_ungated]]))

    behind = collections.Counter(gate for gate in clocks.values() if gate)
    gate_rows = []
    for gate in gates:
        members = [r for r in rows if r["gates"].get(gate)]
        count = behind.get(gate, 0)
        edge_share = []
        for case, window in columns:
            cycles = results[case][2].get(window, (0, 0, 0))[2]
            edges = results[case][1].get((window, gate))
            edge_share.append(percent(edges / cycles) if edges is not None and cycles else "-")
        values = [(r["gates"][gate], r["duty"][key]) for r in members if r["duty"][key] is not None]
        weight = sum(n for n, _ in values)
        gate_rows.append([gate[:-len(".u_icg")] if gate.endswith(".u_icg") else gate, count,
                          ", ".join(r["register"].split(".")[-1] for r in members) or "memory macro",
                          percent(sum(n * v for n, v in values) / weight) if weight else "-"] + edge_share)
    text.append(f"\nClock gates of the RTL, with the flops that the routed netlist hangs behind each, "
                f"their load duty on {key[0]} whole run, and the share of cycles with a gated edge\n\n")
    text.append(rst_table(["Clock gate", "Flops", "Registers", "Load duty %"]
                          + [h.replace(" %", " edges %") for h in heads], gate_rows))

    for unit, members in units.items():
        text.append(f"\n{unit}\n\n")
        body = []
        for row in members:
            body.append([row["register"], row["bits"], row["flops"], gate_text(row)]
                        + [percent(row["duty"][c]) for c in columns])
        flops = sum(r["flops"] for r in members)
        mean = []
        for column in columns:
            values = [(r["flops"], r["duty"][column]) for r in members if r["flops"] and r["duty"][column] is not None]
            weight = sum(n for n, _ in values)
            mean.append(percent(sum(n * v for n, v in values) / weight) if weight else "-")
        body.append(["unit total", sum(r["bits"] for r in members), flops,
                     f"{sum(gated_flops(r) for r in members)} gated"] + mean)
        text.append(rst_table(["Register", "Bits", "Flops", "Clock gate"] + heads, body))

    dropped = [r for r in rows if r["flops"] == 0]
    text.append("\nRegisters without flops in the synthesized netlist\n\n")
    text.append(rst_table(["Register", "Bits", "Synthesis"] + heads,
                          [[r["register"], r["bits"],
                            ", ".join(f"{k} {v}" for k, v in sorted(r["removed"].items())) or "not listed"]
                           + [percent(r["duty"][c]) for c in columns] for r in dropped]) if dropped else "none\n")
    partial = [r for r in rows if r["removed"] and r["flops"]]
    if partial:
        text.append("\nRegisters with some bits removed by synthesis\n\n")
        text.append(rst_table(["Register", "Bits", "Flops", "Removed"],
                              [[r["register"], r["bits"], r["flops"],
                                ", ".join(f"{k} {v}" for k, v in sorted(r["removed"].items()))] for r in partial]))
    for case in args.cases:
        holding = [(r["register"], results[case][0][("steady", r["register"])][1]) for r in rows
                   if results[case][0].get(("steady", r["register"]), (0, 0, 0))[1]]
        if holding:
            worst = max(holding, key=lambda item: item[1])
            text.append(f"\n{case}: {len(holding)} registers hold unknown bits in some steady cycles, "
                        f"at most {worst[1]} cycles ({worst[0]}).\n")
        else:
            text.append(f"\n{case}: no register holds unknown bits in the steady part.\n")
    text.append(f"\nBlock-local temporaries of always_ff blocks, left out: {', '.join(temporaries) or 'none'}.\n")
    text.append(f"Spare flops of the routed netlist, left out: {len(spares)}.\n")
    report = "".join(text)
    with open(os.path.join(args.out, "register_duty.rst"), "w") as handle:
        handle.write(report)
    print(report)

    if faults:
        print("register-duty: FAIL\n  " + "\n  ".join(faults))
        return 1
    print(f"register-duty: PASS, {len(args.cases)} cases, {len(registers)} registers, "
          f"{sum(r['flops'] for r in rows)} flops, {len(gates)} clock gates, tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
