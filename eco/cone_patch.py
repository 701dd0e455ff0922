#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Both netlists are simulated with the same random values on every port, register
output and macro output, with the scan and test inputs held at 0. Registers
whose next state, clock-gate enables and macro inputs whose value, or outputs
whose value differ between the two are the changed endpoints. Each one's fan-in
cone is copied from the new netlist down to the nets that already exist in the
routed one with the same values, the old logic that drives only changed
endpoints is removed, and registers that the new netlist no longer has leave
their scan chain. The result is a Tcl file of cell and connection edits for
eco/functional_eco.tcl, and a report.

usage: cone_patch.py OLD_DUMP NEW_DUMP PATCH_TCL REPORT LIBERTY...
"""

import gzip
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 256
SEED = 1
RELIABLE_ONES = 16
HELD_LOW = ("scan_en", "test_mode")
UNCOMPARED_PORTS = ("scan_out",)
BUFFER_PREFIXES = ("BUFx", "HB1x", "HB2x", "HB3x", "HB4x")
CELL_PREFIX = "eco1_cell_"
NET_PREFIX = "eco1_net_"


# Liberty functions of the kit's cells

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
                    cell = cells.setdefault(match.group(1), {"inputs": set(), "functions": {}})
                    pin = None
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                if cell is None or pin is None:
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match and match.group(1) == "input":
                    cell["inputs"].add(pin)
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


# Netlist dumps of eco/netlist_dump.tcl

class Netlist:
    def __init__(self, path):
        self.master = {}
        self.pins = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        with open(path) as file:
            for line in file:
                fields = line.split()
                if fields[0] == "I":
                    self.master[fields[1]] = fields[2]
                elif fields[0] == "P":
                    _, inst, pin, direction, net = fields
                    self.pins[inst].append((pin, direction, net))
                    if net == "-":
                        continue
                    if direction == "OUTPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif fields[0] == "T":
                    _, name, direction, net = fields
                    self.ports[name] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("PORT", name)
                    else:
                        self.loads[net].append(("PORT", name))

    def net_of(self, inst, pin):
        for name, _, net in self.pins[inst]:
            if name == pin:
                return net
        return None


def key_values(key):
    seed = SEED
    for char in key:
        seed = (seed * 1000003 + ord(char)) & 0xFFFFFFFF
    return np.random.default_rng(seed).integers(0, np.iinfo(np.uint64).max, WORDS, dtype=np.uint64, endpoint=True)


def is_state(cells, master):
    cell = cells[master]
    return any(compile_function(text, cell["inputs"]) is None for text in cell["functions"].values()) or \
        not cell["functions"]


def endpoint_pins(cells, master):
    """Data inputs of a register, clock gate, latch or macro, compared between the netlists."""
    if master.startswith(("SDF", "DFF")):
        return ["D"]
    if master.startswith("ICG"):
        return ["ENA"]
    if master.startswith("DLL"):
        return []
    return sorted(cells[master]["inputs"])


def simulate(netlist, cells):
    zero = np.zeros(WORDS, dtype=np.uint64)
    one = ~zero
    value = {}
    compiled = {}
    for name, (direction, net) in netlist.ports.items():
        if direction == "INPUT":
            value[net] = zero if name.startswith(HELD_LOW) else key_values("port:" + name)
    pending = {}
    for inst, master in netlist.master.items():
        if master not in cells:
            raise SystemExit("no Liberty function for %s (%s)" % (master, inst))
        if is_state(cells, master):
            for pin, direction, net in netlist.pins[inst]:
                if direction == "OUTPUT" and net != "-":
                    value[net] = key_values("state:%s/%s" % (inst, pin))
            continue
        inputs = [net for _, direction, net in netlist.pins[inst] if direction != "OUTPUT"]
        pending[inst] = sum(1 for net in inputs if net != "-")
    ready = [inst for inst, count in pending.items() if count == 0]
    users = defaultdict(list)
    for inst in pending:
        for _, direction, net in netlist.pins[inst]:
            if direction != "OUTPUT" and net != "-":
                users[net].append(inst)
    for net in list(value):
        for user in users[net]:
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    done = 0
    while ready:
        inst = ready.pop()
        done += 1
        master = netlist.master[inst]
        cell = cells[master]
        v = {}
        for pin, direction, net in netlist.pins[inst]:
            if direction != "OUTPUT":
                v[pin] = value[net] if net != "-" else zero
        for pin, direction, net in netlist.pins[inst]:
            if direction != "OUTPUT" or net == "-":
                continue
            code = compiled.get((master, pin))
            if code is None:
                code = compiled[(master, pin)] = compile_function(cell["functions"][pin], cell["inputs"])
            value[net] = eval(code, {"v": v, "ZERO": zero, "ONE": one})
            for user in users[net]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
    if done != len(pending):
        stuck = [inst for inst, count in pending.items() if count > 0][:10]
        raise SystemExit("combinational loop or undriven input at %s" % stuck)
    return value


def popcount(array):
    return int(np.unpackbits(array.view(np.uint8)).sum())


def reliable(array):
    ones = popcount(array)
    return RELIABLE_ONES <= ones <= WORDS * 64 - RELIABLE_ONES


def is_buffer(master):
    return master.startswith(BUFFER_PREFIXES)


def main():
    old_path, new_path, patch_path, report_path = sys.argv[1:5]
    cells = read_liberty(sys.argv[5:])
    old = Netlist(old_path)
    new = Netlist(new_path)
    old_value = simulate(old, cells)
    new_value = simulate(new, cells)
    report = []
    already_dead = {inst for inst, master in old.master.items() if not is_state(cells, master) and
                    all(not old.loads.get(net) for pin, direction, net in old.pins[inst] if direction == "OUTPUT")}
    report.append("cells without loads before the patch, left as they are: %d" % len(already_dead))

    # Changed endpoints
    # A register that the new netlist drops can change every endpoint in its fan-out, and random
    # values seldom show it, so the whole fan-out up to the next registers counts as changed.
    # Endpoints whose simulated values differ must lie inside it.
    removed_registers = sorted(inst for inst, master in old.master.items()
                               if is_state(cells, master) and master.startswith("SDF") and inst not in new.master)
    added_registers = sorted(inst for inst, master in new.master.items()
                             if is_state(cells, master) and inst not in old.master)
    report.append("registers removed: %s" % (" ".join(removed_registers) or "none"))
    report.append("registers added: %s" % (" ".join(added_registers) or "none"))
    if added_registers:
        raise SystemExit("the new netlist adds registers, which this patch does not place: %s" % added_registers)
    tainted = set()
    stack = [old.net_of(inst, "QN") for inst in removed_registers]
    tainted_ends = set()
    while stack:
        net = stack.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for inst, pin in old.loads.get(net, []):
            if inst == "PORT":
                tainted_ends.add((inst, pin))
            elif is_state(cells, old.master[inst]):
                if pin in endpoint_pins(cells, old.master[inst]):
                    tainted_ends.add((inst, pin))
            else:
                stack.extend(out for _, direction, out in old.pins[inst] if direction == "OUTPUT" and out != "-")
    report.append("fan-out of the removed registers: %d nets, %d endpoints" % (len(tainted), len(tainted_ends)))

    changed = []
    compared = 0
    differing = 0
    for inst, master in sorted(new.master.items()):
        if not is_state(cells, master) or inst not in old.master:
            continue
        for pin in endpoint_pins(cells, master):
            new_net = new.net_of(inst, pin)
            old_net = old.net_of(inst, pin)
            if new_net in (None, "-") or old_net in (None, "-"):
                continue
            compared += 1
            differs = not np.array_equal(new_value[new_net], old_value[old_net])
            differing += differs
            if differs and (inst, pin) not in tainted_ends:
                raise SystemExit("%s/%s differs outside the fan-out of the removed registers" % (inst, pin))
            if (inst, pin) in tainted_ends:
                changed.append((inst, pin, old_net, new_net))
    for name, (direction, net) in sorted(new.ports.items()):
        if direction != "OUTPUT" or name.startswith(UNCOMPARED_PORTS):
            continue
        compared += 1
        old_net = old.ports[name][1]
        differs = not np.array_equal(new_value[net], old_value[old_net])
        differing += differs
        if differs and ("PORT", name) not in tainted_ends:
            raise SystemExit("port %s differs outside the fan-out of the removed registers" % name)
        if ("PORT", name) in tainted_ends:
            changed.append(("PORT", name, old_net, net))
    report.append("endpoints compared: %d, differing in simulation: %d, patched: %d" % (compared, differing, len(changed)))

    # Old nets by value, roots first
    by_value = {}
    for net, array in old_value.items():
        if net in tainted or not reliable(array):
            continue
        driver = old.driver.get(net)
        key = array.tobytes()
        if key not in by_value or (driver and driver[0] != "PORT" and not is_buffer(old.master.get(driver[0], ""))):
            by_value.setdefault(key, net)
            if driver and driver[0] != "PORT" and not is_buffer(old.master.get(driver[0], "")):
                by_value[key] = net

    # Copies of the new cones
    edits = []
    made = {}
    added = []
    counter = [0, 0]

    def implement(net, target=None):
        if net in made:
            return made[net]
        array = new_value[net]
        if reliable(array) and array.tobytes() in by_value:
            made[net] = by_value[array.tobytes()]
            return made[net]
        driver = new.driver.get(net)
        if driver is None or driver[0] == "PORT" or is_state(cells, new.master[driver[0]]):
            raise SystemExit("net %s of the new netlist has no equal in the old one" % net)
        inst, out_pin = driver
        counter[0] += 1
        name = "%s%d" % (CELL_PREFIX, counter[0])
        master = new.master[inst]
        connections = []
        for pin, direction, pin_net in new.pins[inst]:
            if direction == "OUTPUT":
                continue
            connections.append((pin, implement(pin_net) if pin_net != "-" else None))
        if target is None:
            counter[1] += 1
            target = "%s%d" % (NET_PREFIX, counter[1])
            edits.append("eco_net %s" % target)
        edits.append("eco_cell %s %s" % (name, master))
        for pin, pin_net in connections:
            if pin_net is not None:
                edits.append("eco_connect %s %s {%s}" % (name, pin, pin_net))
        edits.append("eco_connect %s %s {%s}" % (name, out_pin, target))
        added.append((name, master, inst))
        made[net] = target
        return target

    def buffered_loads(net):
        """Loads reached from a net through buffers, and the buffers passed."""
        ends, buffers, stack = [], [], [net]
        while stack:
            current = stack.pop()
            for inst, pin in old.loads.get(current, []):
                if inst != "PORT" and is_buffer(old.master[inst]):
                    buffers.append(inst)
                    stack.append(old.net_of(inst, "Y"))
                else:
                    ends.append((inst, pin))
        return ends, buffers

    changed_keys = {(inst, pin): new_net for inst, pin, _, new_net in changed}
    redriven = set()
    rerouted_roots = set()
    removed = set()
    for inst, pin, old_net, new_net in changed:
        root = old_net
        while True:
            driver = old.driver.get(root)
            if driver is None or driver[0] == "PORT" or not is_buffer(old.master[driver[0]]):
                break
            root = old.net_of(driver[0], "A")
        if root in rerouted_roots:
            continue
        ends, _ = buffered_loads(root)
        shared = any(changed_keys.get(end) is None or
                     not np.array_equal(new_value[changed_keys[end]], new_value[new_net]) for end in ends)
        if shared:
            report.append("endpoint %s/%s: its driver also serves unchanged loads, so the pin is moved" % (inst, pin))
            target = implement(new_net)
            if inst == "PORT":
                raise SystemExit("output port %s shares its driver" % pin)
            edits.append("eco_connect {%s} %s {%s}" % (inst, pin, target))
            continue
        rerouted_roots.add(root)
        driver = old.driver[root]
        if new_net not in made and not (reliable(new_value[new_net]) and new_value[new_net].tobytes() in by_value):
            edits.append("eco_disconnect {%s} %s" % driver)
            implement(new_net, target=root)
            redriven.update(inst for inst, _ in old.loads.get(root, []) if inst != "PORT")
        else:
            source = implement(new_net)
            for load in old.loads[root]:
                edits.append("eco_connect {%s} %s {%s}" % (load[0], load[1], source))

    # Apply the edits to the old netlist's loads, then sweep dead cells
    loads = defaultdict(set)
    for net, items in old.loads.items():
        for item in items:
            loads[net].add(item)
    pin_net = {}
    for inst, pins in old.pins.items():
        for pin, direction, net in pins:
            pin_net[(inst, pin)] = net
    for edit in edits:
        fields = edit.split()
        if fields[0] == "eco_connect" and not fields[1].startswith(CELL_PREFIX):
            inst, pin, net = fields[1].strip("{}"), fields[2], fields[3].strip("{}")
            previous = pin_net.get((inst, pin))
            if previous and previous != "-":
                loads[previous].discard((inst, pin))
            pin_net[(inst, pin)] = net
            loads[net].add((inst, pin))
        elif fields[0] == "eco_connect":
            inst, pin, net = fields[1], fields[2], fields[3].strip("{}")
            loads[net].add((inst, pin))
    disconnected = {(edit.split()[1].strip("{}"), edit.split()[2]) for edit in edits if edit.startswith("eco_disconnect")}

    def outputs(inst):
        return [net for pin, direction, net in old.pins[inst]
                if direction == "OUTPUT" and net != "-" and (inst, pin) not in disconnected]

    def dead(inst):
        master = old.master[inst]
        if is_state(cells, master) and not master.startswith("SDF"):
            return False
        if is_state(cells, master) and inst not in removed_registers:
            return False
        return all(not loads[net] for net in outputs(inst))

    def sweep():
        stack = [inst for inst in old.master if inst not in removed and inst not in already_dead]
        while stack:
            inst = stack.pop()
            if inst in removed or inst in already_dead or inst in removed_registers or not dead(inst):
                continue
            removed.add(inst)
            for pin, direction, net in old.pins[inst]:
                if direction != "OUTPUT" and net != "-":
                    loads[net].discard((inst, pin))
                    driver = old.driver.get(net)
                    if driver and driver[0] != "PORT":
                        stack.append(driver[0])

    sweep()

    # Registers that the new netlist drops leave their chain
    for inst in removed_registers:
        scan_in = pin_net[(inst, "SI")]
        out = pin_net[(inst, "QN")]
        for load in sorted(loads[out]):
            ends = [load]
            while ends:
                end = ends.pop()
                if end[0] == "PORT":
                    if not end[1].startswith("scan_out"):
                        raise SystemExit("%s still drives port %s" % (inst, end[1]))
                elif is_buffer(old.master[end[0]]):
                    ends.extend(loads[old.net_of(end[0], "Y")])
                elif end[1] != "SI":
                    raise SystemExit("%s still drives %s/%s" % (inst, end[0], end[1]))
            edits.append("eco_connect {%s} %s {%s}" % (load[0], load[1], scan_in))
            loads[scan_in].add(load)
        loads[out] = set()
        for pin, direction, net in old.pins[inst]:
            if direction != "OUTPUT" and net != "-":
                loads[net].discard((inst, pin))
                driver = old.driver.get(net)
        removed.add(inst)
        report.append("register %s leaves its chain: %s now feeds what its output fed" % (inst, scan_in))
    sweep()

    for inst in sorted(removed):
        edits.append("eco_remove {%s}" % inst)

    # Report and patch
    report.append("cells added: %d" % len(added))
    for master in sorted({m for _, m, _ in added}):
        report.append("  %s %d" % (master, sum(1 for _, m, _ in added if m == master)))
    report.append("cells removed: %d" % len(removed))
    for master in sorted({old.master[i] for i in removed}):
        report.append("  %s %d" % (master, sum(1 for i in removed if old.master[i] == master)))
    report.append("changed endpoints:")
    for inst, pin, old_net, new_net in changed:
        report.append("  %s/%s" % (inst, pin))
    for edit in edits:
        fields = edit.split()
        if fields[0] in ("eco_connect", "eco_disconnect") and fields[1].startswith("{"):
            redriven.add(fields[1].strip("{}"))
    report.append("start cells with a new connection or a new driver on an input:")
    for inst in sorted(redriven - removed):
        report.append("  %s" % inst)
    report.append("removed cells:")
    for inst in sorted(removed):
        report.append("  %s %s" % (inst, old.master[inst]))
    report.append("added cells, with the cell of the new netlist that each copies:")
    for name, master, source in added:
        report.append("  %s %s %s" % (name, master, source))
    with open(patch_path, "w") as file:
        file.write("# Generated by eco/cone_patch.py from the routed netlist and the resynthesized one\n")
        file.write("\n".join(edits) + "\n")
    with open(report_path, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report[:12 + len({m for _, m, _ in added}) + len({old.master[i] for i in removed})]))


if __name__ == "__main__":
    main()
