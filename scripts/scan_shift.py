#!/usr/bin/env python3
"""Scan shift simulation of the bojnurd_ims netlist through every chain."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "bojnurd_ims"
FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = ("RVT", "LVT", "SLVT")
MACROS = ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_32x46", "fakeram7_256x32")
CLOCK_GATE_MODEL = ROOT / "tests" / "ICGx2_ASAP7_75t_R.v"
TESTBENCH = ROOT / "tests" / "scan_shift_tb.sv"

# Cells without function that the flow places (taps, fillers, decaps, antenna
# diodes). The kit's Liberty has none of them, so they get empty modules.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|DIODE|ANTENNA)")
BUFFER = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7_")
INVERTER = re.compile(r"^(INV|CKINV)[A-Za-z0-9]*_ASAP7_")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")


class CheckFailed(Exception):
    pass


def log(message):
    print(f"scan_shift: {message}", flush=True)


def run(command, log_path, **options):
    with open(log_path, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options)
    return result.returncode


# Verilog netlist
# The reader takes the flat structural Verilog that OpenROAD writes: port and
# wire declarations, assigns of single bits and instances with named pins.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S",
                   re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []
        self.spelling = {}
        self.parse()

    def parse(self):
        tokens = [(match.group(), match.start()) for match in TOKEN.finditer(self.text)
                  if not match.group().startswith(("/*", "//"))]
        self.tokens = tokens
        position = 0
        modules = 0
        while position < len(tokens):
            word, start = tokens[position]
            end = self.statement_end(position)
            if word == "module":
                modules += 1
                if tokens[position + 1][0] != TOP:
                    raise CheckFailed(f"{self.path}: module {tokens[position + 1][0]} is not {TOP}")
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(tokens[position:end])
            elif word == "assign":
                self.assign(tokens[position + 1:end])
            elif word == "endmodule":
                end = position
            else:
                self.instance(tokens[position:end], start, tokens[end][1] + 1)
            position = end + 1
        if modules != 1:
            raise CheckFailed(f"{self.path}: {modules} modules, expected the flat {TOP} alone")

    def statement_end(self, position):
        while self.tokens[position][0] != ";":
            if self.tokens[position][0] == "endmodule":
                return position
            position += 1
            if position == len(self.tokens):
                raise CheckFailed(f"{self.path}: unterminated statement at the end")
        return position

    def declaration(self, tokens):
        kind = tokens[0][0]
        words = [word for word, _ in tokens[1:]]
        bits = [None]
        if words[0] == "[":
            msb, lsb = int(words[1]), int(words[3])
            bits = list(range(min(msb, lsb), max(msb, lsb) + 1))
            words = words[5:]
        for name in [word for word in words if word != ","]:
            self.widths[name] = bits
            if kind != "wire":
                for bit in bits:
                    self.ports[name if bit is None else f"{name}[{bit}]"] = kind

    def expression(self, tokens, position):
        """Bits of one connection, most significant first, and the next position."""
        word = tokens[position][0]
        if word == "{":
            bits = []
            position += 1
            while tokens[position][0] != "}":
                if tokens[position][0] == ",":
                    position += 1
                    continue
                more, position = self.expression(tokens, position)
                bits += more
            return bits, position + 1
        if word == ")":
            return [], position
        if re.match(r"\d+'", word):
            size, value = word.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))], position + 1
        if position + 3 < len(tokens) and tokens[position + 1][0] == "[" and tokens[position + 3][0] == "]":
            name = f"{word}[{tokens[position + 2][0]}]"
            self.spelling.setdefault(name, name)
            return [name], position + 4
        if word.startswith("\\"):
            name = word
            self.spelling.setdefault(name, word + " ")
            return [name], position + 1
        bits = self.widths.get(word, [None])
        names = [word if bit is None else f"{word}[{bit}]" for bit in reversed(bits)]
        for name in names:
            self.spelling.setdefault(name, name)
        return names, position + 1

    def assign(self, tokens):
        equal = [word for word, _ in tokens].index("=")
        left, _ = self.expression(tokens, 0)
        right, _ = self.expression(tokens, equal + 1)
        if len(left) != len(right):
            raise CheckFailed(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        self.aliases += list(zip(left, right))

    def instance(self, tokens, start, end):
        master, name = tokens[0][0], tokens[1][0]
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position][0] == ".":
                pin = tokens[position + 1][0]
                bits, position = self.expression(tokens, position + 3)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            position += 1
        self.instances.append({"master": master, "name": name, "pins": pins, "span": (start, end)})


# Cell models
def kit_libraries(kit, corner):
    found = []
    for family in FAMILIES:
        for flavour in FLAVOURS:
            matches = sorted((kit / "lib" / "NLDM").glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*"))
            if len(matches) != 1:
                raise CheckFailed(f"expected one {family} {flavour} {corner} Liberty in the kit, found {len(matches)}")
            found.append(matches[0])
    macros = []
    for macro in MACROS:
        path = kit / "lib" / "NLDM" / f"{macro}.lib"
        if not path.exists():
            raise CheckFailed(f"missing {path}")
        macros.append(path)
    return found, macros


def write_models(out, kit, corner):
    """Cell and macro models from the kit's Liberty, with their pin directions."""
    cells, macros = kit_libraries(kit, corner)
    script = out / "models.ys"
    script.write_text(
        # The clock gates' Liberty has a state table, which read_liberty cannot
        # model, so they are left out here and come from the hand-written model.
        "".join(f"read_liberty -ignore_miss_func {path}\n" for path in cells)
        + f"write_verilog -noattr {out / 'cells.v'}\n"
        + "design -reset\n"
        + "".join(f"read_liberty -lib {path}\n" for path in macros)
        + "setattr -mod -unset blackbox =*\n"
        + "setundef -undriven -zero\n"
        + f"write_verilog -noattr {out / 'macros.v'}\n")
    status = run(["yosys", "-q", "-s", str(script)], out / "models.log", env=dict(os.environ, TMPDIR="/tmp"))
    if status != 0:
        raise CheckFailed(f"yosys failed on the kit's Liberty (see {out / 'models.log'})")
    return [out / "cells.v", out / "macros.v", CLOCK_GATE_MODEL]


