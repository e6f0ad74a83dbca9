#!/usr/bin/env python3
# ============================================================================
# power_window.py - routed block power over chosen spans of cycles
# ============================================================================
"""Power of a release's routed block on testbench cases, over the whole run
and over the steady part, from the activity of the routed netlist.

The exit code is 1 on a missing file, a failed or unfinished simulation, an
unparsed line, an activity file that covers too few pins or a span whose
length disagrees with its cycles.
"""

import argparse
import collections
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import power_by_unit  # noqa: E402

MAKE_FILE = os.path.join(ROOT, "tools", "power_window.mk")
TCL_SCRIPT = os.path.join(ROOT, "scripts", "power_window.tcl")
# The release's functional constraints and clock period come from its design
# file (flow.sdc and clocks), so that a grade is timed and simulated at its
# own clock.
TOP = "penkridge_cfr"
BENCH_SCOPE = ("power_window_top", "bench", "dut")
TAIL_CYCLES = 512
SPANS = ("run", "steady")

# typical libraries and LEFs of the kit, per threshold voltage flavour
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
TYPICAL_LIBS = ("asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
                "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
                "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz")
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEF = "asap7sc7p5t_28_{flavour}_1x_220121a.lef"

SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE_CELL = re.compile(r"^ICG")
BUFFER_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")
TIE_CELL = re.compile(r"^TIE")
POWER_ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S.*?)\s*$")
GROUP_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
NET_LINE = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")
HEADER_LINE = re.compile(r"^(//.*|\(SAIFILE|\)|\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION) .*\))$")
SPAN_LINE = re.compile(r"^POWER_WINDOW span from_ps=(\d+) to_ps=(\d+)$")


