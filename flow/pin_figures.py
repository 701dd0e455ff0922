# Pin and supply-stripe positions of a layout, for the integration notes' layout table
# Usage: openroad -no_init -no_splash -python -exit flow/pin_figures.py 6_final.odb
import re
import sys

import odb

NORTH_SINGLES = ["clk_core", "clk_nbr", "scan_clk", "rst_core_n", "rst_nbr_n", "test_mode", "scan_en", "n_idle",
                 "half_phase"]


def pin_centres(block, dbu):
    centres = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                centres[bterm.getName()] = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu,
                                            box.getTechLayer().getName())
    return centres


def span(centres, names, axis):
    values = [centres[name][axis] for name in names]
    layers = sorted({centres[name][2] for name in names})
    return f"{min(values):.2f} to {max(values):.2f} um ({', '.join(layers)})"


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    print(f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")
    centres = pin_centres(block, dbu)

    def bus(prefix):
        return [name for name in centres if re.match(rf"^{prefix}(\[[0-9]+\])?$", name)]

    update = [name for name in centres if name.startswith("n_update_")]
    lookup = [name for name in centres if name.startswith("n_lookup_") or name.startswith("n_response_")]
    print(f"North, update port: {span(centres, update, 0)}")
    for name in NORTH_SINGLES:
        print(f"North, {name}: {centres[name][0]:.2f} um ({centres[name][2]})")
    print(f"North, scan_in: {span(centres, bus('scan_in'), 0)}")
    print(f"North, scan_out: {span(centres, bus('scan_out'), 0)}")
    print(f"North, lookup port: {span(centres, lookup, 0)}")
    south_data = bus("s_fill_data") + bus("s_write_data")
    south_control = [name for name in centres if name.startswith("s_") and name not in south_data]
    print(f"South, s_fill_data: {span(centres, bus('s_fill_data'), 0)}")
    print(f"South, s_write_data: {span(centres, bus('s_write_data'), 0)}")
    print(f"South, control: {span(centres, south_control, 0)}")
    print(f"West and East, w_dfi_in and e_dfi_out: {span(centres, bus('w_dfi_in') + bus('e_dfi_out'), 1)}")
    print(f"West and East, e_dfi_in and w_dfi_out: {span(centres, bus('e_dfi_in') + bus('w_dfi_out'), 1)}")

    # Supply stripes on M9
    for name in ("VSS", "VDD"):
        net = block.findNet(name)
        xs = set()
        widths = set()
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "M9":
                    xs.add((wire.xMin() + wire.xMax()) / 2 / dbu)
                    widths.add(wire.getDX() / dbu)
        xs = sorted(xs)
        print(f"{name} on M9: {len(xs)} stripes {xs[0]:.2f} to {xs[-1]:.2f} um, "
              f"{', '.join(f'{w:.2f}' for w in sorted(widths))} um wide")


if __name__ == "__main__":
    main()
