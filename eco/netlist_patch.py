#!/usr/bin/env python3
"""Functional patch of the routed netlist for ECO 1.

The new RTL is the old one with the registers that it drops held at a constant. We find
the constant by simulation: both netlists get the same random values on every port, register
output and macro output (scan and test inputs held at 0), and with the right constant every
register, clock-gate enable, macro input and output of the routed netlist matches the
resynthesized one. The constant is then propagated through the routed logic. A gate that
becomes constant or a plain wire goes, a gate left with a smaller function is replaced by a
kit cell of that function, and gates left without loads go. The removed registers leave their
scan chain. The routed logic keeps the structure that its timing repair gave it, which a copy
of the resynthesized cones did not (setup at SS missed by 928 ps with that copy).

The result is a Tcl file of edits for eco/functional_eco.tcl and a report. The patched netlist
is simulated again and must match the resynthesized one at every endpoint.

usage: netlist_patch.py OLD_DUMP NEW_DUMP PATCH_TCL REPORT LIBERTY...
"""

import gzip
import itertools
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 256
SEED = 1
HELD_LOW = ("scan_en", "test_mode")
UNCOMPARED_PORTS = ("scan_out",)
DONT_USE = re.compile(r".*x1p.*_ASAP7.*|.*xp.*_ASAP7.*|SDF.*|ICG.*|DFFHQx4.*")
CELL_PREFIX = "eco1_cell_"
BUFFER_PREFIXES = ("BUFx", "HB1x", "HB2x", "HB3x", "HB4x")


# Liberty functions and areas of the kit's cells

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "functions": {}, "area": 0.0})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"area\s*:\s*([0-9.eE+-]+)", text)
                if match and pin is None:
                    cell["area"] = float(match.group(1))
                match = re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)
                if match:
                    pin = match.group(1)
                    continue
                if pin is None:
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match and match.group(1) == "input" and pin not in cell["inputs"]:
                    cell["inputs"].append(pin)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match:
                    cell["functions"][pin] = match.group(1)
    return cells


def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token == "0":
            out.append("ZERO")
        elif token == "1":
            out.append("ONE")
        elif token in inputs:
            out.append("v[%r]" % token)
        else:
            return None
    return compile("".join(out), text, "eval")


def is_state(cells, master):
    cell = cells[master]
    return not cell["functions"] or \
        any(compile_function(text, cell["inputs"]) is None for text in cell["functions"].values())


def endpoint_pins(cells, master):
    if master.startswith(("SDF", "DFF")):
        return ["D"]
    if master.startswith("ICG"):
        return ["ENA"]
    if master.startswith("DLL"):
        return []
    return sorted(cells[master]["inputs"])


# Netlist dumps of eco/netlist_dump.tcl, editable

class Netlist:
    def __init__(self, path):
        self.master = {}
        self.pins = defaultdict(dict)
        self.direction = defaultdict(dict)
        self.ports = {}
        with open(path) as file:
            for line in file:
                fields = line.split()
                if fields[0] == "I":
                    self.master[fields[1]] = fields[2]
                elif fields[0] == "P":
                    _, inst, pin, direction, net = fields
                    self.pins[inst][pin] = None if net == "-" else net
                    self.direction[inst][pin] = direction
                elif fields[0] == "T":
                    _, name, direction, net = fields
                    self.ports[name] = (direction, net)

    def drivers_and_loads(self):
        driver = {}
        loads = defaultdict(list)
        for name, (direction, net) in self.ports.items():
            if direction == "INPUT":
                driver[net] = ("PORT", name)
            else:
                loads[net].append(("PORT", name))
        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction[inst][pin] == "OUTPUT":
                    driver[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))
        return driver, loads

    def outputs(self, inst):
        return [(pin, net) for pin, net in self.pins[inst].items()
                if self.direction[inst][pin] == "OUTPUT" and net is not None]

    def inputs(self, inst):
        return [(pin, net) for pin, net in self.pins[inst].items() if self.direction[inst][pin] != "OUTPUT"]


def key_values(key):
    seed = SEED
    for char in key:
        seed = (seed * 1000003 + ord(char)) & 0xFFFFFFFF
    return np.random.default_rng(seed).integers(0, np.iinfo(np.uint64).max, WORDS, dtype=np.uint64, endpoint=True)