class Fault(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Fault(f"missing file {path}")
    return path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def window_name(case, span):
    return f"{case.replace('/', '_')}/{span}"


# ----------------------------------------------------------------------------
# Steady spans from the release's RTL
# ----------------------------------------------------------------------------

def find_spans(args, design, out):
    """{case: {span: (first, last)}} from scripts/memory_duty.py on the RTL."""
    duty = os.path.join(out, "duty")
    for case in args.cases:
        os.makedirs(os.path.join(duty, os.path.dirname(case)), exist_ok=True)
    command = [sys.executable, os.path.join(ROOT, "scripts", "memory_duty.py"), "--design", design,
               "--build", os.path.abspath(args.root), "--out", duty, "--threads", "1", "--cases"] + args.cases
    with open(os.path.join(duty, "memory_duty.out"), "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Fault(f"memory duty run failed with exit {status}, see {duty}/memory_duty.out")
    spans = {}
    with open(need(os.path.join(duty, "memory_duty.csv"))) as handle:
        for row in csv.DictReader(handle):
            spans.setdefault(row["case"], {})[row["window"]] = (int(row["first_cycle"]), int(row["last_cycle"]))
    for case in args.cases:
        if set(spans.get(case, {})) != set(SPANS):
            raise Fault(f"{duty}/memory_duty.csv: no run and steady spans for {case}")
        stimulus = stimulus_cycles(case)
        if spans[case]["steady"][1] != stimulus - 1 or spans[case]["run"] != (0, stimulus + TAIL_CYCLES - 1):
            raise Fault(f"{case}: spans {spans[case]} disagree with {stimulus} stimulus cycles")
    return spans


def stimulus_cycles(case):
    with open(need(os.path.join(ROOT, "tests", "cases", case + ".stim"))) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                return int(line, 16) & 0xFFFFFFFF
    raise Fault(f"{case}.stim has no header entry")


# ----------------------------------------------------------------------------
# Netlist, pins and clock network
# ----------------------------------------------------------------------------

def read_lef_directions(paths):
    """{cell: {pin: direction}} from LEF files."""
    directions = {}
    for path in paths:
        cell = pin = None
        for line in open(need(path)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                directions[cell] = {}
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                directions[cell][pin] = words[1].lower()
            elif words[0] == "END" and len(words) == 2 and words[1] == cell:
                cell = pin = None
    return directions


def read_def(path):
    """Instance cells and net connections of the routed DEF."""
    cells, nets = {}, {}
    section = None
    net = None
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                cells[unescape(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    nets[net] = []
                    words = words[2:]
                elif net is None:
                    continue
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        net = None
                        break
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        nets[net].append((unescape(words[index + 1]), unescape(words[index + 2])))
    if not cells or not nets:
        raise Fault(f"{path}: no components or no nets")
    return cells, nets


def clock_network(cells, nets, directions, macro_clock_pins):
    """Clock cells, sinks and the tree above them, traced back from every clock pin."""
    driver_of, loads_of = {}, collections.defaultdict(list)
    input_net = collections.defaultdict(dict)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                driver_of[net] = ("PIN", pin)
                continue
            direction = directions.get(cells.get(instance, ""), {}).get(pin)
            if direction is None:
                raise Fault(f"no LEF direction for {instance}/{pin} ({cells.get(instance)})")
            if direction == "output":
                driver_of[net] = (instance, pin)
            else:
                loads_of[net].append((instance, pin))
                input_net[instance][pin] = net

    def is_sink(instance, pin):
        cell = cells[instance]
        return ((SEQUENTIAL_CELL.match(cell) or GATE_CELL.match(cell)) and pin == "CLK") \
            or pin in macro_clock_pins.get(cell, ())

    clock_cells, roots, odd = {}, set(), set()
    pending = [net for net, loads in loads_of.items() if any(is_sink(i, p) for i, p in loads)]
    clock_nets = set()
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        if net not in driver_of:
            raise Fault(f"clock net {net} has no driver")
        instance, pin = driver_of[net]
        if instance == "PIN":
            roots.add(pin)
            continue
        cell = cells[instance]
        if TIE_CELL.match(cell):
            # spare registers hold their clock pin at a tie cell
            clock_nets.discard(net)
        elif GATE_CELL.match(cell):
            clock_cells[instance] = "gate"
            pending.append(input_net[instance]["CLK"])
        elif BUFFER_CELL.match(cell) and len(input_net[instance]) == 1:
            clock_cells[instance] = "buffer"
            pending.extend(input_net[instance].values())
        else:
            # any other cell on a clock net is counted in the clock group, and the
            # trace stops there, so that it is reported rather than followed
            clock_cells[instance] = "other"
            odd.add(instance)

    # Buffers that hang on a clock net with nothing below them (leaves left
    # empty when the memory clock pins moved to leaves of their own) still
    # toggle with the clock, so the tree is also followed downwards.
    output_net = {source: net for net, (source, _) in driver_of.items() if source != "PIN"}
    pending = list(clock_nets)
    while pending:
        net = pending.pop()
        for instance, pin in loads_of.get(net, ()):
            cell = cells[instance]
            grows = (BUFFER_CELL.match(cell) and len(input_net[instance]) == 1) \
                or (GATE_CELL.match(cell) and pin == "CLK")
            if grows and instance not in clock_cells:
                clock_cells[instance] = "gate" if GATE_CELL.match(cell) else "buffer"
                if instance in output_net and output_net[instance] not in clock_nets:
                    clock_nets.add(output_net[instance])
                    pending.append(output_net[instance])
    return {"cells": clock_cells, "nets": clock_nets, "roots": roots, "odd": odd, "driver": driver_of,
            "loads": loads_of, "input": input_net, "is_sink": is_sink}


def classify(cells, network, macro_cells):
    groups = {}
    for instance, cell in cells.items():
        if cell in macro_cells:
            groups[instance] = "macro"
        elif instance in network["cells"]:
            groups[instance] = "clock"
        elif SEQUENTIAL_CELL.match(cell):
            groups[instance] = "sequential"
        else:
            groups[instance] = "combinational"
    return groups


def clock_branches(cells, network):
    """Each clock cell's branch: the nearest gate above it, or the root port."""
    driver, inputs = network["driver"], network["input"]
    branch_of = {}

    def parent(instance):
        clock_inputs = [net for net in inputs[instance].values() if net in network["nets"]]
        source, pin = driver[clock_inputs[0]]
        return ("root", pin) if source == "PIN" else source

    def branch(instance):
        chain = []
        while instance not in branch_of:
            chain.append(instance)
            above = parent(instance)
            if isinstance(above, tuple):
                result = above
                break
            if network["cells"][above] != "buffer":
                result = above
                break
            instance = above
        else:
            result = branch_of[instance]
        for item in chain:
            branch_of[item] = result
        return result

    for instance in network["cells"]:
        branch(instance)
    return branch_of


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

WINDOW_TOP = """\
`timescale 1ns / 1ps

// Testbench under a top that flags the span to trace. The testbench drives
// its inputs on the falling edge, so a span runs from the falling edge before
// its first cycle to the falling edge after its last.
module power_window_top (output logic tracing);
    penkridge_cfr_tb bench ();

    int cycle = 0;
    int first = 0;
    int last  = -1;

    initial begin
        void'($value$plusargs("power_window_from=%d", first));
        void'($value$plusargs("power_window_to=%d", last));
        tracing = first == 0;
    end

    always @(posedge bench.clk) cycle <= cycle + 1;
    always @(negedge bench.clk) tracing <= cycle >= first && (last < 0 || cycle <= last);
endmodule
"""

HARNESS = """\
// Opens the SAIF file when the window top raises tracing and closes it when
// tracing falls or the testbench finishes
#include <cstdio>
#include <memory>
#include <string>
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vpower_window_top.h"

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto top = std::make_unique<Vpower_window_top>(context.get(), "");
    std::string path = "activity.saif";
    const std::string option = context->commandArgsPlusMatch("power_window_saif=");
    if (!option.empty()) path = option.substr(option.find('=') + 1);

    const auto saif = std::make_unique<VerilatedSaifC>();
    top->trace(saif.get(), 99);
    bool open = false;
    bool traced = false;
    uint64_t start = 0;
    uint64_t stop = 0;
    while (true) {
        top->eval();
        const uint64_t now = context->time();
        if (top->tracing && !open && !traced) {
            saif->open(path.c_str());
            open = true;
            start = now;
        }
        // Time in the file counts from the span's start, so that its
        // DURATION is the span alone. The writer starts every bit at 0, so a
        // bit that is 1 at the start gets one toggle more than it made.
        if (open) saif->dump(now - start);
        if (open && (!top->tracing || context->gotFinish())) {
            saif->close();
            open = false;
            traced = true;
            stop = now;
        }
        if (context->gotFinish() || !top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (traced) {
        std::printf("POWER_WINDOW span from_ps=%llu to_ps=%llu\\n",
                    static_cast<unsigned long long>(start), static_cast<unsigned long long>(stop));
    }
    if (!context->gotFinish()) {
        std::printf("POWER_WINDOW no finish\\n");
        return 1;
    }
    return traced ? 0 : 1;
}
"""


def make(target, variables):
    command = ["make", "-s", "--no-print-directory", "-f", MAKE_FILE, target]
    command += [f"{key}={value}" for key, value in variables.items()]
    return subprocess.run(command, cwd=ROOT).returncode


def build_simulation(args, design, netlist, work):
    os.makedirs(work, exist_ok=True)
    cells_folder = os.path.join(work, "cells")
    status = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "cell_models.py"), cells_folder,
                             "--flow-home", args.flow_home], stdout=subprocess.DEVNULL).returncode
    if status != 0:
        raise Fault("cell models not written")
    with open(os.path.join(work, "power_window_top.sv"), "w") as handle:
        handle.write(WINDOW_TOP)
    with open(os.path.join(work, "harness.cpp"), "w") as handle:
        handle.write(HARNESS)
    files = [f"-f {os.path.join(cells_folder, 'cells.f')}"]
    files += [need(os.path.join(ROOT, "macros", macro + ".v")) for macro in design["macros"]]
    files += [netlist] + [need(os.path.join(ROOT, f)) for f in design["bench"]["files"]]
    files += [os.path.join(work, "power_window_top.sv"), os.path.join(work, "harness.cpp")]
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    shutil.rmtree(os.path.join(work, "obj"), ignore_errors=True)
    started = time.time()
    status = make("power-window-build", {"WINDOW_WORK": work, "WINDOW_FILES": os.path.join(work, "files.f"),
                                         "WINDOW_THREADS": args.jobs})
    if status != 0 or not os.path.isfile(os.path.join(work, "obj", "window_sim")):
        raise Fault(f"simulation build failed with exit {status}, see {work}/build.log")
    return time.time() - started


def simulate(work, window):
    started = time.time()
    os.makedirs(window["folder"], exist_ok=True)
    for stale in (window["raw"], window["log"]):
        if os.path.exists(stale):
            os.remove(stale)
    status = make("power-window-case", {"WINDOW_WORK": work, "WINDOW_CASE": window["case"],
                                        "WINDOW_PERIOD": window["period_ns"],
                                        "WINDOW_FROM": window["first"], "WINDOW_TO": window["last"],
                                        "WINDOW_SAIF": window["raw"], "WINDOW_LOG": window["log"]})
    return status, time.time() - started


def check_simulation(window, status):
    faults = []
    lines = open(window["log"], errors="replace").read().splitlines() if os.path.exists(window["log"]) else []
    if status != 0:
        faults.append(f"simulation exit {status}")
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        faults.append("the testbench did not end with BENCH PASS")
    spans = [SPAN_LINE.match(line) for line in lines if SPAN_LINE.match(line)]
    if len(spans) != 1:
        faults.append("no span line from the harness")
    if not os.path.isfile(window["raw"]):
        faults.append("no activity file")
    if faults:
        raise Fault(f"{window['name']}: {', '.join(faults)}, see {window['log']}")
    return int(spans[0].group(1)), int(spans[0].group(2))


def extract_block(window):
    """Keep the block's scope of the simulator's SAIF, named after the block.

    The file's own top scopes hold names that OpenSTA's reader refuses, and
    the block's scope is renamed so that -scope is the module name.
    """
    path, kinds = [], []
    duration = None
    clock_toggles = None
    inside = lambda: tuple(path[:len(BENCH_SCOPE)]) == BENCH_SCOPE
    with open(window["raw"]) as source, open(window["saif"], "w") as target:
        for number, line in enumerate(source, start=1):
            text = line.strip()
            if text.startswith("(INSTANCE "):
                name = text.split(None, 1)[1]
                kinds.append("instance")
                path.append(name)
                if inside():
                    if "/" in name:
                        raise Fault(f"{window['raw']}:{number}: name with '/': {name}")
                    target.write(f"(INSTANCE {TOP if len(path) == len(BENCH_SCOPE) else name}\n")
            elif text == "(NET" and kinds:
                kinds.append("net")
                if inside():
                    target.write("(NET\n")
            elif text == ")" and kinds:
                if inside():
                    target.write(")\n")
                if kinds.pop() == "instance":
                    path.pop()
            elif kinds and kinds[-1] == "net" and NET_LINE.match(text):
                if inside():
                    target.write(text + "\n")
                    if len(path) == len(BENCH_SCOPE) and text.startswith("(clk "):
                        clock_toggles = int(NET_LINE.match(text).group(2))
            elif not kinds and HEADER_LINE.match(text):
                if text.startswith("(DURATION "):
                    duration = int(text.split()[1].rstrip(")"))
                if not text.startswith("//") and text != ")":
                    target.write(text + "\n")
            else:
                raise Fault(f"{window['raw']}:{number}: unparsed line: {text[:120]}")
        target.write(")\n")
    if kinds:
        raise Fault(f"{window['raw']}: file ends inside a scope")
    if duration is None or clock_toggles is None:
        raise Fault(f"{window['raw']}: no DURATION or no clk of the block")
    return duration, clock_toggles


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def run_openroad(args, windows, inputs, out, tag):
    """One OpenROAD session over the windows; returns the windows to read again alone."""
    reports = os.path.join(out, "openroad")
    os.makedirs(reports, exist_ok=True)
    log = os.path.join(reports, f"{tag}.log")
    environment = dict(os.environ, WINDOW_LEFS=" ".join(inputs["lefs"]), WINDOW_LIBS=" ".join(inputs["libs"]),
                       WINDOW_DEF=inputs["def"], WINDOW_SDC=inputs["sdc"], WINDOW_SPEF=inputs["spef"],
                       WINDOW_SCOPE=args.scope, WINDOW_REPORTS=reports,
                       WINDOW_PLATFORM=os.path.join(args.flow_home, "platforms", "asap7"),
                       WINDOW_CLOCK_LAYER=args.clock_layer,
                       WINDOW_LIST=" ".join(f"{w['name']} {w['saif']} {w['folder']}" for w in windows))
    started = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-threads", str(args.or_threads), "-no_splash", "-exit", TCL_SCRIPT],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - started
    lines = open(log, errors="replace").read().splitlines()
    if status != 0 or "POWER_WINDOW finished" not in lines:
        errors = [line for line in lines if "ERROR" in line or line.startswith("Error")][:5]
        raise Fault(f"OpenROAD exit {status} without finishing, see {log}" + "".join("\n    " + e for e in errors))
    total_pins = read_annotation(os.path.join(reports, "pins.txt"))[1]
    again = []
    for window in windows:
        first = lines.index(f"POWER_WINDOW read {window['name']}")
        last = lines.index(f"POWER_WINDOW read done {window['name']}")
        counts = [re.match(r"^Annotated (\d+) pin activities\.$", line) for line in lines[first + 1:last]]
        counts = [int(match.group(1)) for match in counts if match]
        if len(counts) != 1:
            raise Fault(f"{log}: no pin count for {window['name']}")
        annotated, unannotated = read_annotation(os.path.join(window["folder"], "annotation.txt"))
        if annotated + unannotated != total_pins:
            raise Fault(f"{window['name']}: {annotated + unannotated} pins in annotation.txt, {total_pins} in the block")
        window["pins"] = (counts[0], total_pins)
        window["openroad_s"] = seconds
        if annotated != counts[0]:
            again.append(window)
    return again


def read_annotation(path):
    values = {}
    for number, line in enumerate(open(need(path)), start=1):
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            values[words[0]] = int(words[1])
        elif words and words != ["Unannotated", "pins:"] and words != ["Annotated", "pins:"]:
            raise Fault(f"{path}:{number}: unparsed line: {line.rstrip()[:120]}")
    if "unannotated" not in values:
        raise Fault(f"{path}: no unannotated count")
    return values.get("saif", 0), sum(values.values()) - values.get("saif", 0)


def read_power_groups(path):
    groups = {}
    for line in open(need(path)):
        match = GROUP_ROW.match(line)
        if match:
            groups[match.group(1)] = [float(v) for v in match.groups()[1:]]
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        raise Fault(f"{path}: group rows missing")
    return groups


def read_instance_power(path):
    rows = {}
    lines = open(need(path)).read().splitlines()
    if len(lines) < 4 or not lines[2].startswith("-----"):
        raise Fault(f"{path}: no instance table")
    for number, line in enumerate(lines[3:], start=4):
        match = POWER_ROW.match(line)
        try:
            values = [float(v) for v in match.groups()[:4]]
        except (AttributeError, ValueError):
            raise Fault(f"{path}:{number}: unparsed line: {line[:120]}")
        rows[unescape(match.group(5))] = values
    return rows


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def write_folder(window, cells, groups, power, opensta, macro_views, macro_mw):
    """The window's power folder in the sign-off's layout, read by power_by_unit.py."""
    folder = os.path.join(window["folder"], "power")
    os.makedirs(folder, exist_ok=True)
    if set(power) != set(cells):
        missing = sorted(set(cells) ^ set(power))
        raise Fault(f"{window['name']}: {len(missing)} instances differ between the DEF and the power "
                    f"report, e.g. {missing[0]}")
    with open(os.path.join(folder, "instances.tsv"), "w") as handle:
        handle.write("\t".join(power_by_unit.HEADER) + "\n")
        for name in sorted(power):
            internal, switching, leakage, total = power[name]
            handle.write(f"{name}\t{cells[name]}\t{internal:.9e}\t{switching:.9e}\t{leakage:.9e}\t"
                         f"{internal + switching + leakage:.9e}\n")
    with open(os.path.join(folder, "clocks.log"), "w") as handle:
        for name in sorted(groups):
            if groups[name] in ("clock", "sequential"):
                handle.write(f"GROUP {groups[name]} {name}\n")
        handle.write("SCRIPT FINISHED\n")
    macros = sum(1 for g in groups.values() if g == "macro")
    stated = macro_mw * macros
    figures = {"power_mw": opensta["Total"][3] * 1e3 + stated,
               "internal_power_mw": opensta["Total"][0] * 1e3,
               "switching_power_mw": opensta["Total"][1] * 1e3,
               "leakage_power_mw": opensta["Total"][2] * 1e3,
               "clock_power_mw": opensta["Clock"][3] * 1e3,
               "sequential_power_mw": opensta["Sequential"][3] * 1e3,
               "combinational_power_mw": opensta["Combinational"][3] * 1e3,
               "macro_power_mw": opensta["Macro"][3] * 1e3 + stated,
               "pad_power_mw": opensta["Pad"][3] * 1e3}
    with open(os.path.join(window["folder"], "window.json"), "w") as handle:
        json.dump({"figures": figures, "macro_views": macro_views, "case": window["case"], "span": window["span"],
                   "first_cycle": window["first"], "last_cycle": window["last_cycle"],
                   "cycles": window["cycles"], "duration_ps": window["duration"],
                   "annotated_pins": window["pins"][0], "pins": window["pins"][1]}, handle, indent=1)
    return figures


def clock_tree_table(window, cells, network, branch_of, power, groups):
    """Rows of the clock tree by branch: each gate, the root's ungated part and its trunk."""
    loads, driver = network["loads"], network["driver"]
    kinds = network["cells"]
    below = collections.defaultdict(list)
    for instance, top in branch_of.items():
        below[top].append(instance)

    # A gate that drives its registers directly has no buffer below it, and
    # still gets a row for its own power.
    for instance, kind in network["cells"].items():
        if kind == "gate":
            below[instance]

    gated_below = {}

    def feeds_gate(instance):
        if instance in gated_below:
            return gated_below[instance]
        gated_below[instance] = False
        result = False
        for load, pin in loads.get(output_net.get(instance), ()):
            if kinds.get(load) == "gate" or (kinds.get(load) == "buffer" and feeds_gate(load)):
                result = True
        gated_below[instance] = result
        return result

    output_net = {}
    for net, (source, _) in driver.items():
        if source in kinds:
            output_net[source] = net

    def leaves(branch_cells, gate):
        nets = [output_net[c] for c in branch_cells if c in output_net]
        if gate:
            nets.append(output_net[gate])
        flops, macro_pins, gates, units = 0, [], 0, collections.Counter()
        for net in nets:
            for load, pin in loads.get(net, ()):
                if kinds.get(load) == "gate":
                    gates += 1
                elif kinds.get(load) is None and network["is_sink"](load, pin):
                    if groups[load] == "macro":
                        macro_pins.append(f"{load}/{pin}")
                    else:
                        flops += 1
                    units[power_by_unit.unit_of(load, groups[load], cells[load])] += 1
        return flops, macro_pins, gates, units

    def total(names):
        return sum(power[n][3] for n in names)

    rows = []
    for top, members in below.items():
        buffers = [m for m in members if kinds[m] != "gate"]
        if isinstance(top, tuple):
            trunk = [b for b in buffers if feeds_gate(b)]
            ungated = [b for b in buffers if b not in trunk]
            for label, part in ((f"{top[1]} trunk (above the gates)", trunk), (f"{top[1]} ungated", ungated)):
                flops, macro_pins, gates, units = leaves(part, None)
                rows.append([label, "-", len(part), total(part), 0.0, flops, len(macro_pins), gates,
                             " ".join(macro_pins), units])
        else:
            flops, macro_pins, gates, units = leaves(buffers, top)
            rows.append([top, cells[top], len(buffers), total(buffers), power[top][3], flops, len(macro_pins), gates,
                         " ".join(macro_pins), units])
    rows.sort(key=lambda r: -(r[3] + r[4]))
    header = ["Branch", "Gate cell", "Buffers", "Buffers mW", "Gate mW", "Flops", "Macro pins", "Gates below",
              "Leaf units"]
    table = []
    for label, cell, count, buffers, gate, flops, macro_count, gates, macro_pins, units in rows:
        unit_text = " ".join(f"{u}:{n}" for u, n in units.most_common())
        table.append([label, cell, count, f"{buffers * 1e3:.4f}", f"{gate * 1e3:.4f}", flops, macro_count, gates,
                      unit_text + (f" ({macro_pins})" if macro_pins else "")])
    clock_total = sum(power[n][3] for n, g in groups.items() if g == "clock")
    listed = sum(r[3] + r[4] for r in rows)
    if abs(listed - clock_total) > 1e-9 + 1e-6 * clock_total:
        raise Fault(f"{window['name']}: clock tree rows add up to {listed * 1e3:.4f} mW, the clock group to "
                    f"{clock_total * 1e3:.4f} mW")
    table.append(["total", "-", sum(r[2] for r in rows), f"{sum(r[3] for r in rows) * 1e3:.4f}",
                  f"{sum(r[4] for r in rows) * 1e3:.4f}", sum(r[5] for r in rows), sum(r[6] for r in rows),
                  sum(r[7] for r in rows), ""])
    with open(os.path.join(window["folder"], "clock_tree.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(table)
    text = (f"Clock tree by branch, {window['case']} {window['span']} (cycles {window['first']} to "
            f"{window['last_cycle']}), total power in mW\n\n" + power_by_unit.rst_table(header, table))
    with open(os.path.join(window["folder"], "clock_tree.rst"), "w") as handle:
        handle.write(text)
    return text


def summary(windows, out, limit_mw, macro_mw, wires="routed parasitics"):
    header = ["Case", "Span", "First cycle", "Last cycle", "Cycles", "Duration ns", "Pins annotated %",
              "Clock", "Sequential", "Combinational", "Macro", "Liberty", "Stated", "Total mW"]
    table = []
    for window in windows:
        groups = window["groups"]
        table.append([window["case"], window["span"], window["first"], window["last_cycle"], window["cycles"],
                      f"{window['duration'] / 1e3:.3f}", f"{100 * window['pins'][0] / window['pins'][1]:.2f}"]
                     + [f"{groups[g] * 1e3:.3f}" for g in power_by_unit.GROUPS]
                     + [f"{window['liberty'] * 1e3:.3f}", f"{window['stated']:.3f}", f"{window['total_mw']:.3f}"])
    with open(os.path.join(out, "summary.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(table)
    text = [f"Power by window, typical corner, {wires}, in mW. Total is the Liberty power of every "
            f"instance plus {macro_mw} mW stated for each memory macro.\n\n", power_by_unit.rst_table(header, table)]
    for window in windows:
        if window["case"].endswith("workload") and window["span"] == "steady":
            verdict = "met" if window["total_mw"] <= limit_mw else "not met"
            text.append(f"\nWorkload steady part: {window['total_mw']:.3f} mW against the limit of {limit_mw:.1f} mW, "
                        f"{verdict}.\n")
    with open(os.path.join(out, "summary.rst"), "w") as handle:
        handle.write("".join(text))
    return "".join(text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--release", default="1.5")
    parser.add_argument("--root", default="build", help="build folder that holds rNN/final of the release")
    parser.add_argument("--design", help="design JSON of the release (default rNN/penkridge_cfr_NN.json)")
    parser.add_argument("--out", default=os.path.join("build", "power-window"))
    parser.add_argument("--cases", nargs="+", default=["r14/workload", "r14/crowded", "r14/random"])
    parser.add_argument("--spans", nargs="+", default=list(SPANS), choices=SPANS)
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once, at most 4")
    parser.add_argument("--or-threads", type=int, default=2, help="OpenROAD threads")
    parser.add_argument("--min-coverage", type=float, default=0.95, help="least share of pins with activity")
    parser.add_argument("--macro-mw", type=float, default=1.5, help="stated power of each memory macro")
    parser.add_argument("--limit-mw", type=float, default=35.0, help="limit of the workload's steady part")
    parser.add_argument("--enforce-limit", action="store_true",
                        help="fail when the workload's whole run or steady part is over the limit")
    parser.add_argument("--scope", default=TOP, help="scope of the block in the activity files")
    parser.add_argument("--spef", help="parasitics, instead of the release's own, or 'estimate' for wires "
                                       "estimated from placement")
    parser.add_argument("--block", help="folder with the block's DEF and netlist, instead of rNN/final "
                                        "(an earlier stage's database, written out)")
    parser.add_argument("--reuse-activity", action="store_true",
                        help="take the simulations' logs and activity files already in the folder")
    parser.add_argument("--clock-layer", default="M5", help="layer of the clock wires in an estimate")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    args.jobs = max(1, min(args.jobs, 4))
    args.or_threads = max(1, min(args.or_threads, 4))
    started = time.time()

    tag = "r" + args.release.replace(".", "")
    design_path = os.path.join(ROOT, args.design or f"{tag}/penkridge_cfr_{tag[1:]}.json")
    design = json.load(open(need(design_path)))
    final = os.path.abspath(args.block) if args.block else os.path.join(os.path.abspath(args.root), tag, "final")
    out = os.path.join(os.path.abspath(args.out), args.release)
    os.makedirs(out, exist_ok=True)

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------
    netlist = need(os.path.join(final, TOP + ".v"))
    inputs = {"def": need(os.path.join(final, TOP + ".def")),
              "spef": ("estimate" if args.spef == "estimate" else
                       need(os.path.abspath(args.spef) if args.spef else os.path.join(final, TOP + ".spef"))),
              "sdc": need(os.path.join(ROOT, design["flow"]["sdc"][0]))}
    period_ns = float(design["clocks"][0]["period_ns"])
    args.period_ns = period_ns
    print(f"power-window: release {args.release}, clock period {period_ns} ns, constraints {design['flow']['sdc'][0]}")
    cells, nets = read_def(inputs["def"])
    flavours = sorted({m.group(1) for m in (re.search(r"_ASAP7_75t_(\w+)$", c) for c in set(cells.values())) if m})
    platform = os.path.join(args.flow_home, "platforms", "asap7")
    inputs["libs"] = [need(os.path.join(platform, "lib", "NLDM", name.format(vt=FLAVOURS[f])))
                      for f in flavours for name in TYPICAL_LIBS]
    macro_views = [need(os.path.join(platform, "lib", "NLDM", m + ".lib")) for m in design["macros"]]
    inputs["libs"] += macro_views
    inputs["lefs"] = [need(os.path.join(platform, "lef", TECH_LEF))]
    inputs["lefs"] += [need(os.path.join(platform, "lef", CELL_LEF.format(flavour=f))) for f in flavours]
    inputs["lefs"] += [need(os.path.join(platform, "lef", m + ".lef")) for m in design["macros"]]
    for case in args.cases:
        need(os.path.join(ROOT, "tests", "cases", case + ".stim"))
        need(os.path.join(ROOT, "tests", "cases", case + ".exp"))

    # ------------------------------------------------------------------------
    # Groups and clock network of the netlist
    # ------------------------------------------------------------------------
    directions = read_lef_directions(inputs["lefs"])
    macro_clock_pins = power_by_unit.read_clock_pins(macro_views)
    network = clock_network(cells, nets, directions, macro_clock_pins)
    groups = classify(cells, network, macro_clock_pins)
    branch_of = clock_branches(cells, network)
    counts = collections.Counter(groups.values())
    print(f"power-window: {len(cells)} instances, {len(network['nets'])} clock nets from "
          f"{' '.join(sorted(network['roots']))}, groups " + ", ".join(f"{g} {counts[g]}" for g in power_by_unit.GROUPS)
          + f", {sum(1 for k in network['cells'].values() if k == 'gate')} clock gates")
    if network["odd"]:
        print(f"power-window: {len(network['odd'])} cells other than buffers and gates drive clock nets, "
              f"e.g. {sorted(network['odd'])[0]}")

    # ------------------------------------------------------------------------
    # Spans
    # ------------------------------------------------------------------------
    spans = find_spans(args, os.path.relpath(design_path, ROOT), out)
    windows = []
    for case in args.cases:
        for span in args.spans:
            first, last = spans[case][span]
            folder = os.path.join(out, window_name(case, span))
            windows.append({"case": case, "span": span, "name": window_name(case, span), "folder": folder,
                            "first": first, "last": -1 if span == "run" else last, "last_cycle": last,
                            "cycles": last - first + 1, "raw": os.path.join(folder, "simulation.saif"),
                            "saif": os.path.join(folder, "activity.saif"), "log": os.path.join(folder, "sim.log"),
                            "period_ns": args.period_ns})
    for window in windows:
        print(f"power-window: {window['name']} cycles {window['first']} to {window['last_cycle']} "
              f"({window['cycles']} cycles)")

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------
    work = os.path.join(out, "sim")
    if not args.reuse_activity:
        seconds = build_simulation(args, design, netlist, work)
        print(f"power-window: simulation built in {seconds:.0f} s")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda w: simulate(work, w), windows))
    else:
        results = [(0, 0.0)] * len(windows)
    for window, (status, seconds) in zip(windows, results):
        start_ps, stop_ps = check_simulation(window, status)
        duration, toggles = extract_block(window)
        if duration != stop_ps - start_ps:
            raise Fault(f"{window['name']}: DURATION {duration} ps, span {stop_ps - start_ps} ps")
        if toggles != 2 * window["cycles"]:
            raise Fault(f"{window['name']}: clk toggles {toggles} times, expected {2 * window['cycles']} "
                        f"for {window['cycles']} cycles")
        window["duration"] = duration
        taken = "taken from the folder" if args.reuse_activity else f"simulated in {seconds:.0f} s"
        print(f"power-window: {window['name']} {taken}, {duration} ps, clk {toggles} toggles")

    # ------------------------------------------------------------------------
    # Power in OpenROAD
    # ------------------------------------------------------------------------
    again = run_openroad(args, windows, inputs, out, "session")
    for number, window in enumerate(again, start=1):
        print(f"power-window: {window['name']} leaves pins of an earlier file, read again alone")
        if run_openroad(args, [window], inputs, out, f"again{number}"):
            raise Fault(f"{window['name']}: pin counts disagree in a session of its own")
    faults = []
    for window in windows:
        annotated, total_pins = window["pins"]
        if annotated < args.min_coverage * total_pins:
            faults.append(f"{window['name']}: activity on {annotated} of {total_pins} pins "
                          f"({100 * annotated / total_pins:.1f}%), below {100 * args.min_coverage:.0f}%")
    if faults:
        raise Fault("\n  ".join(faults))

    # ------------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------------
    for window in windows:
        opensta = read_power_groups(os.path.join(window["folder"], "groups.txt"))
        power = read_instance_power(os.path.join(window["folder"], "instances.txt"))
        figures = write_folder(window, cells, groups, power, opensta, macro_views, args.macro_mw)
        status = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "power_by_unit.py"), window["folder"],
                                 "--macro-mw", str(args.macro_mw), "--out", os.path.join(window["folder"], "power.rst"),
                                 "--csv", os.path.join(window["folder"], "")],
                                stdout=subprocess.DEVNULL).returncode
        if status != 0:
            faults.append(f"{window['name']}: power_by_unit.py failed, see {window['folder']}/power.rst")
        window["groups"] = {g: sum(power[n][3] for n, k in groups.items() if k == g) for g in power_by_unit.GROUPS}
        window["liberty"] = sum(v[3] for v in power.values())
        window["stated"] = args.macro_mw * counts["macro"]
        window["total_mw"] = window["liberty"] * 1e3 + window["stated"]
        if abs(window["total_mw"] - figures["power_mw"]) > 0.01:
            faults.append(f"{window['name']}: instances add up to {window['total_mw']:.3f} mW, "
                          f"report_power to {figures['power_mw']:.3f} mW")
        clock_tree_table(window, cells, network, branch_of, power, groups)
    print(summary(windows, out, args.limit_mw, args.macro_mw,
                  "wires estimated from placement" if args.spef == "estimate" else "routed parasitics"))
    if args.enforce_limit:
        for window in windows:
            if window["case"].endswith("workload") and window["total_mw"] > args.limit_mw:
                faults.append(f"{window['name']}: {window['total_mw']:.3f} mW, over the limit of {args.limit_mw:.1f} mW")
    if faults:
        raise Fault("\n  ".join(faults))
    print(f"power-window: PASS, {len(windows)} windows, tables in {out}, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fault as fault:
        print(f"power-window: FAIL, {fault}")
        sys.exit(1)
