# Bad floorplan for check_floorplan.py: SRAM w1 turned, one North pin on the South edge, chains 0 and 14 crossed
import os
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_floorplan import next_in_chain, sram_role  # noqa: E402

good, bad = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, good)
block = db.getChip().getBlock()

# Turned SRAM
sram = next(inst for inst in block.getInsts() if inst.getMaster().isBlock() and sram_role(inst.getName()) == "w1")
x, y = sram.getBBox().xMin(), sram.getBBox().yMin()
sram.setPlacementStatus("PLACED")
sram.setOrient("MX")
sram.setLocation(x, y)
sram.setPlacementStatus("LOCKED")

# Pin on the wrong edge
pin = block.findBTerm("n_update_valid").getBPins()[0]
shape = pin.getBoxes()[0]
layer, width, height = shape.getTechLayer(), shape.getDX(), shape.getDY()
odb.dbBox_destroy(shape)
odb.dbBox_create(pin, layer, 1000, 0, 1000 + width, height)


# Second and third flops of a chain
def flops(chain):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    found = []
    while len(found) < 3:
        flop = next(inst for kind, inst in next_in_chain(net) if kind == "flop")
        found.append(flop)
        net = flop.findITerm("QN").getNet()
    return found[1:]


# Crossed chains
# Swapping the scan inputs of two neighbouring flops of each chain keeps both chains whole, with one foreign flop each.
core_flops, nbr_flops = flops(0), flops(14)
for core_flop, nbr_flop in zip(core_flops, nbr_flops):
    core_input, nbr_input = core_flop.findITerm("SI"), nbr_flop.findITerm("SI")
    core_net, nbr_net = core_input.getNet(), nbr_input.getNet()
    core_input.disconnect()
    nbr_input.disconnect()
    core_input.connect(nbr_net)
    nbr_input.connect(core_net)

os.makedirs(os.path.dirname(os.path.abspath(bad)), exist_ok=True)
odb.write_db(db, bad)
