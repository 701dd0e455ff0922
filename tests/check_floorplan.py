# Floorplan and scan targets of a placed or final island_cwb database, against the flow's settings
import argparse
import os
import re
import subprocess
import sys
import tempfile

import odb

UTILIZATION_TARGET = 52.0
# A final layout must lie within half a point of the specified 52%.
FINAL_WINDOW = (51.5, 52.5)
# On the fourth full pass (release 1.0) the clock trees and the repairs after them took cells, taps and SRAM
# from 8,943.2 um2 after placement to 9,843.0 um2 in the final layout, a growth of 10.06%. The window after
# placement is the final window divided by that growth (46.8% to 47.7%), widened by one point on each side for
# runs whose repairs add more or less than that pass's did; the allowance is not a measured spread.
PLACED_GROWTH = 9843.0 / 8943.2
PLACED_WINDOW = (round(FINAL_WINDOW[0] / PLACED_GROWTH - 1.0, 1), round(FINAL_WINDOW[1] / PLACED_GROWTH + 1.0, 1))
UTILIZATION_WINDOW = {"placed": PLACED_WINDOW, "final": FINAL_WINDOW}
ASPECT_TARGET = 1.3
# The outline is rounded to the site and track grid, which moves the ratio by about 0.01.
ASPECT_TOLERANCE = 0.03
CHANNEL_MIN_UM = 12.0
ROW_ORDER = ["w0", "w1", "w2", "w3", "mask", "w4", "w5", "w6", "w7"]
PAIRS = [("w0", "w1"), ("w2", "w3"), ("w4", "w5"), ("w6", "w7")]
CHAINS = 16
CORE_CHAINS = range(0, 14)
SIGNAL_TOP_LEVEL = 7
POWER_LAYERS = {"M8", "M9"}
TEST_PORTS = {"clk_core", "clk_nbr", "scan_clk", "rst_core_n", "rst_nbr_n", "test_mode", "scan_en"}
SETTINGS = ["DIE_AREA", "CORE_AREA", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MIN_ROUTING_LAYER",
            "MAX_ROUTING_LAYER", "SRAM_MACRO"]


