import argparse
import csv
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("csv")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# supply pins are the M8 and M9 straps, which have no edge
rows = []
errors = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    pins = [pin for pin in bterm.getBPins() if pin.getPlacementStatus() != "NONE"]
    if len(pins) != 1:
        errors.append(f"{name} has {len(pins)} placed pins, not one")
        continue
    box = pins[0].getBBox()
    edges = [edge for edge, touches in (
        ("west", box.xMin() == die.xMin()), ("east", box.xMax() == die.xMax()),
        ("south", box.yMin() == die.yMin()), ("north", box.yMax() == die.yMax())) if touches]
    if len(edges) != 1:
        errors.append(f"{name} touches {len(edges)} die edges, not one")
        continue
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    rows.append([name, bterm.getIoType().lower(), edges[0], layer, box.xCenter() / dbu, box.yCenter() / dbu])

if not rows:
    errors.append("no signal pin")
for error in errors:
    print(f"pin_order: {error}", file=sys.stderr)
if errors:
    sys.exit(1)

# order along each edge from its west or south end
rows.sort(key=lambda row: (row[2], row[4] if row[2] in ("north", "south") else row[5]))
with open(args.csv, "w", newline="") as output:
    writer = csv.writer(output)
    writer.writerow(["pin", "direction", "edge", "order", "layer", "x_um", "y_um"])
    order = 0
    for index, row in enumerate(rows):
        order = order + 1 if index and rows[index - 1][2] == row[2] else 1
        writer.writerow(row[:3] + [order, row[3], f"{row[4]:.3f}", f"{row[5]:.3f}"])
print(f"pin_order: {len(rows)} pins written to {args.csv}")
