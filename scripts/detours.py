# Routed nets whose wire is much longer than the box of their pins.
# Usage: openroad -python -no_init -exit scripts/detours.py DATABASE.odb
# Prints the number of routed signal nets, how many have a wire longer than
# twice their half-perimeter plus 200 um, and the eight longest excesses.
# It is a diagnostic for the run records, not a check.
import sys

import odb

path = sys.argv[-1]
if not path.endswith(".odb"):
    sys.exit("detours: give a routed .odb")
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
rows = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            points.append((x, y))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    if len(points) < 2:
        continue
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    length = wire.getLength() / dbu
    rows.append((length - hpwl, length, hpwl, net.getName(), len(points)))
if not rows:
    sys.exit(f"detours: no routed signal net in {path}")
rows.sort(reverse=True)
detoured = [row for row in rows if row[1] > 2 * row[2] + 200]
print(f"{path}: {len(rows)} routed nets, {len(detoured)} with wire > 2 x HPWL + 200 um")
for excess, length, hpwl, name, pins in rows[:8]:
    print(f"  {name}: wire {length:.0f} um, HPWL {hpwl:.0f} um, {pins} pins")
