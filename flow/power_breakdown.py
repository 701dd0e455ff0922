# Power of a sign-off run by unit and cell class, with clock-gating and SRAM-port activity
# Usage: openroad -no_init -no_splash -python -exit flow/power_breakdown.py SIGNOFF_DIR OUT_PREFIX [LIMITS_TOML]
import json
import math
import os
import re
import sys
import tomllib

import odb

SCRIPT = "flow/power_breakdown.py"
PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE_MW = 0.01

REPAIR_BUFFER = re.compile(r"(place|rebuffer|split|wire|load_slew|max_length|fanout)\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+$")
SCAN_BUFFER = re.compile(r"scan_(in|out)_buffer_\d+$")
HOLD_BUFFER = re.compile(r"hold\d+$")
CLOCK_TREE = re.compile(r"(clkbuf_|clkload|delaybuf_)")
UNNAMED = re.compile(r"(_\d+_|eco\d+_cell_\d+)$")
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def plain(name):
    return name.replace("\\", "")


def require(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def read_instances(path):
    rows = {}
    with open(require(path)) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unexpected header '{header}'")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power column is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{path}:{number}: a power column is not finite")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12) + 1e-15:
                fail(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(path):
    activity = {}
    with open(require(path)) as script:
        lines = script.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    body_end = len(lines)
    for number, line in enumerate(lines, start=1):
        if line.startswith("foreach {objects setter}"):
            body_end = number - 1
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line '{line[:80]}'")
        try:
            activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: toggle rate or duty is not a number")

    # The block that applies the array is sign-off's own, so it is only checked for balanced braces.
    trailer = "\n".join(lines[body_end:])
    if body_end == len(lines) or trailer.count("{") != trailer.count("}") or "::so::activity" not in trailer:
        fail(f"{path}: the closing foreach block that applies the activity is missing or incomplete")
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_figures(path):
    with open(require(path)) as report:
        data = json.load(report)
    try:
        figures = data["checks"]["power"]["figures"]
    except (KeyError, TypeError):
        fail(f"{path} has no checks.power.figures section")
    values = {}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if name not in figures or not isinstance(figures[name].get("value"), (int, float)):
            fail(f"{path}: checks.power.figures has no {name}")
        values[name] = float(figures[name]["value"])
    return data.get("name", ""), data.get("top", ""), values


def read_macro_mw(path):
    with open(require(path), "rb") as limits:
        data = tomllib.load(limits)
    return {master: float(value) for master, value in data.get("power", {}).get("macro_mw", {}).items()}


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def classify(name, master):
    master_name = master.getName()
    if master.getType() == "BLOCK":
        return "sram"
    if master_name.startswith("TAPCELL"):
        return "tap"
    if master_name.startswith("FILLER"):
        return "fill"
    if master_name.startswith("DECAP"):
        return "decap"
    if master_name.startswith("ICG"):
        return "clock_gate"
    if name.startswith("clkbuf_sram_"):
        return "sram_clock_buffer"
    if "_clock_mux." in name:
        return "clock_mux"
    if CLOCK_TREE.match(name):
        return "clock_tree"
    if master.isSequential():
        return "flop"
    if HOLD_BUFFER.match(name):
        return "hold_buffer"
    if REPAIR_BUFFER.match(name):
        return "repair_buffer"
    if PORT_BUFFER.match(name):
        return "port_buffer"
    if SCAN_BUFFER.match(name):
        return "scan_buffer"
    if UNNAMED.match(name):
        return "unnamed"
    return "comb"


class Netlist:
    def __init__(self, block):
        self.names = {}
        self.kinds = {}
        self.masters = {}
        self.drivers = {}
        self.sinks = {}
        self.inputs = {}
        self.outputs = {}
        self.clock_pins = {}
        for inst in block.getInsts():
            name = plain(inst.getName())
            if name in self.names:
                fail(f"two instances are named {name} once escapes are removed")
            self.names[name] = inst
            master = inst.getMaster()
            self.masters[name] = master
            self.kinds[name] = classify(name, master)
            if self.kinds[name] in ("tap", "fill", "decap"):
                continue
            inputs, outputs, clocks = [], [], []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                net_name = plain(net.getName())
                pin = iterm.getMTerm().getName()
                if iterm.isOutputSignal():
                    outputs.append(net_name)
                    self.drivers[net_name] = ("cell", name, pin)
                elif iterm.isInputSignal():
                    inputs.append((pin, net_name))
                    self.sinks.setdefault(net_name, []).append(name)
                    if iterm.getSigType() == "CLOCK":
                        clocks.append((pin, net_name))
            self.inputs[name] = inputs
            self.outputs[name] = outputs
            self.clock_pins[name] = clocks
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is not None and bterm.getIoType() == "INPUT":
                self.drivers[plain(net.getName())] = ("port", bterm.getName(), "")

    def is_buffer(self, name):
        return len(self.inputs[name]) == 1 and len(self.outputs[name]) == 1 and self.kinds[name] not in (
            "flop", "clock_gate", "sram")

    def trace_clock(self, net, cache):
        """Nearest clock gate and clock root above a net, through buffers and inverters."""
        if net in cache:
            return cache[net]
        cache[net] = (None, f"loop at {net}")
        driver = self.drivers.get(net)
        if driver is None:
            result = (None, f"undriven {net}")
        elif driver[0] == "port":
            result = (None, net)
        else:
            name = driver[1]
            if self.kinds[name] == "clock_gate":
                clock = dict(self.inputs[name]).get("CLK")
                root = self.trace_clock(clock, cache)[1] if clock else f"unclocked {name}"
                result = (name, root)
            elif self.is_buffer(name):
                result = self.trace_clock(self.inputs[name][0][1], cache)
            else:
                result = (None, net)
        cache[net] = result
        return result


def cone_masks(netlist, endpoints, forward):
    """Bit masks of the endpoints in each logic cell's cone, stopping at the first register."""
    passing = {"comb", "unnamed", "hold_buffer", "repair_buffer", "port_buffer", "scan_buffer"}
    masks = {}
    for start in netlist.inputs:
        if netlist.kinds[start] not in passing or start in masks:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in masks and not expanded:
                continue
            neighbours = neighbours_of(netlist, name, forward)
            if not expanded:
                masks[name] = None
                stack.append((name, True))
                for other in neighbours:
                    if netlist.kinds.get(other) in passing and other not in masks:
                        stack.append((other, False))
                continue
            mask = 0
            for other in neighbours:
                if other in endpoints:
                    mask |= 1 << endpoints[other]
                elif netlist.kinds.get(other) in passing:
                    mask |= masks.get(other) or 0
            masks[name] = mask
    return masks


def neighbours_of(netlist, name, forward):
    if forward:
        return [sink for net in netlist.outputs[name] for sink in netlist.sinks.get(net, [])]
    found = []
    for _, net in netlist.inputs[name]:
        driver = netlist.drivers.get(net)
        if driver and driver[0] == "cell":
            found.append(driver[1])
    return found


def assign_units(netlist):
    endpoint_names = [name for name, kind in netlist.kinds.items() if kind in ("flop", "clock_gate", "sram")]
    endpoints = {name: index for index, name in enumerate(endpoint_names)}
    unit_masks = {}
    for name, index in endpoints.items():
        unit = unit_of(name)
        unit_masks[unit] = unit_masks.get(unit, 0) | (1 << index)
    forward = cone_masks(netlist, endpoints, True)
    backward = None
    units = {}
    for name, kind in netlist.kinds.items():
        if kind != "unnamed":
            continue
        mask = forward[name]
        if not mask:
            if backward is None:
                backward = cone_masks(netlist, endpoints, False)
            mask = backward[name]
        if not mask:
            units[name] = "top"
            continue
        counts = sorted(((-(mask & unit_mask).bit_count(), unit) for unit, unit_mask in unit_masks.items()))
        units[name] = counts[0][1]
    return units


GROUP_LABELS = {
    "sram": "SRAMs, Liberty power",
    "sram_fixed": "SRAMs, fixed macro_mw",
    "clock_tree": "clock-tree buffers",
    "sram_clock_buffer": "SRAM clock buffers",
    "clock_mux": "clock muxes",
    "clock_gate": "clock gates",
    "hold_buffer": "hold buffers",
    "repair_buffer": "repair buffers",
    "port_buffer": "port buffers",
    "scan_buffer": "scan buffers",
    "tap": "taps",
    "fill": "fill",
    "decap": "decaps",
}


def gate_group(name):
    return re.sub(r"\[\d+\]", "[*]", name).removesuffix(".gate_cell")


def activity_of(activity, inst, pin):
    key = f"{inst}.{pin}"
    if key not in activity:
        fail(f"activity.tcl has no activity for {key}")
    return activity[key]


def rst_table(headers, rows, align):
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(header)] + [len(row[column]) for row in text]) for column, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        parts = [cell.rjust(width) if side == "r" else cell.ljust(width)
                 for cell, width, side in zip(cells, widths, align)]
        return "  ".join(parts).rstrip()

    return [rule, line(headers), rule, *(line(row) for row in text), rule, ""]