def module_pins(paths):
    pins = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S):
            directions = {}
            for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                                 match.group(2), re.M):
                for name in re.split(r"\s*,\s*", names.strip()):
                    if width:
                        msb, lsb = map(int, width[1:-1].split(":"))
                        for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                            directions[f"{name}[{bit}]"] = kind
                    else:
                        directions[name] = kind
            pins[match.group(1)] = directions
    return pins


def write_physical(out, netlist, pins):
    """Clock gates of other sizes and empty modules for cells without function.
    Any other cell without a model fails."""
    used = defaultdict(set)
    for instance in netlist.instances:
        used[instance["master"]].update(pin.split("[")[0] for pin in instance["pins"])
    lines = []
    unknown = []
    physical = {}
    for master in sorted(used):
        if master in pins:
            continue
        if CLOCK_GATE.match(master) and used[master] <= {"CLK", "ENA", "SE", "GCLK"}:
            # Sizes and flavours that the resizer picks share the model's function.
            lines.append(f"module {master}(GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n"
                         "  ICGx2_ASAP7_75t_R model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n")
            pins[master] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
        elif PHYSICAL.match(master):
            ports = sorted(used[master])
            lines.append(f"module {master}({', '.join(ports)});\n"
                         + "".join(f"  input {port};\n" for port in ports) + "endmodule\n")
            pins[master] = {port: "input" for port in ports}
            physical[master] = sum(1 for instance in netlist.instances if instance["master"] == master)
        else:
            unknown.append(master)
    if unknown:
        raise CheckFailed(f"no simulation model for {len(unknown)} cells: {' '.join(unknown[:8])}")
    path = out / "physical.v"
    path.write_text("".join(lines))
    return path, physical


