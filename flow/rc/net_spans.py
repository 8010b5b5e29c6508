# Half the perimeter of each signal net's pins (um), from a database: one line per net, name and
# span, number of pins and signal type, for the length bins of flow/rc/calibrate.py. Usage: openroad -python net_spans.py DB OUT
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        xs, ys = [], []
        for iterm in net.getITerms():
            ok, x, y = iterm.getAvgXY()
            if not ok:
                box = iterm.getInst().getBBox()
                x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            xs.append(x)
            ys.append(y)
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            xs.append((box.xMin() + box.xMax()) // 2)
            ys.append((box.yMin() + box.yMax()) // 2)
        if len(xs) < 2:
            continue
        span = (max(xs) - min(xs) + max(ys) - min(ys)) / scale
        out.write(f"{net.getName()} {span:.3f} {len(xs)} {net.getSigType()}\n")
