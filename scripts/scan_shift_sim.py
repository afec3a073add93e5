#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_NETLIST = ROOT / "build/flow/results/ihp-sg13g2/hme/design/6_final.v"
DEFAULT_BUILD = ROOT / "build/scan_shift"
BENCH = ROOT / "tb/scan_shift_tb.sv"
CHAINS = 8
FIRST_STAGE = re.compile(r"(^|\.)(first_stage\[|stages\[0\])")
BENCH_CELLS = {"sg13g2_slgcp_1"}


class SimulationError(Exception):
    pass


def say(message):
    print(f"scan shift: {message}", flush=True)


def kit_path(relative):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SimulationError("PDK_ROOT is not set")
    path = Path(pdk) / "ihp-sg13g2/libs.ref" / relative
    if not path.exists():
        raise SimulationError(f"{path} is missing")
    return path


# Liberty reading

LIBERTY_TOKEN = re.compile(
    r'\s*(?:(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attribute>\w+)\s*:\s*(?P<value>"[^"]*"|[^;]*?)\s*;'
    r'|(?P<complex>\w+)\s*\([^;]*\)\s*;)', re.S)


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S).replace("\\\n", " ")
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise SimulationError(f"{path.name}: cannot read line {line}")
        position = match.end()
        if match.group("group"):
            group = {"type": match.group("group"), "name": match.group("args").strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise SimulationError(f"{path.name}: unbalanced braces")
        elif match.group("attribute"):
            stack[-1]["attributes"][match.group("attribute")] = match.group("value").strip('"')
    if len(stack) != 1:
        raise SimulationError(f"{path.name}: unbalanced braces")
    return root


def bare(function):
    return function.replace(" ", "").replace("(", "").replace(")", "")


def describe_cells(liberty):
    cells = {}
    library = liberty["groups"][0]
    for cell in library["groups"]:
        if cell["type"] != "cell":
            continue
        pins = {}
        for group in cell["groups"]:
            if group["type"] == "pin":
                pins[group["name"]] = group["attributes"]
        inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
        outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
        info = {"inputs": inputs, "outputs": outputs, "kind": "logic"}
        if len(inputs) == 1 and len(outputs) == 1:
            function = bare(pins[outputs[0]].get("function", ""))
            if function == inputs[0]:
                info.update(kind="buffer", input=inputs[0], output=outputs[0])
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                info.update(kind="inverter", input=inputs[0], output=outputs[0])
        for group in cell["groups"]:
            if group["type"] == "test_cell":
                scan_out = []
                for pin in group["groups"]:
                    signal = pin["attributes"].get("signal_type", "")
                    if signal == "test_scan_in":
                        info["scan_in"] = pin["name"]
                    elif signal == "test_scan_out":
                        scan_out.append((pin["name"], 0))
                    elif signal == "test_scan_out_inverted":
                        scan_out.append((pin["name"], 1))
                if "scan_in" in info and scan_out:
                    info.update(kind="scan_flop", scan_out=scan_out)
            elif group["type"] == "latch" and info["kind"] == "logic":
                state, state_inverted = [part.strip() for part in group["name"].split(",")]
                data = bare(group["attributes"].get("data_in", ""))
                follow = [(name, 0) for name in outputs if bare(pins[name].get("function", "")) == state]
                follow += [(name, 1) for name in outputs if bare(pins[name].get("function", "")) == state_inverted]
                if data in inputs and follow:
                    info.update(kind="latch", data=data, scan_out=follow)
        cells[cell["name"]] = info
    return cells


# Netlist reading

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.loads = {}
        self.parse()

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def parse(self):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", self.text, flags=re.S)
        tokens = NETLIST_TOKEN.findall(text)
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        modules = [index for index, statement in enumerate(statements) if statement and statement[0] == "module"]
        if len(modules) != 1:
            raise SimulationError(f"{self.path.name}: expected one flat module, found {len(modules)}")
        self.top = statements[modules[0]][1]
        for statement in statements[modules[0] + 1:]:
            if not statement or statement[0] == "endmodule":
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "wire", "inout"):
                self.declare(statement)
            elif keyword == "assign":
                self.assign(statement)
            elif keyword.startswith("endmodule"):
                break
            else:
                self.instance(statement)
        connected = {}
        for name, (cell, pins) in self.instances.items():
            connected[name] = (cell, {pin: self.find(net) for pin, net in pins.items()})
        self.instances = connected
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))

    def declare(self, statement):
        words = [token for token in statement[1:] if token != ","]
        width = None
        if words and words[0] == "[":
            close = words.index("]")
            width = (int(words[1]), int(words[3]))
            words = words[close + 1:]
        names = []
        for word in words:
            name = net_name(word)
            if width:
                step = 1 if width[1] >= width[0] else -1
                names += [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]
            else:
                names.append(name)
        if statement[0] == "input":
            self.inputs.update(names)
        elif statement[0] == "output":
            self.outputs.update(names)

    def reference(self, tokens):
        if not tokens:
            return None
        name = net_name(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return f"{name}[{tokens[2]}]"
        if len(tokens) == 1:
            return name
        raise SimulationError(f"{self.path.name}: cannot read the connection {' '.join(tokens)}")

    def assign(self, statement):
        equals = statement.index("=")
        left = self.find(self.reference(statement[1:equals]))
        right = self.find(self.reference(statement[equals + 1:]))
        if left != right:
            self.alias[left] = right

    def instance(self, statement):
        cell = statement[0]
        name = net_name(statement[1])
        if statement[2] != "(":
            raise SimulationError(f"{self.path.name}: cannot read the statement {' '.join(statement[:6])}")
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != ".":
                raise SimulationError(f"{self.path.name}: {name} has a connection by order")
            pin = statement[index + 1]
            depth = 0
            start = index + 3
            index += 2
            while True:
                if statement[index] == "(":
                    depth += 1
                elif statement[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            connection = statement[start:index]
            if connection and connection[0] == "{":
                parts = [[]]
                for token in connection[1:-1]:
                    if token == ",":
                        parts.append([])
                    else:
                        parts[-1].append(token)
                for bit, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{bit}]"] = self.reference(part)
            elif connection:
                pins[pin] = self.reference(connection)
            index += 1
        self.instances[name] = (cell, pins)


# Chain tracing

def scan_sinks(netlist, cells, start_nets):
    sinks = []
    queue = list(start_nets)
    seen = set()
    while queue:
        net, polarity = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs and net.startswith("scan_out["):
            sinks.append(("port", net, polarity))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.instances[name][0]
            info = cells.get(cell)
            if info is None:
                continue
            if info["kind"] == "scan_flop" and pin == info["scan_in"]:
                sinks.append(("flop", name, polarity))
            elif info["kind"] == "latch" and pin == info["data"]:
                sinks.append(("latch", name, polarity))
            elif info["kind"] in ("buffer", "inverter") and pin == info["input"]:
                output = netlist.instances[name][1].get(info["output"])
                if output is not None:
                    queue.append((output, polarity ^ (info["kind"] == "inverter")))
    return sinks


def trace_chain(netlist, cells, chain):
    start = f"scan_in[{chain}]"
    if start not in netlist.inputs:
        raise SimulationError(f"the netlist has no input {start}")
    flops = []
    latches = []
    ends = []
    visited = set()
    nets = [(netlist.find(start), 0)]
    while True:
        sinks = scan_sinks(netlist, cells, nets)
        if len(sinks) != 1:
            where = flops[-1] if flops else start
            found = ", ".join(f"{kind} {name}" for kind, name, _ in sinks) or "nothing"
            raise SimulationError(f"chain {chain} forks or ends after {where} ({len(flops)} flops): it reaches {found}")
        kind, name, polarity = sinks[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise SimulationError(f"chain {chain} ends at {name}")
            ends += flops[-1:]
            return {"flops": flops, "latches": latches, "ends": ends, "polarity": polarity}
        if name in visited:
            raise SimulationError(f"chain {chain} loops at {name}")
        visited.add(name)
        if kind == "latch":
            ends += flops[-1:]
        (flops if kind == "flop" else latches).append(name)
        pins = netlist.instances[name][1]
        info = cells[netlist.instances[name][0]]
        nets = [(pins[pin], polarity ^ inverted) for pin, inverted in info["scan_out"] if pin in pins]


# Cell models

def write_models(netlist, cells, liberty_path, build):
    used = {cell for cell, _ in netlist.instances.values()}
    library_cells = sorted((used & set(cells)) - BENCH_CELLS)
    macros = sorted(used - set(cells) - BENCH_CELLS)
    say(f"{len(used)} cell types in the netlist, {len(macros)} macros as black boxes: {' '.join(macros) or 'none'}")
    commands = [f"read_liberty -ignore_miss_func {liberty_path}", f"write_verilog -noattr {build / 'kit_cells.v'}"]
    for macro in macros:
        commands.append(f"read_liberty -lib {kit_path(f'sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib')}")
    commands.append(f"write_verilog -noattr -blackboxes {build / 'kit_macros.v'}")
    if shutil.which("yosys") is None:
        raise SimulationError("yosys is not installed")
    run(["yosys", "-q", "-p", "; ".join(commands)], build / "yosys.log")
    text = (build / "kit_cells.v").read_text() + (build / "kit_macros.v").read_text()
    modules = {name: body for body, name in re.findall(r"^(module\s+([^\s(;]+).*?^endmodule\n)", text, flags=re.S | re.M)}
    missing = [cell for cell in library_cells + macros if cell not in modules]
    if missing:
        raise SimulationError(f"no model for {' '.join(missing)}")
    models = build / "cell_models.v"
    models.write_text("// Generated by scripts/scan_shift_sim.py from the kit's Liberty; do not edit\n"
                      + "".join(modules[cell] for cell in library_cells + macros))
    return models


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = "".join(open(log).readlines()[-15:])
        raise SimulationError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n{tail}")


# Patterns

def make_patterns(bits, seed):
    patterns = []
    for chain in range(CHAINS):
        generator = random.Random(seed * CHAINS + chain)
        stream = [1] * 64 + [0] * 64 + [0, 1] * 32
        while len(stream) < bits:
            if generator.random() < 0.15:
                stream += [generator.randint(0, 1)] * generator.randint(8, 80)
            else:
                stream += [generator.randint(0, 1) for _ in range(32)]
        patterns.append(stream[:bits])
    return patterns


# Broken copy

def cut_link(netlist, flop, destination):
    cell = netlist.instances[flop][0]
    token = flop if re.fullmatch(r"[A-Za-z_][\w$]*", flop) else "\\" + flop
    match = re.search(re.escape(cell) + r"\s+" + re.escape(token) + r"\s*\(", netlist.text)
    if not match:
        raise SimulationError(f"cannot find {flop} in {netlist.path}")
    pin = re.compile(r"\.SCD\s*\(([^()]*)\)").search(netlist.text, match.end())
    if not pin or ";" in netlist.text[match.end():pin.start()]:
        raise SimulationError(f"{flop} has no SCD connection to cut")
    destination.write_text(netlist.text[:pin.start()] + ".SCD(1'b0)" + netlist.text[pin.end():])
    return pin.group(1).strip()


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of an hme netlist")
    parser.add_argument("netlist", nargs="?", type=Path, default=DEFAULT_NETLIST)
    parser.add_argument("--build", type=Path, default=DEFAULT_BUILD, help="work folder (default %(default)s)")
    parser.add_argument("--bits", type=int, default=4096, help="pattern bits per chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4, help="threads for the Verilator build")
    parser.add_argument("--break-chain", type=int, metavar="N",
                        help="cut the link into the middle flop of chain N in a copy and expect FAIL")
    options = parser.parse_args()
    started = time.monotonic()
    try:
        failures = simulate(options)
    except SimulationError as error:
        say(f"error: {error}")
        failures = [("error", str(error))]
    say(f"took {time.monotonic() - started:.0f} s")
    print("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS", flush=True)
    if options.break_chain is None:
        return 1 if failures else 0
    if failures and all(chain == options.break_chain for chain, _ in failures):
        print(f"scan shift self-test: the cut in chain {options.break_chain} was caught, and only that chain failed")
        return 0
    print(f"scan shift self-test: the cut in chain {options.break_chain} was not caught as expected")
    return 1


def simulate(options):
    liberty_path = kit_path("sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    if not options.netlist.exists():
        raise SimulationError(f"netlist {options.netlist} is missing")
    if options.break_chain is not None and not 0 <= options.break_chain < CHAINS:
        raise SimulationError(f"--break-chain takes a chain from 0 to {CHAINS - 1}")
    build = options.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    say(f"reading {liberty_path.name}")
    cells = describe_cells(parse_liberty(liberty_path))
    scan_cells = sorted(name for name, info in cells.items() if info["kind"] == "scan_flop")
    say(f"{len(cells)} cells, scan flops {' '.join(scan_cells)}")

    say(f"reading {options.netlist}")
    netlist = Netlist(options.netlist)
    unknown = {cell for cell, _ in netlist.instances.values()} - set(cells) - BENCH_CELLS
    unknown = {cell for cell in unknown if not cell.startswith("RM_IHPSG13_")}
    if unknown:
        raise SimulationError(f"cells with no Liberty model: {' '.join(sorted(unknown))}")
    flop_count = sum(1 for cell, _ in netlist.instances.values() if cells.get(cell, {}).get("kind") == "scan_flop")
    say(f"{len(netlist.instances)} instances, {flop_count} scan flops in {netlist.top}")

    # Trace the chains from the netlist alone
    failures = []
    chains = []
    for chain in range(CHAINS):
        traced = trace_chain(netlist, cells, chain)
        chains.append(traced)
        lockups = ", lockup " + " ".join(traced["latches"]) if traced["latches"] else ""
        inverted = ", inverted" if traced["polarity"] else ""
        say(f"chain {chain}: {len(traced['flops'])} flops, first {traced['flops'][0] if traced['flops'] else '-'}, "
            f"last {traced['flops'][-1] if traced['flops'] else '-'}{lockups}{inverted}")
    for chain, traced in enumerate(chains):
        for flop in traced["ends"]:
            if FIRST_STAGE.search(flop):
                failures.append(("trace", f"chain {chain} ends a run on the synchronizer first stage {flop}"))
    lengths = [len(traced["flops"]) for traced in chains]
    on_chains = sum(lengths)
    if on_chains != flop_count:
        failures.append(("trace", f"{flop_count - on_chains} scan flops are on no chain"))
    if max(lengths) - min(lengths) > 1:
        failures.append(("trace", f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one"))
    say(f"{on_chains} flops on the chains, lengths {min(lengths)} to {max(lengths)}")

    # Cut one link in a copy for the self-test
    netlist_path = netlist.path
    if options.break_chain is not None:
        traced = chains[options.break_chain]["flops"]
        flop = traced[len(traced) // 2]
        netlist_path = build / "broken_netlist.v"
        net = cut_link(netlist, flop, netlist_path)
        say(f"self-test: cut {net_name(net)} from SCD of {flop}, flop {len(traced) // 2} of chain {options.break_chain}, "
            f"in {netlist_path}")

    # Build the bench with Verilator
    models = write_models(netlist, cells, liberty_path, build)
    if shutil.which("verilator") is None:
        raise SimulationError("verilator is not installed")
    objects = build / "verilated"
    if objects.exists():
        shutil.rmtree(objects)
    say(f"building with Verilator, {options.threads} threads")
    began = time.monotonic()
    run(["verilator", "--binary", "--timing", "-j", str(options.threads), "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-LATCH",
         "-Wno-COMBDLY", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", "--Mdir", str(objects), "-o", "scan_shift",
         str(models), str(netlist_path), str(BENCH)], build / "verilator.log")
    say(f"built in {time.monotonic() - began:.0f} s")

    # Shift the patterns through all chains at once
    patterns = make_patterns(options.bits, options.seed)
    cycles = options.bits + max(lengths)
    pattern_file = build / "patterns.hex"
    output_file = build / "scan_out.hex"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            word = sum(patterns[chain][cycle] << chain for chain in range(CHAINS)) if cycle < options.bits else 0
            handle.write(f"{word:02x}\n")
    if output_file.exists():
        output_file.unlink()
    say(f"shifting {options.bits} bits a chain, {cycles} cycles at 25 MHz")
    began = time.monotonic()
    simulation = subprocess.Popen([str(objects / "scan_shift"), f"+patterns={pattern_file}",
                                   f"+outputs={output_file}", f"+cycles={cycles}"],
                                  stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in simulation.stdout:
        print(line.rstrip(), flush=True)
    if simulation.wait() != 0:
        raise SimulationError(f"the simulation stopped with exit {simulation.returncode}")
    say(f"simulated in {time.monotonic() - began:.0f} s")

    # Compare every scan_out with its pattern one chain length later
    words = [int(line, 16) for line in output_file.read_text().split()] if output_file.exists() else []
    if len(words) != cycles:
        raise SimulationError(f"{output_file} holds {len(words)} of {cycles} cycles")
    for chain, traced in enumerate(chains):
        length = lengths[chain]
        misses = [cycle for cycle in range(length, length + options.bits)
                  if (words[cycle] >> chain & 1) != patterns[chain][cycle - length] ^ traced["polarity"]]
        if misses:
            failures.append((chain, f"{len(misses)} of {options.bits} bits differ, first at cycle {misses[0]}"))
            say(f"chain {chain}: FAIL, {len(misses)} of {options.bits} bits differ, first at cycle {misses[0]}")
        else:
            say(f"chain {chain}: pass, {options.bits} bits returned after {length} cycles")
    for chain, message in failures:
        if not isinstance(chain, int):
            say(f"FAIL: {message}")
    return failures


if __name__ == "__main__":
    sys.exit(main())