# Chains
class Graph:
    def __init__(self, netlist, pins):
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            parent[find(right)] = find(left)
        self.net = find
        self.netlist = netlist
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, kind in netlist.ports.items():
            if kind == "input":
                self.drivers[find(name)].append(("port", name))
            else:
                self.loads[find(name)].append(("port", name))
        for index, instance in enumerate(netlist.instances):
            directions = pins[instance["master"]]
            for pin, net in instance["pins"].items():
                if pin not in directions:
                    raise CheckFailed(f"{instance['name']}: {instance['master']} has no pin {pin}")
                if net.startswith("1'b"):
                    continue
                if directions[pin] == "output":
                    self.drivers[find(net)].append((index, pin))
                else:
                    self.loads[find(net)].append((index, pin))

    def name(self, index):
        return self.netlist.instances[index]["name"]

    def master(self, index):
        return self.netlist.instances[index]["master"]

    def pin_net(self, index, pin):
        net = self.netlist.instances[index]["pins"].get(pin)
        return None if net is None or net.startswith("1'b") else self.net(net)

    def multiple_drivers(self):
        found = []
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                names = [f"port {pin}" if index == "port" else f"{self.name(index)}/{pin}"
                         for index, pin in drivers]
                found.append(f"{net} ({', '.join(names)})")
        return found

    def forward(self, net):
        """SI pins and output ports that a net reaches through buffers and inverters."""
        ends = []
        stages = [(net, 0)]
        seen = {net}
        while stages:
            net, inverted = stages.pop()
            for index, pin in self.loads[net]:
                if index == "port":
                    ends.append(("port", pin, inverted))
                    continue
                master = self.master(index)
                if SCAN_FLOP.match(master) and pin == "SI":
                    ends.append((index, pin, inverted))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    after = self.pin_net(index, "Y")
                    if after is not None and after not in seen:
                        seen.add(after)
                        stages.append((after, inverted + bool(INVERTER.match(master))))
        return ends

    def backward(self, net, through_gates):
        """Port behind a net through buffers, inverters and, for clocks, clock gates."""
        for _ in range(64):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            index, pin = drivers[0]
            if index == "port":
                return pin
            master = self.master(index)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net(index, "A")
            elif through_gates and CLOCK_GATE.match(master):
                net = self.pin_net(index, "CLK")
            else:
                return None
            if net is None:
                return None
        return None


def trace_chains(graph, count):
    chains = []
    problems = []
    for chain in range(count):
        net = graph.net(f"scan_in[{chain}]")
        order = []
        inverters = 0
        members = set()
        while True:
            ends = graph.forward(net)
            registers = [end for end in ends if end[0] != "port"]
            outputs = [end for end in ends if end[0] == "port" and end[1].startswith("scan_out[")]
            if len(registers) + len(outputs) != 1:
                names = [graph.name(end[0]) for end in registers] + [end[1] for end in outputs]
                where = f"after {graph.name(order[-1])}" if order else f"at scan_in[{chain}]"
                if names:
                    problems.append(f"chain {chain}: {len(names)} scan inputs {where}: {' '.join(names[:4])}")
                else:
                    problems.append(f"chain {chain}: stops {where}")
                break
            index, _, inverted = (registers + outputs)[0]
            inverters += inverted
            if index == "port":
                if outputs[0][1] != f"scan_out[{chain}]":
                    problems.append(f"chain {chain}: ends at {outputs[0][1]}")
                break
            if index in members:
                problems.append(f"chain {chain}: loops back to {graph.name(index)}")
                break
            members.add(index)
            order.append(index)
            net = graph.pin_net(index, "QN")
            if net is None:
                problems.append(f"chain {chain}: {graph.name(index)} has no QN net")
                break

        clocks = set()
        enables = set()
        for index in order:
            clock_net = graph.pin_net(index, "CLK")
            clocks.add(graph.backward(clock_net, True) if clock_net else None)
            enable_net = graph.pin_net(index, "SE")
            enables.add(graph.backward(enable_net, False) if enable_net else None)
        if len(clocks) != 1 or None in clocks:
            problems.append(f"chain {chain}: clock roots {sorted(map(str, clocks))}")
        if enables != {"scan_en"}:
            problems.append(f"chain {chain}: scan enables from {sorted(map(str, enables))}")
        chains.append({"order": order, "inverters": inverters, "clock": "/".join(sorted(map(str, clocks)))})

    flops = [index for index, instance in enumerate(graph.netlist.instances) if SCAN_FLOP.match(instance["master"])]
    stitched = set().union(*(set(chain["order"]) for chain in chains))
    left = [graph.name(index) for index in flops if index not in stitched]
    if left:
        problems.append(f"{len(left)} scan registers are on no chain, for example {' '.join(left[:3])}")
    return chains, problems


def reported_lengths(path):
    lengths = {}
    for match in re.finditer(r"^chain (\d+): (\w+), (\d+) registers", path.read_text(), re.M):
        lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return lengths