def simulate(netlist, cells, forced=None):
    """Values of every net; forced holds register outputs at a constant."""
    zero = np.zeros(WORDS, dtype=np.uint64)
    one = ~zero
    forced = forced or {}
    driver, loads = netlist.drivers_and_loads()
    value = {}
    for name, (direction, net) in netlist.ports.items():
        if direction == "INPUT":
            value[net] = zero if name.startswith(HELD_LOW) else key_values("port:" + name)
    pending = {}
    for inst, master in netlist.master.items():
        if is_state(cells, master):
            for pin, net in netlist.outputs(inst):
                if (inst, pin) in forced:
                    value[net] = one if forced[(inst, pin)] else zero
                else:
                    value[net] = key_values("state:%s/%s" % (inst, pin))
            continue
        pending[inst] = sum(1 for _, net in netlist.inputs(inst) if net is not None)
    ready = [inst for inst, count in pending.items() if count == 0]
    users = defaultdict(list)
    for inst in pending:
        for _, net in netlist.inputs(inst):
            if net is not None:
                users[net].append(inst)
    for net in list(value):
        for user in users[net]:
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    compiled = {}
    done = 0
    while ready:
        inst = ready.pop()
        done += 1
        master = netlist.master[inst]
        v = {pin: (value[net] if net is not None else zero) for pin, net in netlist.inputs(inst)}
        for pin, net in netlist.outputs(inst):
            code = compiled.get((master, pin))
            if code is None:
                code = compiled[(master, pin)] = compile_function(cells[master]["functions"][pin], cells[master]["inputs"])
            value[net] = eval(code, {"v": v, "ZERO": zero, "ONE": one})
            for user in users[net]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
    if done != len(pending):
        stuck = [inst for inst, count in pending.items() if count > 0][:10]
        raise SystemExit("combinational loop or undriven input at %s" % stuck)
    return value


def compare(old, new, old_value, new_value, cells):
    """Endpoints of the old netlist whose values differ from the new netlist's."""
    differ = []
    compared = 0
    for inst, master in new.master.items():
        if not is_state(cells, master) or inst not in old.master:
            continue
        for pin in endpoint_pins(cells, master):
            new_net = new.pins[inst].get(pin)
            old_net = old.pins[inst].get(pin)
            if new_net is None or old_net is None:
                continue
            compared += 1
            if not np.array_equal(new_value[new_net], old_value[old_net]):
                differ.append("%s/%s" % (inst, pin))
    for name, (direction, net) in new.ports.items():
        if direction != "OUTPUT" or name.startswith(UNCOMPARED_PORTS):
            continue
        compared += 1
        if not np.array_equal(new_value[net], old_value[old.ports[name][1]]):
            differ.append(name)
    return compared, differ


# Truth tables of up to six inputs in one word

def truth_table(cells, master, pins, fixed):
    """Output function of a one-output cell over the pins not fixed, in the order given."""
    cell = cells[master]
    (out_pin, text), = cell["functions"].items()
    code = compile_function(text, cell["inputs"])
    rows = 1 << len(pins)
    mask = np.uint64((1 << rows) - 1) if rows < 64 else ~np.uint64(0)
    v = {}
    for index, pin in enumerate(pins):
        column = 0
        for row in range(rows):
            if row >> index & 1:
                column |= 1 << row
        v[pin] = np.uint64(column)
    for pin, constant in fixed.items():
        v[pin] = mask if constant else np.uint64(0)
    result = eval(code, {"v": v, "ZERO": np.uint64(0), "ONE": mask})
    return int(np.uint64(result) & mask), rows


def vt_suffix(master):
    return master.rsplit("_", 1)[-1]


def library_match(cells, function, rows, width, suffix, area):
    """Kit cell and pin order that compute function over width inputs, nearest in area."""
    best = None
    for master, cell in cells.items():
        if not master.endswith("_" + suffix) or DONT_USE.match(master) or len(cell["functions"]) != 1 \
                or len(cell["inputs"]) != width or is_state(cells, master):
            continue
        for order in itertools.permutations(cell["inputs"]):
            table, _ = truth_table(cells, master, list(order), {})
            if table == function:
                score = (abs(cell["area"] - area), master)
                if best is None or score < best[0]:
                    best = (score, master, list(order))
                break
    return None if best is None else (best[1], best[2])


