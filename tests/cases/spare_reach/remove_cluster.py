import sys

import odb

source, target, cluster = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

prefix = f"{cluster}_"
doomed = [inst for inst in block.getInsts() if inst.getName().replace("\\", "").startswith(prefix)]
if not doomed:
    print(f"remove_cluster: no instance {prefix}* in {source}")
    sys.exit(1)
nets = {iterm.getNet().getId(): iterm.getNet() for inst in doomed for iterm in inst.getITerms() if iterm.getNet()}
members = {inst.getId() for inst in doomed}
own = [net for net in nets.values()
       if not net.getBTerms() and all(iterm.getInst().getId() in members for iterm in net.getITerms())]

# odb refuses to disconnect or destroy a dont_touch cell or net, so the flags are cleared first
for net in own:
    net.setDoNotTouch(False)
for inst in doomed:
    inst.setDoNotTouch(False)
    odb.dbInst.destroy(inst)
for net in own:
    odb.dbNet.destroy(net)

odb.write_db(database, target)
print(f"remove_cluster: {len(doomed)} cells and {len(own)} nets of {cluster} removed, written to {target}")
