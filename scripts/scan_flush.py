#!/usr/bin/env python3
"""Scan flush of an itchen_pdec netlist in Verilator.

The chains are traced in the netlist itself, from each scan_in port through SI
pins to scan_out, and tb/scan_flush_tb.sv then shifts every chain at once and
compares each scan_out stream with its scan_in stream. The cell models are
written from the ASAP7 Liberty by Yosys into the build folder.
"""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY = PLATFORM / "lib" / "NLDM"
ICG_MODEL = ROOT / "tb" / "asap7_icg.sv"
ICG_NAME = "ICGx1_ASAP7_75t_L"
MACRO_MODELS = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
BENCH = ROOT / "tb" / "scan_flush_tb.sv"

# Chains 0 to 7 shift on core_clk, 8 and 9 on hclk
CHAIN_CLOCKS = ["core_clk"] * 8 + ["hclk"] * 2

# The macro models' read-and-write check is left out with --no-assert, because in
# shift their pins follow the scan state and a collision means nothing.
VERILATOR_FLAGS = ["--no-assert", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT"]


class TraceError(Exception):
    pass


def run(command, log, **kwargs):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **kwargs)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        print("\n".join(tail))
        raise SystemExit(f"FAIL {command[0]} exited with {result.returncode}, see {log}")


# Cell models

def write_cell_models(build):
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            libraries += sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz"))
        libraries += sorted(LIBERTY.glob(f"asap7sc7p5t_SEQ_{vt}_SS_nldm_*.lib"))
    if len(libraries) != 15:
        raise SystemExit(f"FAIL found {len(libraries)} of 15 ASAP7 Liberty files in {LIBERTY}")

    models = build / "asap7_cells.v"
    script = build / "asap7_cells.ys"
    lines = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    lines.append(f"write_verilog -noattr {models}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], build / "asap7_cells.log")
    return models


def read_cell_pins(models):
    """Pin directions of every model, and which one-input cells buffer or invert."""
    pins = {}
    polarity = {}
    for body in re.findall(r"^module .*?^endmodule", models.read_text(), re.S | re.M):
        name = re.match(r"module\s+(\S+?)\s*\(", body).group(1)
        inputs = re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+);", body, re.M)
        outputs = re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+);", body, re.M)
        pins[name] = {pin: "in" for pin in inputs} | {pin: "out" for pin in outputs}
        if len(inputs) == 1 and len(outputs) == 1 and "always" not in body:
            values = [evaluate(body, inputs[0], outputs[0], bit) for bit in (0, 1)]
            if values == [0, 1]:
                polarity[name] = 0
            elif values == [1, 0]:
                polarity[name] = 1
    return pins, polarity


def evaluate(body, input_pin, output_pin, bit):
    values = {input_pin: bit}
    assigns = re.findall(r"^\s*assign\s+(\w+)\s*=\s*(.*?);", body, re.M)
    for _ in range(len(assigns) + 1):
        for target, expression in assigns:
            names = re.findall(r"[A-Za-z_]\w*", expression)
            if target in values or any(name not in values for name in names):
                continue
            text = expression.replace("1'h1", "1").replace("1'h0", "0")
            if re.search(r"[^\w\s~&|^()]", text):
                return None
            values[target] = eval(re.sub(r"[A-Za-z_]\w*", lambda m: str(values[m.group(0)]), text), {}) & 1
    return values.get(output_pin)