# Faulty copies
# Each fault edits the text of the netlist, so that the simulation reads the
# same Verilog as the chain trace.
def replace_pin(netlist, text, index, pin, spelling, edits):
    start, end = netlist.instances[index]["span"]
    statement = text[start:end]
    found = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)", statement)
    if found is None:
        raise CheckFailed(f"no .{pin} in {netlist.instances[index]['name']}")
    edits.append((start + found.start(1), start + found.end(1), spelling))


def write_fault(netlist, graph, chains, kind, out):
    if len(chains) < 4 or min(len(chain["order"]) for chain in chains[:4]) < 4:
        raise CheckFailed("chains 0 to 3 are too short to take a fault")
    text = netlist.text
    edits = []
    spell = netlist.spelling
    if kind == "swap":
        first = chains[0]["order"][len(chains[0]["order"]) // 3]
        second = chains[1]["order"][2 * len(chains[1]["order"]) // 3]
        first_net = netlist.instances[first]["pins"]["SI"]
        second_net = netlist.instances[second]["pins"]["SI"]
        replace_pin(netlist, text, first, "SI", spell[second_net], edits)
        replace_pin(netlist, text, second, "SI", spell[first_net], edits)
        what = f"SI of {graph.name(first)} (chain 0) and {graph.name(second)} (chain 1) swapped"
    elif kind == "cut":
        victim = chains[2]["order"][len(chains[2]["order"]) // 2]
        replace_pin(netlist, text, victim, "SI", "1'b0", edits)
        what = f"SI of {graph.name(victim)} (chain 2) tied low"
    else:
        order = chains[3]["order"]
        source, victim = order[len(order) // 2 - 1], order[len(order) // 2]
        source_net = netlist.instances[source]["pins"]["QN"]
        replace_pin(netlist, text, victim, "SI", "scan_fault_net", edits)
        first_instance = netlist.instances[0]["span"][0]
        edits.append((first_instance, first_instance, "wire scan_fault_net;\n "))
        close = text.rindex("endmodule")
        edits.append((close, close,
                      f" INVx1_ASAP7_75t_R scan_fault_inverter (.A({spell[source_net]}), .Y(scan_fault_net));\n"))
        what = f"inverter between {graph.name(source)} and {graph.name(victim)} (chain 3)"
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    path = out / f"fault_{kind}.v"
    path.write_text(text)
    return path, what


# Simulation
def build(out, sources, threads):
    objects = out / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique",
               "--x-initial", "unique", "-j", str(threads), "--build-jobs", str(threads),
               "-Mdir", str(objects), "-o", "scan_shift_tb"] + [str(source) for source in sources]
    status = run(command, out / "build.log", env=dict(os.environ, TMPDIR="/tmp"))
    if status != 0:
        raise CheckFailed(f"verilator failed with {status} (see {out / 'build.log'})")
    return objects / "scan_shift_tb"


def diagnose(streams, chain, count, window):
    """Input, delay and polarity that a failing chain's output follows."""
    rows = [line.split() for line in streams.read_text().split("\n") if line.strip()]
    window = min(window, len(rows) // 2)
    first = len(rows) - window
    mask = (1 << window) - 1
    seen = sum(((int(row[1], 16) >> chain) & 1) << cycle for cycle, row in enumerate(rows)) >> first & mask
    if seen in (0, mask):
        return f"scan_out[{chain}] stays at {seen & 1}"
    for source in range(count):
        sent = sum(((int(row[0], 16) >> source) & 1) << cycle for cycle, row in enumerate(rows))
        for delay in range(1, first + 2):
            bits = sent >> (first - delay + 1) & mask
            if bits in (seen, seen ^ mask):
                polarity = "not inverting" if bits == seen else "inverting"
                return f"scan_out[{chain}] follows scan_in[{source}] through {delay} registers, {polarity}"
    return f"scan_out[{chain}] follows no scan_in within {first + 1} registers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/pnr/final.v")
    parser.add_argument("--odb", help="write the netlist from this database first")
    parser.add_argument("--lengths", default="build/pnr/place.log",
                        help="log with the flow's 'chain N: CLOCK, L registers' lines")
    parser.add_argument("--fault", choices=("swap", "cut", "invert"),
                        help="check a copy of the netlist with this fault, which must fail")
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--observe", type=int, default=1024, help="bits checked at each scan_out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.chdir(ROOT)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    for tool in ("yosys", "verilator") + (("openroad",) if args.odb else ()):
        if shutil.which(tool) is None:
            raise CheckFailed(f"{tool} not found")
    if not os.environ.get("FLOW_HOME"):
        raise CheckFailed("FLOW_HOME is not set")
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    for path in (CLOCK_GATE_MODEL, TESTBENCH):
        if not path.exists():
            raise CheckFailed(f"missing {path}")

    # netlist
    netlist_path = Path(args.netlist)
    if args.odb:
        netlist_path = out / (Path(args.odb).stem + ".v")
        script = out / "write_netlist.tcl"
        script.write_text(f"read_db {args.odb}\nwrite_verilog {netlist_path}\n")
        if run(["openroad", "-no_init", "-exit", str(script)], out / "write_netlist.log") != 0:
            raise CheckFailed(f"openroad could not write {netlist_path} from {args.odb}")
    if not netlist_path.exists():
        raise CheckFailed(f"missing netlist {netlist_path}")
    lengths_path = Path(args.lengths)
    if not lengths_path.exists():
        raise CheckFailed(f"missing {lengths_path}, which holds the flow's chain lengths")
    reported = reported_lengths(lengths_path)

    models = write_models(out, kit, args.corner)
    pins = module_pins(models)
    netlist = Netlist(netlist_path)
    physical_model, physical = write_physical(out, netlist, pins)
    graph = Graph(netlist, pins)
    count = sum(1 for name in netlist.ports if name.startswith("scan_in["))
    chains, problems = trace_chains(graph, count)

    if args.fault:
        netlist_path, what = write_fault(netlist, graph, chains, args.fault, out)
        log(f"fault: {what}, written to {netlist_path}")
        netlist = Netlist(netlist_path)
        graph = Graph(netlist, pins)
        chains, problems = trace_chains(graph, count)
    log(f"netlist {netlist_path}: {len(netlist.instances)} instances, "
        + ", ".join(f"{number} {master}" for master, number in sorted(physical.items())) + " without function")

    # structure
    problems += [f"net {net} has more than one driver" for net in graph.multiple_drivers()]
    if sorted(reported) != list(range(count)):
        problems.append(f"{lengths_path} reports chains {sorted(reported)}, the netlist has {count}")
    for chain, found in enumerate(chains):
        clock, length = reported.get(chain, ("?", 0))
        log(f"chain {chain}: traced {len(found['order'])} registers on {found['clock']}, "
            f"{found['inverters']} inverters between them, flow reports {length} on {clock}")
        if len(found["order"]) != length or found["clock"] != clock:
            problems.append(f"chain {chain}: traced {len(found['order'])} registers on {found['clock']}, "
                            f"flow reports {length} on {clock}")

    # simulation
    # Expected lengths are the flow's, so that a fault that leaves a consistent
    # but different chain still fails in the simulation.
    executable = build(out, [TESTBENCH, netlist_path, physical_model] + models, args.threads)
    built = time.time()
    streams = out / "streams.txt"
    # The shift runs long enough for the longest traced chain as well, so that
    # a failing chain can be matched to the input and length it really has.
    longest = max([len(found["order"]) for found in chains] + [length for _, length in reported.values()])
    command = [str(executable), f"+observe={args.observe}", f"+cycles={longest + args.observe}",
               f"+seed={args.seed}", f"+streams={streams}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    command += [f"+length{chain}={reported.get(chain, ('?', len(found['order'])))[1]}"
                for chain, found in enumerate(chains)]
    status = run(command, out / "run.log")
    result = (out / "run.log").read_text()
    print(result, end="")
    summary = re.search(r"^(\d+) chains passed, (\d+) failed$", result, re.M)
    if status != 0 or summary is None:
        problems.append(f"simulation exited with {status} and no summary (see {out / 'run.log'})")
    elif int(summary.group(2)) != 0 or int(summary.group(1)) != count:
        for match in re.finditer(r"^chain (\d+): .* (\d+) wrong$", result, re.M):
            if match.group(2) != "0":
                problems.append(diagnose(streams, int(match.group(1)), count, args.observe))
        problems.append(f"simulation: {summary.group(2)} of {count} chains failed")
    log(f"build {built - started:.0f} s, run {time.time() - built:.0f} s")
    if problems:
        for problem in problems:
            log(f"error: {problem}")
        raise CheckFailed(f"{len(problems)} errors")
    log(f"PASS: {count} chains, {sum(len(chain['order']) for chain in chains)} registers")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as failure:
        log(f"FAIL: {failure}")
        sys.exit(1)
