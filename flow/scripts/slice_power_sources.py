import os
import sys

import odb


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def strap_boxes(block, net_name, layer):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"slice power sources: no net {net_name}")
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer:
                boxes.append(box)
    return boxes


top = load(os.environ["TOP_ODB"])
slice_block = load(os.environ["SLICE_ODB"])
instance = top.findInst(os.environ.get("SLICE_INSTANCE", "u_slice_0"))
if instance is None:
    sys.exit("slice power sources: no slice instance in the top")

# CROSSINGS IN SLICE COORDINATES
# The top's M7 straps run north to south, so only their x positions matter, and a
# mirror about the x axis leaves them as they are.
if instance.getOrient() not in ("R0", "MX"):
    sys.exit(f"slice power sources: orientation {instance.getOrient()} is not handled")
outline = instance.getBBox()
origin_x = microns(top, outline.xMin())
width = microns(top, outline.xMax()) - origin_x
lines = []
for net_name in ("VDD", "VSS"):
    crossings = sorted({
        round(microns(top, (box.xMin() + box.xMax()) / 2) - origin_x, 3)
        for box in strap_boxes(top, net_name, "M7")
        if microns(top, box.xMax()) > origin_x and microns(top, box.xMin()) < origin_x + width
    })
    points = []
    for box in strap_boxes(slice_block, net_name, "M6"):
        low = microns(slice_block, box.xMin())
        high = microns(slice_block, box.xMax())
        y = microns(slice_block, (box.yMin() + box.yMax()) / 2)
        points += [(x, y) for x in crossings if low <= x <= high]
    if not crossings or not points:
        sys.exit(f"slice power sources: no M7 crossing over the {net_name} straps")
    lines.append(f"sources.{net_name} = [")
    lines += [f'  ["M6", {x:.3f}, {y:.3f}],' for x, y in sorted(points)]
    lines.append("]")
    print(f"{net_name}: {len(crossings)} crossings, {len(points)} sources")

with open(os.environ["SLICE_SOURCES"], "w") as output:
    output.write("\n".join(lines) + "\n")
