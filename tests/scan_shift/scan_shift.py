#!/usr/bin/env python3
"""Scan shift simulation of a routed island_cwb netlist."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHAIN_COUNT = 16
THRESHOLDS = ("R", "L", "SL")
KIT_MODELS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")
SIMULATION_TIMEOUT = 1800

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|\S")


class TraceError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.assigns = {}
        self.inputs = set()
        self.outputs = set()
        self.read(path)

    def read(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        depth = 0
        while position < len(tokens):
            word = tokens[position]
            if word == "module":
                depth += 1
                position = self.skip_statement(tokens, position)
            elif word == "endmodule":
                depth -= 1
                position += 1
            elif word in ("input", "output"):
                end = self.skip_statement(tokens, position)
                self.read_ports(word, tokens[position + 1:end - 1])
                position = end
            elif word in ("wire", "inout", "supply0", "supply1"):
                position = self.skip_statement(tokens, position)
            elif word == "assign":
                position = self.read_assign(tokens, position + 1)
            else:
                position = self.read_instance(tokens, position)
        if depth != 0:
            raise TraceError("the netlist has unbalanced module statements")

    @staticmethod
    def skip_statement(tokens, position):
        while tokens[position] != ";":
            position += 1
        return position + 1

    def read_ports(self, direction, words):
        ports = self.inputs if direction == "input" else self.outputs
        width = None
        for word in words:
            if word.startswith("["):
                high, low = (int(value) for value in word[1:-1].split(":"))
                width = range(min(high, low), max(high, low) + 1)
            elif word != ",":
                if width is None:
                    ports.add(word)
                else:
                    ports.update(f"{word}[{bit}]" for bit in width)

    @staticmethod
    def read_net(tokens, position):
        name = tokens[position]
        position += 1
        if position < len(tokens) and tokens[position].startswith("["):
            name += tokens[position]
            position += 1
        return name, position

    def read_assign(self, tokens, position):
        target, position = self.read_net(tokens, position)
        if tokens[position] != "=":
            raise TraceError(f"cannot read the assignment to {target}")
        source, position = self.read_net(tokens, position + 1)
        if tokens[position] != ";":
            raise TraceError(f"the assignment to {target} is not a single net")
        self.assigns[target] = source
        return position + 1

    def read_instance(self, tokens, position):
        master = tokens[position]
        name = tokens[position + 1]
        if tokens[position + 2] != "(":
            raise TraceError(f"cannot read the statement starting with {master} {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise TraceError(f"instance {name} has a connection that is not by name")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                pins[pin] = None
            elif tokens[position] == "{":
                bits = []
                position += 1
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    net, position = self.read_net(tokens, position)
                    bits.append(net)
                pins[pin] = bits
                position += 1
            else:
                pins[pin], position = self.read_net(tokens, position)
            position += 1
        if tokens[position + 1] != ";":
            raise TraceError(f"instance {name} is not closed")
        self.instances[name] = (master, pins)
        return position + 2


def model_outputs(model_text):
    outputs = {}
    for master, body in re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", model_text, flags=re.S):
        names = set()
        for declaration in re.findall(r"\boutput\b([^;]*);", body):
            declaration = re.sub(r"\breg\b|\blogic\b|\[[^\]]*\]", " ", declaration)
            names.update(name.strip() for name in declaration.split(",") if name.strip())
        outputs[master] = names
    return outputs


# Cell models
# The kit ships RVT models only, so the L and SL cells are renamed copies. The scan flop
# output is delayed by 10 ps. Clock branches of every depth settle in one zero-delay time
# step, and without the delay a flop on a late branch could take its neighbour's new value.
def write_models(out, used_masters):
    stdcell = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    originals = []
    for group in KIT_MODELS:
        found = sorted(stdcell.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            raise TraceError(f"expected one {group} model in {stdcell}, found {len(found)}")
        originals.append(found[0].read_text())
    kit = "\n".join(originals)

    delayed, count = re.subn(r"(module SDFH\w+ .*?)\bbuf \(QN, int_fwire_IQN\);",
                             r"\1buf #0.01 (QN, int_fwire_IQN);", kit, flags=re.S)
    flops = len(re.findall(r"\bmodule SDFH\w+", kit))
    if count != flops or flops == 0:
        raise TraceError(f"the QN delay went into {count} of {flops} SDFH models")

    copies = [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", delayed) for threshold in THRESHOLDS]
    cells = "\n".join(copies)
    outputs = model_outputs(cells)

    physical = sorted(master for master in used_masters if master not in outputs and PHYSICAL_CELL.match(master))
    for master in physical:
        cells += f"\nmodule {master};\nendmodule\n"
        outputs[master] = set()

    path = out / "cells.v"
    path.write_text("// Written by tests/scan_shift/scan_shift.py from the kit's RVT models\n" + cells)
    return path, outputs


def macro_models(used_masters):
    models = {}
    for master in used_masters:
        if master.startswith("fakeregfile_"):
            path = ROOT / "sim" / f"{master}.sv"
            if not path.exists():
                raise TraceError(f"no model {path} for macro {master}")
            models[master] = path
    return models


# Chain tracing
# Each chain is followed back from scan_out[i] through assignments, buffers, inverters and
# SI to QN of scan flops, until it reaches scan_in[i].
def driver_map(netlist, outputs):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin in outputs.get(master, ()):
            net = pins.get(pin)
            if isinstance(net, str):
                drivers.setdefault(net, []).append((name, pin))
    for target, source in netlist.assigns.items():
        drivers.setdefault(target, []).append(("assign", source))
    for port in netlist.inputs:
        drivers.setdefault(port, []).append(("port", port))
    return drivers


def trace_chain(netlist, drivers, index):
    net = f"scan_out[{index}]"
    if net not in netlist.outputs:
        raise TraceError(f"the netlist has no port {net}")
    flops = []
    inverted = 0
    for _ in range(len(netlist.instances) + len(netlist.assigns) + 1):
        found = drivers.get(net, [])
        if len(found) != 1:
            raise TraceError(f"net {net} has {len(found)} drivers")
        source, pin = found[0]
        if source == "port":
            if pin != f"scan_in[{index}]":
                raise TraceError(f"the chain reaches input {pin}")
            flops.reverse()
            return flops, inverted
        if source == "assign":
            net = pin
            continue
        master, pins = netlist.instances[source]
        if BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            inverted ^= 1
            net = pins.get("A")
        elif SCAN_FLOP.match(master) and pin == "QN":
            if source in flops:
                raise TraceError(f"the chain loops at {source}")
            flops.append(source)
            inverted ^= 1
            net = pins.get("SI")
        else:
            raise TraceError(f"net {net} is driven by {source}.{pin} ({master})")
        if not isinstance(net, str):
            raise TraceError(f"the input of {source} is not connected")
    raise TraceError("the chain does not end")


def trace_chains(netlist, outputs):
    drivers = driver_map(netlist, outputs)
    chains = {}
    errors = []
    for index in range(CHAIN_COUNT):
        try:
            chains[index] = trace_chain(netlist, drivers, index)
        except TraceError as error:
            errors.append(f"chain {index}: {error}")

    owner = {}
    for index, (flops, _) in chains.items():
        for flop in flops:
            if flop in owner:
                errors.append(f"{flop} is on chains {owner[flop]} and {index}")
            owner[flop] = index
    # Spare flops stay off the chains for metal-only changes.
    scan_flops = [name for name, (master, _) in netlist.instances.items()
                  if SCAN_FLOP.match(master) and not name.startswith("spare_")]
    orphans = [name for name in scan_flops if name not in owner]
    if orphans and len(chains) == CHAIN_COUNT:
        errors.append(f"{len(orphans)} scan flops are on no chain, the first is {orphans[0]}")
    return chains, errors, len(scan_flops)


# Broken netlists
# Both breaks hit the middle of chain 5. Swapping the scan inputs of two neighbours takes a
# flop off the chain, which the trace must find. Tying one scan enable low changes no path
# that the trace follows, so only the simulation can find it.
BROKEN_CHAIN = 5


def replace_pin(text, instance, pin, net):
    start = re.search(re.escape(instance) + r"\s*\(", text)
    if start is None:
        raise TraceError(f"instance {instance} is not in the netlist text")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\.%s\s*\((?:\\\S+\s*|[^()])*\)" % pin, f".{pin}({net})", statement)
    if count != 1:
        raise TraceError(f"pin {pin} of {instance} was found {count} times")
    return text[:start.start()] + changed + text[end:]


def write_broken(netlist_path, netlist, chains, kind, out):
    if BROKEN_CHAIN not in chains:
        raise TraceError(f"chain {BROKEN_CHAIN} of the unbroken netlist could not be traced")
    flops = chains[BROKEN_CHAIN][0]
    middle = len(flops) // 2
    first = flops[middle]
    second = flops[middle + 1]
    text = Path(netlist_path).read_text()
    if kind == "swap":
        first_input = netlist.instances[first][1]["SI"]
        second_input = netlist.instances[second][1]["SI"]
        text = replace_pin(text, first, "SI", second_input + " ")
        text = replace_pin(text, second, "SI", first_input + " ")
        change = f"SI of {first} and {second} swapped"
    else:
        text = replace_pin(text, first, "SE", "1'b0")
        change = f"SE of {first} tied low"
    path = out / "broken_6_final.v"
    path.write_text(text)
    return path, change


def write_chain_file(path, netlist_path, chains, shift_count):
    lines = [f"// Written by tests/scan_shift/scan_shift.py from {netlist_path}"]
    for index in range(CHAIN_COUNT):
        length, inverted = (len(chains[index][0]), chains[index][1]) if index in chains else (-1, 0)
        lines.append(f"chain_length[{index}] = {length};")
        lines.append(f"chain_inverted[{index}] = {inverted};")
    lines.append(f"shift_count = {shift_count};")
    path.write_text("\n".join(lines) + "\n")


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except FileNotFoundError:
            output.write(f"{command[0]} is not installed\n")
            return 127
        except subprocess.TimeoutExpired:
            output.write(f"stopped after {timeout} s\n")
            return 124


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", default="base", help="flow variant whose 6_final.v is read")
    parser.add_argument("--netlist", help="netlist to read instead of the variant's")
    parser.add_argument("--break", dest="broken", choices=("swap", "enable"),
                        help=f"break chain {BROKEN_CHAIN} in a copy of the netlist first")
    parser.add_argument("--out", help="folder for models, logs and the broken netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vcd", help="write the activity of the last shifts to this VCD file")
    parser.add_argument("--vcd-cycles", type=int, default=500, help="shifts that the VCD file covers")
    arguments = parser.parse_args()

    netlist_path = Path(arguments.netlist or
                        ROOT / f"build/flow/results/asap7/island_cwb/{arguments.variant}/6_final.v")
    case = arguments.broken or "intact"
    out = Path(arguments.out or ROOT / "build/scan_shift" / case)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    def fail(message):
        print(message)
        print(f"SCAN-SHIFT FAIL ({case}, {netlist_path})")
        return 1

    if "FLOW_HOME" not in os.environ:
        return fail("FLOW_HOME is not set, so the kit's cell models cannot be found")
    if not netlist_path.exists():
        return fail(f"netlist {netlist_path} does not exist")

    # Netlist and chains
    try:
        netlist = Netlist(netlist_path)
        used_masters = {master for master, _ in netlist.instances.values()}
        models, outputs = write_models(out, used_masters)
        macros = macro_models(used_masters)
        chains, errors, flop_count = trace_chains(netlist, outputs)
        change = None
        if arguments.broken:
            if errors:
                return fail("the unbroken netlist does not trace: " + "; ".join(errors))
            netlist_path, change = write_broken(netlist_path, netlist, chains, arguments.broken, out)
            netlist = Netlist(netlist_path)
            chains, errors, flop_count = trace_chains(netlist, outputs)
    except TraceError as error:
        return fail(str(error))

    missing = sorted(master for master in used_masters if master not in outputs and master not in macros)
    if missing:
        return fail(f"no model for {len(missing)} cells: {' '.join(missing[:8])}")

    if change:
        print(f"broken copy {netlist_path}: {change}")
    print(f"{len(netlist.instances)} instances, {flop_count} scan flops, read in {time.time() - started:.0f} s")

    traced = [len(flops) for flops, _ in chains.values()]
    shift_count = 2 * max(traced, default=0) + 64
    write_chain_file(out / "chains.svh", netlist_path, chains, shift_count)

    # Build and run
    build_log = out / "build.log"
    simulation_log = out / "simulation.log"
    image = out / "scan_shift.vvp"
    build = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_bench", "-I", str(out),
             str(ROOT / "tests/scan_shift/scan_shift_bench.sv"), str(models),
             *[str(path) for path in macros.values()], str(netlist_path)]
    build_started = time.time()
    if run(build, build_log, SIMULATION_TIMEOUT) != 0 or not image.exists():
        print(build_log.read_text()[-2000:])
        return fail("the simulation does not build")
    simulation_started = time.time()
    plusargs = [f"+seed={arguments.seed}"]
    if arguments.vcd:
        vcd = Path(arguments.vcd).resolve()
        vcd.parent.mkdir(parents=True, exist_ok=True)
        vcd.unlink(missing_ok=True)
        plusargs += [f"+vcd={vcd}", f"+vcd_cycles={arguments.vcd_cycles}"]
    status = run(["vvp", "-n", str(image), *plusargs], simulation_log, SIMULATION_TIMEOUT)
    finished = time.time()
    print(f"build {simulation_started - build_started:.0f} s, simulation {finished - simulation_started:.0f} s")

    # Results
    results = {}
    verdict = None
    for line in simulation_log.read_text().splitlines():
        match = re.match(r"^chain (\d+) compared (\d+) mismatches (\d+) unknown (\d+)$", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line.startswith("SCAN-SHIFT "):
            verdict = line
    if status != 0 or verdict is None:
        print(simulation_log.read_text()[-2000:])
        errors.append(f"the simulation ended with status {status} and no verdict")

    print(f"{'chain':>5} {'flops':>6} {'inverted':>8} {'compared':>8} {'mismatches':>10} {'unknown':>7}")
    for index in range(CHAIN_COUNT):
        if index not in chains:
            print(f"{index:>5} {'not traced':>15}")
            continue
        flops, inverted = chains[index]
        if index not in results:
            errors.append(f"chain {index}: no result from the simulation")
            print(f"{index:>5} {len(flops):>6} {'yes' if inverted else 'no':>8} {'no result':>8}")
            continue
        compared, mismatches, unknown = results[index]
        print(f"{index:>5} {len(flops):>6} {'yes' if inverted else 'no':>8} {compared:>8} {mismatches:>10} {unknown:>7}")
        if mismatches or unknown or compared < len(flops) + 64:
            errors.append(f"chain {index}: {mismatches} mismatches and {unknown} unknown in {compared} bits")

    if arguments.vcd and (not vcd.exists() or vcd.stat().st_size == 0):
        errors.append(f"the simulation wrote no activity to {vcd}")
    if errors or verdict != "SCAN-SHIFT PASS":
        return fail("\n".join(errors) or verdict)
    if arguments.vcd:
        print(f"activity of the last {arguments.vcd_cycles} of {shift_count} shifts in {vcd} "
              f"({vcd.stat().st_size / 1e6:.0f} MB)")
    print(f"SCAN-SHIFT PASS ({case}, {netlist_path}, {shift_count} shifts, {finished - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
