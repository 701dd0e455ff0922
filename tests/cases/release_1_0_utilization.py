# Bad layout for check_floorplan.py: a database whose cells, taps and SRAMs fill as much of the core as the final
# layout of release 1.0 did (9,843.0 of 18,446.6 um2 on its fourth full pass, 53.36%), which the final-layout window
# must refuse. Unplaced buffers make up the difference, so that no other item of the check changes.
import math
import os
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_floorplan import counted_area  # noqa: E402

RELEASE_1_0_SHARE = 9843.0 / 18446.6
FILLER_MASTER = "BUFx24_ASAP7_75t_R"

good, bad = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, good)
block = db.getChip().getBlock()
core = block.getCoreArea()
master = db.findMaster(FILLER_MASTER)
if master is None:
    sys.exit(f"release_1_0_utilization: the database has no master {FILLER_MASTER}")

missing = RELEASE_1_0_SHARE * core.dx() * core.dy() - counted_area(block)
if missing <= 0:
    sys.exit("release_1_0_utilization: the database already fills release 1.0's share of its core")
count = math.ceil(missing / (master.getWidth() * master.getHeight()))
for index in range(count):
    odb.dbInst_create(block, master, f"release_1_0_area_{index}")
print(f"release_1_0_utilization: {count} unplaced {FILLER_MASTER} added, "
      f"{100.0 * counted_area(block) / (core.dx() * core.dy()):.2f}% of the core")

os.makedirs(os.path.dirname(os.path.abspath(bad)), exist_ok=True)
odb.write_db(db, bad)