def main(arguments):
    if len(arguments) not in (2, 3):
        fail("usage: power_breakdown.py SIGNOFF_DIR OUT_PREFIX [LIMITS_TOML]")
    signoff_dir, out_prefix = arguments[0].rstrip("/"), arguments[1]
    if not os.path.isdir(signoff_dir):
        fail(f"{signoff_dir} is not a sign-off run folder")

    run_name, top, figures = read_figures(os.path.join(signoff_dir, "report.json"))

    # The run folder keeps no copy of its limits, so the run's own file is taken, else the design's.
    if len(arguments) == 3:
        limits = arguments[2]
    else:
        limits = os.path.join(PROJECT_DIR, "signoff", f"{run_name}.limits.toml")
        if not os.path.isfile(limits):
            limits = os.path.join(PROJECT_DIR, "signoff", f"{top}.limits.toml")
    macro_mw = read_macro_mw(limits)
    power = read_instances(os.path.join(signoff_dir, "power", "instances.tsv"))
    activity = read_activity(os.path.join(signoff_dir, "activity", "activity.tcl"))

    db = odb.dbDatabase.create()
    odb.read_db(db, require(os.path.join(signoff_dir, "layout", "final.odb")))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    netlist = Netlist(block)

    # Database against the power table
    only_db = sorted(set(netlist.names) - set(power))
    only_power = sorted(set(power) - set(netlist.names))
    if only_db or only_power:
        parts = [f"{len(names)} only in {where} ({', '.join(names[:3])}{', ...' if len(names) > 3 else ''})"
                 for names, where in ((only_power, "instances.tsv"), (only_db, "the database")) if names]
        fail(f"instances.tsv and final.odb differ: {'; '.join(parts)}")
    for name, (cell, *_) in power.items():
        if netlist.masters[name].getName() != cell:
            fail(f"{name} is {cell} in instances.tsv and {netlist.masters[name].getName()} in the database")

    # Groups
    units = assign_units(netlist)
    groups = {}

    def add(key, figures_mw, area):
        entry = groups.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += area
        for index, value in enumerate(figures_mw):
            entry[2 + index] += value

    fixed_mw = 0.0
    for name, (cell, internal, switching, leakage) in power.items():
        master = netlist.masters[name]
        area = master.getWidth() * master.getHeight() / dbu / dbu
        kind = netlist.kinds[name]
        if kind == "flop":
            key = ("flops", unit_of(name))
        elif kind in ("comb", "unnamed"):
            key = ("combinational", units.get(name, unit_of(name)))
        else:
            key = (kind, "")
        add(key, (internal, switching, leakage), area)
        if kind == "sram":
            add(("sram_fixed", ""), (0.0, 0.0, 0.0), 0.0)
            fixed_mw += macro_mw.get(cell, 0.0)

    liberty = [sum(value[index] for value in power.values()) for index in (1, 2, 3)]
    total_mw = sum(liberty) + fixed_mw
    if abs(total_mw - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the groups add up to {total_mw:.3f} mW ({sum(liberty):.3f} from instances.tsv and "
             f"{fixed_mw:.3f} of macro_mw), but report.json gives power_mw {figures['power_mw']:.3f}")
    for index, figure in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if abs(liberty[index] - figures[figure]) > TOLERANCE_MW:
            fail(f"instances.tsv gives {liberty[index]:.3f} mW of {figure.removesuffix('_power_mw')} power, "
                 f"report.json {figures[figure]:.3f}")
    sram_mw = sum(groups.get(("sram", ""), [0, 0, 0, 0, 0])[2:]) + fixed_mw
    if abs(sram_mw - figures["macro_power_mw"]) > TOLERANCE_MW:
        fail(f"the SRAM rows add up to {sram_mw:.3f} mW, report.json gives macro_power_mw "
             f"{figures['macro_power_mw']:.3f}")

    def total_of(key):
        entry = groups[key]
        return entry[2] + entry[3] + entry[4] + (fixed_mw if key == ("sram_fixed", "") else 0.0)

    order = ["sram", "sram_fixed", "clock_tree", "sram_clock_buffer", "clock_mux", "clock_gate"]
    ordered = [(kind, "") for kind in order if (kind, "") in groups]
    for section in ("flops", "combinational"):
        ordered += sorted((key for key in groups if key[0] == section), key=lambda key: -total_of(key))
    ordered += [(kind, "") for kind in ("hold_buffer", "repair_buffer", "port_buffer", "scan_buffer", "tap", "fill",
                                        "decap") if (kind, "") in groups]
    if len(ordered) != len(groups):
        fail(f"groups without a row: {sorted(set(groups) - set(ordered))}")

    group_rows = []
    for key in ordered:
        count, area, internal, switching, leakage = groups[key]
        label = GROUP_LABELS.get(key[0], f"{key[0]}, {key[1]}")
        total = total_of(key)
        group_rows.append((label, count, area, internal, switching, leakage, total,
                           100.0 * total / figures["power_mw"]))
    row_sum = sum(row[6] for row in group_rows)
    if abs(row_sum - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the rows add up to {row_sum:.3f} mW, power_mw is {figures['power_mw']:.3f}")

    # Sign-off's own groups, for comparison only
    def sum_of(kinds):
        return sum(total_of(key) for key in groups if key[0] in kinds)

    comparison = [
        ("clock", "clock-tree buffers, SRAM clock buffers, clock muxes, clock gates",
         sum_of({"clock_tree", "sram_clock_buffer", "clock_mux", "clock_gate"}), figures["clock_power_mw"]),
        ("sequential", "flops", sum_of({"flops"}), figures["sequential_power_mw"]),
        ("combinational", "combinational, hold, repair, port and scan buffers",
         sum_of({"combinational", "hold_buffer", "repair_buffer", "port_buffer", "scan_buffer"}),
         figures["combinational_power_mw"]),
        ("macro", "SRAMs", sum_of({"sram", "sram_fixed"}), figures["macro_power_mw"]),
    ]

    # Clock gating
    cache = {}
    domains = {}
    behind_gate = {}
    for name, kind in netlist.kinds.items():
        if kind not in ("flop", "sram"):
            continue
        for pin, net in netlist.clock_pins[name]:
            gate, root = netlist.trace_clock(net, cache)
            if root.startswith(("loop ", "undriven ", "unclocked ")):
                fail(f"the clock of {name}.{pin} cannot be traced: {root}")
            if kind == "flop":
                entry = domains.setdefault(root, [0, 0])
                entry[0] += 1
                entry[1] += gate is not None
            if gate is not None:
                entry = behind_gate.setdefault(gate, [0, 0])
                entry[0 if kind == "flop" else 1] += 1
    flops_total = sum(entry[0] for entry in domains.values())
    flops_gated = sum(entry[1] for entry in domains.values())
    flop_count = sum(1 for kind in netlist.kinds.values() if kind == "flop")
    if flop_count == 0:
        fail("the database holds no flop")
    if flops_total != flop_count:
        fail(f"{flop_count} flops, but {flops_total} flop clock pins were traced")

    gate_rows = []
    for name in sorted(name for name, kind in netlist.kinds.items() if kind == "clock_gate"):
        flops, sram_pins = behind_gate.get(name, (0, 0))
        clock_net = dict(netlist.inputs[name]).get("CLK")
        root = netlist.trace_clock(clock_net, cache)[1] if clock_net else "none"
        enable_duty = activity_of(activity, name, "ENA")[1]
        gclk_rate = activity_of(activity, name, "GCLK")[0]
        clk_rate = activity_of(activity, name, "CLK")[0]
        upstream = netlist.trace_clock(clock_net, cache)[0] if clock_net else None
        feed = gate_group(upstream) if upstream else root
        gate_rows.append((name, gate_group(name), feed, flops, sram_pins, enable_duty, gclk_rate,
                          gclk_rate / clk_rate if clk_rate else 0.0))

    summary = {}
    for row in gate_rows:
        summary.setdefault(row[1], []).append(row)

    sram_rows = []
    for name in sorted(name for name, kind in netlist.kinds.items() if kind == "sram"):
        pins = {pin: net for pin, net in netlist.inputs[name]}
        for pin in ("wen_in", "ren_in", "wclk", "rclk"):
            if pin not in pins:
                fail(f"SRAM {name} has no connected {pin}")
        gate = netlist.trace_clock(pins["wclk"], cache)[0] or netlist.trace_clock(pins["rclk"], cache)[0]
        sram_rows.append((name, activity_of(activity, name, "wen_in")[1], activity_of(activity, name, "wclk")[0],
                          activity_of(activity, name, "ren_in")[1], activity_of(activity, name, "rclk")[0],
                          gate or "none"))

    # Outputs
    source = signoff_dir if os.path.realpath(signoff_dir) == os.path.abspath(signoff_dir) else \
        f"{signoff_dir} ({os.path.realpath(signoff_dir)})"
    generated = f"Generated by {SCRIPT} from the sign-off run folder {source}"
    os.makedirs(os.path.dirname(os.path.abspath(out_prefix)), exist_ok=True)

    with open(out_prefix + ".tsv", "w") as tsv:
        tsv.write(f"# {generated}\n")
        tsv.write("table\trow\tquantity\tvalue\n")
        for label, count, area, internal, switching, leakage, total, share in group_rows:
            for quantity, value in (("count", count), ("area_um2", f"{area:.3f}"), ("internal_mw", f"{internal:.6f}"),
                                    ("switching_mw", f"{switching:.6f}"), ("leakage_mw", f"{leakage:.6f}"),
                                    ("total_mw", f"{total:.6f}"), ("share_pct", f"{share:.3f}")):
                tsv.write(f"group\t{label}\t{quantity}\t{value}\n")
        tsv.write(f"group\ttotal\ttotal_mw\t{row_sum:.6f}\n")
        tsv.write(f"group\ttotal\tpower_mw\t{figures['power_mw']:.6f}\n")
        for name, _, ours, theirs in comparison:
            tsv.write(f"signoff_group\t{name}\tbreakdown_mw\t{ours:.6f}\n")
            tsv.write(f"signoff_group\t{name}\treport_mw\t{theirs:.6f}\n")
        for root, (flops, gated) in sorted(domains.items()):
            tsv.write(f"domain\t{root}\tflops\t{flops}\n")
            tsv.write(f"domain\t{root}\tgated_flops\t{gated}\n")
        tsv.write(f"domain\tall\tflops\t{flops_total}\n")
        tsv.write(f"domain\tall\tgated_flops\t{flops_gated}\n")
        for name, group, root, flops, sram_pins, enable_duty, gclk_rate, ratio in gate_rows:
            for quantity, value in (("group", group), ("fed_by", root), ("flops", flops),
                                    ("sram_clock_pins", sram_pins), ("ena_duty", f"{enable_duty:.6f}"),
                                    ("gclk_toggles_per_s", f"{gclk_rate:.6g}"), ("gclk_to_clk", f"{ratio:.6f}")):
                tsv.write(f"clock_gate\t{name}\t{quantity}\t{value}\n")
        for name, wen, wclk, ren, rclk, gate in sram_rows:
            for quantity, value in (("wen_in_duty", f"{wen:.6f}"), ("wclk_toggles_per_s", f"{wclk:.6g}"),
                                    ("ren_in_duty", f"{ren:.6f}"), ("rclk_toggles_per_s", f"{rclk:.6g}"),
                                    ("clock_gate", gate)):
                tsv.write(f"sram_port\t{name}\t{quantity}\t{value}\n")

    lines = [f".. {generated}", ""]
    lines += ["Power by group", "--------------", "",
              f"The sign-off power is {figures['power_mw']:.2f} mW, of which {fixed_mw:.2f} mW is the fixed "
              f"macro_mw of the SRAMs that instances.tsv does not hold. "
              "Cells named by synthesis (_NNNNN_) or by an ECO take the unit that owns most of the flops, "
              "clock gates and SRAMs in their fan-out cone up to the first register, ties going to the unit "
              "first in name order. "
              "A cell whose fan-out reaches no register takes the majority of its fan-in cone instead. "
              "Clock-tree buffers are the clkbuf, clkload and delaybuf cells, repair buffers the place, rebuffer, "
              "split, wire and load_slew cells, and port buffers the input and output cells.", ""]
    lines += rst_table(
        ["Group", "Cells", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"],
        [(label, count, f"{area:.1f}", f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{total:.3f}",
          f"{share:.1f} %") for label, count, area, internal, switching, leakage, total, share in group_rows]
        + [("total", len(power), f"{sum(row[2] for row in group_rows):.1f}",
            f"{liberty[0]:.3f}", f"{liberty[1]:.3f}", f"{liberty[2]:.3f}", f"{row_sum:.3f}", "100.0 %")],
        "lrrrrrrr")

    lines += ["Sign-off's own groups (clock, sequential, combinational and macro power in the report) are "
              "close to these sums of rows.", ""]
    lines += rst_table(["Sign-off group", "Rows", "Rows (mW)", "Report (mW)"],
                       [(name, rows, f"{ours:.3f}", f"{theirs:.3f}") for name, rows, ours, theirs in comparison],
                       "llrr")

    lines += ["Clock gating", "------------", "",
              f"{flops_gated} of {flops_total} flops ({100.0 * flops_gated / flops_total:.1f} %) are clocked "
              "through a clock gate, traced from each clock pin through buffers and inverters to a gate's GCLK "
              "or to the clock root (a port or a clock mux output).", ""]
    lines += rst_table(["Clock root", "Flops", "Behind a gate", "Share"],
                       [(root, flops, gated, f"{100.0 * gated / flops:.1f} %")
                        for root, (flops, gated) in sorted(domains.items())], "lrrr")
    lines += ["A flop behind two gates counts toward the nearer one, and the gate or clock root that feeds each "
              "group is named. "
              "Enable duty is the fraction of the run with ENA high, and GCLK/CLK the gated clock's toggle rate "
              "over that of the gate's own input clock.", ""]
    group_table = []
    for group, rows in sorted(summary.items(), key=lambda item: -sum(row[3] for row in item[1])):
        duties = [row[5] for row in rows]
        ratios = [row[7] for row in rows]
        group_table.append((group, ", ".join(sorted({row[2] for row in rows})), len(rows),
                            sum(row[3] for row in rows), sum(row[4] for row in rows),
                            f"{min(duties):.3f}", f"{sum(duties) / len(duties):.3f}", f"{max(duties):.3f}",
                            f"{sum(ratios) / len(ratios):.3f}"))
    lines += rst_table(["Gate group", "Fed by", "Gates", "Flops", "SRAM pins", "ENA min", "ENA mean", "ENA max",
                        "GCLK/CLK"], group_table, "llrrrrrrr")

    lines += ["SRAM ports", "----------", "",
              "Duty is the fraction of the run with the enable high, and the clock rates are toggles per "
              "second (two per cycle).", ""]
    lines += rst_table(["SRAM", "wen_in duty", "wclk (Gtoggle/s)", "ren_in duty", "rclk (Gtoggle/s)",
                        "Clock gate"],
                       [(name.removesuffix(".rows_64.macro"), f"{wen:.3f}", f"{wclk / 1e9:.3f}", f"{ren:.3f}",
                         f"{rclk / 1e9:.3f}", gate) for name, wen, wclk, ren, rclk, gate in sram_rows], "lrrrrl")

    with open(out_prefix + ".rst", "w") as rst:
        rst.write("\n".join(lines))

    print(f"power_breakdown: {len(power)} instances, {row_sum:.3f} mW against power_mw {figures['power_mw']:.3f}, "
          f"{flops_gated} of {flops_total} flops behind a clock gate")
    print(f"power_breakdown: wrote {out_prefix}.tsv and {out_prefix}.rst")


try:
    main(sys.argv[1:])
except BreakdownError as error:
    print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
    sys.exit(1)