def read_macro_pins():
    pins = {}
    for path in MACRO_MODELS:
        text = path.read_text()
        name = re.search(r"module\s+(\w+)", text).group(1)
        pins[name] = {pin: ("in" if direction == "input" else "out")
                      for direction, pin in re.findall(r"(input|output)\s+logic\s+(?:\[[^]]*\]\s*)?(\w+)", text)}
    return pins


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.raw_names = {}
        self.assigns = []
        self.parse(path.read_text())

    def parse(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "wire", "inout"):
                self.declare(tokens)
            elif head == "assign":
                self.assigns.append((net_name(tokens[1]), net_name(tokens[3])))
            else:
                self.instance(tokens)

    def declare(self, tokens):
        width = 1
        names = tokens[1:]
        if names and names[0] == "[":
            width = abs(int(names[1]) - int(names[3])) + 1
            names = names[5:]
        if tokens[0] == "wire":
            return
        for name in names:
            if name == ",":
                continue
            if width == 1:
                self.ports[net_name(name)] = tokens[0]
            else:
                for bit in range(width):
                    self.ports[f"{net_name(name)}[{bit}]"] = tokens[0]

    def instance(self, tokens):
        cell = tokens[0]
        name = net_name(tokens[1])
        self.raw_names[name] = tokens[1]
        connections = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            nets = []
            position += 2
            while True:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in ("{", "}", ","):
                    nets.append(net_name(token))
                position += 1
            connections[pin] = nets
            position += 1
        self.instances[name] = (cell, connections)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Tracer:
    def __init__(self, netlist, pins, polarity):
        self.netlist = netlist
        self.pins = pins
        self.polarity = polarity
        self.driver = {}
        self.loads = defaultdict(list)
        unknown = set()
        for name, (cell, connections) in netlist.instances.items():
            if cell not in pins:
                unknown.add(cell)
                continue
            for pin, nets in connections.items():
                direction = pins[cell].get(pin)
                for net in nets:
                    if direction == "out":
                        self.driver[net] = (name, pin)
                    elif direction == "in":
                        self.loads[net].append((name, pin))
        if unknown:
            raise TraceError(f"no model for {', '.join(sorted(unknown))}")
        for target, source in netlist.assigns:
            self.driver[target] = ("=", source)
            self.loads[source].append(("=", target))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

    def scan_flops(self):
        return [name for name, (cell, _) in self.netlist.instances.items() if "SI" in self.pins[cell]]

    def successors(self, net):
        """The SI pins and ports that net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads[net]:
                if name == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted))
                elif name == "=":
                    pending.append((pin, inverted))
                else:
                    cell, connections = self.netlist.instances[name]
                    if pin == "SI":
                        found.append((name, pin, inverted))
                    elif cell in self.polarity:
                        output = [p for p, d in self.pins[cell].items() if d == "out"][0]
                        for load_net in connections.get(output, []):
                            pending.append((load_net, inverted ^ self.polarity[cell]))
        return found

    def clock_root(self, net):
        for _ in range(100):
            name, pin = self.driver.get(net, (None, None))
            if name is None:
                return f"undriven net {net}"
            if name == "port":
                return pin
            if name == "=":
                net = pin
                continue
            cell, connections = self.netlist.instances[name]
            if cell in self.polarity:
                net = connections["A"][0]
            elif pin == "GCLK":
                net = connections["CLK"][0]
            else:
                return f"{cell} {name}"
        return f"clock loop at {net}"

    def trace(self, chain):
        net = f"scan_in[{chain}]"
        parity = 0
        members = []
        on_chain = set()
        while True:
            ends = self.successors(net)
            if len(ends) != 1:
                where = members[-1] if members else f"scan_in[{chain}]"
                if not ends:
                    raise TraceError(f"chain {chain}: after {len(members)} flops, {where} reaches no SI pin or port")
                names = ", ".join(end[0] if end[0] != "port" else end[1] for end in ends)
                raise TraceError(f"chain {chain}: after {len(members)} flops, {where} forks to {names}")
            name, pin, inverted = ends[0]
            parity ^= inverted
            if name == "port":
                if pin != f"scan_out[{chain}]":
                    raise TraceError(f"chain {chain}: ends at port {pin} after {len(members)} flops")
                break
            if name in on_chain:
                raise TraceError(f"chain {chain}: loops back to {name}")
            members.append(name)
            on_chain.add(name)
            cell, connections = self.netlist.instances[name]
            outputs = [p for p, d in self.pins[cell].items() if d == "out"]
            if outputs != ["QN"] and outputs != ["Q"]:
                raise TraceError(f"chain {chain}: {cell} has outputs {outputs}")
            parity ^= outputs[0] == "QN"
            if not connections.get(outputs[0]):
                raise TraceError(f"chain {chain}: {name} {outputs[0]} is open")
            net = connections[outputs[0]][0]

        clocks = {self.clock_root(self.netlist.instances[name][1]["CLK"][0]) for name in members}
        if clocks != {CHAIN_CLOCKS[chain]}:
            raise TraceError(f"chain {chain}: clocked by {', '.join(sorted(clocks))}, not {CHAIN_CLOCKS[chain]}")
        return members, parity


# Broken copy

def break_netlist(netlist, flop, pin, build):
    """Copy the netlist with one pin of one flop cut and tied low."""
    text = netlist.path.read_text()
    cell = netlist.instances[flop][0]
    start = text.index(f" {cell} {netlist.raw_names[flop]}")
    end = text.index(";", start)
    statement = text[start:end]
    cut, count = re.subn(rf"\.{pin}\((\\\S+\s|[^()\s]+)\s*\)", f".{pin}(1'b0)", statement, count=1)
    if count != 1:
        raise SystemExit(f"FAIL no {pin} connection on {flop}")
    copy = build / f"{netlist.path.stem}_{pin.lower()}_cut.v"
    copy.write_text(text[:start] + cut + text[end:])
    return copy


def write_netlist_from_odb(odb, build):
    netlist = build / f"{odb.stem}.v"
    script = build / f"{odb.stem}_write.tcl"
    script.write_text(f"source {ROOT / 'flow' / 'load.tcl'}\n"
                      f"read_db {odb}\n"
                      f"write_verilog -remove_cells {{TAPCELL*}} {netlist}\n")
    run(["openroad", "-no_init", "-exit", "-threads", "4", str(script)], build / f"{odb.stem}_write.log", cwd=ROOT)
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path, help="gate-level netlist (.v), or an OpenROAD database (.odb)")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "scan_x")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="test a copy in which the middle flop of CHAIN has one pin tied low")
    parser.add_argument("--break-pin", choices=["SI", "SE"], default="SI")
    args = parser.parse_args()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    path = args.netlist.resolve()
    if path.suffix == ".odb":
        path = write_netlist_from_odb(path, build)

    models = write_cell_models(build)
    pins, polarity = read_cell_pins(models)
    pins |= read_macro_pins()
    netlist = Netlist(path)
    icg_names = set()
    physical = set()
    for cell, connections in netlist.instances.values():
        if cell.startswith("ICG") and cell not in pins:
            pins[cell] = {"CLK": "in", "ENA": "in", "SE": "in", "GCLK": "out"}
            icg_names.add(cell)
        elif cell not in pins and not connections:
            physical.add(cell)
    for cell in physical:
        pins[cell] = {}

    try:
        tracer = Tracer(netlist, pins, polarity)
        if args.break_chain is not None:
            members, _ = tracer.trace(args.break_chain)
    except TraceError as error:
        print(f"FAIL trace {error}")
        return 1
    if args.break_chain is not None:
        flop = members[len(members) // 2]
        path = break_netlist(netlist, flop, args.break_pin, build)
        print(f"Testing {path.name}: {args.break_pin} of {flop} (chain {args.break_chain}, "
              f"flop {len(members) // 2 + 1} of {len(members)}) tied low")
        netlist = Netlist(path)
        tracer = Tracer(netlist, pins, polarity)

    # Trace
    chains = []
    errors = []
    for chain in range(len(CHAIN_CLOCKS)):
        try:
            chains.append(tracer.trace(chain))
        except TraceError as error:
            chains.append(None)
            errors.append(str(error))
    flops = tracer.scan_flops()
    stitched = sum(len(chain[0]) for chain in chains if chain)
    if not errors and stitched != len(flops):
        errors.append(f"{len(flops) - stitched} of {len(flops)} scan flops are on no chain")
    traced = time.monotonic()
    if errors:
        for error in errors:
            print(f"FAIL trace {error}")
        print(f"FAIL scan flush of {path.name}: chains broken in the netlist, not simulated")
        return 1

    # Clock gates under every name the netlist uses, and empty fill and tap cells
    extra_models = build / "asap7_extra_cells.v"
    template = ICG_MODEL.read_text()
    text = "".join(template.replace(ICG_NAME, name) for name in sorted(icg_names - {ICG_NAME}))
    text += "".join(f"module {cell} ();\nendmodule\n" for cell in sorted(physical))
    extra_models.write_text(text)

    # Build
    objects = build / f"obj_{path.stem}"
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/1ps",
               "--top-module", "scan_flush_tb", "--Mdir", str(objects), "-o", "scan_flush_tb",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *VERILATOR_FLAGS,
               str(models), str(ICG_MODEL), str(extra_models), *map(str, MACRO_MODELS), str(path), str(BENCH)]
    run(command, build / f"verilator_{path.stem}.log")
    built = time.monotonic()

    # Run
    plusargs = []
    for chain, (members, parity) in enumerate(chains):
        plusargs += [f"+length{chain}={len(members)}", f"+parity{chain}={parity}",
                     f"+clock{chain}={int(CHAIN_CLOCKS[chain] == 'hclk')}"]
    log = build / f"scan_flush_{path.stem}.log"
    with open(log, "w") as stream:
        result = subprocess.run([str(objects / "scan_flush_tb"), *plusargs], stdout=stream, stderr=subprocess.STDOUT)
    finished = time.monotonic()
    output = log.read_text()

    results = {int(m.group(1)): (int(m.group(2)), int(m.group(3)))
               for m in re.finditer(r"^CHAIN (\d+) length \d+ parity \d+ compared (\d+) mismatches (\d+)", output, re.M)}
    failed = result.returncode != 0 or "PASS scan flush" not in output or len(results) != len(chains)
    for chain, (members, parity) in enumerate(chains):
        compared, mismatches = results.get(chain, (0, -1))
        verdict = "pass" if mismatches == 0 and compared > 0 else "FAIL"
        failed |= verdict != "pass"
        print(f"chain {chain}  {CHAIN_CLOCKS[chain]:8}  {len(members):4} flops  parity {'odd' if parity else 'even'}  "
              f"{compared:5} bits compared  {mismatches} mismatches  {verdict}")
    for line in output.splitlines():
        if line.startswith("MISMATCH"):
            print(line)
    print(f"{'FAIL' if failed else 'PASS'} scan flush of {path.name}: {stitched} flops in {len(chains)} chains; "
          f"netlist, models and trace {traced - started:.0f} s, build {built - traced:.0f} s, run {finished - built:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
