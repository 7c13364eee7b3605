import sys

import odb

# moves one spare flip-flop's clock pin from its leaf net to the net that drives the leaf's buffer, a branch net of
# the tree, as the tree builder had left 17 of them before the ECO gave each a leaf buffer of its own
source, target, flop = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

inst = block.findInst(flop)
if inst is None:
    print(f"hang_on_branch: no instance {flop} in {source}")
    sys.exit(1)
clock = inst.findITerm("CLK")
leaf = clock.getNet()
driver = leaf.getFirstOutput() if leaf is not None else None
buffer_input = driver.getInst().findITerm("A") if driver is not None else None
branch = buffer_input.getNet() if buffer_input is not None else None
if branch is None:
    print(f"hang_on_branch: the clock of {flop} comes through no buffer")
    sys.exit(1)
clock.disconnect()
clock.connect(branch)
odb.write_db(database, target)
print(f"hang_on_branch: {flop}/CLK moved from {leaf.getName()} to {branch.getName()}, written to {target}")