class CannotRun(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = []
        self.passed = []

    def item(self, name, good, text):
        (self.passed if good else self.failed).append(name)
        print(f"{'PASS' if good else 'FAIL'}  {name:18} {text}")


def arguments():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed database")
    parser.add_argument("odb", help="placed (3_place.odb) or final (6_final.odb) database")
    parser.add_argument("--config", default="flow/config.mk", help="the flow's DESIGN_CONFIG")
    parser.add_argument("--final", action="store_true", help="judge utilization as a final layout")
    parser.add_argument("--expect", default="", help="comma-separated items that must fail, and no others")
    parser.add_argument("variables", nargs="*", help="make variables for the flow, such as ENTRIES=64")
    return parser.parse_args()


def flow_settings(config, variables):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if not os.path.exists(config):
        raise CannotRun(f"no flow settings at {config}")
    with tempfile.TemporaryDirectory() as work:
        command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile",
                   f"DESIGN_CONFIG={os.path.abspath(config)}", f"WORK_HOME={work}", *variables,
                   *[f"print-{name}" for name in SETTINGS]]
        result = subprocess.run(command, capture_output=True, text=True, cwd=work)
    if result.returncode:
        raise CannotRun(f"make could not print the flow settings: {result.stderr.strip()[-300:]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in SETTINGS:
            settings[name] = value.strip()
    missing = [name for name in SETTINGS if not settings.get(name)]
    if missing:
        raise CannotRun(f"the flow settings lack {', '.join(missing)}")
    return settings


def microns(value, dbu):
    return value / dbu


def sram_role(name):
    # Same rule as the flow's macro placement: the mask SRAM by name, each word SRAM by the first number in its name.
    if "mask" in name.lower():
        return "mask"
    found = re.search(r"([0-9]+)", name)
    return f"w{found.group(1)}" if found else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def counted_area(block):
    """Area of cells, taps and macros in database units squared; fill and decap cells do not count."""
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getName().startswith("DECAP"):
            continue
        used += master.getWidth() * master.getHeight()
    return used


def check_area(report, block, dbu, settings, final):
    die = block.getDieArea()
    core = block.getCoreArea()

    # Outline
    planned_die = [float(value) for value in settings["DIE_AREA"].split()]
    planned_core = [float(value) for value in settings["CORE_AREA"].split()]
    actual_die = [microns(value, dbu) for value in box_of(die)]
    actual_core = [microns(value, dbu) for value in box_of(core)]
    same = all(abs(a - b) < 0.001 for a, b in zip(actual_die + actual_core, planned_die + planned_core))
    aspect = die.dx() / die.dy()
    report.item("outline", same and abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE,
                f"die {microns(die.dx(), dbu):.3f} x {microns(die.dy(), dbu):.3f} um, {aspect:.3f}:1 "
                f"(target {ASPECT_TARGET} +/- {ASPECT_TOLERANCE}); die and core "
                f"{'equal' if same else 'differ from'} DIE_AREA and CORE_AREA")

    # Utilization
    utilization = 100.0 * counted_area(block) / (core.dx() * core.dy())
    low, high = UTILIZATION_WINDOW["final" if final else "placed"]
    report.item("utilization", low <= utilization <= high,
                f"{utilization:.2f}% of the core in cells, taps and macros (target {UTILIZATION_TARGET:g}%, "
                f"{low:g}% to {high:g}% {'on the final layout' if final else 'after placement'})")


def check_macros(report, block, dbu, settings):
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    roles = {}
    for inst in srams:
        roles.setdefault(sram_role(inst.getName()), []).append(inst)
    masters = {inst.getMaster().getName() for inst in srams}
    good = sorted(roles, key=str) == sorted(ROW_ORDER) and all(len(found) == 1 for found in roles.values()) \
        and masters == {settings["SRAM_MACRO"]} and all(inst.isPlaced() for inst in srams)
    report.item("macro_count", good, f"{len(srams)} macros of {', '.join(sorted(masters)) or 'no master'} "
                f"as {', '.join(sorted(map(str, roles)))} (nine placed {settings['SRAM_MACRO']}, w0 to w7 and mask)")
    if not good:
        for name in ("macro_row", "macro_order", "macro_orientation", "macro_channels", "halos"):
            report.item(name, False, "not judged, because the macros are not the planned nine")
        return
    sram = {role: found[0] for role, found in roles.items()}

    # Row
    die = block.getDieArea()
    bottoms = {inst.getBBox().yMin() for inst in srams}
    centre = (min(inst.getBBox().yMin() for inst in srams) + max(inst.getBBox().yMax() for inst in srams)) / 2
    share = (centre - die.yMin()) / die.dy()
    report.item("macro_row", len(bottoms) == 1 and 0.30 <= share < 0.50,
                f"{len(bottoms)} row bottom{'s' if len(bottoms) > 1 else ''}, row centre at {100 * share:.0f}% "
                f"of the die height (one row, centre from 30% to below 50%)")

    # Order
    order = [sram_role(inst.getName()) for inst in sorted(srams, key=lambda inst: inst.getBBox().xMin())]
    report.item("macro_order", order == ROW_ORDER, f"West to East {' '.join(order)} (planned {' '.join(ROW_ORDER)})")

    # Orientation
    # The pins are on the West edge in R0, so the West SRAM of a pair is mirrored to face its partner.
    wrong = [f"{role} {sram[role].getOrient()} (not {want})" for west, east in PAIRS
             for role, want in ((west, "MY"), (east, "R0")) if sram[role].getOrient() != want]
    if sram["mask"].getOrient() not in ("R0", "MY"):
        wrong.append(f"mask {sram['mask'].getOrient()} (not upright)")
    report.item("macro_orientation", not wrong,
                "; ".join(wrong) if wrong else "every pair MY then R0, mask upright")

    # Channels
    channels = []
    for west, east in PAIRS:
        gap = microns(sram[east].getBBox().xMin() - sram[west].getBBox().xMax(), dbu)
        channels.append((f"{west}-{east}", gap))
    narrow = [f"{pair} {gap:.2f} um" for pair, gap in channels if gap < CHANNEL_MIN_UM]
    report.item("macro_channels", not narrow,
                ", ".join(f"{pair} {gap:.2f}" for pair, gap in channels) + f" um (at least {CHANNEL_MIN_UM:g})")

    # Halos
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
    kept = []
    for inst in srams:
        box = inst.getBBox()
        kept.append((box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
    rows = [row.getName() for row in block.getRows() if any(overlaps(box_of(row.getBBox()), zone) for zone in kept)]
    cells = [inst.getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()
             and any(overlaps(box_of(inst.getBBox()), zone) for zone in kept)]
    report.item("halos", not rows and not cells,
                f"{len(rows)} rows and {len(cells)} cells inside the {settings['MACRO_ROWS_HALO_X']} x "
                f"{settings['MACRO_ROWS_HALO_Y']} um halos of MACRO_ROWS_HALO_X and _Y"
                + (f", such as {(rows + cells)[0]}" if rows or cells else ""))


def port_side(name):
    base = name.split("[")[0]
    if base in TEST_PORTS or base in ("scan_in", "scan_out") or base.startswith("n_") or base == "half_phase":
        return "north"
    return {"s": "south", "w": "west", "e": "east"}.get(base.split("_")[0])


def check_pins(report, block, dbu):
    die = block.getDieArea()
    wrong, middle, layers = [], [], []
    third = die.dx() / 3
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() if pin.getPlacementStatus() != "NONE" for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        levels = {box.getTechLayer().getRoutingLevel() for box in boxes}
        if any(level == 0 or level > SIGNAL_TOP_LEVEL for level in levels):
            layers.append(name)
        want = port_side(name)
        sides = set()
        for box in boxes:
            if box.yMax() == die.yMax():
                sides.add("north")
            if box.yMin() == die.yMin():
                sides.add("south")
            if box.xMin() == die.xMin():
                sides.add("west")
            if box.xMax() == die.xMax():
                sides.add("east")
        if want is None or sides != {want}:
            wrong.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'} (planned {want or 'nowhere'})")
            continue
        if name.split("[")[0] in TEST_PORTS | {"scan_in", "scan_out"}:
            centre = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2
            if not third <= centre - die.xMin() <= 2 * third:
                middle.append(name)
    report.item("pin_sides", not wrong, f"{len(wrong)} ports off their planned edge"
                + (f": {', '.join(wrong[:4])}" if wrong else " (n_*, half_phase, clock, reset and test North, s_* South, w_* West, e_* East)"))
    report.item("pin_middle", not middle, f"{len(middle)} clock, reset and test pins outside the middle third of the North edge"
                + (f": {', '.join(middle[:4])}" if middle else ""))
    return layers


def wire_levels(net):
    levels = set()
    wire = net.getWire()
    if wire is None:
        return levels
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            levels.add(decoder.getLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            levels.add(decoder.getTechVia().getTopLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.VIA:
            levels.add(decoder.getVia().getTopLayer().getRoutingLevel())
        opcode = decoder.next()
    return levels


def check_layers(report, block, settings, pin_layers):
    tech = block.getDataBase().getTech()
    lowest = tech.findLayer(settings["MIN_ROUTING_LAYER"])
    highest = tech.findLayer(settings["MAX_ROUTING_LAYER"])
    good_settings = lowest is not None and highest is not None and lowest.getRoutingLevel() in (1, 2) \
        and highest.getRoutingLevel() == SIGNAL_TOP_LEVEL
    high_nets = [net.getName() for net in block.getNets() if not net.getSigType() in ("POWER", "GROUND")
                 and any(level > SIGNAL_TOP_LEVEL for level in wire_levels(net))]
    report.item("routing_layers", good_settings and not pin_layers and not high_nets,
                f"signals on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']} "
                f"(planned M1 or M2 to M7); {len(pin_layers)} signal pins and {len(high_nets)} signal nets above M7"
                + (f", such as {(pin_layers + high_nets)[0]}" if pin_layers or high_nets else ""))

    found = []
    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        net = block.findNet(name)
        straps = set()
        pins = set()
        if net is not None:
            for swire in net.getSWires():
                straps |= {shape.getTechLayer().getName() for shape in swire.getWires() if not shape.isVia()}
            for bterm in net.getBTerms():
                pins |= {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        found.append((name, net is not None and net.getSigType() == kind and POWER_LAYERS <= straps
                      and bool(pins) and pins <= POWER_LAYERS, straps & POWER_LAYERS, pins))
    report.item("power_layers", all(good for _, good, _, _ in found),
                "; ".join(f"{name} straps on {', '.join(sorted(straps)) or 'no mesh layer'}, pins on "
                          f"{', '.join(sorted(pins)) or 'nothing'}" for name, _, straps, pins in found)
                + " (mesh on M8 and M9, pins there)")


def is_spare(inst):
    return inst.getName().startswith("spare_")


# Spare flops are scan cells kept off the chains for metal-only changes.
def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH") and not is_spare(inst)


def is_register(master):
    # A database written without Liberty loaded has no sequential flags, so the kit's register names count too.
    return master.isSequential() or re.match(r"(DFF|SDF|DHL|DLL|ICG)", master.getName()) is not None


def is_repeater(inst):
    master = inst.getMaster()
    if master.isBlock() or is_register(master):
        return False
    ins = [term for term in master.getMTerms() if term.getSigType() == "SIGNAL" and term.getIoType() == "INPUT"]
    outs = [term for term in master.getMTerms() if term.getSigType() == "SIGNAL" and term.getIoType() == "OUTPUT"]
    return len(ins) == 1 and len(outs) == 1 and re.match(r"(BUF|INV|HB|CKINV)", master.getName()) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def next_in_chain(net):
    # Scan inputs and the chain's own scan_out reachable through buffers and inverters only
    targets, waiting, seen = [], [net], set()
    while waiting:
        current = waiting.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                targets.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_scan_flop(inst) and iterm.getMTerm().getName() == "SI":
                targets.append(("flop", inst))
            elif is_repeater(inst):
                waiting.append(output_net(inst))
    return targets


class ClockTrees:
    def __init__(self):
        self.found = {}

    def ports(self, net):
        # Clock ports behind a net, through buffers, clock muxes and the clock pin of each clock gate
        if net is None:
            return set()
        if net.getId() in self.found:
            return self.found[net.getId()]
        self.found[net.getId()] = set()
        reached = {bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"}
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG"):
                reached |= self.ports(inst.findITerm("CLK").getNet())
            elif not is_register(inst.getMaster()) and not inst.getMaster().isBlock():
                for other in inst.getITerms():
                    if other.isInputSignal():
                        reached |= self.ports(other.getNet())
        self.found[net.getId()] = reached
        return reached

    def tree(self, flop):
        reached = self.ports(flop.findITerm("CLK").getNet()) & {"clk_core", "clk_nbr"}
        return {frozenset({"clk_core"}): "core", frozenset({"clk_nbr"}): "nbr"}.get(frozenset(reached), "none")


def check_scan(report, block):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    others = [inst.getName() for inst in block.getInsts() if is_register(inst.getMaster()) and not is_scan_flop(inst)
              and not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("ICG")
              and not is_spare(inst)]
    trees = ClockTrees()
    on_chain, broken, mixed, counts = {}, [], [], []
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port is not None else None
        members, end = [], None
        while net is not None:
            targets = next_in_chain(net)
            flops_next = [inst for kind, inst in targets if kind == "flop"]
            ports_next = [name for kind, name in targets if kind == "port"]
            if len(flops_next) == 1 and not ports_next:
                flop = flops_next[0]
                if flop.getName() in on_chain:
                    end = f"meets {flop.getName()} of chain {on_chain[flop.getName()]} again"
                    break
                on_chain[flop.getName()] = chain
                members.append(flop)
                net = flop.findITerm("QN").getNet()
            elif not flops_next and ports_next == [f"scan_out[{chain}]"]:
                end = "scan_out"
                break
            elif not targets:
                end = f"stops after {len(members)} flops"
                break
            else:
                found = [inst.getName() for inst in flops_next] + ports_next
                end = f"forks or strays after {len(members)} flops, to {', '.join(found[:3])}"
                break
        if end != "scan_out" or not members:
            broken.append(f"chain {chain} {end or 'has no scan_in net'}")
        counts.append(len(members))
        kinds = {trees.tree(flop) for flop in members}
        want = "core" if chain in CORE_CHAINS else "nbr"
        if members and kinds != {want}:
            mixed.append(f"chain {chain} on {'/'.join(sorted(kinds))} (planned {want})")
    report.item("scan_chains", not broken, f"{CHAINS - len(broken)} of {CHAINS} chains run from scan_in to scan_out, "
                f"{min(counts)} to {max(counts)} flops each" + (f"; {'; '.join(broken[:3])}" if broken else ""))
    report.item("scan_trees", not mixed, f"{len(mixed)} chains leave their tree (0 to 13 on clk_core and clk_half, "
                f"14 and 15 on clk_nbr)" + (f": {'; '.join(mixed[:3])}" if mixed else ""))
    missing = len(flops) - len(on_chain)
    report.item("scan_coverage", missing == 0 and not others,
                f"{len(on_chain)} of {len(flops)} scan flops on a chain, {len(others)} registers without scan"
                + (f", such as {others[0]}" if others else ""))


def main():
    options = arguments()
    expected = {name for name in options.expect.split(",") if name}
    try:
        settings = flow_settings(options.config, options.variables)
        if not os.path.exists(options.odb):
            raise CannotRun(f"no database at {options.odb}")
        db = odb.dbDatabase.create()
        odb.read_db(db, options.odb)
        block = db.getChip().getBlock() if db.getChip() else None
        if block is None:
            raise CannotRun(f"{options.odb} holds no block")
        dbu = block.getDbUnitsPerMicron()
        report = Report()
        check_area(report, block, dbu, settings, options.final)
        check_macros(report, block, dbu, settings)
        pin_layers = check_pins(report, block, dbu)
        check_layers(report, block, settings, pin_layers)
        check_scan(report, block)
    except CannotRun as reason:
        print(f"FLOORPLAN ERROR: {reason}")
        return 2

    if expected:
        good = set(report.failed) == expected
        print(f"FLOORPLAN {'PASS' if good else 'FAIL'}: expected to fail {', '.join(sorted(expected))}, "
              f"failed {', '.join(report.failed) or 'nothing'}")
        return 0 if good else 1
    print(f"FLOORPLAN {'FAIL' if report.failed else 'PASS'}: {len(report.passed)} passed"
          + (f", failed {', '.join(report.failed)}" if report.failed else ""))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