def main():
    old_path, new_path, patch_path, report_path = sys.argv[1:5]
    cells = read_liberty(sys.argv[5:])
    old = Netlist(old_path)
    new = Netlist(new_path)
    new_value = simulate(new, cells)
    report = []
    edits = []
    removed_masters = dict(old.master)
    start_driver, start_loads = old.drivers_and_loads()
    already_unloaded = {inst for inst, master in old.master.items() if not is_state(cells, master)
                        and not any(start_loads.get(net) for _, net in old.outputs(inst))}
    report.append("cells without loads before the patch, left as they are: %d" % len(already_unloaded))

    # Registers that the new netlist drops, and the constant that makes the rest equal
    removed_registers = sorted(inst for inst, master in old.master.items()
                               if master.startswith("SDF") and inst not in new.master)
    added_registers = sorted(inst for inst, master in new.master.items()
                             if is_state(cells, master) and inst not in old.master)
    if added_registers:
        raise SystemExit("the new netlist adds registers, which a constant cannot give: %s" % added_registers)
    report.append("registers removed: %s" % " ".join(removed_registers))
    chosen = None
    for values in itertools.product((0, 1), repeat=len(removed_registers)):
        forced = {(inst, "QN"): 1 - value for inst, value in zip(removed_registers, values)}
        compared, differ = compare(old, new, simulate(old, cells, forced), new_value, cells)
        report.append("with %s at %s: %d of %d endpoints differ" % (
            " and ".join(removed_registers), " and ".join(map(str, values)), len(differ), compared))
        if not differ and chosen is None:
            chosen = forced
    if chosen is None:
        raise SystemExit("no constant on the removed registers makes the netlists equal")

    # Constant propagation through the routed logic, but not into the buffers of a scan path
    driver, loads = old.drivers_and_loads()

    def scan_only(inst):
        if not old.master[inst].startswith(BUFFER_PREFIXES):
            return False
        ends = list(loads.get(old.pins[inst]["Y"], []))
        while ends:
            end = ends.pop()
            if end[0] == "PORT":
                if not end[1].startswith(UNCOMPARED_PORTS):
                    return False
            elif old.master[end[0]].startswith(BUFFER_PREFIXES):
                ends.extend(loads.get(old.pins[end[0]]["Y"], []))
            elif end[1] != "SI":
                return False
        return True

    constant = {old.pins[inst]["QN"]: value for (inst, _), value in chosen.items()}
    removed = set(removed_registers)
    replaced = []
    redriven = set()
    counter = 0
    stack = list(constant)
    while stack:
        net = stack.pop()
        for inst, pin in list(loads.get(net, [])):
            if inst == "PORT" or inst in removed or is_state(cells, old.master[inst]) or scan_only(inst):
                continue
            master = old.master[inst]
            fixed = {p: constant[n] for p, n in old.inputs(inst) if n in constant}
            free = [p for p, n in old.inputs(inst) if n not in constant]
            table, rows = truth_table(cells, master, free, fixed)
            (out_pin, out_net), = old.outputs(inst)
            full = (1 << rows) - 1
            removed.add(inst)
            edits.append("eco_remove {%s}" % inst)
            for p, n in old.inputs(inst):
                loads[n].remove((inst, p))
            if table in (0, full):
                constant[out_net] = 1 if table else 0
                stack.append(out_net)
                report.append("%s (%s) is constant %d" % (inst, master, constant[out_net]))
                continue
            single = [p for index, p in enumerate(free)
                      if table == sum(1 << row for row in range(rows) if row >> index & 1)]
            if single:
                source = old.pins[inst][single[0]]
                for load in loads.pop(out_net, []):
                    edits.append("eco_connect {%s} %s {%s}" % (load[0], load[1], source))
                    if load[0] != "PORT":
                        old.pins[load[0]][load[1]] = source
                    loads[source].append(load)
                old.pins[inst][out_pin] = None
                report.append("%s (%s) is a wire from its pin %s" % (inst, master, single[0]))
                continue
            match = library_match(cells, table, rows, len(free), vt_suffix(master), cells[master]["area"])
            if match is None:
                raise SystemExit("no kit cell computes what is left of %s (%s)" % (inst, master))
            counter += 1
            name = "%s%d" % (CELL_PREFIX, counter)
            new_master, order = match
            edits.append("eco_cell %s %s {%s}" % (name, new_master, inst))
            for new_pin, old_pin in zip(order, free):
                edits.append("eco_connect %s %s {%s}" % (name, new_pin, old.pins[inst][old_pin]))
            (new_out, _), = cells[new_master]["functions"].items()
            edits.append("eco_connect %s %s {%s}" % (name, new_out, out_net))
            replaced.append((name, new_master, inst, master))
            redriven.update(load[0] for load in loads.get(out_net, []) if load[0] != "PORT")
            report.append("%s (%s) becomes %s (%s)" % (inst, master, name, new_master))
            old.master[name] = new_master
            old.pins[name] = {new_pin: old.pins[inst][old_pin] for new_pin, old_pin in zip(order, free)}
            old.pins[name][new_out] = out_net
            old.direction[name] = {p: "INPUT" for p in order}
            old.direction[name][new_out] = "OUTPUT"
            for new_pin in order:
                loads[old.pins[name][new_pin]].append((name, new_pin))

    # Removed registers leave their scan chain: what their output fed now hangs on their scan input
    for inst in removed_registers:
        scan_in = old.pins[inst]["SI"]
        out = old.pins[inst]["QN"]
        for load in [load for load in loads.get(out, []) if load[0] not in removed]:
            if load[0] == "PORT" or old.direction[load[0]].get(load[1]) is None:
                raise SystemExit("%s still drives %s" % (inst, load))
            edits.append("eco_connect {%s} %s {%s}" % (load[0], load[1], scan_in))
            old.pins[load[0]][load[1]] = scan_in
            loads[scan_in].append(load)
            report.append("%s leaves its chain: %s/%s now reads %s" % (inst, load[0], load[1], scan_in))
        loads[out] = []
        for pin, net in old.inputs(inst):
            if net is not None and (inst, pin) in loads.get(net, []):
                loads[net].remove((inst, pin))
        edits.append("eco_remove {%s}" % inst)

    # No load may be left on a constant
    for net, value in constant.items():
        live = [load for load in loads.get(net, []) if load[0] not in removed]
        if live:
            raise SystemExit("net %s is constant %d and still drives %s" % (net, value, live[:5]))

    # Gates left without loads
    while True:
        dead = [inst for inst in old.master if inst not in removed and inst not in already_unloaded
                and not is_state(cells, old.master[inst]) and old.outputs(inst)
                and not any(load[0] not in removed for _, net in old.outputs(inst) for load in loads.get(net, []))]
        if not dead:
            break
        for inst in dead:
            removed.add(inst)
            edits.append("eco_remove {%s}" % inst)
            report.append("%s (%s) has no load left" % (inst, old.master[inst]))
            for pin, net in old.inputs(inst):
                if net is not None and (inst, pin) in loads.get(net, []):
                    loads[net].remove((inst, pin))

    # The patched netlist must equal the new one at every endpoint
    for inst in removed:
        old.master.pop(inst, None)
        old.pins.pop(inst, None)
    compared, differ = compare(old, new, simulate(old, cells), new_value, cells)
    report.append("after the patch: %d of %d endpoints differ" % (len(differ), compared))
    if differ:
        raise SystemExit("the patched netlist differs at %s" % differ[:10])

    reconnected = sorted(({edit.split()[1].strip("{}") for edit in edits if edit.startswith("eco_connect {")}
                          | redriven) - removed)
    report.append("cells added: %d" % len(replaced))
    report.append("cells removed: %d" % len(removed))
    report.append("start cells with a new connection or a new driver on an input:")
    for inst in reconnected:
        report.append("  %s" % inst)
    report.append("removed cells:")
    for inst in sorted(removed):
        report.append("  %s %s" % (inst, removed_masters[inst]))
    report.append("added cells, with the cell that each replaces:")
    for name, master, source, source_master in replaced:
        report.append("  %s %s %s %s" % (name, master, source, source_master))
    with open(patch_path, "w") as file:
        file.write("# Generated by eco/netlist_patch.py from the routed netlist and the resynthesized one\n")
        file.write("\n".join(edits) + "\n")
    with open(report_path, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
